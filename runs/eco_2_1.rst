ECO of release 2.1
==================

Release 2.1 gives the 1.2 GHz grade the register answers of release 1.2
(Interface of the stream lane cluster, Revisions): a write to
``LANE_STATUS`` or ``ID`` ends with ``apb_pslverr`` and no effect, and
``ID`` bits 15:8 read the metal revision, 1. It is a metal-only ECO on
the spare cells of the routed 2.0 top (sha256 ``27f0c97690cf6dae``, as in
the release 2.0 record), with the 2.0 lane's files unchanged. The patches
are those of release 1.2 (``eco/rtl.patch``, ``eco/tb.patch``,
``eco/unit.patch``), applied to a copy of the grade's file list and of
the bench in ``build/eco_1200``. Release 1.2 was rebuilt after the ECO's
scripts took their variables and kept its database (``8b504cb9d8d80518``).

The ECO ran on the built 2.0 top (``make flow-eco-1200 views-eco-1200``,
under two minutes), and its whole sign-off ran with ``--record``
(``eco_2_1``), so ``runs/signoff.csv`` holds rows for
``cluster_1200_eco``.

The patch
---------

``eco/find_nets.py`` found three of the four terms in the 2.0 netlist.
Synthesis of the grade built the word decode in another way, and no net
computes "word is not ``ID``":

=================================================== ============ ==================
term                                                net          driver
=================================================== ============ ==================
top write (``decoding``, ``to_top``, ``cap_write``) ``_09502_``  ``AND2x2``
word is not ``LANE_STATUS`` (0x14)                  ``_14875_``  ``OR2x2``
word is not ``ID`` (0x17)                           none         \-
``ID`` read in the top decode                       ``_15026_``  ``AND3x1``
=================================================== ============ ==================

Under a top write the ``ID`` read term equals "word is ``ID``", so a spare
inverter on ``_15026_`` gives the missing term, and the patch takes five
spares in place of four. ``eco/patch.tcl`` adds that inverter only where
the terms lack the net, so release 1.2 builds as before.

Choice of the spare group
-------------------------

Before any route, ``make eco-trial-1200`` wired the patch into each of
the 18 spare groups of the 2.0 top in turn and timed both registers at
the slow corner (setup) and the fast one (hold), in both modes, with the
wires of the placement estimate. The estimate read the base's revision
path 40.9 ps better than extraction does, so each group's slack is given
as the extracted slack of 2.0 plus the change that the estimate gives.
For ``u_cfg.stage_rdata[8]``, the revision bit (ps, functional mode; the
shift mode gives the same hold and about 9.1 ns more setup):

======= ========== ============= ============
group   distance   setup SS      hold FF
======= ========== ============= ============
2.0     \-         +86.2         +62.8
13      1.6 um     +41.1         +76.3
06      34.0 um    +20.7         +90.7
07      66.5 um    -18.7         +112.0
14      36.4 um    -22.7         +109.1
15      55.4 um    -23.2         +113.1
05      65.8 um    -43.3         +123.9
others  98 to 229  -84.6 to -458 +148 to +387
======= ========== ============= ============

For ``u_cfg.stage_err`` the setup slack runs from +172.1 ps (group 13)
down to -390.4 ps (group 12), with hold above +73 ps in every group.
Group 13, the nearest to the registers, gives the most setup slack at
both, so every gate went there (``eco_group`` in
``flow/cluster_1200_eco/config.tcl``). The revision bit's path costs
about 45 ps in the estimate, which leaves about +41 ps at 0.833 ns; no
mapping needed the three attempts that a miss would have called for.

======================= ================ =========== ====================================
spare                   function         farthest    joins
======================= ================ =========== ====================================
``spare_13_invx1_4``    word is not ID   17.8 um     ``_15026_``
``spare_13_nand2x1_0``  read-only word   18.2 um     ``_14875_``, the inverter
``spare_13_aoi22x1_7``  error, inverted  19.9 um     ``_09502_``, read-only word, 2.0
                                                     ``stage_err`` input ``_15749_``
``spare_13_invx1_5``    next error       6.0 um      ``u_cfg.stage_err``
``spare_13_ao22x1_9``   revision bit     32.6 um     ``_15026_``, 2.0 ``stage_rdata[8]``
                                                     input ``_14989_``
======================= ================ =========== ====================================

Route and masks
---------------

Twelve nets changed their pins: three term nets gained a pin, the two
registers' old input nets lost the register and gained a spare, the
group's two tie nets lost and gained pins, and five nets are new. The
route held every other net as special wires, as in release 1.2. Three
trials led to the stage as it stands:

========================================== ============================================
trial                                      result
========================================== ============================================
as release 1.2: level's layers, new wires  ``_14875_`` went up from M3 to M7 and back
held to M2 and M3 per net                  over 7 um of the channel between lanes 1
                                           and 2 (DRT-9860), though M3 had free tracks
                                           there: M4 to M7 and V3 to V6 changed
the same with M4 to M7 blocked over        every new wire on M2 and M3, 0 violations
x 207.1 to 218.5 um, y 128.5 to 140.5 um   in the router's last iteration, but V3 and
for this route alone (``eco_keepout``)     M4 lose two jogs: seven masks
the same, and the wires above M3 that the  M1, V1, M2, V2 and M3 change, nothing above
route took off changed nets put back       (five masks)
(``eco_keep_upper``)
========================================== ============================================

Raising the global router's adjustment of M4 to M7 to 1.0 changed
nothing, so the router's detailed search, not the guides, chose the
upper layers. The route's closing check counts 394 shorts between the
keep-out and other nets' held wires, which it cannot move. The keep-out
is removed before the design is written, and the finish stage's own
checks and sign-off's ``drc`` and ``routing`` find none.

In the second trial V3 and M4 changed by removals alone: two short M4
jogs with their four V3 vias. One belonged to ``_15749_``, the old input
of ``stage_err``, next to the pin that it lost, and the router took it
out once the wire was cut back from that pin. The other was the M4 hop of
``_14875_`` between two of its loads, which the router replaced on M2
when it joined the new pin. The route cannot make the router keep part of
a changed net's wire while it routes the rest, so ``eco/keep_upper.py``
puts those shapes back after the route: every shape above M3 that a
changed net had in 2.0 and lost, and the piece of M3 under a via that
would otherwise land on nothing. The jog of ``_15749_`` is then dead metal
of its own net, and the hop of ``_14875_`` runs beside its new M2 path.
Without that M3 piece the finish stage found one violation, the M3
landing of the jog's loose via below the layer's least area; with it
there is none. A design-rule check of the router's own over the
neighbourhood of the change (x 205 to 220 um, y 120 to 150 um) finds only
an end-of-line spacing fault of ``net8317`` on M3, which the 2.0 top has
in the same place and which sign-off's DRC does not flag.

``eco/compare_masks.py`` on the GDS files of 2.0 and 2.1::

    masks: instances of VIA_VIA12: 17 removed, 21 added, drawing M1 (19/0) M2 (20/0) V1 (21/0)
    masks: instances of VIA_VIA23: 17 removed, 67 added, drawing M2 (20/0) V2 (25/0) M3 (30/0)
    masks: 198 cells below the top, 0 differ
    masks: layer M2 (20/0) changed, 62 polygons differ, 0.6503 um2
    masks: layer M3 (30/0) changed, 38 polygons differ, 1.1790 um2
    masks: 5 layers changed in all: M1 (19/0) M2 (20/0) V1 (21/0) V2 (25/0) M3 (30/0)

Five masks change, as in release 1.2: M1, V1, M2, V2 and M3. M1 changes
only by the bottom plates of the new V1 vias onto the cells' M1 pins.
Every base layer and every layer from V3 up is the same, which sign-off's
``frozen`` check holds too (``layers`` V3 to M9).

.. image:: ../doc/images/cluster_1200_eco_change.png

The picture shows the neighbourhood of the change in the channel between
lanes 1 and 2: the used spares in red, the rest of group 13 in orange, the
cells that they join in blue, and the M1, M2 and M3 wires of the changed
nets.

Sign-off of the patched top
---------------------------

The whole run of ``signoff/cluster_1200_eco.toml`` with ``--record``
(``eco_2_1``, 30 minutes, with other work on the machine), on the
five-mask database (sha256 ``bb3b46be924120fa``)::

    PASS  frozen       18 of 18 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  slack        42 of 42 items passed, 216 s
    PASS  lvs          7 of 7 items passed, 363 s
    PASS  bench        16 of 16 items passed, 437 s
    PASS  ir           2 of 2 items passed, 851 s
    PASS  mutants      2 of 2 items passed, 1748 s
    PASS  drc          3 of 3 items passed, 1766 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       1 of 1 items passed, 85 s
    SIGNOFF PASS cluster_1200_eco: 31 passed; not applicable: antenna, rebuilt, record

The seven-mask database of the second trial had also passed a whole run
(31 checks, ``frozen`` holding V4 to M9) before the jogs were put back.

``frozen`` found 0 changes in the base layers, placement, clock tree,
pins, outline, ports and each of V3 to M9, and the goals hold the cells
to 0 added, removed, moved or resized, with 12 nets rerouted. ``equiv``
proved all 3,857 registers' next states equal to the synthesis of the
patched grade RTL. The planted wrong ECO
(``tests/faults/eco_tied_input.patch``, the revision bit's gate left on
its tie net, built by ``make eco-rerun-1200``) was caught by ``equiv``:
``1 of 3857 registers' next states differ from the synthesised netlist:
u_cfg.stage_rdata[8]``. The patched bench passed all its runs at
``+period_ns=0.833`` on the RTL and the netlists, with 100% of lines (775)
and branches (417) and 30 of 30 mutants.

The two changed paths end at the two registers. Their slack from the
layout's own timing with extracted wires (``make eco-end-1200``), in ps:

======================================== ======== ======== ======== ========
endpoint                                 setup SS setup SS hold FF  hold FF
                                         2.0      2.1      2.0      2.1
======================================== ======== ======== ======== ========
``u_cfg.stage_rdata[8]``, from lane 7    +86.2    +35.8    +62.8    +79.6
``u_cfg.stage_err``, from lane 0         +214.4   +170.2   +56.7    +73.8
======================================== ======== ======== ======== ========

In the shift mode hold is the same and setup about 9.1 ns more. Through
each spare gate at the slow and fast corner (``reports/eco_spare_paths.rpt``):
+35.8 and +79.6 ps through the AO22, +170.2 and +73.8 ps through the AOI22
and the output inverter, +384.8 and +89.7 ps through the NAND2 and the
term's inverter. The revision bit's path lost 50.4 ps, as in release 1.2
(49 ps), and stays 0.6 ps below the top's worst setup end in the layout's
timing. Sign-off's own timing of the patched top still gives the 2.0 top's
worst end, +36.4 ps from ``s_axis0_tvalid`` into the ingress skid.

=============================== ============== ==============
figure                          2.0 top        2.1 top
=============================== ============== ==============
setup, SS                       +36.4 ps       +36.4 ps
hold, FF                        +13.5 ps       +13.5 ps
static drop ``VDD``, ``VSS``    0.976%, 0.964% 0.976%, 0.964%
power (workload, TT)            373.0 mW       373.0 mW
router violations, DRC, LVS     0              0
coverage, lines and branches    775, 417 (all) 775, 417 (all)
mutants, all and control        30/30, 20/20   30/30, 20/20
=============================== ============== ==============

Checks beside sign-off
----------------------

``make eco-mutants`` plants the seven mutants of the new logic in the
patched copies of both grades, and the patched top unit test catches
each in both. ``make checks-eco-1200`` passed every project check on the
patched top with the 2.0 lane: scan shift through all 37 chains,
four-state reset, the targets table, read levels, SLVT share (top
5.81%), the check cases and the memory map. Flat timing across both
levels at 0.833 ns, in ps:

====== ====== ========= ========= ======== ========
mode   corner setup WNS setup TNS hold WNS hold TNS
====== ====== ========= ========= ======== ========
func   slow   35.1      0.0       36.3     0.0
func   fast   159.4     0.0       10.5     0.0
shift  slow   601.2     0.0       36.3     0.0
shift  fast   706.7     0.0       13.9     0.0
====== ====== ========= ========= ======== ========

``make formal-lane`` and ``make formal-answer`` now run on the file lists
of the base, the grade and both patched copies (Verification plan,
Proofs on every file list), and passed on all four.
