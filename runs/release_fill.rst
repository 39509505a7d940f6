Releases 1.4, 2.3, 3.2 and 4.2
==============================

Releases 1.4, 2.3, 3.2 and 4.2 are commit ``3eef742``: the lanes of
releases 1.3, 2.2, 3.1 and 4.1 laid out anew with the fill's held-sample
reload, with each release's routed top unchanged (run ``fill_reload``,
``runs/fill_reload.rst``). Their sign-off under the release bars ran on
commit ``4708ba3``, which differs from ``7be1f67``, at which the working
checkout's sign-offs ran, in documents and records only,
``runs/signoff.csv`` among them. ``3eef742`` differs from ``4708ba3`` in
documents and in the reference levels of ``make fill-outline`` alone
(below); the outline check and the hand-offs ran on it. Later commits
change documents and records only.

The release ran in a clone beside the working checkout, so that the locked
limits lay beside it and each level's ``lock`` check ran, with one command::

    make -j 2 signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_PARALLEL=4 SIGNOFF_FLAGS=--release

First run, commit ``7be1f67``
-----------------------------

The clone of ``7be1f67`` started at 00:20 UTC with an empty ``build/``
(a link to a new folder under ``/var/cache``), beside the working
checkout's last top sign-offs and a CI dry run. It built every level that
the new releases take their tops, outlines and pins from, and the eight
new levels, by 00:37. Every database came out byte for byte as in the
working checkout:

===================== ==================== ====================
level                 database             GDS
===================== ==================== ====================
``lane_fill``         ``9a5876778a59eb5f`` ``de960eac4d3a02ba``
``lane_1200_fill``    ``df7ddec78adfc618`` ``b7ad417274595381``
``lane_lp_fill``      ``614875923b247636`` ``b1c70125c218e69e``
``lane6_fill``        ``c95169379e656fd0`` ``4009cbb39b6e0ea9``
``cluster_fill``      ``8b504cb9d8d80518`` ``3a523fa8521f8efe``
``cluster_1200_fill`` ``bb3b46be924120fa`` ``72669fba6e092549``
``cluster_lp_fill``   ``dbb49998b207295f`` ``0fc1e32df5a32541``
``cluster6_fill``     ``bfce5004bc681594`` ``965203ad9e443999``
===================== ==================== ====================

The first 16 hexadecimal digits of each file's SHA-256. The tops'
databases are those of releases 1.2, 2.1, 3.0 and 4.0 (their records'
checksums), and so were the ten earlier levels' databases that the clone
built on the way (``lane`` ``41fe02b54282aa74``, ``lane_lp``
``b25b8bb173c051ee``, ``lane6`` ``78d72a6335f58f04`` and the rest).

The four lane sign-offs then failed ``record`` alone, 28 checks passed
each: ``runs/signoff.csv has no row for lane6_fill: run once with
--record, and commit it``. Under the release bars sign-off compares the
figures with the committed record, and the rows of the working
checkout's ``--record`` runs were committed after ``7be1f67``. The run
was stopped at 01:17.

Second run, commit ``4708ba3``
------------------------------

The clone took ``4708ba3`` and the same command ran again at 01:17 on
the same ``build/``. The two commits differ in no file that a stage or
its stamp reads, so make found every database and view up to date and
went straight to the sign-offs.

The sign-offs ran four at a time, each top after its lane. All eight
gave SIGNOFF PASS under the release bars, with ``record`` comparing every
figure with the committed rows:

===================== ========== ========= ==================
level                 checks     started   ended (UTC)
===================== ========== ========= ==================
``lane_fill``         29 passed  01:17:54  02:07:41
``lane_1200_fill``    29 passed  01:17:54  02:12:21
``lane_lp_fill``      29 passed  01:17:54  02:05:07
``lane6_fill``        29 passed  01:17:54  02:00:19
``cluster_fill``      30 passed  02:07:41  03:15:54
``cluster_1200_fill`` 30 passed  02:12:21  03:25:31
``cluster_lp_fill``   30 passed  02:05:07  03:13:05
``cluster6_fill``     30 passed  02:00:19  02:56:49
===================== ========== ========= ==================

The machine was shared: the CI dry run of ``7be1f67`` until 01:59 and the
answer proofs of the four new lists in the working checkout until about
01:35, and from 02:12 the project's checks below.

What ran besides, and what did not
----------------------------------

* ``make checks-fill-base``, ``-1200``, ``-lp`` and ``-six`` ran in the
  clone beside the top sign-offs, from 02:12: every check passed, with the
  flat timing of the working checkout (+50.3/+12.6, +41.7/+12.7,
  +72.2/+5.1 and +46.4/+3.3 ps).
* The hand-offs ran in the clone on ``3eef742`` with ``LANE_RUN=release_fill
  CLUSTER_RUN=release_fill``: ``make handoff-fill-base``, ``-1200``,
  ``-lp`` and ``-six`` all PASS, 32 views each; the manifests are
  ``runs/handoff_1_4.tsv``, ``handoff_2_3.tsv``, ``handoff_3_2.tsv`` and
  ``handoff_4_2.tsv``. Their first attempt, on ``4708ba3``, stopped in
  ``fill-outline`` with ``No rule to make target
  'build/lane_seq/final.def'``: the check took the lanes of 1.3 to 4.1 as
  its reference, which the clone does not build now that their ECO is out
  of the default build. ``3eef742`` takes the base lanes.
* After the last sign-off the command was stopped in its own
  ``checks-fill`` (already run, above), and ``grade-outline``,
  ``lp-outline``, ``fill-outline`` and ``six-wires`` were run in the clone
  by hand: all PASS (the longest signal wire of the six-lane top 120.5 um).
* The answer proofs (``formal-answer``, ``formal-answer-fault``) were not
  run in the clone, for time. They ran on the four new lists in the
  working checkout (Verification plan, Proofs on every file list), on the
  six earlier lists in release 4.0's run and on the four lists of 1.3 to
  4.1 in run ``seq_eco``; the fill patch changes no unit that they read.
* ``git status`` in the clone was empty at the end.
