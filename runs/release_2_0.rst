Release 2.0
===========

Release 2.0 is commit ``49d045c``: the 1.2 GHz grade of the cluster
(``grade_1200``), levels ``lane_1200`` and ``cluster_1200`` at a core
period of 0.833 ns, on the outline, pins, lane and macro places, grid and
cycle behaviour of release 1.1. Releases 1.1 (commit ``8cfd26c``) and 1.2
(commit ``63de0f8``) stay the 1.0 GHz grade and build unchanged.

In a fresh clone of ``49d045c`` with an empty ``build/``, one command built
both levels of 1.1, applied the 1.2 ECO, built both levels of the grade,
ran the whole sign-off of all five levels under the release bars, under
which nothing may be open, and then the project's checks on 1.1, on the
patched top and on the grade, and the grade's outline check::

    make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

It started at 02:42 UTC and ended after 6,245 s (104 min); a CI run of the
same commit shared the machine for its first 32 minutes and passed in
1,909 s. ``make handoff`` and ``make handoff-grade``, each with
``LANE_RUN=release_2_0 CLUSTER_RUN=release_2_0``, then ran in the same
checkout.

========================================  ============  ========================
step                                      verdict       end (UTC)
========================================  ============  ========================
1.1, the ECO, the grade and the views     done          02:47
lane sign-off, ``--release``              SIGNOFF PASS  03:01, 28 passed
1.1 top sign-off, ``--release``           SIGNOFF PASS  03:23, 29 passed
ECO sign-off, ``--release``               SIGNOFF PASS  03:45, 31 passed
``lane_1200`` sign-off, ``--release``     SIGNOFF PASS  03:59, 28 passed
``cluster_1200`` sign-off, ``--release``  SIGNOFF PASS  04:23, 29 passed
``make checks``                           PASS          every check passes
``make checks-eco``                       PASS          every check passes
``make checks-grade``                     PASS          every check passes
``make grade-outline``                    PASS          04:26
``make handoff``                          PASS          32 views, lane as in 1.1
``make handoff-grade``                    PASS          04:27, 32 views
========================================  ============  ========================

Verdict lines::

    SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 31 passed; not applicable: lock, antenna, rebuilt
    SIGNOFF PASS lane_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every report gives ``release: true`` and nothing left unrun. The
``record`` check passed at each level against ``runs/signoff.csv``: rows
of ``spare_cells`` for 1.1, of ``eco_1_2`` for the ECO and of
``grade_1200`` for the grade (25 of 25 at ``cluster_1200``). The ``lock``
check was not applicable in this clone, because no locked copy lies beside
it; ``signoff lock`` passes in the working checkout (15 locked files, no
pending row outside the locked list), which is one more passed item at each
level than above.

The five databases have the sha256 of their records: lane
``41fe02b54282aa74``, 1.1 top ``a11e6621ae27fb4d``, patched top
``8b504cb9d8d80518``, grade lane ``33b035fa0fd2a295`` and grade top
``27f0c97690cf6dae``. So every figure of ``runs/grade_1200.rst`` holds
for this release, and flat timing in ``make checks-grade`` again read
+35.1 ps of setup at SS and +10.5 ps of hold at FF at 0.833 ns.

The build redrew the lane's two spare pictures
(``doc/images/lane_spares.png``, ``doc/images/lane_1200_spares.png``) with
a few thousand bytes of pixels different from the committed ones, from the
same DEFs, so the hand-off manifests say "with uncommitted changes". No
other file of the clone changed.

Hand-off views
--------------

``make handoff`` held every lane view of release 1.2 to the file of the
1.1 hand-off (``handoff: every lane view is the same file as in
runs/handoff_1_1.tsv``). ``make handoff-grade`` first checked the grade's
die, 274 lane pins and 317 top pins, block places and LEF ports against
release 1.1's, then wrote these views of release 2.0
(``build/handoff_1200``, sha256 from its manifest):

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
cluster/slc_cluster.gds                69425790    5bcb57aab7d5540b
cluster/slc_cluster.def                41068233    1ace31b7bb158b33
cluster/slc_cluster.v                  5882198     2ae4ea1e67e6ce25
cluster/slc_cluster.lef                57203       5db86bb258147363
cluster/slc_cluster_spares.tsv         21827       2a8eef917a85c17d
cluster/slc_cluster_slow.lib           749679      2f3e3eb0ff303343
cluster/slc_cluster_typical.lib        755686      72b8ba174b7dd1b0
cluster/slc_cluster_fast.lib           754594      8c32f65921bf17d1
cluster/slc_cluster_shift_slow.lib     830786      71183ee1bfa7bfcf
cluster/slc_cluster_shift_typical.lib  836257      a187283a38f12c8c
cluster/slc_cluster_shift_fast.lib     833868      8348bb810c7443e1
cluster/slc_cluster_slow.spef          46401475    640bde668b86020f
cluster/slc_cluster_typical.spef       46401475    640bde668b86020f
cluster/slc_cluster_fast.spef          46401475    640bde668b86020f
cluster/slc_cluster_func.sdc           142376      64718be2cf264e26
cluster/slc_cluster_shift.sdc          142452      ad8a86e3d23db103
=====================================  ==========  ================

The three SPEF files of a level are one file, because one set of RC rules
serves every corner on this kit, as in release 1.1.
