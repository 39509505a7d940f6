Project checks
==============

The sign-off command judges each level on its own: function, equivalence,
crossings, timing, layout and the decks. Eight checks of the project cover
what it leaves out. The scan shift simulation pushes a pattern through every
chain of each level's netlist. The four-state reset simulation holds every
control output of the RTL to a known value after reset. Flat timing times
the top with all eight lanes as their own netlists and parasitics. The
target check measures the floorplan targets that sign-off does not. The
read level check counts the gates between each SRAM macro of the lane and
the register that takes its word, and the SLVT check measures the share of
SLVT cells in each routed netlist. The memory map check holds the lane's
netlist to the table of its macros in the memory map, as that page
describes.

The checks read what the flow last wrote and never start it, so you can run
them beside a layout run. A check whose input is missing fails; none is
skipped. The tools that run each check are listed in Tools.

Running the checks
------------------

``scripts/checks.mk`` holds the targets. Results and logs go to
``build/checks`` (``CHECKS_DIR``), and the router's runs take four threads
(``CHECK_THREADS``).

====================== ================================================= ========
target                 what it runs                                      time
====================== ================================================= ========
``scan-sim-lane``      chains of the lane, traced and simulated          5 s
``scan-sim-cluster``   chains of the top, simulated flat with the lanes  10 s
``xprop``              reset of the cluster and of one lane, in RTL      1 s
``flat-timing``        top and lanes flat, two modes at two corners      30 s
``targets``            target table of both levels                       5 s
``read-levels``        gate levels behind the lane's six SRAM macros     8 s
``slvt-share``         SLVT share of the lane and of the top             4 s
``check-cases``        planted netlists of the two checks above          25 s
``memory-map``         the memory map against the lane's netlist         3 s
``checks``             all of the above
``checks-eco``         all of the above on the top of release 1.2
``checks-grade``       all of the above on the 1.2 GHz grade
``checks-eco-1200``    all of the above on the top of release 2.1
``checks-lp``          all of the above on both levels of release 3.0
``lp-outline``         die, pins, LEF ports and block places of 3.0       2 s
                       against release 1.1
``checks-six``         all of the above on both levels of release 4.0
``six-wires``          longest routed signal wire of the six-lane top,   5 s
                       at most 250 um (``SIX_WIRE_LIMIT``)
``six-gates``          the routed lane of 4.0 beside the base lane,
                       2 M cycles
``ir-sweep-cluster6``  static drop trial of the six-lane top's grid at   15 s
                       30 pad offsets (``-j 4``)
``checks-seq-base``    all of the above on both levels of release 1.3;
                       ``-1200``, ``-lp`` and ``-six`` on those of 2.2,
                       3.1 and 4.1, ``checks-seq`` on all four (with
                       ``SEQ_ECO=1``)
``seq-outline``        die, pins, LEF ports and block places of every     5 s
                       level of 1.3 to 4.1 against its base level (with
                       ``SEQ_ECO=1``)
``checks-fill-base``   all of the above on both levels of release 1.4;
                       ``-1200``, ``-lp`` and ``-six`` on those of 2.3,
                       3.2 and 4.2, ``checks-fill`` on all four
``fill-outline``       die, pins, LEF ports and block places of every     5 s
                       level of 1.4 to 4.2 against the base level whose
                       abstract or database it keeps, each lane's
                       abstract statement for statement, each top's
                       files byte for byte
====================== ================================================= ========

Each check prints its progress and ends with a line ``NAME: PASS`` or
``NAME: FAIL``, and make stops with an error on a failure.

Each level is checked on its routed netlist (``build/LEVEL/final.v``) once
the flow has written it, and until then on the netlist of detailed
placement, which the check writes from ``7_dplace.odb`` into
``CHECKS_DIR/LEVEL/placed.v``. ``LANE_NETLIST`` and ``CLUSTER_NETLIST`` name
another netlist, and ``XPROP_RTL`` another set of RTL files, for example a
copy in which you have planted a fault.

``checks-eco`` runs every check again with the patched top of release 1.2
(``build/cluster_eco``), its patched RTL and the lane of release 1.1, into
``build/checks_eco``; ``TARGET_LEVELS`` names the levels of the target
check.

``checks-grade`` runs every check on both levels of the 1.2 GHz grade
(``build/lane_1200``, ``build/cluster_1200``) and its RTL, into
``build/checks_1200``. Flat timing reads the grade's constraints from
``FLAT_SDC_DIR`` (``constraints/grade_1200``), and the top's target check
reads the lane's figures of ``TARGETS_LANE_LEVEL`` (``lane_1200``).
``FLAT_ENDPOINTS=1`` makes flat timing list every endpoint's worst path as
well, which ``make grade-start`` uses.

``checks-eco-1200`` runs every check with the patched grade top of release
2.1 (``build/cluster_1200_eco``), its patched RTL and the grade's lane of
release 2.0, at the grade's period, into ``build/checks_eco_1200``. What
the ECO changed against 2.0 is compared by ``flow-eco-1200``: nets and
layers in ``reports/eco_layers.rpt`` and masks in ``reports/eco_masks.rpt``
of the level.

``checks-lp`` runs every check on both levels of release 3.0
(``build/lane_lp``, ``build/cluster_lp``) and the patched 3.0 list, into
``build/checks_lp``, with the constraints of release 1.1. In run
``low_power`` scan shifted 37 chains with 0 wrong bits, flat timing read
+89.4 ps of setup at SS and +3.4 ps of hold at FF in ``func`` (+12.3 ps in
``shift``), and SLVT was 1.45% of the lane's logic cells and 4.89% of the
top's. ``lp-outline`` holds both 3.0 levels to release 1.1's DEF and LEF
with ``scripts/compare_outline.py``, whose planted case is
``grade-outline-fault``.

The read level and SLVT checks read the routed netlists only and fail while
they are missing. ``READ_LEVELS_NETLIST``, ``SLVT_LANE_NETLIST`` and
``SLVT_CLUSTER_NETLIST`` name another netlist.

Scan shift simulation
---------------------

The check reads the netlist as the router wrote it. Starting at each
``scan_in[k]``, it follows the net through buffers, delay cells and
inverters to the ``SI`` pin of the next scan flop, from that flop's ``QN`` to the next, and
so on to a scan output. An AND gate whose other input is ``scan_en``
passes too, since the top gates each scan output with it. At the top, a lane's ``scan_in[j]`` pin is passed
with the length and inversion of lane chain ``j``, as the lane's own run
found them. The trace fails when a net reaches no scan input or more than
one, when a chain meets a flop twice, when the chain from ``scan_in[k]``
ends at any output but ``scan_out[k]``, and when a scan flop is on no chain.
It writes each chain's length and inversion to ``chains.tsv``, and the flops
of each chain in order from input to output to ``order.txt``.

The testbench then shifts every chain at once with ``scan_en`` and
``scan_mode`` at 1 and both clocks at 100 MHz. Into each chain it pushes 40
bits: ``0011`` four times, the chain number in eight bits, and a lone one in
sixteen. It expects these bits at the chain's scan output after exactly as
many cycles as the chain has flops, inverted where the chain inverts. Every
``SDFH`` inverts, because it has only ``QN``, so a chain of odd length with
no inverter comes out inverted. The simulation starts with every flop
unknown, so a flop that does not shift passes an unknown value out, and the
check fails on it.

The cells are simulated from their Liberty functions, which the open
synthesis tool (Yosys) turns into Verilog in ``CHECKS_DIR/cells/cells.v``.
The clock gates, which Liberty gives no function, take the model of
``tb/models``, and the physical cells (taps, fill and decap) an empty one.
There is no timing, so the check proves connections and the shift path
through the clock tree and gates, not hold or setup in shift mode, which
sign-off times.

The top is simulated flat: each lane instance runs the lane's own netlist,
so the chains through the lanes are shifted through their real flops and
the top's wiring to them.

On the final netlists that ``lane_signoff_2`` and ``cluster_signoff``
read, both levels pass:

============ ======== ================================================
level        chains   length and inversion
============ ======== ================================================
lane         4        962, 947, 957 and 955 flops, stitched by
                      clock-tree leaf; all but the first invert
top          37       0 to 31 through the lanes as above;
                      32 to 35 on ``clk``, 938, 939, 938 and 939 flops,
                      33 and 35 inverting;
                      36 on ``pclk``, 89 flops, inverting
============ ======== ================================================

The check does not cover capture, the test patterns themselves, or fault
coverage.

Four-state reset simulation
---------------------------

The testbench holds ``rst_n`` and ``presetn`` low for their minimum of
50 ns with both clocks running, releases them, and then samples every
output of ``slc_cluster`` and of a lone ``slc_lane`` at each falling edge
of ``clk`` for 500 ns. The simulator starts every register and memory
unknown. Every input is held at a known value: no stream traffic, no APB
access, the stream outputs ready, functional mode, and for the lane a run
command of 0 and ``lane_id`` 5.

A control output must never be unknown in that window. A data output
counts only while its valid is high.

============ ========================================================= =======================================
level        control outputs                                           data outputs, with their valid
============ ========================================================= =======================================
cluster      ``s_axis*_tready``, ``m_axis*_tvalid``, ``apb_pready``,   ``m_axis*_tdata``, ``_tuser`` and
             ``apb_pslverr``, ``irq``, ``scan_out``                    ``_tlast`` with ``m_axis*_tvalid``;
                                                                       ``apb_prdata`` with ``apb_pready``
lane         ``sw_in_ready``, ``sw_out_valid``, ``bc_out_valid``,      ``sw_out_data`` with ``sw_out_valid``;
             ``grp_out``, ``lane_running``, ``cfg_ack``, ``cfg_err``,  ``bc_out_op`` with ``bc_out_valid``;
             ``lane_irq``, ``scan_out``                                ``cfg_rdata`` with ``cfg_ack``
============ ========================================================= =======================================

``cfg_err`` is held to be known at all times, although it is only read
with ``cfg_ack``. Note that an RTL simulation is optimistic: an ``if`` on
an unknown condition takes the ``else`` branch, so an unknown can be
hidden there. The check covers the idle reset only. Resets alone, in
traffic and from a random start state are the testbench's.

The check passes on the frozen RTL, run beside the other checks of the
signed-off databases (``xprop: PASS``).

Flat timing
-----------

The router reads both netlists and links ``slc_cluster`` with every lane as
the lane's netlist, from the Liberty views alone. It reads the top's
parasitics, and the lane's for each lane instance under that instance's
path. It then reads the top's constraints of the mode and gives the lanes'
SRAM macros the 10% derate of their typical-only view, which the top's
constraints cannot name. With routed levels the clocks are propagated, and
the port budgets count from the mean arrival of the clock tree. The check
fails when a driven net has no parasitics, because a lane that was read
only in part would time as if its wires were free.

There is one run for each of the modes ``func`` and ``shift`` at the slow
and at the fast corner. Each gives the worst and total negative slack of
setup and hold, in ps, and fails on any negative slack. Its paths are in
``CHECKS_DIR/flat/MODE_CORNER.setup.rpt`` and ``.hold.rpt``.

============= ===================================================================
levels        parasitics
============= ===================================================================
routed        ``build/LEVEL/final_CORNER.spef``, extracted by the flow
placed        estimated from the placement of ``7_dplace.odb``, ideal clocks
============= ===================================================================

The check takes the routed levels once both ``final.v`` exist. Until then
its figures are estimates without a clock tree. With routed levels it
reads the flow's extraction. To time sign-off's own extraction instead,
give ``FLAT_NETLISTS`` the lane's and the top's
``build/signoff/NAME/layout/final.v``, and ``FLAT_SPEFS`` their
``build/signoff/NAME/parasitics/$$corner.spef``, in that order
(``$$corner`` stands for the corner of each run).

The mean clock arrival of the port budgets is taken over every register of
the flat design, the lanes' included, while sign-off takes it over the
top's own registers. Port paths are therefore judged by sign-off, and the
flat run is for the paths between the top and the lanes and inside them.

On the databases that ``lane_signoff_2`` and ``cluster_signoff`` read, the
check passes (worst slack in ps, no negative slack in any run):

====== ====== ======= ======
mode   corner setup   hold
====== ====== ======= ======
func   slow   +46.4   +31.1
func   fast   +291.5  +8.5
shift  slow   +777.4  +31.1
shift  fast   +877.3  +8.5
====== ====== ======= ======

The worst hold in both modes runs from ``scan_in[34]`` into the first flop
of chain 34.

Target check
------------

``make targets`` runs ``scripts/check_targets.tcl`` on each level at its
latest stage (``11_finish`` once it exists, else ``7_dplace``). It makes
the floorplan and scan checks of CI, and the lane's run keeps its figures
for the top's run, which prints one table of both levels:

============================== ======================================================
target                         check
============================== ======================================================
lanes (``N_LANES``)            6 to 8 lane instances at the top
placed cells                   lane, top, and the total with every lane; shown only
utilisation                    lane 52% within 2 up to detailed placement; top shown
die                            width, height and area; 1.8 to 2.2 to 1
channels between lanes         at most 12 um
SLVT share                     at most 25% of the cells of the lane, of the top, and
                               of all placed cells
switch hop latency             at most 6 cycles, measured by the testbench
============================== ======================================================

Filler and decap cells count neither as cells nor as area. The clock tree
and repairs raise the utilisation after detailed placement, so at later
stages the lane's utilisation is printed without a verdict.

On the databases that ``lane_signoff_2`` and ``cluster_signoff`` read, at
``11_finish``, every target is met (``targets: all pass``). The lane has
17,019 placed cells at 55.4%, the top 28,063 at 85.9% with its lanes, and
the cluster 164,215 in all. The die is 1.92 to 1 and the widest channel
11.39 um.

Read path levels
----------------

The specification keeps the read latency of the memories: the address
register and the data register are one cycle apart, with the SRAM and at
most six gates of select and bank mux between them. ``make read-levels``
runs ``scripts/read_levels.py`` on ``build/lane/final.v`` with the
Liberty files of the slow corner and the macros' own views. Pin directions
come from Liberty, and a cell with an ``ff``, ``latch``, ``statetable`` or
``memory`` group, or a clock gate, is a register.

From every data output pin of each ``fakeram7_256x32`` and
``fakeram7_128x64`` instance, the script follows the nets through
combinational cells to the first register, macro or output port, and counts
the cells on the longest path. Every combinational cell counts, buffers and
inverters included, and the limit of six applies to that count. The report
also gives the most cells on any path from the macro when buffers and
inverters are left out, which are the cells with one input whose function
is that input or its inverse. It prints one line a macro with the pins, the
number of data bits that reach a register, both counts and the cells of the
longest path, and ends with ``read levels: PASS`` or ``read levels: FAIL``.

The check fails above six levels, when the netlist holds more or fewer than
six macros (``READ_LEVELS_COUNT``), when no data output of a macro reaches a
register or port, on a connected instance whose master no Liberty file
holds, on a pin that the cell lacks, on a combinational loop, and on any
netlist text that it cannot read, such as hierarchy, parameters or
connections by position. Instances with no connections and no Liberty cell
(fill, decap and taps) are counted and passed over.

Each input of a combinational cell is taken to reach each of its outputs,
so the count is structural and can include a false path. The check covers
the read side only: the gates from the address register to the macro and
the timing of the path are left to sign-off.

On the lane netlist that ``lane_signoff_2`` read:

================================ ================= ======== ====== ============= ==========================
macro                            master            bits     levels without        longest path ends at
                                                   reached         buffers and
                                                                   inverters
================================ ================= ======== ====== ============= ==========================
``u_ucode.u_bank_lo``            fakeram7_256x32   32 of 32 4      4             ``u_seq.ir_field_more``
``u_ucode.u_bank_hi``            fakeram7_256x32   32 of 32 5      4             ``u_seq.ir_kbuf``
``u_dp.u_sport.u_sbuf0.u_bank0`` fakeram7_128x64   64 of 64 5      3             ``u_dp.m1_a[31]``
``u_dp.u_sport.u_sbuf0.u_bank1`` fakeram7_128x64   64 of 64 5      3             ``u_dp.m1_a[31]``
``u_dp.u_sport.u_sbuf1.u_bank0`` fakeram7_128x64   64 of 64 5      4             ``u_dp.m1_a[31]``
``u_dp.u_sport.u_sbuf1.u_bank1`` fakeram7_128x64   64 of 64 5      4             ``u_dp.m1_a[31]``
================================ ================= ======== ====== ============= ==========================

The worst is five levels, so the check passes. A stream buffer's longest
path starts at the bank mux (``AO32x1``) and runs through the operand select
into the multiplier's operand register. Note that the microcode words are
not all registered without a gate, as the memory map describes them: the
sequencer predecodes fields of the word into the instruction register
(``ir_field_more`` is the OR of bits 15 to 1), and those paths are four and
five levels deep.

SLVT share
----------

The specification allows SLVT cells at most 25% of the cells at each level.
``make slvt-share`` runs ``scripts/slvt_share.py`` on each level's routed
netlist, which is written after the clock tree, the timing and hold repair
and the fill. It reads the LEF files of the cells, of the lane's macros and,
at the top, the lane's abstract, and sorts every instance by the class of
its LEF macro:

=================================== ===============================================
LEF class                           counted as
=================================== ===============================================
``CORE``, ``CORE TIEHIGH``,         logic cell
``CORE TIELOW``
``CORE SPACER``                     decap where the master starts with ``DECAP``,
                                    else fill
``CORE WELLTAP``                    tap
``BLOCK``                           not a standard cell: the SRAM macros, and the
                                    lanes at the top
=================================== ===============================================

A cell is SLVT when its master ends in ``_ASAP7_75t_SL``. The report gives
the share among the logic cells and among all standard cells with fill,
decap and taps. The limit applies to the logic-cell share, because the fill
and decap cells only close the rows after repair and take the threshold of
their neighbours. The check fails above 25%, on an instance whose master no
LEF file holds, on a netlist without logic cells, and on netlist text that
it cannot read. It ends with ``slvt share: PASS`` or ``slvt share: FAIL``.

On the lane and top netlists that ``lane_signoff_2`` and
``cluster_signoff`` read:

===== =========== ====== ======== ============== ====== ========
level logic cells SLVT   share    all standard   SLVT   share
                                  cells
===== =========== ====== ======== ============== ====== ========
lane  17,019      254    1.49%    42,454         550    1.30%
top   28,063      1,354  4.82%    91,638         3,350  3.66%
===== =========== ====== ======== ============== ====== ========

The top's figures leave out the eight lanes, which are blocks there. Counted
flat with its lanes, the cluster has 3,386 SLVT cells of 164,215 logic cells
(2.06%). The target check counts the same share from the layout database,
with fill, decap and taps left out, as here, and gives 2.1%.

Faults seen by the checks
-------------------------

Each check was run once on a planted fault, in a copy outside the project:

============================== ===================================================
fault                          result
============================== ===================================================
``SI`` pins of the 101st and   chain 0 of 655 flops, 300 scan flops on no chain:
401st flop of lane chain 0     ``scan: FAIL``; the good testbench on that netlist
swapped                        gets 9 wrong bits on chain 0
``SI`` pins of two flops of    chain 32 comes out at ``scan_out[33]`` and 33 at
top chains 32 and 33 swapped   ``scan_out[32]``: ``scan: FAIL``
``SE`` of one lane flop tied   trace passes, chain 2 shifts out unknown bits:
low                            ``scan: FAIL``
``B`` of the top's             chain 32 reaches no scan output:
``scan_out_gate_32`` taken     ``scan: FAIL``
off ``scan_en``
reset taken off ``main_valid`` ``m_axis*_tvalid``, ``sw_in_ready`` and ``grp_out``
in ``slc_skid``                unknown in every sample: ``xprop: FAIL``
``clk`` at 800 ps in the       setup worst slack -138 ps in the lane multiplier:
top's constraints              ``flat timing: func slow FAIL``
lane parasitics left off one   16,439 driven nets without parasitics:
lane                           ``flat timing: func slow FAIL``
``SI`` of the 500th flop of    chain 1 ends after 499 flops, short of
lane chain 1 left open, on     ``scan_out[1]``: ``targets: 1 failed``
the routed lane
banks of stream buffer 0       8 words wrong: ``memory map: FAIL`` (the memory map
swapped in the memory map      lists this and two more)
============================== ===================================================

The read level and SLVT checks carry their planted cases in the project,
in ``tests/cases/read_levels`` and ``tests/cases/slvt_share``, and
``make check-cases`` runs them with ``tests/cases/run_cases.sh``. The first
line of each case gives a line that its report must hold. A case named
``pass_*`` must exit with 0 and any other with 1, and the run ends with
``check cases: PASS`` only when every case does.

============================== =============================================== ==============================================
case                           planted netlist                                 result
============================== =============================================== ==============================================
``fail_seven_gates``           ``rd_out[5]`` of a stream-buffer macro through  7 levels, 3 without buffers and inverters:
                               two buffers, two inverters and three gates to   ``read levels: FAIL``
                               a flip-flop
``pass_six_gates``             the same with six cells                         6 levels: ``read levels: PASS``
``fail_unknown_cell``          a gate whose master no Liberty file holds       ``read levels: FAIL``
``fail_unloaded``              a microcode macro whose output ends at a        no data output reaches a register:
                               buffer that drives nothing                      ``read levels: FAIL``
``fail_logic_share``           2 SLVT of 4 logic cells, 22 LVT fill, decap     50.00% of logic cells, 7.69% with fill:
                               and tap cells                                   ``slvt share: FAIL``
``pass_slvt_fill``             1 SLVT of 8 logic cells, 12 SLVT fill and       12.50% of logic cells, 65.00% with fill:
                               decap cells                                     ``slvt share: PASS``
``fail_unknown_master``        an RVT inverter, which no LEF file read holds   ``slvt share: FAIL``
============================== =============================================== ==============================================

You can also give a case to the make target, where make stops with an
error, for example
``make read-levels READ_LEVELS_NETLIST=tests/cases/read_levels/fail_seven_gates.v READ_LEVELS_COUNT=1``
or ``make slvt-share SLVT_LANE_NETLIST=tests/cases/slvt_share/fail_logic_share.v``.
