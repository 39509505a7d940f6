Release 3.0
===========

Release 3.0 is commit ``1a0d720``: the 1.0 GHz grade at lower power, with
new masks at both levels (``lane_lp``, ``cluster_lp``), release 1.2's
register answers (revision 1), and the outline, pins, ports, constraints
and cycle behaviour of release 1.2, into whose place it drops
(``runs/low_power.rst``, run ``low_power``). Releases 1.1, 1.2, 2.0 and 2.1
build unchanged.

The commit was cloned beside the working checkout, so that the locked
limits lay beside it and each level's ``lock`` check ran, and one command
in the clone, with an empty ``build/``, built both levels of 1.1, the 1.2
ECO, both levels of the grade, the 2.1 ECO and both levels of 3.0, ran the
whole sign-off of all eight levels under the release bars, two at a time
with each top after its lane, the project's checks on 1.1, on the 1.2 top,
on the grade, on the 2.1 top and on 3.0, the gate-level lockstep of the 3.0
lane, both outline checks and the answer proofs on every file list::

    make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release

It started at 16:07 UTC and ended after 9,414 s (157 min). A CI dry run of
the same commit with an empty ``HOME`` shared the machine from the start
and passed in 5,778 s. ``make handoff``, ``make handoff-grade`` and ``make
handoff-lp``, each with ``LANE_RUN=release_3_0 CLUSTER_RUN=release_3_0``,
then ran in the same checkout and ended at 18:53, and ``git status`` then
listed no file.

==============================================  ============  ================================
step                                            verdict       end (UTC)
==============================================  ============  ================================
1.1, 1.2, 2.0, 2.1 and 3.0 layouts and views    done          16:19
lane sign-off, ``--release``                    SIGNOFF PASS  16:36, 29 passed
``lane_1200`` sign-off, ``--release``           SIGNOFF PASS  16:38, 29 passed
``lane_lp`` sign-off, ``--release``             SIGNOFF PASS  16:52, 29 passed
1.1 top sign-off, ``--release``                 SIGNOFF PASS  17:10, 30 passed
1.2 top sign-off, ``--release``                 SIGNOFF PASS  17:30, 32 passed
``cluster_1200`` sign-off, ``--release``        SIGNOFF PASS  17:45, 30 passed
``cluster_1200_eco`` sign-off, ``--release``    SIGNOFF PASS  18:02, 32 passed
``cluster_lp`` sign-off, ``--release``          SIGNOFF PASS  18:12, 30 passed
the five ``make checks`` targets                PASS          every check passes
``make lp-gates``                               PASS          the routed 3.0 lane in lockstep
``make grade-outline``, ``make lp-outline``     PASS          lane, 2.0, 2.1 and both 3.0 levels
``make formal-answer``                          PASS          18:50, five lists
``make handoff``                                PASS          32 views, lane as in 1.1
``make handoff-grade``                          PASS          32 views, lane as in 2.0
``make handoff-lp``                             PASS          18:53, 32 views
==============================================  ============  ================================

Verdict lines::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS cluster_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_1200_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS cluster_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``lock`` check passed at every level, and the ``record`` check passed
against the rows of ``runs/signoff.csv``, ``low_power``'s for the 3.0
levels. Both 3.0 levels met their power goals (25.36 mW and 211.27 mW).

The eight databases have the sha256 of their records: lane
``41fe02b54282aa74``, 1.1 top ``a11e6621ae27fb4d``, 1.2 top
``8b504cb9d8d80518``, grade lane ``33b035fa0fd2a295``, 2.0 top
``27f0c97690cf6dae``, 2.1 top ``bb3b46be924120fa``, 3.0 lane
``b25b8bb173c051ee`` and 3.0 top ``dbb49998b207295f``. So every figure of
``runs/low_power.rst`` holds for this release.

Hand-off views
--------------

``make handoff-lp`` checked both levels' outline, pins and LEF ports
against release 1.1 (``make lp-outline``) and the views against each
other, then wrote these views of release 3.0 (``build/handoff_lp``, sha256
from its manifest, kept as ``runs/handoff_3_0.tsv``):

=====================================  ==========  ================
view                                   bytes       sha256 (16)
=====================================  ==========  ================
lane/slc_lane.gds                      24436944    f825d4c7eb1fe8bd
lane/slc_lane.def                      20939020    4ead9b31445d3316
lane/slc_lane.v                        3201984     1fbcd3ebfd03be7f
lane/slc_lane.lef                      44310       7a928c3be46bcb42
lane/slc_lane_spares.tsv               11934       a46e7d9b10b23454
lane/slc_lane_slow.lib                 725084      e6247e3841197a59
lane/slc_lane_typical.lib              755356      224c335bb396d079
lane/slc_lane_fast.lib                 733589      68e4697cd7d34f9a
lane/slc_lane_shift_slow.lib           725093      602ed33ebd250370
lane/slc_lane_shift_typical.lib        755363      4710769078d25d22
lane/slc_lane_shift_fast.lib           733597      628e1d1276399f9f
lane/slc_lane_slow.spef                21380064    c22ecb206a913de0
lane/slc_lane_typical.spef             21380064    c22ecb206a913de0
lane/slc_lane_fast.spef                21380064    c22ecb206a913de0
lane/slc_lane_func.sdc                 124359      22a928c22b6294e8
lane/slc_lane_shift.sdc                124368      d35b10bd84e16761
cluster/slc_cluster.gds                67960456    d2d17c7a33da0434
cluster/slc_cluster.def                40817967    1fe59bc39d232e9d
cluster/slc_cluster.v                  5834157     ccabcb74c19bdcf7
cluster/slc_cluster.lef                57203       5db86bb258147363
cluster/slc_cluster_spares.tsv         21827       ca5fe599103ebc47
cluster/slc_cluster_slow.lib           753238      86861071f7ccbd68
cluster/slc_cluster_typical.lib        762604      feb61a068f54b7da
cluster/slc_cluster_fast.lib           753842      6fa8f170848cdf5b
cluster/slc_cluster_shift_slow.lib     833639      c954e15bb6f651fc
cluster/slc_cluster_shift_typical.lib  841793      66776cd346b7fea9
cluster/slc_cluster_shift_fast.lib     830703      e52dfc3b684b4f10
cluster/slc_cluster_slow.spef          45984010    355bcdd0a9e31114
cluster/slc_cluster_typical.spef       45984010    355bcdd0a9e31114
cluster/slc_cluster_fast.spef          45984010    355bcdd0a9e31114
cluster/slc_cluster_func.sdc           152318      bb5370ce25cf4426
cluster/slc_cluster_shift.sdc          152393      61a7a16e270a400c
=====================================  ==========  ================

The lane's views are new files, since its masks changed, except its LEF,
which is the very file of the 1.1, 2.0 and 2.1 hand-offs: the abstract
holds only the outline and the pins, which all releases share. The three SPEF files of a level are
one file, because one set of RC rules serves every corner on this kit.
