Releases 1.3, 2.2, 3.1 and 4.1
==============================

Releases 1.3, 2.2, 3.1 and 4.1 are commit ``371c685``, with the make
dependency of ``4fd8b3e`` (below): the lanes of
releases 1.2, 2.1, 3.0 and 4.0 after the metal-only ECO of the sequencer,
with each release's routed top unchanged (run ``seq_eco``,
``runs/seq_eco.rst``). Later commits change documents and records only.

The commit was cloned beside the working checkout, so that the locked
limits lay beside it and each level's ``lock`` check ran, and one command
in the clone, with an empty ``build/``, built every level that the ECOs
start from and the eight new levels, then ran the whole sign-off of the
eight under the release bars, four at a time with each top after its lane,
then the project's checks and the proofs::

    make -j 2 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_PARALLEL=4 SIGNOFF_FLAGS=--release

It started at 17:37 UTC. A CI dry run of commit ``3db8193`` with an empty
``HOME`` shared the machine until 19:09 and passed in 7,217 s.

The layouts of all eighteen levels were done at 17:47. The four lanes
passed under the release bars, and so did the tops of 3.1 and 4.1. The
tops of 1.3 and 2.2 failed ``size``, ``equiv`` and ``gatesim`` (and then
``record``) with ``files.synth: there is no file
build/cluster_eco/1_synth.v``: their sign-off reads the synthesis of the
1.2 and 2.1 tops, which the working checkout had built with the base tops'
flow targets and which ``make signoff`` did not ask for. Commit
``4fd8b3e`` makes each new top's flow target build it. The command was
stopped while the 2.2 top ran, the clone took ``4fd8b3e``, which changes
only that dependency, ``make flow-cluster_seq flow-cluster_1200_seq``
built the two netlists and nothing else, and the two tops' sign-off ran
again under the release bars in the same clone. The checks that follow
the sign-off in ``make signoff`` were then run by hand in the clone:
``make checks-seq seq-outline`` passed. The answer proofs were not run in
the clone, to land in time; the working checkout ran them on all four new
lists in this session (Verification plan, Proofs on every file list), and
on the six earlier lists at release 4.0.

=============================================== ============  ================================
step                                            verdict       end (UTC)
=============================================== ============  ================================
layouts and views of all eighteen levels        done          17:47
``lane_seq`` sign-off, ``--release``            SIGNOFF PASS  18:24, 31 passed
``lane_1200_seq`` sign-off, ``--release``       SIGNOFF PASS  18:26, 30 passed
``lane_lp_seq`` sign-off, ``--release``         SIGNOFF PASS  18:22, 30 passed
``lane6_seq`` sign-off, ``--release``           SIGNOFF PASS  18:19, 30 passed
``cluster6_seq`` sign-off, ``--release``        SIGNOFF PASS  19:10, 30 passed
``cluster_lp_seq`` sign-off, ``--release``      SIGNOFF PASS  19:19, 30 passed
``cluster_seq`` sign-off, ``--release``         SIGNOFF FAIL  19:20, no synthesis netlist
``cluster_seq`` again, after ``4fd8b3e``        SIGNOFF PASS  19:46, 30 passed
``cluster_1200_seq`` again, after ``4fd8b3e``   SIGNOFF PASS  19:47, 30 passed
``make checks-seq``, ``make seq-outline``       PASS          19:27, every check passes
the four hand-off targets                       PASS          19:29, 32 views each
=============================================== ============  ================================

Verdict lines::

    SIGNOFF PASS lane_seq: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lane_1200_seq: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lane_lp_seq: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lane6_seq: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_lp_seq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster6_seq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL cluster_seq (not signed off): 26 passed; failed: gatesim, size, equiv, record; not applicable: frozen, antenna, rebuilt, faults

and, after ``4fd8b3e``::

    SIGNOFF PASS cluster_seq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_1200_seq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``lock`` check passed at every level, and the ``record`` check passed
against the rows of ``runs/signoff.csv`` that run ``seq_eco`` wrote.

Every database of the clone has the sha256 of the working checkout's,
the ten earlier levels' those of their records (``runs/release_4_0.rst``):

==================== ==================== ====================
level                database (16)        GDS (16)
==================== ==================== ====================
``lane_seq``         ``a325ec0cfc46d072`` ``98c9526efaed0537``
``lane_1200_seq``    ``9d202e4c85374409`` ``86e817ddc64efb5e``
``lane_lp_seq``      ``6f68682bbca06567`` ``74cd56b0998a5e60``
``lane6_seq``        ``cc39d06ca548b363`` ``b0607e76dc94c1ff``
``cluster_seq``      ``8b504cb9d8d80518`` ``00e927a7084b332b``
``cluster_1200_seq`` ``bb3b46be924120fa`` ``c2078998e027d303``
``cluster_lp_seq``   ``dbb49998b207295f`` ``1a95fc21fc5f5219``
``cluster6_seq``     ``bfce5004bc681594`` ``bcba2128cc7eb3d0``
==================== ==================== ====================

Each top's database is its base top's, byte for byte. The hand-off
manifests, from the clone at ``4fd8b3e``, are ``runs/handoff_1_3.tsv``,
``handoff_2_2.tsv``, ``handoff_3_1.tsv`` and ``handoff_4_1.tsv``.
