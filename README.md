# Salmon-EDU

Salmon-EDU is the multi-pulse echo detector of an automotive APD lidar receiver. It correlates eight channels of 8-bit samples, two per channel per cycle, against each laser shot's four jittered pulse offsets, rejects pulses from other vehicles with an amplitude consistency vote, merges adjacent qualifying lags into peaks and sends them to the SoC fabric as 64-bit reports. It is built in IHP SG13G2 as four identical hardened partitions (`salmon_part`, two channels and three 256x64 SRAMs each) and a top (`salmon_top`, with a 256x32 offset-code table and a 256x64 report buffer), for 118 MHz under AEC-Q100 Grade 1 constraints.

<img src="runs/salmon_top_route.png" alt="salmon_top routed" width="640">

## Release 1.5

Release 1.5 adds decap cells and spare cells to the base layers of both levels, earliest models to both levels' views, the report path's change-over fix (commit `d950b20`, with the top bench's five directed tests in `f3b52d7`), a partition stage that reads the routed layout with the strict antenna deck and puts a diode beside each gate it marks (`21050b2`), partition views timed from the clock edge that the top's tree delivers (`8f2214c`, specification section Clocks, clock gating and scan), and decap refill names that never repeat one in the block (`abc479a`). Its layout is run 37 (`runs/r37_release_signoff.rst`): one `make -j 2 signoff` from a clean checkout of commit `abc479a` with `build/` linked to an empty folder, from 17:20 to 20:03 on 2026-12-24 (2 h 44 min). It exited 0. Later commits change only documents, run records, pictures and the sign-off record.

| | run 28 (release 1.4) | run 37 (release 1.5) |
|---|---|---|
| `salmon_part` verdict | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks |
| partition setup, hold | +0.954 ns, +0.078 ns | +0.448 ns, +0.099 ns |
| partition power, IR drop | 33.06 mW, 0.107% | 34.44 mW, 0.100% |
| `salmon_top` verdict | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| top setup, slow corner | +0.145 ns | +0.277 ns |
| top hold, fast corner | +0.062 ns | +0.063 ns |
| top DRC, LVS, antennas, router violations | clean | clean (DRC 2,879 s) |
| top power, IR drop | 151.50 mW, 0.148% | 160.52 mW, 0.135% |
| top placed cells (sign-off's count) | 17,020 | 18,271 |
| own checks in the same `make signoff` | all pass | all pass |
| `signoff run --release` | PASS 30 and 31 | not run |

**Release 1.5 is signed off**: both levels give SIGNOFF PASS and every own check passes in run 37. `signoff/pending` is empty. `runs/signoff.csv` holds run 37's rows (`--record`). `signoff run --release` was not run on run 37's build.

Own checks in run 37 (`make signoff`'s list after both sign-offs): decap reports (partition 842.7 pF against 800 pF, top 3,576.3 pF against 3,400 pF, no tile without decap), spare reports at both levels, trunk reports (231 and 303 trunk nets, no violation), keep-out and grid checks of the top's database and GDS, scan shift through every chain, the four-state reset check, flat timing with the SPEFs joined, `view-hold` (partition pins -5.91 to -0.34 ps, top outputs -32.45 to -19.27 ps), the strict antenna check of the top's whole GDS (no marker), and every bad case.

## Release 1.4

Release 1.4 is the state of this repository at the commit that records run 28. Run 28 is one `make -j 2 signoff` from a clean checkout of commit `2a37f9e` with `build/` linked to an empty folder, from 00:08 to 01:53 on 2026-12-23, 1 h 45 min (`runs/r28_release_signoff.rst`). Its verdicts: `salmon_part` SIGNOFF PASS (28 checks passed), `salmon_top` SIGNOFF PASS (29 checks passed), and `make signoff` exits 0: every own check passes on that build, the trunk report at both levels (200 and 221 trunk nets, no violation), flat timing with the two levels' SPEFs joined, the strict antenna check of the top's whole GDS (no marker), scan shift through every chain, the four-state reset check, the keep-out and grid checks, and every bad case fails as it must. `signoff run --release` was then run on run 28's build at both levels, from the working tree at `dcc44d9` (run records and one paragraph of the specification added to `2a37f9e`): `SIGNOFF PASS salmon_part: 30 passed` and `SIGNOFF PASS salmon_top: 31 passed`, with the lock compared. **Release 1.4 is signed off.** `signoff/pending` is empty.

Since release 1.3 both levels route the clock trunks first and alone on Metal4 and Metal5 and hold them while the rest is routed (runs 20 and 21); run 22 traced run 21's clock-pin slew, antenna and flat-timing misses, and run 23 closed them but left one Metal2 short at the top. That short came from the detailed router, which reads the obstructions that stand for held trunks only at its first call in a session: a trunk given an antenna diode after that call had its new via stack unseen (run 25). Every later routing in a session now runs in a session of its own (`route_held`). Run 26 then found that the top's ECO stage must extract in a session of its own too, and trial T2 a net that sign-off read with partial parasitics although its wire is whole; the ECO stage's closing rounds now route such nets again (`scripts/spef_split.py`, runs 26 and 27).

Earlier releases: release 1.3 (run 18, commit `c0121b4`) passed sign-off at both levels with the trunk report failing at both, release 1.2 (run 15, commit `4aa48f7`) likewise; release 1.1 (run 14, commit `2b36e31`) missed the clock-pin slew at the top, and release 1.0 (run 12, commit `3be52db`) the top's setup and slew limits.

## Targets and results

Figures in this table come from run 37, release 1.5's run ([runs/index.rst](runs/index.rst)), unless the row names another source. Sign-off figures come from `signoff run` on each level's final layout with its own extraction, at the slow corner (1.08 V, 125 C, maximum RC) for setup and the fast corner (minimum RC) for hold, with the Grade 1 derates (late cells 1.1235, early 0.95, nets 1.05 and 0.95) and 0.25 ns setup uncertainty.

| target | requirement | measured in run 37 |
|---|---|---|
| core clock | 118 MHz (8.474 ns), setup met at every corner | partition +0.448 ns; top +0.277 ns |
| hold | met at every corner and mode | partition +0.099 ns; top +0.063 ns |
| throughput | 16 samples per cycle (4 per partition) | 4 per partition, 16 at the top (sign-off's bench figures) |
| detection latency | at most 11 cycles | 11 cycles at most (partition bench, `test=latency`) |
| partition outline | 52% start utilization near 3:2, die at most 1,150,000 um2 | core 1285.92 x 858.06 um fixed at RTL freeze, die 1,149,471 um2; 28,214 placed cells (sign-off's count) |
| top outline | die at most 6,760,000 um2 | 5394.24 x 1253.06 um (6,759,306 um2); 18,271 placed cells (sign-off's count) |
| northeast keep-out | side one fifth of the block height, empty below TopMetal1 | 250.615 um square on the 5 nm grid, nothing below TopMetal1 in the routed database and the GDS |
| DRC, LVS, antennas | clean | both clean in sign-off; the strict antenna check of the top's whole GDS, partitions included, finds no marker |
| static IR drop | 1.5% a level | partition 0.100%, top 0.135% |
| slew, capacitance, fanout | the libraries' limits | both clean in sign-off |
| power | | partition 34.44 mW; whole block 160.52 mW |
| clock trunks on Metal4/Metal5, double width and spacing | every net above the leaves and every net to a partition's clock pin, no violator | partition: 231 trunk nets, 0 violations; top: 303 trunk nets, 0 violations |
| decap | partition 800 pF, top 3,400 pF, decap in every switching tile | partition 842.7 pF, top 3,576.3 pF, no tile without decap |
| scan | every chain shifts on the final netlists | partition 701, 701, 701, 698; top 2804, 2804, 2804, 2792, 678, 678, 677, 91: all pass |
| four-state reset | no control output unknown after reset | passes |
| flat timing across the hierarchy | met | SPEFs joined at the partition pins: slow setup +0.268 ns, hold +0.226 ns; fast setup +2.578 ns, hold +0.063 ns; out of the partitions fast hold +0.102 ns, slow setup +0.569 ns |
| hold through the views against flat timing | within -10 and +1 ps at the partition pins, -40 and +1 ps at the top's outputs | -5.91 to -0.34 ps; -32.45 to -19.27 ps |
| mutants | 85% and 70% | passed in both levels' sign-off; on the default draws partition 30 of 30 and 20 of 20, top 30 of 30 and 19 of 20 (runs 18 and 19) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, registers, report formats), timing constraints, design review |
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | reference model (`salmon_model_pkg`) and the self-checking benches of both levels |
| `constraints/` | Grade 1 settings and the SDC of each level, with the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages for each level; `flow/common/` holds what both levels use (extracted-limit repairs, trunk guides, derated timing models and their earliest models, decap placement, the spare-cell plan and its placement) and the top's rebuffer-chain removal and reading of its parasitics |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `scripts/` | the project's own checks: floorplan, keep-out, manufacturing grid, strict antennas, trunks, scan shift, four-state reset simulation, flat timing, hold through the views, decaps, spare cells; path reports, timing excerpts and pictures |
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
| `make part-check-spare-test`, `make part-stitch-spare-test`, `make scan-shift-spare-test` | bad cases of the rule that leaves spare flip-flops off the chains: a chained flop renamed as a spare and taken off its chain must fail the floorplan and scan-shift checks, and the stitch must still chain such a flop |
| `make top-keepout`, `make top-keepout-test` | keep-out check of the placed top, and its bad case |
| `make top-grid`, `make top-grid-test` | every supply shape and pin of the top's grid on the 5 nm manufacturing grid, and its bad case |
| `make part-final`, `make top-gds` | one level to GDS (partition stages `-cts`, `-global-route`, `-route`, ECO, strict antenna repair and `-final`; top stages `-cts`, `-route`, `-droute`, `-reroute`, `-finish`, `-eco`, `-gds`) |
| `make views` | hand-off views of both levels in `build/views/`: GDS, LEF (the top's with the keep-out cut out of its obstructions), Liberty (slow, typical, fast, derated, one session a corner) with an earliest model of each corner, netlist, sign-off's SPEF at the slow and fast corners, SDC of each mode |
| `make -j 2 signoff` | both levels from the checkout to GDS, `signoff run --record` at both levels (the partition's beside the top's flow), the trunk, keep-out, grid, antenna, four-state and scan-shift checks with their bad cases, flat timing, the views and the views' hold against flat timing; fails unless both levels pass and every check passes (run 37: 2 h 44 min; run 28: 1 h 45 min; run 23: 2 h 7 min; run 15, beside other work: 2 h 14 min; run 18, without the antenna check and beside CI and that check run by hand: 4 h 59 min, 1 h 28 min of it in one DRC deck of the top) |
| `make part-trunk`, `make top-trunk`, `make part-trunk-test` | trunk report of each routed level, and its bad case |
| `make top-keepout-final` | keep-out check of the routed top database and its GDS |
| `make top-antenna`, `make top-antenna-test` | antenna check of the top's whole GDS with the kit's deck made strict about diodes, and its bad case |
| `make scan-shift`, `make scan-shift-test` | scan shift through every chain of netlists written from the databases named by `CHECK_PART_DB` and `CHECK_TOP_DB`, and its bad case |
| `make flat-timing`, `make flat-timing-test`, `make flat-timing-apart-test` | flat timing of the top with the partition's netlist in each instance, at the slow and fast corners, with the SPEFs of both levels' sign-off runs joined at the partition pins (`scripts/flat_spef.py`) and the top's port references; fails on negative slack or on a net at a partition pin that carries less wire than the top's and the partition's part of it together; its bad cases: the two SPEFs swapped, and the two read apart |
| `make view-hold`, `make view-hold-test` | hold at the fast corner through both levels' timing views and earliest models against flat timing, at the top's output ports and at the top's endpoints of paths out of the partitions (flat timing's variables as in `make signoff`); fails when a view reads more than 1 ps above flat timing; its bad case: earliest models 57 ps late |
| `make part-decap`, `make top-decap`, `make part-decap-test`, `make top-decap-test` | decap report of each routed level (`scripts/decap_report.tcl`, with sign-off's power per instance): the level's decap capacitance against its bar and each strap tile's decap against its switched charge; its bad cases: the decaps of a 200 um square taken out, and a power table cut off in its last row |
| `make part-spares`, `make top-spares`, `make spares-test` | spare-cell report of each routed level (`scripts/spare_report.tcl`): clusters against the mix, ties, and the farthest distance to a spare of each type against the level's bound; its bad case: an inner cluster taken out, one spare input moved to a signal net and one left open |
| `make pictures`, `make pictures-routed` | layout pictures in `runs/` |
| `make ci` | what CI runs (`.ci/run`), about 20 minutes |

The test command is `.ci/run`. It ends with a line `N passed, M failed`.

## Status

The RTL is frozen at commit `6840ae9`, with two later changes. For a flat-timing miss, the channel's clock gate takes the reset release from a stage beside it (commit `ced5269`, specification section RTL freeze). For two report-path defects at the swap that ends a drain, the top applies a drain's shot number and code-error flag at the partitions' change-over edge, and sets `STATUS.overrun` once by the swap that cuts a drain (commit `d950b20`, specification sections Drain and Report packer). The top bench's directed tests `changeover`, `changeover_code_error`, `changeover_shortest`, `overrun_stall` and `overrun_clear` fail on the RTL before that commit and pass after it. A later RTL change needs a reason from a report, a review or a failing test.

Closed: specification, interface and review documents; RTL of both levels; reference model and both benches (partition 11 runs, top 12, two of which run the five directed tests of the report path after their first test); constraints by mode with the Grade 1 script; floorplan, grid, scan, clock trees, routing and GDS of both levels from one `make signoff`; the partition's whole sign-off (SIGNOFF PASS in runs 11, 12, 14, 15, 17, 18, 21, 23, 26, 28 and 32 to 37); the top's whole sign-off (SIGNOFF PASS in runs 15, 18, 28, 35 and 37, and `--release` on runs 28 and 35); the partition's timing models derated and timed on sign-off's extraction, one corner a session, so that the top's sign-off sees boundary paths; flat timing with the top's port references; the keep-out on the 5 nm grid without a snap stage; one script for the extracted-limit repairs; the strict antenna check of the top's whole GDS; hand-off views (`make views`) and the integration notes (`doc/integration.rst`).

The top's setup and slew misses of run 12 were closed in run 13 (`runs/r13_top_closure.rst`): the top's global route now leaves Metal2 and Metal3 more room (adjustments 0.45 and 0.3), which ended the detours of strip nets down the channels to the die's south edge; the finishing stage takes out the resizer's single-fanout rebuffer chains; the top stages from the global route on extract with the technology LEF's via resistance and read the extraction at each corner with sign-off's capacitance unit (1.12 at slow, 0.88 at fast), so that the flow's final slack equals sign-off's; the ECO stage sizes for setup on the finished routes and repairs hold with a delay cell at each endpoint's own pin. Since run 17 the partition's routed stages read their extraction the same way, and its constraints after the extraction, because the port budgets take their reference from the clock's mean arrival when the constraints are read; the flow's final hold then equals sign-off's (+0.085 ns). Run 17's top missed hold, clock-pin slew and slew at one split clock leaf and one scan net. The ECO stage now gives each group of a leaf's far sinks its own buffer and ends with a closing round on the final extraction (`runs/r17_clean_signoff.rst`), and run 18 passes with it.

The partition's own sign-off reads its antennas in full, but at the top the partitions are abstracts without antenna values, so the nets that cross a partition's edge are not judged there, and the kit's antenna deck takes a net as protected by any diode on it, even one that only a higher metal joins. `make top-antenna` therefore reads the top's whole GDS, partitions included, with the kit's deck changed so that a diode protects a gate on a layer only where that layer or one below joins them (`scripts/antenna_strict.sh`). Its bad case (`make top-antenna-test`) is an inverter with a Metal2 plate and a diode joined only on Metal3, which the kit's own deck passes. OpenROAD's own antenna check counts a driver's diffusion on every layer, so the partition flow's stage `5_5_antenna` streams the routed partition, reads it with the same strict deck and puts an `sg13g2_antennanp` beside each gate that the deck marks (one in run 37, on the input net of the `wf_rd_data[11]` output buffer).

Open (no row in `signoff/pending`):

- The ECO stage's closing rounds route a net again when its extraction is split, and in run 28 `net11115` needed two such rounds; nothing ensures that a later layout's split net mends within the three rounds, and the stage then leaves it for sign-off's parasitics check to find (`runs/r26_clean_attempts.rst`). The cause inside the extractor's ordering of that wire was not found.
- Both levels' views come with earliest models (`*_min.lib`, read with `read_liberty -min`). The partition's views are timed from the top's clock edge at `core_clk`, over a range of slews per corner taken from run 35's top (specification section Clocks, clock gating and scan). Nothing but `make view-hold` shows that a later top stays inside that range; in run 37 hold through the partition's views reads -5.91 to -0.34 ps against flat timing, and the rest of the gap is the partition's output wire resistance against the top's load, which the models drop. The top's own models still start from an ideal clock edge at `core_clk` and `reg_clk`, so with a slow clock edge from the chip they read hold too early and setup too fast (40.6 ps on `rpt_data[0]` at the fast corner for a 0.124 ns edge, without derates); at its outputs hold through the views reads -32.45 to -19.27 ps against flat timing in run 37.
- Flat timing before run 23 read the two levels' SPEFs apart, so its figures in runs 12 to 21 (release 1.3's among them) left the top's wire off every partition output: too early for hold, and too fast for setup out of the partitions (1.437 ns read against 0.653 ns joined on run 22's build).

Known weaknesses of the benches: on the top's default mutant draw 30 of 30 mutants and 19 of 20 control mutants are killed (runs 18 and 19). The survivor is the bridge's core-side sample enable inverted for the write data, which cannot show because the holding registers do not change while a request is pending. The two earlier survivors (the core reset synchronizer's first stage and the packer queue count without reset) are killed by a check of the first shot edge after a core reset and by a one-cycle core reset with full queues; `tests/cases/` keeps the two mutations as patches. On the partition the default draw kills 30 of 30 and 20 of 20, and the draws of `--seed 1`, `2` and `3` leave three, four and four (`runs/r19_bench_mutants.rst`, with the argument for each). Among them are the release stage's reset term and its `test_mode` arm. The partition's `reset` run now holds the core reset from time zero with no falling edge and the new `test_mode` run sets `test_mode` through a reset, and both catch these mutants from some power-up states, but the mutant runs start every register at all ones, where the channel's `busy_q` opens the gate on the first edge, so no bench can kill them there. The other survivors rest on reading the RTL, not on a proof. The top run `reg_reset_slow_access` now reaches its case: a read cut by a short register-port reset is held in the core by a core reset until after the front end has restarted, and a following write must wait for it.
