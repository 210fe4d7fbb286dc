Run 18: release run, make signoff from a clean checkout with the new top ECO stage
==================================================================================

``make -j 2 signoff`` ran from a clean clone of commit ``0a3bc17`` with ``build/`` linked to an empty folder, from
14:53 to 19:52 on 2026-12-21 (the machine also ran a CI dry run with four threads, and the strict antenna check below on trial E1's GDS
with fifteen threads at the start and on this run's GDS with four). The partition's flow is run 17's. The top's ECO stage groups each split clock leaf's far sinks
and ends with a closing round on the final extraction (commits ``ae956fa`` and ``e362ec1``). Nothing else
changed since run 17.

Sign-off
--------

::

   SIGNOFF PASS salmon_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS salmon_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The partition's final DEF equals run 17's byte for byte, and its sign-off figures are run 17's. The top's
``10_final.def`` equals run 17's, and its ``11_final.def`` equals trial E1's, so the top's sign-off figures are
E1's. The ECO stage's lines::

   [INFO FLW-0088] 4 clock leaves split, 5 buffers
   [INFO FLW-0085] 52 delay cells at endpoints under the hold margin of 0.1 ns
   [INFO FLW-0041] routed eco: func slow setup 0.094 ns, hold 0.317 ns
   [INFO FLW-0041] routed eco: func fast setup 2.470 ns, hold 0.076 ns
   [INFO FLW-0091] closing round 0: 0 pins over a limit, hold 0.076 ns

The three checks that failed at run 17's top pass; from the sign-off log, then the clock items of its
``report.json``::

   PASS  electrical   19 of 19 items passed, 141 s
   PASS  slack        36 of 36 items passed, 143 s
   PASS  clocks       16 of 16 items passed, 426 s
   PASS  drc          3 of 3 items passed, 5288 s

   slew/func/typ_1p20V_25C: 93.97 ps (at most 150), u_reg_bridge.hold_addr_q[5]$_DFFE_PP_/CLK; 0 of 2069 pins over
   port_skew/func/slow_1p08V_125C/reg_clk: 0.28395 ns (at most 0.6), u_reg_bridge.hold_we_q$_DFFE_PP_/CLK at 1.615, mean 1.331; 0 of 86 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - ``salmon_part``
     - ``salmon_top``
     - ``salmon_top``, run 17
   * - setup slack, slow corner (ns)
     - +0.793
     - +0.094
     - +0.101
   * - hold slack, fast corner (ns)
     - +0.085
     - +0.083
     - -0.013
   * - worst clock-pin slew, typical corner (ps)
     -
     - 94.0 ps
     - 197.8
   * - static IR drop
     - 0.070% (limit 1.5%)
     - 0.125% (limit 1.5%)
     - 0.125%
   * - power on the workload (mW)
     - 33.52
     - 153.4, whole block
     - 153.4
   * - placed cells
     - 27,060
     - 16,799 besides the partitions
     - 16,799
   * - wire length (um)
     - 1,391,204
     - 2,120,135
     - 2,121,231
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - clean

Timing per mode and corner is in ``r18_timing.rst``, the trunk report excerpts in ``r18_trunk_report.txt``, and
``runs/signoff.csv`` is this run's ``--record``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - trunk report (``make part-trunk``, ``make top-trunk``)
     - fails: partition 12 stretches (11 on Metal3, 1 on Metal2) on 7 of 238 trunks; top 61 (47 on Metal3, 14 on
       Metal2) on 38 of 216 trunks, every trunk on the rule; both reports equal run 17's line for line
       (``r18_trunk_report.txt``); the bad case gives its two findings
   * - flat timing (``make flat-timing``)
     - passes: ``FLAT slow setup 0.094 hold 0.167, into partitions setup 1.107 hold 0.615, out of partitions setup 1.437 hold 0.356``;
       ``FLAT fast setup 2.505 hold 0.030, into partitions setup 3.365 hold 0.230, out of partitions setup 3.590 hold 0.030``;
       the swapped-SPEF case stops as it must
   * - scan shift through every chain (``make scan-shift``)
     - passes: partition 701, 701, 701, 698; top 2804, 2804, 2804, 2792, 660, 660, 658, 91; the broken-chain case
       fails on one chain
   * - four-state reset (``make xcheck``)
     - passes
   * - keep-out and manufacturing grid (``make top-keepout-final``)
     - the routed database and the GDS pass the keep-out check, the database the grid check
   * - strict antenna deck on the top's whole GDS (``make top-antenna``, by hand after the run)
     - passes, no marker (see below)
   * - views (``make views``)
     - built for both levels, not inspected beyond the logs

``make signoff`` exits with an error for the trunk report at both levels, and for nothing else. The run took
4 h 59 min. The top's sign-off ran from 18:15 to 19:44, and its DRC check alone took 1 h 28 min (one
deck of it single-threaded); the CI dry run (on ``bcf69e8``, 14 passed, 0 failed) and the antenna check ran beside it.
This is release 1.3. ``signoff run --release`` was not run, because the trunk item is open at both levels.

Antennas across the partitions' edges
-------------------------------------

At the top the partitions are abstracts without antenna values, so sign-off's antenna check there does not
judge the gates inside a partition that a top net drives, and the kit's deck takes any net with a diode as
protected, even where only a higher metal joins the diode. ``scripts/antenna_strict.sh`` runs the kit's deck with
edits made at run time: a net's ratio on each layer counts unless a diode is joined to it on that layer or
below, the ratios add up the layers as in the kit's deck, and no net gets the relief for a diode (``make top-antenna``, commit ``bcf69e8``, after this run's
checkout). The script was run on this run's GDS as the make target runs it, but with four threads in place of eight and
its own output folder, from 18:20 to 18:48 (the path is shortened here)::

   ANTENNA PASS build/salmon_top/11_final.gds: 31 rules, no marker

The same deck on trial E1's GDS, with fifteen threads, also found no marker (25 min). Its bad case
(``make top-antenna-test``, ``tests/cases/antenna_plate.py``, run with the build folder elsewhere) is an ``sg13g2_inv_1`` with a 20 by 20 um Metal2 plate
on its input and an ``sg13g2_antennanp`` joined to the plate only on Metal3. The kit's own deck finds no marker on
it, and the strict deck finds two on each layer from Metal2 up (one for each of the inverter's gates)::

   Ant.b_Metal2 2
   ...
   ANTENNA FAIL antenna_plate/plate.gds: 12 markers

With the plate joined to the diode on Metal2 (a case tried by hand, not committed) the strict deck passes it.
