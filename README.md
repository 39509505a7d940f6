# Stream lane cluster

The stream lane cluster is a stream and SIMD accelerator for a baseband
SoC, between its digital front-end and its channel decoders. Eight lane
partitions, each with a microcode sequencer, a complex register file, a
pipelined complex multiply-accumulate unit and a stream port over
ping-pong buffers, sit around a shared top with a 10-port stream switch,
the SIMD broadcast fan-out and an APB configuration block. It is built on
ASAP7 at 1.0 GHz, with its memories rebanked onto the new SRAM release:
six macros a lane, 48 in all.

![cluster floorplan](doc/images/cluster_floorplan.png)

The top as routed (427.0 x 222.2 um), drawn from its final DEF without the
supply layers. The north lanes are placed in R0 and the south lanes
mirrored (MX), so that every lane's pin edge (red) faces the 24 um spine.
Blue boxes are the six SRAM macros of each lane: the two microcode banks
on the west edge and the four stream-buffer banks on the east edge. The
channels between lanes are 11.4 um. Pin groups and their pin counts are
labelled: streams in on the west, streams out on the east, APB on the
north and clock, reset and scan on the south. `make flow-cluster` draws
it; the full layout pictures of both levels are `doc/images/cluster.png`
and `doc/images/lane.png`.

## Status

**Release 1.0** is commit `e083ab6`. Both levels are laid out, routed and
signed off at the specification's targets, and nothing is pending
(`signoff/pending` is empty).

- `make signoff` from a fresh clone with an empty `build/` (run
  `clean_signoff`, 75 minutes): **SIGNOFF PASS** for the lane
  (`slc_lane`) and for the top (`slc_cluster`), then every project check
  passing (`runs/clean_signoff.rst`).
- The release bars (`signoff run signoff/NAME.toml --release`) on the same
  build: **SIGNOFF PASS** at both levels (`runs/release_1_0.rst`).
- The hand-off views of that build (`make handoff`) pass their own checks;
  the release record gives their checksums.
- Project checks on the final databases: scan shift through all 37 chains,
  four-state reset, flat timing of both levels, target table, read levels,
  SLVT share and memory map all pass (`make checks`).

**Head of main** holds the lane memory-access fix (`runs/lane_access_fix.rst`):
both levels built from an empty `build/` at commit `036a51b` give SIGNOFF
PASS in whole runs, the lane passes the release bars, and every project
check passes. The top's run with the release bars had not ended when the
results were committed, so the fixed RTL is not yet a release. Its main
figures: lane setup +56.3 ps, hold +12.3 ps, 1,482 hold cells; top setup
+170.2 ps, hold +10.2 ps, IR drop 0.82% `VDD`; flat setup +51.8 ps, hold
+10.1 ps; mutants 30 of 30 at both levels (lane control 19 of 20).

Every figure below is that of the release 1.0 build, except that the cells
row gives the head of main, spare cells included, beside it. The runs that first made
them, `lane_signoff_2` and `cluster_signoff`, gave the same figures, and
the release runs compared them with `runs/signoff.csv`. RTL freeze is at
commit `3f6feb3`, and release 1.0 has that RTL. Two data-loss cases on
configuration-port accesses were found after the release and are fixed in
the RTL at the head of main (see Open items).

## Targets and results

Timing is at SS, 0.63 V, 100 C for setup and FF for hold, with 5% OCV and
a 10% derate on the SRAM macros' typical-only view, so a figure that rests
on a macro path is an estimate. Power and IR drop rest on the macros'
assumed 2.5 mW and are estimates too.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS | setup +47.9 ps (lane), +86.6 ps (top); flat +46.4 ps | `lane_signoff_2`, `cluster_signoff`, `make flat-timing` |
| hold | 8 ps uncertainty | +11.0 ps (lane), +12.4 ps (top) at FF in both modes; flat +8.5 ps | same |
| APB clock | 100 MHz, asynchronous | met, crossings pass, bounded to 1.0 ns | `cluster_signoff` |
| scan shift | 100 MHz | shift mode timed at both levels; 37 chains shift with 0 wrong bits | `cluster_signoff`, `make scan-sim-cluster` |
| lanes | 6 to 8 | 8 | `cluster_signoff` |
| cells | lane about 24,000, top about 17,000, about 209,000 in all (estimates) | head of main: lane 17,097 placed incl. 150 spares (14,084 synthesised), top 27,271 incl. 270 spares (14,863), 164,047 in all at 8 lanes; release 1.0: lane 17,019, top 28,063, 164,215 in all | `spare_cells`, `make cell-counts`; `lane_signoff_2`, `cluster_signoff` |
| hold cells in a lane | fewer than 1,500 (plan) | 1,422 (was about 4,600) | `lane_hold_cells`, `lane_signoff_2` |
| SRAM macros | 48, none 256 x 64 | 48 (2 x 256x32, 4 x 128x64 a lane), none withdrawn | `make check-macros-lane` |
| read latency | one cycle, at most 6 gates after the macro | at most 5 gate levels after any macro | `make read-levels` |
| SLVT share | at most 25% of cells | lane 1.49%, top 4.82% of logic cells, routed | `make slvt-share` |
| outline | about 2 to 1 | 427.0 x 222.2 um, 1.92 to 1, 94,879 um2 (goal at most 96,000) | `cluster_signoff` |
| lane outline | starts at 52% utilisation | 97.0 x 96.9 um, 9,406 um2 (goal at most 9,500); 55.4% routed | `lane_signoff_2` |
| channels between lanes | at most 12 um | 11.4 um | `make targets` |
| routing layers | lane M1-M5, top to M7, M8-M9 power | as specified | `lane_signoff_2`, `cluster_signoff` |
| static IR drop | 2% a rail over both levels (0.5% lane, 1.5% top) | lane 0.185%; top 0.819% `VDD`, 0.813% `VSS`; sum at most 1.00% | `lane_signoff_2`, `cluster_signoff` |
| power | (none) | 313.3 mW a cluster, 38.10 mW a lane | `cluster_signoff`, `lane_signoff_2` |
| switch hop latency | equal for every kind, at most 6 cycles | 4 for all four kinds | `cluster_signoff` bench, `make bench-lanes` |
| SIMD rate | 8 complex MACs a cycle | 7,976.6 per 1,000 cycles (997 a lane) | `cluster_signoff` bench |
| stream rate | one sample a cycle a port | 996 per 1,000 cycles | `cluster_signoff` bench |
| broadcast skew | same cycle at every lane | 0 | `cluster_signoff` bench |
| latency with the original memories | unchanged | the cycle-exact checks pass on the rebanked and on the original 256 x 64 memories | `make bench`, `make bench-original` |
| mutants | survivors get better tests | release runs: cluster 28 of 30 (control 20 of 20), lane 30 of 30 (control 19 of 20); present bench: 30 of 30 and 20 of 20 at both levels | `clean_signoff`, `doc/verification.rst` |
| coverage | (plan) 100% lines and branches | lane 100% and 100%; top 100% of lines, 418 of 419 branches | `clean_signoff` |

The IR figures assume the SoC's pads as the plan gives them (16 um on a
50 um pitch for each rail), with both rails sharing each pad row and the
first `VDD` pad 13 um from the die's west edge and 8 um from its south
edge. The integration notes give the array; at other offsets the top's
drop reached 1.51% in the drop trial (`runs/cluster_feed.rst`).

## Open items and known limits

- Release 1.0 loses data in two cases of a memory access through the
  configuration port (Design cases fixed in the RTL, in
  `doc/verification.rst`). With 1.0, access no memory of a SIMD member
  while its group may run, and no fill buffer of a stopped lane while a
  frame may arrive. The RTL at the head of main fixes both; its top-level
  release run has not been completed.
- On the fixed RTL the lane's control mutant 90 (`lane_running` in the
  lane's own busy check) survives again; release 1.0 left two cluster
  mutants and that one uncaught.
- The sign-off bench sees the west-to-lane and lane-to-east hops only as
  sums at the ports. A monitor on the lane boundary measures each kind in a
  build of its own (`make bench-lanes`), which CI does not run.
- The lanes' and the top's timing models carry the functional mode only.
- Every figure that touches an SRAM macro rests on its typical-only
  Liberty view and is an estimate.

## Using the repository

You need the machine's installed tools: the synthesis tool, the router,
the simulator and the equivalence checker named in `tools/README.rst`,
OpenROAD, KLayout, Verilator, Yosys with its slang front end, SymbiYosys with Yices (for `make formal-lane`), the ASAP7 platform in `$FLOW_HOME`,
and the `signoff` command, which is the project's sign-off. Only SIGNOFF
PASS from that command counts as signed off.

| command | what it does |
|---|---|
| `make test` | the CI suite: unit tests, the planted cases of the netlist checks, function sign-off of both levels (lock, design, bench, coverage, mutants), the lane through global placement with its floorplan and scan checks and its equivalence proof, and early sign-off of both levels |
| `make bench` | the testbench runs in Verilator, with the directed seed of the random programs |
| `make bench-original` | the same runs on the original 256 x 64 memories |
| `make bench-lanes` | the runs with a monitor on every lane boundary, for the hop kinds |
| `make bench-access` | every run with the lane access check bound into every lane |
| `make formal-lane` | the proof of the lane access check on the configuration master and one lane, part of `make test` |
| `make model` | the Murphi models of the switch's flow control (outside CI) |
| `make flow-lane views-lane flow-cluster` | both levels to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level, with a manifest |
| `make signoff` | both levels from a clean checkout, the whole sign-off of each, then the project's own checks |
| `make checks` | scan shift, four-state reset, flat timing, targets, read levels, SLVT share and memory map |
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
