Runs
====

One row per run that decided something. Slack is at the slow corner (1.08 V, 125 C) with the Grade 1 derates and uncertainty, ideal clocks and placement parasitics unless the stage says otherwise. Hold is at the fast corner. Overflow is the global router's estimate after placement. The layout pictures are made by ``make pictures`` (``scripts/picture.sh``) and committed with that generator.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS func (ns)
     - TNS func (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - cells
     - record
   * - 1
     - ``salmon_part``, ``DL_DEPTH`` 32
     - placement
     - +1.52
     - 0
     - +0.20
     - 0
     - not run
     - 393,179
     - 27,788
     - ``r01_part_place_dl32.rst``
   * - 2
     - ``salmon_part``, ``DL_DEPTH`` 24
     - placement
     - +1.42
     - 0
     - +0.33
     - 0
     - not run
     - 365,776
     - 25,207
     - ``r02_part_place_dl24.rst``
   * - 3
     - ``salmon_top`` with run 2's partition views
     - placement
     - +0.16
     - 0
     - -0.23
     - not run
     - not run
     - 239,891
     - 14,352
     - ``r03_top_place.rst``
   * - 4
     - ``salmon_top`` bench from random power-up states
     - RTL simulation
     -
     -
     -
     -
     -
     -
     -
     - ``r04_power_up_state.rst``
   * - 5
     - ``salmon_part``, RTL before run 4
     - GDS
     - +0.22 (flow mode, extracted)
     - 0
     - -0.016
     - 0
     - 0 router, 8 antenna nets
     -
     - 26,692
     - ``r05_part_route.rst``
   * - 6
     - ``salmon_top`` with run 5's partition views
     - detailed route
     - -0.146 (extracted)
     -
     - -0.079
     - 0
     - 0 router
     -
     -
     - ``r06_top_route.rst``
   * - 7
     - ``salmon_part`` from the frozen RTL, grid vias at the rule's pitch
     - GDS, whole sign-off
     - +1.017 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0 router, 0 antenna, drc passes
     - 397,564
     - 26,918
     - ``r07_part_frozen_rtl.rst``
   * - 8
     - ``salmon_part``, ECO stage on the extracted wires
     - GDS, whole sign-off passes
     - +1.053 (sign-off)
     - 0
     - +0.0001 (sign-off)
     - 0
     - 0 router, 0 antenna, drc passes
     - 397,698
     - 26,968
     - ``r08_part_eco.rst``
   * - 9
     - ``salmon_top`` on run 8's partition, RTL at ``6840ae9``
     - GDS, whole sign-off passes
     - +0.062 (sign-off)
     - 0
     - +0.022 (sign-off)
     - 0
     - 0 router, 0 antenna, drc passes
     - 286,084
     - 16,889
     - ``r09_top_route.rst``
   * - 10
     - ``salmon_part``, four ways of routing the trunks
     - detailed route
     -
     -
     -
     - 0
     - 0 to 73 router violations (see record)
     -
     -
     - ``r10_trunk_routing.rst``
   * - 11
     - both levels, first ``make signoff`` from a clean checkout (``5b30823``)
     - GDS; partition sign-off passes, top's stopped without the partition's typical model
     - partition +0.966, top -0.316 (sign-off)
     -
     - partition +0.0125, top +0.067 (sign-off)
     - 0
     - 0 router, 0 antenna; top's drc not finished
     -
     - 26,968 (partition)
     - ``r11_first_clean_signoff.rst``
   * - 12
     - both levels, release run: ``make signoff`` from a clean checkout (``3246eb8``)
     - GDS, whole sign-off of both levels, own checks, views
     - partition +0.966, top -0.316 (sign-off)
     - top -1.326 (14 endpoints)
     - partition +0.0125, top +0.067 (sign-off)
     - 0
     - 0 router, 0 antenna, drc and lvs pass
     - partition 398,587
     - 26,968 and 16,968
     - ``r12_release_signoff.rst``, ``r12_timing.rst``, ``r12_trunk_report.txt``
   * - 13
     - ``salmon_top``, trials of stages ``7_groute`` to ``11_final`` on run 12's tree database
     - GDS database, sign-off's slack and electrical checks
     - run 12's layout with chain removal -0.163; trial A +0.016; trial C -0.234; trial F +0.249 (sign-off)
     - trial F 0
     - trial F +0.081 (sign-off)
     - 0 (trials A to F)
     - 0 router
     -
     -
     - ``r13_top_closure.rst``
   * - 14
     - both levels, release run: ``make signoff`` from a clean checkout (``4b8d948``)
     - GDS, whole sign-off of both levels, own checks, views
     - partition +0.966, top +0.249 (sign-off)
     - 0
     - partition +0.0125, top +0.081 (sign-off)
     - 0
     - 0 router, 0 antenna, drc and lvs pass
     - partition 398,587, top 285,153
     - 26,968 and 16,846
     - ``r14_release_signoff.rst``, ``r14_timing.rst``, ``r14_trunk_report.txt``
   * - 15
     - both levels, release run: ``make signoff`` from a clean checkout (``a52def0``)
     - GDS, whole sign-off of both levels, own checks, views
     - partition +0.966, top +0.157 (sign-off)
     - 0
     - partition +0.0125, top +0.039 (sign-off)
     - 0
     - 0 router, 0 antenna, drc and lvs pass
     - partition 398,587, top 285,336
     - 26,968 and 16,853
     - ``r15_release_signoff.rst``, ``r15_timing.rst``, ``r15_trunk_report.txt``
   * - 16
     - ``salmon_part`` and ``salmon_top``, trunk routing trials: trunks routed again with the layer range, a trunk rule wide on Metal2 and Metal3, and the partition's extraction read as sign-off reads it
     - partition final database and sign-off (trials P, Q1, Q2); top rerouting stage (trials T1 to T3, unfinished)
     - trial P +0.788, Q2 +0.793 (sign-off)
     - 0
     - trial P +0.001, Q2 +0.085 (sign-off)
     - 0
     - trial P: 0 router, 1 antenna; Q2: 0 router, 0 antenna; T1 and T2 not converged
     - trial P 398,810
     -
     - ``r16_trunk_rules.rst``
   * - 17
     - both levels: ``make signoff`` from a clean checkout (``6526f95``), the partition's trunk rule wide on Metal2 and Metal3; top ECO trials E1 and E2
     - GDS, whole sign-off of both levels, own checks, views
     - partition +0.793, top +0.101 (sign-off); E1 +0.094
     - 0
     - partition +0.085, top -0.013 (sign-off); E1 +0.083
     - 0
     - 0 router, 0 antenna, drc and lvs pass
     - partition 399,957, top 284,473
     - 27,060 and 16,799
     - ``r17_clean_signoff.rst``, ``r17_timing.rst``, ``r17_trunk_report.txt``
   * - 18
     - both levels: ``make signoff`` from a clean checkout (``0a3bc17``), the top's ECO stage with grouped leaf splits and a closing round; release 1.3
     - GDS, whole sign-off of both levels, own checks, views; strict antenna check of the top's GDS
     - partition +0.793, top +0.094 (sign-off)
     - 0
     - partition +0.085, top +0.083 (sign-off)
     - 0
     - 0 router, 0 antenna, drc and lvs pass; strict antenna deck 0 markers
     - partition 399,957, top 284,491
     - 27,060 and 16,799
     - ``r18_release_signoff.rst``, ``r18_timing.rst``, ``r18_trunk_report.txt``
   * - 19
     - both benches: partition reset held from time zero, ``test_mode`` run; top slow-access run reaches its case
     - RTL simulation, mutants (default draws and ``--seed 1`` to ``3``), gate-level simulation on run 18's netlists
     -
     -
     -
     -
     -
     -
     -
     - ``r19_bench_mutants.rst``
   * - 20
     - both levels: clock trunks routed first and alone on Metal4 and Metal5, padded clock cells, held nets as obstructions; trials on run 18's builds
     - partition: GDS and whole sign-off (trial P2); top: rerouting stage
     - partition +0.799 (sign-off)
     - 0
     - partition +0.016 (sign-off)
     - 0
     - partition: 0 router, drc and lvs pass; trunk report 0 findings on 239 trunks
     - partition 399,880
     - 27,049
     - ``r20_trunks_first.rst``, ``r20_part_p2_signoff.txt``, ``r20_part_p2_route.png``
   * - 21
     - both levels route trunks first; partition clock pin alone on Metal4; no diode on a partition's clock pin
     - ``make -j 2 signoff`` from a clean checkout of ``8385918``
     - partition +0.954, top +0.058 (sign-off)
     - 0
     - partition +0.077, top +0.095 (sign-off); flat fast -0.026
     - 1 (top clock-pin slew 150.9 ps)
     - trunk report 0 at both levels; strict antenna deck 8 markers
     -
     -
     - ``r21_clean_signoff.rst``
   * - 22
     - rebuild of ``18f45bc`` (run 21's flow), stopped in the top's sign-off; traces of run 21's three misses
     - ``make -j 2 signoff`` from a clean checkout, to the top's GDS and both levels' sign-off parasitics
     - partition +0.954 (sign-off); flat slow +0.058 with the SPEFs joined
     - 0
     - partition +0.077 (sign-off); flat fast +0.077, out of the partitions +0.105 with the SPEFs joined
     - top clock pin 150.9 ps at typical, 197.5 ps at slow
     - strict antenna deck: 8 markers, all on one gate of ``u_cand_list`` in each partition copy
     -
     -
     - ``r22_traces.rst``
   * - 23
     - partition buffers far SRAM inputs; top ECO clock-pin slew bar; flat timing with joined SPEFs
     - ``make -j 2 signoff`` from a clean checkout of ``982d332``
     - partition +0.954, top +0.113 (sign-off)
     - 0
     - partition +0.078, top +0.079 (sign-off); flat fast +0.078
     - top clock-pin slew 51.0 ps
     - top routing and LVS: 1 Metal2 short; trunk report 0 at both levels; strict antenna deck 0 markers
     -
     -
     - ``r23_clean_signoff.rst``
   * - 24
     - trial: top ECO stage on run 23's ``10_final`` with ``unroute_over_held``
     - ``11_final`` and GDS; ``signoff run --only parasitics,routing,lvs,slack,clocks,electrical``
     - top +0.085 (sign-off)
     - 0
     - top +0.080 (sign-off)
     -
     - routing and LVS: the same Metal2 short; procedure taken out again
     -
     -
     - ``r23_clean_signoff.rst``
   * - 25
     - trials: routing with held trunks after a session's first routing runs in a session of its own (``route_held``)
     - partition ECO stage on run 23's ``5_3_route``; top ECO stage on run 23's ``10_final``, GDS, ``signoff run --only parasitics,routing,lvs,slack,clocks,electrical`` and ``--only lvs``
     - top +0.113 (sign-off)
     - 0
     - top +0.079 (sign-off)
     -
     - top routing and LVS: nothing fails but the pending rows, which were removed
     -
     -
     - ``r25_router_session.rst``
   * - 26
     - ``make -j 2 signoff`` from a clean checkout of ``394d9e0`` (``route_held``, pending rows cleared)
     - partition signed off, ``--release`` passes on it; the top's ECO stage stopped in its closing round
     - partition +0.954 (sign-off)
     - 0
     - partition +0.078 (sign-off)
     -
     - top: the routing session could not read 33 wires that the in-session extractor had ordered (DRT-1010)
     -
     -
     - ``r26_clean_attempts.rst``
   * - 27
     - trials T2 and T3: top ECO stage on run 26's ``10_final`` with extraction in its own session, then with split extractions routed again; run 27 (``1921400``) stopped
     - ``11_final`` and GDS; ``signoff run --only parasitics,routing,lvs,slack,clocks,electrical``
     - top +0.145 (sign-off)
     - 0
     - top +0.062 (sign-off)
     -
     - T2: net11115 read with partial parasitics, routing and LVS pass; T3: all six groups pass
     -
     -
     - ``r26_clean_attempts.rst``
   * - 28
     - release 1.4: ``make -j 2 signoff`` from a clean checkout of ``2a37f9e``; ``signoff run --release`` at both levels on its build
     - both levels signed off; every own check passes
     - partition +0.954, top +0.145 (sign-off)
     - 0
     - partition +0.078, top +0.062 (sign-off); flat fast +0.062
     - top clock-pin slew 56.3 ps
     - 0 at both levels; trunk report 0 at both levels (200 and 221 nets); strict antenna deck 0 markers
     -
     -
     - ``r28_release_signoff.rst``
   * - 29 to 31
     - decaps, spares and earliest models: run 29 (``11db85c``) stopped in the partition's repair stage, run 30 stopped, run 31 (``80b9bac``) ``make -j 2 signoff``
     - run 31: both levels fail sign-off
     - partition +0.775, top -3.814 (sign-off)
     -
     - partition +0.100 (sign-off)
     - top slew 5.358 ns, capacitance 416.3 fF
     - partition 1 antenna; strict antenna deck 52 markers
     -
     -
     - ``r29_decap_spare_attempts.rst``
   * - 32
     - report-path change-over and decaps beside the macros: trials 32a and 32b on one build each, then ``make -j 2 signoff`` from ``139f9de``, continued at ``f3b52d7`` from the top's detailed-route stage
     - partition: sign-off passed; top: reroute stage, no progress
     - partition +0.448 (sign-off)
     -
     - partition +0.099 (sign-off)
     -
     - partition 0
     - partition 415,969
     - partition 28,213
     - ``r32_release_signoff.rst``
   * - 33
     - top routing stall traced (guide pieces), trials 33a to 33c; ``make -j 2 signoff`` from ``c0e2dd3``, continued in its build at ``585b590``, ``5f5e4c0`` and ``70c3e0d``
     - partition signed off (figures of run 32); top: sign-off fails on ``slack`` alone
     - partition +0.448, top -0.383 on four reset paths into the partitions, +0.157 elsewhere (sign-off)
     -
     - partition +0.099, top +0.072 (sign-off)
     -
     - 0 at both levels; trunk reports 0; strict antenna deck 10 markers; top decap report 6 tiles without decap
     - top 308,280
     - top 18,184
     - ``r33_release_signoff.rst``
   * - 34
     - partition views with ``test_mode`` held at 0: ``make -j 2 signoff`` from ``a5f8845`` in a copy of run 33's build
     - partition signed off (figures of run 32); top: every timing item met, ``slack`` failed on the stale pending row alone
     - partition +0.448, top +0.205 (sign-off)
     -
     - partition +0.099 (sign-off)
     -
     - 0 at both levels; strict antenna deck 10 markers; top decap report 6 tiles without decap
     - top 307,619
     - top 18,182
     - ``r35_release_signoff.rst``
   * - 35
     - decap seeds past rough-placed cells: ``make -j 2 signoff`` from ``53b4116`` in a copy of run 34's build; ``--release`` at both levels
     - release 1.5: SIGNOFF PASS at both levels, ``--release`` PASS (30 and 31)
     - partition +0.448, top +0.063 (sign-off)
     -
     - partition +0.099, top +0.083 (sign-off)
     -
     - 0 at both levels; decap reports pass; strict antenna deck 10 markers (one partition net); ``view-hold`` at the partition pins 7 endpoints under -10 ps
     - top 308,054
     - top 18,217
     - ``r35_release_signoff.rst``
   * - 36
     - strict antenna stage in the partition flow, partition views timed from the top's clock edge: ``make -j 2 signoff`` from a clean checkout of ``8f2214c``
     - partition SIGNOFF PASS; top stopped in its ECO stage (decap refill name taken, ``invalid command name "NULL"``)
     - partition +0.448 (sign-off)
     -
     - partition +0.099 (sign-off)
     -
     - partition 0
     - not reached
     - not reached
     - ``r37_release_signoff.rst``
   * - 37
     - decap refill names: ``make -j 2 signoff`` from a clean checkout of ``abc479a``, 2 h 44 min
     - release 1.5: SIGNOFF PASS at both levels, every own check passes, ``make signoff`` exits 0
     - partition +0.448, top +0.277 (sign-off)
     -
     - partition +0.099, top +0.063 (sign-off)
     -
     - 0 at both levels; strict antenna deck no marker; ``view-hold`` -5.91 to -0.34 ps at the partition pins
     - top 309,800
     - top 18,271
     - ``r37_release_signoff.rst``
