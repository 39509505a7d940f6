Releases 1.4, 2.3, 3.2 and 4.2
==============================

Releases 1.4, 2.3, 3.2 and 4.2 are commit ``4708ba3``: the lanes of
releases 1.3, 2.2, 3.1 and 4.1 laid out anew with the fill's held-sample
reload, with each release's routed top unchanged (run ``fill_reload``,
``runs/fill_reload.rst``). Commit ``4708ba3`` differs from ``7be1f67``, at
which the working checkout's sign-offs ran, in documents and records
only, ``runs/signoff.csv`` among them. Later commits change documents and
records only.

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

RELEASE_RESULTS
