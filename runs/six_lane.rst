Six-lane release 4.0
====================

Release 4.0 is the six-lane derivative of release 3.0: release 3.0's RTL
(the low-power overlays with release 1.2's register answers) with
``N_LANES`` = 6, a lane laid out on a new outline 1.45 times as wide as
tall, and a top of two rows of three lanes about the spine. Its levels are
``lane6`` and ``cluster6``, built by ``make flow-six views-six`` from the
six-lane copy in ``build/eco_six`` (release 3.0's patched list with
``eco/six.patch``, which sets the default lane count, and
``eco/six_tb.patch``, the bench's). The plan is in the plan's Six-lane
derivative section.

The whole sign-off of both levels with ``--record`` (run ``six_lane``, on
commit ``dd21f15``'s flow and RTL) passed:

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_lp``
     - ``lane6``
     - ``cluster_lp``
     - ``cluster6``
   * - ``power_mw``
     - 25.358
     - 25.962
     - 211.274
     - 162.674
   * - goal
     - at most 35.7
     - at most 27.0
     - at most 293.8
     - at most 170.0
   * - standard cells only
     - 4.354
     - 4.571
     - 8.407
     - 6.902
   * - setup WNS, SS
     - +95.0 ps
     - +55.0 ps
     - +133.5 ps
     - +149.8 ps
   * - hold WNS, FF
     - +12.6 ps
     - +13.4 ps
     - +12.2 ps
     - +14.7 ps
   * - static IR drop, VDD/VSS
     - 0.106/0.109%
     - 0.164/0.104%
     - 0.580/0.557%
     - 0.706/0.535%
   * - die (um)
     - 96.9 x 96.9
     - 116.4 x 81.0
     - 426.5 x 222.2
     - 376.4 x 190.4
   * - die area (goal)
     - 9,395 um2 (9,500)
     - 9,426 um2 (9,600)
     - 94,783 um2 (96,000)
     - 71,654 um2 (74,000)
   * - cells at synthesis
     - 14,228
     - 14,228
     - 14,870
     - 11,358
   * - routed wire
     - 111,988 um
     - 122,138 um
     - \-
     - 234,227 um
   * - hold buffers
     - 782
     - 1,032
     - 1,688
     - 2,266
   * - SIMD complex MACs per 1,000 cycles
     - \-
     - \-
     - 7,976.6
     - 5,982.5

The 3.0 columns are run ``low_power``. The lane's power rises by 0.60 mW
(2.4%): 0.39 mW in the banks' own Liberty power (6.39 against 6.00 mW),
since the six-lane workload runs 46,969 ns and keeps the banks busier per
unit of time, and 0.22 mW in the cells, with 9% more wire on the new
outline (clock tree 1.10 against 1.04 mW, logic 1.24 against 1.15 mW,
hold buffers 0.07 against 0.03 mW). The cluster falls by 48.6 mW with two
lanes and two switch ports fewer: the top's own cells draw 6.90 mW against
8.41 mW. The databases signed off have the sha256 ``78d72a6335f58f04``
(lane) and ``bfce5004bc681594`` (top).

``SIGNOFF PASS lane6: 28 passed`` and ``SIGNOFF PASS cluster6: 29 passed``
(``record`` is not applicable in a recording run); ``runs/signoff.csv``
holds their rows. The bench figures are those of six lanes: 5,982.5
complex MACs per 1,000 cycles in SIMD (997.1 a lane, as with eight), 996
stream samples per 1,000 cycles at each port, every hop kind four cycles
and the broadcast in the same cycle at every lane.

Attempts
--------

One layout of each level met every goal, so ``signoff/pending`` stays
empty. The lane's clock tree was built six ways before the one signed off
(below). The first, unbalanced tree read setup +84.5 ps and hold +11.8 ps
in sign-off's slack check alone (a trial, not recorded).

Worst paths
-----------

============ ====== ======================================================== ==========
level        check  path                                                     slack
============ ====== ======================================================== ==========
``lane6``    setup  ``u_dp.u_cmac.m3_i_sum[0]`` to ``ac_product_i[31]``, SS  +55.0 ps
``lane6``    hold   ``u_dp.u_cmac.ac_base_q[16]`` to ``m2_sums[0]`` (scan    +13.4 ps
                    input), FF
``cluster6`` setup  ``m_axis0_tready`` to the east egress skid               +149.8 ps
                    (``g_egress[6].u_skid.spare_data[3]``), SS
``cluster6`` hold   within the east egress skid (``g_egress[6]``), FF        +14.7 ps
============ ====== ======================================================== ==========

The lane's setup margin falls from +95.0 to +55.0 ps because the
balancing of the gated branches (below) clocks two CMAC groups about
13 ps early; the worst path now runs from the third multiply stage into
the accumulator's product register.

The CMAC hold path and the balanced gated branches
--------------------------------------------------

Release 3.0 left one open hold item: flat timing read +3.4 ps on the CMAC
path ``m2_rows_iq[65]`` to ``m3_q_sum[32]``, between two gated branches of
the lane's clock tree, while sign-off read the lane's worst hold at
+12.6 ps.

The cause is not in the clock paths. The flow's timing and the project's
flat timing both run in the router's timer, and sign-off runs OpenSTA.
Timed element by element on the 3.0 databases, the two clock paths are
equal in both engines, the lane alone and flat agree (clock penalty after
reconvergence 9.63 and 9.64 ps), and the lane's clock pin sees the same
arrival either way. The data path differs: the router's timer models the
inputs of a cell that switch together, and on the full adders of the
CMAC's third stage it gives each carry-in to sum arc a negative delay
(-4.0, -6.3 and -9.0 ps against +11.5, +14.0 and +7.7 ps in OpenSTA), so
the path's data arrives 52.8 ps earlier than sign-off sees it. Sign-off
reads this very path at +55.9 ps; its +12.6 ps is another endpoint. With
that model turned off the router's timer also reads +56.2 ps.

The new lane showed the same path at -3.0 ps after global routing and
-1.5 ps routed. There, under the model, a real step remained: the tree
builder gave the CMAC's third-stage gate (``u_cg_m3``, 139 registers over
42 x 45 um) and the row-q gate one buffer level more than the row-i gate
beside them on the same tree net, 12 ps at FF. The flow now feeds a clock
gate from as many levels higher up as its branch is deeper than the other
gates on its net (``cts_gate_balance`` in ``flow/lane6/config.tcl``, the
step in ``flow/8_cts.tcl``; ``cts: u_dp.u_cmac.u_cg_m3.u_icg, 3 levels
below against 2, fed from clknet_1_0__f_clk``). Settings alone were tried
first, each through global routing:

================================== ========== ========== ===============
clock tree                         hold, GRT  setup, GRT result
================================== ========== ========== ===============
as built (first layout)            -3.0 ps    +73.0 ps   slack +11.8
``cts_max_skew`` 20                -8.0 ps    +56.8 ps   left
copies of clock gates allowed      -3.0 ps    +73.0 ps   no gate copied
``cts_cluster_size`` 32            +1.2 ps    +51.0 ps   left
``cts_cluster_size`` 16            +1.5 ps    +46.4 ps   left
``cts_cluster_diameter`` 60        -3.0 ps    +73.0 ps   no change
gates fed by level (signed off)    +7.8 ps    +42.8 ps   taken
the same with cluster size 16      \-         \-         +2.9 ps routed
================================== ========== ========== ===============

Both figures of the path, routed, before and after:

================================================ ============ ==========
engine                                           as built     balanced
================================================ ============ ==========
flow and flat timing (router's timer), FF        -1.5 ps      +8.7 ps
OpenSTA on the same netlist and parasitics, FF   +51.3 ps     +61.6 ps
sign-off, lane's worst hold                      +11.8 ps     +13.4 ps
================================================ ============ ==========

The step is gone, but a level is coarser than the 12 ps it removes: at FF
the two lifted branches now reach their registers about 13 ps before the
other CMAC groups (110 and 113 ps against 125 to 132 ps, without
derates), which costs the setup margin above. Flat hold on the path,
+8.7 ps, stays below the 21 ps that the lane's repair aims for and 1.3 ps
below the 10 ps that the margins are meant to leave: the repair cannot
pad this endpoint in the router's timer, since its buffer leaves the
adders' joint inputs as early as before. It is listed as open. A delay
cell fitted to the remaining skew, or a timer model that agrees with
sign-off's, would close it.

The lane's settings say that flat timing may take 4 to 6 ps off inside
the lane. These runs do not bear that out: flat and lane-alone figures
are equal in both engines.

Power
-----

Power by kind, whole workload, from ``make power-start
POWER_LEVEL=lane6 POWER_TOP=cluster6 POWER_OUT=build/power_start/six``
(mW):

=========================== ======= ======== ============
kind                        lane6   lane 3   cluster6 top
                            lane 0  member   own cells
=========================== ======= ======== ============
clock tree buffers          1.096   1.079    1.783
clock gates                 0.034   0.033    \-
flip-flops                  2.110   2.140    3.883
hold buffers                0.068   0.072    0.093
combinational logic         1.236   1.240    1.120
port buffers                0.027   0.027    0.022
SRAM macros, Liberty        6.391   4.876    \-
SRAM macros, 2.5 mW each    15.000  15.000   \-
total                       25.962  24.468   6.902
=========================== ======= ======== ============

The multipliers hold 52.9% of the lane's combinational power, and 75.2% of
its flip-flops sit behind a clock gate. As one master and five members
(``signoff/records/lane6_member.toml``, lane 3), the cluster comes to
155.20 mW (6.90 + 25.96 + 5 x 24.47), below the 162.67 mW that sign-off
counts with lane 0 six times.

In the active windows of the six-lane workload (``make power-windows``
on the six-lane bench; SIMD 4,544 to 17,681 ns, streaming 28,657 to
33,284 ns; record-only runs of sign-off's power check), lane 0 draws
30.95 mW in SIMD and 31.45 mW streaming, and member lane 3 draws 25.47 and
31.62 mW.

At full stream rate (the streaming window, record-only power and drop
runs in ``build/power_window``, each lane drawing lane 0's window figure
through ``power.macro_mw``), the cluster draws 199.39 mW with 0.992% of
drop on ``VDD`` and 0.827% on ``VSS`` (3.0: 266.27 mW, 0.773% and
0.685%), and the lane 31.45 mW with 0.233% on ``VDD`` and 0.125% on
``VSS`` (3.0: 31.65 mW, 0.129%). The top's drop is higher than 3.0's
on this die, which has 32 ``VDD`` pads for six lanes against 45 for eight
(5.3 against 5.6 a lane). Both stay within the top's 1.5% and the
lane's 0.5%, 1.22% on ``VDD`` across both levels.

Checks
------

* ``make checks-six`` (run ``six_lane``): 4 lane chains and 29 top chains
  shift with 0 wrong bits; xprop passes; flat timing, routed levels:

  ====== ====== ========= =========
  mode   corner setup WNS hold WNS
  ====== ====== ========= =========
  func   slow   +47.6     +34.8
  func   fast   +312.2    +8.7
  shift  slow   +687.1    +35.3
  shift  fast   +829.0    +13.3
  ====== ====== ========= =========

  The target table passes: 6 lanes, die 376.4 x 190.3 um at 1.98 to 1,
  widest channel 11.50 um, SLVT 1.40% lane, 5.17% top, 2.1% in all,
  16,921 placed cells a lane, 21,309 in the top, 122,835 in all. Read
  levels at most 5 behind every macro; the memory map passes.
* ``make six-wires``: the top's longest routed signal wire is 120.5 um,
  none over 250 um (seen failing with a 100 um limit).
* ``make six-gates``: the routed ``lane6`` netlist beside the base lane
  for 2 M cycles, PASS.
* Spare cells: 11 groups of release 1.1's mix in the lane (165 cells), 14
  in the top (210 cells), none used.
* Sign-off's mutants pass on ``lane6`` (29 of 30 and 19 of 20 caught, one
  other proved equivalent) with the survivors of release 3.0's lane: M1's
  accumulator select with bit 0 inverted, which only renames the four
  accumulators, since each read and write takes its index through it and
  all reset to zero (equivalent by reasoning, not proved; planted in the
  lane lockstep as a probe, it passed 2 M cycles), and the control mutant
  that ``make unit-mutant`` kills.
* Sign-off's mutants pass on ``cluster6``, with one survivor: the
  start-of-frame bit of switch source 1 inverted in the term that lets
  egress 1 discard (``slc_switch.v`` line 100), where lane 1 would feed
  itself, which no bench run does. The switch's unit test kills the same
  mutant with seeds 1, 3 and 4 (``make unit-mutant``, in CI); its random
  traffic misses it with seeds 2 and 6 of the first eight.
* The bench ties ``scan_out`` as a 37-bit net, since it may not read the
  design's width; the scan simulation checks the 29 chains instead.

Layout pictures
---------------

``doc/images/lane6.png``, ``lane6_spares.png``, ``cluster6.png`` and
``cluster6_spares.png``, drawn by the flow of run ``six_lane``.

Not run or open
---------------

* Flat hold on the balanced CMAC path is +8.7 ps, below the lane's repair
  margin, as above.
* Branch coverage is 282 of 283 in the lane and 418 of 419 in the top
  (lines 100%), as in release 3.0: the implicit else of the gated
  accumulators (``rtl/lp/slc_cmac.v``) is reached only while ``scan_en``
  opens the gate, which the bench never does. No exclusion was written.
* The lane's SRAM figures rest on the macros' typical-only views, as in
  every release.
* The member lane's streaming window (31.62 mW) is above lane 0's (31.45
  mW), since lane 3 sits in the middle of a streaming chain; the window
  drop runs draw every lane at lane 0's figure.
