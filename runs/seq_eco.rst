Sequencer ECO of the lanes
==========================

Run ``seq_eco`` builds releases 1.3, 2.2, 3.1 and 4.1: the lanes of
releases 1.2, 2.1, 3.0 and 4.0 with the sequencer mended in the metal
layers, and each release's top with its routed database unchanged.

Cause
-----

A SIMD master held every operation that reads the kernel buffer for 8
cycles after each ``SWAP`` left it. In a master with the microcode
"kernel read and push, ``SWAP``, kernel read and push, kernel read and
push, ``HALT``", the three results left ``m_axis0`` in cycles c, c + 10 and
c + 11, where the interface description gives c, c + 2 and c + 3. The data
were right. In ``rtl/slc_sequencer.v`` the SIMD term of ``kbuf_blocked``
was ``master & holdoff_busy``, and it stalled every instruction with
``ir_kbuf``, which is set for a kernel-buffer read as well as for a
``LOOP`` that counts from the kernel buffer. Only the ``LOOP`` needs the
hold-off, since it reads the master's own buffer count, which changes when
the ``SWAP`` reaches the master's EX0. An operation reaches every member's
EX0 after the ``SWAP`` and reads the new buffer there. The sequencer is
one file for every file list, so every release carried it.

``eco/seq_rtl.patch`` adds ``ir_loop`` to the term. ``eco/seq_unit.patch``
adds that microcode to the lane control unit test, which checks that the
four operations leave decode in consecutive cycles. On the present RTL the
case fails (gaps 1, 9 and 1, ``make seq-unit`` shows the failure); on each
patched copy all 775 checks pass.

First form of the ECO
---------------------

The first patch moved every stall pin of ``ir_kbuf`` to
``NOT(ir_kbuf AND (ir_loop OR NOT mode[0]))`` on a spare AO22. It built and
timed well in the lanes of 1.3 and 2.2, but:

* In the lane of 4.0 the only net that carries ``mode[0]`` is the output
  of a large inverter 27 um from the sequencer's spare group, and the
  router took its new branch over M4 and M5: nine masks would change.
* In the lane of 2.1 the stall pins sit on the net of ``ir_kbuf``'s
  inverter, beside a pin that keeps it. The trim then removed the whole
  wire, the route rebuilt it on M2 and M3, and its M4 hop with two V3 vias
  went. Sign-off's ``frozen`` check failed on V3 and M4 (``VIA34 gone from
  28.773 19.26``). Putting the hop back (``eco_keep_upper``) left metal
  that reaches no pin, which extraction refuses (``RCX-0571``).

Both sign-offs of that form were stopped.

The ECO as built
----------------

Every lane netlist builds the stall's kernel-buffer term in one complex
gate with a branch for each mode. ``eco/seq_nets.py`` simulates the
netlist on 4,096 random register values and finds that moving one pin,
the master's branch, to ``NOT(ir_kbuf AND ir_loop)`` (or its inverse)
gives the patched logic on every pattern, so ``mode[0]`` is not needed.
A spare NOR2 of the two registers' ``QN`` outputs, and a spare inverter
where the pin reads ``QN``, carry it, in the spare group next to the
sequencer. Where the trim of the old wire reaches a pin that stays, the
lanes of 2.2, 3.1 and 4.1 now remove only the branch to the lost pin
(``eco_trim_prune``), which keeps the upper wires.

================= ============ ============== ============ ================ =============================
lane              moved pin    spares (group) nets changed masks            through spares (setup / hold)
================= ============ ============== ============ ================ =============================
``lane_seq``      OA331 ``B1`` NOR2, INV (02) 5            M1 to M3         +303.2 / +114.3 ps
``lane_1200_seq`` AO331 ``A1`` NOR2 (02)      5            M1 to M3         +189.6 / +94.5 ps
``lane_lp_seq``   OA331 ``B1`` NOR2, INV (02) 5            M1 to M3, V3, M4 +292.7 / +81.0 ps
``lane6_seq``     OA331 ``B1`` NOR2, INV (06) 5            M1 to M3         +319.3 / +92.6 ps
================= ============ ============== ============ ================ =============================

The masks are those of ``eco/compare_masks.py`` against the base lane's
GDS, and the paths are the ECO stage's own timing, setup at the slow
corner and hold at the fast one. No cell was added, removed, moved or
resized. In 3.1's lane the new net reaches the stall gate's pin over a
0.1 um jog of M4 with two V3 vias, where the pin's access is crowded on M2
and M3. Two keep-outs on M4 there were tried: one stood against other
nets' M4 wires and left 143 and then 13 violations, the other, between
those wires, left 6 and a short at extraction (``RCX-0572``). 3.1 changes
V3 and M4 by that jog, and its ``frozen`` table says so.

Sign-off
--------

Each level's whole sign-off ran with ``--record``, so ``runs/signoff.csv``
holds rows for all eight levels. The lane's planted wrong ECO
(``tests/faults/seq_eco_loop.patch``, the NOR2 on the tie net) fails
``equiv`` in ``lane_seq``'s ``faults`` check.

The tops were first run with a ``[frozen]`` table whose start is the base
top's DEF, which the new top holds unchanged. Sign-off refuses that
(``frozen.start is the final layout itself``) and failed ``frozen`` and the
cell goals. The tables were dropped, ``make seq-outline`` now checks that
each new top holds its base top's database, netlist and parasitics byte for
byte, and the four tops ran again: SIGNOFF PASS, 29 checks each.

The lanes' figures equal those of the base lanes within the records'
precision, and so do the tops' (below). The bench's SIMD rate rose, since
its correlation kernels read the kernel buffer right after their ``SWAP``:

==================== ========== ========= ========== ====== =================
level                setup (ps) hold (ps) power (mW) drop   SIMD per 1,000
==================== ========== ========= ========== ====== =================
``lane_seq``         +47.3      +8.8      38.08      0.186% 7,988.3 (7,976.6)
``lane_1200_seq``    +51.7      +13.2     45.36      0.223% 7,988.3 (7,976.6)
``lane_lp_seq``      +95.0      +12.6     25.36      0.109% 7,988.3 (7,976.6)
``lane6_seq``        +55.0      +13.4     25.96      0.164% 5,991.2 (5,982.5)
``cluster_seq``      +134.2     +14.1     313.11     0.820% 7,988.3 (7,976.6)
``cluster_1200_seq`` +36.4      +13.5     373.03     0.976% 7,988.3 (7,976.6)
``cluster_lp_seq``   +133.5     +12.2     211.27     0.580% 7,988.3 (7,976.6)
``cluster6_seq``     +149.8     +14.7     162.67     0.706% 5,991.2 (5,982.5)
==================== ========== ========= ========== ====== =================

In brackets, the base level's rate. Mutant survivors are those of the base
levels: control mutant 90 (91 in the low-power list) in every lane, and
M1's accumulator select in the lanes of 3.1 and 4.1.

What was not run, and what went wrong
-------------------------------------

* The gate-level lockstep of the low-power lanes (``make lp-gates``,
  ``six-gates``) compares a routed lane with the base lane's RTL, which
  now differs in the SIMD master's stall, so it was not run on the new
  lanes. Sign-off's equivalence proof and gate-level bench cover them.
* The first ``lane_seq`` sign-off was stopped and run again, because a
  layout run rebuilt its database while it read it (to the same content).
* Layout runs of ``lane``, ``lane_1200``, ``lane_lp`` and ``lane6`` were
  once made at four threads by mistake. Their databases came out with the
  records' checksums, and every stage was run again at eight.
