# Salmon-EDU

Salmon-EDU is the multi-pulse echo detector of an automotive APD lidar receiver. It correlates eight channels of 8-bit samples, two per channel per cycle, against each laser shot's four jittered pulse offsets, rejects pulses from other vehicles with an amplitude consistency vote, merges adjacent qualifying lags into peaks and sends them to the SoC fabric as 64-bit reports. It is built in IHP SG13G2 as four identical hardened partitions (`salmon_part`, two channels and three 256x64 SRAMs each) and a top (`salmon_top`, with a 256x32 offset-code table and a 256x64 report buffer), for 118 MHz under AEC-Q100 Grade 1 constraints.

<img src="runs/salmon_top_route.png" alt="salmon_top routed" width="640">

## Release 1.2

Release 1.2 is the state of this repository at the commit that records run 15. Run 15 is one `make -j 2 signoff` from a clean checkout of commit `a52def0` with `build/` linked to an empty folder, from 00:22 to 02:36. Its verdicts: `salmon_part` SIGNOFF PASS (28 checks passed), `salmon_top` SIGNOFF PASS (29 checks passed). Flat timing, scan shift through every chain, the four-state reset check, and the keep-out and grid checks of the routed database and the GDS pass on that build, and the views were built. **The design is not signed off:** the trunk report, an item of the requirements, fails at both levels (stretches of trunk wire on Metal2 and Metal3 away from their pins), and `make signoff` exits with an error for it. `signoff run --release` was not run, because that item is open at both levels. The commits after `a52def0` up to the release commit change only the documents and the run records. Release 1.1 (tag `v1.1`, run 14) missed the clock-pin slew at the top, and release 1.0 (tag `v1.0`, run 12) the top's setup and slew limits.

## Since release 1.2

Run 17 is one `make -j 2 signoff` from a clean checkout of commit `6526f95`, from 08:35 to 12:48 on 2026-12-21 (`runs/r17_clean_signoff.rst`). Its partition carries a trunk rule that is also wide on Metal2 and Metal3 and reads its extraction and constraints as sign-off does. Its verdicts:

| figure | `salmon_part` | `salmon_top` |
|---|---|---|
| verdict | SIGNOFF PASS (28 checks passed) | SIGNOFF FAIL (26 passed; slack, clocks and electrical failed) |
| setup, slow corner | +0.793 ns | +0.101 ns |
| hold, fast corner | +0.085 ns | -0.013 ns (`u_reg_bridge.hold_addr_q[0]`, scan input) |
| clock-pin slew, typical corner | | 197.8 ps (limit 150 ps), the same flip-flop |
| slew, slow corner | | 1.074 ns (limit 1 ns), one scan net |
| trunk report | 12 stretches on 7 of 238 trunks (run 15: 109 on 61) | 61 stretches on 38 of 216 trunks, all trunks on the rule |
| flat timing | | slow setup +0.101 ns, hold +0.096 ns; fast setup +2.501 ns, hold -0.013 ns (the top's miss) |

Scan shift through every chain, the four-state reset check, and the keep-out and grid checks of the routed database and the GDS pass on that build, and the views were built. The top's three misses come from the ECO stage's clock-leaf split, which gave one buffer to far sinks on both sides of a leaf, and from a scan net that the ECO stage's own routes left over the slew limit. Commits `ae956fa` and `e362ec1` give each group of far sinks its own buffer and ends the ECO stage with a closing round on the final extraction. On a copy of run 17's database that stage gave SIGNOFF PASS at the top (30 checks passed; setup +0.094 ns, hold +0.083 ns, worst clock-pin slew 94.0 ps), and flat timing (fast hold +0.030 ns), scan shift, keep-out and grid pass on it (trial E1); the layout is the one that `make` builds at the current commit, stage by stage rather than from one clean run. No clean run has the fix yet, so release 1.2 stays the current release.

## Targets and results

Figures come from run 15 ([runs/index.rst](runs/index.rst)) unless the row names another run. Sign-off figures come from `signoff run` on each level's final layout with its own extraction, at the slow corner (1.08 V, 125 C, maximum RC) for setup and the fast corner (minimum RC) for hold, with the Grade 1 derates (late cells 1.1235, early 0.95, nets 1.05 and 0.95) and 0.25 ns setup uncertainty. The partition's sign-off figures in runs 11, 12, 14 and 15 are the same; its final DEF and netlist were bit-identical in runs 11, 12 and 14.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 118 MHz (8.474 ns), setup met at every corner | partition +0.966 ns; top +0.157 ns | 15 |
| hold | met at every corner and mode | partition +0.0125 ns; top +0.039 ns | 15 |
| throughput | 16 samples per cycle (4 per partition) | 4.0 per partition, 16 at the top | 15, benches (`test=workload`) |
| detection latency | at most 11 cycles | 11 cycles at most | 15, partition bench (`test=latency`) |
| partition outline | 52% start utilization near 3:2, die at most 1,150,000 um2 | core 1285.92 x 858.06 um fixed at RTL freeze, die 1,149,471 um2; 26,968 placed cells | 15 |
| top outline | die at most 6,760,000 um2 | 5394.24 x 1253.06 um; 16,853 placed cells besides the partitions | 15 |
| northeast keep-out | side one fifth of the block height, empty below TopMetal1 | 250.615 um square on the 5 nm grid, nothing below TopMetal1 in the routed database and the GDS | 15 |
| DRC, LVS, antennas | clean | both clean | 15 |
| static IR drop | 1.5% a level | partition 0.071%; top 0.115% | 15 |
| slew, capacitance, fanout | the libraries' limits | both clean; worst clock-pin slew at the typical corner 62.7 ps (limit 150 ps) | 15 |
| power | | partition 33.39 mW on the workload; whole block 153.0 mW | 15 |
| clock trunks on Metal4/Metal5, double width and spacing | every net above the leaves and every net to a partition's clock pin, no violator | **partition: 109 stretches below Metal4 on 61 of 238 trunks; top: 63 stretches on 44 of 216 trunks, and one trunk (`net11430`, made by the ECO stage's leaf split) without the rule** | 15 |
| scan | every chain shifts on the final netlists | partition 701, 701, 701, 698; top 2804, 2804, 2804, 2792, 660, 660, 658, 91: all pass | 15 |
| four-state reset | no control output unknown after reset | passes | 15 |
| flat timing across the hierarchy | met | slow setup +0.157 ns, hold +0.206 ns; fast setup +2.517 ns, hold +0.020 ns; into the partitions setup +1.658 ns, hold +0.117 ns | 15 |
| mutants | 85% and 70% | partition 30/30 and 20/20; top 30/30 and 19/20 | 15 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, registers, report formats), timing constraints, design review |
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | reference model (`salmon_model_pkg`) and the self-checking benches of both levels |
| `constraints/` | Grade 1 settings and the SDC of each level, with the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages for each level; `flow/common/` holds what both levels use (extracted-limit repairs, trunk guides, derated timing models) and the top's rebuffer-chain removal and reading of its parasitics |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `scripts/` | the project's own checks: floorplan, keep-out, manufacturing grid, trunks, scan shift, four-state reset simulation, flat timing; path reports, timing excerpts and pictures |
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
| `make -j 2 signoff` | both levels from the checkout to GDS, `signoff run --record` at both levels (the partition's beside the top's flow), the trunk, keep-out, grid, four-state and scan-shift checks with their bad cases, flat timing and the views; fails unless both levels pass and every check passes (run 14: 1 h 45 min; run 15, beside other work: 2 h 14 min; run 17, beside trials and CI: 4 h 13 min) |
| `make part-trunk`, `make top-trunk`, `make part-trunk-test` | trunk report of each routed level, and its bad case |
| `make top-keepout-final` | keep-out check of the routed top database and its GDS |
| `make scan-shift`, `make scan-shift-test` | scan shift through every chain of netlists written from the databases named by `CHECK_PART_DB` and `CHECK_TOP_DB`, and its bad case |
| `make flat-timing`, `make flat-timing-test` | flat timing of the top with the partition's netlist in each instance, at the slow and fast corners, with the SPEF of each level's sign-off run and the top's port references; fails on negative slack, and its bad case (swapped SPEF) |
| `make pictures`, `make pictures-routed` | layout pictures in `runs/` |
| `make ci` | what CI runs (`.ci/run`), about 20 minutes |

The test command is `.ci/run`. It ends with a line `N passed, M failed`.

## Status

The RTL is frozen at commit `6840ae9`, with one later change for a flat-timing miss: the channel's clock gate takes the reset release from a stage beside it (commit `ced5269`, specification section RTL freeze). A later RTL change needs a reason from a report, a review or a failing test.

Closed: specification, interface and review documents; RTL of both levels; reference model and both benches (partition 10 runs, top 12); constraints by mode with the Grade 1 script; floorplan, grid, scan, clock trees, routing and GDS of both levels from one `make signoff`; the partition's whole sign-off (SIGNOFF PASS in runs 11, 12, 14 and 15); the top's whole sign-off (SIGNOFF PASS in run 15, after the ECO stage's clock-leaf split); the partition's timing models derated and timed on sign-off's extraction, so that the top's sign-off sees boundary paths; flat timing with the top's port references; the keep-out on the 5 nm grid without a snap stage; one script for the extracted-limit repairs; hand-off views (`make views`) and the integration notes (`doc/integration.rst`).

The top's setup and slew misses of run 12 were closed in run 13 (`runs/r13_top_closure.rst`): the top's global route now leaves Metal2 and Metal3 more room (adjustments 0.45 and 0.3), which ended the detours of strip nets down the channels to the die's south edge; the finishing stage takes out the resizer's single-fanout rebuffer chains; the top stages from the global route on extract with the technology LEF's via resistance and read the extraction at each corner with sign-off's capacitance unit (1.12 at slow, 0.88 at fast), so that the flow's final slack equals sign-off's; the ECO stage sizes for setup on the finished routes and repairs hold with a delay cell at each endpoint's own pin. Since run 17 the partition's routed stages read their extraction the same way, and its constraints after the extraction, because the port budgets take their reference from the clock's mean arrival when the constraints are read; the flow's final hold then equals sign-off's (+0.085 ns).

Open (run records 10, 15, 16 and 17; the trunk rows are in `signoff/pending`):

- The trunk report fails at both levels: the router leaves trunk stretches on Metal2 and Metal3 away from their pins. Four ways of routing the trunks were tried in run 10 and several more in run 16. Since run 17 the partition's trunk rule is also wide on Metal2 and Metal3 (1.38 um width, 2.0 um spacing; the router narrows it at the pins), which left 12 stretches of 6 to 15 um on 7 of 238 trunks (run 15: 109 on 61) with a clean router result. At the top the same rule kept the rerouting stage from converging (trials T1 and T2 of run 16), so the top keeps the double rule on Metal4 and Metal5 with the guide cut: 61 stretches on 38 of 216 trunks in run 17. Routing the straying trunks again with the router's layer range set to Metal4 and Metal5, or with a stricter rule, did not reach zero router violations around them.
- The top's hold, clock-pin slew and slew misses of run 17 are mended by the ECO stage of commits `ae956fa` and `e362ec1`, shown stage by stage on run 17's database (trial E1); no clean `make signoff` has that stage yet.
- Run 17's partition has the final routing stage's antenna loop (one violation mended with seven diodes), and run 17's top has every trunk on the rule, which closes the two items of release 1.2 on these.

Known weaknesses of the benches: on the top's default mutant draw 30 of 30 mutants and 19 of 20 control mutants are killed (runs 12 and 14). The survivor is the bridge's core-side sample enable inverted for the write data, which cannot show because the holding registers do not change while a request is pending. The two earlier survivors (the core reset synchronizer's first stage and the packer queue count without reset) are killed by a check of the first shot edge after a core reset and by a one-cycle core reset with full queues; `tests/cases/` keeps the two mutations as patches. On the partition the default draw kills 30 of 30 and 20 of 20; the draws of `--seed 1` to `3` leave three to four each, among them the new release stage stuck inactive (visible only for a reset held from power-up without a falling edge) and its `test_mode` arm (no bench sets `test_mode`). That rests on reading the RTL, not on a proof. The top run `reg_reset_slow_access` cannot provoke its case on this design, because no core access outlasts the front end's restart after a register-port reset.
