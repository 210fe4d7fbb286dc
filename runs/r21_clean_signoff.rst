Run 21: make signoff from a clean checkout with the trunks-first procedure at both levels
==========================================================================================

``make -j 2 signoff`` ran from a clean clone of commit ``8385918`` with ``build/`` linked to an empty folder, from
09:55 to 13:08 on 2026-12-22 (3 h 13 min; the machine also ran trial T4 below and a CI dry run). Against
run 20, both levels source ``flow/common/trunk_route.tcl``: the trunks and the edge nets are routed first and alone,
and every one of them is held as obstructions of its own shapes while the rest is routed.

Changes and the trials behind them
----------------------------------

* The partition's ``core_clk`` pin stands alone on Metal4 in the middle of the north pin range, with no pin within
  5 um (``FLW-0056``: x 245.28 um). The pin placer stacks a Metal2 and a Metal4 pin on each slot at 0.96 um, and in
  run 18's view ``core_clk`` (Metal2) lay under ``wf_rd_data[63]`` (Metal4) at x 471.74 um: the top's held net to it
  took that pin's only exit, which is the cause of run 20's 12 violations at the top.
* The nets to a partition's clock pin are held like every other edge net again.
* The top takes no edge diode on a partition's clock pin. Trial T3 (top stages from the floorplan on run 18's
  partition view with the new pin places, commit ``e1d8c05``) ended its rerouting stage at 2 shorts, between
  ``u_reg_bank.wave_data[136]`` and the held net of ``u_part2``'s clock pin, which ran from its buffer across the
  next row to a diode and over the pin of the cell between them.
* Trial T4 (the same from the tree database, commit ``8385918``): every routing stage ended at 0 violations.

Results
-------

::

   SIGNOFF PASS salmon_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL salmon_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, faults, record
           fail slew/func/typ_1p20V_25C: 150.9 ps (at most 150), u_reg_bridge.access_addr[6]$_DFFE_PP_/CLK; 1 of 2069 pins over
           fail slew/shift/typ_1p20V_25C: 150.9 ps (at most 150), u_reg_bridge.access_addr[6]$_DFFE_PP_/CLK; 1 of 2069 pins over

.. list-table::
   :header-rows: 1

   * - check
     - ``salmon_part``
     - ``salmon_top``
   * - setup slack, slow corner (sign-off)
     - +0.954 ns
     - +0.058 ns
   * - hold slack, fast corner (sign-off)
     - +0.077 ns
     - +0.095 ns
   * - power (sign-off)
     - 33.05 mW
     - 151.49 mW
   * - trunk report (``make part-trunk``, ``make top-trunk``)
     - **200 trunk nets, 0 violations**
     - **221 trunk nets, 0 violations**
   * - flat timing (``make flat-timing``)
     - slow: setup +0.058 ns, hold +0.133 ns
     - **fast: hold -0.026 ns on a path out of a partition**; setup +2.426 ns
   * - strict antenna check of the top's GDS (``make top-antenna``)
     - bad case (``make top-antenna-test``): fails on its 12 markers, as it must
     - **8 markers** (``Ant.b`` on Metal4, Metal5, TopMetal1 and TopMetal2, two each)
   * - scan shift through every chain
     - pass
     - pass (8 chains)

``make signoff`` exits with an error for the top's clock-pin slew (0.9 ps over), flat timing at the fast corner and
the strict antenna check. The first two are within a picosecond or two of their limits and depend on the
placement that the new partition view gave; the antenna markers were not yet read, and the diode taken off the
partition clock pins' nets is one possible cause. None was traced in this run. This is not a release:
``signoff run --release`` was not run.
