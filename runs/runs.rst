Layout runs
===========

One row per run that reached a stage worth recording. Setup and hold are
the worst over the slow and fast corners at the stage named (estimated
wires before routing, extracted after it). Figures that depend on the
SRAM macros rest on their typical-only Liberty view and are estimates.
Each run's record is the ``.rst`` file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - ``placement_trial``
     - lane
     - 7_dplace
     - +50.9
     - 0
     - not timed
     - not routed
     - not routed
     - 2,243 (synthesis)
   * - ``placement_trial``
     - cluster
     - 7_dplace
     - +128.8
     - 0
     - not timed
     - not routed
     - not routed
     - 2,284 (synthesis)
   * - ``lane_route_1``
     - lane
     - 10_route
     - +51.4 (9_grt)
     - 0
     - +8.2 (9_grt)
     - 0
     - 4
     - 2,852
   * - ``lane_route_2``
     - lane
     - 11_finish
     - +59.8
     - 0
     - +4.5
     - 0
     - 0
     - 2,852
   * - ``cluster_cts_1``
     - cluster
     - 8_cts (stopped)
     - +205.4
     - 0
     - +6.1
     - not routed
     - not routed
     - 3,107
   * - ``lane_hold_margin``
     - lane
     - 11_finish
     - +50.8 (sign-off)
     - 0
     - +17.1 (sign-off, FF)
     - 0
     - 0
     - 3,119
   * - ``cluster_route`` (C7)
     - cluster
     - 11_finish
     - +75.6 (sign-off)
     - 0
     - +9.0 (sign-off, FF)
     - 0
     - 0
     - 3,681
   * - ``cluster_ir`` (C8)
     - cluster
     - 11_finish
     - +129.5 (sign-off)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0
     - about 3,700
   * - ``lane_signoff``
     - lane
     - whole sign-off: PASS
     - +50.8
     - 0
     - +17.1 (FF)
     - 0
     - 0
     - 3,087
   * - ``cluster_gds`` (C10)
     - cluster
     - 11_finish
     - +93.6 (sign-off)
     - 0
     - +12.4 (sign-off, FF); flat +4.2
     - 0
     - 0
     - about 3,700
   * - ``lane_hold_cells``
     - lane
     - 11_finish
     - +54.4 (sign-off)
     - 0
     - +13.0 (sign-off, FF); 1,370 hold cells
     - 0
     - 0
     - 2,834
   * - ``handoff``
     - lane
     - 12_views, 12_sdc
     - +50.9 (11_finish)
     - 0
     - +16.4 (11_finish)
     - 0
     - 0
     - as ``lane_hold_margin``
   * - ``handoff``
     - cluster
     - 12_views, 12_sdc
     - +93.6 (11_finish)
     - 0
     - +12.4 (11_finish)
     - 0
     - 0
     - as ``cluster_gds`` C10
   * - ``cluster_feed``
     - cluster
     - 3_pdn, IR trials: 0.81% on both rails
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - ``lane_signoff_2``
     - lane
     - 11_finish, whole sign-off: PASS
     - +47.9
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 2,807
   * - ``cluster_signoff``
     - cluster
     - whole sign-off: every check passes
     - +86.6
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 3,716
   * - ``clean_signoff``
     - lane
     - empty build to whole sign-off: PASS
     - +47.9
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 2,807
   * - ``clean_signoff``
     - cluster
     - empty build to whole sign-off: PASS
     - +86.6
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 3,716
   * - ``lane_access_fix``
     - lane
     - empty build to whole sign-off: PASS, release bars: PASS
     - +56.3
     - 0
     - +12.3 (FF); 1,482 hold cells
     - 0
     - 0
     - see record
   * - ``lane_access_fix``
     - cluster
     - empty build to whole sign-off: PASS; release run not ended
     - +170.2
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - see record
   * - ``spare_cells``
     - lane
     - spare cells, whole sign-off: PASS
     - +47.3
     - 0
     - +8.8 (FF); 1,425 hold cells
     - 2 tracks
     - 0
     - 2,818
   * - ``spare_cells``
     - cluster
     - spare cells, whole sign-off: PASS
     - +136.6
     - 0
     - +14.1 (FF)
     - 39 tracks
     - 0
     - 3,650
   * - ``release_1_1``
     - lane
     - empty build to whole sign-off under the release bars: PASS
     - +47.3
     - 0
     - +8.8 (FF); 1,425 hold cells
     - 2 tracks
     - 0
     - 2,818
   * - ``release_1_1``
     - cluster
     - empty build to whole sign-off under the release bars: PASS
     - +136.6
     - 0
     - +14.1 (FF)
     - 39 tracks
     - 0
     - 3,650
   * - ``eco_1_2``
     - cluster (ECO)
     - metal-only ECO on the release 1.1 top, whole sign-off: PASS
     - +134.2
     - 0
     - +14.1 (FF)
     - 0 (12 nets rerouted)
     - 0
     - 3,650 (no cell changed)
   * - ``release_1_2``
     - lane
     - empty build to whole sign-off under the release bars: PASS
     - +47.3
     - 0
     - +8.8 (FF); 1,425 hold cells
     - 2 tracks
     - 0
     - 2,818
   * - ``release_1_2``
     - cluster (1.1)
     - empty build to whole sign-off under the release bars: PASS
     - +136.6
     - 0
     - +14.1 (FF)
     - 39 tracks
     - 0
     - 3,650
   * - ``release_1_2``
     - cluster (ECO)
     - empty build, ECO, whole sign-off under the release bars: PASS
     - +134.2
     - 0
     - +14.1 (FF)
     - 0 (12 nets rerouted)
     - 0
     - 3,650 (no cell changed)
   * - ``grade_start``
     - lane (1.1 at 0.833 ns)
     - release 1.1's routed lane timed at the grade's period
     - -126.8
     - -15,768
     - +6.8 (FF)
     - -
     - -
     - 2,807
   * - ``grade_start``
     - cluster (1.1 at 0.833 ns)
     - release 1.1's routed top timed at the grade's period
     - -30.6
     - -419
     - +14.7 (FF)
     - -
     - -
     - 3,650
   * - ``grade_1200``
     - lane_1200
     - first build at 0.833 ns to whole sign-off with ``--record``: PASS
     - +51.7
     - 0
     - +13.2 (FF); 1,452 hold cells
     - 5 tracks
     - 0
     - 2,887
   * - ``grade_1200``
     - cluster_1200
     - first build at 0.833 ns to whole sign-off with ``--record``: PASS
     - +36.4
     - 0
     - +13.5 (FF)
     - 39 tracks
     - 0
     - 3,674
   * - ``release_2_0``
     - lane_1200
     - empty build to whole sign-off under the release bars: PASS
     - +51.7
     - 0
     - +13.2 (FF); 1,452 hold cells
     - 5 tracks
     - 0
     - 2,887
   * - ``release_2_0``
     - cluster_1200
     - empty build to whole sign-off under the release bars: PASS
     - +36.4
     - 0
     - +13.5 (FF)
     - 39 tracks
     - 0
     - 3,674
   * - ``eco_2_1``
     - cluster_1200 (ECO trial)
     - release 2.0's top with the patch in each of 18 spare groups, placement estimate: group 13 best
     - +41.1 (revision bit, predicted)
     - 0
     - +76.3 (FF, revision bit)
     - -
     - -
     - 3,674 (no cell changed)
   * - ``eco_2_1``
     - cluster_1200_eco
     - metal-only ECO on the release 2.0 top, whole sign-off with ``--record``: PASS
     - +36.4
     - 0
     - +13.5 (FF)
     - 0 (12 nets rerouted)
     - 0
     - 3,674 (no cell changed)
   * - ``release_2_1``
     - lane_1200
     - empty build to whole sign-off under the release bars: PASS
     - +51.7
     - 0
     - +13.2 (FF); 1,452 hold cells
     - 5 tracks
     - 0
     - 2,887
   * - ``release_2_1``
     - cluster_1200_eco
     - empty build, 2.0 top and ECO, whole sign-off under the release bars: PASS
     - +36.4
     - 0
     - +13.5 (FF)
     - 0 (12 nets rerouted)
     - 0
     - 3,674 (no cell changed)
   * - ``low_power``
     - lane_lp
     - 3.0 lane, both gating levers, whole sign-off with ``--record``: PASS, 25.36 mW
     - +95.0
     - 0
     - +12.6 (FF); 782 hold cells
     - 0
     - 0
     - 2,775
   * - ``low_power``
     - cluster_lp
     - 3.0 top with the low-power lane, whole sign-off with ``--record``: PASS, 211.27 mW
     - +133.5
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 3,577
   * - ``lp_levers``
     - lane_lp_banks, lane_lp_cmac
     - each lever alone to the routed database, record-only power: 27.10 and 36.35 mW
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``six_lane``
     - lane6
     - 4.0 lane, new outline, gated branches fed by level, whole sign-off with ``--record``: PASS, 25.96 mW
     - +55.0
     - 0
     - +13.4 (FF), flat +8.7; 1,032 hold cells
     - 0
     - 0
     - 2,801
   * - ``six_lane``
     - cluster6
     - 4.0 top, two rows of three lanes, whole sign-off with ``--record``: PASS, 162.67 mW
     - +149.8
     - 0
     - +14.7 (FF)
     - 0
     - 0
     - 2,870
   * - ``seq_eco``
     - lane_seq
     - 1.3 lane, metal-only ECO of the 1.2 lane (NOR2, INV; M1 to M3), whole sign-off with ``--record``: PASS, 38.08 mW
     - +47.3
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 2,818
   * - ``seq_eco``
     - lane_1200_seq
     - 2.2 lane, the ECO on the 2.1 lane (NOR2; M1 to M3), whole sign-off with ``--record``: PASS, 45.36 mW
     - +51.7
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 2,887
   * - ``seq_eco``
     - lane_lp_seq
     - 3.1 lane, the ECO on the 3.0 lane (NOR2, INV; M1 to M3, V3, M4), whole sign-off with ``--record``: PASS, 25.36 mW
     - +95.0
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 2,775
   * - ``seq_eco``
     - lane6_seq
     - 4.1 lane, the ECO on the 4.0 lane (NOR2, INV; M1 to M3), whole sign-off with ``--record``: PASS, 25.96 mW
     - +55.0
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 2,801
   * - ``seq_eco``
     - cluster_seq, cluster_1200_seq, cluster_lp_seq, cluster6_seq
     - the tops of 1.2, 2.1, 3.0 and 4.0 unchanged with the new lanes, whole sign-off with ``--record`` (after a first run failed on a frozen table whose start is the final layout): PASS, 313.11, 373.03, 211.27 and 162.67 mW
     - +134.2, +36.4, +133.5, +149.8
     - 0
     - +14.1, +13.5, +12.2, +14.7 (FF)
     - 0
     - 0
     - 3,650, 3,674, 3,577, 2,870
   * - ``fill_reload``
     - lane_fill
     - 1.4 lane, 1.3's list with the fill's held-sample reload laid out anew on 1.1's outline and pins, whole sign-off with ``--record``: PASS, 38.07 mW
     - +54.9
     - 0
     - +12.0 (FF), flat +12.6
     - 0
     - 0
     - 2,859
   * - ``fill_reload``
     - lane_1200_fill
     - 2.3 lane, the same on 2.2's list at 0.833 ns, whole sign-off with ``--record``: PASS, 45.47 mW
     - +75.1
     - 0
     - +12.3 (FF), flat +12.7
     - 0
     - 0
     - 2,952
   * - ``fill_reload``
     - lane_lp_fill
     - 3.2 lane, the same on 3.1's list, whole sign-off with ``--record``: PASS, 25.37 mW
     - +78.1
     - 0
     - +12.6 (FF), flat +5.1 (the CMAC path)
     - 0
     - 0
     - 2,847
   * - ``fill_reload``
     - lane6_fill
     - 4.2 lane, the same on 4.1's list on 4.0's outline and pins, whole sign-off with ``--record``: PASS, 26.01 mW
     - +49.4
     - 0
     - +12.3 (FF), flat +3.3 (the CMAC path)
     - 0
     - 0
     - 2,864
   * - ``fill_reload``
     - cluster_fill, cluster_1200_fill, cluster_lp_fill, cluster6_fill
     - the tops of 1.2, 2.1, 3.0 and 4.0 unchanged with the new lanes of 1.4, 2.3, 3.2 and 4.2, whole sign-off with ``--record``: PASS, 313.07, 373.91, 211.41 and 162.94 mW
     - +136.8, +36.4, +126.2, +149.8
     - 0
     - +14.1, +13.5, +12.2, +14.7 (FF)
     - 0
     - 0
     - 3,650, 3,674, 3,577, 2,870

Release history
---------------

Each release is one commit. Its record gives the command that built and
signed it off from a fresh clone, the verdicts, and the checksums of its
databases and views.

======= ======= =========== ======================================= ==================================
release grade   commit      content                                 records
======= ======= =========== ======================================= ==================================
1.0     1.0 GHz ``e083ab6`` superseded by 1.1                       ``release_1_0``
1.1     1.0 GHz ``8cfd26c`` lane memory-access fix, spare cells     ``release_1_1``
1.2     1.0 GHz ``63de0f8`` metal-only ECO of the 1.1 top           ``release_1_2``, ``eco_1_2``
2.0     1.2 GHz ``49d045c`` both levels at 0.833 ns                 ``release_2_0``, ``grade_1200``
2.1     1.2 GHz ``0299a7b`` metal-only ECO of the 2.0 top           ``release_2_1``, ``eco_2_1``
3.0     1.0 GHz ``1a0d720`` both levels at lower power, 1.2 answers ``release_3_0``, ``low_power``
4.0     1.0 GHz ``dd21f15`` six-lane derivative of 3.0              ``release_4_0``, ``six_lane``
1.3     1.0 GHz ``371c685`` metal-only ECO of the 1.2 lane          ``release_seq``, ``seq_eco``
2.2     1.2 GHz ``371c685`` metal-only ECO of the 2.1 lane          ``release_seq``, ``seq_eco``
3.1     1.0 GHz ``371c685`` metal-only ECO of the 3.0 lane          ``release_seq``, ``seq_eco``
4.1     1.0 GHz ``371c685`` metal-only ECO of the 4.0 lane          ``release_seq``, ``seq_eco``
1.4     1.0 GHz ``3eef742`` 1.3's lane laid out anew, fill reload   ``release_fill``, ``fill_reload``
2.3     1.2 GHz ``3eef742`` 2.2's lane laid out anew, fill reload   ``release_fill``, ``fill_reload``
3.2     1.0 GHz ``3eef742`` 3.1's lane laid out anew, fill reload   ``release_fill``, ``fill_reload``
4.2     1.0 GHz ``3eef742`` 4.1's lane laid out anew, fill reload   ``release_fill``, ``fill_reload``
======= ======= =========== ======================================= ==================================

Release 1.0
~~~~~~~~~~~

Release 1.0 loses data in two cases of a memory access through the
configuration port (Verification plan, Design cases fixed in the RTL).
Release 1.1 fixes them, so 1.0 is superseded.

The base RTL is frozen at commit ``3f6feb3`` (Stream lane cluster, RTL
freeze). The memory-access fix, made for failing tests, is its only change
since. Release 1.2 patches a copy of it, and the 1.2 GHz grade replaces
three units by files of its own.

Release 1.1
~~~~~~~~~~~

Release 1.1 is the base-layer release that 1.2 patches. It adds the lane
memory-access fix (``lane_access_fix``) and spare cells at both levels
(``spare_cells``) to release 1.0, and both levels were signed off under
the release bars (``release_1_1``). Make still rebuilds its databases byte
for byte (sha256 ``41fe02b54282aa74`` lane, ``a11e6621ae27fb4d`` top), and
``make handoff TOP_BUILD=cluster RELEASE=1.1 HANDOFF_BASE=`` writes its
hand-off. The GDS files are now written without dates, so their checksums
differ from those of the release record. ``runs/handoff_1_1.tsv`` gives the
checksums of its views as built now.

Release 1.2
~~~~~~~~~~~

Release 1.2 is a metal-only ECO of release 1.1 on its routed top
(``eco_1_2``). A write to the top's read-only ``LANE_STATUS`` or ``ID``
ends with ``apb_pslverr`` and no effect, and ``ID`` bits 15:8 read the
metal revision, 1 (Interface of the stream lane cluster, Revisions). Four
spare cells of the top's group 13 carry the change, and only M1, V1, M2, V2
and M3 differ from 1.1. No cell is added, removed, moved or resized, and
the lanes are the very files of 1.1. The frozen RTL, bench and scripts of
1.1 are unchanged. The change consists of the patches and scripts in
``eco/`` and the ECO stages of the flow (Implementation flow, Metal-only
ECO).

* The ECO's whole sign-off with ``--record`` (``eco_1_2``) passed with 31
  checks. Its frozen table found the base layers, placement, clock tree,
  pins, outline, ports and V3 to M9 unchanged, and it caught a planted
  wrong ECO.
* ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``63de0f8``
  with an empty ``build/`` took 61 minutes. It gave SIGNOFF PASS under the
  release bars for the lane, the 1.1 top and the patched top
  (``cluster_eco``, 32 passed), and every project check passed on 1.1 and
  on the patched top (``release_1_2``).
* ``make handoff`` from that build wrote 32 views, the shift-mode Liberty
  of both levels among them, and ended with ``handoff: PASS``. Every lane
  view is the same file as in the 1.1 hand-off, and the release record
  gives the top's checksums.

Up to the start of the 1.2 GHz grade, the commits after ``63de0f8`` change
only documents and run records.

Release 2.0
~~~~~~~~~~~

Release 2.0 is the 1.2 GHz grade. It builds the levels ``lane_1200`` and
``cluster_1200`` from the grade's file lists, constraints and settings,
and release 1.1 and its ECO build unchanged (Implementation flow, 1.2 GHz
grade). In the grade's RTL the multiply-accumulate, accumulator adder and
rounding units use Kogge-Stone adders in place of ripple adds, and each is
proved equal to the unit that it replaces. Release 1.1 timed at 0.833 ns
failed by 126.8 ps in the lane and 30.6 ps in the top (``grade_start``).
The grade's plan is in the specification (Stream lane cluster, 1.2 GHz
grade).

* The whole sign-off with ``--record`` (``grade_1200``) gave SIGNOFF PASS
  for ``lane_1200`` (28 passed) and ``cluster_1200`` (29 passed) on the
  first build at 0.833 ns. Setup is +51.7 and +36.4 ps at SS and hold
  +13.2 and +13.5 ps at FF in both modes. Power is 45.36 mW a lane and
  373.0 mW in all, and the IR drop 0.223% and 0.976%.
* ``make checks-grade`` (flat timing +35.1 ps at 0.833 ns), ``make
  grade-outline`` (die, pins, lane and macro places and LEF ports equal to
  1.1's), ``make grade-equiv`` and ``make handoff-grade`` pass.
* ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``49d045c``
  with an empty ``build/`` took 104 minutes. It gave SIGNOFF PASS under the
  release bars for ``lane``, ``cluster``, ``cluster_eco``, ``lane_1200`` and
  ``cluster_1200``, and every project check passed on 1.1, on the patched
  top and on the grade, as did the outline check. ``make handoff`` (lane as
  in 1.1) and ``make handoff-grade`` (32 views) then passed, and all five
  databases had the checksums of their records (``release_2_0``).
* The ``lock`` check had no locked copy beside that clone and was not
  applicable there. ``signoff lock`` passes in the working checkout.

Up to the start of release 2.1's ECO, the commits after ``49d045c`` change
only documents and run records.

Release 2.1
~~~~~~~~~~~

Release 2.1 gives the 1.2 GHz grade the register answers of release 1.2
(revision 1) as a metal-only ECO of the 2.0 top, in the level
``cluster_1200_eco`` (``eco_2_1``). Five spare cells of the top's group
13, chosen by timing the patch in all 18 groups before any route, carry
the change. Only M1, V1, M2, V2 and M3 differ from 2.0, after two M4
jogs that the router took off changed nets were put back. No cell is added, removed, moved or resized, and the lanes are the
very files of 2.0.

* The ECO's whole sign-off with ``--record`` (``eco_2_1``) passed with 31
  checks. Its frozen table found the base layers, placement, clock tree,
  pins, outline, ports and V3 to M9 unchanged, and it caught a planted
  wrong ECO. The revision bit's path lost 50.4 ps in the layout's timing
  (+86.2 to +35.8 ps at 0.833 ns), and sign-off's worst setup end stays the
  2.0 top's, +36.4 ps.
* ``make checks-eco-1200`` passed every project check on the patched top
  (flat timing +35.1 ps setup, +10.5 ps hold at 0.833 ns).
* Release 2.1 is commit ``0299a7b``. ``make signoff SIGNOFF_FLAGS=--release``
  in a fresh clone beside the working checkout, with an empty ``build/``,
  took 133 minutes. It gave SIGNOFF PASS under the release bars for all six
  levels, with the ``lock`` check run at each, every project check and the
  answer proofs on all four file lists passed, and ``make handoff`` and
  ``make handoff-grade`` (lane as in 2.0) passed with ``git status`` empty
  after them. All six databases had the checksums of their records
  (``release_2_1``).

Up to the end of this work, the commits after ``0299a7b`` change only
documents and run records.

Release 3.0
~~~~~~~~~~~

Release 3.0 is the 1.0 GHz grade at lower power, with new masks at both
levels (``lane_lp``, ``cluster_lp``) and the register answers of release
1.2, on 1.1's outline, pins and constraints, so that it takes 1.2's place.
Where the power went before any change is in ``runs/power_start.rst``
(``power_start``): 16.93 of the lane's 23.08 mW of logic was the SRAM banks'
own clock energy, drawn on every edge.

* Clock gates on the six SRAM banks, enabled by each bank's chip enable,
  and on the CMAC's register groups, the datapath's operand registers and
  the four accumulators, all as same-name overlays in ``rtl/lp``, keep
  every output's value in every cycle (``make lp-unit``, ``make lp-gates``,
  ``make lp-mutants``).
* One attempt met both goals: 25.36 mW a lane (goal 35.7, 1.1 38.08) and
  211.27 mW for the cluster (goal 293.8, 1.1 313.11), with setup +95.0 ps
  and +133.5 ps and hold +12.6 ps and +12.2 ps (``low_power``). Each lever
  alone saved 10.98 mW (banks) and 1.73 mW (CMAC) over the whole workload
  (``lp_levers``).
* The release run from a fresh clone signed off all eight levels under the
  release bars and kept every database's checksum (``release_3_0``).

Release 4.0
~~~~~~~~~~~

Release 4.0 is the six-lane derivative of release 3.0 (levels ``lane6``
and ``cluster6``): release 3.0's RTL at ``N_LANES`` = 6 on a copy of its
patched list, a lane laid out again on a 1.45 to 1 outline, and a top of
two rows of three lanes at 1.98 to 1.

* Both levels signed off on the first layout of each with ``--record``:
  25.96 mW a lane (goal 27.0) and 162.67 mW for the cluster (goal 170.0),
  setup +55.0 ps and +149.8 ps, hold +13.4 ps and +14.7 ps
  (``six_lane``).
* The lane's tree feeds a clock gate whose branch is deeper than its
  siblings' from one level higher, which took the CMAC hold path of
  release 3.0's open item from -1.5 to +8.7 ps in flat timing.
* The pad array's offset was chosen again on this die by the drop trial
  over release 1.1's sweep: 0.57% and 0.70% at the chosen offset, 1.63% at
  the worst.

Releases 1.4, 2.3, 3.2 and 4.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.4, 2.3, 3.2 and 4.2 mend the fill's held sample after a
preload with an odd count (levels ``lane_fill``, ``lane_1200_fill``,
``lane_lp_fill``, ``lane6_fill`` and their tops). Releases 1.3 to 4.1 had
their lanes mended in the metal layers (``seq_eco``, ``release_seq``);
this change needs more logic than the spare groups hold.

* Each lane was laid out anew from its release's list with the patch, on
  the outline and pins of the lane that it replaces; each top keeps its
  routed database (``fill_reload``).
* All eight levels signed off on the first layout of each with
  ``--record``. The lanes' setup margins rose in 1.4 and 2.3 (+54.9 and
  +75.1 ps) and fell in 3.2 and 4.2 (+78.1 and +49.4 ps, from +95.0 and
  +55.0); every lane's hold is +12.0 ps or more.
* The release run's first attempt failed ``record``, since the record rows
  were committed after its commit; the second ran on ``4708ba3``
  (``release_fill``).
