.. Written by make power-start POWER_LEVEL=lane6 POWER_TOP=cluster6 POWER_OUT=build/power_start/six
.. (scripts/power.mk, scripts/power_breakdown.py) on the databases of run six_lane.

Power start record of lane6 and cluster6
============================================================

lane6, whole workload
---------------------

Sign-off folder ``build/signoff/lane6``, configuration ``signoff/lane6.toml``, netlist ``build/lane6/final.v``.
Activity of ``dut.g_lane[0].u_lane`` on the run test=workload, over the whole run (46969 ns). power_mw 25.962 mW.

Power by kind (mW):

================================== ===== ======== ========= ======= ======
kind                               cells internal switching leakage  total
================================== ===== ======== ========= ======= ======
clock tree buffers                   360    0.433     0.662   0.001  1.096
clock gates                           62    0.030     0.004   0.000  0.034
flip-flops                          3825    1.979     0.120   0.011  2.110
hold buffers                        1032    0.046     0.021   0.001  0.068
SRAM macros, Liberty                   6    5.605     0.012   0.773  6.391
combinational logic                11209    0.475     0.749   0.012  1.236
port buffers                         268    0.005     0.021   0.000  0.027
spare cells                          165    0.000     0.000   0.000  0.000
fillers, decaps and taps           26514    0.000     0.000   0.000  0.000
fakeram7_128x64, added by sign-off     4                            10.000
fakeram7_256x32, added by sign-off     2                             5.000
---------------------------------- ----- -------- --------- ------- ------
total                              43441    8.573     1.589   0.800 25.962
================================== ===== ======== ========= ======= ======

Leakage of all cells is 0.800 mW. The kinds add up to 25.962 mW against power_mw 25.962 mW.
Sign-off adds 2.500 mW to each of the 4 fakeram7_128x64 (power.macro_mw).
Sign-off adds 2.500 mW to each of the 2 fakeram7_256x32 (power.macro_mw).

Macros (mW): the Liberty power of each instance, and what sign-off adds to it:

============================ =============== ======== ========= ======= ======= ===== =======
instance                     cell            internal switching leakage Liberty added counted
============================ =============== ======== ========= ======= ======= ===== =======
u_dp.u_sport.u_sbuf0.u_bank0 fakeram7_128x64    0.389     0.004   0.129   0.523 2.500   3.023
u_dp.u_sport.u_sbuf0.u_bank1 fakeram7_128x64    0.389     0.001   0.129   0.519 2.500   3.019
u_dp.u_sport.u_sbuf1.u_bank0 fakeram7_128x64    0.514     0.005   0.129   0.648 2.500   3.148
u_dp.u_sport.u_sbuf1.u_bank1 fakeram7_128x64    0.514     0.001   0.129   0.644 2.500   3.144
u_ucode.u_bank_hi            fakeram7_256x32    1.899     0.000   0.129   2.028 2.500   4.528
u_ucode.u_bank_lo            fakeram7_256x32    1.899     0.002   0.129   2.030 2.500   4.530
============================ =============== ======== ========= ======= ======= ===== =======

Combinational logic by unit (mW). Each combinational cell is split equally among the units whose flip-flops, clock gates, macros or output ports its output reaches through combinational cells, hold buffers and port buffers; cell counts are the shares.

================================= ===== ======== ========= ======= ===== =====
unit                              cells internal switching leakage total     %
================================= ===== ======== ========= ======= ===== =====
sequencer                           943    0.003     0.004   0.001 0.009   0.7
register file                       210    0.009     0.016   0.000 0.026   2.1
multipliers                        3552    0.274     0.377   0.003 0.654  52.9
accumulators and ALU               2369    0.101     0.140   0.003 0.244  19.8
output queue                       1118    0.024     0.054   0.002 0.081   6.5
skid buffers                        184    0.006     0.007   0.000 0.012   1.0
stream port and address generator   757    0.023     0.075   0.001 0.099   8.0
lane registers                      661    0.002     0.014   0.001 0.017   1.4
microcode memory                    222    0.002     0.004   0.000 0.006   0.5
issue and operand stages           1086    0.031     0.055   0.001 0.087   7.0
output ports                        100    0.000     0.001   0.000 0.002   0.1
no endpoint                           6    0.000     0.000   0.000 0.000   0.0
--------------------------------- ----- -------- --------- ------- ----- -----
combinational logic               11209    0.475     0.749   0.012 1.236 100.0
================================= ===== ======== ========= ======= ===== =====

Flip-flops by unit. A flop's clock is gated where its clock pin toggles less than its clock port (clk 1e+09 rising edges per second). Data held is 1 - (output toggles) / (rising edges at the clock pin), averaged over the unit's flops that see an edge.

================================= ===== ===== ======= ======= =========== =======
unit                              flops gates gated % no edge data held % flop mW
================================= ===== ===== ======= ======= =========== =======
sequencer                           281     0     0.0       0        99.0   0.352
register file                       512    16   100.0     224        51.4   0.035
multipliers                         660     0   100.0       0        74.3   0.399
accumulators and ALU                648    10    92.4       0        84.1   0.369
output queue                       1116    30    91.4       0        63.0   0.198
skid buffers                         71     0     0.0       0        93.4   0.095
stream port and address generator   106     4     0.0       0        94.7   0.138
lane registers                      194     0     0.0       0       100.0   0.243
microcode memory                      0     1      \-       0          \-   0.000
issue and operand stages            237     1    36.7       0        87.9   0.279
--------------------------------- ----- ----- ------- ------- ----------- -------
all units                          3825    62    75.2     224        75.9   2.110
================================= ===== ===== ======= ======= =========== =======

lane6 member, whole workload
----------------------------

Sign-off folder ``build/power_start/six/lane6_member``, configuration ``signoff/records/lane6_member.toml``, netlist ``build/lane6/final.v``.
Activity of ``dut.g_lane[3].u_lane`` on the run test=workload, over the whole run (46969 ns). power_mw 24.468 mW.

Power by kind (mW):

================================== ===== ======== ========= ======= ======
kind                               cells internal switching leakage  total
================================== ===== ======== ========= ======= ======
clock tree buffers                   360    0.427     0.651   0.001  1.079
clock gates                           62    0.029     0.003   0.000  0.033
flip-flops                          3825    2.000     0.129   0.011  2.140
hold buffers                        1032    0.049     0.022   0.001  0.072
SRAM macros, Liberty                   6    4.092     0.011   0.773  4.876
combinational logic                11209    0.477     0.750   0.012  1.240
port buffers                         268    0.005     0.022   0.000  0.027
spare cells                          165    0.000     0.000   0.000  0.000
fillers, decaps and taps           26514    0.000     0.000   0.000  0.000
fakeram7_128x64, added by sign-off     4                            10.000
fakeram7_256x32, added by sign-off     2                             5.000
---------------------------------- ----- -------- --------- ------- ------
total                              43441    7.080     1.588   0.800 24.468
================================== ===== ======== ========= ======= ======

Leakage of all cells is 0.800 mW. The kinds add up to 24.468 mW against power_mw 24.468 mW.
Sign-off adds 2.500 mW to each of the 4 fakeram7_128x64 (power.macro_mw).
Sign-off adds 2.500 mW to each of the 2 fakeram7_256x32 (power.macro_mw).

Macros (mW): the Liberty power of each instance, and what sign-off adds to it:

============================ =============== ======== ========= ======= ======= ===== =======
instance                     cell            internal switching leakage Liberty added counted
============================ =============== ======== ========= ======= ======= ===== =======
u_dp.u_sport.u_sbuf0.u_bank0 fakeram7_128x64    0.389     0.004   0.129   0.523 2.500   3.023
u_dp.u_sport.u_sbuf0.u_bank1 fakeram7_128x64    0.389     0.001   0.129   0.519 2.500   3.019
u_dp.u_sport.u_sbuf1.u_bank0 fakeram7_128x64    0.514     0.005   0.129   0.648 2.500   3.148
u_dp.u_sport.u_sbuf1.u_bank1 fakeram7_128x64    0.514     0.001   0.129   0.644 2.500   3.144
u_ucode.u_bank_hi            fakeram7_256x32    1.142     0.000   0.129   1.271 2.500   3.771
u_ucode.u_bank_lo            fakeram7_256x32    1.142     0.000   0.129   1.271 2.500   3.771
============================ =============== ======== ========= ======= ======= ===== =======

Combinational logic by unit (mW). Each combinational cell is split equally among the units whose flip-flops, clock gates, macros or output ports its output reaches through combinational cells, hold buffers and port buffers; cell counts are the shares.

================================= ===== ======== ========= ======= ===== =====
unit                              cells internal switching leakage total     %
================================= ===== ======== ========= ======= ===== =====
sequencer                           943    0.001     0.001   0.001 0.003   0.2
register file                       210    0.012     0.019   0.000 0.032   2.5
multipliers                        3552    0.258     0.359   0.003 0.620  50.0
accumulators and ALU               2369    0.115     0.155   0.003 0.273  22.1
output queue                       1118    0.029     0.064   0.002 0.095   7.7
skid buffers                        184    0.006     0.007   0.000 0.012   1.0
stream port and address generator   757    0.023     0.075   0.001 0.099   8.0
lane registers                      661    0.002     0.014   0.001 0.017   1.4
microcode memory                    222    0.000     0.000   0.000 0.000   0.0
issue and operand stages           1086    0.031     0.055   0.001 0.087   7.0
output ports                        100    0.000     0.001   0.000 0.002   0.1
no endpoint                           6    0.000     0.000   0.000 0.000   0.0
--------------------------------- ----- -------- --------- ------- ----- -----
combinational logic               11209    0.477     0.750   0.012 1.240 100.0
================================= ===== ======== ========= ======= ===== =====

Flip-flops by unit. A flop's clock is gated where its clock pin toggles less than its clock port (clk 1e+09 rising edges per second). Data held is 1 - (output toggles) / (rising edges at the clock pin), averaged over the unit's flops that see an edge.

================================= ===== ===== ======= ======= =========== =======
unit                              flops gates gated % no edge data held % flop mW
================================= ===== ===== ======= ======= =========== =======
sequencer                           281     0     0.0       0        99.8   0.348
register file                       512    16   100.0     224        52.4   0.041
multipliers                         660     0   100.0       0        73.5   0.405
accumulators and ALU                648    10    92.4      34        83.2   0.378
output queue                       1116    30    91.4       0        56.1   0.213
skid buffers                         71     0     0.0       0        93.4   0.095
stream port and address generator   106     4     0.0       0        94.7   0.138
lane registers                      194     0     0.0       0       100.0   0.243
microcode memory                      0     1      \-       0          \-   0.000
issue and operand stages            237     1    36.7       0        87.9   0.279
--------------------------------- ----- ----- ------- ------- ----------- -------
all units                          3825    62    75.2     258        73.5   2.140
================================= ===== ===== ======= ======= =========== =======

lane6, SIMD window
------------------

Sign-off folder ``build/power_start/six/lane6_simd``, configuration ``signoff/records/lane6_simd.toml``, netlist ``build/lane6/final.v``.
Activity of ``dut.g_lane[0].u_lane`` on the run test=workload, over 4544 to 17681 ns (13137 ns). power_mw 30.953 mW.

Power by kind (mW):

================================== ===== ======== ========= ======= ======
kind                               cells internal switching leakage  total
================================== ===== ======== ========= ======= ======
clock tree buffers                   360    0.597     0.896   0.001  1.495
clock gates                           62    0.031     0.007   0.000  0.039
flip-flops                          3825    2.836     0.300   0.011  3.147
hold buffers                        1032    0.061     0.019   0.001  0.081
SRAM macros, Liberty                   6    8.055     0.020   0.773  8.848
combinational logic                11209    0.950     1.370   0.012  2.332
port buffers                         268    0.003     0.009   0.000  0.012
spare cells                          165    0.000     0.000   0.000  0.000
fillers, decaps and taps           26514    0.000     0.000   0.000  0.000
fakeram7_128x64, added by sign-off     4                            10.000
fakeram7_256x32, added by sign-off     2                             5.000
---------------------------------- ----- -------- --------- ------- ------
total                              43441   12.533     2.621   0.799 30.953
================================== ===== ======== ========= ======= ======

Leakage of all cells is 0.799 mW. The kinds add up to 30.953 mW against power_mw 30.953 mW.
Sign-off adds 2.500 mW to each of the 4 fakeram7_128x64 (power.macro_mw).
Sign-off adds 2.500 mW to each of the 2 fakeram7_256x32 (power.macro_mw).

Macros (mW): the Liberty power of each instance, and what sign-off adds to it:

============================ =============== ======== ========= ======= ======= ===== =======
instance                     cell            internal switching leakage Liberty added counted
============================ =============== ======== ========= ======= ======= ===== =======
u_dp.u_sport.u_sbuf0.u_bank0 fakeram7_128x64    0.446     0.004   0.129   0.579 2.500   3.079
u_dp.u_sport.u_sbuf0.u_bank1 fakeram7_128x64    0.446     0.001   0.129   0.575 2.500   3.075
u_dp.u_sport.u_sbuf1.u_bank0 fakeram7_128x64    0.892     0.008   0.129   1.028 2.500   3.528
u_dp.u_sport.u_sbuf1.u_bank1 fakeram7_128x64    0.892     0.001   0.129   1.022 2.500   3.522
u_ucode.u_bank_hi            fakeram7_256x32    2.690     0.000   0.129   2.819 2.500   5.319
u_ucode.u_bank_lo            fakeram7_256x32    2.690     0.006   0.129   2.824 2.500   5.324
============================ =============== ======== ========= ======= ======= ===== =======

Combinational logic by unit (mW). Each combinational cell is split equally among the units whose flip-flops, clock gates, macros or output ports its output reaches through combinational cells, hold buffers and port buffers; cell counts are the shares.

================================= ===== ======== ========= ======= ===== =====
unit                              cells internal switching leakage total     %
================================= ===== ======== ========= ======= ===== =====
sequencer                           943    0.009     0.013   0.001 0.023   1.0
register file                       210    0.012     0.012   0.000 0.024   1.0
multipliers                        3552    0.579     0.812   0.003 1.394  59.8
accumulators and ALU               2369    0.230     0.315   0.003 0.548  23.5
output queue                       1118    0.012     0.012   0.002 0.026   1.1
skid buffers                        184    0.002     0.003   0.000 0.005   0.2
stream port and address generator   757    0.019     0.045   0.001 0.064   2.8
lane registers                      661    0.004     0.022   0.001 0.027   1.1
microcode memory                    222    0.006     0.013   0.000 0.020   0.8
issue and operand stages           1086    0.076     0.123   0.001 0.201   8.6
output ports                        100    0.000     0.000   0.000 0.000   0.0
no endpoint                           6    0.000     0.000   0.000 0.000   0.0
--------------------------------- ----- -------- --------- ------- ----- -----
combinational logic               11209    0.950     1.370   0.012 2.332 100.0
================================= ===== ======== ========= ======= ===== =====

Flip-flops by unit. A flop's clock is gated where its clock pin toggles less than its clock port (clk 1e+09 rising edges per second). Data held is 1 - (output toggles) / (rising edges at the clock pin), averaged over the unit's flops that see an edge.

================================= ===== ===== ======= ======= =========== =======
unit                              flops gates gated % no edge data held % flop mW
================================= ===== ===== ======= ======= =========== =======
sequencer                           281     0     0.0       0        97.2   0.369
register file                       512    16   100.0     224        53.1   0.005
multipliers                         660     0   100.0       0        72.8   1.127
accumulators and ALU                648    10    92.4     274        72.7   0.665
output queue                       1116    30    91.4    1020       100.0   0.119
skid buffers                         71     0     0.0       0        97.4   0.090
stream port and address generator   106     4     0.0       0        94.3   0.140
lane registers                      194     0     0.0       0       100.0   0.244
microcode memory                      0     1      \-       0          \-   0.000
issue and operand stages            237     1    36.7       0        82.0   0.386
--------------------------------- ----- ----- ------- ------- ----------- -------
all units                          3825    62    75.2    1518        79.4   3.147
================================= ===== ===== ======= ======= =========== =======

lane6, streaming window
-----------------------

Sign-off folder ``build/power_start/six/lane6_stream``, configuration ``signoff/records/lane6_stream.toml``, netlist ``build/lane6/final.v``.
Activity of ``dut.g_lane[0].u_lane`` on the run test=workload, over 28657 to 33284 ns (4627 ns). power_mw 31.449 mW.

Power by kind (mW):

================================== ===== ======== ========= ======= ======
kind                               cells internal switching leakage  total
================================== ===== ======== ========= ======= ======
clock tree buffers                   360    0.482     0.718   0.001  1.201
clock gates                           62    0.031     0.006   0.000  0.037
flip-flops                          3825    2.440     0.130   0.011  2.581
hold buffers                        1032    0.109     0.059   0.001  0.169
SRAM macros, Liberty                   6    9.412     0.026   0.773 10.212
combinational logic                11209    0.788     1.360   0.014  2.162
port buffers                         268    0.016     0.071   0.000  0.087
spare cells                          165    0.000     0.000   0.000  0.000
fillers, decaps and taps           26514    0.000     0.000   0.000  0.000
fakeram7_128x64, added by sign-off     4                            10.000
fakeram7_256x32, added by sign-off     2                             5.000
---------------------------------- ----- -------- --------- ------- ------
total                              43441   13.277     2.370   0.801 31.449
================================== ===== ======== ========= ======= ======

Leakage of all cells is 0.801 mW. The kinds add up to 31.449 mW against power_mw 31.449 mW.
Sign-off adds 2.500 mW to each of the 4 fakeram7_128x64 (power.macro_mw).
Sign-off adds 2.500 mW to each of the 2 fakeram7_256x32 (power.macro_mw).

Macros (mW): the Liberty power of each instance, and what sign-off adds to it:

============================ =============== ======== ========= ======= ======= ===== =======
instance                     cell            internal switching leakage Liberty added counted
============================ =============== ======== ========= ======= ======= ===== =======
u_dp.u_sport.u_sbuf0.u_bank0 fakeram7_128x64    0.981     0.012   0.129   1.122 2.500   3.622
u_dp.u_sport.u_sbuf0.u_bank1 fakeram7_128x64    0.971     0.002   0.129   1.102 2.500   3.602
u_dp.u_sport.u_sbuf1.u_bank0 fakeram7_128x64    1.035     0.010   0.129   1.174 2.500   3.674
u_dp.u_sport.u_sbuf1.u_bank1 fakeram7_128x64    1.045     0.002   0.129   1.176 2.500   3.676
u_ucode.u_bank_hi            fakeram7_256x32    2.690     0.000   0.129   2.819 2.500   5.319
u_ucode.u_bank_lo            fakeram7_256x32    2.690     0.000   0.129   2.819 2.500   5.319
============================ =============== ======== ========= ======= ======= ===== =======

Combinational logic by unit (mW). Each combinational cell is split equally among the units whose flip-flops, clock gates, macros or output ports its output reaches through combinational cells, hold buffers and port buffers; cell counts are the shares.

================================= ===== ======== ========= ======= ===== =====
unit                              cells internal switching leakage total     %
================================= ===== ======== ========= ======= ===== =====
sequencer                           943    0.004     0.003   0.001 0.008   0.4
register file                       210    0.022     0.048   0.000 0.070   3.3
multipliers                        3552    0.424     0.570   0.003 0.998  46.2
accumulators and ALU               2369    0.140     0.197   0.004 0.342  15.8
output queue                       1118    0.067     0.165   0.002 0.235  10.8
skid buffers                        184    0.019     0.022   0.000 0.042   1.9
stream port and address generator   757    0.068     0.239   0.001 0.308  14.2
lane registers                      661    0.005     0.029   0.001 0.035   1.6
microcode memory                    222    0.000     0.001   0.000 0.001   0.0
issue and operand stages           1086    0.037     0.080   0.001 0.118   5.5
output ports                        100    0.001     0.005   0.000 0.005   0.3
no endpoint                           6    0.000     0.000   0.000 0.000   0.0
--------------------------------- ----- -------- --------- ------- ----- -----
combinational logic               11209    0.788     1.360   0.014 2.162 100.0
================================= ===== ======== ========= ======= ===== =====

Flip-flops by unit. A flop's clock is gated where its clock pin toggles less than its clock port (clk 1e+09 rising edges per second). Data held is 1 - (output toggles) / (rising edges at the clock pin), averaged over the unit's flops that see an edge.

================================= ===== ===== ======= ======= =========== =======
unit                              flops gates gated % no edge data held % flop mW
================================= ===== ===== ======= ======= =========== =======
sequencer                           281     0     0.0       0        99.3   0.357
register file                       512    16   100.0     512          \-   0.126
multipliers                         660     0    80.0     528        83.3   0.295
accumulators and ALU                648    10    54.6     320        80.3   0.558
output queue                       1116    30    91.4    1020        72.1   0.399
skid buffers                         71     0     0.0       0        77.6   0.115
stream port and address generator   106     4     0.0       0        85.9   0.158
lane registers                      194     0     0.0       0       100.0   0.244
microcode memory                      0     1      \-       0          \-   0.000
issue and operand stages            237     1    36.7       0        93.2   0.330
--------------------------------- ----- ----- ------- ------- ----------- -------
all units                          3825    62    65.4    2380        88.7   2.581
================================= ===== ===== ======= ======= =========== =======

lane6 member, SIMD window
-------------------------

Sign-off folder ``build/power_start/six/lane6_member_simd``, configuration ``signoff/records/lane6_member_simd.toml``, netlist ``build/lane6/final.v``.
Activity of ``dut.g_lane[3].u_lane`` on the run test=workload, over 4544 to 17681 ns (13137 ns). power_mw 25.465 mW.

Power by kind (mW):

================================== ===== ======== ========= ======= ======
kind                               cells internal switching leakage  total
================================== ===== ======== ========= ======= ======
clock tree buffers                   360    0.586     0.871   0.001  1.459
clock gates                           62    0.031     0.006   0.000  0.037
flip-flops                          3825    2.828     0.291   0.011  3.130
hold buffers                        1032    0.061     0.019   0.001  0.081
SRAM macros, Liberty                   6    2.675     0.014   0.773  3.463
combinational logic                11209    0.935     1.342   0.012  2.289
port buffers                         268    0.002     0.005   0.000  0.007
spare cells                          165    0.000     0.000   0.000  0.000
fillers, decaps and taps           26514    0.000     0.000   0.000  0.000
fakeram7_128x64, added by sign-off     4                            10.000
fakeram7_256x32, added by sign-off     2                             5.000
---------------------------------- ----- -------- --------- ------- ------
total                              43441    7.117     2.548   0.799 25.465
================================== ===== ======== ========= ======= ======

Leakage of all cells is 0.799 mW. The kinds add up to 25.465 mW against power_mw 25.465 mW.
Sign-off adds 2.500 mW to each of the 4 fakeram7_128x64 (power.macro_mw).
Sign-off adds 2.500 mW to each of the 2 fakeram7_256x32 (power.macro_mw).

Macros (mW): the Liberty power of each instance, and what sign-off adds to it:

============================ =============== ======== ========= ======= ======= ===== =======
instance                     cell            internal switching leakage Liberty added counted
============================ =============== ======== ========= ======= ======= ===== =======
u_dp.u_sport.u_sbuf0.u_bank0 fakeram7_128x64    0.446     0.004   0.129   0.579 2.500   3.079
u_dp.u_sport.u_sbuf0.u_bank1 fakeram7_128x64    0.446     0.001   0.129   0.575 2.500   3.075
u_dp.u_sport.u_sbuf1.u_bank0 fakeram7_128x64    0.892     0.008   0.129   1.028 2.500   3.528
u_dp.u_sport.u_sbuf1.u_bank1 fakeram7_128x64    0.892     0.001   0.129   1.022 2.500   3.522
u_ucode.u_bank_hi            fakeram7_256x32    0.000     0.000   0.129   0.129 2.500   2.629
u_ucode.u_bank_lo            fakeram7_256x32    0.000     0.000   0.129   0.129 2.500   2.629
============================ =============== ======== ========= ======= ======= ===== =======

Combinational logic by unit (mW). Each combinational cell is split equally among the units whose flip-flops, clock gates, macros or output ports its output reaches through combinational cells, hold buffers and port buffers; cell counts are the shares.

================================= ===== ======== ========= ======= ===== =====
unit                              cells internal switching leakage total     %
================================= ===== ======== ========= ======= ===== =====
sequencer                           943    0.000     0.000   0.001 0.001   0.1
register file                       210    0.012     0.012   0.000 0.024   1.1
multipliers                        3552    0.579     0.812   0.003 1.394  60.9
accumulators and ALU               2369    0.230     0.315   0.003 0.548  23.9
output queue                       1118    0.012     0.012   0.002 0.026   1.2
skid buffers                        184    0.002     0.003   0.000 0.005   0.2
stream port and address generator   757    0.019     0.045   0.001 0.064   2.8
lane registers                      661    0.004     0.022   0.001 0.026   1.1
microcode memory                    222    0.000     0.000   0.000 0.000   0.0
issue and operand stages           1086    0.076     0.122   0.001 0.199   8.7
output ports                        100    0.000     0.000   0.000 0.000   0.0
no endpoint                           6    0.000     0.000   0.000 0.000   0.0
--------------------------------- ----- -------- --------- ------- ----- -----
combinational logic               11209    0.935     1.342   0.012 2.289 100.0
================================= ===== ======== ========= ======= ===== =====

Flip-flops by unit. A flop's clock is gated where its clock pin toggles less than its clock port (clk 1e+09 rising edges per second). Data held is 1 - (output toggles) / (rising edges at the clock pin), averaged over the unit's flops that see an edge.

================================= ===== ===== ======= ======= =========== =======
unit                              flops gates gated % no edge data held % flop mW
================================= ===== ===== ======= ======= =========== =======
sequencer                           281     0     0.0       0       100.0   0.353
register file                       512    16   100.0     224        53.1   0.005
multipliers                         660     0   100.0       0        72.8   1.127
accumulators and ALU                648    10    92.4     274        72.7   0.665
output queue                       1116    30    91.4    1020       100.0   0.119
skid buffers                         71     0     0.0       0        97.4   0.090
stream port and address generator   106     4     0.0       0        94.3   0.140
lane registers                      194     0     0.0       0       100.0   0.244
microcode memory                      0     1      \-       0          \-   0.000
issue and operand stages            237     1    36.7       0        82.0   0.386
--------------------------------- ----- ----- ------- ------- ----------- -------
all units                          3825    62    75.2    1518        79.8   3.130
================================= ===== ===== ======= ======= =========== =======

lane6 member, streaming window
------------------------------

Sign-off folder ``build/power_start/six/lane6_member_stream``, configuration ``signoff/records/lane6_member_stream.toml``, netlist ``build/lane6/final.v``.
Activity of ``dut.g_lane[3].u_lane`` on the run test=workload, over 28657 to 33284 ns (4627 ns). power_mw 31.622 mW.

Power by kind (mW):

================================== ===== ======== ========= ======= ======
kind                               cells internal switching leakage  total
================================== ===== ======== ========= ======= ======
clock tree buffers                   360    0.468     0.704   0.001  1.173
clock gates                           62    0.030     0.006   0.000  0.036
flip-flops                          3825    2.513     0.173   0.011  2.697
hold buffers                        1032    0.123     0.063   0.001  0.187
SRAM macros, Liberty                   6    9.412     0.026   0.773 10.212
combinational logic                11209    0.813     1.396   0.013  2.222
port buffers                         268    0.018     0.077   0.000  0.095
spare cells                          165    0.000     0.000   0.000  0.000
fillers, decaps and taps           26514    0.000     0.000   0.000  0.000
fakeram7_128x64, added by sign-off     4                            10.000
fakeram7_256x32, added by sign-off     2                             5.000
---------------------------------- ----- -------- --------- ------- ------
total                              43441   13.377     2.444   0.801 31.622
================================== ===== ======== ========= ======= ======

Leakage of all cells is 0.801 mW. The kinds add up to 31.622 mW against power_mw 31.622 mW.
Sign-off adds 2.500 mW to each of the 4 fakeram7_128x64 (power.macro_mw).
Sign-off adds 2.500 mW to each of the 2 fakeram7_256x32 (power.macro_mw).

Macros (mW): the Liberty power of each instance, and what sign-off adds to it:

============================ =============== ======== ========= ======= ======= ===== =======
instance                     cell            internal switching leakage Liberty added counted
============================ =============== ======== ========= ======= ======= ===== =======
u_dp.u_sport.u_sbuf0.u_bank0 fakeram7_128x64    0.981     0.012   0.129   1.122 2.500   3.622
u_dp.u_sport.u_sbuf0.u_bank1 fakeram7_128x64    0.971     0.002   0.129   1.102 2.500   3.602
u_dp.u_sport.u_sbuf1.u_bank0 fakeram7_128x64    1.035     0.010   0.129   1.174 2.500   3.674
u_dp.u_sport.u_sbuf1.u_bank1 fakeram7_128x64    1.045     0.002   0.129   1.176 2.500   3.676
u_ucode.u_bank_hi            fakeram7_256x32    2.690     0.000   0.129   2.819 2.500   5.319
u_ucode.u_bank_lo            fakeram7_256x32    2.690     0.000   0.129   2.819 2.500   5.319
============================ =============== ======== ========= ======= ======= ===== =======

Combinational logic by unit (mW). Each combinational cell is split equally among the units whose flip-flops, clock gates, macros or output ports its output reaches through combinational cells, hold buffers and port buffers; cell counts are the shares.

================================= ===== ======== ========= ======= ===== =====
unit                              cells internal switching leakage total     %
================================= ===== ======== ========= ======= ===== =====
sequencer                           943    0.004     0.003   0.001 0.008   0.4
register file                       210    0.032     0.061   0.000 0.093   4.2
multipliers                        3552    0.367     0.500   0.004 0.870  39.2
accumulators and ALU               2369    0.195     0.254   0.003 0.452  20.4
output queue                       1118    0.086     0.200   0.002 0.288  13.0
skid buffers                        184    0.019     0.022   0.000 0.042   1.9
stream port and address generator   757    0.068     0.239   0.001 0.308  13.9
lane registers                      661    0.005     0.029   0.001 0.036   1.6
microcode memory                    222    0.000     0.001   0.000 0.001   0.0
issue and operand stages           1086    0.037     0.080   0.001 0.118   5.3
output ports                        100    0.001     0.005   0.000 0.006   0.3
no endpoint                           6    0.000     0.000   0.000 0.000   0.0
--------------------------------- ----- -------- --------- ------- ----- -----
combinational logic               11209    0.813     1.396   0.013 2.222 100.0
================================= ===== ======== ========= ======= ===== =====

Flip-flops by unit. A flop's clock is gated where its clock pin toggles less than its clock port (clk 1e+09 rising edges per second). Data held is 1 - (output toggles) / (rising edges at the clock pin), averaged over the unit's flops that see an edge.

================================= ===== ===== ======= ======= =========== =======
unit                              flops gates gated % no edge data held % flop mW
================================= ===== ===== ======= ======= =========== =======
sequencer                           281     0     0.0       0        99.3   0.357
register file                       512    16   100.0     512          \-   0.149
multipliers                         660     0    80.0     528        75.1   0.309
accumulators and ALU                648    10    54.6     354        69.5   0.584
output queue                       1116    30    91.4    1020        66.8   0.451
skid buffers                         71     0     0.0       0        77.6   0.115
stream port and address generator   106     4     0.0       0        85.9   0.158
lane registers                      194     0     0.0       0       100.0   0.244
microcode memory                      0     1      \-       0          \-   0.000
issue and operand stages            237     1    36.7       0        93.2   0.330
--------------------------------- ----- ----- ------- ------- ----------- -------
all units                          3825    62    65.4    2414        85.6   2.697
================================= ===== ===== ======= ======= =========== =======

cluster6, top level
-------------------

Sign-off folder ``build/signoff/cluster6``, configuration ``signoff/cluster6.toml``, netlist ``build/cluster6/final.v``.
Activity of ``dut`` on the run test=workload, over the whole run (46969 ns). power_mw 162.674 mW.

Power by kind (mW):

=========================== ===== ======== ========= ======= =======
kind                        cells internal switching leakage   total
=========================== ===== ======== ========= ======= =======
clock tree buffers            156    0.644     1.139   0.000   1.783
flip-flops                   3111    3.800     0.074   0.009   3.883
hold buffers                 2266    0.069     0.021   0.002   0.093
combinational logic         15399    0.399     0.690   0.031   1.120
port buffers                  167    0.005     0.017   0.001   0.022
spare cells                   210    0.000     0.000   0.000   0.000
fillers, decaps and taps    48485    0.000     0.000   0.000   0.000
hardened blocks                 6    0.000     0.000   0.000   0.000
slc_lane, added by sign-off     6                            155.773
--------------------------- ----- -------- --------- ------- -------
total                       69800    4.917     1.941   0.043 162.674
=========================== ===== ======== ========= ======= =======

Leakage of all cells is 0.043 mW. The kinds add up to 162.674 mW against power_mw 162.674 mW.
Sign-off adds 25.962 mW to each of the 6 slc_lane (build/signoff/lane6/report.json).

Macros (mW): the Liberty power of each instance, and what sign-off adds to it:

================ ======== ======== ========= ======= ======= ====== =======
instance         cell     internal switching leakage Liberty  added counted
================ ======== ======== ========= ======= ======= ====== =======
g_lane[0].u_lane slc_lane    0.000     0.000   0.000   0.000 25.962  25.962
g_lane[1].u_lane slc_lane    0.000     0.000   0.000   0.000 25.962  25.962
g_lane[2].u_lane slc_lane    0.000     0.000   0.000   0.000 25.962  25.962
g_lane[3].u_lane slc_lane    0.000     0.000   0.000   0.000 25.962  25.962
g_lane[4].u_lane slc_lane    0.000     0.000   0.000   0.000 25.962  25.962
g_lane[5].u_lane slc_lane    0.000     0.000   0.000   0.000 25.962  25.962
================ ======== ======== ========= ======= ======= ====== =======

Combinational logic by unit (mW). Each combinational cell is split equally among the units whose flip-flops, clock gates, macros or output ports its output reaches through combinational cells, hold buffers and port buffers; cell counts are the shares.

===================== ===== ======== ========= ======= ===== =====
unit                  cells internal switching leakage total     %
===================== ===== ======== ========= ======= ===== =====
switch skid buffers    3574    0.120     0.180   0.006 0.305  27.3
switch ingress stages  1910    0.040     0.051   0.003 0.094   8.4
switch egress stages   3687    0.206     0.387   0.007 0.600  53.5
switch routing          655    0.000     0.000   0.001 0.001   0.1
broadcast              1680    0.005     0.011   0.006 0.022   2.0
APB block               221    0.000     0.000   0.001 0.001   0.1
top registers           250    0.000     0.000   0.000 0.001   0.0
configuration master   1404    0.001     0.001   0.004 0.006   0.5
reset control            59    0.000     0.000   0.000 0.000   0.0
lane inputs            1488    0.018     0.042   0.003 0.064   5.7
output ports            471    0.008     0.017   0.001 0.026   2.3
--------------------- ----- -------- --------- ------- ----- -----
combinational logic   15399    0.399     0.690   0.031 1.120 100.0
===================== ===== ======== ========= ======= ===== =====

Flip-flops by unit. A flop's clock is gated where its clock pin toggles less than its clock port (clk 1e+09 rising edges per second, pclk 9.998e+07 rising edges per second). Data held is 1 - (output toggles) / (rising edges at the clock pin), averaged over the unit's flops that see an edge.

===================== ===== ===== ======= ======= =========== =======
unit                  flops gates gated % no edge data held % flop mW
===================== ===== ===== ======= ======= =========== =======
switch skid buffers    1136     0     0.0       0        94.3   1.472
switch ingress stages   574     0     0.0       0        94.6   0.735
switch egress stages    576     0     0.0       0        93.3   0.755
switch routing           88     0     0.0       0       100.0   0.112
broadcast               345     0     0.0       0        99.1   0.431
APB block                92     0     0.0       0        99.2   0.012
top registers            86     0     0.0       0       100.0   0.105
configuration master    182     0     0.0       0        99.9   0.226
reset control            32     0     0.0       0       100.0   0.035
--------------------- ----- ----- ------- ------- ----------- -------
all units              3111     0     0.0       0        95.5   3.883
===================== ===== ===== ======= ======= =========== =======

cluster6, one master and members
--------------------------------

The top's own cells from ``build/signoff/cluster6``, one master lane from ``build/signoff/lane6`` and 5 member lanes from ``build/power_start/six/lane6_member`` (mW):

================================================ ===== ====== =======
part                                             count   each   total
================================================ ===== ====== =======
top's own cells                                      1  6.902   6.902
master lane                                          1 25.962  25.962
member lanes                                         5 24.468 122.340
------------------------------------------------ ----- ------ -------
cluster estimate                                              155.204
cluster power_mw, 6 lanes at the master's figure              162.674
================================================ ===== ====== =======

