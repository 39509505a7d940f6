The fill's held sample: lanes laid out anew
===========================================

Run ``fill_reload`` builds releases 1.4, 2.3, 3.2 and 4.2: releases 1.3,
2.2, 3.1 and 4.1 with the stream port's held sample mended, each lane laid
out anew from its release's list and each top's routed database kept.

Cause
-----

A lane's fill writes samples two to a 64-bit word. A sample at an even
index waits in ``held_sample`` until the next one arrives, and the word is
written as ``{head_sample, held_sample}``. ``held_sample`` was loaded only
when the fill itself stored an even-index sample. After a preload over
APB, an ``FBUF`` write with an odd count n left it as it was, so the word
that the fill completed with the frame's first sample took a stale low
half in place of the preloaded sample n - 1: the register's power-up value,
or the last even-index sample of an earlier frame. Every release carried
it, since the stream port is one file in every list apart from the
low-power one, which has the same lines.

The mend
--------

``eco/fill_rtl.patch`` changes both stream ports. A flag, ``held_stale``,
is set by an ``FBUF`` write with an odd count and by a ``KBUF`` write that
hands the fill the other buffer, and cleared when the fill stores an
even-index sample, at a swap and when the reload ends. While it is set at
an odd count the fill is held. When a beat waits, no ``FBUF`` or ``KBUF``
write is in the cycle and the configuration port leaves the fill's buffer
free, the port reads the word at the fill's address from the fill's
buffer, and in the next cycle ``held_sample`` takes its low half. The
frame's first sample then completes the word with the preloaded sample.
The reload costs two cycles once per preload, and only when a beat waits.

A first form reloaded in the two cycles after the ``FBUF`` write. It was
replaced before any sign-off, for three reasons:

* It read the word before a preload that writes the words after ``FBUF``,
  and read the old buffer when a ``KBUF`` write after ``FBUF`` handed the
  fill the other buffer. The unit test's orders 1 and 2 (below) fail on
  it: ``odd preload: sample 18 of buffer 1 reads 8000e88e, wrote af5d9946
  (19 preloaded, 5 streamed, order 1)``.
* It relied on no configuration access reaching the fill's buffer in
  those two cycles. A check bound into the lane access proof's harness
  failed at step 13: the harness lets the other lanes answer in any cycle,
  and with an answer held for two cycles the configuration master started
  a second access while the first was in flight. With the lanes of the
  design each answering once a request that cannot happen, but the proof
  did not show it, and the check was dropped with the form.
* The form as built needs no such argument: it reads only in a cycle
  without a configuration access to the buffer.

``eco/fill_unit.patch`` adds the case ``[odd preload]`` to the datapath
unit test (Verification plan, Fill after a preload with an odd count).
``make fill-unit`` passes on the four patched copies (15,012 checks each)
and fails on the 1.3 and 3.1 lists before the patch, 24 errors each, the
first ``ERROR cycle 27874: odd preload: sample 4 of buffer 1 reads
5a932735, wrote 7b537c5a (5 preloaded, 5 streamed, order 0)``.
``formal-lane`` passed on the four new lists in 1.8 to 2.4 s, and
``formal-lane-fault`` failed the proof on each, as it must.

Layout
------

The change adds two registers and a 32-bit select with its controls, more
than a lane's spare groups hold (one of each gate and two flops a group),
so each lane was laid out anew with the settings of the lane that its
release's top was built with, on that lane's outline and pins
(Implementation flow, Lanes laid out anew). All at eight threads, two
lanes at a time; each lane took about two minutes to its views.

================== ========== ====================== ============================ ===========================
lane               cells      flow setup, hold (ps)  lane it replaces: cells      its flow setup, hold (ps)
================== ========== ====================== ============================ ===========================
``lane_fill``      14,152     +50.3, +11.5           ``lane`` 14,084              +40.2, +8.7
``lane_1200_fill`` 15,428     +68.0, +11.0           ``lane_1200`` 15,006         +41.3, +10.5
``lane_lp_fill``   14,336     +72.2, +5.1            ``lane_lp`` 14,228           +89.4, +3.4
``lane6_fill``     14,336     +43.7, +3.3            ``lane6`` 14,228             +47.6, +8.7
================== ========== ====================== ============================ ===========================

Cells are synthesis's count, and slack is the flow's own report after
the finish stage (setup at SS, hold at FF). The low-power lanes' hold
figure is the router's timer on the CMAC's full-adder path between two
gated branches, which sign-off reads higher (Open items of the README).

``make fill-outline`` passed: every new lane has the die, pins, block
places and LEF of the lane of release 1.1, 2.0, 3.0 or 4.0 whose abstract
its top was routed on (against the lanes of 1.3 to 4.1, whose LEF lists
``VDD`` and ``VSS`` first, every statement is the same too), and each top
holds the database, netlist and parasitics of release 1.2, 2.1, 3.0 or
4.0. The check first took the lanes of 1.3 to 4.1 as its reference, which
a fresh clone no longer builds once their ECO had left the default build;
it now takes the base lanes.

The six-lane floorplan's check of its core first stopped the run with
``the core has 289 rows of 2111 sites``: it divided integer database units
before the conversion to microns. With the division in floating point the
core came out at 292 rows of 2,115 sites, as intended.

Project checks
--------------

``make checks-fill`` passed on all four releases (scan shift simulation of
both levels, x-propagation, flat timing of both routed levels, targets,
read levels, SLVT share, planted cases and the memory map). Flat timing,
worst at SS for setup and FF for hold in the function mode, against the
releases replaced:

======== ================ =============== ============================
release  flat setup (ps)  flat hold (ps)  release replaced
======== ================ =============== ============================
1.4      +50.3            +12.6           1.3: +40.2, +8.8
2.3      +41.7            +12.7           2.2: +35.1, +10.5
3.2      +72.2            +5.1            3.1: +89.4, +3.4
4.2      +46.4            +3.3            4.1: +47.6, +8.7
======== ================ =============== ============================

The low-power lanes' worst hold is the CMAC path between two gated
branches whose full adders the router's timer gives negative carry-in
delays, as in 3.0 and 4.0 (Open items of the README); sign-off reads those
lanes' worst hold end elsewhere and higher (below).

Sign-off
--------

Each level's whole sign-off ran with ``--record`` in the working checkout
at commit ``7be1f67`` (the four lanes at three jobs each side by side,
then each top after its lane), so ``runs/signoff.csv`` holds rows for all
eight levels. Every level gave SIGNOFF PASS: the lanes 28 checks, the tops
29.

===================== ========== ========= ========== ====== ================= ===================
level                 setup (ps) hold (ps) power (mW) drop   SIMD per 1,000    release replaced
===================== ========== ========= ========== ====== ================= ===================
``lane_fill``         +54.9      +12.0     38.07      0.186% 7,988.3           +47.3, +8.8, 38.08
``lane_1200_fill``    +75.1      +12.3     45.47      0.223% 7,988.3           +51.7, +13.2, 45.36
``lane_lp_fill``      +78.1      +12.6     25.37      0.121% 7,988.3           +95.0, +12.6, 25.36
``lane6_fill``        +49.4      +12.3     26.01      0.104% 5,991.2           +55.0, +13.4, 25.96
``cluster_fill``      +136.8     +14.1     313.07     0.820% 7,988.3           +134.2, +14.1, 313.11
``cluster_1200_fill`` +36.4      +13.5     373.91     0.979% 7,988.3           +36.4, +13.5, 373.03
``cluster_lp_fill``   +126.2     +12.2     211.41     0.580% 7,988.3           +133.5, +12.2, 211.27
``cluster6_fill``     +149.8     +14.7     162.94     0.706% 5,991.2           +149.8, +14.7, 162.67
===================== ========== ========= ========== ====== ================= ===================

The drop of a top is its ``VDD`` drop. The mean clock arrival at the
lanes' port registers moved with the new trees (1.4: 176.7 ps at SS against
195.7 in 1.3; 3.2: 212.3 against 207.9), and the tops' own figures, built
for the old lanes, still pass with the new ones.

Excerpt of the sign-off output, ``lane_fill`` in full and the verdict of
each level (``build/signoff_logs/LEVEL.log``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  lvs          7 of 7 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  routing      6 of 6 items passed, 374 s
    PASS  crossings    2 of 2 items passed, 710 s
    PASS  rtl          6 of 6 items passed, 712 s
    PASS  electrical   13 of 13 items passed, 873 s
    PASS  parasitics   3 of 3 items passed, 874 s
    PASS  slack        36 of 36 items passed, 874 s
    PASS  corners      11 of 11 items passed, 874 s
    PASS  macros       11 of 11 items passed, 902 s
    PASS  power        3 of 3 items passed, 955 s
    PASS  coverage     3 of 3 items passed, 957 s
    PASS  exceptions   3 of 3 items passed, 1119 s
    PASS  clocks       10 of 10 items passed, 1119 s
    PASS  constrained  19 of 19 items passed, 1119 s
    PASS  sdc          20 of 20 items passed, 1119 s
    PASS  ir           2 of 2 items passed, 1190 s
    PASS  bench        15 of 15 items passed, 1219 s
    PASS  drc          3 of 3 items passed, 1566 s
    PASS  gatesim      24 of 24 items passed, 1806 s
    PASS  mutants      2 of 2 items passed, 1976 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane_fill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    SIGNOFF PASS lane_fill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_1200_fill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_lp_fill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane6_fill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster_fill: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cluster_1200_fill: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cluster_lp_fill: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cluster6_fill: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Mutant survivors are those of the levels replaced, and in every lane one
more: bit 13 of the reloaded half from buffer 0 stuck at 1, which the
locked bench never reaches and the datapath unit test kills (``make
fill-unit``). For the same reason the lanes' coverage misses the two lines
of the reload: 498 of 500 lines and 290 of 291 branches in the lanes of
1.4 and 2.3, 512 of 514 and 291 of 293 in those of 3.2 and 4.2, where the
other missed branch is 3.0's gated accumulators' implicit else. The tops
read 790 of 792 lines and 426 of 427 branches (1.4; the same two lines).

What was not run, and what went wrong
-------------------------------------

* The first sign-offs of the four lanes ran on the first form of the
  mend and were stopped when the form was replaced.
* The next four were started with ``--release --record``, which sign-off
  refuses (``CI and releases compare figures with the record; write it in
  a run of your own``); they were run again with ``--record``.
* ``make signoff-cluster6_fill`` ran the six-lane lane's sign-off again
  first, by its make dependency, after the lane had passed: 27 minutes
  spent twice, with the same verdict and figures. The other tops were run
  with the sign-off command directly once their lanes had passed.
* The gate-level lockstep of the low-power lanes (``make lp-gates``,
  ``six-gates``) compares a routed lane with the base lane's RTL, which
  differs in the sequencer and now the stream port, so it was not run.
