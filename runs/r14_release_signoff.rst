Run 14: release run, make signoff from a clean checkout
=======================================================

``make -j 2 signoff`` ran from a clean clone of commit ``4b8d948`` with ``build/`` linked to an empty folder, from
21:37 to 23:23 (1 h 45 min). It built both levels to GDS, ran ``signoff run --record`` on the partition beside the top's flow and
then on the top, and then the project's own checks and the views. The partition's flow is unchanged since run 12,
and its final DEF and netlist are byte-identical to runs 11 and 12. The top's flow is run 13's: global-route
adjustments of 0.45 and 0.3 on Metal2 and Metal3, the technology LEF's via resistance, each extraction read with
sign-off's capacitance unit per corner, rebuffer chains removed in the finishing stage, a sizing pass and
endpoint delay cells in the ECO stage. Its stages through ``10_final`` gave the same figures as trial D of run 13,
and its ``11_final`` the same as trial F (flow: slow setup +0.249 ns, fast hold +0.081 ns).

Sign-off
--------

::

   SIGNOFF PASS salmon_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL salmon_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, faults, record

The top's one miss::

   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 173.02 ps (at most 150), u_reg_bridge.hold_wdata_q[28]$_DFFE_PP_/CLK; 5 of 2069 pins over
           fail slew/shift/typ_1p20V_25C: 173.02 ps (at most 150), u_reg_bridge.hold_wdata_q[28]$_DFFE_PP_/CLK; 5 of 2069 pins over

The five pins hang on the ``reg_clk`` leaf ``clknet_4_6_0_reg_clk``, whose buffer at x = 655.7 um drives one
register 441 um west of it and five 685 to 961 um east of it, all in the strip. The tree is the same as run
12's (the stages through ``6_cts`` have the same inputs), but the routing around the leaf is denser: sign-off's
typical extraction gives the net 0.269 pF where run 12's gave 0.205 pF, with the same 1,042 ohm of wire.
Setup (+0.249 ns), hold (+0.081 ns) and the electrical check, which failed in run 12, pass.

A trial after the run (trial G, on a copy of run 14's ``10_final``, ECO stage with 6 threads): each clock leaf's
sinks more than 500 um from the leaf's driver get a ``buf_8`` at their centroid, before the ECO stage's
repairs. Five leaves were split (``clknet_4_6_0_reg_clk``, ``clknet_4_7_0_reg_clk`` and three of
``core_clk_regs``), and sign-off's clocks, slack, electrical and parasitics checks passed on the result::

   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=8.474 setup_slack_ns=0.15703 hold_slack_ns=0.038851

That trial ran no DRC, LVS or other check, and no clean run has this change.

.. list-table::
   :header-rows: 1

   * - figure
     - ``salmon_part``
     - ``salmon_top``
   * - setup slack, slow corner (ns)
     - +0.966
     - +0.249
   * - hold slack, fast corner (ns)
     - +0.0125
     - +0.081
   * - static IR drop
     - 0.071% (limit 1.5%)
     - 0.115% (limit 1.5%)
   * - power on the workload (mW)
     - 33.39
     - 152.95 mW, whole block
   * - placed cells
     - 26,968
     - 16,846 besides the partitions
   * - die (um2)
     - 1,149,471 (goal 1,150,000)
     - 6,759,306 (goal 6,760,000)
   * - wire length (um)
     - 1,380,200
     - 2,140,004
   * - DRC, LVS, antennas, routing
     - clean
     - clean

Timing per mode and corner is in ``r14_timing.rst``, the trunk report excerpts in ``r14_trunk_report.txt``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - trunk report (``make part-trunk``, ``make top-trunk``)
     - fails: 109 stretches below Metal4 on 61 of 238 partition trunks (as in run 12), 66 on 44 of 215 top trunks
       (13 on Metal2, 53 on Metal3; run 12: 82 on 54) (``r14_trunk_report.txt``); the bad case gives its two findings
   * - flat timing (``make flat-timing``)
     - did not run in ``make signoff``: its content stamp names the two final netlists, which are not among its
       prerequisites, and under ``-j 2`` it was computed before they were written (``sha256sum: build/netlists/salmon_part.v:
       No such file or directory``). Run afterwards on the same build with the same command line, it passes:
       ``FLAT slow setup 0.249 hold 0.206, into partitions setup 1.660 hold 0.337, out of partitions setup 1.199 hold 0.360``;
       ``FLAT fast setup 2.521 hold 0.020, into partitions setup 3.686 hold 0.117, out of partitions setup 3.543 hold 0.039``;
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
