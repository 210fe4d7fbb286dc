# Salmon-EDU

Salmon-EDU is the multi-pulse echo detector of an automotive APD lidar receiver. It correlates eight channels of 8-bit samples, two per channel per cycle, against each laser shot's four jittered pulse offsets, rejects pulses from other vehicles with an amplitude consistency vote, merges adjacent qualifying lags into peaks and sends them to the SoC fabric as 64-bit reports. It is built in IHP SG13G2 as four identical hardened partitions (`salmon_part`, two channels and three 256x64 SRAMs each) and a top (`salmon_top`, with a 256x32 offset-code table and a 256x64 report buffer), for 118 MHz under AEC-Q100 Grade 1 constraints.

<img src="runs/salmon_top_route.png" alt="salmon_top routed" width="640">

## Release 1.3

Release 1.3 is the state of this repository at the commit that records run 18. Run 18 is one `make -j 2 signoff` from a clean checkout of commit `0a3bc17` with `build/` linked to an empty folder, from 14:53 to 19:52 on 2026-12-21 (`runs/r18_release_signoff.rst`). Its verdicts: `salmon_part` SIGNOFF PASS (28 checks passed), `salmon_top` SIGNOFF PASS (29 checks passed). Flat timing, scan shift through every chain, the four-state reset check, and the keep-out and grid checks of the routed database and the GDS pass on that build, and the views were built. The antenna check of the top's whole GDS with the strict deck (`make top-antenna`, added after `0a3bc17`) was run on run 18's GDS with its make target's command and passes. **The design is not signed off:** the trunk report, an item of the requirements, fails at both levels (stretches of trunk wire on Metal2 and Metal3 away from their pins), and `make signoff` exits with an error for it. `signoff run --release` was not run, because that item is open at both levels. The commits after `0a3bc17` up to the release commit add the strict antenna check and change the documents and run records.

After release 1.3 both levels route the clock trunks first and alone on Metal4 and Metal5 and hold them while the rest is routed, the partition's `core_clk` pin stands alone on Metal4, and the strict antenna check takes absolute paths (runs 20 and 21). Run 22 traced run 21's three misses (`runs/r22_traces.rst`): the clock-pin slew was one pin of a split leaf, which the top's ECO stage now holds to 0.16 ns at the slow corner; the antenna markers were a gate of the partition's `u_cand_list` SRAM at the end of a 676 um net, and the partition now buffers each SRAM input driven from beyond 150 um beside its pin; and the flat-timing miss came from the check itself, which read the two levels' SPEFs apart and so never loaded a partition output's driver with the top's wire; it now joins them at the partition pins. Run 23 is one `make -j 2 signoff` from a clean checkout of `982d332`, 2 h 7 min (`runs/r23_clean_signoff.rst`): `salmon_part` SIGNOFF PASS (28 checks), and every own check passes, the trunk report at both levels, flat timing at both corners and the strict antenna check of the top's whole GDS included. **`salmon_top` fails sign-off on one Metal2 short** (routing and LVS) between a clock trunk and a neighbouring net, made when the ECO stage's antenna diode on the trunk stood under that net's kept wire. The ECO stage's antenna repair put that diode among the other net's pins; rerouting that net alone (trial run 24) left the same short, so the fix is still open. **The design is not signed off and release 1.4 is not cut.** The rows are in `signoff/pending`.

Earlier releases: release 1.2 (run 15, commit `4aa48f7`) passed sign-off at both levels with the same open trunk item; release 1.1 (run 14, commit `2b36e31`) missed the clock-pin slew at the top, and release 1.0 (run 12, commit `3be52db`) the top's setup and slew limits. Run 17 rebuilt both levels with the partition's trunk rule also wide on Metal2 and Metal3 and missed three items at the top, which the ECO stage of commits `ae956fa` and `e362ec1` mends; run 18 is the first clean run with that stage.

## Targets and results

Figures come from run 23, the last clean run ([runs/index.rst](runs/index.rst)), where the top is not signed off; release 1.3's are in `runs/r18_release_signoff.rst`. Sign-off figures come from `signoff run` on each level's final layout with its own extraction, at the slow corner (1.08 V, 125 C, maximum RC) for setup and the fast corner (minimum RC) for hold, with the Grade 1 derates (late cells 1.1235, early 0.95, nets 1.05 and 0.95) and 0.25 ns setup uncertainty. 

| target | requirement | measured in run 23 |
|---|---|---|
| core clock | 118 MHz (8.474 ns), setup met at every corner | partition +0.954 ns; top +0.113 ns |
| hold | met at every corner and mode | partition +0.078 ns; top +0.079 ns |
| throughput | 16 samples per cycle (4 per partition) | 4.0 per partition, 16 at the top (benches, `test=workload`) |
| detection latency | at most 11 cycles | 11 cycles at most (partition bench, `test=latency`) |
| partition outline | 52% start utilization near 3:2, die at most 1,150,000 um2 | core 1285.92 x 858.06 um fixed at RTL freeze, die 1,149,471 um2; 27,060 placed cells |
| top outline | die at most 6,760,000 um2 | 5394.24 x 1253.06 um (6,759,306 um2); 16,799 placed cells besides the partitions |
| northeast keep-out | side one fifth of the block height, empty below TopMetal1 | 250.615 um square on the 5 nm grid, nothing below TopMetal1 in the routed database and the GDS |
| DRC, LVS, antennas | clean | partition clean in sign-off; **top: DRC clean, one Metal2 short in routing and LVS**; the strict antenna check of the top's whole GDS, partitions included, finds no marker |
| static IR drop | 1.5% a level | top 0.112% (partition in its sign-off, passed) |
| slew, capacitance, fanout | the libraries' limits | both clean; worst clock-pin slew at the typical corner 51.0 ps (limit 150 ps) |
| power | | partition 33.06 mW; whole block 151.58 mW |
| clock trunks on Metal4/Metal5, double width and spacing | every net above the leaves and every net to a partition's clock pin, no violator | partition: 200 trunk nets, 0 violations; top: 222 trunk nets, 0 violations |
| scan | every chain shifts on the final netlists | partition 701, 701, 701, 698; top 2804, 2804, 2804, 2792, 660, 660, 658, 91: all pass |
| four-state reset | no control output unknown after reset | passes |
| flat timing across the hierarchy | met | SPEFs joined at the partition pins: slow setup +0.113 ns, hold +0.140 ns; fast setup +2.510 ns, hold +0.078 ns; out of the partitions fast hold +0.103 ns, slow setup +1.281 ns |
| mutants | 85% and 70% | partition 30 of 30 and 20 of 20; top 30 of 30 and 19 of 20 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, registers, report formats), timing constraints, design review |
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | reference model (`salmon_model_pkg`) and the self-checking benches of both levels |
| `constraints/` | Grade 1 settings and the SDC of each level, with the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages for each level; `flow/common/` holds what both levels use (extracted-limit repairs, trunk guides, derated timing models) and the top's rebuffer-chain removal and reading of its parasitics |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `scripts/` | the project's own checks: floorplan, keep-out, manufacturing grid, strict antennas, trunks, scan shift, four-state reset simulation, flat timing; path reports, timing excerpts and pictures |
| `tests/` | the four-state bench, and in `tests/cases/` the bad inputs that each own check must catch |
| `runs/` | run table, run records and layout pictures |

## Building and testing

Required tools, as installed on the project's machines: `signoff` (the project's sign-off command), OpenROAD with ORFS in `$FLOW_HOME` (default `/opt/orfs/flow`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`). `build/` holds every product; it may be a link to a cache folder. Stages are rebuilt when the content of their inputs changes, not their dates.

| command | what it does |
|---|---|
| `make` | both levels through placement |
| `make part-place`, `make top-place` | one level through placement (stages: `-synth`, `-floorplan`, `-scan`, `-pdn`, `-place`) |
| `make bench` | `signoff run --only design,bench` at both levels |
| `make mutants` | mutant runs of both benches |
| `make early` | early sign-off of both levels' constraints |
| `make xcheck`, `make xcheck-test` | four-state reset simulation, and its bad case |
| `make part-check`, `make part-check-test` | floorplan and scan check of the placed partition, and its bad case |
| `make top-keepout`, `make top-keepout-test` | keep-out check of the placed top, and its bad case |
| `make top-grid`, `make top-grid-test` | every supply shape and pin of the top's grid on the 5 nm manufacturing grid, and its bad case |
| `make part-final`, `make top-gds` | one level to GDS (partition stages `-cts`, `-global-route`, `-route`, ECO and `-final`; top stages `-cts`, `-route`, `-droute`, `-reroute`, `-finish`, `-eco`, `-gds`) |
| `make views` | hand-off views of both levels in `build/views/`: GDS, LEF (the top's with the keep-out cut out of its obstructions), Liberty (slow, typical, fast, derated, one session a corner), netlist, sign-off's SPEF at the slow and fast corners, SDC of each mode |
| `make -j 2 signoff` | both levels from the checkout to GDS, `signoff run --record` at both levels (the partition's beside the top's flow), the trunk, keep-out, grid, antenna, four-state and scan-shift checks with their bad cases, flat timing and the views; fails unless both levels pass and every check passes (run 23: 2 h 7 min; run 15, beside other work: 2 h 14 min; run 18, without the antenna check and beside CI and that check run by hand: 4 h 59 min, 1 h 28 min of it in one DRC deck of the top) |
| `make part-trunk`, `make top-trunk`, `make part-trunk-test` | trunk report of each routed level, and its bad case |
| `make top-keepout-final` | keep-out check of the routed top database and its GDS |
| `make top-antenna`, `make top-antenna-test` | antenna check of the top's whole GDS with the kit's deck made strict about diodes, and its bad case |
| `make scan-shift`, `make scan-shift-test` | scan shift through every chain of netlists written from the databases named by `CHECK_PART_DB` and `CHECK_TOP_DB`, and its bad case |
| `make flat-timing`, `make flat-timing-test`, `make flat-timing-apart-test` | flat timing of the top with the partition's netlist in each instance, at the slow and fast corners, with the SPEFs of both levels' sign-off runs joined at the partition pins (`scripts/flat_spef.py`) and the top's port references; fails on negative slack or on a net at a partition pin that carries less wire than the top's part of it; its bad cases: the two SPEFs swapped, and the two read apart |
| `make pictures`, `make pictures-routed` | layout pictures in `runs/` |
| `make ci` | what CI runs (`.ci/run`), about 20 minutes |

The test command is `.ci/run`. It ends with a line `N passed, M failed`.

## Status

The RTL is frozen at commit `6840ae9`, with one later change for a flat-timing miss: the channel's clock gate takes the reset release from a stage beside it (commit `ced5269`, specification section RTL freeze). A later RTL change needs a reason from a report, a review or a failing test.

Closed: specification, interface and review documents; RTL of both levels; reference model and both benches (partition 11 runs, top 12); constraints by mode with the Grade 1 script; floorplan, grid, scan, clock trees, routing and GDS of both levels from one `make signoff`; the partition's whole sign-off (SIGNOFF PASS in runs 11, 12, 14, 15, 17 and 18); the top's whole sign-off (SIGNOFF PASS in runs 15 and 18); the partition's timing models derated and timed on sign-off's extraction, one corner a session, so that the top's sign-off sees boundary paths; flat timing with the top's port references; the keep-out on the 5 nm grid without a snap stage; one script for the extracted-limit repairs; the strict antenna check of the top's whole GDS; hand-off views (`make views`) and the integration notes (`doc/integration.rst`).

The top's setup and slew misses of run 12 were closed in run 13 (`runs/r13_top_closure.rst`): the top's global route now leaves Metal2 and Metal3 more room (adjustments 0.45 and 0.3), which ended the detours of strip nets down the channels to the die's south edge; the finishing stage takes out the resizer's single-fanout rebuffer chains; the top stages from the global route on extract with the technology LEF's via resistance and read the extraction at each corner with sign-off's capacitance unit (1.12 at slow, 0.88 at fast), so that the flow's final slack equals sign-off's; the ECO stage sizes for setup on the finished routes and repairs hold with a delay cell at each endpoint's own pin. Since run 17 the partition's routed stages read their extraction the same way, and its constraints after the extraction, because the port budgets take their reference from the clock's mean arrival when the constraints are read; the flow's final hold then equals sign-off's (+0.085 ns). Run 17's top missed hold, clock-pin slew and slew at one split clock leaf and one scan net. The ECO stage now gives each group of a leaf's far sinks its own buffer and ends with a closing round on the final extraction (`runs/r17_clean_signoff.rst`), and run 18 passes with it.

The partition's own sign-off reads its antennas in full, but at the top the partitions are abstracts without antenna values, so the nets that cross a partition's edge are not judged there, and the kit's antenna deck takes a net as protected by any diode on it, even one that only a higher metal joins. `make top-antenna` therefore reads the top's whole GDS, partitions included, with the kit's deck changed so that a diode protects a gate on a layer only where that layer or one below joins them (`scripts/antenna_strict.sh`). Its bad case (`make top-antenna-test`) is an inverter with a Metal2 plate and a diode joined only on Metal3, which the kit's own deck passes.

Open (run records 10, 15 to 18, 20 and 21; the rows are in `signoff/pending`):

- Run 23, the last clean run, passes the partition's sign-off and every own check, but the top's sign-off fails routing and LVS on one Metal2 short between `clknet_4_1_0_core_clk_regs` and `net10476`, left by the ECO stage's antenna round (`runs/r23_clean_signoff.rst`). The diode that the ECO stage's antenna round put on that trunk stands between `net10476`'s driver and its scan-enable pins; unrouting and rerouting `net10476` on run 23's `10_final` (trial run 24) gave the same short, so the repair must place that diode elsewhere or mend the trunk without one. Release 1.4 waits for that fix and a clean run with it.
- The partition's views give each output its latest path from `core_clk` for the earliest too, up to 57 ps late at the fast corner (run 22); the top's hold margin of 0.1 ns covers it and flat timing checks it, but the views alone read hold that much better than flat timing.
- Flat timing before run 23 read the two levels' SPEFs apart, so its figures in runs 12 to 21 (release 1.3's among them) left the top's wire off every partition output: too early for hold, and too fast for setup out of the partitions (1.437 ns read against 0.653 ns joined on run 22's build).

Known weaknesses of the benches: on the top's default mutant draw 30 of 30 mutants and 19 of 20 control mutants are killed (runs 18 and 19). The survivor is the bridge's core-side sample enable inverted for the write data, which cannot show because the holding registers do not change while a request is pending. The two earlier survivors (the core reset synchronizer's first stage and the packer queue count without reset) are killed by a check of the first shot edge after a core reset and by a one-cycle core reset with full queues; `tests/cases/` keeps the two mutations as patches. On the partition the default draw kills 30 of 30 and 20 of 20, and the draws of `--seed 1`, `2` and `3` leave three, four and four (`runs/r19_bench_mutants.rst`, with the argument for each). Among them are the release stage's reset term and its `test_mode` arm. The partition's `reset` run now holds the core reset from time zero with no falling edge and the new `test_mode` run sets `test_mode` through a reset, and both catch these mutants from some power-up states, but the mutant runs start every register at all ones, where the channel's `busy_q` opens the gate on the first edge, so no bench can kill them there. The other survivors rest on reading the RTL, not on a proof. The top run `reg_reset_slow_access` now reaches its case: a read cut by a short register-port reset is held in the core by a core reset until after the front end has restarted, and a following write must wait for it.
