Spare cells at both levels
==========================

Spare cells were added to both levels for later changes in the metal and
via layers alone. The stage ``6_spares`` places groups of 15 cells after
scan stitching, on a grid over each level's logic, with every input on the
group's own tie cells and the outputs open (Implementation flow, Spare
cells). The RTL is unchanged.

Both levels were built at commit ``b2d14cc`` from the build of the fixed
RTL, where every stage from the floorplan on ran again because the layout
scripts had changed (``make flow-lane views-lane flow-cluster``, about
5 minutes). Each level's whole sign-off was then run with ``--record``,
because setup and hold moved by more than the record's 2% of the period at
the top, and ``runs/signoff.csv`` holds these runs' figures. A first whole
run of the top had read the lane's report from a folder that the lane run
had not written (``--out`` of its own), so ``power``, ``ir`` and
``levels`` failed with ``there is no file build/signoff/lane/report.json``
and it wrote an incomplete record. Both levels were then run again with
the lane's report in place.

=================================== ============= =================
run                                 verdict       time
=================================== ============= =================
lane, ``--record``                  SIGNOFF PASS  36 min, alongside
top, ``--record``                   SIGNOFF PASS  40 min, alongside
``make checks``                     PASS          every check passes
=================================== ============= =================

Spare cells
-----------

The stage reports the cells before and after it, at global placement.
Logic cells are every cell but taps and macros or lanes.

========= ====== ===== ========== =============== ============ =============
level     groups cells area (um2) share of logic  utilisation  utilisation
                                                  before       after
========= ====== ===== ========== =============== ============ =============
lane      10     150   17.8       1.02% of 14,774 53.12%       53.32%
top       18     270   32.0       1.47% of 18,327 85.17%       85.20%
========= ====== ===== ========== =============== ============ =============

Over the whole block, 8 x 150 + 270 = 1,470 spare cells stand beside
136,519 logic cells, 1.08%. The top takes more than 1% because its logic
lies in a long, narrow spine, and a grid that keeps every cell of the
spine within 20 um of a group needs 13 groups along it. Its last three
groups sit where the channels between lanes 5 and 6, lanes 6 and 7 and
lanes 2 and 3 open onto the spine, since switch stages spill out of it
there. The farthest cell of
each unit from a group, at global placement:

========= ================================ ==========
level     unit                             farthest
========= ================================ ==========
lane      ``u_dp``                         18.9 um
lane      ``u_regs``                       16.4 um
lane      ``u_seq``                        20.4 um
lane      cells of the lane's top module   23.3 um
top       ``u_switch``                     24.4 um
top       ``u_bcast``                      18.1 um
top       ``u_apb``                        19.5 um
top       ``u_cfg``                        19.1 um
top       ``u_rst``                        18.6 um
top       cells of the top module          100.4 um
========= ================================ ==========

The cells beyond 20 um lie outside the spare regions: the lane's port
buffers along its pin edge, a few switch stages further down the channel
mouths, and in the top the scan output gates, port buffers and
``scan_en`` and reset buffers in the plain channel under the clock, reset
and scan pins, which holds no group by design.

In the final databases all 150 and 270 spares are placed, every group
lies within 4.1 x 1.4 um, every gate and tie cell is dont-touch, the 20
and 36 flops are free, and every input is on its group's tie nets
(``12_spares``). ``doc/images/lane_spares.png`` and
``doc/images/cluster_spares.png`` mark the groups.

Before and after
----------------

Before is the build of run ``lane_access_fix`` (commit ``036a51b``),
after is this run's.

=============================== ================== ==================
figure                          before             after
=============================== ================== ==================
lane placed cells               16,988             17,097
lane cell area (um2)            2,804.6            2,817.9
lane utilisation, routed        55.5%              55.6%
lane hold cells                 1,482              1,425
lane setup at SS (ps)           +56.3              +47.3
lane hold at FF (ps)            +12.3              +8.8
lane IR drop                    0.186%             0.186%
lane power (mW)                 38.07              38.08
lane router violations          0                  0
lane global route overflow      2 tracks           2 tracks
top placed cells                27,015             27,271
top cell area (um2)             3,618.0            3,650.1
top utilisation, routed         85.8%              85.8%
top setup at SS (ps)            +170.2             +136.6
top hold at FF (ps)             +10.2              +14.1
top IR drop ``VDD`` / ``VSS``   0.820% / 0.809%    0.820% / 0.809%
top power (mW)                  313.1              313.1
top router violations           0                  0
top global route overflow       36 tracks          39 tracks
flat setup / hold (ps)          +51.8 / +10.1      +40.2 / +8.8
SLVT share, lane / top          1.07% / 4.74%      1.29% / 4.48%
=============================== ================== ==================

Overflow is the global router's last count of tracks taken from its
reserve, on as many gcell edges, with no edge short of tracks. Setup,
hold, IR drop and routing stay closed at both levels. The lane lost 9 ps
of setup and 3.5 ps of hold: the placement around the groups moved, and
the lane's worst hold end, a scan hop repaired to 14 ps, reads +8.8 ps at
sign-off. That is below the 10 ps that the lane's margins aimed to leave
for flat timing, and flat timing gives the same +8.8 ps at FF, so
nothing was lost there.

Checks of the spare stages
--------------------------

Each check of the new stages was run once on a bad input in a scratch
checkout:

============================================ ==============================================
bad input                                    result
============================================ ==============================================
``spare_reach`` of 10 um in the lane         ``6793 cells inside the spare regions lie more
                                             than 10.0 um from a group``
lane region over the stream buffer column    ``spare group at 87.50 10.57 um lies over a
                                             macro``
a spare input moved onto ``clk``             ``spare spare_03_nand2x1_0 has input A off its
                                             group's tie nets`` (``12_spares``)
spare list with one spare moved 0.216 um     ``error: lane: spare spare_03_nand2x1_0 of the
                                             list is not placed so in the DEF``,
                                             ``handoff: FAIL``
spare list with one line left out            ``error: lane: the spare list holds 149 cells,
                                             the DEF 150``
============================================ ==============================================

Disconnecting the spare's input at first stopped with ``ODB-0370 Attempt to
disconnect term A of dont_touch instance``, which shows the dont-touch in
force. The first handoff run also printed its line for the spare list
after the error, which was then fixed.

Last lines::

    PASS  mutants      2 of 2 items passed, 2136 s
            note: survivor 90 (control): rtl/slc_lane_regs.v:108: u_seq.lane_running stuck at 0 in '~lane_running', in the logic of u_regs.stopped
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  ir           2 of 2 items passed, 1100 s
    PASS  mutants      2 of 2 items passed, 2044 s
    PASS  drc          3 of 3 items passed, 2370 s
    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Mutant 90 is proved equivalent in the cluster (Verification plan, Lane
mutant 90 after the fix). The top's coverage in these runs is 777 of 777
lines and 418 of 419 branches.
