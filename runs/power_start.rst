Power start record
==================

The lane of release 1.1 draws 38.08 mW at 1.0 GHz on the bench workload, as
lane 0 (the SIMD master), and the cluster 313.11 mW, its top's own cells
plus eight times the lane's figure. This record shows where that power goes
before any low-power change: by kind of cell, by unit of the lane and of the
top, and over two windows of the workload. Every figure comes from sign-off's
power check, which simulates ``+test=workload`` on the routed netlist and
gives each instance's power in ``power/instances.tsv``.

``make power-start`` runs the record-only power checks and writes the
tables of every run to ``build/power_start/summary.rst``. The tables come
from ``scripts/power_breakdown.py``, which reads a sign-off folder, the
level's routed netlist and the run's configuration. It fails unless its
kinds add up to the run's ``power_mw`` within 0.01 mW, the power check
passed, and every netlist instance has exactly one power row.

Runs
----

Each record is ``signoff run CONFIG --only power --out FOLDER -j 2`` on the
built 1.1 levels. The member lane is the same lane netlist with the power
check's activity taken at ``dut.g_lane[3].u_lane``, a member of the SIMD
group and the last lane of the first streaming chain. Its design file is a
copy of ``designs/lane.json`` with only ``bench.instance`` changed, made by
``make power-start`` in ``build/power_start/lane_member.json``.

====================== =========================================== ============ ================= ========
run                    configuration                               lane         window (ns)       power_mw
====================== =========================================== ============ ================= ========
``signoff/lane``       ``signoff/lane.toml``, sign-off's own       0, master    whole, 51,093     38.078
``lane_member``        ``signoff/records/lane_member.toml``        3, member    whole, 51,093     37.764
``lane_simd``          ``signoff/records/lane_simd.toml``          0, master    5,024 to 18,281   39.339
``lane_member_simd``   ``signoff/records/lane_member_simd.toml``   3, member    5,024 to 18,281   39.267
``lane_stream``        ``signoff/records/lane_stream.toml``        0, master    32,783 to 37,484  40.465
``lane_member_stream`` ``signoff/records/lane_member_stream.toml`` 3, member    32,783 to 37,484  39.222
``signoff/cluster``    ``signoff/cluster.toml``, sign-off's own    all, at top  whole, 51,093     313.114
====================== =========================================== ============ ================= ========

The folders are under ``build/power_start/`` except sign-off's own two,
which are under ``build/signoff/``. The window configurations include
``signoff/lane.toml`` or ``signoff/records/lane_member.toml`` and add
``[power] from_ns`` and ``to_ns``. Each record run took 6 to 7 minutes
(power check 377 to 423 s), and the five took 19 min 54 s at two at a
time. Every check passed with 100% of 71,654 pins annotated.

Windows
-------

The window times come from the workload on the RTL with a monitor bound
into ``slc_cluster`` and ``slc_lane`` (``tests/power/slc_power_window_monitor.sv``,
``make power-windows``). It prints each change of ``lane_run`` and
``lane_running``, each burst of transfers at the four stream ports, and
each change of the outputs' ``tready``. The RTL run printed the same
workload lines as the netlist runs of every record (progress at cycles
7064 to 17064, 8216 cycles between the first and third frame's results, 0
errors at cycle 51093), so the times hold for the netlist.

================================================== ============ ======================
event                                              time (ns)    window
================================================== ============ ======================
``lane_run`` of lane 0 rises (SIMD phase)          5,024.5      SIMD starts at 5,024
first SIMD results at ``m_axis0`` and ``m_axis1``  9,704.5
last SIMD result (lane 7, at ``m_axis1``)          18,280.5     SIMD ends at 18,281
``lane_run`` of lane 0 falls (``reset_lanes``)     18,334.5
``lane_run`` of all lanes rises (streaming)        30,634.5
first input at ``s_axis0`` and ``s_axis1``         30,675.5
first output at ``m_axis0`` and ``m_axis1``        32,783.5     streaming starts at 32,783
outputs closed (``tready`` low)                    37,484.5     streaming ends at 37,484
================================================== ============ ======================

The SIMD window runs from the first ``LANE_RUN`` of the SIMD phase to the
last SIMD result, 13,257 ns. The streaming window runs from the cycle where
both chains deliver at ``m_axis`` (every lane of both chains is then
working) to the closing of the outputs, 4,701 ns. In it each output port
took 4,683 samples in 4,701 cycles, and it holds the bench's own measured
window of 4,000 cycles at 996 samples per 1000 cycles.

Where the lane's power goes
---------------------------

Power by kind in mW. Flip-flops include their clock pins, and the SRAM
rows are the macros' own Liberty power. Sign-off adds the configured
``macro_mw`` of 2.5 mW to each of the six macros, 15.0 mW in every run.

===================== ====== ====== ====== ====== ====== ======
kind                  master member master member master member
                      whole  whole  SIMD   SIMD   stream stream
===================== ====== ====== ====== ====== ====== ======
clock tree buffers    1.515  1.516  1.512  1.512  1.512  1.512
clock gates           0.019  0.019  0.019  0.019  0.019  0.019
flip-flops            3.290  3.206  3.584  3.569  4.017  3.680
hold buffers          0.084  0.064  0.054  0.046  0.284  0.214
SRAM macros, Liberty  16.931 16.929 16.933 16.930 16.963 16.959
combinational logic   1.217  1.012  2.225  2.185  2.591  1.778
port buffers          0.022  0.017  0.012  0.007  0.079  0.061
SRAM macros, added    15.000 15.000 15.000 15.000 15.000 15.000
power_mw              38.078 37.764 39.339 39.267 40.465 39.222
of which leakage      0.800  0.800  0.800  0.800  0.800  0.802
===================== ====== ====== ====== ====== ====== ======

The 150 spare cells draw under 1 uW, and fillers, decaps and taps draw
nothing. Of the lane's 38.08 mW, 31.93 mW belong to the six SRAMs (the
15.0 mW added and 16.93 mW of Liberty power), and the 16,947 standard
cells draw 6.15 mW. The flip-flops draw more than half of
that, the clock tree a quarter and the combinational logic a fifth.

The SRAMs inside the logic figure
---------------------------------

The "logic" figure of release 1.1, 23.08 mW (38.08 less the 15.0 mW
added), is all the Liberty power of the lane, and 16.93 mW of it (73%) is
the SRAMs' own. Each macro's Liberty model charges its clock pin 1.345 pJ on
each edge with no condition, so a macro draws 2.69 mW whether it is enabled
or not:

=============================================== =============== ======== ========= ======= =======
macros                                          cell            internal switching leakage Liberty
=============================================== =============== ======== ========= ======= =======
``u_dp.u_sport.u_sbuf0`` and ``u_sbuf1``, four  fakeram7_128x64 10.764   0.013     0.516   11.292
``u_ucode.u_bank_hi`` and ``u_bank_lo``         fakeram7_256x32 5.380    0.001     0.258   5.639
=============================================== =============== ======== ========= ======= =======

The clock-pin energy (16.14 mW) does not move between the whole run and the
windows, and neither does the clock tree (1.51 mW). The standard cells
therefore hold 6.15 mW of the 23.08 mW.

Combinational logic by unit
---------------------------

Each combinational cell is split equally among the units whose flip-flops,
clock gates, macros or output ports its output reaches through
combinational cells, hold buffers and port buffers. The units follow
instance names (the table at the top of ``scripts/power_breakdown.py``).
The multipliers are the partial-product rows (``u_dp.u_cmac.m2_rows_*``)
and the registers after the reduction tree (``m3_i_sum``, ``m3_i_carry``
and the Q ones), so the reduction tree counts with them. In mW:

================================= ====== ====== ====== ====== ====== ======
unit                              master member master member master member
                                  whole  whole  SIMD   SIMD   stream stream
================================= ====== ====== ====== ====== ====== ======
sequencer                         0.008  0.003  0.020  0.001  0.008  0.008
register file                     0.029  0.022  0.025  0.025  0.093  0.064
multipliers                       0.655  0.541  1.313  1.313  1.296  0.820
accumulators and ALU              0.249  0.216  0.551  0.551  0.434  0.295
output queue                      0.086  0.069  0.027  0.027  0.289  0.214
skid buffers                      0.010  0.008  0.004  0.004  0.038  0.029
stream port and address generator 0.079  0.065  0.056  0.056  0.267  0.207
lane registers                    0.016  0.015  0.020  0.019  0.044  0.041
microcode memory                  0.005  0.000  0.019  0.000  0.001  0.001
issue and operand stages          0.077  0.071  0.189  0.187  0.113  0.093
output ports                      0.002  0.001  0.000  0.000  0.008  0.006
combinational logic               1.217  1.012  2.225  2.185  2.591  1.778
================================= ====== ====== ====== ====== ====== ======

The multipliers take 54% of the lane's combinational power over the whole
run and the accumulators and ALU 20%. In the streaming window lane 0 runs
``OP_ADD`` and lane 3 ``OP_SHR`` (the testbench's ``stage_op``), and no
stage program multiplies, yet lane 0's multipliers draw 1.296 mW there,
as much as in the SIMD correlation. The ``m3`` registers also take the ALU
result, so the logic that reaches the partial-product rows alone was split
out once (same rule, ``m2_rows_*`` as a unit of their own): it draws
1.004 mW in the streaming window, 1.080 mW in the SIMD window and 0.524 mW
over the whole run of lane 0.

Flip-flops whose clocks toggle while data holds
-----------------------------------------------

A flop's clock is gated where its clock pin toggles less than ``clk``
(1e9 rising edges per second). Data held is 1 - (QN toggles) / (rising
edges at the clock pin), averaged over the unit's flops that see an edge
in the run. The 46 clock gates of release 1.1 sit on the register file's
16 entries and the output queue's 30 slots.

================================= ===== ======= ====== ====== ====== ====== =======
unit                              flops gated % held % held % held % held % flop mW
                                                master master master member master
                                                whole  SIMD   stream whole  whole
================================= ===== ======= ====== ====== ====== ====== =======
sequencer                         281   0.0     99.1   97.3   99.3   99.8   0.348
register file                     512   100.0   50.5   53.1   \-     51.9   0.037
multipliers                       660   0.0     86.8   74.8   72.6   89.4   0.995
accumulators and ALU              644   0.0     92.3   82.8   86.5   93.1   0.910
output queue                      1,116 91.4    57.4   100.0  67.7   67.6   0.201
skid buffers                      71    0.0     93.9   97.4   77.6   95.2   0.096
stream port and address generator 106   0.0     95.1   94.3   85.9   95.5   0.138
lane registers                    194   0.0     100.0  100.0  100.0  100.0  0.243
issue and operand stages          237   0.0     93.9   83.1   93.1   94.3   0.321
all units                         3,821 40.1    78.3   81.9   84.8   82.3   3.290
================================= ===== ======= ====== ====== ====== ====== =======

The 2,193 flops on the free clock (every unit but the register file and the
output queue) draw 3.05 mW of the flops' 3.29 mW, and their data holds at
92.6% of their edges over the whole run (weighted by flops). The lane
registers hold at every edge, and the sequencer at 99%. The multiplier
flops, the busiest, still hold at 87% of their edges. Of the register
file's flops, 224 never see an edge in the whole run of lane 0 and all 512
none in the streaming window. In the SIMD window 1,020 of the output
queue's slot flops see no edge.

Windows against the whole run
-----------------------------

The SIMD window draws 39.34 mW and the streaming window 40.47 mW, 1.26 and
2.39 mW above the whole run. The rest of the run (33,135 ns of reset, APB
loading, closed outputs and drain) draws 37.24 mW, from the energies that
the runs give (1,945.5 nJ whole, 521.5 nJ SIMD, 190.2 nJ streaming). The
difference lies in the combinational logic (1.22 to 2.23 and 2.59 mW) and
the flip-flops (3.29 to 3.58 and 4.02 mW), and in the streaming window
also the hold buffers (0.28 mW) and port buffers (0.08 mW). The SRAMs, the
clock tree and leakage stay within 0.04 mW in all three.

Master and member
-----------------

The member lane draws 37.76 mW over the whole run, 0.31 mW less than the
master, nearly all in the combinational logic (0.21 mW) and the flops
(0.08 mW). In the SIMD window the two differ by 0.07 mW. In the streaming
window lane 3 draws 1.24 mW less than lane 0, of which 0.81 mW in the
combinational logic and 0.48 mW of that in the multipliers.

With one master and seven members the cluster comes to 310.91 mW, 2.20 mW
(0.7%) below the sign-off figure, which counts every lane at the master's:

================================================= ===== ====== =======
part                                              count each   total
================================================= ===== ====== =======
top's own cells (``build/signoff/cluster``)       1     8.488  8.488
master lane (``build/signoff/lane``)              1     38.078 38.078
member lanes (``build/power_start/lane_member``)  7     37.764 264.346
cluster estimate                                               310.912
cluster ``power_mw`` (8 x 38.078 + 8.488)                      313.114
================================================= ===== ====== =======

Only lane 3 was run as a member. Lanes 1 to 7 run the same SIMD program,
but each has its own place in the streaming chains and its own stage
operation, so the seven members are an estimate from one of them.

Top level
---------

The top's own cells draw 8.49 mW (``build/signoff/cluster``,
``signoff/cluster.toml``): flip-flops 4.805 mW, clock tree 2.255 mW,
combinational logic 1.331 mW, hold buffers 0.082 mW and port buffers
0.016 mW, with 0.054 mW of leakage. The top has no clock gates, and its
3,857 flops hold their data at 96.1% of their edges.

===================== ===== ======= ========= ======== =======
unit                  flops flop mW data held logic mW logic %
                                    %
===================== ===== ======= ========= ======== =======
switch skid buffers   1,420 1.826   95.1      0.325    24.4
switch ingress stages 718   0.909   95.3      0.093    7.0
switch egress stages  720   0.933   94.2      0.793    59.6
switch routing        130   0.166   100.0     0.002    0.1
broadcast             443   0.554   99.1      0.027    2.1
APB block             92    0.012   99.1      0.001    0.1
top registers         110   0.134   100.0     0.001    0.1
configuration master  186   0.230   99.9      0.007    0.5
reset control         38    0.042   100.0     0.000    0.0
lane inputs                                   0.061    4.6
output ports                                  0.022    1.6
===================== ===== ======= ========= ======== =======

The APB block's 92 flops and 5 of the reset control's run on ``pclk``
(1e8 rising edges per second), the rest on ``clk``.

Low-power levels on the same windows
------------------------------------

Sign-off's own runs of ``lane_lp`` and ``cluster_lp`` had passed by the
end of this work, so ``make power-start POWER_LEVEL=lane_lp
POWER_TOP=cluster_lp POWER_OUT=build/power_start/lp`` ran the same five
records on the low-power lane (``signoff/records/lane_lp_*.toml``) and
wrote ``build/power_start/lp/summary.rst``. ``make power-windows
POWER_BENCH=build/eco_lp/tb/run_verilator.sh`` printed exactly the same
window lines on that level's bench, so the windows carry over unchanged.
Each record took 6 to 8 minutes (power check 395 to 469 s). Lane 0, by
kind in mW:

===================== ====== ====== ====== ====== ====== ======
kind                  1.1    lp     1.1    lp     1.1    lp
                      whole  whole  SIMD   SIMD   stream stream
===================== ====== ====== ====== ====== ====== ======
clock tree buffers    1.515  1.037  1.512  1.423  1.512  1.158
clock gates           0.019  0.033  0.019  0.038  0.019  0.036
flip-flops            3.290  2.077  3.584  3.142  4.017  2.729
hold buffers          0.084  0.031  0.054  0.027  0.284  0.098
SRAM macros, Liberty  16.931 6.004  16.933 8.820  16.963 10.210
combinational logic   1.217  1.154  2.225  2.222  2.591  2.337
port buffers          0.022  0.022  0.012  0.011  0.079  0.078
SRAM macros, added    15.000 15.000 15.000 15.000 15.000 15.000
power_mw              38.078 25.358 39.339 30.683 40.465 31.646
===================== ====== ====== ====== ====== ====== ======

Over the whole run the low-power lane draws 12.72 mW less, 10.93 mW of it
in the SRAMs' Liberty power, 1.21 mW in the flops and 0.48 mW in the clock
tree. The windows lose less (8.66 mW in the SIMD window, 8.82 mW in the
streaming window). The member lane goes from 37.76 to 23.65 mW over the
whole run, from 39.27 to 25.19 mW in the SIMD window and from 39.22 to
30.51 mW in the streaming window.

======================================== ======= =======
cluster (mW)                             1.1     lp
======================================== ======= =======
top's own cells                          8.488   8.407
sign-off ``power_mw``, 8 x master        313.114 211.274
one master and seven members             310.912 199.339
======================================== ======= =======

Checks of the script
--------------------

The script was seen to fail on bad input, on a copy of the lane's sign-off
folder in ``build/power_start/truncated``:

* ``instances.tsv`` cut at 1,500,000 bytes:
  ``error: build/power_start/truncated/power/instances.tsv: the last line is cut off``, exit 1.
* ``instances.tsv`` cut to its first 20,000 lines:
  ``error: 22471 instances have no power row, FILLER_44_238 first``, exit 1.
* the row of ``u_ucode.u_bank_hi`` set to zero:
  ``error: the kinds add up to 35.259 mW, the report gives power_mw 38.078 mW``, exit 1.

On every real run the kinds add up to the report's ``power_mw`` to the
last printed digit, and the kind totals match sign-off's own figures
(``clock_power_mw`` 1.534 is the clock tree and the clock gates,
``sequential_power_mw`` 3.290 the flip-flops).

Not covered
-----------

Activity comes from a run without cell delays, so glitch power is left
out, and the SRAM figures are only what Liberty and ``macro_mw`` state.
Lanes other than 0 and 3 were not run, at either release. The windows are
times of the RTL run. They match the netlist runs by their printed
workload lines, and no netlist run was monitored.
