Release 2.1
===========

Release 2.1 is commit ``0299a7b``: the 1.2 GHz grade with the register
answers of release 1.2 (revision 1), as a metal-only ECO of the routed 2.0
top on five spare cells (``eco_2_1``, level ``cluster_1200_eco``), with the
2.0 lane unchanged. Releases 1.1, 1.2 and 2.0 build unchanged.

The commit was cloned beside the working checkout, so that the locked
limits lay beside it and each level's ``lock`` check ran, and one command
in the clone, with an empty ``build/``, built both levels of 1.1, the 1.2
ECO, both levels of the grade and the 2.1 ECO, ran the whole sign-off of
all six levels under the release bars, the project's checks on 1.1, on the
1.2 top, on the grade and on the 2.1 top (``checks``, ``checks-eco``,
``checks-grade``, ``checks-eco-1200``), the grade's outline check and the
answer proofs on every file list::

    make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

It started at 06:45 UTC and ended after 7,992 s (133 min); a CI run of
an earlier commit (``7aa4ed9``) shared the machine until 06:50 and passed
in 2,753 s. ``make
handoff`` and ``make handoff-grade``, each with ``LANE_RUN=release_2_1
CLUSTER_RUN=release_2_1``, then ran in the same checkout and ended at
08:59, and ``git status`` then listed no file.

==============================================  ============  ================================
step                                            verdict       end (UTC)
==============================================  ============  ================================
1.1, 1.2, 2.0, 2.1 layouts and views            done          06:55
lane sign-off, ``--release``                    SIGNOFF PASS  07:07, 29 passed
1.1 top sign-off, ``--release``                 SIGNOFF PASS  07:27, 30 passed
1.2 top sign-off, ``--release``                 SIGNOFF PASS  07:49, 32 passed
``lane_1200`` sign-off, ``--release``           SIGNOFF PASS  08:01, 29 passed
``cluster_1200`` sign-off, ``--release``        SIGNOFF PASS  08:19, 30 passed
``cluster_1200_eco`` sign-off, ``--release``    SIGNOFF PASS  08:39, 32 passed
the four ``make checks`` targets                PASS          08:42, every check passes
``make grade-outline``                          PASS          lane, 2.0 and 2.1 tops
``make formal-answer``                          PASS          08:58, four lists
``make handoff``                                PASS          32 views, lane as in 1.1
``make handoff-grade``                          PASS          08:59, 32 views, lane as in 2.0
==============================================  ============  ================================

Verdict lines::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_1200_eco: 32 passed; not applicable: antenna, rebuilt

Every report gives ``release: true`` and nothing left unrun. The ``lock``
check passed at every level, and the ``record`` check passed against the
rows of ``runs/signoff.csv`` (``spare_cells``, ``eco_1_2``, ``grade_1200``
and ``eco_2_1``). The answer proof passed and its 3 ns ``pclk`` task failed
as expected on the base, grade, 1.2 and 2.1 lists (211, 307, 274 and
136 s).

The six databases have the sha256 of their records: lane
``41fe02b54282aa74``, 1.1 top ``a11e6621ae27fb4d``, 1.2 top
``8b504cb9d8d80518``, grade lane ``33b035fa0fd2a295``, 2.0 top
``27f0c97690cf6dae`` and 2.1 top ``bb3b46be924120fa``. So every figure of
``runs/eco_2_1.rst`` holds for this release, and flat timing in ``make
checks-eco-1200`` again read +35.1 ps of setup at SS and +10.5 ps of hold
at FF at 0.833 ns.

The build draws its pictures into ``build/pictures`` only, so no file of
the clone changed, and both manifests say "(clean)". In release 2.0 the
lane's spare pictures had been drawn over the committed ones, without the
SRAM views, because the rule had read the kit's macro list before the
build wrote it.

Hand-off views
--------------

``make handoff`` held every lane view of release 1.2 to the file of the
1.1 hand-off, and ``make handoff-grade`` every lane view of release 2.1 to
the file of the 2.0 hand-off (``handoff: every lane view is the same file
as in runs/handoff_2_0.tsv``), after the grade's outline check. It then
wrote these views of release 2.1 (``build/handoff_1200``, sha256 from its
manifest, kept as ``runs/handoff_2_1.tsv``):

=====================================  ==========  ================
view                                   bytes       sha256 (16)
=====================================  ==========  ================
lane/slc_lane.gds                      25556416    7374358d295f06da
lane/slc_lane.def                      21964557    a2fcc9db5d786c2f
lane/slc_lane.v                        3315453     5d9b7830db8dce3e
lane/slc_lane.lef                      44310       7a928c3be46bcb42
lane/slc_lane_spares.tsv               11940       469ca77e1b024e6e
lane/slc_lane_slow.lib                 720151      b81575d355a74df4
lane/slc_lane_typical.lib              749151      504f85c08c83453a
lane/slc_lane_fast.lib                 732188      66ed655c2a1b411a
lane/slc_lane_shift_slow.lib           720157      6a793686184e829e
lane/slc_lane_shift_typical.lib        749157      6dee0a3572c53559
lane/slc_lane_shift_fast.lib           732198      fbcac67ecf2e7b27
lane/slc_lane_slow.spef                22371986    3f40c448873be46e
lane/slc_lane_typical.spef             22371986    3f40c448873be46e
lane/slc_lane_fast.spef                22371986    3f40c448873be46e
lane/slc_lane_func.sdc                 117878      9bb81078e2a0dbb6
lane/slc_lane_shift.sdc                117888      b439eaf71f371f51
cluster/slc_cluster.gds                69432020    6d57dd3d1714a69a
cluster/slc_cluster.def                41073142    45c318668e161179
cluster/slc_cluster.v                  5882466     2f7865629ebf031e
cluster/slc_cluster.lef                57203       21f3cf63028f5b96
cluster/slc_cluster_spares.tsv         20481       432633bfda41cdd1
cluster/slc_cluster_slow.lib           749672      8c2bdb8af6875b7e
cluster/slc_cluster_typical.lib        755683      3627fa80263abb71
cluster/slc_cluster_fast.lib           754592      8718d92c725466a3
cluster/slc_cluster_shift_slow.lib     830782      6101f0b863dcf2eb
cluster/slc_cluster_shift_typical.lib  836259      5bbd212268cc852d
cluster/slc_cluster_shift_fast.lib     833856      fe70896c9d6591b5
cluster/slc_cluster_slow.spef          46653691    e9de95014d88fa28
cluster/slc_cluster_typical.spef       46653691    e9de95014d88fa28
cluster/slc_cluster_fast.spef          46653691    e9de95014d88fa28
cluster/slc_cluster_func.sdc           142376      64718be2cf264e26
cluster/slc_cluster_shift.sdc          142452      ad8a86e3d23db103
=====================================  ==========  ================

The top's LEF lists the same pins with the same shapes as that of 2.0, in
another order: the ECO's finish stage reads the design from its DEF, which
puts the supply pins first. The three SPEF files of a level are one file,
because one set of RC rules serves every corner on this kit.
