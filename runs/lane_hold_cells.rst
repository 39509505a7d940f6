Lane hold cells
===============

The routed lane of run ``lane_hold_margin`` held 4,859 hold cells in a
netlist of 14,216 synthesised cells: 4,638 from the hold pass of
``8_cts``, 106 from setup repair there and 115 from ``9_grt``. This run
finds the ends that need them, removes the cause and takes the lane to GDS
again.

Where the hold cells went
-------------------------

The ends were timed on the database of ``8_cts`` just after the tree, before
any repair, with wires estimated from the placement, and again on the routed
lane with its extracted parasitics. Each scan path was reported with
``report_checks -path_delay min -to $si_pins -format full_clock_expanded
-corner fast``, which names the leaf buffer of the launch and the capture
clock and gives clock-to-QN, wire, library hold time, uncertainty and the
common-path credit of every hop. The fast corner (FF) sets the count.

================================ ======= ========= ======== =========== =======
ends before repair, FF           count   worst     median   under 21 ps under 0
================================ ======= ========= ======== =========== =======
``SI``, both flops on one leaf   1,762   +12.1 ps  +19.1 ps 1,225       0
``SI``, flops on two leaves      2,055   -4.5 ps   +9.2 ps  1,965       5
``SI`` from a ``scan_in`` port   4       -19.6 ps           4           4
``D``                            3,665   -7.3 ps            201         59
SRAM inputs                      376     -27.9 ps           356         291
================================ ======= ========= ======== =========== =======

At SS only 187 scan hops and 136 ``D`` ends were under 21 ps. A hop from QN
to SI has 0.1 ps of wire. At FF, clock-to-QN of ``SDFHx1`` is 31 to 33 ps
(26 ps at least), and the hop must cover the library hold time of SI (5.3
to 5.7 ps, 8.6 ps at most), the 8 ps of uncertainty and the skew. With no
skew a hop keeps about +19 ps. Within one leaf the capture clock lies -2.3
to +4.1 ps from the launch clock. Between two leaves it lies 7.6 ps later
on the median and up to 17.5 ps later, derates included, and that skew
took 1,965 hops under the margin.

Both modes gave the same figures on SI, to 0.1 ps. ``SDFHx1`` has a hold
check on SI without a condition beside its two checks under SE, so case
analysis of ``scan_en`` at 0 leaves every hop timed in functional mode, and
the worst functional hold end of sign-off was an SI pin
(``u_seq.g_loop[1].count[12]``, +17.1 ps). ``D`` ends differ a little (201
under the margin in func mode, 186 in shift mode). A margin for each mode
cannot spare the hops, so the margin is split by pin instead.

The hold cells of ``lane_hold_margin``, sorted by the pins that they drive
through any further hold cells:

===================================== =======
pins driven                           cells
===================================== =======
``SI``                                3,698
``SI`` and logic                      169
``D``                                 237
SRAM inputs                           300
logic ahead of ``D`` or SRAM inputs   455
===================================== =======

With the levels timed flat (``scripts/flat_timing.tcl``'s set-up with
every end reported, the top of ``cluster_gds``, FF, both modes), every
register end inside the eight lanes kept exactly the slack that it has in
the lane alone: the lane's tree lies inside the lane, and the common part
of the clock path is credited back. The margins still keep the allowance of
4 to 6 ps for flat timing.

Fix
---

``8_cts`` stitches the chains again once the tree stands and the SRAM clock
pins hang on it, before any repair. Each clock's scan flops are grouped by
the net on their clock pin, the leaves are cut into one stripe a chain with
equal numbers of flops, and each chain goes up the west half of its stripe
and down the east half leaf by leaf, nearest flop first. The chain keeps
its scan input and output ports and their buffers. The lane's chains now
cross leaves on 258 hops (49, 59, 74 and 76). With the 21 ps margin on
every end this alone left 4,200 hold cells, because a hop within a leaf
has +12 to +21 ps before repair.

Hold repair then runs in two passes (``repair_hold`` in ``flow/load.tcl``,
called by ``8_cts`` and ``9_grt``), both with ``scan_en`` free. The first
disables the SI checks of the scan flops and keeps the full margin of
21 ps on every other end. The second repairs the scan hops alone at 14 ps.
Of the 584 hops of ``lane_hold_margin`` that had no hold cell, sign-off read
0.2 ps less than the tree's estimate on the median and 2.7 ps less at the
5th percentile, so 14 ps leaves a hop 10 ps or more at sign-off. In this
pass ``HB1xp67`` to ``HB4xp67`` are allowed, since each hop drives a single
SI pin a few microns away. ``HB1xp67`` gives 11 to 12 ps into one SI pin at
FF in 0.058 um2, where ``BUFx2`` gives 12 ps in 0.073 um2. Without
``-hold_missed_only`` the second pass padded ends that already met their
margins and put 105 ``HB1xp67`` on SRAM and logic inputs (287 cells for 182
failing hops). The pass therefore keeps to the ends that miss, and holds
the standing buffers by ``set_dont_touch``.

Results
-------

Hold cells are the instances named ``hold*`` in ``build/lane/final.v``.
Timing is sign-off's (``signoff run signoff/lane.toml --only
slack,electrical -j 4``), the same in func and shift mode at every corner.
Cell area and utilisation are those that ``9_grt`` prints.

============================== ==================== =============== ===============
figure                         ``lane_hold_margin`` leaves, 21 ps   leaves, 14 ps
                                                    on every end    on scan hops
============================== ==================== =============== ===============
hold cells                     4,859                4,200           1,370
of them delay cells            0                    0               182
scan hops between leaves       2,055                258             258
hold at SS, TT, FF             +42.3, +26.6,        +41.2, +27.0,   +34.1, +20.9,
                               +17.1 ps             +18.5 ps        +13.0 ps
setup at SS                    +50.8 ps             +24.9 ps        +54.4 ps
cell area at ``9_grt``         3,118.6 um2          3,040.4 um2     2,834.4 um2
utilisation at ``9_grt``       58.6%                57.7%           55.4%
router violations              0                    0               0
============================== ==================== =============== ===============

Of the 1,370 cells, 187 drive scan hops, 182 of them delay cells (175
``HB1xp67``, 4 ``HB2xp67``, 2 ``HB3xp67`` and 1 ``HB4xp67``), and no delay
cell stands anywhere else. The full margin takes the rest: 251 on ``D``,
356 on SRAM inputs and 576 on logic ahead of them. The worst functional and shift hold ends at FF are now scan
hops between two leaves::

    hold/func/FF   0.012991 ns, u_dp.u_sport.u_queue.g_slot[22].value[33]$_DFF_P_/QN to u_dp.u_sport.u_queue.g_slot[14].value[31]$_DFF_P_/SI
    hold/shift/FF  0.012991 ns, u_dp.u_sport.u_queue.g_slot[22].value[33]$_DFF_P_/QN to u_dp.u_sport.u_queue.g_slot[14].value[31]$_DFF_P_/SI
    setup/func/SS  0.054405 ns, u_dp.u_cmac.m3_i_sum[0]$_DFF_P_/QN to u_dp.u_cmac.ac_product_i[32]$_DFF_P_/D
    slew/func/SS   0 pins over; worst _23809_/B 0.1879 ns (at most 0.32)

On the routed lane, the worst hop within a leaf is +14.1 ps and the worst
between leaves +13.3 ps at FF. The outline is unchanged (97.0 x 96.9 um).
The routing, clocks, equivalence and placement groups pass too (``signoff
run signoff/lane.toml --only routing,clocks,equiv,placement -j 4``)::

    PASS  equiv        6 of 6 items passed, 82 s
    PASS  routing      6 of 6 items passed, 113 s
    PASS  clocks       10 of 10 items passed, 209 s
    rules          0 violations
    slew/func/TT   56.976 ps (at most 60), u_dp.u_sport.u_queue.write_ptr[3]$_SDFFE_PP0P_/CLK; 0 of 3821 pins over

The clock slew at TT was 56.3 ps before, since the tree is built as it was.

``make check-lane CHECK_STAGE=11_finish`` passes, with chains of 962, 947,
957 and 955 flops that each end at their own scan output. The check used to
follow buffers only, and lost the chains at the first delay cell or the
inverter pair that setup repair had put on chain 2, so it now follows both
and fails a chain that does not reach its output. ``make scan-sim-lane``
shifts 1,002 cycles through the four chains with 0 bits wrong.

Timed flat against a top rebuilt from the new lane's views (``make
views-lane flow-cluster flat-timing``), every register end inside the lanes
again has the slack of the lane alone, +13.3 ps at worst.

Open
----

* Flat timing at FF fails on the top's own stream inputs, by 2.3 ps in
  both modes (``s_axis1_tdata[6]`` to
  ``u_switch.g_ingress[9].u_skid.spare_data[6]``), against +4.2 ps on the
  same paths at the top of ``cluster_gds``. The lane's abstract is the
  same and the clock-tree paths of its timing views moved by 0.2 ps, but
  the top's placement and tree came out differently: latency 190 to
  409 ps against 184 to 396 ps, with the failing flop clocked 13 ps later.
  These are the top's own paths, which its hold margin of 16 ps is meant to
  cover. The top was not signed off.
* The other groups of the lane's sign-off were not run.
  ``runs/signoff.csv`` still holds the figures of ``lane_signoff``, so its
  record check needs a whole run with ``--record``. Power and IR drop were
  not measured again.
* The 1,183 hold cells on ``D``, SRAM and logic inputs, at the full margin,
  are now most of the lane's hold cells.
