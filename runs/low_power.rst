Low-power release 3.0
=====================

Release 3.0 is the 1.0 GHz grade at lower power, on the outline, pins,
ports, port budgets, constraints, clock period and cycle behaviour of
release 1.2, and with its register answers (revision 1). Its levels are
``lane_lp`` and ``cluster_lp``, built by ``make flow-lp views-lp`` from
the low-power file list (``make lp-rtl``: the base RTL with the same-name
overlays of ``rtl/lp``) with the patches of release 1.2 applied to a copy
in ``build/eco_lp``. The plan is in the plan's Low-power release section,
and the breakdown of release 1.1 before any change in
``runs/power_start.rst`` (``power_start``).

The specification's goals are 35.7 mW for the lane and 293.8 mW for the
cluster on the workload run at the typical corner, each lane counted with
the lane's figure. The whole sign-off of both levels with ``--record``
(run ``low_power``) passed:

========================= ======== ============ ========= ==============
figure                    lane 1.1 ``lane_lp``  top 1.1   ``cluster_lp``
========================= ======== ============ ========= ==============
``power_mw``              38.078   25.358       313.114   211.274
goal                      \-       at most 35.7 \-        at most 293.8
logic, less 2.5 mW a bank 23.078   10.358       193.114   91.274
standard cells only       6.148    4.354        8.488     8.407
setup WNS, SS             +47.3 ps +95.0 ps     +136.6 ps +133.5 ps
hold WNS, FF              +8.8 ps  +12.6 ps     +14.1 ps  +12.2 ps
static IR drop            0.186%   0.109%       0.820%    0.580%
hold cells                1,425    782          2,360     1,688
clock gates               46       62           0         0
workload energy           1,946 nJ 1,296 nJ     \-        \-
========================= ======== ============ ========= ==============

The 1.1 columns are sign-off's runs of release 1.1 (``spare_cells``,
rebuilt unchanged by every release since), and the 3.0 columns run
``low_power``. The lane's logic falls by 55%, its standard cells alone by
29%; the cluster's logic falls by 53%. The databases signed off have the
sha256 ``b25b8bb173c051ee`` (lane) and ``dbb49998b207295f`` (top).

``SIGNOFF PASS lane_lp: 28 passed`` and ``SIGNOFF PASS cluster_lp: 29
passed`` (``record`` is not applicable in a recording run); ``runs/signoff.csv``
holds their rows.

Attempts
--------

One attempt, with the two levers that the breakdown justifies, met both
goals with 10.3 mW a lane and 82.5 mW for the cluster to spare, so no
second or third attempt was made and ``signoff/pending`` stays empty.

Levers, each on its own
-----------------------

Each lever was built on its own as a record-only lane (``make
lp-levers``: ``lane_lp_banks`` with only the bank gates, ``lane_lp_cmac``
with only the CMAC and operand gates), through the whole flow to the
routed database, and measured by sign-off's power check over the whole
workload and the two windows of ``power_start`` (SIMD 5,024 to 18,281 ns,
streaming 32,783 to 37,484 ns; ``signoff/records/lane_lp_*_whole.toml``,
``_simd`` and ``_stream``). Lane 0, mW:

================================================== ====== ====== =========
lane                                               whole  SIMD   streaming
================================================== ====== ====== =========
release 1.1 (``signoff/lane``, ``power_start``)    38.078 39.339 40.465
bank gates only (``lane_lp_banks``)                27.102 31.219 33.596
CMAC and operand gates only (``lane_lp_cmac``)     36.352 38.819 38.621
both, release 3.0 (``low_power``, ``power_start``) 25.358 30.683 31.646
================================================== ====== ====== =========

========================== ====== ===== =========
saving against release 1.1 whole  SIMD  streaming
========================== ====== ===== =========
bank gates                 10.976 8.120 6.869
CMAC and operand gates     1.726  0.520 1.844
both                       12.720 8.656 8.819
========================== ====== ===== =========

The plan expected 10.9 mW from the bank gates and 1.3 to 1.5 mW from the
CMAC's. The two add within 0.02 mW of the whole run's saving, so they do
not interact there. In the windows the banks are enabled more often
(SIMD: the microcode in every cycle; streaming: both stream buffers), so
their saving falls to 8.1 and 6.9 mW; the lane then still draws 30.7 and
31.6 mW, below the goal, so the whole-run figure does not rest on idle
phases alone.

Levers left, with their figures:

* Hold buffers: 1,425 cells drew 0.084 mW in release 1.1. The repair
  margin (21 ps, 14 ps on scan hops) stays, for the reason that
  ``flow/lane/config.tcl`` gives: sign-off reads fast-corner hold up to
  4 ps below the repair margin, and the margin keeps at least 10 ps at
  sign-off for the 4 to 6 ps that flat timing may take off inside the
  lane. The banks behind their gates are clocked one gate later, which
  takes hold off their inputs, and the lane now needs 782 hold cells
  (0.031 mW).
* Threshold voltage and downsizing: the cells' leakage is 0.027 mW at the
  typical corner (0.800 mW in all, of which 0.773 mW is the six banks'),
  so no swap could save more than that.
* Clock tree: the tree buffers drew 1.515 mW; with the gates they draw
  1.037 mW, since a leaf below a closed gate stops with it. The tree
  builder places each gate among its sinks, and nothing else was changed.
* Operand isolation inside the multipliers: the operand registers now hold
  while no operation is valid, but an ALU operation still loads them, and
  the partial-product logic draws 0.60 mW of the lane's 1.15 mW of
  combinational logic over the whole run (multipliers, ``power_start``
  tables of ``lane_lp``), mostly in the streaming window, where no stage
  program multiplies. Separate multiplier operand registers, loaded only
  for products, would save about 0.5 mW a lane; that changes the CMAC's
  ports and was not needed for the goal, so it is left for a later
  release.

Power by kind, lane 0
---------------------

From ``scripts/power_breakdown.py`` on sign-off's power runs (``make
power-start`` and ``make power-start POWER_LEVEL=lane_lp POWER_TOP=cluster_lp
POWER_OUT=build/power_start/lp``), mW:

=========================== ====== ====== ====== ====== ====== ======
kind                        1.1    3.0    1.1    3.0    1.1    3.0
                            whole  whole  SIMD   SIMD   stream stream
=========================== ====== ====== ====== ====== ====== ======
SRAM banks, own Liberty     16.931 6.004  16.933 8.820  16.963 10.210
SRAM banks, added (6 x 2.5) 15.000 15.000 15.000 15.000 15.000 15.000
flip-flops                  3.290  2.077  3.584  3.142  4.017  2.729
clock tree buffers          1.515  1.037  1.512  1.423  1.512  1.158
clock gates                 0.019  0.033  0.019  0.038  0.019  0.036
combinational logic         1.217  1.154  2.225  2.222  2.591  2.337
hold buffers                0.084  0.031  0.054  0.027  0.284  0.098
port buffers                0.022  0.022  0.012  0.011  0.079  0.078
total                       38.078 25.358 39.339 30.683 40.465 31.646
=========================== ====== ====== ====== ====== ====== ======

The member lane (lane 3, ``signoff/records/lane_lp_member.toml``) draws
23.653 mW over the whole run in 3.0, against 37.764 mW in 1.1, and 25.188
mW over the SIMD window. One master and seven members give an estimate of
199.34 mW for the cluster (310.91 mW in 1.1), below the 211.27 mW that
sign-off counts with lane 0 eight times.

The top's own cells draw 8.407 mW (8.488 mW in 1.1): its RTL is release
1.2's, and only its clock tree and repair follow the new lane's views.

At full stream rate (the streaming window, record-only power and drop
runs in ``build/power_window``, run ``power_window``, with each lane
drawing its own window figure through ``power.macro_mw``), the cluster
draws 266.27 mW in 3.0 against 337.06 mW in 1.1, with 0.773% of drop on
``VDD`` and 0.685% on ``VSS`` (1.1: 0.873% and 0.860%), and the lane 31.65
mW with 0.129% (1.1: 40.47 mW, 0.187%).

Function and checks
-------------------

* The locked bench passes unchanged on the 3.0 list without the register
  patch (``make bench-lp``: 13 passed, 0 failed), and both 3.0 levels'
  sign-off benches, gate simulations, coverage (100% of lines and
  branches) and mutants pass with release 1.2's bench patch.
* ``make lp-unit`` runs the datapath and the lane beside the base units
  for 2 M cycles each, with 1,127 and 643 resets, most of them while the
  gates are stopped, and every output equal in every cycle where the base
  drives a value; after each reset it checks that the four accumulators
  read zero, the live flags are set, and four edges later the M3, AC and
  WB registers hold the values of NOP. ``make lp-gates`` runs the routed
  ``lane_lp`` netlist beside the base lane for 2 M cycles.
* ``make lp-mutants`` plants 46 faults in the new enables (stuck closed,
  inverted, the accumulators' reset term dropped, a live flag not set in
  reset or cut from the chain, a bank's gate on the other bank's enable,
  and more); all 46 are caught. The 17 gates held open change power only,
  and the benches pass on them as expected; they are not counted as
  caught, and no proof was run on them.
* ``make formal-lane`` and ``make formal-answer`` pass on the patched 3.0
  list (``eco_lp``), and the planted fault fails the lane proof there.
  ``make eco-mutants`` catches the seven mutants of the register patch on
  the 3.0 copy too.
* ``make bench-access`` and ``make bench-answer`` pass on the base list
  and on the patched 3.0 list, 13 of 13 runs each; the access check saw
  the same guarded requests on both (6 with ``lane_running`` set, in
  ``simd_group``). ``make bench-lanes`` passes on both in CI.
* ``make checks-lp``: 37 scan chains shift with 0 wrong bits (every new
  gate is transparent while ``scan_en`` is high), xprop passes, flat
  timing meets (setup +89.4 ps at SS, hold +3.4 ps at FF in ``func``,
  +12.3 ps in ``shift``), SLVT is 1.45% of the lane's logic cells and
  4.89% of the top's, read levels at most 5, and the memory map passes.
* ``make lp-outline``: the die, every pin, the LEF ports and the places of
  the lanes and of each lane's six banks equal release 1.1's at both
  levels. No macro moved.
* Spare cells: 10 groups of 15 in the lane and 18 groups in the top, 150
  and 270 cells, the groups and mix of release 1.1, so 3.0 can take a
  metal-only ECO.
* The bench's rates, hop latencies and broadcast skew are those of 1.1:
  7,976.6 complex MACs and 996 samples per 1,000 cycles, every hop 4
  cycles, skew 0.

Timing
------

Worst paths at sign-off (``low_power``):

============== ======== ========= ======================================================================
level          check    slack     path
============== ======== ========= ======================================================================
``lane_lp``    setup SS +95.0 ps  ``u_dp.u_cmac.m3_q_sum[0]`` to ``u_dp.u_cmac.ac_product_q[32]``
``lane_lp``    hold FF  +12.6 ps  ``u_dp.u_cmac.ac_writes_acc`` to ``u_dp.u_rf.g_entry[7].value[19]/SI``
``cluster_lp`` setup SS +133.5 ps ``m_axis1_tready`` to ``u_switch.g_egress[9].u_skid.spare_data[10]``
``cluster_lp`` hold FF  +12.2 ps  ``apb_pwdata[8]`` to ``u_apb.req_wdata[8]``
============== ======== ========= ======================================================================

The lane's setup margin doubles from 1.1's +47.3 ps: the CMAC's product
rows and sums load only when read, and the bank behind its gate is
clocked later than before. The flow's own fast-corner timing, and flat
timing across both levels, read one CMAC hold path at +3.4 ps, from
``m2_rows_iq[65]`` (behind the product gate) to ``m3_q_sum[32]`` (behind
the M3 gate), where the two gated branches of the tree arrive 30 ps apart
at FF. Sign-off reads the lane's worst hold end at +12.6 ps. The path
meets with the 8 ps uncertainty included. Hold repair after the tree left
every end at +21 ps or more on the placement's wire estimate, and the
global route's wires took 17 ps off this one.

The lane's clock tree has 22.1 ps of skew and 207.9 ps of latency at SS
(23.0 and 195.7 ps in 1.1).

Pictures
--------

.. image:: ../doc/images/lane_lp.png

.. image:: ../doc/images/cluster_lp.png

Open
----

* The six banks' own Liberty power is clock-pin energy on every edge,
  whatever the enable; the bank gates save it as that view charges it. A
  compiled memory that gates its clock inside would save less here; the
  figures rest on the kit's typical-only views.
* Flat timing reads +3.4 ps of hold on one CMAC path between two gated
  branches, against +8.8 ps in release 1.1.
* Operand isolation inside the multipliers is left (about 0.5 mW a lane).
