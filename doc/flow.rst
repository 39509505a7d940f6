Implementation flow
===================

The cluster is built in two levels. The lane (``slc_lane``, sign-off name
``lane``) is hardened once and placed eight times, and the top
(``slc_cluster``, sign-off name ``cluster``) places the lanes as blocks
around its spine. Each level runs the same stages, one Tcl script each, and
each stage reads the database of the one before and writes its own.
The tools that run each step are listed in Tools.

Running the flow
----------------

The flow is driven by make through ``flow/flow.mk`` and ``tools/tools.mk``.
Results go to ``build/lane`` and ``build/cluster``, logs to their ``logs``
folders and reports to their ``reports`` folders. ``BUILD`` moves the whole
build elsewhere, and ``THREADS`` (8) sets the threads of every run.

================================= ====================================================
target                            result
================================= ====================================================
``tech``                          kit's SRAM list with the 256 x 64 macros taken out
``synth-lane``, ``synth-cluster`` ``1_synth.v``, ``1_synth.sdc`` and reports
``gplace-lane``                   lane through global placement, with ``5_gplace.def``
``flow-lane``, ``flow-cluster``   each level to ``final.gds`` and its pictures
``pictures``                      every level's pictures copied into ``doc/images``
``views-lane``                    routed abstract and timing models of the lane
``views-cluster``                 routed abstract and timing models of the top
``views-placed-lane``             placed abstract and timing models of the lane
``feed-points-cluster``           package feed points of the top for its sign-off
``handoff``                       ``handoff/`` with both levels' views and manifest
``check-lane``, ``check-cluster`` floorplan and scan targets (``CHECK_STAGE``)
``check-macros-lane``             no withdrawn macro in the lane netlist
``equiv-lane``, ``equiv-cluster`` synthesised netlist against the RTL
``early-lane``, ``early-cluster`` early sign-off on the placed DEF
``ci-flow``                       the lane checks that CI runs
================================= ====================================================

Each stage keeps a stamp of the content of its inputs: the result of the
stage before, the scripts, the level's settings, the constraints and the
library lists. A stamp is rewritten only when that content changes, so make
restarts from the first stage whose inputs really changed, and a stage that
gives the same database as before stops the chain there. Runs repeat
exactly: two runs from the same netlist give the same databases, byte for
byte.

====================== ==================================================================
stage                  work
====================== ==================================================================
``1_synth``            synthesis at the slow corner, LVT and SLVT cells
``2_floorplan``        outline, macros or lanes, halos, taps and pins
``3_pdn``              power grid
``4_scan_swap``        plain flops to scan flops
``5_gplace``           timing-driven global placement, constraint and supply checks
``6_scan_stitch``      scan chains by location
``6_spares``           spare cell groups on a grid over the logic, tied and kept from repair
``7_dplace``           port buffers, design repair and detailed placement
``8_cts``              clock tree, chains again by leaf, setup and hold repair at the slow and fast corners
``9_grt``              global routing, antenna check, repair on the routes
``10_route``           detailed routing
``11_finish``          fill, checks, ``final.def``, netlist, constraints and parasitics
``12_views``           routed abstract and timing models, one session a corner
``12_sdc``             constraints of each mode as sign-off reads them, one session a mode
``12_spares``          list of the spare cells in the final database, for the hand-off
====================== ==================================================================

After ``11_finish``, make streams ``final.gds`` from ``final.def`` with
KLayout (``flow/gds_merge.py``). The DEF reader puts a mirrored hardened
block (the south lanes, ``FS``) one block height below its place, so the
merge places every block again from its DEF origin and orientation. It then
checks that each block with a layout covers exactly its box in the DEF, and
stops if one does not.

The flow draws each level's pictures into ``build/pictures``
(``PICTURE_DIR``): the layout (``LEVEL.png``, ``flow/layout_picture.py``),
the spare cells (``LEVEL_spares.png``), the top's floorplan and the change
of each ECO. The layout picture leaves the supply nets out. It shows the
rows, the standard cells in grey, the SRAM macros in blue, the lanes of a
top with their macros, and the signal wires of M2 to M7 in a colour a
layer, which let the cells below show through. It is drawn without a
display and written without a time stamp, so the same DEF gives the same
file. No build step writes a committed file. ``make pictures`` copies the
pictures into ``doc/images`` and leaves alone any whose bytes have not
changed.

``make handoff`` runs ``12_views`` and ``12_sdc`` for both levels and then
``scripts/handoff.py``, which copies every view into ``build/handoff`` and
writes ``manifest.tsv``. The views and the manifest are described in the
integration guide (Integrating the stream lane cluster, Hand-off views).
The script stops before it writes anything when a view is missing or
empty, when a view names another design, when the netlist, the abstract
and a timing model differ in their ports, when the abstract's size is not
the DEF's die, when a mode of the sign-off configuration reads other
constraints than the flow, and when a lane instance of the top connects a
pin that ``slc_lane`` lacks. Given a lane abstract with ``cfg_ack``
renamed, it printed ``error: lane: netlist and LEF ports differ: ['cfg_ack',
'cfg_akc']``, and given a top netlist whose first lane connects
``lane_start`` for ``lane_run``, ``error: cluster: \g_lane[0].u_lane
connects pins that slc_lane lacks: ['lane_start']``, each ending in
``handoff: FAIL``.

Technology set-up
-----------------

``scripts/sram_macros.tcl`` reads the kit's LEF folder and writes
``build/tech/sram_macros.tsv`` with every block macro, its size and its
views. The 256 x 64 macros, which the memory release withdraws, go to
``sram_withdrawn.txt`` instead, so neither synthesis nor layout can load
them. ``scripts/check_withdrawn.tcl`` fails on any instance of a withdrawn
macro, or of any macro named ``*_256x64``, in a netlist. It runs after each
synthesis. Given a netlist with one ``fakeram_256x64``, it prints::

    checking bad.v against 1 withdrawn macros
    error: bad.v:2: instance u_mem of withdrawn macro fakeram_256x64
    FAIL: 1 instances of withdrawn macros

Constraints
-----------

The SDC files in ``constraints/`` are in ps and fF. Each level has one file
per mode, which sets its clocks and case analysis and then sources the
common parts: the port budgets of the level, the crossings of the top, and
the derates.

======== ========== ========== ============================= ======================
mode     clk        pclk       case analysis                 scan ports
======== ========== ========== ============================= ======================
func     1000       10000      ``scan_en``, ``scan_mode`` 0  lane 500, top 100
shift    10000      10000      ``scan_en``, ``scan_mode`` 1  4000
======== ========== ========== ============================= ======================

Setup uncertainty is 30 ps on ``clk`` and 300 ps on ``pclk``, and hold
uncertainty 8 ps on both. Cells and nets are derated by 5% early and late.
The SRAM macros have a typical view only, so they are derated by 10%, and
figures that rest on them are estimates. Every input is driven by
``BUFx2_ASAP7_75t_L`` and every output loads 10 fF. The lane has no
``scan_mode`` port, so its modes hold ``scan_en`` alone.

Port delays count from the mean clock arrival at the registers, through the
sign-off procedure ``at_mean_arrival``. Before the clock tree this is the
plain clock, and after it a reference pin, so you must source the SDC again
once the tree is built.

=================================== ======= ========= ==========
ports                               clock   input     output
=================================== ======= ========= ==========
every lane port                     clk     500       500
``s_axis*``, ``m_axis*_tready``     clk     450
``s_axis*_tready``, ``m_axis*``     clk               500
``apb_*``, ``irq``                  pclk    4000      4000
top scan chains 0 to 35             clk     100, 4000 100, 4000
top scan chain 36                   pclk    100, 4000 100, 4000
=================================== ======= ========= ==========

Every ``-min`` delay is 0. The top's scan ports carry nothing in functional
mode, so they get a token 100 ps there. The sign-off configurations need a
port entry for every port that has a delay in a mode, which the functional
ports in shift mode and the clock and reset drivers also need.

``clk`` and ``pclk`` are asynchronous. Clock groups are not used, because
they remove the bound. Each crossing keeps ``set_max_delay 1000
-ignore_clock_latency`` and loses its hold check:

* the request's address, data and direction, held in ``pclk`` registers and
  read in ``clk`` after the request toggle has been synchronised;
* the answer's read data and error, held in ``clk`` registers and read in
  ``pclk`` after the acknowledge toggle has been synchronised;
* the toggles, the interrupt and the ready flags into the first stage of
  their synchronisers;
* ``rst_n`` and ``presetn``, which are asynchronous at their pins.

Synthesis
---------

Synthesis reads every file of ``rtl/`` with the LVT and SLVT cells at the
slow corner and the macros' views last. At the top, the lane is a black box.
Registers keep their names and polarity, and the instantiated clock gates
stay. ``DFFHQx4`` and the negative-edge flops are barred, since they have no
scan twin, so every register is a ``DFFHQN`` that the scan swap can replace.
Reports give cells, area, the SLVT share (at most 25%) and the paths at the
slow corner.

Lane floorplan
--------------

The outline follows from the netlist. The floorplan counts each flop at the
size of its scan twin, adds the macros' area, and divides by the 52%
utilisation. The core height is the stack of four stream buffer banks
(4 x 21.6 um, with 0.96 um between banks) plus a band of 5.4 um for the
port logic under it, and the width follows from the area. With the present
RTL the core is 94.8 x 94.8 um, with a margin of 1.08 um.

The macros are found by their masters. The four ``fakeram7_128x64`` banks
are stacked down the east edge from the top in R0, so that their pins on
the macro's west edge face the logic, and the two ``fakeram7_256x32`` banks
down the west edge, mirrored (MY) for the same reason. A 2 um halo round
each macro is kept free of rows and cells. Stacked banks are kept 0.96 um
apart, because the router cannot reach the data pins at a bank's lower
corner when the bank below abuts it. Each bank's origin is kept on the
0.048 um M4 track pitch, so that its pins lie on tracks.

All signal pins are on the south edge, on M4 and M5, in groups from east to
west in the order of the data flow: switch in and out, broadcast, SIMD
group, configuration, run control and status, and scan. Each group gets a
stretch of the edge in proportion to its pins, and ``clk`` sits in the
middle.

The power grid has M1 and M2 rails and M5 straps, 0.312 um wide at a pitch
of 2.976 um, joined by via stacks. At 0.12 um the straps held about a third
of the top's drop and allowed one column of cuts in each of the top's
stacks (run ``cluster_feed``). The M5 straps are the supply pins that
the top connects to, and they cross the macros' M4 supply stripes. The lane
uses M1 to M5 only.

Top floorplan
-------------

The top places lanes 0 to 3 along the north edge in R0 and lanes 4 to 7
along the south edge mirrored (MX), so that every lane's pins face the
24 um spine. Lane positions keep to the M5 pitch of 0.432 um and the
site, so the lane pins lie on the top's tracks. Of the 11.5 um asked, the
channel after the first column comes out at 11.07 um and the other two at
11.50 um, and the die is 426.55 x 222.21 um, 1.92 to 1, for lanes of
96.93 x 96.93 um (the ``2_floorplan`` log of the 1.1 top that release 2.1's
run rebuilt, database ``a11e6621ae27fb4d``; the 2.0 and 3.0 tops take the
same places and pins).

The spine's height is set by the wires that cross its centre. The switch's
crossbar sits there, so each of the ten switch buses passes it in both
directions, 720 wires with valid and ready. The broadcast operation leaves
the centre towards each half (98 wires), and the configuration bus and its
answers add the rest. The placed top has about 990 nets across the centre
line. In the spine these run on M4 and M6, which give 36.4 tracks per um,
or 32.8 after the router's reserve, so a 24 um spine carries about 790.
Because the lane uses no metal above M5, M6 over the 20 um of each lane row
next to the spine adds about 490 tracks after the stacks of the supply
mesh. The cut then has 1,280 tracks for 990 wires, which leaves 30% spare.
The 40 um spine of the first plan made the die only 1.79 to 1.

========================================== ====== =====================================
pins                                       edge   place
========================================== ====== =====================================
``s_axis*``                                west   beside the spine
``m_axis*``                                east   beside the spine
``apb_*``, ``irq``, ``pclk``, ``presetn``  north  above the channel between lanes 1 and 2
``clk``, ``rst_n``, ``scan_*``             south  below the channel between lanes 5 and 6
========================================== ====== =====================================

Signals route up to M7, and M8 and M9 carry power only. The top's grid has
M1 and M2 rails, M5 straps between the lanes, and an M8 and M9 mesh. The
M9 straps are 2 um wide, the widest that the rules allow, at a 6 um pitch
for each rail and 1 um apart, the spacing of wide metal, so that each rail
has a third of M9. The wide M8 straps are also 2 um wide, at a 12.096 um
pitch for each rail, which is a tenth of the 120.96 um between the middles
of the two lane rows. Via stacks join the mesh to every lane M5 strap that
it crosses, about 3,070 crossings for each rail. The M6 to M7 cuts of the
stacks are set 0.078 um apart and the M8 to M9 cuts 0.114 um, as the rules
need. A stack from M5 to a wide M8 strap has at most eight rows of cuts.
Its M6 and M7 pads are then 0.6 um tall, because M6 may be at most 0.64 um
tall and every V7 cut needs its M7 enclosure at both ends of the row.

The drop analysis cannot see inside a lane, so it draws each lane's current
at the middle of every one of its M5 pins. The lane's M5 straps are
0.312 um wide (1.5 ohm per um), and the stacks must still land close to
that point. ``flow/3_pdn.tcl`` therefore centres a band of eight narrow M8
straps on the middle of each lane row, 0.48 um wide and 0.12 um apart with
the rails alternating, so that each rail has a stack 0.3 um from the middle
of every lane strap. The wide M8 straps are placed so that each band lies
in the middle of a gap between them, at least 1.2 um from either side.

The top is fed as the SoC feeds it, from 16 um pads on a 50 um pitch for
each rail. Both rails share each row of pads and alternate along it, 25 um
apart. The first ``VDD`` pad is centred 13 um from the die's west edge and
8 um from its south edge (``pad_origin`` and ``pad_shift`` in
``flow/cluster/config.tcl``), which puts the pad rows 7.4 and 13.6 um from
the middles of the two lane rows. ``make feed-points-cluster`` prints a
feed point on every M9 strap that lies wholly under a pad, at the pad's
centre and 1 um in from both its ends, 294 for ``VDD`` and 252 for
``VSS``, for the ``[power]`` table of ``signoff/cluster.toml``. You must
run it again and replace the table whenever the top's floorplan or grid
changes.

``make ir-trial-cluster`` solves the top's grid after the power grid stage
with each lane drawing its own power and those feed points, for comparing
grids and pad arrays before routing. ``TRIAL_STAGE`` names another stage.
Run in the sign-off's solver on the sign-off's export of a routed top, the
trial gave the sign-off's figures to 0.01%. In the router's own solver it
reads differently and serves only to rank choices. The run record
``cluster_feed`` gives the trials that set the pad array and the lane's
strap width.

The top places the lane from the abstract and timing models of the routed
lane. ``views-placed-lane``, with a ``BUILD`` of its own, lets it start
from the placed lane instead, with estimated wires and an ideal clock, and
the top's figures are then estimates.

Scan
----

After the floorplan, every ``DFFHQN`` flop but the synchroniser stages is
replaced by the ``SDFH`` of the same drive and threshold, under the same
name, with its scan enable on ``scan_en``. Until the chains are stitched,
each scan input is tied to its own flop's output, so that none floats. After
global placement the flops of each clock are cut into upright stripes of
equal size, one per chain, and each chain runs up the west half of its
stripe and down the east half, so that it starts and ends at the south
edge. A chain holds one clock's flops only and never a synchroniser stage.

Once the tree is built, ``8_cts`` stitches the lane's chains again in the
order of the tree's leaves, before any repair. The flops of each clock are
grouped by the leaf net on their clock pin, the leaves are cut into one
stripe a chain with equal numbers of flops, and each chain runs up the west
half and down the east half of its stripe leaf by leaf, nearest flop first,
between the same ports and port buffers. Flops on one leaf are clocked
within a few ps of each other, while two leaves can differ by 17 ps at the
fast corner, so only the hop from one leaf to the next needs a hold cell.
The lane's chains cross leaves on 258 of their 3,817 hops. The setting
``scan_leaf_order`` turns this on, and the top keeps its chains by
location.

The lane has four chains of about 950 flops. The top has four ``clk``
chains of about 940 flops and one ``pclk`` chain of 89, and wires each
lane's four chains to their scan outputs. At the top every scan output
leaves through an AND gate with ``scan_en`` and a port buffer, so that the
port stays low in functional mode, as the RTL drives it, and the package
pins do not follow the last flop of each chain. The buffer is placed with
the gate, because port buffering leaves out ports that a mode holds
constant. Repair builds a buffer tree on
``scan_en``, which the modes otherwise hold constant.

Spare cells
-----------

Each level carries spare cells, so that a fault found after tape-out can be
mended in the metal and via layers alone. ``6_spares`` adds them after scan
stitching, once global placement has shown where the logic lies, and
before detailed placement legalises them.

A group holds 15 cells:

=============================== ======= ===============
cell                            count   inputs on
=============================== ======= ===============
``NAND2x1``                     2       tie-high
``NOR2x1``                      2       tie-low
``INVx1``                       2       tie-low
``BUFx2``                       1       tie-low
``AOI22x1``                     1       tie-low
``OAI22x1``                     1       tie-high
``AO22x1``                      1       tie-low
``XOR2x1``                      1       tie-low
``DFFHQNx1``                    2       tie-low (``D`` and ``CLK``)
``TIEHIx1``, ``TIELOx1``        1 each  -
=============================== ======= ===============

The kit has no 2:1 mux, so ``AO22x1`` with a spare inverter on its select
serves as one. Every cell is LVT. The outputs are left open. Both tie nets
are drawn beside each group, so that a change can take a 0 or a 1 from the
group itself.

The groups lie on a regular grid over each level's logic, about 1% of the
logic cells in all, and none over a macro or a lane, which the stage checks:

======== ======= ============================================= ============
level    groups  grid                                          cells
======== ======= ============================================= ============
lane     10      2 x 5 between the microcode and stream buffer 150 of 14,774
                 columns (x 11.5 to 77.1 um)
top      18      13 along the spine, 2 in the channel between  270 of 18,327
                 lanes 1 and 2 up to the APB logic, 1 and 2 at
                 the mouths of the channels between lanes 5
                 and 6, 6 and 7, and 2 and 3, where switch
                 stages spill out of the spine
======== ======= ============================================= ============

The pitch keeps every cell inside a region within 20 um of a group
(``spare_reach``), and the stage stops if one is farther. The other
channels between lanes carry wires only and hold no group. The stage
prints, for each unit, its farthest cell from a group.

Spares are named ``spare_NN_CELL_I`` (group ``NN``), their tie nets
``spare_NN_lo`` and ``spare_NN_hi``, so that ``spare_*`` finds them all.
The gates, tie cells and tie nets are set dont-touch, which keeps them out
of repair, resizing and buffer removal. The flops stay free, because the
tree builder stops on a register that it may not touch, but with ``CLK``
and ``D`` on a tie net they are on no clock, no chain and no timing path,
so the tree, the scan stitch and hold repair pass them by. The hold repair
procedure keeps the dont-touch of spare buffers when it frees the others.

``12_spares`` writes ``final/slc_lane_spares.tsv`` and
``final/slc_cluster_spares.tsv`` from the final database with each spare's
cell, group, place and tie nets. A spare whose output drives logic is
marked ``used``; a free spare whose input has left its group's tie nets
stops the stage. ``doc/images/LEVEL_spares.png`` marks the groups
(``flow/spares_picture.py``).

Metal-only ECO
--------------

Release 1.2 changes two answers of the top's register interface (Interface
of the stream lane cluster, Revisions) in the metal and via layers alone,
as an ECO on the routed top of release 1.1. The RTL, testbench and scripts
of 1.1 stay as they are, so that make still rebuilds the 1.1 databases.
The RTL and testbench changes are patches, ``eco/rtl.patch`` and
``eco/tb.patch``, which ``make eco-src`` applies to a copy in
``build/eco``. Synthesis of the patched copy gives
``build/cluster_eco/1_synth.v``, which the ECO's equivalence check compares
the patched layout with.

No tool computes the functional patch. The patched RTL changes the next
state of two registers of the configuration master. ``u_cfg.stage_err`` is
also set by a top write to ``LANE_STATUS`` or ``ID``, and
``u_cfg.stage_rdata[8]`` is also set when ``ID`` is read, which gives
revision 1 in bits 15:8. The 1.1 netlist already computes every term that
the two cones need, so four gates of one spare group carry the change:

=================================== ============================================ ==================
function                            gate and inputs                              spare (group 13)
=================================== ============================================ ==================
word is ``LANE_STATUS`` or ``ID``   NAND2 of (word is not 0x14), (word is not    ``nand2x1_0``
                                    0x17)
error, inverted                     AOI22 of (top write, that word), (1.1 error, ``aoi22x1_7``
                                    tie-high)
next ``stage_err``                  INV                                          ``invx1_4``
next ``stage_rdata[8]``             AO22 of (``ID`` read in the top decode,      ``ao22x1_9``
                                    tie-high), (1.1 bit 8, tie-high)
=================================== ============================================ ==================

``eco/patch.tcl`` holds this table. ``eco/find_nets.py`` names the nets of
the 1.1 netlist that compute each term: it evaluates every net that depends
only on the registers ``u_cfg.cap_addr[7:2]``, ``cap_addr[16]``,
``decoding`` and ``cap_write`` over all their values, from the cells'
Liberty functions, and takes the net of a logic gate that equals the term.
It stops if no net does.

The ECO runs as three stages of the level ``cluster_eco``:

================ ==============================================================
stage            work
================ ==============================================================
``eco_connect``  reads the routed 1.1 top, takes the spare group nearest to the
                 two registers, wires the first free spare of each master as
                 the table says, moves the registers' ``D`` inputs to the new
                 nets, and lists the changed nets
``eco_route``    routes the changed nets alone (below)
``eco_finish``   reads the result, runs the end checks of a routed stage,
                 extracts, writes ``final.def``, ``final.v`` and the
                 parasitics, and reports the paths through each used spare
================ ==============================================================

The router moves other nets' wires to make way, whatever their type or
dont-touch, so ``eco_route`` works on a copy that holds them.
It reads the edited design from its DEF and turns every net that the ECO
did not change into a special net, with its wires as special wires, which
the router must route around and cannot move. A net that lost a pin keeps
its wire, but ``eco/trim_wires.py`` first cuts it back from the lost pin on
M1 to M3, so that it does not end on a pin that now belongs to another net.
Where that part also reaches a pin that stays, the whole wire goes. The
changed nets keep the level's layers, so that the router leaves their M4 to
M7 wires as they are, but their new wires are held to M2 and M3
(``eco_signal_layers``). Once they are routed, the held nets get their own
wires back.

``eco/compare_layers.py`` compares the final DEF with 1.1 by cells, net
connections and shapes on each layer, and ``eco/compare_masks.py`` compares
the GDS files: every cell below the top, the top's own shapes on each layer
by XOR, and the top's instances, where the router's vias are cells. The
second gives the masks that change. ``doc/images/cluster_eco_change.png``
shows the neighbourhood of the change (``flow/eco_picture.py``).
``make flow-eco`` builds all of it, ``make views-eco`` the patched top's
views, and ``make checks-eco`` runs the project's checks on the patched
top with the 1.1 lane. The run record ``eco_1_2`` gives the figures.

1.2 GHz grade
-------------

The 1.2 GHz grade builds the levels ``lane_1200`` and ``cluster_1200`` in
``build/lane_1200`` and ``build/cluster_1200`` with the stages of release
1.1, from the grade's file lists, constraints and settings
(``flow/grade_1200.mk``). Nothing that release 1.1 and its ECO build from
changes, so ``make`` still rebuilds them to the same databases.

A unit that the grade changes is a file of the same module name and ports
in ``rtl/grade_1200``, which the grade's file list names in place of the
base file (``make grade-rtl`` prints the list). A module that only the
grade has joins the list.

====================== ===================================== =====================================
file                   replaces                              change
====================== ===================================== =====================================
``slc_dp_prefix_add``  (new)                                 Kogge-Stone adder, ``WIDTH`` bits
``slc_cmac``           ``rtl/slc_cmac.v``                    ALU and product adds by the prefix adder
``slc_dp_acc_add``     ``rtl/slc_dp_acc_add.v``              low 33-bit add by the prefix adder
``slc_dp_round``       ``rtl/slc_dp_round.v``                rounding increment by the prefix adder
====================== ===================================== =====================================

The grade's constraints are in ``constraints/grade_1200``, with the names
of the base files. They differ in the period of ``clk`` (833 ps), the
lane's port budgets (416 ps, ``lane_budget``) and the crossing bounds
(833 ps), and the top's port budgets are shared (``cluster_ports.sdc``).
``flow/lane_1200/config.tcl`` and ``flow/cluster_1200/config.tcl`` source
the 1.0 GHz settings and set these variables:

================ ================================================= ===========================================
variable         value                                             reason
================ ================================================= ===========================================
``sdc_func``     ``constraints/grade_1200/LEVEL_func.sdc``         the grade's period and budgets
``sdc_shift``    ``constraints/grade_1200/LEVEL_shift.sdc``        the grade's lane budgets and crossings
``core_sites``   1755 (lane)                                       the lane core of release 1.1
``pin_source``   ``../lane/final.def``, ``../cluster/final.def``   pins of release 1.1
``block_views``  ``slc_lane ../lane_1200/final/slc_lane``          the grade's lane in the grade's top
================ ================================================= ===========================================

The lane's floorplan sizes the core width by the utilisation, so
``flow/lane_1200/floorplan.tcl`` derives the utilisation that gives
``core_sites`` from the grade's cell area and then runs the lane's own
floorplan. The pin placer weighs each pin's net, so it would move the pins
with the netlist. Both grade floorplans therefore place every signal pin
with its shape and status from release 1.1's final DEF
(``flow/pins_from_def.tcl``), which makes the grade depend on that build.

=============================================== ===================================================
target                                          result
=============================================== ===================================================
``grade-start``                                 release 1.1 timed at 0.833 ns, ``build/grade_start``
``flow-lane_1200``, ``flow-cluster_1200``       each grade level to ``final.gds`` and its picture
``views-lane_1200``, ``views-cluster_1200``     routed abstract and timing models of both modes
``grade-equiv``, ``grade-equiv-fault``          each replaced unit proved equal to the base unit,
                                                and the proof seen failing on a planted fault
``grade-unit``, ``grade-mutants``               datapath and prefix adder unit tests on the
                                                grade's files, and mutants of the new logic
``grade-outline``, ``grade-outline-fault``      outline, pins, block places and LEF ports against
                                                release 1.1, and the check on a moved pin
``checks-grade``                                the project's checks on the grade
``handoff-grade``                               ``build/handoff_1200`` with both levels' views
=============================================== ===================================================

Metal-only ECO of the 1.2 GHz grade
-----------------------------------

Release 2.1 puts the change of release 1.2 onto the routed top of release
2.0 as the level ``cluster_1200_eco``, with the same patches applied to a
copy of the grade's file list (``make eco-src-1200``, ``build/eco_1200``)
and the lanes of 2.0 unchanged. The stages are those of ``cluster_eco``.
The level's settings (``flow/cluster_1200_eco/config.tcl``) name the base
database, the spare group of each gate and the route keep-out, and the
patch, the edits (``flow/eco_edit.tcl``) and the route are shared with
release 1.2, which rebuilds to the same database.

The 2.0 netlist has no net for "word is not ``ID``". Under a top write,
the ``ID`` read term of the top decode is the same term, so a spare
inverter on it takes its place, and the patch uses five spares in place of
four (``eco/patch.tcl``).

Before any route, ``make eco-trial-1200`` times the patch in each of the
18 spare groups on the routed 2.0 top (``flow/eco_trial.tcl``), at the
slow corner for setup and the fast one for hold, in both modes. A session
of each corner and mode wires the patch into one group, estimates the
wires from the placement, times the two registers' ``D`` inputs and undoes
the edits before the next group. Each group's slack is predicted as the
extracted slack of 2.0 plus the change that the estimate gives, and
``eco/trial_summary.py`` takes the group with the most setup slack that
keeps 10 ps of hold at each register. Group 13, the nearest, won for both.

Routed as in release 1.2, the term net of the NAND2 went from M3 to M7
and back over 7 um of the channel between lanes 1 and 2, although M3 had
free tracks there, so M4 to M7 changed. The level's ``eco_keepout``
blocks M4 to M7 over that stretch of the channel for the ECO's route
alone, and the new wires then stay on M2 and M3. The router also takes
off an upper jog of two changed nets that it reroutes, so that V3 and M4
would change by removals alone. With ``eco_keep_upper`` set,
``eco/keep_upper.py`` puts every shape above M3 that a changed net had in
2.0 back into its wire after the route, with the M3 piece under a via
that would otherwise land on nothing, and the change keeps to M1, V1, M2,
V2 and M3. The route session's last
count of violations includes shorts between the keep-out and the held
wires of other nets, which it cannot move; the keep-out is gone before the
design is written, and ``eco_finish`` and sign-off judge the result.

=============================================== ===================================================
target                                          result
=============================================== ===================================================
``eco-trial-1200``                              timing of the patch in every spare group,
                                                ``build/cluster_1200_eco/trial/summary.rst``
``flow-eco-1200``, ``views-eco-1200``           the patched 2.0 top, its comparisons with 2.0 and
                                                its views
``eco-unit-1200``, ``eco-mutants``              the patched top unit test on the grade's copy, and
                                                the ECO's mutants on the copies of both grades
``checks-eco-1200``                             the project's checks on the patched grade top
``handoff-grade``                               ``build/handoff_1200`` with the 2.1 top and the
                                                2.0 lane, which must be the files of 2.0's
                                                hand-off (``runs/handoff_2_0.tsv``)
=============================================== ===================================================

Low-power release
-----------------

Release 3.0 builds the levels ``lane_lp`` and ``cluster_lp`` with the
stages and settings of the 1.0 GHz levels (``flow/lp.mk``;
``flow/lane_lp/config.tcl`` and ``flow/cluster_lp/config.tcl`` source the
1.0 GHz ones). The lane keeps release 1.1's core of 1,755 sites and its
macro places through the grade's floorplan script, and both levels take
their pins from release 1.1's final DEF, so ``make lp-outline`` finds the
same die, pins and block places.

The lane's SRAM banks now hang on clock gates of their own. The tree stage
takes an SRAM's clock pin off its net for the tree and hangs it on the
nearest register leaf afterwards, as before, unless a clock gate drives
that pin's net; such a bank stays on its gate, and the tree clocks the
gate as one of its sinks. The bank is then clocked one gate later than the
registers near it, which gives its inputs hold slack: the lane needs 782
hold cells in place of 1,425, and its setup margin rose to +95.0 ps. The
CMAC's new gates split its registers into six gated groups and four
accumulators; the tree builder places each gate among its sinks.

``make lp-levers`` builds two record-only lanes, each with one lever alone
(``lane_lp_banks``, ``lane_lp_cmac``), through the same stages, for the
power of each lever (``runs/low_power.rst``).

================================= ====================================================
target                            result
================================= ====================================================
``flow-lp``, ``views-lp``         both 3.0 levels to ``final.gds``, pictures and views
``bench-lp``                      the locked bench on the 3.0 list
``lp-levers``                     each lever's lane and its record-only power runs
``handoff-lp``                    ``handoff_lp/`` with both levels' views and manifest
================================= ====================================================

Metal-only ECO of the lanes
---------------------------

Releases 1.3, 2.2, 3.1 and 4.1 mend the SIMD master's hold of
kernel-buffer reads after a ``SWAP`` (Interface of the stream lane
cluster, Pipeline and Revisions) in the routed lanes of releases 1.2, 2.1,
3.0 and 4.0, and keep each top's routed database. The sequencer change and
the lane control unit test's new case are patches, ``eco/seq_rtl.patch``
and ``eco/seq_unit.patch``, which ``make seq-src`` applies to a copy of each
release's patched list (``build/seq_base``, ``seq_1200``, ``seq_lp`` and
``seq_six``). Synthesis of each copy gives the netlist that the ECO's
equivalence check compares the patched lane with.

In the RTL the stall's kernel-buffer term in SIMD mode gains ``ir_loop``.
In every lane netlist ``ir_kbuf`` feeds two kinds of loads: its own hold
path back to its ``D`` input, and one complex gate of the stall that holds
both branches, streaming and master. ``eco/seq_nets.py`` sorts the loads by
the endpoints that they reach, then simulates the netlist on 4,096 random
values of every register, port and macro output, from the cells' Liberty
functions. It compares the nets after the stall pins with the patched term
at every stall pin, and takes the fewest pins at which
``NOT(ir_kbuf AND ir_loop)`` (or its inverse) gives the same values on
every pattern. In all four lanes that is one pin, the master's branch, so
a spare NOR2 of the two registers' ``QN`` outputs and a spare inverter
carry the change, next to the sequencer, and ``mode`` is not needed. The
script stops if no pattern shows the patch; it falls back to moving every
stall pin to ``NOT(ir_kbuf AND (ir_loop OR NOT mode[0]))`` where no single
pin fits, which no lane needed. Sign-off's equivalence check proves the
result.

The stages are ``eco_seq_connect`` (the edits, in the spare group nearest
to ``ir_kbuf`` and the moved pin, ``flow/eco_seq_connect.tcl`` with
``eco/seq_patch.tcl``), and ``eco_route`` and ``eco_finish`` as for the
top. In every lane the moved pin sits next to a pin of the same gate that
keeps ``ir_kbuf``, so the trim of the old wire reaches a kept pin. In the
lanes of 2.2, 3.1 and 4.1, removing the whole wire took an M4 hop with it,
so there ``eco_trim_prune`` makes ``eco/trim_wires.py`` remove only the shapes on
M1 to M3 that land on the lost pin, and then every shape on those layers
that is left with one neighbour or none and lands on no kept pin. The
wires above M3 stay. In release 3.1's lane the new net reaches its pin
over a 0.1 um jog of M4 with two V3 vias, where the pin's access is
crowded on M2 and M3. Keep-outs on M4 there stood too close to other nets'
M4 wires and left the route open, so that lane changes V3 and M4 too.

Each top (``cluster_seq``, ``cluster_1200_seq``, ``cluster_lp_seq``,
``cluster6_seq``) copies its base top's routed database, netlist and
parasitics, merges its GDS with the new lane's, and writes its own views
again from the new lane's views. The lane's abstract is the base lane's,
line for line, and ``make seq-outline`` compares die, pins, LEF ports and
block places of every new level with its base.

The targets of the ECO below, apart from ``seq-unit``, need ``SEQ_ECO=1``.

=============================================== ===================================================
target                                          result
=============================================== ===================================================
``flow-seq``, ``views-seq``                     the four lanes and four tops, their comparisons
                                                with the base levels, pictures and views
``seq-unit``                                    the lane control unit test on every patched copy,
                                                and its failure on the present RTL
``checks-seq``                                  the project's checks on both levels of each release
``seq-outline``                                 outline, pins and LEF ports against the base levels
``handoff-seq-base``, ``-1200``, ``-lp``,       the views and manifest of releases 1.3, 2.2, 3.1
``-six``                                        and 4.1
=============================================== ===================================================

Lanes laid out anew: the fill's held sample
-------------------------------------------

Releases 1.4, 2.3, 3.2 and 4.2 mend the fill's held sample after a preload
with an odd count (Interface of the stream lane cluster, Stream port and
Revisions). The change adds two registers, a 32-bit select and its
controls to the stream port, more than a lane's spare groups carry, so
each lane is laid out anew from its release's list and each top keeps its
routed database (``flow/fill.mk``). The stream port change and the
datapath unit test's new case are patches, ``eco/fill_rtl.patch`` and
``eco/fill_unit.patch``, which ``make fill-src`` applies to a copy of each
release 1.3, 2.2, 3.1 and 4.1 list (``build/fill_base``, ``fill_1200``,
``fill_lp`` and ``fill_six``), so each list carries the sequencer's patch
as well.

Each new lane level runs the stages and settings of the lane that its
release's top was built with: ``lane_fill`` those of release 1.1's lane,
``lane_1200_fill`` the grade's, ``lane_lp_fill`` the low-power lane's and
``lane6_fill`` the six-lane lane's (each ``flow/*_fill/config.tcl``
sources that level's). The outline and pins are held, not derived from the
new cell area: the first three take the core of 1,755 sites and release
1.1's pins through the grade's floorplan script, as before, and
``flow/lane6_fill/floorplan.tcl`` gives the six-lane floorplan the
utilisation and aspect that land on release 4.0's core of 292 rows of
2,115 sites, stops if the core comes out otherwise, and takes release
4.0's pins. The macros are then placed where they were.

Each top (``cluster_fill``, ``cluster_1200_fill``, ``cluster_lp_fill``,
``cluster6_fill``) copies its release's routed top database, netlist and
parasitics (those of releases 1.2, 2.1, 3.0 and 4.0, which 1.3, 2.2, 3.1
and 4.1 also kept), merges its GDS with the new lane's and writes its
views again from the new lane's. That holds only while the lane's abstract
is the one that the top was routed against: ``make fill-outline`` compares
die, pins and block places of each new lane with the lane of release 1.1,
2.0, 3.0 or 4.0 whose abstract its top was routed on, and its LEF
statement for statement (``scripts/compare_lef.py``; the writer may list
the supply pins in another place, so files can differ in order only), and
checks that each top's database, netlist and parasitics are its base
top's files.

The lane ECOs of releases 1.3, 2.2, 3.1 and 4.1 (Metal-only ECO of the
lanes) are not needed by the new releases. Their scripts stay in the tree,
and their targets in ``eco/seq_eco.mk``, which the Makefile reads only
with ``SEQ_ECO`` set (``make SEQ_ECO=1 flow-seq``); neither ``make
signoff`` nor CI runs them. They built and signed off those releases at
commit ``371c685``. ``eco/seq.mk`` keeps the sequencer patch's copies and
unit test, which the new releases' lists start from.

=============================================== ===================================================
target                                          result
=============================================== ===================================================
``flow-fill``, ``views-fill``                   the four lanes and four tops, pictures and views
``fill-unit``                                   the datapath and lane control unit tests on every
                                                patched copy, and the datapath test's failure on
                                                the lists of releases 1.3 and 3.1
``checks-fill``                                 the project's checks on both levels of each release
``fill-outline``                                outline, pins, block places and abstract against
                                                the lanes the tops were routed on; the tops' files
                                                against their base tops'
``handoff-fill-base``, ``-1200``, ``-lp``,      the views and manifest of releases 1.4, 2.3, 3.2
``-six``                                        and 4.2
=============================================== ===================================================

Checks
------

CI runs ``make ci-flow``. It takes the lane through global placement, and
fails on an endpoint without constraint, on a constraint that matches
nothing, on a supply pin without net or a grid with a gap, on a withdrawn
macro, on a miss of the floorplan and scan targets, and on a netlist that
differs from the RTL. It also runs the early sign-off on
``build/lane/5_gplace.def``. ``scripts/check_targets.tcl`` holds the placed
design and the settings to these targets:

* utilisation of the lane 52% within 2;
* SLVT at most 25% of the cells;
* each macro or lane in its planned orientation with its pins towards the
  core, no row within a halo, and once the cells are legal no cell either;
* every signal pin on its edge and on a pin layer, ``clk`` of the lane in
  the middle of its edge;
* signal layers up to the level's top layer, and no supply shape above the
  supply pin layer;
* channels of at most 12 um and a die of 1.8 to 2.2 to 1 at the top;
* chains of one clock each, at most 1,000 flops, without synchroniser
  stages, and every lane chain at its scan output.

Results
-------

The figures are from the routed layouts with extracted wires, as worst
values over the slow and fast corners. They rest on the typical-only SRAM
model, and those of the top on the lane's timing models.

.. image:: images/lane.png

.. image:: images/cluster.png

============================== =============== =================
figure                         lane            cluster
============================== =============== =================
synthesised cells              14,216          14,863
placed cells                   17,019          28,063
die                            97.0 x 96.9 um  427.0 x 222.2 um
cell area                      2,807 um2       3,716 um2
utilisation                    55.4%           85.9% with lanes
clock tree buffers             329             187 and 6
clock latency, mean at SS      179.4 ps        392.7 ps
clock skew                     24.5 ps         11.5 ps
setup WNS at SS                +47.9 ps        +86.6 ps
hold WNS at FF                 +11.0 ps        +12.4 ps
router violations              0               0
power                          38.10 mW        313.3 mW
static IR drop                 0.185%          0.819% ``VDD``, 0.813% ``VSS``
============================== =============== =================

The lane's figures are from its whole sign-off ``lane_signoff_2`` and the
top's from ``cluster_signoff``. Cell area is sign-off's, without fill. The
placed cells and utilisation are from the target check, and the clock tree
buffers from the ``8_cts`` log, both on the databases that the two
sign-offs read. The top's clock buffers are those of ``clk`` and ``pclk``.
With both levels, the cluster has 128,504 cells as sign-off counts them
and 164,215 placed cells as the target check counts them. The lane's worst
setup path runs from ``sw_out_ready`` to the clock gate of an output
queue slot (``u_dp.u_sport.u_queue.g_slot[15].u_cg.u_icg``), and the
top's from ``s_axis0_tvalid`` into the ingress skid buffer of
``s_axis0``.

Hold repair in the lane runs in two passes with ``scan_en`` free, so that
the shift paths are repaired too. Both modes time every scan hop, because
the SI pin of ``SDFHx1`` has a hold check that does not depend on SE. The
first pass leaves the SI checks out and repairs every other end to 21 ps.
The second repairs the scan hops alone to 14 ps, and may use the delay
cells ``HB1xp67`` to ``HB4xp67``, since each hop drives one SI pin a few
microns away. It adds cells only where a hop misses and leaves the
buffers of the first pass as they are. A hop from QN to SI has almost no
wire and, within one leaf, almost no skew, and it keeps about +19 ps at the
fast corner before repair. It loses up to about 3 ps from the tree to
sign-off, so 14 ps leaves it 10 ps or more, the same allowance that the
full margin leaves the other ends for the 4 to 6 ps that flat timing may
take off inside the lane. In run ``lane_hold_cells`` repair added 1,370 hold
cells, 182 of them delay cells on the scan hops, in place of the 4,859 of
run ``lane_hold_margin``.
The lane of ``lane_signoff_2``, with its wider supply straps, holds 1,422
hold cells and signs off at +11.0 ps at the fast corner in both modes. Timed flat, every register end inside the lanes keeps the
slack that it has in the lane alone.

The top's tree is balanced against the lanes' clock pins with the
insertion delay from the lanes' timing models, so its latency runs from the
lane pins to the top's own registers (191 to 412 ps in the ``8_cts`` log of
the build that ``cluster_signoff`` read). Because the balance is struck at
the slow corner, the lanes' registers are clocked ahead of the top's at the
fast corner, and timed flat the paths between the levels lose hold. The
top's hold repair therefore aims at 16 ps. Flat timing of the same
databases finds +8.5 ps at the fast corner, against +12.4 ps in the top's
sign-off (Project checks, Flat timing). In run ``cluster_gds`` the global
router left about 30 gcell edges near the lanes' pin edges one track into
its reserve and none over their tracks. That count was not taken again on
the final layout.
