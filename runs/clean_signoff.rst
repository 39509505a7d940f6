Whole sign-off from a clean checkout
====================================

``make signoff THREADS=8 SIGNOFF_JOBS=6`` in a fresh clone of commit
``e083ab6`` with an empty ``build/``, started at 06:27 UTC on 2026-12-23.
The target synthesises and lays out both levels, writes the lane's views,
runs the whole sign-off of the lane and then of the top, and ends with the
project's own checks (``make checks``). It exited 0 after 4,525 s
(75 minutes).

======================== =========== =====================================
part                     time        result
======================== =========== =====================================
layout of both levels    about 3 min both GDS, lane views, pictures
lane sign-off            25 min      SIGNOFF PASS, 29 checks passed
top sign-off             46 min      SIGNOFF PASS, 30 checks passed
project checks           about 2 min every check passes
======================== =========== =====================================

The top's mutant check took 45 of its 46 minutes, against 31 in
``cluster_signoff``, because another mutant run shared the machine.

Every figure equals that of ``lane_signoff_2`` and ``cluster_signoff``,
since the build repeats exactly at a fixed thread count. The ``record``
check compared them with ``runs/signoff.csv`` and passed at both levels.

======================== ================ ================
figure                   lane             top
======================== ================ ================
setup at SS (ps)         +47.9            +86.6
hold at FF (ps)          +11.0            +12.4
static IR drop           0.185%           0.819% ``VDD``, 0.813% ``VSS``
power (mW)               38.10            313.3
clock latency, skew (ps) 179.4, 24.5      392.7, 11.5
die (um2)                9,405.9          94,878.8
utilisation              55.4%            85.9% of the core
DRC, router violations   0, 0             0, 0
line, branch coverage    100%, 100%       100%, 99.8%
mutants, control         100%, 95%        93.3%, 100%
======================== ================ ================

The top's branch coverage misses the ``else`` at line 212 of
``rtl/slc_cfg_master.v``. The surviving mutants are those that the
verification plan lists (Results on the current RTL).

Last lines of each verdict
--------------------------

Lane::

    PASS  gatesim      24 of 24 items passed, 1418 s
    PASS  mutants      2 of 2 items passed, 1492 s
            note: survivor 90 (control): rtl/slc_lane_regs.v:104: u_seq.lane_running stuck at 0 in '~lane_running', in the logic of u_regs.stopped
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  mutants      2 of 2 items passed, 2719 s
            note: survivor 14 (all): rtl/slc_switch.v:100: u_switch.g_ingress[0].u_stage.main_data[33] inverted in '~source_data[34*p + 33]', in the logic of u_switch.accepts
            note: survivor 28 (all): rtl/slc_stream_port.v:100: '~simd' stuck at 1, in the logic of g_lane[2].u_lane.u_dp.u_sport.release_kernel
    PASS  drc          3 of 3 items passed, 2768 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project checks::

    scan: PASS, 4 chains
    scan: PASS, 37 chains
    xprop: PASS, no control output unknown after reset
    flat timing: func slow setup worst slack 46.4 ps, total negative slack 0.0 ps
    flat timing: func fast hold worst slack 8.5 ps, total negative slack 0.0 ps
    flat timing: shift fast hold worst slack 8.5 ps, total negative slack 0.0 ps
    flat timing: PASS (ps)
    targets: PASS
    read levels: PASS, 6 macros, worst 5 levels, at most 6
    slvt share: PASS, lane 1.49% of logic cells, at most 25%
    slvt share: PASS, top 4.82% of logic cells, at most 25%
    check cases: PASS
    memory map: PASS

What the run leaves out
-----------------------

The sign-off's notes say what each check estimated or skipped. The main
ones are these:

* Paths, power and IR drop that touch the SRAM macros rest on their
  typical-only views and the assumed 2.5 mW a macro.
* The kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted. The top's LVS traces to the
  lanes' pins and does not look inside them.
* The DRC deck ran on a sample of windows (36 of the lane's 100, 198 of
  the top's 989), and the markers of rules that stock blocks break too
  (9 rules in the lane, 17 at the top) are not judged.
* The equivalence and RTL checks compare with ``scan_en`` (and at the top
  ``scan_mode``) held at 0. The scan outputs are left to the project's
  scan shift simulation, which passed on all 37 chains.
