Stream lane cluster
===================

The stream lane cluster is a stream and SIMD accelerator that sits between
a baseband SoC's digital front-end and its channel decoders, six copies to
a chip. It holds eight lane partitions around a shared top and runs at
1.0 GHz on ASAP7. Ports, registers and cycle timing are in the interface
description.

Function
--------

Each lane works in one of two ways. As a streaming stage it runs its own
microcode on the samples that reach it through the switch, and sends its
results on. As a member of a SIMD group it executes the decoded operations
of one master lane's sequencer, which the top broadcasts to every member
in the same cycle.

A lane partition (``slc_lane``) contains:

* a microcode sequencer with four hardware loop counters (256 x 64 microcode),
* a 16-entry complex register file (32 bits an entry, I and Q of 16 bits),
* a pipelined complex multiply-accumulate and ALU on 16-bit I/Q with four
  40-bit accumulators,
* a stream port with an address generator over two ping-pong stream
  buffers of 256 x 64, and a 32-beat output queue.

The top (``slc_cluster``) contains the 10-port stream switch (eight lanes
and two external streams, 34-bit beats, four register stages a hop), the
broadcast fan-out and group status, and the APB block that loads microcode
and routes and crosses every access from ``pclk`` to ``clk``.

Two 32-bit AXI4-Stream inputs come from the front-end on the west edge and
two 32-bit AXI4-Stream outputs go to the decoders on the east edge. In
SIMD mode the cluster completes eight complex multiply-accumulates per
cycle; in streaming mode each external port carries one complex sample per
cycle.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock ``clk``
     - 1.0 GHz at SS, 0.63 V, 100 C
   * - APB clock ``pclk``
     - 100 MHz, asynchronous to ``clk``
   * - scan shift
     - 100 MHz on both clocks
   * - setup uncertainty
     - 30 ps on ``clk``, 300 ps on ``pclk``
   * - hold uncertainty
     - 8 ps
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the SRAM macros
   * - stream ports
     - inputs 450 ps, outputs 500 ps after the mean clock arrival
   * - APB ports and ``irq``
     - 4 ns each way on ``pclk``
   * - lane ports
     - 500 ps each way on ``clk``
   * - threshold voltage
     - SLVT at most 25% of cells at each level, LVT free
   * - utilisation
     - lanes start at 52%
   * - channels between lanes
     - at most 12 um
   * - routing layers
     - lanes M1 to M5; top signals to M7; M8 and M9 for power
   * - static IR drop
     - 2% per rail in all: 0.5% inside a lane and 1.5% in the top
   * - SRAM power
     - 2.5 mW per macro at 1.0 GHz
   * - switch hop latency
     - equal for every hop kind, at most 6 cycles (4 as built)
   * - SIMD rate
     - at least 990 complex MACs per 1,000 cycles per lane
   * - stream rate
     - at least 990 samples per 1,000 cycles on each external port

Technology change
-----------------

The memory release withdraws the 256 x 64 single-port macro. Each lane
memory is rebanked onto two macros of the release behind its original
interface, and the read latency is unchanged. The memory map gives the
split and the address and bit mapping of
each memory.

Size
----

The specification estimates about 24,000 placed cells a lane and about
17,000 in the top (Function), about 209,000 in all at eight lanes. The
measured counts below are from the build of commit ``b2d14cc``, which has
the RTL and flow of the head of main and on which run ``spare_cells`` ran
the whole sign-off of each level with ``--record``. A placed cell is
counted as the target check counts it: every standard cell of the routed
level, tie cells and buffers included, but no filler, decap or tap cell,
and neither the SRAM macros nor the lanes in the top. ``make cell-counts`` prints these tables from
``build/``, and ``make cell-counts BUILD=folder`` from another build.

The placed counts include the spare cells, 150 a lane and 270 in the top,
without which a lane places 16,947 cells, the top 27,001 and the cluster
162,577 at eight lanes.

.. list-table::
   :header-rows: 1

   * - level
     - specification
     - synthesised
     - placed
   * - lane
     - about 24,000
     - 14,084
     - 17,097
   * - top
     - about 17,000
     - 14,863
     - 27,271
   * - eight lanes and the top
     - about 209,000
     - 127,535
     - 164,047

Release 1.0 placed 17,019 cells a lane, 28,063 in the top and 164,215 in
all, and run ``lane_access_fix`` placed 16,988, 27,015 and 162,919 before
spare cells.

Cells by unit
^^^^^^^^^^^^^

Registers, clock gates and macros keep their hierarchical names through
synthesis, so they are counted by name. Every other cell of the flat
netlist is counted with the unit whose registers or macro inputs it feeds,
nearest first. A cell that drives only ports or lane pins, such as the
inverter behind a flip-flop's QN output, goes to the unit that drives it.
The register file's two read multiplexers, about 550 cells, feed the
operand registers of the issue stages and are counted there. The placed
column holds the cells of synthesis that remain in the routed level, under
their own names but often resized.

.. list-table:: Lane
   :header-rows: 1

   * - unit
     - flip-flops
     - clock gates
     - synthesised
     - placed
     - placed area (um2)
   * - sequencer
     - 281
     - 0
     - 1,240
     - 1,234
     - 191.4
   * - lane registers
     - 194
     - 0
     - 870
     - 867
     - 139.2
   * - microcode wrapper
     - 0
     - 0
     - 176
     - 176
     - 16.1
   * - register file
     - 512
     - 16
     - 884
     - 868
     - 228.2
   * - complex MAC and ALU
     - 1,304
     - 0
     - 6,723
     - 6,711
     - 1,091.5
   * - stream buffer wrappers
     - 2
     - 0
     - 265
     - 263
     - 29.2
   * - output queue
     - 1,116
     - 30
     - 2,000
     - 1,998
     - 516.1
   * - stream port (skid buffer, address generator, fill and kernel control)
     - 175
     - 0
     - 756
     - 753
     - 120.5
   * - issue and operand stages
     - 237
     - 0
     - 1,170
     - 1,164
     - 192.8
   * - lane logic
     - 3,821
     - 46
     - 14,084
     - 14,034
     - 2,525.1

.. list-table:: Top
   :header-rows: 1

   * - unit
     - flip-flops
     - clock gates
     - synthesised
     - placed
     - placed area (um2)
   * - switch ingress and crossbar input stages
     - 1,428
     - 0
     - 4,719
     - 4,687
     - 845.2
   * - switch crossbar output and egress stages
     - 1,560
     - 0
     - 7,427
     - 6,740
     - 1,199.4
   * - broadcast fan-out
     - 443
     - 0
     - 720
     - 694
     - 189.4
   * - APB slave
     - 92
     - 0
     - 336
     - 334
     - 52.2
   * - configuration bus and top registers
     - 296
     - 0
     - 1,584
     - 1,523
     - 202.9
   * - reset control
     - 38
     - 0
     - 77
     - 77
     - 16.4
   * - top logic
     - 3,857
     - 0
     - 14,863
     - 14,055
     - 2,505.6

Cells that the layout adds
^^^^^^^^^^^^^^^^^^^^^^^^^^

The layout flow names the cells that it adds by the step that adds them,
so the placed cells split by origin as follows.

.. list-table::
   :header-rows: 1

   * - origin
     - lane
     - top
   * - logic of synthesis
     - 14,034
     - 14,055
   * - logic rebuilt by timing repair
     - 17
     - 459
   * - tie cells split per load
     - 154
     - 26
   * - port buffers
     - 268
     - 159
   * - scan output buffers and gates
     - 0
     - 74
   * - clock tree buffers
     - 319
     - 215
   * - buffers of timing-driven placement
     - 730
     - 2,914
   * - slew and wire-length repair buffers
     - 0
     - 6,739
   * - hold buffers
     - 1,425
     - 2,360
   * - spare cells
     - 150
     - 270
   * - placed cells
     - 17,097
     - 27,271
   * - placed cell area (um2)
     - 2,817.9
     - 3,650.1
   * - decap and filler, not counted
     - 24,294
     - 60,420
   * - taps, not counted
     - 1,073
     - 5,182
   * - macros and blocks, not counted
     - 6 SRAM macros
     - 8 lanes

Differences from the estimate
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The specification gives no estimate by unit, so each level is compared as
a whole. Both levels hold every unit that the specification lists, and no
cell was added to reach an estimate.

A lane places 17,097 cells, 29% fewer than the estimate, but its cell area
is the planned one. The architecture plan (Floorplan) sizes a lane with
about 2,900 um2 of cells, and the routed lane has 2,818 um2. Its average
placed cell is therefore 0.165 um2, not the 0.121 um2 that the two
estimates imply together. This follows from what the lane contains:

* Its state is held in 3,821 scan flip-flops, 22% of its cells and half its
  cell area, because an ASAP7 ``SDFHx1`` takes 0.36 um2, about eight
  inverters.
* The register file and the output queue write through clock gates, so a
  stored bit needs no hold multiplexer. Besides its read multiplexers, the
  register file has 356 logic cells for its 512 flip-flops, and the queue
  854 for its 1,116.
* The four 16 x 16 multipliers of the MAC compress their partial products
  in 1,257 full-adder cells (``FAx1``), each a single cell. Selects map
  onto ASAP7's AND-OR cells, and ``AO32x1`` alone is 1,704 cells of the
  lane's synthesis.
* The three memories are six SRAM macros, and their wrappers add 441
  cells.

The layout adds 3,063 cells to the lane, 18% of what it places, 150 of
them spares. Of its 1,425 hold buffers, 560 lie on paths into the SRAM
macros' address, write-data and enable inputs, which have a 50 ps hold time
before the 10% derate, and 182 on scan hops.

The top places 27,271 cells, 60% more than the estimate, although its
synthesised logic of 14,863 cells is 13% below it. The difference is the
buffering that the layout adds. Besides the 270 spare cells, the layout
adds 12,946 cells to the top, 47% of what it places.
The top's logic lies in the spine of a die 426.5 um wide, and its nets reach
2,176 lane pins (272 a lane) and cross the lanes on M6 and M7. After global
routing, repair found 4,948 nets into or over the lanes whose edges had to
be made sharper and 917 long wires, and it inserted 6,569 buffers on 5,443
nets. Timing-driven global placement had already kept 2,914 buffers for
slew, load and fan-out. Of the 2,360 hold buffers, 1,362 are on scan hops,
which the top repairs to its full 16 ps hold margin. Timing repair rebuilt
431 cones of logic, so 808 cells of synthesis, 687 of them in the switch's
egress stages, are replaced by 459 rebuilt cells.

At eight lanes the cluster places 164,047 cells, 22% fewer than the
estimate of 209,000, because the eight lanes' 55,224 cells below their
estimate outweigh the top's 10,271 above its own.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - APB
     - ``pclk``
     - 10 ns, asynchronous
     - 10 ns

The functional mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0, and
the shift mode ``shift`` holds both at 1. Every functional register has a
synchronous reset, because ASAP7's scan flip-flops have no reset pin.
``rst_n`` and ``presetn`` are synchronised in the top, asserted at once and
released on their own clock. ``scan_mode`` bypasses the synchronisers.

Clock-domain crossings
^^^^^^^^^^^^^^^^^^^^^^

Only the APB block crosses between ``pclk`` and ``clk``. Address, data and
the write flag are held in ``pclk`` registers while a request toggle passes
a two-stage synchroniser into ``clk``; read data and the error flag are
held in ``clk`` registers while an acknowledge toggle passes back. Each
held bus is read only when the synchronised toggle says that it is
stable, so it is a qualified crossing. The interrupt and the core-ready
flag pass two-stage synchronisers into ``pclk``. Each crossing path is
bounded to one core period by ``set_max_delay`` so that the held data
arrives before the toggle that qualifies it.

Floorplan
---------

The die is about twice as wide as it is tall. Lanes 0 to 3 form the north
row in orientation R0 with their pins on their south edge, and lanes 4 to
7 form the south row in orientation MX with their pins on their north
edge. The spine between the rows holds the switch's ingress and egress
stages next to each lane's pins, the crossbar at the centre, the
broadcast stages, the APB block and the configuration bus.

::

                  north: APB pins, down the channel between lanes 1 and 2
   +---------+---------+----+---------+---------+
   | lane 0  | lane 1  | ch | lane 2  | lane 3  |   R0, pins on the south edge
   +---------+---------+----+---------+---------+
 W | s_axis in   ingress and egress stages, crossbar at the centre,  m_axis | E
   |             broadcast stages, APB block and configuration bus          |
   +---------+---------+----+---------+---------+
   | lane 4  | lane 5  | ch | lane 6  | lane 7  |   MX, pins on the north edge
   +---------+---------+----+---------+---------+
                  south: clk, rst_n and scan pins, below lanes 5 and 6

Inside a lane the four stream-buffer banks stack along the east edge and
set its height (4 x 21.6 um). The two microcode banks stack along the west
edge, mirrored so that their pins face the logic. The sequencer sits next
to the microcode, the stream port next to the stream buffers, the MAC and
register file between them, and the port logic along the south edge. The
outline is computed by the floorplan script from the synthesised cell area
so that the lane starts at 52% utilisation. The figures of each run are in
the run table (Layout runs).

The spine is sized by the routing that crosses its centre: ten switch
buses of 34 bits each way and the broadcast trees, on M2 to M7, with M6 and
M7 over the lanes as overflow. Every register stage of the top is placed so
that no wire between two stages is longer than about 250 um.

Power grid and IR drop
----------------------

A lane uses M1 to M5. Its grid is M1 and M2 rails with straps up to M5, and
its supply pins are the M5 straps. The top routes signals up to M7 and its
supplies on an M8 and M9 mesh, with via stacks down to every lane M5 strap
that the mesh crosses and to the spine's rails. The top is fed as the SoC
feeds it: from 16 um pads on a 50 um pitch for each rail, with both rails
sharing each row of pads and alternating along it 25 um apart. The first
``VDD`` pad is centred at (13, 8) um and the first ``VSS`` pad at (38, 8) um
from the die's south-west corner, and every feed point lies on the M9
straps under a pad. The drop depends on where the pads fall, so the SoC
must place the block at this offset (run ``cluster_feed``).

The 2% static drop is shared as 0.5% inside a lane and 1.5% in the top,
because the two add. The signed-off layouts drop 0.185% in the lane
(``lane_signoff_2``) and 0.819% in the top (``cluster_signoff``), at most
1.00% on each rail together. Each SRAM macro is taken to draw 2.5 mW at 1.0 GHz. A
first estimate of the cluster's power is 8 x (15 mW of SRAM and about 25
mW of logic) plus 30 mW for the top, about 350 mW, or about 4 W/mm2 over
the lanes. The M8 and M9 mesh must therefore carry about 2.5 times the
conductance of a stock ASAP7 grid.

Scan
----

Every flip-flop except the synchroniser stages is a scan flip-flop (ASAP7
``SDFH``, whose output is QN, so the chains invert). Each chain holds one
clock domain, so no lock-up latch is needed. A lane has four chains. The
top brings them out as cluster chains and adds four ``clk`` chains and one
``pclk`` chain, 37 in all at eight lanes. Clock gates are ICG cells behind
a wrapper, with their test enable on ``scan_en``. Scan flip-flops are
swapped in and stitched in the layout flow; the scan ports
exist in the RTL with their outputs tied low.

Timing budgets
--------------

Port delays count from the mean clock arrival at the port registers. Every
output leaves a flip-flop, and every input reaches its register through at
most a skid buffer's entry select, except a ready input, which enters the
enable logic of the stage that it stops through a few gates. A lane's
ports have 500 ps each way, half the period.

The critical paths inside a lane are the sequencer's next-PC logic into
the microcode address (50 ps setup at the macro, with its 10% derate), the
40-bit accumulate loop and the register-file read. The top's clock tree
balances its own registers against the lanes' clock pins plus the lanes'
insertion delay from their timing views; flat timing across both levels is
checked by a script of the project.

Verification
------------

The reference model and the self-checking cluster testbench are written
from this specification and the interface description. The model uses the
original 256 x 64 memories. The testbench prints these figures, each from
one run:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - bound
   * - ``lanes``
     - lanes in the design
     - 6 to 8
   * - ``simd_cmacs_per_kcycle``
     - complex MACs completed per 1,000 cycles over all lanes, on a
       compute-bound SIMD correlation with its operands in the stream
       buffers and register file
     - at least 990 per lane
   * - ``stream_samples_per_kcycle``
     - the smallest rate over the four external ports, lanes chained in
       streaming mode, frames of 256 samples or more
     - at least 990
   * - ``hop_latency_max_cycles``, ``hop_latency_min_cycles``
     - over west to lane, lane to lane, lane to east and west to east
     - max at most 6, max equal to min
   * - ``broadcast_skew_cycles``
     - largest difference between lanes in the cycle an operation executes
     - 0

The switch's flow control is model-checked in Murphi (``make model``,
outside CI), and Switch flow-control models says what they cover.

RTL freeze
----------

The RTL is frozen at commit ``3f6feb3``. A later RTL change needs a reason
from a report, a review or a failing test, and is recorded in ``runs/``.
Coverage of lines and branches is part of CI from the freeze on.

1.2 GHz grade
-------------

The 1.2 GHz grade is the same cluster at a core period of 0.833 ns at SS,
0.63 V and 100 C, for the SoC's faster bin. Function, cycle behaviour,
outline, pin positions, the APB and scan clocks, uncertainties, the
cluster's port budgets and the IR-drop shares are those of the 1.0 GHz
grade, so either grade drops into the same place and runs the same
software. At eight lanes it completes 9.57 G complex MACs a second in SIMD
mode (7,976.6 per 1,000 cycles) and carries 1.196 G samples a second on
each stream port (996 per 1,000 cycles).

The routed databases of release 1.1 were timed at 0.833 ns before any
change (``runs/grade_1200_start.rst``, run ``grade_start``). The lane
failed by 126.8 ps on 479 endpoints, the top by 30.6 ps on 15, every one in
the functional mode, and hold at FF stayed at +6.8 ps (lane) and +14.7 ps
(top). The table gives each failing kind of path, its cause and the change
made for it.

.. list-table::
   :header-rows: 1

   * - path
     - slack at 0.833 ns
     - cause
     - change
   * - multiply-accumulate: ALU add into ``m2_sums``, product add into
       ``ac_product_i/q``, accumulate loop, rounding into ``wb_doubled_i/q``
     - -126.8, -122.2, -28.7, -77.7 ps
     - each carry-propagate add is a ripple of ``FAx1`` cells (33 carries in
       the product add), which SLVT alone leaves 110.9 ps short
     - Kogge-Stone parallel-prefix adders (``slc_dp_prefix_add``) in the
       grade's ``slc_cmac``, ``slc_dp_acc_add`` and ``slc_dp_round``, with
       the same registers, proved equal to the base units
   * - stream buffer writes and the output queue's head (``u_dp.u_sport``)
     - -88.4 ps
     - logic depth and the wires to the banks' west pins
     - synthesis and repair at 0.833 ns, with SLVT where the slack needs
       it (the SLVT trial alone reaches +8.0 ps)
   * - sequencer loop counters and the microcode address through the bank
       select (``u_seq``, ``u_ucode``)
     - -81.5, -22.0 ps
     - decrement and compare behind the decode; the bank select in the
       address path
     - synthesis and repair at 0.833 ns (the trial leaves -6.2 ps, which
       synthesis at the new period restructures)
   * - register-file read into the issue stage (``u_dp.u_rf``)
     - +10.4 ps
     - not failing
     - none
   * - top: egress skid buffers behind ``m_axis*_tready``
     - -30.6 ps
     - the ready enable fans out to 34 data bits through three buffers,
       and the east egress is clocked 50 ps before the mean arrival
     - synthesis and repair at 0.833 ns; the switch hops (+23.3 ps) and the
       west-to-east pass-through keep their four register stages

No change adds a register stage, so every hop stays four cycles and the
bench and model run unchanged with ``+period_ns=0.833``.

A lane's ports keep half the period each way, 416 ps, as the 1.0 GHz
grade gives 500 of its 1,000 ps. The cluster's ports keep the SoC's
budgets of 450 ps in and 500 ps out on the streams and 4 ns on APB, and the
crossings are bounded by one core period, 0.833 ns.

The floorplan, power grid and clock structure are those of release 1.1,
because no report of the grade calls for a change. The lane's core keeps
1.1's 1,755 sites across, and the pins of both levels are placed from
1.1's final DEF, since the pin placer would move them with the netlist.
The clock trees keep 1.1's targets: LVT buffers, a bound of 40 ps of skew
(4.8% of the period), wires estimated on M5 in the lane and M7 in the top;
the lane's tree had 26 ps of skew and about 190 ps of insertion delay.

SLVT is used only where a path needs it, within the specification's cap of
25% of the cells of each level. The SLVT trial swapped 1,625 cells of the
lane, about 4% of its logic, and 44 of the top. With the adders
parallel-prefix, the grade's synthesis and repair put 0.38% of the lane's
logic cells and 5.81% of the top's in SLVT (run ``grade_1200``).

Power scales with the clock. The 1.0 GHz lane drew 38.05 mW and the top
313 mW, so the grade is expected near 46 mW a lane and 375 mW in all, with
the macros at 3.0 mW each. IR drop scales with it, from 0.235% to about
0.28% in the lane (limit 0.5%) and from 0.82% to about 1.0% at the top
(limit 1.5%). The grade's sign-off measured 45.36 mW a lane, 373.0 mW in
all, and 0.223% and 0.976% of drop (run ``grade_1200``).

Low-power release
-----------------

Release 3.0 is the 1.0 GHz grade at lower power: the same outline, pins,
ports, port budgets, constraints and cycle behaviour as release 1.2, with
its register answers, so that it takes 1.2's place. Its levels are
``lane_lp`` and ``cluster_lp``. The specification's goals are 35.7 mW a
lane and 293.8 mW for the cluster on the workload run at the typical
corner, a tenth off the 23.08 mW a lane and 193.11 mW in all that release
1.1 draws beside the macros' assumed 2.5 mW each.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

The lane's figure of release 1.1, 38.08 mW (run ``lane`` of release 1.1,
instance ``g_lane[0]``), splits as follows.

.. list-table::
   :header-rows: 1

   * - part
     - mW
     - what sets it
   * - macros, assumed
     - 15.00
     - 2.5 mW for each of the six banks, added by the measurement
   * - macros, their own views
     - 16.93
     - 2.69 pJ on every clock edge at each bank's clock pin, enabled or
       not (16.14 mW), and 0.13 mW of leakage each
   * - standard cells
     - 6.15
     - flip-flops 3.29, clock tree 1.53, combinational logic 1.32
   * - of the cells, hold buffers
     - 0.08
     - 1,425 cells, nearly all leakage and one toggle in a few cycles
   * - of the cells, leakage
     - 0.03
     - LVT at the typical corner

So the "logic" of 23.08 mW is mostly the banks' own clock energy, which
they draw in every cycle though their chip enables are high in 13.3%
(stream buffer 0), 17.5% (stream buffer 1) and 66.2% (microcode) of the
workload's cycles. Of the cells, the CMAC's 1,304 flip-flops draw 1.91 mW,
all clocked in every cycle, while an operation is in the pipeline in about
a quarter of them.

Levers
^^^^^^

Each lever is taken or left on the figures above; the expected savings
come from release 1.1's run, before any change.

.. list-table::
   :header-rows: 1

   * - lever
     - expected saving, mW a lane
     - decision
   * - a clock gate ahead of each stream buffer bank and the microcode
       banks, enabled by the bank's chip enable, through the project's
       gate wrapper with its scan test enable
     - 10.9 (2.69 mW a bank times the share of cycles without enable)
     - taken
   * - clock gates on the CMAC's register groups: products and sums load
       only for the operations that read them, M3, AC and WB only while
       an operation is in flight or just left, each accumulator only when
       written or reset (its gate opens while the synchronous reset is
       active)
     - 1.3 to 1.5 (three quarters of the CMAC's flip-flop and leaf power)
     - taken
   * - operand isolation of the multipliers and adders while no operation
       is valid
     - under 0.2 (the M1 operand registers of the datapath, 87 flip-flops,
       then the adders' and multipliers' inputs stay still)
     - taken as a gate on the operand registers, which needs no gate in
       the multiplier path; AND gates at the multiplier inputs would lengthen
       the lane's worst path for the rows that ALU operations already leave
       unread
   * - hold buffers: the repair margin and the skew behind it
     - at most 0.08
     - left: the margin stays at 21 ps (14 ps on scan hops). Sign-off
       reads fast-corner hold up to 4 ps below the repair margin, and the
       margin keeps at least 10 ps at sign-off for the 4 to 6 ps that flat
       timing may take off inside the lane. A bank behind its own gate is
       clocked one gate later than before, which gives its inputs hold
       slack
   * - downsizing and threshold voltage by setup slack
     - at most 0.03 (the cells' leakage at the typical corner)
     - left
   * - shorter clock tree, gates placed by their sinks, less wire on busy
       nets
     - part of the gating lever: leaves below a closed gate stop with it
     - the tree builder places each gate among its sinks; no other change

With the two gating levers the lane is expected near 25.8 mW and the
cluster near 215 mW (the top's own 8.47 mW and eight lanes). The top's own
logic is left as in release 1.2: it is 2.7% of the cluster's figure.

The gates change no output in any cycle. A bank is clocked in every cycle
in which its chip enable is high, which are the only cycles in which it
does anything that a later read uses. A pipeline group loads in every
cycle in which a later stage reads it; in the others it holds a value that
no later stage reads, or the one that it would load again. Every new gate
passes every edge while ``scan_en`` is high, so the 37 chains shift as
before.

Six-lane derivative
-------------------

Release 4.0 is a second product of the 1.0 GHz grade for SoCs that need
less SIMD width: release 3.0's RTL built with ``N_LANES`` = 6, a lane laid
out again on a new outline, and a top about twice as wide as tall. Its
levels are ``lane6`` and ``cluster6``. Throughput scales with the lane
count, six complex MACs a cycle in SIMD. The clocks, port names, edges and
budgets, the stream rate of each external port, the hop latency, the
broadcast skew, the SLVT share, the layers and the IR-drop shares are those
of the eight-lane cluster. The specification's goals are a lane of at most
9,600 um2 and 27.0 mW, and a top of at most 74,000 um2 and 170.0 mW on the
workload run at the typical corner.

The six-lane list is release 3.0's patched list with one more patch, which
sets the default of ``N_LANES`` in ``slc_cluster`` to 6. It is applied to
a copy, and synthesis, equivalence, structure, crossings, the bench and
gate-level simulation of both levels read the copy, because the bench
overrides no parameter. The parameterised RTL already refuses the windows
of absent lanes, reads their bits as 0 and translates the route numbers, so
no RTL file changes and the eight-lane netlists stay as they are.

Lane outline
^^^^^^^^^^^^

Six lanes of release 3.0's outline (96.9 x 96.9 um) cannot make a die near
2 to 1. Two rows of three give about 320 x 222 um (1.44 to 1), and one row
of six about 650 x 130 um (5 to 1). The lane therefore keeps its area and
changes its shape. The floorplan script counts each flip-flop at the size
of its scan twin and sizes the core for 52% utilisation, 1.45 times as wide
as tall:

============================== ==================================
quantity                       value
============================== ==================================
standard cells, scan size      2,533.6 um2
macros (2 + 4 banks)           2,146.8 um2
core at 52%                    9,004.3 um2, 114.21 x 78.84 um
die, 1.08 um margin            116.37 x 81.00 um, 9,426 um2
============================== ==================================

The die is 174 um2 inside the goal of 9,600 um2.

Lane floorplan
^^^^^^^^^^^^^^

At 78.8 um the core can hold neither the four stream-buffer banks (4 x
21.6 um) nor the two microcode banks (2 x 42.0 um) in one column, so each
memory becomes a pair of columns facing a gap of logic, along the north
edge, away from the pins:

* The two microcode banks (8.36 x 42.0 um) stand side by side in the
  north-west corner with a 10 um gap between them. The west bank is
  mirrored, so the pins of both face the gap, which is left for the
  sequencer's fetch logic.
* The four stream-buffer banks (16.72 x 21.6 um) stand in two stacks of two
  in the north-east corner with a 12 um gap between the stacks. The west
  stack is mirrored, so the pins of all four face the gap, where the
  stream port's buffer logic sits, straight above the switch pins.
* The CMAC and register file take the 42 um between the two memories and
  spread into the band of about 35 um below them, which also holds the
  port logic along the pin edge.

Macros keep R0 or MY. A 90-degree turn would put their M4 pins across the
kit's M4 direction. Every pin lies on the south edge, which faces the
spine in the top's north row and, mirrored, in its south row. From east to
west, each group of pins gets a stretch of the edge in proportion to its
size, in the order of the data flow: the switch ports under the stream
buffer's gap, then broadcast, group, configuration, run control and scan,
with the clock in the middle. ``flow/lane6/floorplan.tcl`` finds the banks
by their masters and the pins by their names.

Spare cells keep release 1.1's group and mix. Eleven groups spread over
the new outline: five along the band below the memories, four in the
middle, and one in each memory's gap, because the gaps lie more than the
20 um reach from the middle's groups.

Top floorplan
^^^^^^^^^^^^^

::

                 north: APB pins, down the channel between lanes 0 and 1
   +-----------+----+-----------+----+-----------+
   |  lane 0   | ch |  lane 1   | ch |  lane 2   |   R0, pins on the south edge
   +-----------+----+-----------+----+-----------+
 W | s_axis in   ingress and egress stages, crossbar,     m_axis out | E
   |             broadcast stages, APB block                         |
   +-----------+----+-----------+----+-----------+
   |  lane 3   | ch |  lane 4   | ch |  lane 5   |   MX, pins on the north edge
   +-----------+----+-----------+----+-----------+
                 south: clk, rst_n and scan pins, below lanes 4 and 5

The top is release 1.1's floorplan script with three lane columns. The
spine stays 24 um, since eight switch ports instead of ten leave about 800
wires across its centre against the 1,280 tracks that release 1.1 counted
there. The channels come out at 11.07 and 11.50 um, as the lanes sit on
the M5 pitch.

============================== ==================================
quantity                       value
============================== ==================================
die                            376.43 x 190.35 um, 71,654 um2
aspect ratio                   1.98 to 1
channels                       11.07 and 11.50 um
spine                          24.03 um
============================== ==================================

The streams enter on the west edge and leave on the east edge beside the
spine, as before. The APB pins sit on the north edge at the mouth of the
channel between lanes 0 and 1, and reach the APB block in the spine down
that channel on M4 to M7. The clock, resets and scan pins sit on the south
edge below the channel between lanes 4 and 5, so that the two channels
share the wires that cross the lane rows. The lanes use M1 to M5, and the
top routes over them on M6 and M7.

The die is 51 um narrower than the eight-lane one, so the hop stages of
release 3.0 keep every wire between two register stages well under 250 um
(``make six-wires``), every hop kind stays four cycles and the broadcast
reaches every lane in the same cycle. No register stage is added or
removed.

Power grid and feed
^^^^^^^^^^^^^^^^^^^

The grid follows the eight-lane rules: M1 and M2 rails, M5 straps between
the lanes, and an M8 and M9 mesh with via stacks onto every lane M5 strap
that it crosses, a band of narrow M8 straps on the middle of each lane row
and wide M8 straps between. The SoC feeds the top from 16 um pads on a
50 um pitch for each rail. The offset of the pad array was chosen again for
this die by the static drop trial over release 1.1's sweep of 30 offsets
(first ``VDD`` pad at x = 13 or 28 um and y = 8 to 48 um, the rails sharing
rows, alternating by rows or interleaved both ways), with each lane drawing
25.4 mW (``make ir-sweep-cluster6``):

.. list-table::
   :header-rows: 1

   * - pad array
     - ``VDD``
     - ``VSS``
   * - first ``VDD`` pad at (13, 18) um, ``VSS`` rows 25 um north (chosen)
     - 0.57%
     - 0.70%
   * - first ``VDD`` pad at (13, 8) um, rails sharing rows (release 1.1's
       offset)
     - 0.58%
     - 0.88%
   * - worst of the sweep: (28, 28) um, rails interleaved both ways
     - 1.33%
     - 1.63%

At the chosen offset the ``VSS`` pad rows lie 0.3 and 4.7 um from the
middles of the two lane rows. Every offset with the first pad at x = 28 um
drops 1.24 to 1.63% on its worse rail, so the SoC must place the block at
the chosen offset. The shares stay 0.5% in the lane and 1.5% in the top.

Estimates
^^^^^^^^^

=================================== ============== =====================
quantity                            estimate       goal
=================================== ============== =====================
lane power, workload at TT          about 25.4 mW  27.0 mW
cluster power                       about 160 mW   170.0 mW
top cells at synthesis              11,358         at most 27,000
lane die                            9,426 um2      at most 9,600 um2
top die                             71,654 um2     at most 74,000 um2
=================================== ============== =====================

The lane runs release 3.0's RTL on the same workload, so its power should
stay near release 3.0's 25.36 mW, with somewhat more wire on the outline's
longer runs. The cluster is six lanes and the top's own cells, about
8.4 mW in release 3.0 with a ten-port switch and somewhat less with eight
ports.
