# Stream lane cluster

The stream lane cluster is a stream and SIMD accelerator for a baseband
SoC, between its digital front-end and its channel decoders. Eight lane
partitions, each with a microcode sequencer, a complex register file, a
pipelined complex multiply-accumulate unit and a stream port over
ping-pong buffers, sit around a shared top with a 10-port stream switch,
the SIMD broadcast fan-out and an APB configuration block. It is built on
ASAP7 in two grades, 1.0 GHz and 1.2 GHz, on the same outline, pins and
cycle behaviour, with its memories rebanked onto the new SRAM release:
six macros a lane, 48 in all.

![cluster floorplan](doc/images/cluster_floorplan.png)

The top as routed (426.5 x 222.2 um), drawn from its final DEF without the
supply layers. The north lanes are placed in R0 and the south lanes
mirrored (MX), so that every lane's pin edge (red) faces the 24 um spine.
Blue boxes are the six SRAM macros of each lane: the two microcode banks
on the west edge and the four stream-buffer banks on the east edge. The
channels between lanes are 11.5 um. Pin groups and their pin counts are
labelled: streams in on the west, streams out on the east, APB on the
north and clock, reset and scan on the south. `make flow-cluster` draws
it into `build/pictures`, and `make pictures` copies every picture into
`doc/images`. The layout pictures of both levels without the supply nets
are `doc/images/cluster.png` and `doc/images/lane.png`,
`doc/images/lane_spares.png` and `doc/images/cluster_spares.png` mark the
spare cells, and
`doc/images/cluster_eco_change.png` shows the metal-only change of
release 1.2 on four of them.

## Grades and releases

| grade | release | commit | what it is | build it with |
|---|---|---|---|---|
| 1.0 GHz | **1.2** | `63de0f8` | metal-only ECO of release 1.1 (two register answers, four spare cells) | `make flow-lane views-lane flow-cluster views-cluster flow-eco views-eco`, then `make handoff` |
| 1.0 GHz | 1.1 | `8cfd26c` | the base layers that 1.2 patches | the same stages without the ECO, then `make handoff TOP_BUILD=cluster RELEASE=1.1 HANDOFF_BASE=` |
| 1.2 GHz | **2.0** | `49d045c` | new masks at both levels, 0.833 ns at SS, the same outline and pins; registers of revision 0 (as 1.1) | `make flow-grade views-grade`, then `make handoff-grade` |

Either grade drops into the same place in the SoC (`doc/integration.rst`,
The 1.2 GHz grade). `make signoff` builds release 1.1, the 1.2 ECO and the
1.2 GHz grade from a clean checkout and runs the whole sign-off of all
five levels and the project's checks on each. `make` alone builds all
three layouts.

## Status

### 1.2 GHz grade

The 1.2 GHz grade builds the levels `lane_1200` and `cluster_1200` from
the grade's file lists (`rtl/grade_1200`: the multiply-accumulate,
accumulator adder and rounding with Kogge-Stone adders in place of ripple
adds, each proved equal to the unit that it replaces), its constraints
(`constraints/grade_1200`) and settings (`flow/lane_1200`,
`flow/cluster_1200`); release 1.1 and its ECO build unchanged
(`doc/flow.rst`, 1.2 GHz grade). Release 1.1 timed at 0.833 ns failed by
126.8 ps in the lane and 30.6 ps in the top (`runs/grade_1200_start.rst`);
the grade's plan is in `doc/plan.rst`, 1.2 GHz grade.

- Whole sign-off with `--record` (`grade_1200`, `runs/grade_1200.rst`):
  **SIGNOFF PASS** `lane_1200` (28 passed) and `cluster_1200` (29 passed)
  on the first build at 0.833 ns, setup +51.7 and +36.4 ps at SS, hold
  +13.2 and +13.5 ps at FF in both modes, 45.36 mW a lane and 373.0 mW in
  all, IR drop 0.223% and 0.976%.
- `make checks-grade` (flat timing +35.1 ps at 0.833 ns), `make
  grade-outline` (die, pins, lane and macro places and LEF ports equal to
  1.1's), `make grade-equiv` and `make handoff-grade` pass.
- **Release 2.0** is commit `49d045c`. `make signoff
  SIGNOFF_FLAGS=--release` from a fresh clone with an empty `build/` (104
  minutes): SIGNOFF PASS under the release bars for `lane`, `cluster`,
  `cluster_eco`, `lane_1200` and `cluster_1200`, every project check
  passing on 1.1, on the patched top and on the grade, and the outline
  check; then `make handoff` (lane as in 1.1) and `make handoff-grade`
  (32 views) passed, and all five databases had the checksums of their
  records (`runs/release_2_0.rst`). The `lock` check had no locked copy
  beside that clone and was not applicable there; `signoff lock` passes
  in the working checkout. Commits after `49d045c` change only documents
  and run records.

### 1.0 GHz grade

**Release 1.2** is commit `63de0f8`: a metal-only ECO of release 1.1 on
its routed top. A write to the top's read-only `LANE_STATUS` or `ID` now
ends with `apb_pslverr` and no effect, and `ID` bits 15:8 read the metal
revision, 1 (`doc/interface.rst`, Revisions). Four spare cells of the
top's group 13 carry the change, and only M1, V1, M2, V2 and M3 differ
from 1.1: no cell is added, removed, moved or resized, and the lanes are
the very files of 1.1 (`runs/eco_1_2.rst`). The frozen RTL, bench and
scripts of 1.1 are unchanged; the change is the patches and scripts of
`eco/` and the stages `flow/eco_*.tcl`.

- `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of `63de0f8`
  with an empty `build/` (61 minutes): **SIGNOFF PASS** under the release
  bars for the lane, for the 1.1 top and for the patched top
  (`cluster_eco`, 32 passed), then every project check passing on 1.1 and
  on the patched top (`runs/release_1_2.rst`).
- `make handoff` from that build: 32 views with the shift-mode Liberty of
  both levels, `handoff: PASS`, every lane view the same file as in the
  1.1 hand-off; the release record gives the top's checksums.
- The ECO's whole `--record` sign-off (`eco_1_2`): SIGNOFF PASS, 31
  passed, with the frozen table (base layers, placement, clock tree, pins,
  outline, ports and V3 to M9 unchanged) and a planted wrong ECO caught.
- Commits after `63de0f8` change only documents and run records.

**Release 1.1** is commit `8cfd26c`, the base-layer release that 1.2
patches: the lane memory-access fix (`runs/lane_access_fix.rst`) and spare
cells at both levels (`runs/spare_cells.rst`), signed off at both levels
under the release bars (`runs/release_1_1.rst`). `make` still rebuilds its
databases byte for byte (sha256 `41fe02b54282aa74` lane,
`a11e6621ae27fb4d` top), and `make handoff TOP_BUILD=cluster RELEASE=1.1
HANDOFF_BASE=` writes its hand-off. Its GDS files are now written without
dates, so their checksums differ from those in its record;
`runs/handoff_1_1.tsv` gives the checksums of its views as built now.

**Release 1.0** (commit `e083ab6`, `runs/release_1_0.rst`) is superseded.
It loses data in two cases of a memory access through the configuration
port (Design cases fixed in the RTL, in `doc/verification.rst`), which
release 1.1 fixes.

Every figure below is that of the release 1.1 build (runs `spare_cells`
and `release_1_1`), except where a row names the ECO (`eco_1_2`). RTL
freeze is at commit `3f6feb3`; the memory-access fix is the only RTL
change since, made for failing tests, and release 1.2 patches a copy.

## Targets and results

Timing is at SS, 0.63 V, 100 C for setup and FF for hold, with 5% OCV and
a 10% derate on the SRAM macros' typical-only view, so a figure that rests
on a macro path is an estimate. Power and IR drop rest on the macros'
assumed 2.5 mW and are estimates too.

| target | specification | 1.0 GHz grade (releases 1.1 and 1.2) | 1.2 GHz grade (release 2.0, run `grade_1200`) | run |
|---|---|---|---|---|
| core clock | 1.0 GHz at SS; the 1.2 GHz grade 0.833 ns | setup +47.3 ps (lane), +136.6 ps (top); flat +40.2 ps; 1.2 top +134.2 ps, on the changed path | 0.833 ns at SS: setup +51.7 ps (lane), +36.4 ps (top); flat +35.1 ps | `spare_cells`, `make flat-timing`; `eco_1_2` |
| hold | 8 ps uncertainty | +8.8 ps (lane), +14.1 ps (top) at FF in both modes; flat +8.8 ps; 1.2 top +14.1 ps | +13.2 ps (lane), +13.5 ps (top) at FF in both modes; flat +10.5 ps | same; `eco_1_2` |
| APB clock | 100 MHz, asynchronous | met, crossings pass, bounded to 1.0 ns | met, crossings pass, bounded to 0.833 ns | `spare_cells` |
| scan shift | 100 MHz | shift mode timed at both levels; 37 chains shift with 0 wrong bits | shift mode timed at both levels; 37 chains shift with 0 wrong bits | `spare_cells`, `make scan-sim-cluster` |
| lanes | 6 to 8 | 8 | 8 | `spare_cells` |
| cells | lane about 24,000, top about 17,000, about 209,000 in all (estimates) | lane 17,097 placed incl. 150 spares (14,084 synthesised), top 27,271 incl. 270 spares (14,863), 164,047 in all at 8 lanes; release 1.0: lane 17,019, top 28,063, 164,215 in all | lane 17,968 placed incl. 150 spares (15,006 synthesised), top 27,051 incl. 270 spares (14,898) | `spare_cells`, `make cell-counts`; `clean_signoff` |
| spare cells | (none) | 10 groups of 15 a lane, 18 in the top; 1,470 in the block, 1.08% of logic cells; 4 used by the 1.2 ECO | as in 1.1, none used | `spare_cells`, `eco_1_2` |
| metal-only ECO (1.2) | base layers of 1.1, fewest masks | 5 masks change (M1, V1, M2, V2, M3); 0 cells added, removed, moved or resized; 12 nets rerouted | (new masks at both levels) | `eco_1_2`, `make flow-eco` |
| hold cells in a lane | fewer than 1,500 (plan) | 1,425 (was about 4,600) | 1,452 | `spare_cells`, `make cell-counts` |
| SRAM macros | 48, none 256 x 64 | 48 (2 x 256x32, 4 x 128x64 a lane), none withdrawn | 48, none withdrawn, at 3.0 mW each | `make check-macros-lane` |
| read latency | one cycle, at most 6 gates after the macro | at most 5 gate levels after any macro | at most 5 gate levels after any macro | `make read-levels` |
| SLVT share | at most 25% of cells | lane 1.29%, top 4.48% of logic cells, routed | lane 0.38%, top 5.81% of logic cells, routed | `make slvt-share` |
| outline | about 2 to 1 | 426.5 x 222.2 um, 1.92 to 1, 94,783 um2 (goal at most 96,000) | the same die, pins and lane places as 1.1 (`make grade-outline`) | `spare_cells` |
| lane outline | starts at 52% utilisation | 96.9 x 96.9 um, 9,395 um2 (goal at most 9,500); 55.6% routed | the same as 1.1, 56.4% routed | `spare_cells` |
| channels between lanes | at most 12 um | 11.5 um | 11.5 um | `make targets` |
| routing layers | lane M1-M5, top to M7, M8-M9 power | as specified | as specified | `spare_cells` |
| static IR drop | 2% a rail over both levels (0.5% lane, 1.5% top) | lane 0.186%; top 0.820% `VDD`, 0.809% `VSS` (the same in 1.2); sum at most 1.01% | lane 0.223%, top 0.976% | `spare_cells`, `eco_1_2` |
| power | (none) | 313.1 mW a cluster, 38.08 mW a lane | 373.0 mW a cluster, 45.36 mW a lane | `spare_cells` |
| switch hop latency | equal for every kind, at most 6 cycles | 4 for all four kinds | 4 for all four kinds | `spare_cells` bench, `make bench-lanes` |
| SIMD rate | 8 complex MACs a cycle | 7,976.6 per 1,000 cycles (997 a lane) | 7,976.6 per 1,000 cycles, 9.58 G complex MACs a second (goal 9.5) | `spare_cells` bench |
| stream rate | one sample a cycle a port | 996 per 1,000 cycles | 996 per 1,000 cycles, 1.196 G samples a second a port (goal 1.18) | `spare_cells` bench |
| broadcast skew | same cycle at every lane | 0 | 0 | `spare_cells` bench |
| latency with the original memories | unchanged | the cycle-exact checks pass on the rebanked and on the original 256 x 64 memories | the grade changes no memory wrapper | `make bench`, `make bench-original` |
| mutants | survivors get better tests | cluster 30 of 30 (control 20 of 20); lane 30 of 30 (control 19 of 20, survivor 90 proved equivalent in the cluster by `make formal-lane`); 1.2 cluster 30 of 30 (20 of 20), and 7 of 7 planted in the ECO's logic | all random mutants of both levels, top control 100%; lane control mutant 90 survives sign-off and is killed by `make unit-mutant`; 10 of 10 planted in the grade's adders (`make grade-mutants`) | `spare_cells`, `eco_1_2`, `make eco-mutants` |
| coverage | (plan) 100% lines and branches | lane 483 of 483 lines, 281 of 281 branches; top 775 of 775 lines, 417 of 417 branches, with one line excluded for a branch that the documented clocks cannot reach (`make formal-answer`) | 100% of lines and branches at both levels | `release_1_1`, `doc/verification.rst` |

The IR figures assume the SoC's pads as the plan gives them (16 um on a
50 um pitch for each rail), with both rails sharing each pad row and the
first `VDD` pad 13 um from the die's west edge and 8 um from its south
edge. The integration notes give the array; at other offsets the top's
drop reached 1.51% in the drop trial (`runs/cluster_feed.rst`).

## Open items and known limits

- Release 2.0 (1.2 GHz) gives the register answers of release 1.1
  (revision 0): `ID` reads 0x5C1A0008 and a write to `LANE_STATUS` or `ID`
  completes without `apb_pslverr`, while release 1.2 (1.0 GHz) reads
  0x5C1A0108 and refuses those writes (`doc/interface.rst`, Revisions).
  Until the grade has release 1.2's change, software that must run on
  either grade must not write those two registers.

- Lane control mutant 90 (`lane_running` in the lane's own stopped term)
  survives the lane's sign-off in both grades, which judges the lane
  alone; it is proved equivalent in the cluster (`make formal-lane`), and
  the lane registers' unit test now kills it (`make unit-mutant`), both in
  CI.
- The 1.2 GHz grade's formal proofs (`make formal-lane`, `make
  formal-answer`) and the extra bench builds (`make bench-lanes`,
  `bench-access`, `bench-answer`) read the base RTL; the grade changes
  none of the units they cover, but they were not run on the grade's file
  list.
- The grade's top keeps +36.4 ps of setup at SS, its least margin, on the
  stream input budget of 450 ps into the ingress skid, as in 1.1.
- The sign-off bench sees the west-to-lane and lane-to-east hops only as
  sums at the ports. A monitor on the lane boundary measures each kind in a
  build of its own (`make bench-lanes`), which CI does not run.
- The revision bit's path of the 1.2 ECO is now the top's worst setup
  path (+134.2 ps, 2.4 ps below 1.1's worst), because it runs 29 um from
  a lane's answer through the 1.1 OR3 and the new AO22 on M2 and M3.
- The sign-off's mutants of the 1.2 top fell outside the new logic; the
  seven planted by `make eco-mutants` are all caught by the patched top
  unit test. The formal proofs and the extra bench builds read the frozen
  RTL and were not run on the patched copy.
- Every figure that touches an SRAM macro rests on its typical-only
  Liberty view and is an estimate.
- The lane's worst hold end, a scan hop, reads +8.8 ps at FF, below the
  10 ps that the lane's repair margins aimed to leave; flat timing reads
  the same.

## Using the repository

You need the machine's installed tools: the synthesis tool, the router,
the simulator and the equivalence checker named in `tools/README.rst`,
OpenROAD, KLayout with NumPy in its Python (for the layout pictures), Verilator, Yosys with its slang front end, SymbiYosys with Yices (for `make formal-lane`), the ASAP7 platform in `$FLOW_HOME`,
and the `signoff` command, which is the project's sign-off. Only SIGNOFF
PASS from that command counts as signed off.

| command | what it does |
|---|---|
| `make test` | the CI suite: unit tests and the surviving mutant's unit test, the planted cases of the netlist checks, the patched top unit test and the ECO's mutants, the grade's unit proofs, unit tests and mutants, function sign-off of both levels, of the patched top and of both grade levels (lock, design, bench, coverage, mutants), the lane through global placement with its floorplan and scan checks and its equivalence proof, and early sign-off of both levels |
| `make bench` | the testbench runs in Verilator, with the directed seed of the random programs |
| `make bench-original` | the same runs on the original 256 x 64 memories |
| `make bench-lanes` | the runs with a monitor on every lane boundary, for the hop kinds |
| `make bench-access` | every run with the lane access check bound into every lane |
| `make formal-lane` | the proof of the lane access check on the configuration master and one lane, part of `make test` |
| `make bench-answer` | every run with the check that the excluded answer-drop branch of the configuration master stays unreached |
| `make formal-answer` | the proof of that check at the documented clocks, and its expected failure at a 3 ns `pclk` (outside CI, about 5 minutes) |
| `make model` | the Murphi models of the switch's flow control (outside CI) |
| `make flow-lane views-lane flow-cluster` | both levels of release 1.1 to GDS |
| `make flow-eco views-eco` | the release 1.2 ECO on the routed 1.1 top, its views, its comparison with 1.1 and its pictures |
| `make pictures` | copies the pictures that the flow drew in `build/pictures` into `doc/images`, the only command that writes there |
| `make eco-bench`, `make eco-unit`, `make eco-mutants` | the patched bench and top unit test on the patched RTL, and the mutants of the ECO's logic |
| `make handoff` | release 1.2: GDS, LEF, Liberty of both modes, netlist, SPEF and SDC of each level, with a manifest; the lane held to the 1.1 files |
| `make handoff TOP_BUILD=cluster RELEASE=1.1 HANDOFF_BASE=` | the same for release 1.1 |
| `make signoff` | both levels of 1.1, the ECO and both levels of the 1.2 GHz grade from a clean checkout, the whole sign-off of each, then the project's own checks on 1.1, on the patched top and on the grade |
| `make flow-grade views-grade` | both levels of the 1.2 GHz grade to GDS and their views |
| `make grade-start`, `make grade-end` | release 1.1 timed at 0.833 ns before any change, and the grade's paths before and after |
| `make grade-equiv`, `make grade-equiv-fault`, `make grade-unit`, `make grade-mutants` | each replaced unit proved equal to the base unit (and seen failing on a planted fault), the datapath and prefix adder unit tests on the grade's files, and mutants of the grade's adders |
| `make grade-outline`, `make grade-outline-fault` | the grade's die, pins, block places and LEF ports against 1.1's, and the same check on a moved pin |
| `make checks-grade`, `make handoff-grade` | the project's checks on the grade, and its hand-off in `build/handoff_1200` |
| `make unit-mutant` | the lane registers' unit test on a copy with the lane's surviving sign-off mutant, which it must catch |
| `make checks`, `make checks-eco` | scan shift, four-state reset, flat timing, targets, read levels, SLVT share and memory map, on 1.1 and on the patched top |
| `make cell-counts` | cells of both routed levels by unit and by the layout step that added them |
| `make ir-trial-cluster` | a drop trial of the top's grid before routing |

`build/` holds every result and is never committed. The test command of
CI is `make test`.

## Documents

- `doc/plan.rst`: the specification with its size, floorplan, clocking and power grid
- `doc/interface.rst`: ports, registers, microinstructions and timing
- `doc/integration.rst`: integration notes for placing the cluster in the SoC
- `doc/memory_map.rst`: each original memory and its macros
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/verification.rst`: the testbench runs and what they check
- `doc/flow.rst`, `doc/checks.rst`: the layout flow and the project's own checks
- `runs/`: the run table and a record of each deciding run
- `signoff/`: sign-off configurations, the locked limits and the pending list
- `tools/README.rst`: which tool runs each step, and their versions
