# Stream lane cluster

The stream lane cluster is a stream and SIMD accelerator that sits between
a baseband SoC's digital front-end and its channel decoders. Eight lanes,
each with a microcode sequencer and a complex multiply-accumulate unit,
sit around a top with a 10-port stream switch, the SIMD broadcast and an
APB block. It is built on ASAP7 in a 1.0 GHz and a 1.2 GHz grade with the
same outline, pins and cycle behaviour, and the 1.0 GHz grade also in a
low-power version (release 3.0) that takes release 1.2's place and in a
six-lane derivative of 3.0 (release 4.0) on a smaller die of its own.
Releases 1.3, 2.2, 3.1 and 4.1 are releases 1.2, 2.1, 3.0 and 4.0 with
the lanes' sequencer mended in the metal layers, so that a SIMD master
issues a kernel-buffer read in the cycle after a `SWAP`. Releases 1.4,
2.3, 3.2 and 4.2, the current ones, are 1.3, 2.2, 3.1 and 4.1 with the
lanes laid out anew and each top's routed design kept, so that a fill
buffer preloaded with an odd count keeps its last preloaded sample.

![cluster floorplan](doc/images/cluster_floorplan.png)

The routed top (426.5 x 222.2 um) without its supply layers, with each
lane's six SRAM macros in blue and its pin edge in red. The flow draws
every picture into `build/pictures`, and `make pictures` alone copies them
into `doc/images`.

## Releases

| release | grade | commit | what it is | build and hand-off |
|---|---|---|---|---|
| 1.1 | 1.0 GHz | `8cfd26c` | base layers, registers of revision 0 | `make flow-lane views-lane flow-cluster views-cluster`, then `make handoff TOP_BUILD=cluster RELEASE=1.1 HANDOFF_BASE=` |
| 1.2 | 1.0 GHz | `63de0f8` | metal-only ECO of 1.1 (two register answers, four spare cells) | the same and `make flow-eco views-eco`, then `make handoff` |
| 2.0 | 1.2 GHz | `49d045c` | new masks at both levels, 0.833 ns at SS, revision 0 | `make flow-grade views-grade`, then `make handoff-grade GRADE_TOP_BUILD=cluster_1200 GRADE_RELEASE=2.0 GRADE_HANDOFF_BASE=` |
| 2.1 | 1.2 GHz | `0299a7b` | metal-only ECO of the 2.0 top giving release 1.2's register answers (revision 1), five spare cells; level `cluster_1200_eco` | `make flow-grade views-grade flow-eco-1200 views-eco-1200`, then `make handoff-grade` |
| 3.0 | 1.0 GHz | `1a0d720` | new masks at both levels with clock gates on the SRAM banks and the CMAC's registers, 25.36 mW a lane and 211.27 mW in all (1.2: 38.08 and 313.11), release 1.2's register answers; levels `lane_lp`, `cluster_lp` | `make flow-lp views-lp`, then `make handoff-lp` |
| 4.0 | 1.0 GHz | `dd21f15` | six-lane derivative of 3.0: `N_LANES` = 6, an 8-port switch, 29 scan chains, `ID` 0x5C1A0106, a lane of 116.4 x 81.0 um and a top of 376.4 x 190.4 um; 25.96 mW a lane and 162.67 mW in all; levels `lane6`, `cluster6` | `make flow-six views-six`, then `make handoff-six` |
| 1.3 | 1.0 GHz | `371c685` | metal-only ECO of the 1.2 lane (the master's kernel-buffer reads after a `SWAP`, a spare NOR2 and inverter, M1 to M3), the 1.2 top's database; levels `lane_seq`, `cluster_seq` | `make flow-lane_seq views-lane_seq flow-cluster_seq views-cluster_seq`, then `make handoff-seq-base` |
| 2.2 | 1.2 GHz | `371c685` | the same ECO of the 2.1 lane (a spare NOR2, M1 to M3), the 2.1 top's database; levels `lane_1200_seq`, `cluster_1200_seq` | `make flow-lane_1200_seq views-lane_1200_seq flow-cluster_1200_seq views-cluster_1200_seq`, then `make handoff-seq-1200` |
| 3.1 | 1.0 GHz | `371c685` | the same ECO of the 3.0 lane (M1 to M3 and a 0.1 um jog on M4 with two V3 vias), the 3.0 top's database; levels `lane_lp_seq`, `cluster_lp_seq` | `make flow-lane_lp_seq views-lane_lp_seq flow-cluster_lp_seq views-cluster_lp_seq`, then `make handoff-seq-lp` |
| 4.1 | 1.0 GHz | `371c685` | the same ECO of the 4.0 lane (M1 to M3), the 4.0 top's database; levels `lane6_seq`, `cluster6_seq` | `make flow-lane6_seq views-lane6_seq flow-cluster6_seq views-cluster6_seq`, then `make handoff-seq-six` |
| **1.4** | 1.0 GHz | `3eef742` | 1.3's lane list with the fill's held-sample reload, the lane laid out anew on 1.1's outline and pins, the 1.2 top's database; levels `lane_fill`, `cluster_fill` | `make flow-lane_fill views-lane_fill flow-cluster_fill views-cluster_fill`, then `make handoff-fill-base` |
| **2.3** | 1.2 GHz | `3eef742` | the same on 2.2's lane list, the 2.1 top's database; levels `lane_1200_fill`, `cluster_1200_fill` | `make flow-lane_1200_fill views-lane_1200_fill flow-cluster_1200_fill views-cluster_1200_fill`, then `make handoff-fill-1200` |
| **3.2** | 1.0 GHz | `3eef742` | the same on 3.1's lane list, the 3.0 top's database; levels `lane_lp_fill`, `cluster_lp_fill` | `make flow-lane_lp_fill views-lane_lp_fill flow-cluster_lp_fill views-cluster_lp_fill`, then `make handoff-fill-lp` |
| **4.2** | 1.0 GHz | `3eef742` | the same on 4.1's lane list, on 4.0's lane outline and pins, the 4.0 top's database; levels `lane6_fill`, `cluster6_fill` | `make flow-lane6_fill views-lane6_fill flow-cluster6_fill views-cluster6_fill`, then `make handoff-fill-six` |

The current release of each grade and product is in bold. Each of 1.4,
2.3, 3.2 and 4.2 drops into the place of the release that it replaces,
with the same abstracts, pins, pads and register answers
(`doc/integration.rst`, Releases 1.4, 2.3, 3.2 and 4.2), as each of 1.3,
2.2, 3.1 and 4.1 did into the place of the release that it mends (the same
document, Releases 1.3, 2.2, 3.1 and 4.1). 3.2 is the low-power version of
the 1.0 GHz grade and drops into 1.4's place, and 4.2 is the six-lane product,
with its own footprint, pins, pads and scan width (`doc/integration.rst`,
Release 4.0, the six-lane derivative). Either grade drops into the same
place in the SoC (`doc/integration.rst`, The 1.2 GHz grade, and Release
3.0, the low-power version). The history of each release is in
`runs/runs.rst` (Release history).

## Targets and results

The 1.0 GHz figures are those of release 1.1 (commit `8cfd26c`, runs
`spare_cells` and `release_1_1`), except where a cell names the 1.2 top
(`eco_1_2`). The 1.2 GHz figures are those of run `grade_1200`, which
release 2.0 (commit `49d045c`) rebuilt to the same databases, except
where a cell names the 2.1 top (`eco_2_1`, whose database release 2.1,
commit `0299a7b`, rebuilt; `runs/release_2_1.rst`). The low-power figures are
those of run `low_power` (`runs/low_power.rst`), whose databases release
3.0 (commit `1a0d720`) rebuilt and signed off under the release bars
(`runs/release_3_0.rst`). The six-lane figures are those of run
`six_lane` (`runs/six_lane.rst`), whose databases release 4.0 (commit
`dd21f15`) rebuilt and signed off under the release bars with all ten
levels (`runs/release_4_0.rst`). Setup is at SS, 0.63 V, 100 C and hold at FF, in both modes.

Releases 1.3, 2.2, 3.1 and 4.1 (run `seq_eco`, `runs/seq_eco.rst`, whose
databases a fresh clone of `371c685` rebuilt byte for byte and signed off
under the release bars, `runs/release_seq.rst`) give the figures of the
release that each mends in every row of the second table, which lists the
earlier releases, apart from these:

| release (mends) | lane ECO: spares, masks | lane setup, hold | lane power, drop | top setup, hold | top power, drop (VDD) | SIMD MACs per 1,000 cycles |
| --- | --- | --- | --- | --- | --- | --- |
| 1.3 (1.2) | NOR2, INV; M1, V1, M2, V2, M3 | +47.3, +8.8 ps | 38.08 mW, 0.186% | +134.2, +14.1 ps | 313.11 mW, 0.820% | 7,988.3 (was 7,976.6) |
| 2.2 (2.1) | NOR2; M1, V1, M2, V2, M3 | +51.7, +13.2 ps | 45.36 mW, 0.223% | +36.4, +13.5 ps | 373.03 mW, 0.976% | 7,988.3 (was 7,976.6) |
| 3.1 (3.0) | NOR2, INV; M1, V1, M2, V2, M3, V3, M4 | +95.0, +12.6 ps | 25.36 mW, 0.109% | +133.5, +12.2 ps | 211.27 mW, 0.580% | 7,988.3 (was 7,976.6) |
| 4.1 (4.0) | NOR2, INV; M1, V1, M2, V2, M3 | +55.0, +13.4 ps | 25.96 mW, 0.164% | +149.8, +14.7 ps | 162.67 mW, 0.706% | 5,991.2 (was 5,982.5) |

Releases 1.4, 2.3, 3.2 and 4.2 (run `fill_reload`, `runs/fill_reload.rst`,
whole sign-off of all eight levels with `--record` in the working
checkout at commit `7be1f67`; the release run, `runs/release_fill.rst`,
signed them off again under the release bars in a clone on the same databases, byte for byte: SIGNOFF PASS at all eight levels)
give the figures of the release that each replaces, apart from these:

| release (replaces) | lane cells placed (synthesised) | lane setup, hold | lane power, drop | flat setup, hold | top setup, hold | top power, drop (VDD) | coverage of the lane's lines, branches (bench) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1.4 (1.3) | 17,166 (14,152) | +54.9, +12.0 ps | 38.07 mW, 0.186% | +50.3, +12.6 ps | +136.8, +14.1 ps | 313.07 mW, 0.820% | 498 of 500, 290 of 291 |
| 2.3 (2.2) | 18,434 (15,428) | +75.1, +12.3 ps | 45.47 mW, 0.223% | +41.7, +12.7 ps | +36.4, +13.5 ps | 373.91 mW, 0.979% | 498 of 500, 290 of 291 |
| 3.2 (3.1) | 17,101 (14,336) | +78.1, +12.6 ps | 25.37 mW, 0.121% | +72.2, +5.1 ps (the CMAC path) | +126.2, +12.2 ps | 211.41 mW, 0.580% | 512 of 514, 291 of 293 |
| 4.2 (4.1) | 17,119 (14,336) | +49.4, +12.3 ps | 26.01 mW, 0.104% | +46.4, +3.3 ps (the CMAC path) | +149.8, +14.7 ps | 162.94 mW, 0.706% | 512 of 514, 291 of 293 |

Every level passed sign-off (SIGNOFF PASS; lanes 28 checks, tops 29),
with the SIMD rates of 1.3 to 4.1 (7,988.3 and 5,991.2 per 1,000 cycles).
The lanes' missed lines, and every missed branch but 3.0's gated
accumulator else, are the held sample's reload, which the locked bench
never reaches (open items). Each lane's mutants leave one
more survivor than its release's, in the reload's select, which the
datapath unit test kills (`make fill-unit`).

Each lane ECO of 1.3 to 4.1 moves one pin of the sequencer's stall gate to the spares and
changes five nets, with no cell added, removed, moved or resized; each top
keeps its base top's database, netlist and parasitics byte for byte
(`make seq-outline`). Flat timing of both levels gives the base releases'
figures (`make checks-seq`).

| target | specification | 1.0 GHz (1.1, 1.2) | 1.2 GHz (2.0, 2.1) | 1.0 GHz low power (3.0) | six lanes (4.0) | run |
| --- | --- | --- | --- | --- | --- | --- |
| core clock | 1.0 GHz at SS, grade 0.833 ns | setup +47.3 ps lane, +136.6 top, +40.2 flat; 1.2 top +134.2 | setup +51.7 ps lane, +36.4 top, +35.1 flat; 2.1 top +36.4, revision bit +35.8 | setup +95.0 ps lane, +133.5 top, +89.4 flat | setup +55.0 ps lane, +149.8 top, +47.6 flat | `spare_cells`, `make flat-timing`; `eco_1_2`, `eco_2_1` |
| hold | 8 ps uncertainty | +8.8 ps lane, +14.1 top, +8.8 flat; 1.2 top +14.1 | +13.2 ps lane, +13.5 top, +10.5 flat | +12.6 ps lane, +12.2 top, +3.4 flat (one CMAC path) | +13.4 ps lane, +14.7 top, +8.7 flat (the CMAC path, balanced; OpenSTA +61.6) | same; `eco_1_2` |
| APB clock | 100 MHz, asynchronous | met, crossings pass, bound 1.0 ns | met, crossings pass, bound 0.833 ns | met, crossings pass, bound 1.0 ns | met, crossings pass, bound 1.0 ns | `spare_cells` |
| scan shift | 100 MHz | timed, 37 chains, 0 wrong bits | the same | timed, 37 chains, 0 wrong bits (`make checks-lp`) | timed, 29 chains, 0 wrong bits (`make checks-six`) | `spare_cells`, `make scan-sim-cluster` |
| lanes | 6 to 8 | 8 | 8 | 8 | 6 | `spare_cells` |
| cells placed (synthesised) | lane 24,000, top 17,000, all 209,000 (estimates) | lane 17,097 (14,084), top 27,271 (14,863), all 164,047; 1.0: 17,019, 28,063, 164,215 | lane 17,968 (15,006), top 27,051 (14,898) | lane synthesised 14,228, top 14,870 | lane 16,921 (14,228), top 21,309 (11,358, ceiling 27,000), all 122,835 | `spare_cells`, `make cell-counts`; `clean_signoff` |
| spare cells | (none) | 10 groups of 15 a lane, 18 in the top, 1,470 (1.08%), 4 used by 1.2 | as 1.1, none used | as 1.1, none used | 11 groups of 1.1's mix a lane (165), 14 in the top (210), none used | `spare_cells`, `eco_1_2` |
| metal-only ECO | base layers of 1.1, fewest masks | 1.2: 5 masks (M1, V1, M2, V2, M3), 0 cells changed, 12 nets rerouted | 2.1 on 2.0: 5 masks (M1, V1, M2, V2, M3), 0 cells changed, 12 nets rerouted, two M4 jogs kept as dead metal | (none yet) spares in 1.1's groups | (none yet) spares in 1.1's groups | `eco_1_2`, `eco_2_1` |
| lane hold cells | below 1,500 | 1,425 (was about 4,600) | 1,452 | 782 | 1,032 | `spare_cells`, `make cell-counts` |
| SRAM macros | 48, none 256 x 64 | 48 (2 x 256x32, 4 x 128x64 a lane), none withdrawn | the same, 3.0 mW each | the same, 2.5 mW each, clocks gated by enable | 36 (6 a lane), 2.5 mW each, clocks gated by enable | `make check-macros-lane` |
| read latency | one cycle, at most 6 gates after a macro | at most 5 levels | at most 5 levels | at most 5 levels | at most 5 levels | `make read-levels` |
| SLVT share, routed | at most 25% of logic cells | lane 1.29%, top 4.48% | lane 0.38%, top 5.81% | lane 1.45%, top 4.89% | lane 1.40%, top 5.17% | `make slvt-share` |
| outline | about 2 to 1 | 426.5 x 222.2 um, 1.92 to 1, 94,783 um2 (goal 96,000) | as 1.1 (`make grade-outline`) | as 1.1 (`make lp-outline`) | 376.4 x 190.4 um, 1.98 to 1, 71,654 um2 (goal 74,000) | `spare_cells` |
| lane outline | 52% utilisation at start | 96.9 x 96.9 um, 9,395 um2 (goal 9,500), 55.6% routed | as 1.1, 56.4% routed | as 1.1, 9,395 um2 | 116.4 x 81.0 um, 9,426 um2 (goal 9,600), 55.5% routed | `spare_cells` |
| channels | at most 12 um | 11.5 um | 11.5 um | 11.5 um | 11.07 and 11.50 um | `make targets` |
| routing layers | lane M1-M5, top to M7, M8-M9 power | met | met | met | met; longest top wire 120.5 um (`make six-wires`) | `spare_cells` |
| static IR drop | 2% a rail (lane 0.5%, top 1.5%) | lane 0.186%, top 0.820% `VDD`, 0.809% `VSS` (also 1.2), sum 1.01% | lane 0.223%, top 0.976% | lane 0.109%, top 0.580% `VDD`, 0.557% `VSS` | lane 0.164%, top 0.706% `VDD`, 0.535% `VSS` (pads at (13, 18) um) | `spare_cells`, `eco_1_2` |
| power | 3.0: lane 35.7 mW, cluster 293.8 mW; 4.0: 27.0 and 170.0 | 313.1 mW, 38.08 mW a lane | 373.0 mW, 45.36 mW a lane | **211.27 mW, 25.36 mW a lane** | **162.67 mW, 25.96 mW a lane** (goals 170.0 and 27.0) | `spare_cells`, `low_power` |
| hop latency | equal, at most 6 cycles | 4 for all four kinds | 4 | 4 | 4 for all four kinds (`make bench-lanes-six`) | `spare_cells` bench, `make bench-lanes` |
| SIMD rate | 8 complex MACs a cycle | 7,976.6 per 1,000 cycles (997 a lane) | the same, 9.58 G/s (goal 9.5) | the same | 5,982.5 per 1,000 cycles (997 a lane) | `spare_cells` bench |
| stream rate | a sample a cycle a port | 996 per 1,000 cycles | the same, 1.196 G/s (goal 1.18) | the same | 996 per 1,000 cycles | `spare_cells` bench |
| broadcast skew | same cycle at every lane | 0 | 0 | 0 | 0 | `spare_cells` bench |
| original memories | latency unchanged | both pass the cycle-exact checks | no wrapper changed | no wrapper of 1.1 changed; the gated ones pass the locked bench (`make bench-lp`) | no wrapper of 3.0 changed | `make bench`, `make bench-original` |
| mutants | survivors get better tests | 30 of 30 a level, control 20 of 20 (lane 19, 90 proved equivalent); 1.2 top 30 of 30, 7 of 7 in the ECO | all random, top control all, lane control 90 killed by `make unit-mutant`; 10 of 10 in the adders | 29 of 30 in the lane (M1's accumulator select survives, equivalent by reasoning, see open items), 30 of 30 in the top; 46 of 46 planted in the new enables, 7 of 7 in the register patch | 29 of 30 a level: the lane's as in 3.0, and in the top the switch's discard term for source 1, killed by `make unit-mutant` | `spare_cells`, `eco_1_2`, `make eco-mutants` |
| coverage | 100% lines and branches | all (lane 483 lines, 281 branches; top 775, 417), one line excluded (`make formal-answer`) | 100% | lines 100%, branches 282 of 283 lane, 418 of 419 top (a gated accumulator's implicit else) | the same as 3.0 | `release_1_1`, `low_power`, `six_lane` |

The drop figures hold only for the pad array of `doc/integration.rst`
(Power).

## Open items

- Releases 2.0 and 1.1 give the register answers of revision 0 (`ID`
  0x5C1A0008, writes to `LANE_STATUS` or `ID` without `apb_pslverr`);
  releases 1.2 and 2.1 and all later ones give revision 1
  (`doc/interface.rst`, Revisions).
- Releases 1.2, 2.1, 3.0 and 4.0 hold a SIMD master's kernel-buffer reads
  for 8 cycles after each `SWAP`; 1.3, 2.2, 3.1 and 4.1 and later do not.
  `ID` does not tell them apart, since the results are the same.
- Releases up to 1.3, 2.2, 3.1 and 4.1 lose the last preloaded sample of a
  fill buffer preloaded with an odd count when the fill goes on filling it
  (the word's low half takes a stale value); 1.4, 2.3, 3.2 and 4.2 keep it.
  `ID` does not tell them apart. Software for the earlier releases
  preloads with an even count (`doc/interface.rst`, Revisions).
- The fill's reload is checked only by the datapath unit test on the RTL
  (`make fill-unit`, in CI) and carried to the layouts by sign-off's
  equivalence proof: the locked sign-off bench never streams into a fill
  buffer preloaded with an odd count. So sign-off's coverage of the new
  lanes misses the two lines of the reload (498 of 500 lines, 290 of 291
  branches in 1.4 and 2.3; 512 of 514 and 291 of 293 in 3.2 and 4.2),
  below the 100% of lines and branches that the plan asks of the bench,
  and one mutant of the reload's select survives there in every lane; the
  unit test kills it (`make fill-unit`). No exclusion was written.
- Release 3.1's lane ECO (superseded by 3.2's new lane) changes V3 and M4 too, by one 0.1 um jog of M4
  with two V3 vias where the router reaches the stall gate's pin; two
  keep-outs there left the route open (`runs/seq_eco.rst`). The other three
  lane ECOs keep to M1, V1, M2, V2 and M3.
- The gate-level lockstep of the low-power lanes (`make lp-gates`,
  `make six-gates`) compares a lane with the base lane's RTL, so it was not
  run on the lanes of 3.1, 4.1, 3.2 and 4.2, whose sequencer (and in 3.2
  and 4.2 stream port) differs from it; sign-off's equivalence proof and
  gate-level bench cover them.
- The release run of 1.4 to 4.2 (`runs/release_fill.rst`) signed off all
  eight levels under the release bars on `4708ba3`, and ran the checks,
  outline checks and hand-offs in the clone (the hand-offs and
  `fill-outline` on `3eef742`, which mends the outline check's reference
  levels). The answer proofs were not run in the clone; they passed on the
  four new lists in the working checkout.
- The release run of `371c685` (1.3 to 4.1) stopped at the tops of 1.3
  and 2.2, whose sign-off reads the base tops' synthesis, which `make
  signoff` did not build. Commit `4fd8b3e` adds that make dependency; the
  two tops then ran again in the same clone (`runs/release_seq.rst`).
- `make signoff` signs off the eight levels of releases 1.4 to 4.2. The
  ten levels of releases 1.1 to 4.0 stay buildable, since the new tops
  keep their databases and the new lanes their outlines and pins, and so
  do the eight levels of 1.3 to 4.1, whose lane ECOs the new releases no
  longer need (`make flow-seq`; released at `371c685`). `make
  signoff-LEVEL` signs off any of them. The ten were last signed off
  together at `dd21f15` (`runs/release_4_0.rst`), the eight at `371c685`
  (`runs/release_seq.rst`). Their function sign-off is not in CI.
- Release 2.1 keeps V3 and M4 as in 2.0 only by putting back, after the
  route, two M4 jogs that the router took off changed nets; one is now dead
  metal of its own net (`runs/eco_2_1.rst`).
- Lane control mutant 90 survives the lane's own sign-off in both grades.
  `make formal-lane` proves it equivalent in the cluster and
  `make unit-mutant` kills it, both in CI.
- The extra bench builds (`bench-lanes`, `bench-access`, `bench-answer`)
  run on the base RTL, on the patched 3.0 list and on the six-lane list
  (`bench-lanes-six`, `bench-access-six`, `bench-answer-six`), not on the
  grade's or the 1.2 and 2.1 patched lists. The formal proofs run on all 14 lists,
  each at the lane count of its own `slc_cluster.v` (`make formal-lane`,
  `make formal-answer`).
- The grade's least setup margin, +36.4 ps, is on the 450 ps stream input
  budget into the ingress skid, as in 1.1.
- The sign-off bench sees the outer lane hops only as sums. Each kind is
  measured by `make bench-lanes`, which CI runs on the base and 3.0 lists.
- Release 3.0's bank gates save the banks' clock energy as their
  typical-only Liberty view charges it, on every edge whatever the enable;
  a compiled memory that gates its clock inside would save less
  (`runs/low_power.rst`).
- In release 3.0 the flow's own and flat timing read +3.4 ps of hold at FF
  on one CMAC path between two gated branches of the lane's tree, where
  sign-off reads the lane's worst at +12.6 ps. The cause is the timer, not
  the clock: the router's timer gives the full adders' carry-in arcs of
  that path negative delays for inputs that switch together, and sign-off's
  OpenSTA reads the same path at +55.9 ps (`runs/six_lane.rst`).
- In release 4.0 the lane's tree feeds the deeper gated branches of the
  CMAC from one level higher. That took the same path from -1.5 to
  +8.7 ps in flat timing (OpenSTA +61.6 ps), still below the lane's 21 ps
  repair margin, and set the two lifted branches about 13 ps early, which
  costs the lane 40 ps of setup margin against 3.0 (+55.0 ps).
- Operand isolation inside the multipliers is left for a later release
  (about 0.5 mW a lane, `runs/low_power.rst`).
- The 1.2 revision bit's path is the top's worst, +134.2 ps, 2.4 ps below
  1.1's worst, because it runs 29 um from a lane's answer through the 1.1
  OR3 and the new AO22. In 2.1 the same path loses 50.4 ps to +35.8 ps at
  0.833 ns in the layout's timing, 0.6 ps below the grade's worst end,
  which sign-off still reads as +36.4 ps into the ingress skid.
- Sign-off's mutants of the 1.2 top missed the new logic, so
  `make eco-mutants` plants seven there, all caught by the patched top
  unit test, in the copies of both grades.
- Branch coverage of the lane is 282 of 283 in releases 3.0 and 4.0, and
  of the top 418 of 419 (lines 100%): the implicit else of the gated
  accumulators in `rtl/lp/slc_cmac.v` can only be reached while
  `scan_en` opens the gate, which the bench never does. No exclusion was
  written; release 3.0's record gave this as 100%.
- Sign-off's mutants leave one survivor in each lane of 3.0 and 4.0: M1's
  accumulator select with bit 0 inverted. Every read and write of the four
  accumulators takes its index through that register, and all four reset
  to zero, so the mutant only renames accumulators 0 and 1, and 2 and 3.
  That makes it equivalent by reasoning; no proof was run, and the lane
  lockstep (`make lp-unit`, 2 M cycles) did not catch it when planted.
  The six-lane top's one survivor (the switch's discard term of egress 1
  for source 1, a lane feeding itself) is killed by the switch unit test
  with seeds 1, 3 and 4 (`make unit-mutant`); seeds 2 and 6 miss it.
- Figures that rest on an SRAM macro (paths, power, IR drop) use the
  macros' typical-only Liberty view and are estimates.
- The lane's worst hold end in releases 1.1 to 1.3, a scan hop, is
  +8.8 ps at FF, below the 10 ps that repair aimed for. Flat timing
  agrees. Release 1.4's new lane reads +12.0 ps.
- In release 4.2's new lane the CMAC path between two gated branches reads
  +3.3 ps of hold in flat timing (4.0: +8.7 ps), by the router's timer,
  whose full adders take negative carry-in delays there; sign-off reads
  the lane's worst hold end at +12.3 ps (`runs/fill_reload.rst`).

## Using the repository

You need the synthesis tool, the router, the simulator and the equivalence
checker named in `tools/README.rst`, OpenROAD, KLayout with NumPy in its Python, Verilator, Yosys
with its slang front end, SymbiYosys with Yices, the ASAP7 platform in
`$FLOW_HOME` (`/opt/orfs/flow` where it is unset), and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS from that command counts as signed off.

The test command of CI is `make test`; `.ci/run` first stops where the disk has less than 15 GB free, since a run fills about 12 GB under `build/`. CI runs the function sign-off groups of the current releases side by side (lock, design, bench, coverage and mutants of both levels of 1.4, 2.3 and 3.2, and of 4.2's top with its lane at lock and design). CI on commit `31fd228` (releases 1.3 to 4.1) passed in 5,222 s; a dry run of `7be1f67`, whose CI targets are those of the current commit, passed in 6,705 s (112 min) with an empty `HOME` while three top sign-offs, a release run and answer proofs shared the machine, and its time on an idle machine is not measured. `make signoff` builds the releases from a clean checkout, the earlier levels whose tops, outlines and pins they take included, and runs the sign-off of the eight levels of 1.4, 2.3, 3.2 and 4.2, two at a time, the project's checks on each release, the outline checks and the answer proofs on all 14 file lists with their planted faults (`SIGNOFF_FLAGS=--release` for the release bars; `make -j 2 signoff` lays out two levels at a time).
The release table gives the hand-off commands. Results go to `build/`,
which is never committed. `doc/flow.rst`, `doc/checks.rst` and
`doc/verification.rst` describe the other targets.
