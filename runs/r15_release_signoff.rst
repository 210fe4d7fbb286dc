Run 15: release run, make signoff from a clean checkout
=======================================================

``make -j 2 signoff`` ran from a clean clone of commit ``a52def0`` with ``build/`` linked to an empty folder, from
00:22 to 02:36 (2 h 14 min; the machine also ran the trunk routing trials of run 16 with four to six threads). It
built both levels to GDS, ran ``signoff run --record`` on the partition beside the top's flow and then on the top,
and then the project's own checks and the views. The partition's flow is unchanged since run 12, and its sign-off
figures equal runs 12 and 14. The top's flow is run 14's with the clock-leaf split in the ECO stage (trial G of
run 14), and its sign-off figures equal trial G's.

Sign-off
--------

::

   SIGNOFF PASS salmon_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS salmon_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Both levels pass every sign-off check. The ECO stage split five clock leaves (``FLW-0088``):
``clknet_4_6_0_reg_clk`` (5 of 6 sinks beyond 500 um), ``clknet_4_7_0_reg_clk`` (3 of 5),
``clknet_leaf_2_core_clk_regs``, ``clknet_leaf_43_core_clk_regs`` and ``clknet_4_4_0_core_clk_regs``. The worst
clock-pin slew at the typical corner is 62.7 ps (limit 150 ps; run 14: 173 ps)::

   PASS  clocks       16 of 16 items passed
     slew/func/typ_1p20V_25C: 62.651 ps (at most 150), u_reg_bridge.access_addr[9]$_DFFE_PP_/CLK; 0 of 2069 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - ``salmon_part``
     - ``salmon_top``
   * - setup slack, slow corner (ns)
     - +0.966
     - +0.157
   * - hold slack, fast corner (ns)
     - +0.0125
     - +0.039
   * - static IR drop
     - 0.071% (limit 1.5%)
     - 0.115% (limit 1.5%)
   * - power on the workload (mW)
     - 33.39
     - 153.0, whole block
   * - placed cells
     - 26,968
     - 16,853 besides the partitions
   * - die (um2)
     - 1,149,471 (goal 1,150,000)
     - 6,759,306 (goal 6,760,000)
   * - wire length (um)
     - 1,380,200
     - 2,140,232
   * - DRC, LVS, antennas, routing
     - clean
     - clean

Timing per mode and corner is in ``r15_timing.rst``, the trunk report excerpts in ``r15_trunk_report.txt``, and
``runs/signoff.csv`` is this run's ``--record``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - trunk report (``make part-trunk``, ``make top-trunk``)
     - fails: partition 109 stretches below Metal4 on 61 of 238 trunks (as in runs 12 and 14); top 63 stretches
       (10 on Metal2, 53 on Metal3) on 44 of 216 trunks, and one trunk without the double rule, ``net11430``
       (``r15_trunk_report.txt``); the bad case gives its two findings
   * - flat timing (``make flat-timing``)
     - passes: ``FLAT slow setup 0.157 hold 0.206, into partitions setup 1.658 hold 0.337, out of partitions setup 1.197 hold 0.361``;
       ``FLAT fast setup 2.517 hold 0.020, into partitions setup 3.685 hold 0.117, out of partitions setup 3.543 hold 0.039``;
       the swapped-SPEF case stops as it must
   * - scan shift through every chain (``make scan-shift``)
     - passes: partition 701, 701, 701, 698; top 2804, 2804, 2804, 2792, 660, 660, 658, 91; the broken-chain case fails on one chain
   * - four-state reset (``make xcheck``)
     - passes
   * - keep-out and manufacturing grid (``make top-keepout-final``)
     - the routed database and the GDS pass the keep-out check, the database the grid check
   * - views (``make views``)
     - built: GDS, LEF (the top's with the keep-out cut out), Liberty at three corners, netlists, sign-off SPEF at
       the slow and fast corners, SDC of both modes, for both levels

``make signoff`` exits with an error because the trunk report fails at both levels; every other step passed.

The trunk without the rule
--------------------------

``net11430`` runs from the split buffer ``eco_clock_211435`` (``sg13g2_buf_8``) to the input of ``wire10885``
(``sg13g2_buf_16``), a wire buffer that the finishing stage had put on the leaf, and to nothing else. It is
therefore a net above the leaves, but the rule is assigned only in the clock tree stage, so the ECO stage has to
assign it again after its last netlist change and before it routes.

After the release commit the rule is assigned by one procedure, ``flow/salmon_top/trunk_rule.tcl``, which the
clock tree stage and the ECO stage both call, the ECO stage after its last netlist change (trial H: the ECO stage
with 6 threads on a copy of this run's ``10_final``)::

   [INFO FLW-0089] 216 clock nets above the leaves carry clock_double, 1 of them new
   216 trunk nets, 63 violations

No trunk is without the rule; the 63 stretches below Metal4 remain. Trial H ran no sign-off check.
