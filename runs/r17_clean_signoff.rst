Run 17: make signoff from a clean checkout, with the partition's wide trunk rule
================================================================================

``make -j 2 signoff`` ran from a clean clone of commit ``6526f95`` with ``build/`` linked to an empty folder, from
08:35 to 12:48 on 2026-12-21 (the machine also ran the ECO trials below and CI, with four to eight threads). The
partition's flow is trial Q2's (run 16): the trunk rule ``clock_trunk`` wide on Metal2 and Metal3, the port's net
on ``clock_port``, and the routed stages reading their extraction and constraints as sign-off does. The top's flow
is run 15's with the trunk rule assigned by one procedure (trial H of run 15). No RTL, constraint or floorplan
changed since run 15.

Sign-off
--------

::

   SIGNOFF PASS salmon_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL salmon_top (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, faults, record

The partition's sign-off figures equal trial Q2's (its final routing stage: router violations 1729, 608, 450, 66,
15, 15, 0, then one antenna violation, seven diodes, 42, 5, 12, 0). The top misses
three items, all at one register-bridge leaf that the ECO stage split and at one scan net::

   fail hold/func/fast_1p32V_m40C: -0.01323 ns (at least 0), u_reg_bridge.hold_addr_q[2]$_DFFE_PP_/Q to u_reg_bridge.hold_addr_q[0]$_DFFE_PP_/SCD; 1 of 4643 endpoints miss
   fail slew/func/typ_1p20V_25C: 197.82 ps (at most 150), u_reg_bridge.hold_addr_q[0]$_DFFE_PP_/CLK; 3 of 2069 pins over
   fail slew/func/slow_1p08V_125C: 4 pins over; worst hold_delay_4011446/A 1.074 ns (at most 1), ANTENNA_173/A 1.074 ns (at most 1)

.. list-table::
   :header-rows: 1

   * - figure
     - ``salmon_part``
     - ``salmon_top``
   * - setup slack, slow corner (ns)
     - +0.793
     - +0.101
   * - hold slack, fast corner (ns)
     - +0.085
     - -0.013
   * - static IR drop
     - 0.070% (limit 1.5%)
     - 0.125% (limit 1.5%)
   * - power on the workload (mW)
     - 33.52
     - 153.4, whole block
   * - placed cells
     - 27,060
     - 16,799 besides the partitions
   * - wire length (um)
     - 1,391,204
     - 2,121,231
   * - DRC, LVS, antennas, routing
     - clean
     - clean

Timing per mode and corner is in ``r17_timing.rst``, the trunk report excerpts in ``r17_trunk_report.txt``, and
``runs/signoff.csv`` is this run's ``--record``.

The split leaf
--------------

The ECO stage gives a clock leaf's sinks that lie more than 500 um from its driver a buffer of their own at their
centroid. On ``clknet_4_2_0_reg_clk`` (driver at x = 666 um) the five far sinks were four register-bridge flops at
x = 1430 to 1640 um and ``hold_addr_q[0]`` at x = 119 um, so the one buffer stood at x = 1264 um and drove 258 fF,
1.1 mm of it to ``hold_addr_q[0]``::

   clkbuf_4_2_0_reg_clk/X (sg13g2_buf_16)   189.3 fF   0.5971 ns
   eco_clock_111403/X (sg13g2_buf_8)        258.0 fF   0.7359 ns
   u_reg_bridge.hold_addr_q[0]$_DFFE_PP_/CLK          slew 0.1392 ns   0.7963 ns   (fast corner)

That late clock took the scan path from ``hold_addr_q[2]`` under hold, and at the typical corner its slew was
198 ps. The slew miss on ``part_shot_offsets[97]`` is a scan net of 1.2 mm from ``u_feed3.shot_offsets_q[1]`` to
a queue register's scan input: the ECO stage put a hold delay cell at the far end, the router added a diode, and
the rerouted net came out at 1.074 ns. The ECO stage read neither the limits nor hold again after its own
routes.

The fix (commits ``ae956fa`` and ``e362ec1``) groups a leaf's far sinks, each group within 500 um of its first sink, with one
buffer per group, and ends the ECO stage with up to two closing rounds: on the extracted final routes, any pin
over a slew or capacitance limit gets a buffer beside its driver and any endpoint under 0.05 ns of hold a delay
cell, and the changed nets are routed again. Trial E1 ran the new ECO stage (8 threads) on a copy of this run's
``10_final``::

   [INFO FLW-0087] clknet_4_2_0_reg_clk: 5 of 6 sinks beyond 500 um, in 2 groups
   [INFO FLW-0088] 4 clock leaves split, 5 buffers
   [INFO FLW-0041] routed eco: func slow setup 0.094 ns, hold 0.317 ns
   [INFO FLW-0041] routed eco: func fast setup 2.470 ns, hold 0.076 ns
   [INFO FLW-0091] closing round 0: 0 pins over a limit, hold 0.076 ns

   signoff run --only parasitics,slack,clocks,electrical: PASS electrical 19 of 19, PASS slack 36 of 36, PASS clocks 16 of 16
   figures: setup_slack_ns=0.093819 hold_slack_ns=0.082788

   signoff run signoff/salmon_top.toml -j 6 (whole sign-off, no --record), after the GDS was written by hand:
   SIGNOFF PASS salmon_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   setup +0.0938 ns, hold +0.0828 ns, worst clock-pin slew at the typical corner 94.0 ps, IR 0.125%, 153.4 mW, DRC 0

The project's own checks on E1's database, run by hand with the commands of their make targets (the copied
build's stamps predate the new stage)::

   FLAT slow setup 0.094 hold 0.167, into partitions setup 1.107 hold 0.615, out of partitions setup 1.437 hold 0.356
   FLAT fast setup 2.505 hold 0.030, into partitions setup 3.365 hold 0.230, out of partitions setup 3.590 hold 0.030
   SCAN PASS (top chains 2804, 2804, 2804, 2792, 660, 660, 658, 91)
   KEEPOUT PASS: build/salmon_top/11_final.odb / KEEPOUT PASS: build/salmon_top/11_final.gds / GRID PASS
   216 trunk nets, 61 violations

In E1 the closing round found nothing to mend. Trial E2 ran the same stage with the round's hold threshold
raised from 0.02 ns to 0.1 ns, only to take the mending path (4 threads). Both rounds ran: they buffered two
drivers and then one near a limit, added no delay cell (no endpoint under 0.05 ns), routed 220 and 218 nets
again and ended with 0 router and 0 antenna violations (flow's final figures: setup +0.094 ns, hold +0.076 ns).
E2 ran no sign-off check. Trial E3 ran the stage once more as committed in ``e362ec1``, where one procedure opens
the database for changes in both places, with 8 threads on a copy of this run's ``10_final``: its
``11_final.def`` equals E1's byte for byte and its SPEF differs only in the date line, so E1's figures are those
of the committed stage on this run's database.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - trunk report (``make part-trunk``, ``make top-trunk``)
     - fails: partition 12 stretches (11 on Metal3, 1 on Metal2) on 7 of 238 trunks (run 15: 109 on 61); top 61
       (47 on Metal3, 14 on Metal2) on 38 of 216 trunks, every trunk on the rule (``r17_trunk_report.txt``); the bad
       case gives its two findings
   * - flat timing (``make flat-timing``)
     - fails on the top's miss: ``FLAT slow setup 0.101 hold 0.096, into partitions setup 1.107 hold 0.615, out of partitions setup 1.437 hold 0.356``;
       ``FLAT fast setup 2.501 hold -0.013, into partitions setup 3.364 hold 0.230, out of partitions setup 3.591 hold 0.030``;
       the swapped-SPEF case stops as it must
   * - scan shift through every chain (``make scan-shift``)
     - passes: partition 701, 701, 701, 698; top 2804, 2804, 2804, 2792, 660, 660, 658, 91; the broken-chain case
       fails on one chain
   * - four-state reset (``make xcheck``)
     - passes
   * - keep-out and manufacturing grid (``make top-keepout-final``)
     - the routed database and the GDS pass the keep-out check, the database the grid check
   * - views (``make views``)
     - built for both levels, not inspected beyond the logs

``make signoff`` exits with an error for the trunk report at both levels and for flat timing; the top's
sign-off fails as above. The run took 4 h 13 min (run 15: 2 h 14 min). The top's sign-off ran from 11:17 to 12:42, one
of its DRC decks alone for over an hour, while the machine also ran the ECO trials and CI.
