Run 12: release run, make signoff from a clean checkout
=======================================================

``make -j 2 signoff`` ran from a clean clone of commit ``3246eb8`` with ``build/`` linked to an empty folder, from 16:01 to 18:13. It built both levels to GDS, ran ``signoff run --record`` on the partition beside the top's flow and then on the top, and then the project's own checks and the views. The flow is deterministic at a fixed thread count: the partition's final DEF and netlist are byte-identical to run 11's, and so is every top stage through ``10_final``.

Sign-off
--------

::

   SIGNOFF PASS salmon_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL salmon_top (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, faults, record

The top's misses are run 11's, since the top is the same layout:

::

   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.31587 ns (at least 0), rpt_ready to u_packer.rpt_data[39]$_DFFE_PP_/D; 14 of 4645 endpoints miss, by 1.326 ns in all
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 14 pins over; worst _10047_/A 1.15 ns (at most 1), edge_diode_551/A 1.15 ns (at most 1)

Their causes and what was tried are in run 11's record. An ECO pass that buffers partition outputs at the pin left 2 of the 14 slew pins on run 11's build; it is not in this flow yet.

.. list-table::
   :header-rows: 1

   * - figure
     - ``salmon_part``
     - ``salmon_top``
   * - setup slack, slow corner (ns)
     - +0.966
     - -0.316
   * - hold slack, fast corner (ns)
     - +0.0125
     - +0.067
   * - static IR drop
     - 0.071% (limit 1.5%)
     - 0.116% (limit 1.5%)
   * - power on the workload (mW)
     - 33.39
     - 153.07 mW, whole block
   * - placed cells
     - 26,968
     - 16,968 besides the partitions
   * - die (um2)
     - 1,149,471 (goal 1,150,000)
     - 6,759,306 (goal 6,760,000)
   * - DRC, LVS, antennas, routing
     - clean
     - clean

Timing per mode and corner is in ``r12_timing.rst``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - trunk report (``make part-trunk``, ``make top-trunk``)
     - fails: 109 stretches below Metal4 on 61 of 238 partition trunks, 82 on 54 of 215 top trunks (``r12_trunk_report.txt``); the bad case gives its two findings
   * - flat timing (``make flat-timing``)
     - fails at the slow corner on the top's own port path: ``FLAT slow setup -0.316 hold 0.206, into partitions setup 1.482 hold 0.360``; ``FLAT fast setup 2.272 hold 0.020, into partitions setup 3.567 hold 0.128``; the swapped-SPEF case stops as it must
   * - scan shift through every chain (``make scan-shift``)
     - passes: partition 701, 701, 701, 698; top 2804, 2804, 2804, 2792, 660, 660, 658, 91; the broken-chain case fails on one chain
   * - four-state reset (``make xcheck``)
     - passes
   * - keep-out and manufacturing grid (``make top-keepout-final``)
     - the routed database and the GDS pass the keep-out check, the database the grid check
   * - views (``make views``)
     - built: GDS, LEF (the top's with the keep-out cut out), Liberty at three corners, netlists, sign-off SPEF at the slow and fast corners, SDC of both modes, for both levels

Run 9's reset path into a partition's clock gate (flat -0.308 ns) now has 1.482 ns to spare, and the fast hold at ``rpt_ready`` (-0.095 ns with the old port references) has 0.020 ns. The partition's fast hold slack is 12.5 ps where run 8 had 0.1 ps.
