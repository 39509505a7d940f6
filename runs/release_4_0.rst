Release 4.0
===========

Release 4.0 is commit ``dd21f15``: the six-lane derivative of release 3.0
(levels ``lane6`` and ``cluster6``), with release 3.0's RTL at ``N_LANES``
= 6, a lane of a new outline and a top of two rows of three lanes
(``runs/six_lane.rst``, run ``six_lane``). Releases 1.1, 1.2, 2.0, 2.1 and
3.0 build unchanged.

The commit was cloned beside the working checkout, so that the locked
limits lay beside it and each level's ``lock`` check ran, and one command
in the clone, with an empty ``build/``, built every level of releases 1.1
to 4.0, two layouts at a time, ran the whole sign-off of all ten levels
under the release bars, two at a time with each top after its lane, the
project's checks on every release, the gate-level lockstep of the 3.0 and
4.0 lanes, both outline checks, the longest top wire of 4.0 and the answer
proofs on every file list with their planted faults::

    make -j 2 signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release

It started at 02:03 UTC and ended at 04:47 after 9,843 s (164 min). A CI dry run of
commit ``413b7bf``, whose design and flow are the release's, with an
empty ``HOME``, shared the machine from 02:38 and passed in 6,644 s
(110.7 min), with 12 GB under ``build/`` and ``git status`` empty. The
commits after it change records, documents, the switch mutant check of
``make unit-mutant`` (run again on the later commit in that clone: PASS)
and the six-lane copy rule's clean-up after a failed patch.
``make handoff``, ``make handoff-grade``, ``make handoff-lp`` and ``make
handoff-six`` then ran in the same checkout, and ``git status`` then
listed no file.

==============================================  ============  ================================
step                                            verdict       end (UTC)
==============================================  ============  ================================
layouts and views of all ten levels             done          02:10
lane sign-off, ``--release``                    SIGNOFF PASS  02:28, 29 passed
``lane_1200`` sign-off, ``--release``           SIGNOFF PASS  02:30, 29 passed
``lane_lp`` sign-off, ``--release``             SIGNOFF PASS  02:45, 29 passed
``lane6`` sign-off, ``--release``               SIGNOFF PASS  02:45, 29 passed
1.1 top sign-off, ``--release``                 SIGNOFF PASS  03:14, 30 passed
1.2 top sign-off, ``--release``                 SIGNOFF PASS  03:16, 32 passed
``cluster_1200`` sign-off, ``--release``        SIGNOFF PASS  03:42, 30 passed
``cluster_1200_eco`` sign-off, ``--release``    SIGNOFF PASS  03:45, 32 passed
``cluster6`` sign-off, ``--release``            SIGNOFF PASS  04:19, 30 passed
``cluster_lp`` sign-off, ``--release``          SIGNOFF PASS  04:20, 30 passed
the six ``make checks`` targets                 PASS          every check passes
``make lp-gates``, ``make six-gates``           PASS          the routed 3.0 and 4.0 lanes
``make grade-outline``, ``make lp-outline``     PASS          lane, 2.0, 2.1 and both 3.0 levels
``make six-wires``                              PASS          longest top wire 120.5 um
``make formal-answer``                          PASS          04:47, six lists
``make formal-answer-fault``                    PASS          both planted faults fail the proof
the four hand-off targets                       PASS          04:48, 32 views each
==============================================  ============  ================================

Verdict lines::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS cluster_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_1200_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS cluster6: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``lock`` check passed at every level, and the ``record`` check passed
against the rows of ``runs/signoff.csv``, ``six_lane``'s for the 4.0
levels. Both 4.0 levels met their power goals (25.96 mW and 162.67 mW).

The ten databases have the sha256 of their records: lane
``41fe02b54282aa74``, 1.1 top ``a11e6621ae27fb4d``, 1.2 top
``8b504cb9d8d80518``, grade lane ``33b035fa0fd2a295``, 2.0 top
``27f0c97690cf6dae``, 2.1 top ``bb3b46be924120fa``, 3.0 lane
``b25b8bb173c051ee``, 3.0 top ``dbb49998b207295f``, 4.0 lane
``78d72a6335f58f04`` and 4.0 top ``bfce5004bc681594``. So every figure of
``runs/six_lane.rst`` holds for this release, and the clock-tree step that
4.0 added leaves the eight earlier databases as they were.

CI's time on an idle machine is open. The release run took the machine
from 02:03, and the dry run above shared it. An idle dry run of commit
``140239d`` started at 04:54, passed the unit tests, proofs, planted cases
and mutants, reached the first ``bench-lanes`` build after 18 minutes and
was stopped at 05:23, before its end, so that the session ended with no
run going. The last idle measurement, 4,955 s, is of commit ``c025139``,
before the derivative's checks were added.

Hand-off views
--------------

``make handoff-six`` checked both levels' views against each other, then
wrote the views of release 4.0 (``build/handoff_six``; the manifest, from
this clone with ``LANE_RUN=release_4_0 CLUSTER_RUN=release_4_0``, is kept
as ``runs/handoff_4_0.tsv``):

=====================================  ==========  ================
view                                   bytes       sha256 (16)
=====================================  ==========  ================
lane/slc_lane.gds                      24860118    f0b3e34566004536
lane/slc_lane.def                      21319851    d5a88590784cb6e7
lane/slc_lane.v                        3253294     4fb88448f693060f
lane/slc_lane.lef                      44818       98e157effbd2ba5f
lane/slc_lane_spares.tsv               13135       a75cff7177dc469e
lane/slc_lane_slow.lib                 723847      3d50056d5262ec1d
lane/slc_lane_typical.lib              752105      7b125a53603634c7
lane/slc_lane_fast.lib                 731535      896f8b2559891e7e
lane/slc_lane_shift_slow.lib           723855      82145dc1be390eaf
lane/slc_lane_shift_typical.lib        752106      aec7b80cc7c55a2e
lane/slc_lane_shift_fast.lib           731541      99b3072fdc80903e
lane/slc_lane_slow.spef                23036116    88272a619e91939d
lane/slc_lane_typical.spef             23036116    88272a619e91939d
lane/slc_lane_fast.spef                23036116    88272a619e91939d
lane/slc_lane_func.sdc                 122199      ec81d2dce280fedb
lane/slc_lane_shift.sdc                122208      ddca0b4b154c02aa
cluster/slc_cluster.gds                57994518    6d3de9f7464c5677
cluster/slc_cluster.def                30540732    7b6b151f3151082f
cluster/slc_cluster.v                  4464415     8b7cd5f26cbdcd77
cluster/slc_cluster.lef                53774       57bc97d35ea7f107
cluster/slc_cluster_spares.tsv         16834       4be957a18789b360
cluster/slc_cluster_slow.lib           726294      ed2556e821eebc64
cluster/slc_cluster_typical.lib        740320      30188a28ac57de63
cluster/slc_cluster_fast.lib           742323      967c8aca3dd480a8
cluster/slc_cluster_shift_slow.lib     789719      8ebd162bf9612a7f
cluster/slc_cluster_shift_typical.lib  802927      ce684b570a0d32c8
cluster/slc_cluster_shift_fast.lib     801923      184d587107187872
cluster/slc_cluster_slow.spef          33485676    b6b52bb5b4e05152
cluster/slc_cluster_typical.spef       33485676    b6b52bb5b4e05152
cluster/slc_cluster_fast.spef          33485676    b6b52bb5b4e05152
cluster/slc_cluster_func.sdc           145126      381345a47baf92d7
cluster/slc_cluster_shift.sdc          145185      e22165ebbe126f33
=====================================  ==========  ================

Both levels' views are new files, since both outlines are new. The three
SPEF files of a level are one file, because one set of RC rules serves
every corner on this kit.
