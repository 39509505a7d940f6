ECO of release 1.2
==================

Release 1.2 changes two answers of the top's register interface in the
metal and via layers alone, as an ECO on the routed top of release 1.1
(Implementation flow, Metal-only ECO). A write to ``LANE_STATUS`` or ``ID``
now ends with ``apb_pslverr`` and no effect, and ``ID`` bits 15:8 read the
metal revision, 1 (Interface of the stream lane cluster, Revisions). The
lane and the frozen RTL, testbench and scripts of 1.1 are unchanged.

The 1.1 databases were rebuilt from an empty ``build/`` at the commits of
this work and have the sha256 of the release 1.1 record
(``41fe02b54282aa74`` lane, ``a11e6621ae27fb4d`` top). The ECO ran on that
top (``make flow-eco views-eco``, under a minute for its three stages), and
its whole sign-off ran with ``--record`` (``eco_1_2``), so
``runs/signoff.csv`` now holds rows for ``cluster_eco``.

RTL and bench
-------------

``eco/rtl.patch`` adds ``write_refused`` to the top registers (a write
while the word is ``LANE_STATUS`` or ``ID``), which sets the staged error
flag of the configuration master, and puts the revision into ``ID``.
``eco/tb.patch`` gives the reference model the same answers and adds
directed checks. The checks of the old ignored write change with the
interface:

==================================== =================================== ======================================
check                                release 1.1                         release 1.2
==================================== =================================== ======================================
``ID`` at the start of every run     bits 31:16 0x5C1A, lanes 1 to 8     also bits 15:8 = 1
``apb``: write to ``LANE_STATUS``    OKAY, no effect                     ``apb_pslverr``, reads the same after
``apb``: write to ``ID``             OKAY, no effect                     ``apb_pslverr``, reads the same after
``apb``: ``ID`` read                 0x5C1A0008                          0x5C1A0108
``resets`` core, ``rst_n`` sweep     bits 31:16 0x5C1A                   the whole 0x5C1A0108
``simd_group`` (new)                 \-                                  write of 0 to ``LANE_STATUS`` while
                                                                         lane 7 runs is refused, bit 7 stays
``apb`` (new)                        \-                                  ``LANE_RUN`` reads 0 after the two
                                                                         refused writes
==================================== =================================== ======================================

``make eco-bench`` (the patched bench on the patched RTL) passed all 13
runs. The patched bench on the unpatched 1.1 RTL failed its ``apb`` run
with 8 errors, among them::

    ERROR cycle 205: ID register reads 5c1a0008: metal revision 0, 1 expected
    ERROR cycle 3325: apb: ID reads 5c1a0008, 5c1a0108 expected
    ERROR cycle 3385: APB write at 10050: pslverr 0, model 1
    ERROR cycle 3385: apb: write of ffffffff to LANE_STATUS completed without pslverr
    ERROR cycle 3445: apb: write of 00000000 to ID completed without pslverr
    BENCH FAIL

and ``simd_group`` (3 errors) and ``resets`` core (19) failed as well. The
bench compares every APB answer with the model, so the model's change
alone already fails the old write lines (``APB write at 10050: pslverr 0,
model 1``); the directed checks name the register.

The patch
---------

``eco/find_nets.py`` found every term of the two changed cones in the 1.1
netlist, so no logic had to be rebuilt from the registers:

=================================================== ============ ==================
term                                                net          driver
=================================================== ============ ==================
top write (``decoding``, ``to_top``, ``cap_write``) ``_09477_``  ``AND2x2``
word is not ``LANE_STATUS`` (0x14)                  ``_14844_``  ``OR2x2``
word is not ``ID`` (0x17)                           ``_14893_``  ``OR2x2``
``ID`` read in the top decode                       ``_14987_``  ``NOR2x1``
=================================================== ============ ==================

The spare group nearest to the two registers is group 13, 1.5 um from
their mean place. Four of its gates carry the change. The distance is from
each used spare to the driver of each of its inputs and to each load of
its output (``reports/eco_spares.rpt``):

======================= ================ =========== ====================================
spare                   function         farthest    joins
======================= ================ =========== ====================================
``spare_13_nand2x1_0``  read-only word   20.4 um     ``_14844_``, ``_14893_``
``spare_13_aoi22x1_7``  error, inverted  18.8 um     ``_09477_``, read-only word, 1.1
                                                     ``stage_err`` input ``_15714_``
``spare_13_invx1_4``    next error       4.0 um      ``u_cfg.stage_err``
``spare_13_ao22x1_9``   revision bit     35.4 um     ``_14987_``, 1.1 ``stage_rdata[8]``
                                                     input ``_14950_``
======================= ================ =========== ====================================

The revision bit's gate reaches 35.4 um because the 1.1 driver of
``stage_rdata[8]``'s input sits 29 um from the register, on an M6 and M7
wire that the ECO keeps. No cell was added, removed, moved or resized.

Route and masks
---------------

Twelve nets changed their pins: four term nets gained a pin, the two
registers' old input nets lost the register and gained a spare, the
group's two tie nets lost and gained pins, and four nets are new. The
route held every other net as special wires. Four trials led to the
stage as it stands:

========================================== ============================================
trial                                      result
========================================== ============================================
layers M2 and M3, old input nets cleared   the two old input nets lose their M4 to M7
                                           wires: V3 to V6 and M4 to M7 change too
level's layers M2 to M7, wires kept        the new wires take M4 and M5: V3, M4, V4
                                           and M5 change
changed nets' own wires held as fixed      the router finds no way into two pins under
shapes, layers M2 and M3                   those shapes (DRT-0073) and stops
level's layers, new wires held to M2 and   M1, V1, M2, V2 and M3 change, nothing above
M3 per net, old input nets trimmed
========================================== ============================================

The router routes anew every net that has wire above the top layer that
it is given, which is why the changed nets keep the level's layers. In
the last trial each old input net is cut back from its lost pin first (2
of 26 and 2 of 13 shapes); the tie nets, whose cut part also reached
pins that stay, are routed anew. The router left 0 violations.

``eco/compare_masks.py`` on the GDS files of 1.1 and 1.2::

    masks: instances of VIA_VIA12: 17 removed, 23 added, drawing M1 (19/0) M2 (20/0) V1 (21/0)
    masks: instances of VIA_VIA23: 15 removed, 66 added, drawing M2 (20/0) V2 (25/0) M3 (30/0)
    masks: 185 cells below the top, 0 differ
    masks: layer M2 (20/0) changed, 53 polygons differ, 0.5601 um2
    masks: layer M3 (30/0) changed, 40 polygons differ, 1.3226 um2
    masks: 5 layers changed in all: M1 (19/0) M2 (20/0) V1 (21/0) V2 (25/0) M3 (30/0)

Five masks change: M1, V1, M2, V2 and M3. M1 changes only by the bottom
plates of the new V1 vias onto the cells' M1 pins. Every base layer and
every layer from V3 up is the same, which sign-off's ``frozen`` check
holds too (``layers`` V3 to M9).

.. image:: ../doc/images/cluster_eco_change.png

The picture shows the neighbourhood of the change: the used spares in red,
the rest of group 13 in orange, the cells that they join in blue, and the
M1, M2 and M3 wires of the changed nets in grey, green and purple.

Both comparisons were seen failing on a bad input: with one cell moved by
54 nm, ``compare_masks.py`` ended with exit 1 and listed the cell's
instance and its base layers, and ``compare_layers.py`` with exit 1 and
``1 moved, changed or removed``. The hand-off's hold on the lane's files
failed on a base manifest with one changed digit
(``lane: slc_lane.v differs from the base hand-off``).

Sign-off of the patched top
---------------------------

The whole run of ``signoff/cluster_eco.toml`` with ``--record`` (21
minutes, alone on the machine)::

    PASS  frozen       18 of 18 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  rtl          6 of 6 items passed, 105 s
    PASS  slack        42 of 42 items passed, 156 s
    PASS  drc          3 of 3 items passed, 1196 s
    PASS  mutants      2 of 2 items passed, 1196 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       1 of 1 items passed, 54 s
    SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, record

``frozen`` found 0 changes in the base layers, placement, clock tree, pins,
outline, ports and each of V3 to M9, and the goals hold the frozen figures
to 0: 0 cells added, removed, moved or resized, 12 nets rerouted. ``equiv``
proved all 3,857 registers' next states equal to the synthesis of the
patched RTL, and ``rtl`` to the patched RTL itself. The planted wrong ECO
(``tests/faults/eco_tied_input.patch``, the revision bit's gate left on its
tie net) was caught by ``equiv``: ``1 of 3857 registers' next states
differ from the synthesised netlist: u_cfg.stage_rdata[8]``.

The two changed paths end at the two registers. Their slack at each
endpoint, from the sign-off's timing with extracted wires, before and after:

======================================== ======== ======== ======== ========
endpoint                                 setup SS setup SS hold FF  hold FF
                                         1.1      1.2      1.1      1.2
======================================== ======== ======== ======== ========
``u_cfg.stage_rdata[8]``, from lane 7    +183.4   +134.2   +62.1    +83.1
``u_cfg.stage_err``, from lane 0         +407.8   +367.9   +75.7    +66.8
======================================== ======== ======== ======== ========

Slacks are in ps, in the functional mode; the shift mode gives the same
hold and 9 ns more setup. The revision bit's path, from a lane's
``cfg_rdata[8]`` through the 1.1 OR3 and the new AO22, is now the top's
worst setup path, 2.4 ps below the 1.1 top's worst of +136.6 ps. Through
the spare gates, the layout's own timing (``reports/eco_spare_paths.rpt``)
gives +137.5 ps setup and +85.2 ps hold for the AO22, +358.6 and +69.1 ps
through the AOI22 and inverter, and +583.0 and +87.8 ps through the NAND2.

=============================== ============== ==============
figure                          1.1 top        1.2 top
=============================== ============== ==============
setup, SS                       +136.6 ps      +134.2 ps
hold, FF                        +14.1 ps       +14.1 ps
static drop ``VDD``, ``VSS``    0.820%, 0.809% 0.820%, 0.809%
power (workload, TT)            313.1 mW       313.1 mW
router violations, DRC, LVS     0              0
coverage, lines and branches    775, 417 (all) 775, 417 (all)
mutants, all and control        30/30, 20/20   30/30, 20/20
=============================== ============== ==============

The sign-off draws its 30 mutants from the whole cluster, and this draw
put none into the new logic. ``make eco-mutants`` plants seven there
(refusal off, either register left out, reads refused, another word
refused, revision 0, the master ignoring the refusal) and runs the top
unit test, patched for 1.2 (``eco/unit.patch``), on each: all seven are
caught and the clean copy passes, in one minute. The script reports a
mutant that does not build as not caught, which its first trial showed.

Project checks on the patched top
---------------------------------

``make checks-eco`` runs the project's checks with the patched top's
netlist, parasitics and RTL and the 1.1 lane. Every check passed: scan
shift through all 37 chains with 0 wrong bits, four-state reset with no
control output unknown, the targets table, read levels, SLVT share (top
4.48%), the check cases and the memory map. Flat timing across both
levels, in ps:

====== ====== ========= ========= ======== ========
mode   corner setup WNS setup TNS hold WNS hold TNS
====== ====== ========= ========= ======== ========
func   fast   305.1     0.0       8.8      0.0
func   slow   40.2      0.0       27.5     0.0
shift  fast   885.3     0.0       12.1     0.0
shift  slow   789.7     0.0       27.5     0.0
====== ====== ========= ========= ======== ========

Not run on the patched RTL: the formal proofs ``make formal-lane`` and
``make formal-answer`` and the extra bench builds (``bench-access``,
``bench-answer``, ``bench-lanes``), which read the frozen RTL. The
refusal leaves the answer path of the configuration master that those
proofs cover as it is.
