Integrating the stream lane cluster
===================================

The cluster (``slc_cluster``) is a hardened block of 426.546 x 222.210 um
that holds eight hardened lanes (``slc_lane``) around a shared spine. You
place six of them in the SoC. Each copy needs a core clock ``clk`` at
1.0 GHz, an APB clock ``pclk`` at 100 MHz that is asynchronous to it, two
resets, an APB4 slave port, two AXI4-Stream inputs, two outputs, an
interrupt and 37 scan chains. Ports and registers are described in the
interface description, the floorplan and grid in the specification.

The block is fed through its own M9 straps from pads above it and uses
every metal layer, so no SoC signal may cross it. This guide describes
release 1.2 (run table, Release 1.2), a metal-only ECO of release 1.1 that
changes two answers of the top's registers (interface description,
Revisions) on four spare cells, in M1, V1, M2, V2 and M3 alone. The lanes
and the top's base layers and upper metal are those of release 1.1, which
is release 1.0 with the memory-access fix in the RTL and spare cells at
both levels. The release records give the checksums of the views. The
1.2 GHz grade, releases 2.0 and 2.1 (current), takes the same place and
is described in its own section, as is release 3.0, the low-power version
of the 1.0 GHz grade, which drops into release 1.2's place. Releases 1.3,
2.2, 3.1 and 4.1 mend the lanes of 1.2, 2.1, 3.0 and 4.0 in the metal
layers and drop into their places, and releases 1.4, 2.3, 3.2 and 4.2,
the current ones, give those four new lane masks and drop into theirs;
their sections give what changes.

Hand-off views
--------------

``make handoff`` writes ``build/handoff`` with a folder for each level and
``manifest.tsv``. The manifest gives, for every file, its size, the first
16 digits of its sha256, the stage or script that wrote it, the database it
comes from with that database's sha256, the run, and a note. Give the runs
as ``LANE_RUN`` and ``CLUSTER_RUN``, or the manifest says ``not named``.
Before it writes anything, the target checks that every view names its
design, that the LEF, the Liberty and the netlist have the same ports, that
the LEF has the die of the DEF, that each lane of the top connects only
pins of ``slc_lane``, and that the spare list holds every spare of the DEF
at its place. It stops on any miss.

You need both folders. The top's netlist instantiates ``slc_lane`` eight
times as ``g_lane[0].u_lane`` to ``g_lane[7].u_lane``, its DEF places
``slc_lane`` by the lane's LEF, its GDS holds the lane's layout, and its
Liberty holds the lanes through the lane's Liberty. The lane's views come
from ``build/lane/11_finish.odb`` (sha256 ``41fe02b54282aa74``, as in
release 1.1) and the top's from the ECO's ``build/cluster_eco/11_finish.odb``.

``make handoff`` writes release 1.2. It also holds every lane view to the
very file of the release 1.1 hand-off, by the checksums of
``runs/handoff_1_1.tsv``, notes that in the manifest, and stops on any
difference. ``make handoff TOP_BUILD=cluster RELEASE=1.1 HANDOFF_BASE=``
writes release 1.1, with the top from ``build/cluster/11_finish.odb``
(sha256 ``a11e6621ae27fb4d``). The GDS files are written without dates,
so a rebuild gives the same checksums. Compare them with your copy.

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
     - ``spare_cells``
     - SRAM cells empty
   * - placed and routed design
     - ``lane/slc_lane.def``
     - ``flow/11_finish.tcl``
     - ``spare_cells``
     -
   * - netlist
     - ``lane/slc_lane.v``
     - ``flow/11_finish.tcl``
     - ``spare_cells``
     -
   * - abstract
     - ``lane/slc_lane.lef``
     - ``flow/12_views.tcl``, slow session
     - ``spare_cells``
     -
   * - spare cell list
     - ``lane/slc_lane_spares.tsv``
     - ``flow/12_spares.tcl``
     - ``spare_cells``
     - see Spare cells
   * - timing models
     - ``lane/slc_lane_slow.lib``, ``lane/slc_lane_typical.lib``, ``lane/slc_lane_fast.lib``
     - ``flow/12_views.tcl``, a session a corner
     - ``spare_cells``
     - estimate: rests on the SRAM macros' typical-only Liberty
   * - timing models, shift mode
     - ``lane/slc_lane_shift_slow.lib``, ``lane/slc_lane_shift_typical.lib``, ``lane/slc_lane_shift_fast.lib``
     - ``flow/12_views.tcl``, a session a corner
     - ``spare_cells``
     - as above
   * - parasitics
     - ``lane/slc_lane_slow.spef``, ``lane/slc_lane_typical.spef``, ``lane/slc_lane_fast.spef``
     - ``flow/11_finish.tcl``
     - ``spare_cells``
     -
   * - constraints
     - ``lane/slc_lane_func.sdc``, ``lane/slc_lane_shift.sdc``
     - ``flow/12_sdc.tcl``, a session a mode
     - ``spare_cells``
     -
   * - layout
     - ``cluster/slc_cluster.gds``
     - GDS merge (``flow/gds_merge.py``) from ``final.def``
     - ``eco_1_2``
     - holds the lane's layout, SRAM cells empty
   * - placed and routed design
     - ``cluster/slc_cluster.def``
     - ``flow/eco_finish.tcl``
     - ``eco_1_2``
     - places ``slc_lane`` by its LEF
   * - netlist
     - ``cluster/slc_cluster.v``
     - ``flow/eco_finish.tcl``
     - ``eco_1_2``
     - instantiates ``slc_lane``
   * - abstract
     - ``cluster/slc_cluster.lef``
     - ``flow/12_views.tcl``, slow session
     - ``eco_1_2``
     -
   * - spare cell list
     - ``cluster/slc_cluster_spares.tsv``
     - ``flow/12_spares.tcl``
     - ``eco_1_2``
     - the top's own spares, the lanes' are in the lane's list
   * - timing models
     - ``cluster/slc_cluster_slow.lib``, ``cluster/slc_cluster_typical.lib``, ``cluster/slc_cluster_fast.lib``
     - ``flow/12_views.tcl``, a session a corner
     - ``eco_1_2``
     - estimate: rests on the lane's Liberty
   * - timing models, shift mode
     - ``cluster/slc_cluster_shift_slow.lib``, ``cluster/slc_cluster_shift_typical.lib``, ``cluster/slc_cluster_shift_fast.lib``
     - ``flow/12_views.tcl``, a session a corner
     - ``eco_1_2``
     - as above
   * - parasitics
     - ``cluster/slc_cluster_slow.spef``, ``cluster/slc_cluster_typical.spef``, ``cluster/slc_cluster_fast.spef``
     - ``flow/eco_finish.tcl``
     - ``eco_1_2``
     - the top's nets only
   * - constraints
     - ``cluster/slc_cluster_func.sdc``, ``cluster/slc_cluster_shift.sdc``
     - ``flow/12_sdc.tcl``, a session a mode
     - ``eco_1_2``
     -

Each timing model is written in a session that loads its corner alone,
from a mode's constraints without their driving cells, so that the driver
of a port is not counted into its arcs. The models named by corner alone
are of the functional mode. The shift mode's models time scan shift at the
test clock of 10 ns, with ``scan_en`` held high, so that you can time the
SoC's scan chains through the block on models. The constraints are the files that the level's
sign-off reads for each mode (``constraints/LEVEL_MODE.sdc``), read on the
routed level with every corner's parasitics and written out resolved, so
they need nothing from the sign-off installation. The kit has one set of
extraction rules, so the three parasitics files of a level are the same.
Time the top flat with each lane's parasitics read under its instance
path, as ``make flat-timing`` does.

Outline and placement
---------------------

=============================== ============================================
item                            value (DEF of ``spare_cells``)
=============================== ============================================
die                             426.546 x 222.210 um, origin at (0, 0)
core margin                     2.16 um
lanes                           96.930 x 96.930 um each, four in a row
north row (lanes 0 to 3)        R0 (``N``) at y = 123.120 um
south row (lanes 4 to 7)        mirrored (``FS``) at y = 2.160 um
lane columns                    x = 2.160, 110.160, 218.592, 327.024 um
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
     - y = 106.512 to 113.040
   * - ``m_axis0_*``, ``m_axis1_*``
     - 72
     - east, beside the spine
     - M4, M6
     - y = 106.860 to 114.348
   * - ``apb_*``, ``irq``, ``pclk``, ``presetn``
     - 93
     - north, above the channel between lanes 1 and 2
     - M5, M7
     - x = 209.004 to 217.360
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 78
     - south, below the channel between lanes 5 and 6
     - M5, M7
     - x = 207.564 to 218.988 (``clk`` at 218.124)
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

The IR figures assume that the SoC feeds the block from 16 um pads on a
50 um pitch for each rail, with both rails sharing each row of pads and
alternating along it 25 um apart. Each pad lands on the M9 straps of its
rail under it. ``flow/feed_points.tcl`` lays that array from ``pad_size``,
``pad_pitch``, ``pad_origin``, ``pad_shift`` and ``feed_layer`` in
``flow/cluster/config.tcl`` and keeps every pad that lies inside the die. It
gives a feed point on every strap of the rail that lies wholly under a pad,
at the pad's centre and 1 um in from both its ends.
``make feed-points-cluster`` prints these points for the ``[power]`` table
of the top's sign-off configuration, and the top's sign-off of
``spare_cells`` was run with exactly them (run ``cluster_feed``):

======== ============================ ======= ==== ====== ============
rail     first pad centre (um)        columns rows pads   feed points
======== ============================ ======= ==== ====== ============
``VDD``  (13.0, 8.0)                  9       5    45     294
``VSS``  (38.0, 8.0)                  8       5    40     252
======== ============================ ======= ==== ====== ============

The other pads of each rail follow at 50 um in x and in y, so the pad rows
lie at y = 8, 58, 108, 158 and 208 um. Your package must place the
cluster with its pads at exactly these positions. On the grid of release
1.0, whose straps release 1.1 keeps, a sweep of 30 other offsets of the
array gave up to 1.51% on ``VDD`` in the drop trial, which is run in the
sign-off's solver (``cluster_feed``). That is just over the top's 1.5%,
so the drop figures below hold only for this array. If the floorplan or the grid changes, print the points again,
replace the table and run the top's IR drop again.

The static drop is shared between the two levels:

.. list-table::
   :header-rows: 1

   * - level
     - budget a rail
     - static drop
     - run
   * - lane
     - 0.5%
     - 0.182% ``VDD`` (1.28 mV), 0.186% ``VSS`` (1.30 mV)
     - ``spare_cells``
   * - top
     - 1.5%
     - 0.820% ``VDD`` (5.74 mV), 0.809% ``VSS`` (5.66 mV)
     - ``spare_cells``
   * - both
     - 2.0%
     - 1.002% ``VDD``, 0.995% ``VSS``
     - the two above added

The top's worst points are in ``g_lane[1].u_lane`` on ``VDD``, at
(159.252, 171.589) um, and in ``g_lane[3].u_lane`` on ``VSS``, at
(375.732, 171.578) um, with each lane drawing the 38.1 mW of its own
workload run. The lane's worst points on both rails are at the stream
buffer bank ``u_dp.u_sport.u_sbuf0.u_bank0``, at (87.490, 85.008) um on
``VDD`` and (87.490, 84.624) um on ``VSS`` in the lane's own coordinates.
One cluster draws 313.1 mW. The macros' power is only what their Liberty
and the lane's figure give, so power and drop are estimates. All these
figures are from the sign-offs of ``spare_cells``.

Clocks
------

Both clocks enter on the die edge and are propagated through the block's
own trees, and the Liberty models hold the trees' delay in their arcs.
Balance your tree so that the block's registers are clocked with yours,
which means giving each clock pin the block's mean arrival below as its
insertion delay. The mean arrival of each clock at the port registers, as
the clocks check of each level's sign-off gives it with extracted wires
(ps after the edge at the clock pin):

========= ======== ======= ======= ======= =====================
level     clock    SS      TT      FF      run
========= ======== ======= ======= ======= =====================
top       ``clk``  372.2   274.2   217.9   ``spare_cells``
top       ``pclk`` 93.9    67.4    52.1    ``spare_cells``
lane      ``clk``  195.7   145.3   116.5   ``spare_cells``
lane 1.4  ``clk``  176.7   130.8   104.6   ``fill_reload``
lane 2.3  ``clk``  179.7   133.1   106.4   ``fill_reload``
lane 3.2  ``clk``  212.3   156.9   125.4   ``fill_reload``
lane 4.2  ``clk``  210.1   155.2   123.8   ``fill_reload``
========= ======== ======= ======= ======= =====================

The top's means are the same in every release. The lanes of 1.4 to 4.2
are new layouts whose trees differ from those that the tops were built
with (1.4's lane is clocked 19.0 ps earlier than 1.3's at SS); the tops'
sign-off and flat timing with the new lanes pass (run ``fill_reload``).

The top's means count its own port registers, not the lanes'. The top's
``clk`` tree reaches the lanes' clock pins early by the lanes' own
insertion delay, so that the lanes' registers are clocked with the top's
at the slow corner. At the fast corner the lanes' registers are clocked
ahead of the top's, which costs the paths between the levels some hold
when timed flat (see Port budgets).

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
corner from the table of Clocks.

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
so drive no weaker and load no more. Timed flat with every lane on the
databases of ``spare_cells``, the least hold at FF is +8.8 ps, on a path
inside the lanes (into ``u_dp.u_cmac.m3_i_sum[32]``), so every path
between the levels and from the ports keeps at least that (Project
checks, Flat timing).

Resets
------

Both resets are active low and asynchronous at their pins. Each is
asserted at once and released on its own clock through a two-stage
synchroniser. The core's ready flag rises two cycles after the lanes leave
reset and crosses into ``pclk``, and APB accesses are refused until it has.
Each reset also clears its side of the APB crossing in the other domain.

============== =============== ===============================================
reset          minimum low     effect
============== =============== ===============================================
``rst_n``      50 ns and five  switch, lanes, top registers, ``clk`` side of
               ``pclk`` cycles the crossing; an APB access in flight ends
                               with ``apb_pslverr``
``presetn``    50 ns and five  APB slave and ``pclk`` side of the crossing
               ``pclk`` cycles
``LANE_RESET`` one APB write   holds one lane; keep it for at least four
                               ``clk`` cycles, which two APB writes always are
============== =============== ===============================================

Both clocks must run while either reset is low. ``clk`` must have run
through an ``rst_n`` of the minimum length before the first APB access.
Until then an access can hang and ``irq`` is undefined. With ``scan_mode``
at 1 the resets bypass their synchronisers and come straight from the
pins.

Clock-domain crossings
----------------------

``clk`` and ``pclk`` are asynchronous, and only the APB block crosses
between them. Nothing at the ports relates the two clocks, so you can feed
``pclk`` from any source that runs through each reset. Inside the block
each crossing path is bounded to 1.0 ns without clock latency, with no
hold check. The crossings as the top's sign-off lists them
(``[[crossing]]`` in ``signoff/cluster.toml``):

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

An APB access that the ``pclk`` side accepts completes after it has
crossed to ``clk`` and back, so ``apb_pready`` stays low for several
cycles of both clocks. An access that the ``pclk`` side refuses does not
cross (interface description, Access rules).

Scan and test mode
------------------

The block has 37 scan chains, ``scan_in[k]`` to ``scan_out[k]``. Every
flip-flop but the synchroniser stages and the spare flops is a scan
flip-flop, and each chain
holds one clock's flops, so no lock-up latch is needed. For shift, hold
``scan_en`` and ``scan_mode`` at 1 and run both clocks at up to 100 MHz.
``scan_mode`` also bypasses the reset synchronisers. Every scan output
leaves through an AND gate with ``scan_en``, so it is low in functional
mode.

========== ======== ======================================== ==================== ==============
chains     clock    content                                  flops                inverted
========== ======== ======================================== ==================== ==============
4i to 4i+3 ``clk``  lane i's chains 0 to 3 (i = 0 to 7)      961, 953, 947, 960   yes, yes, yes, no
32 to 35   ``clk``  the top's registers                      938, 939, 938, 939   no, yes, no, yes
36         ``pclk`` the top's ``pclk`` registers             89                   yes
========== ======== ======================================== ==================== ==============

The lengths and inversions come from the project's scan shift simulation
of the final netlists that both sign-offs of ``spare_cells`` read,
which shifted a pattern through all 37 chains of the top flat with
its lanes and passed (Project checks, Scan shift simulation). The ASAP7
scan flip-flop has only an inverted output, so a chain with an odd number
of flops and no inverter inverts.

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

Spare cells
-----------

Both levels carry spare cells for a change in the metal and via layers
alone: 10 groups in each lane (80 in the block) and 18 in the top, 15 cells
a group. A group has two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, a
``BUFx2``, an ``AOI22x1``, an ``OAI22x1``, an ``AO22x1`` (a 2:1 mux with
one of the inverters, since the kit has no mux cell), an ``XOR2x1``, two
``DFFHQNx1`` and its own ``TIEHIx1`` and ``TIELOx1``, all LVT. The inputs
of the ``NAND2x1`` and ``OAI22x1`` cells are on the group's tie-high net,
every other input, the flops' ``D`` and ``CLK`` included, on its tie-low
net, and the outputs are open.

In each lane the groups form a 2 x 5 grid between the microcode and stream
buffer columns. In the top, 13 lie along the spine, two in the channel
between lanes 1 and 2 up to the APB logic, and three where the channels
between lanes 5 and 6, lanes 2 and 3 and lanes 6 and 7 open onto the
spine. Every cell inside those regions was within 20 um of a group at
placement. ``doc/images/lane_spares.png`` and
``doc/images/cluster_spares.png`` mark them.

``slc_lane_spares.tsv`` and ``slc_cluster_spares.tsv`` in the hand-off list
every spare by instance, cell, group, lower-left corner in the level's own
coordinates (um), orientation, input nets and state (``dont_touch``,
``free`` or ``used``). They are written from the final database. In
release 1.2 four spares of the top's group 13 (``nand2x1_0``,
``aoi22x1_7``, ``invx1_4`` and ``ao22x1_9``) carry the ECO, and the top's
list marks them ``used``. The names follow ``spare_NN_CELL_I``, with
tie nets ``spare_NN_lo`` and ``spare_NN_hi``, so ``spare_*`` finds them in
the netlist, the DEF and the database. A lane's spares appear in the top
under the lane's instance, for example ``g_lane[2].u_lane/spare_04_xor2x1_10``,
at the lane's place and orientation.

For a metal-only change:

1. Synthesise the corrected RTL and find the gates that the change needs.
2. In the routed database, pick spares of the needed cells in the groups
   nearest the logic to be changed.
3. Disconnect each chosen input from its tie net and connect it, and the
   spare's output, to the design's nets. A spare flop takes ``CLK`` from
   the nearest leaf net of the clock tree, which changes that leaf's load,
   so the tree's skew must be checked again.
4. Destroy the wires of every touched net, route them incrementally, and
   keep the placement and the base layers unchanged.
5. Extract, time at every corner and mode, check the netlist against the
   corrected RTL, and run both sign-offs again.

The spares are dont-touch apart from the flops, which the tree builder
requires free. Take off the dont-touch of a spare before you connect it.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is the same cluster at a ``clk`` period of 0.833 ns at
SS, for the SoC's faster bin. Release 2.0 is a new set of masks at both
levels, built from the RTL of release 1.1, so its registers answer as
revision 0: ``ID`` reads 0x5C1A0008 and a write to ``LANE_STATUS`` or
``ID`` completes without ``apb_pslverr``. Release 2.1 is a metal-only ECO
of the 2.0 top on five spare cells that gives the answers of release 1.2
(revision 1: ``ID`` reads 0x5C1A0108 and the write is refused), with the
lanes of 2.0 unchanged (interface description, Revisions). Releases 1.2
and 2.1 drop into the same place and answer alike: you can swap one for
the other without moving anything or changing software.

These are the same as in the 1.0 GHz grade, and ``make grade-outline``
checks the first four against release 1.1's DEF and LEF of each level:

* the die (426.546 x 222.210 um) and the lane outline (96.930 x 96.930 um);
* every signal pin, with its layer, shape and position, and the LEF ports;
* the places of the eight lanes and of each lane's six SRAM macros;
* the power grid, the M9 straps and the pad array of Power;
* the routing layers, the ``pclk`` and scan clocks, the uncertainties and
  the port budgets at the cluster's edge;
* the function and cycle behaviour, with every hop at 4 cycles, and the
  registers of the matching release (2.0 as 1.1, 2.1 as 1.2);
* the 37 scan chains and the spare cell groups.

These differ:

============================== ======================= ===========================
figure                         1.0 GHz (release 1.2)   1.2 GHz (releases 2.0, 2.1)
============================== ======================= ===========================
``clk`` in ``func``            1.0 ns                  0.833 ns
crossing bound                 1.0 ns                  0.833 ns
SIMD rate, 8 lanes             7.98 G complex MACs/s   9.58 G complex MACs/s
stream rate a port             0.996 G samples/s       1.196 G samples/s
power                          313.1 mW                373.0 mW
static IR drop (limit 1.5%)    0.820%                  0.976%
setup WNS at SS                +134.2 ps               +36.4 ps
hold WNS at FF                 +14.1 ps                +13.5 ps
top ``clk`` mean arrival, SS   372.2 ps                371.8 ps
top ``clk`` mean arrival, FF   217.9 ps                219.4 ps
lane ``clk`` mean arrival, SS  195.7 ps                197.2 ps
============================== ======================= ===========================

The grade's own figures are from its whole sign-off ``grade_1200``, where
each lane draws 45.36 mW and each SRAM macro 3.0 mW; release 2.1's top
(``eco_2_1``) has the same figures. ``make handoff-grade`` writes the views
of release 2.1 to ``build/handoff_1200`` in the same form as ``make
handoff``: GDS, DEF, netlist, LEF, Liberty of both modes at each corner,
SPEF and SDC of each level, the spare lists and a manifest. The lane's
views must be the very files of the 2.0 hand-off (``runs/handoff_2_0.tsv``),
or the target stops. ``make handoff-grade GRADE_TOP_BUILD=cluster_1200
GRADE_RELEASE=2.0 GRADE_HANDOFF_BASE=`` gives the hand-off of 2.0.
Its SDC and Liberty carry the 0.833 ns clock; take the timing of the grade
only from its own views.

Release 3.0, the low-power version
----------------------------------

Release 3.0 is the 1.0 GHz grade with new masks at both levels and lower
power. It drops into the place of release 1.2: the die, every pin and LEF
port, the places of the lanes and macros (``make lp-outline`` against
release 1.1), the power grid, the M9 straps and the pad array of Power,
the routing layers, the clocks, uncertainties and port budgets, the 37
scan chains, the spare cell groups and the cycle behaviour are those of
1.2, and its registers answer as 1.2's (revision 1). Software and the
SoC's floorplan do not change. The lanes gate the clocks of their SRAM
banks and of the multiply-accumulate registers while these hold; the
gates pass every edge while ``scan_en`` is high.

What changes for the SoC is the power, and the drop with it. On the
bench workload at the typical corner:

====================================== ============== ============== ===========================
figure                                 release 1.2    release 3.0    run
====================================== ============== ============== ===========================
cluster, whole workload                313.1 mW       211.3 mW       ``spare_cells``, ``low_power``
cluster, streaming at full rate        337.1 mW       266.3 mW       ``power_window``
lane 0, whole workload                 38.08 mW       25.36 mW       ``spare_cells``, ``low_power``
lane 0, SIMD correlation               39.34 mW       30.68 mW       ``power_start``
lane 0, streaming at full rate         40.47 mW       31.65 mW       ``power_window``
top drop, whole workload, ``VDD``      0.820%         0.580%         ``spare_cells``, ``low_power``
top drop, streaming, ``VDD``/``VSS``   0.873%/0.860%  0.773%/0.685%  ``power_window``
lane drop, streaming                   0.187%         0.129%         ``power_window``
====================================== ============== ============== ===========================

Budget the SoC's supply for the active figures: the streaming window is
the highest of the workload for both releases, 266.3 mW a cluster for
3.0, with each lane at 31.65 mW; the whole-run figure averages reset,
loading, drains and stalled outputs. The window runs are record-only
power and drop checks of sign-off over 32,783 to 37,484 ns of the
workload (``signoff/records/*_stream.toml``, folders under
``build/power_window``), with each lane drawing its own window figure.
The drop at that power stays within the top's 1.5% and the lane's 0.5%,
and the drop figures hold for the pad array of Power only, as for 1.2.
All power figures count 2.5 mW for each SRAM macro on top of its view's
own power, and rest on the macros' typical-only views.

``make handoff-lp`` writes the views of release 3.0 to
``build/handoff_lp`` in the same form as ``make handoff``, after the
outline check; ``runs/handoff_3_0.tsv`` keeps its manifest. The lane's
views are new files, since its masks changed.

Release 4.0, the six-lane derivative
------------------------------------

Release 4.0 is a second product of the 1.0 GHz grade for SoCs that need
less SIMD width: release 3.0 with six lanes, a lane of a new shape and a
new top. It is not a drop-in for 1.2 or 3.0: the footprint, pin places,
pad array and scan width change. The port names, edges, clocks,
uncertainties, port budgets, layers, reset and crossing rules and the
register answers of revision 1 are those of release 3.0, and the lane
count reads 6 in ``ID`` (0x5C1A0106). The interface document gives the
six-lane answers (refused windows of lanes 6 and 7, their bits reading 0,
and the ``ROUTE`` numbering that one driver serves at either count).

============================== ==========================================
item                           release 4.0 (run ``six_lane``)
============================== ==========================================
die                            376.434 x 190.350 um, 71,654 um2, 1.98 to 1
lane outline                   116.370 x 81.000 um, two rows of three
lanes (north row R0, south MX) x = 2.160, 129.600, 257.472 um;
                               y = 107.190 (north), 2.160 (south) um
channels                       11.07 and 11.50 um, spine 24.03 um
streams                        ``s_axis*`` on the west edge, y = 90.0 to
                               99.4 um; ``m_axis*`` on the east edge,
                               y = 91.1 to 98.5 um
APB pins and ``irq``           north edge with ``pclk`` and ``presetn``,
                               x = 123.8 to 130.0 um
``clk``, ``rst_n``, scan       south edge, x = 246.4 to 257.9 um
scan                           29 chains, ``scan_in`` and ``scan_out``
                               29 bits: lane n's chains 4n to 4n+3, the
                               top's 24 to 27 on ``clk``, 28 on ``pclk``
============================== ==========================================

The pads follow the rules of Power, at the offset that the drop trial
chose for this die: 16 um pads on a 50 um pitch for each rail, the first
``VDD`` pad centred at (13, 18) um and the ``VSS`` rows 25 um north of
the ``VDD`` rows, first ``VSS`` pad at (13, 43) um (32 ``VDD`` pads with
228 feed points, 24 ``VSS`` pads with 162, ``make feed-points-cluster6``).
The drop figures hold for this array only: over release 1.1's sweep of 30
offsets the trial ranged from 0.70% to 1.63% on the worse rail (plan,
Six-lane derivative).

On the bench workload at the typical corner:

====================================== ============== ============== ===========================
figure                                 release 3.0    release 4.0    run
====================================== ============== ============== ===========================
cluster, whole workload                211.3 mW       162.7 mW       ``low_power``, ``six_lane``
cluster, streaming at full rate        266.3 mW       199.4 mW       ``power_window``, ``six_lane``
lane 0, whole workload                 25.36 mW       25.96 mW       ``low_power``, ``six_lane``
lane 0, SIMD correlation               30.68 mW       30.95 mW       ``power_start``, ``six_lane``
lane 0, streaming at full rate         31.65 mW       31.45 mW       ``power_window``, ``six_lane``
top drop, whole workload, VDD/VSS      0.580%/0.557%  0.706%/0.535%  ``low_power``, ``six_lane``
top drop, streaming, ``VDD``/``VSS``   0.773%/0.685%  0.992%/0.827%  ``power_window``, ``six_lane``
lane drop, whole workload              0.109%         0.164%         ``low_power``, ``six_lane``
lane drop, streaming                   0.129%         0.233%         ``power_window``, ``six_lane``
SIMD complex MACs a cycle              7.98           5.98           ``low_power``, ``six_lane``
stream samples a cycle at each port    0.996          0.996          ``low_power``, ``six_lane``
====================================== ============== ============== ===========================

Throughput scales with the lane count: six complex MACs a cycle in SIMD
(997 per 1,000 cycles a lane, as with eight), while each stream port
keeps a sample a cycle, every hop kind four cycles and the broadcast one
cycle at every lane. The windows of the six-lane workload are SIMD 4,544
to 17,681 ns and streaming 28,657 to 33,284 ns
(``signoff/records/lane6_*.toml``, ``cluster6_stream.toml``).

``make handoff-six`` writes the views of release 4.0 to
``build/handoff_six`` in the same form as ``make handoff``;
``runs/handoff_4_0.tsv`` keeps its manifest.

Releases 1.3, 2.2, 3.1 and 4.1, the sequencer ECO
--------------------------------------------------

Each of these releases is the release before it with the lane's sequencer
mended in the metal layers, so that a SIMD master issues an operation that
reads the kernel buffer in the cycle after a ``SWAP`` (interface
description, Pipeline and Revisions). Results are the same as before, and
a SIMD kernel whose next instruction after a ``SWAP`` reads the kernel
buffer gains up to 8 cycles at each ``SWAP``. The ports, pins, abstracts,
pads, constraints, scan chains and register answers are those of the
release that each replaces, so each drops into that release's place:

=========== ========= =================================== ================================
release     replaces  lane masks that change              spare cells used in each lane
=========== ========= =================================== ================================
1.3         1.2       M1, V1, M2, V2, M3                  a NOR2 and an inverter
2.2         2.1       M1, V1, M2, V2, M3                  a NOR2
3.1         3.0       M1, V1, M2, V2, M3, V3, M4          a NOR2 and an inverter
4.1         4.0       M1, V1, M2, V2, M3                  a NOR2 and an inverter
=========== ========= =================================== ================================

The lane's abstract has the same lines as before, in another order. Its
GDS, netlist, parasitics and timing views are new files. The top's own
placed and routed design, netlist and parasitics are the files of the
release that it replaces. Its GDS holds the new lane, and its timing
views are written again from the new lane's, so they are new files too.
In the SoC you replace both levels' GDS and timing views, and the
floorplan, pads and grid stay as they are. In 3.1 the lane's V3 and M4
change by one jog of 0.1 um and two vias, beside the sequencer's stall
gate (Implementation flow, Metal-only ECO of the lanes).

Every figure of the release that each replaces holds for it, within the
run's precision: the lanes' setup and hold margins, power and drop are
the same to 0.1 ps, 0.01 mW and 0.001% (run ``seq_eco``). The bench's
SIMD rate rises from 7,976.6 to 7,988.3 complex MACs per 1,000 cycles
with eight lanes, and from 5,982.5 to 5,991.2 with six, because the
correlation kernels read the kernel buffer right after their ``SWAP``.

``make handoff-seq-base``, ``handoff-seq-1200``, ``handoff-seq-lp`` and
``handoff-seq-six`` write the views of releases 1.3, 2.2, 3.1 and 4.1 to
``build/handoff_seq_base`` and the like, in the same form as ``make
handoff``, after the outline check against the base levels
(``make seq-outline``); ``runs/handoff_1_3.tsv``, ``handoff_2_2.tsv``,
``handoff_3_1.tsv`` and ``handoff_4_1.tsv`` keep their manifests.

Releases 1.4, 2.3, 3.2 and 4.2, the fill's held sample
------------------------------------------------------

Each of these releases is the release before it with new lane masks, so
that a fill buffer preloaded with an odd count keeps its last preloaded
sample when the fill goes on filling it (interface description, Stream
port and Revisions). The lane is laid out anew from the RTL of the release
before it with the stream port mended; the top's placed and routed design,
netlist and parasitics are those of the release before it, which are
those of releases 1.2, 2.1, 3.0 and 4.0. The ports, pins, abstracts,
pads, constraints, scan chains and register answers are those of the
release that each replaces, so each drops into that release's place:

=========== ========= ============================= ==========================================
release     replaces  lane                          top
=========== ========= ============================= ==========================================
1.4         1.3       new masks, outline and pins   release 1.2's design, new GDS and views
                      of 1.1
2.3         2.2       new masks, outline and pins   release 2.1's design, new GDS and views
                      of 1.1
3.2         3.1       new masks, outline and pins   release 3.0's design, new GDS and views
                      of 1.1
4.2         4.1       new masks, outline and pins   release 4.0's design, new GDS and views
                      of 4.0
=========== ========= ============================= ==========================================

The lane's abstract has the same statements as before, with the supply
pins listed after the signal pins. Its GDS, netlist, parasitics, timing
views and spare cell list are new files, and its spare cells stand in new
places. In the SoC you replace both levels' GDS and timing views, and the
floorplan, pads and grid stay as they are.

The figures of each release replaced hold for it except these (run
``fill_reload``; setup at SS, hold at FF):

======== =============== ============= ================ ============ ================
release  lane setup,     lane power,   top setup, hold  top power    top drop
         hold (ps)       drop                                        (``VDD``)
======== =============== ============= ================ ============ ================
1.4      +54.9, +12.0    38.07 mW,     +136.8, +14.1    313.07 mW    0.820%
                         0.186%
2.3      +75.1, +12.3    45.47 mW,     +36.4, +13.5     373.91 mW    0.979%
                         0.223%
3.2      +78.1, +12.6    25.37 mW,     +126.2, +12.2    211.41 mW    0.580%
                         0.121%
4.2      +49.4, +12.3    26.01 mW,     +149.8, +14.7    162.94 mW    0.706%
                         0.104%
======== =============== ============= ================ ============ ================

The lane's port timing and clock arrivals are those of a new layout, so
the top's timing views are new: balance your tree against them as for
the release replaced (Clocks). The SIMD and stream rates are those of
releases 1.3 to 4.1. A fill that goes on after a preload with an odd
count takes two more cycles once, for the reload.

``make handoff-fill-base``, ``handoff-fill-1200``, ``handoff-fill-lp`` and
``handoff-fill-six`` write the views of releases 1.4, 2.3, 3.2 and 4.2 to
``build/handoff_fill_base`` and the like, in the same form as ``make
handoff``, after the outline check against the base levels whose
abstracts and databases they keep (``make fill-outline``);
``runs/handoff_1_4.tsv``, ``handoff_2_3.tsv``, ``handoff_3_2.tsv`` and
``handoff_4_2.tsv`` keep their manifests.

Known limits
------------

* The static drop of the top holds only for the pad array of Power. Placed
  at any of 30 other offsets, the array gave up to 1.51% on ``VDD`` in the
  drop trial (``cluster_feed``), so the SoC must place the block with its
  pads at exactly that offset.
* The Liberty models and every macro path rest on the SRAM macros'
  typical-only view, derated by 10%, so they are estimates at the slow and
  fast corners. The GDS files have empty SRAM cells.
* The top's timing models leave out the crossing exceptions that end inside
  the block, which bound register-to-register paths only (Tools, Notes on
  the tools).
* The SDC's reference pins are chosen over the three corners in one
  session, while sign-off chooses one at each corner, so a port figure
  timed on these files can differ from sign-off's by the difference in
  arrival between the two pins.
* The sign-off bench sees the lanes only through the stream ports, so it
  checks the sum of a lane's two outer hops, not their split. The split is
  measured by the separate monitor build of ``make bench-lanes``, which
  CI runs on the base and 3.0 lists and sign-off does not (Verification
  plan, Hop latency).
* Release 1.0 (commit ``e083ab6``) is superseded, because it loses data
  in the two cases that release 1.1 fixes (Verification plan, Design
  cases fixed in the RTL).
* Lane control mutant 90 survives the lane's own sign-off. It is proved
  equivalent in the cluster by ``make formal-lane`` (Verification plan,
  Lane mutant 90 after the fix).
