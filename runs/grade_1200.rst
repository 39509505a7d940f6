1.2 GHz grade
=============

The 1.2 GHz grade closes both levels at a core period of 0.833 ns on the
first build of its netlists, with the outline, pins, block places, grid and
clock structure of release 1.1. The grade's own RTL is three units whose
ripple adds became Kogge-Stone adders (Implementation flow, 1.2 GHz grade);
everything else is re-synthesised and laid out at the grade's period by
the stages of release 1.1.

The databases were built with ``make flow-lane_1200 views-lane_1200
flow-cluster_1200 views-cluster_1200 THREADS=8`` from the files of commit
``248feda`` (sha256 ``33b035fa0fd2a295`` lane, ``27f0c97690cf6dae`` top)
and signed off whole with ``--record`` (runs ``grade_1200``), so
``runs/signoff.csv`` holds rows for ``lane_1200`` and ``cluster_1200``.
Release 1.1 was rebuilt beside them and kept its databases
(``41fe02b54282aa74`` lane, ``a11e6621ae27fb4d`` top).

Sign-off
--------

::

    SIGNOFF PASS lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=15006 die_area_um2=9395.4 cell_area_um2=2887.1 power_mw=45.357
             period_ns=0.833 setup_slack_ns=0.051666 hold_slack_ns=0.013199 timed_endpoints=16070

    SIGNOFF PASS cluster_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=14898 die_area_um2=94783 cell_area_um2=3673.9 power_mw=373.03
             period_ns=0.833 setup_slack_ns=0.036423 hold_slack_ns=0.0135 max_delays_ns=0.833
             simd_gcmacs_per_s=9.5758 stream_gsamples_per_port_s=1.1957 hop_latency_spread_cycles=0

The locked bench and model ran unchanged in every run that sign-off makes,
with ``+period_ns=0.833``: 8 lanes, 7,976.6 complex MACs and 996 stream
samples per 1,000 cycles, every hop 4 cycles and no broadcast skew, so the
rates are 9.58 G complex MACs a second and 1.196 G samples a second a port.
Coverage is 100% of lines and branches at both levels. Sign-off caught
every random mutant at both levels and every control mutant of the top;
in the lane, control mutant 90 survives as in release 1.1 and is killed
by ``make unit-mutant``.

======================== ====================== ======================
figure                   lane_1200              cluster_1200
======================== ====================== ======================
synthesised cells        15,006                 14,898
placed logic cells       17,968                 27,051
SLVT share of logic      0.38%                  5.81%
hold cells               1,452                  2,363
cell area                2,887 um2              3,674 um2
utilisation              56.4%                  85.9% with lanes
clock latency at SS      197.2 ps               371.8 ps
clock skew               23.5 ps                11.2 ps
setup WNS at SS, func    +51.7 ps               +36.4 ps
setup WNS at SS, shift   +5,791.7 ps            +604.1 ps
hold WNS at FF, both     +13.2 ps               +13.5 ps
router violations, DRC   0, 0                   0, 0
power                    45.36 mW               373.0 mW
static IR drop           0.223% (limit 0.5%)    0.976% (limit 1.5%)
======================== ====================== ======================

The SLVT share, placed cells and hold cells are from ``make checks-grade``
and the routed netlists; the rest is sign-off's. The top's power counts
each lane with the 45.36 mW of the lane's own run and the macros at
3.0 mW. The lane's worst setup path runs from ``sw_out_ready`` to the
clock gate of an output queue slot, and its worst hold end lies between
two output queue slots. The top's worst setup path runs from
``s_axis0_tvalid`` into the ingress skid of ``s_axis0``, and its worst
hold end is an ingress skid fed from a switch stage. Both worst setup
paths are of the same kind as in release 1.1.

Paths before and after
----------------------

``make grade-end`` times the grade's routed levels as ``make grade-start``
timed release 1.1, and ``scripts/grade_paths.py`` generated these tables.
Its timer reads the lane's worst setup 10 ps below sign-off's (+41.3 against
+51.7 ps), because its wire values differ.

Lane
~~~~

=====  ========  ====================  ==========  =============
mode   check     1.1 at 0.833 ns (ps)  grade (ps)  grade failing
=====  ========  ====================  ==========  =============
func   setup SS  -126.8                41.3        0            
shift  setup SS  5760.1                5764.8      0            
func   hold FF   6.8                   10.5        0            
shift  hold FF   6.8                   12.9        0            
=====  ========  ====================  ==========  =============

Kinds of path that failed at the start, func mode, setup at SS:

=============================================  =============  ========  ==========
endpoint register or pin                       path           1.1 (ps)  grade (ps)
=============================================  =============  ========  ==========
u_dp.u_cmac.m2_sums                            flop to flop   -126.8    81.7      
u_dp.u_cmac.ac_product_i                       flop to flop   -122.2    70.2      
u_dp.u_cmac.ac_product_q                       flop to flop   -111.4    64.5      
u_dp.u_sport.u_sbuf1.u_bank0/ce_in             flop to macro  -88.4     55.7      
u_dp.u_sport.u_sbuf0.u_bank0/wd_in             flop to macro  -85.0     65.8      
u_dp.u_sport.u_sbuf0.u_bank1/wd_in             flop to macro  -83.4     63.1      
u_dp.u_sport.u_queue.head_data                 flop to flop   -82.6     60.5      
u_seq.g_loop[*].count                          flop to flop   -81.5     60.7      
u_dp.u_cmac.wb_doubled_i                       flop to flop   -77.7     66.0      
u_dp.u_sport.u_sbuf0.u_bank1/ce_in             flop to macro  -72.1     53.5      
u_dp.u_sport.u_sbuf0.u_bank0/ce_in             flop to macro  -64.8     88.1      
u_dp.u_sport.held_sample                       flop to flop   -62.2     121.9     
u_dp.u_sport.u_sbuf1.u_bank1/ce_in             flop to macro  -61.4     51.8      
u_dp.u_sport.u_sbuf1.u_bank1/addr_in           flop to macro  -49.6     70.4      
u_dp.u_sport.u_sbuf1.u_bank0/addr_in           flop to macro  -45.7     71.8      
u_dp.u_sport.u_sbuf1.u_bank0/wd_in             flop to macro  -45.5     86.2      
u_dp.u_cmac.wb_doubled_q                       flop to flop   -45.2     64.3      
u_dp.u_sport.u_sbuf0.u_bank0/addr_in           flop to macro  -41.7     95.3      
u_dp.u_sport.u_sbuf1.u_bank1/wd_in             flop to macro  -41.4     41.3      
u_dp.u_sport.u_queue.entry_data                flop to flop   -34.3     90.4      
u_dp.u_sport.u_sbuf0.bank_sel                  flop to flop   -30.4     105.5     
u_dp.u_sport.u_sbuf0.u_bank0/we_in             flop to macro  -30.3     132.9     
u_dp.u_cmac.g_acc[*].value_i                   flop to flop   -28.7     101.8     
u_dp.u_sport.u_sbuf0.u_bank1/we_in             flop to macro  -26.0     136.5     
u_dp.u_sport.u_queue.g_slot[*].u_cg.u_icg/ENA  port to gate   -25.0     48.1      
u_dp.u_cmac.ac_base_i                          flop to flop   -23.4     89.6      
u_dp.u_sport.fill_count                        flop to flop   -23.2     74.8      
u_dp.u_sport.ready                             flop to flop   -22.3     114.9     
u_ucode.u_bank_hi/addr_in                      flop to macro  -22.0     46.5      
u_dp.u_sport.u_queue.head_data                 port to flop   -20.4     70.5      
u_dp.u_sport.u_sbuf0.u_bank1/addr_in           flop to macro  -6.1      99.9      
u_dp.u_sport.full                              flop to flop   -5.8      135.5     
u_dp.u_sport.u_sbuf1.u_bank1/we_in             flop to macro  -2.4      151.2     
u_dp.u_cmac.g_acc[*].value_q                   flop to flop   -1.2      108.7     
=============================================  =============  ========  ==========

Top
~~~

=====  ========  ====================  ==========  =============
mode   check     1.1 at 0.833 ns (ps)  grade (ps)  grade failing
=====  ========  ====================  ==========  =============
func   setup SS  -30.6                 31.7        0            
shift  setup SS  622.7                 601.1       0            
func   hold FF   14.7                  13.9        0            
shift  hold FF   14.7                  13.9        0            
=====  ========  ====================  ==========  =============

Kinds of path that failed at the start, func mode, setup at SS:

======================================  ============  ========  ==========
endpoint register or pin                path          1.1 (ps)  grade (ps)
======================================  ============  ========  ==========
u_switch.g_egress[*].u_skid.spare_data  port to flop  -30.6     39.9      
u_switch.g_ingress[*].u_skid.main_data  port to flop  -6.8      31.7      
======================================  ============  ========  ==========


The multiply-accumulate paths gained 130 to 210 ps from the prefix adders
(208 ps on ``m2_sums``, 192 ps on ``ac_product_i``), and the
stream-buffer, queue and sequencer paths 100 to 190 ps from synthesis and
repair at the grade's period. The top's egress skids gained 70 ps and its
ingress skid 38 ps. No path was changed by hand.

Project checks
--------------

``make checks-grade`` passed on these databases: scan shift through the 4
lane and 37 cluster chains, four-state reset on the grade's RTL, flat
timing at 0.833 ns (setup +35.1 ps at SS, hold +10.5 ps at FF, both modes),
the targets table, at most 5 gate levels after any macro, the SLVT share
and the memory map. ``make grade-outline`` found the die, 274 lane pins and
317 top pins, the 6 macro and 8 lane places and the LEF ports of both
levels equal to release 1.1's, and ``make grade-outline-fault`` saw the
check fail on a lane pin moved by one track. ``make grade-equiv`` proved
the three replaced units equal to the base units, and
``make grade-equiv-fault`` saw the proofs fail on a planted prefix merge.
``make handoff-grade`` wrote 32 views and passed.

Layout
------

.. image:: ../doc/images/lane_1200.png

.. image:: ../doc/images/cluster_1200.png

The pictures are drawn from the final DEFs by ``make flow-lane_1200`` and
``make flow-cluster_1200``; ``lane_1200_spares.png`` and
``cluster_1200_spares.png`` mark the 150 and 270 spare cells.

Not done
--------

No attempt beyond the first build was needed, so the grade has no record
of failed attempts. The SRAM macros' views are typical only, so every path
and power figure that touches a macro is an estimate, as in release 1.1.
The grade's formal proofs (``make formal-lane``, ``make formal-answer``)
read the base RTL, which the grade does not change in the units they
cover.
