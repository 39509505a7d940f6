Integrating the stream lane cluster
===================================

The cluster (``slc_cluster``) is a hardened block of 426.978 x 222.210 um
that holds eight hardened lanes (``slc_lane``) around a shared spine. You
place six of them in the SoC. Each copy needs a core clock ``clk`` at
1.0 GHz, an APB clock ``pclk`` at 100 MHz that is asynchronous to it, two
resets, an APB4 slave port, two AXI4-Stream inputs, two outputs, an
interrupt and 37 scan chains. Ports and registers are described in the
interface description, the floorplan and grid in the specification.

The block is fed through its own M9 straps from pads above it and uses
every metal layer, so no SoC signal may cross it. Its figures come from the
runs of the run table (Layout runs): the lane of run
``lane_hold_margin`` (signed off in ``lane_signoff``), the top of run
``cluster_gds`` C10, and the views of run ``handoff``, which wrote them from
those databases unchanged. The top is not signed off yet, because its IR
drop is over budget (see Known limits).

Hand-off views
--------------

``make handoff`` writes ``build/handoff`` with a folder for each level and
``manifest.tsv``. The manifest gives, for every file, its size, the first
16 digits of its sha256, the stage or script that wrote it, the database it
comes from with that database's sha256, the run, and a note. Give the runs
as ``LANE_RUN`` and ``CLUSTER_RUN``, or the manifest says ``not named``.
Before it writes anything, the target checks that every view names its
design, that the LEF, the Liberty and the netlist have the same ports, that
the LEF has the die of the DEF, and that each lane of the top connects only
pins of ``slc_lane``. It stops on any miss.

You need both folders. The top's netlist instantiates ``slc_lane`` eight
times as ``g_lane[0].u_lane`` to ``g_lane[7].u_lane``, its DEF places
``slc_lane`` by the lane's LEF, its GDS holds the lane's layout, and its
Liberty holds the lanes through the lane's Liberty. Every view of a level
comes from that level's ``build/LEVEL/11_finish.odb``, the lane's with
sha256 ``1cb36c3074dc1fee`` and the top's with ``5cc3cd8a765ee99b``, as run
``handoff`` wrote them.

.. list-table::
   :header-rows: 1

   * - view
     - files in ``build/handoff``
     - written by
     - database of run
     - note
   * - layout
     - ``lane/slc_lane.gds``
     - GDS merge (``flow/gds_merge.py``) from ``final.def``
     - ``lane_hold_margin``
     - SRAM cells empty
   * - placed and routed design
     - ``lane/slc_lane.def``
     - ``flow/11_finish.tcl``
     - ``lane_hold_margin``
     -
   * - netlist
     - ``lane/slc_lane.v``
     - ``flow/11_finish.tcl``
     - ``lane_hold_margin``
     -
   * - abstract
     - ``lane/slc_lane.lef``
     - ``flow/12_views.tcl``, slow session
     - ``lane_hold_margin``
     -
   * - timing models
     - ``lane/slc_lane_slow.lib``, ``lane/slc_lane_typical.lib``, ``lane/slc_lane_fast.lib``
     - ``flow/12_views.tcl``, a session a corner
     - ``lane_hold_margin``
     - estimate: rests on the SRAM macros' typical-only Liberty
   * - parasitics
     - ``lane/slc_lane_slow.spef``, ``lane/slc_lane_typical.spef``, ``lane/slc_lane_fast.spef``
     - ``flow/11_finish.tcl``
     - ``lane_hold_margin``
     -
   * - constraints
     - ``lane/slc_lane_func.sdc``, ``lane/slc_lane_shift.sdc``
     - ``flow/12_sdc.tcl``, a session a mode
     - ``lane_hold_margin``
     -
   * - layout
     - ``cluster/slc_cluster.gds``
     - GDS merge (``flow/gds_merge.py``) from ``final.def``
     - ``cluster_gds`` C10
     - holds the lane's layout, SRAM cells empty
   * - placed and routed design
     - ``cluster/slc_cluster.def``
     - ``flow/11_finish.tcl``
     - ``cluster_gds`` C10
     - places ``slc_lane`` by its LEF
   * - netlist
     - ``cluster/slc_cluster.v``
     - ``flow/11_finish.tcl``
     - ``cluster_gds`` C10
     - instantiates ``slc_lane``
   * - abstract
     - ``cluster/slc_cluster.lef``
     - ``flow/12_views.tcl``, slow session
     - ``cluster_gds`` C10
     -
   * - timing models
     - ``cluster/slc_cluster_slow.lib``, ``cluster/slc_cluster_typical.lib``, ``cluster/slc_cluster_fast.lib``
     - ``flow/12_views.tcl``, a session a corner
     - ``cluster_gds`` C10
     - estimate: rests on the lane's Liberty
   * - parasitics
     - ``cluster/slc_cluster_slow.spef``, ``cluster/slc_cluster_typical.spef``, ``cluster/slc_cluster_fast.spef``
     - ``flow/11_finish.tcl``
     - ``cluster_gds`` C10
     - the top's nets only
   * - constraints
     - ``cluster/slc_cluster_func.sdc``, ``cluster/slc_cluster_shift.sdc``
     - ``flow/12_sdc.tcl``, a session a mode
     - ``cluster_gds`` C10
     -

Each timing model is written in a session that loads its corner alone,
from the functional constraints without their driving cells, so that the
driver of a port is not counted into its arcs. The models carry the
functional mode only. The constraints are the files that the level's
sign-off reads for each mode (``constraints/LEVEL_MODE.sdc``), read on the
routed level with every corner's parasitics and written out resolved, so
they need nothing from the sign-off installation. The kit has one set of
extraction rules, so the three parasitics files of a level are the same.
Time the top flat with each lane's parasitics read under its instance
path, as ``make flat-timing`` does.

Outline and placement
---------------------

=============================== ============================================
item                            value (DEF of ``cluster_gds`` C10)
=============================== ============================================
die                             426.978 x 222.210 um, origin at (0, 0)
core margin                     2.16 um
lanes                           97.038 x 96.930 um each, four in a row
north row (lanes 0 to 3)        R0 (``N``) at y = 123.120 um
south row (lanes 4 to 7)        mirrored (``FS``) at y = 2.160 um
lane columns                    x = 2.160, 110.592, 219.024, 327.456 um
=============================== ============================================

The abstract is one ``CLASS BLOCK`` macro with its pins on the die edge.
The IR figures are for the block in R0 under the pad array of Power. In
another orientation the pads must follow the block's straps, and the top's
drop must be run again.

Pins
----

Signal pins sit in four groups on the die edge, as the floorplan settings
(``pin_regions`` in ``flow/cluster/config.tcl``) give them. Pins on the
west and east edges use M4 and M6, pins on the north and south edges M5
and M7, each group on both of its layers. The exact place of every
pin is in ``slc_cluster.lef``.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - layers
     - pin centres along the edge (um)
   * - ``s_axis0_*``, ``s_axis1_*``
     - 72
     - west, beside the spine
     - M4, M6
     - y = 106.284 to 113.040
   * - ``m_axis0_*``, ``m_axis1_*``
     - 72
     - east, beside the spine
     - M4, M6
     - y = 106.668 to 114.832
   * - ``apb_*``, ``irq``, ``pclk``, ``presetn``
     - 93
     - north, above the channel between lanes 1 and 2
     - M5, M7
     - x = 209.580 to 217.260
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 78
     - south, below the channel between lanes 5 and 6
     - M5, M7
     - x = 207.756 to 219.180 (``clk`` at 218.316)
   * - ``VDD``, ``VSS``
     - 70 straps each
     - whole die
     - M9
     - see Power

A pin shape is 0.084 x 0.024 um on M4, 0.069 x 0.032 um on M6, 0.024 x
0.084 um on M5 and 0.032 x 0.069 um on M7, the long side into the die.

Layers and blockages
--------------------

============ =================================== ===========================
level        signals and clocks                  power
============ =================================== ===========================
top          M2 to M7 (clock tree M4 to M7)      M1 and M2 rails, M5, M8, M9
lane         M2 to M5 (clock tree M4 and M5)     M1 and M2 rails, M5
============ =================================== ===========================

The lane uses no metal above M5. The top runs its own signals over the
lanes on M6 and M7 and its M8 and M9 mesh over the whole die. The abstract
therefore blocks M1 to M9 and the threshold-voltage layers over the whole
die, and you must not route over the block or put cells inside it.

Power
-----

``VDD`` and ``VSS`` are the M9 straps of the top's mesh: 70 straps a rail,
2.0 um wide, running north to south from y = 2.151 to 220.059 um, on a
6.0 um pitch for each rail and 1.0 um apart. ``VDD`` straps are centred at
x = 8.16 + 6k um and ``VSS`` straps at x = 5.16 + 6k um (k = 0 to 69).

The IR figures assume that the SoC feeds the block as the specification
says: 16 um pads on a 50 um pitch for each rail, the two rails interleaved
by half a pitch in both directions, each pad landing on the M9 straps of its
rail under it. ``flow/feed_points.tcl`` lays that array, with
``pad_size``, ``pad_pitch`` and ``feed_layer`` from
``flow/cluster/config.tcl``. It takes as many columns and rows as fit the
die at the pitch and centres the array on the die, and it gives a feed point
on every strap of the rail under each pad, at the pad's centre and 1 um in
from both its ends. ``make feed-points-cluster`` prints these points for the
``[power]`` table of the top's sign-off configuration. At this commit, on
the grid of ``cluster_gds`` C10, the script gives exactly the points of that
table:

======== ======= ==== ============================ ================
rail     columns rows first pad centre (um)        feed points
======== ======= ==== ============================ ================
``VDD``  8       4    (25.989, 23.605)             264
``VSS``  8       4    (50.989, 48.605)             252
======== ======= ==== ============================ ================

The other pads follow at 50 um in x and in y. If the script places the
array elsewhere, take the centres from it again and run the top's IR
drop again. The drop figures below hold only for the points of the
``[power]`` table that they were run with.

The static drop is shared between the two levels:

.. list-table::
   :header-rows: 1

   * - level
     - budget a rail
     - static drop
     - run
   * - lane
     - 0.5%
     - 0.235%, the worse rail
     - ``lane_signoff``
   * - top
     - 1.5%
     - 1.925% ``VDD``, 2.010% ``VSS``
     - ``cluster_gds`` C9
   * - both
     - 2.0%
     - up to 2.16% ``VDD`` and 2.25% ``VSS``, over
     - the two above added

The top's worst points are 13.5 mV at ``g_lane[7].u_lane`` on ``VDD`` and
14.1 mV at ``g_lane[0].u_lane`` on ``VSS`` (C9), with each lane drawing the
38.05 mW of its own workload run (``lane_signoff``). One cluster draws
312.9 mW, 304.4 mW of it in the lanes (``cluster_route``, C7). The macros'
power is only what their Liberty and the lane's figure give, so power and
drop are estimates.

Clocks
------

Both clocks enter on the die edge and are propagated through the block's
own trees, and the Liberty models hold the trees' delay in their arcs.
Balance your tree so that the block's registers are clocked with yours,
which means giving each clock pin the block's mean arrival below as its
insertion delay. The arrival of each clock at the registers, from
``reports/12_clocks_func.rpt`` of run ``handoff``, with extracted wires
(ps after the edge at the clock pin):

========= ======== ============= ============= ============= ===============
level     clock    mean at SS    mean at TT    mean at FF    range at SS
========= ======== ============= ============= ============= ===============
top       ``clk``  363.7         269.9         215.9         156.4 to 392.6
top       ``pclk`` 87.7          63.2          49.2          80.2 to 95.3
lane      ``clk``  179.9         133.0         106.2         160.3 to 225.3
========= ======== ============= ============= ============= ===============

The top's means count its own registers only. The low end of its ``clk``
range is the lanes' clock pins, which the tree reaches early by the
lanes' own insertion delay, so that the lanes' registers are clocked with
the top's at the slow corner. At the fast corner the lanes' registers are
clocked ahead of the top's, which costs the stream inputs about 10 ps of
hold when timed flat.

======== ========= ========= ======================================
clock    ``func``  ``shift`` uncertainty, setup and hold
======== ========= ========= ======================================
``clk``  1.0 ns    10 ns     30 ps, 8 ps
``pclk`` 10 ns     10 ns     300 ps, 8 ps
======== ========= ========= ======================================

Port budgets
------------

Each port's delay is counted from the mean clock arrival at the block's
registers, not from the clock pin. The SDC sets it against the register
clock pin whose arrival is nearest that mean (``-reference_pin``), so an
input budget of 450 ps means that the data must be at the pin no later than
450 ps after the clock edge reaches the block's registers, and an output
budget of 500 ps that the output is stable at the pin 500 ps before the
next edge there. Every ``-min`` delay is 0: an input must not change before
the edge at the registers, and an output does not change before it. To
refer a budget to the clock pin, add the mean arrival of the clock at the
corner (for ``s_axis*`` at SS, 363.7 + 450 = 813.7 ps after the edge at
``clk``).

===================================== ======== ============== ==============
ports                                 clock    input (ps)     output (ps)
===================================== ======== ============== ==============
``s_axis*`` data, ``m_axis*_tready``  ``clk``  450
``s_axis*_tready``, ``m_axis*``       ``clk``                 500
``apb_*``, ``irq``                    ``pclk`` 4000           4000
``scan_in``, ``scan_out`` 0 to 35     ``clk``  100, 4000      100, 4000
``scan_in``, ``scan_out`` 36          ``pclk`` 100, 4000      100, 4000
===================================== ======== ============== ==============

The scan figures are for ``func`` and ``shift``. In ``func`` nothing
samples the scan ports, so they get a token 100 ps. The block was closed
with every input driven by ``BUFx2_ASAP7_75t_L`` and 10 fF on every output,
so drive no weaker and load no more. The stream inputs have the least
margin: flat timing of the top with every lane found +4.2 ps of hold at
FF from ``s_axis1_tuser`` into the ingress skid buffer (``cluster_gds``
C10).

Resets
------

Both resets are active low and asynchronous at their pins. Each is
asserted at once and released on its own clock through a two-stage
synchroniser. The core's ready flag rises two cycles after the lanes leave
reset and crosses into ``pclk``, and APB accesses are refused until it has.
Each reset also clears its side of the APB crossing in the other domain.

============== ============= ===============================================
reset          minimum low   effect
============== ============= ===============================================
``rst_n``      50 ns         switch, lanes, top registers, ``clk`` side of
                             the crossing; an APB access in flight ends
                             with ``apb_pslverr``
``presetn``    50 ns         APB slave and ``pclk`` side of the crossing
``LANE_RESET`` one APB write holds one lane; keep it for at least four
                             ``clk`` cycles, which two APB writes always are
============== ============= ===============================================

50 ns covers five ``pclk`` cycles, so that each reset passes the other
domain's synchroniser. With ``scan_mode`` at 1 the resets bypass their
synchronisers and come straight from the pins.

Clock-domain crossings
----------------------

``clk`` and ``pclk`` are asynchronous, and only the APB block crosses
between them. Nothing at the ports relates the two clocks, so you can feed
``pclk`` from any source. Inside the block each crossing path is bounded to
1.0 ns without clock latency, with no hold check. The crossings as the
top's sign-off lists them (``[[crossing]]`` in ``signoff/cluster.toml``):

.. list-table::
   :header-rows: 1

   * - scheme
     - from
     - to and how
   * - reset
     - ``rst_n``
     - the core reset, through its own two-stage synchroniser
   * - reset
     - ``presetn``
     - the APB reset, through its own two-stage synchroniser
   * - reset
     - ``u_rst.ready_core``, ``u_rst.reset_apb``
     - each domain's reset state clears the other domain's half of the
       handshake through a two-stage synchroniser
   * - synchroniser
     - ``u_apb.req_toggle``, ``u_cfg.ack_toggle``, ``u_cfg.u_regs.irq``
     - the request and acknowledge toggles and the interrupt level, each
       into a two-stage synchroniser
   * - qualified
     - ``u_apb.req_write``, ``u_apb.req_wdata``, ``u_apb.req_addr``
     - ``u_cfg.cap_*``, held in ``pclk`` registers while the request is
       pending
   * - qualified
     - ``u_cfg.ans_err``, ``u_cfg.ans_rdata``
     - ``u_apb.prdata``, ``u_apb.pslverr``, held in ``clk`` registers until
       the acknowledge has been synchronised

An APB access completes only after it has crossed to ``clk`` and back, so
``apb_pready`` stays low for several cycles of both clocks.

Scan and test mode
------------------

The block has 37 scan chains, ``scan_in[k]`` to ``scan_out[k]``. Every
flip-flop but the synchroniser stages is a scan flip-flop, and each chain
holds one clock's flops, so no lock-up latch is needed. For shift, hold
``scan_en`` and ``scan_mode`` at 1 and run both clocks at up to 100 MHz.
``scan_mode`` also bypasses the reset synchronisers. Every scan output
leaves through an AND gate with ``scan_en``, so it is low in functional
mode.

========== ======== ========================================== ================
chains     clock    content                                    flops
========== ======== ========================================== ================
4i to 4i+3 ``clk``  lane i's chains 0 to 3 (i = 0 to 7)        955, 955, 955, 956
32 to 35   ``clk``  the top's registers                        938, 939, 938, 939
36         ``pclk`` the top's ``pclk`` registers               89
========== ======== ========================================== ================

The lane's lengths come from the scan trace of its netlist and the top's
from the scan stitch of the layout, both in run ``handoff``. The ASAP7 scan
flip-flop has only an inverted output, so a chain with an odd number of
flops and no inverter inverts: the lane's chains 0 to 2 invert and chain 3
does not.

SRAM macros
-----------

Each lane holds six macros of the new SRAM release, 48 in the block: two
``fakeram7_256x32`` (8.36 x 42.0 um) for the microcode and four
``fakeram7_128x64`` (16.72 x 21.6 um) for the two stream buffers. Their
instance names, banks and bits are in the memory map, and in the top each
one is under its lane, for example ``g_lane[3].u_lane/u_ucode.u_bank_lo``.

The kit gives the macros a typical Liberty view only. The flow reads it at
every corner and derates the macros' cells by 10% early and late, so every
figure that rests on a macro's timing at the slow or fast corner is an
estimate. That covers the lane's and therefore the top's Liberty models at
every corner. The kit has no layout of the macros either, so their cells in
both GDS files are empty: you must merge the memory release's layouts under
the names ``fakeram7_256x32`` and ``fakeram7_128x64``. Each macro is taken
to draw 2.5 mW at 1.0 GHz.

Known limits
------------

* The top is not signed off. Its static drop is 1.925% on ``VDD`` and
  2.010% on ``VSS`` against 1.5% (``cluster_gds`` C9), and with the lane's
  0.235% both rails are over the 2% of the two levels together.
* The drop figures hold only for the pad array of the ``[power]`` table. A
  change of the array's origin in ``flow/feed_points.tcl`` needs a new
  table and a new IR run.
* The timing models carry the functional mode only. Time ``shift`` on the
  netlists, parasitics and constraints. The top's model also leaves out the
  crossing exceptions that end inside the block, which bound
  register-to-register paths only (Tools, Notes on the tools).
* The SDC's reference pins are chosen over the three corners in one
  session, while sign-off chooses one at each corner, so a port figure
  timed on these files can differ from sign-off's by the difference in
  arrival between the two pins.
* The Liberty models and every macro path rest on the typical-only SRAM
  view, and the GDS files have empty SRAM cells.
* The lane's GDS in the hand-off was merged again by the present merge
  script. It differs from the one that the lane's sign-off read only in the
  properties of its six macro instances.
* The project's scan shift check does not yet pass the ``scan_en`` gate at
  the top's scan outputs, so the top's chains were not simulated on this
  netlist and their inversion is not given.
