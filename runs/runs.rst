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
