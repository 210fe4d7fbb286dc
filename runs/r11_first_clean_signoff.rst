Run 11: first make signoff from a clean checkout
================================================

``make -j 2 signoff`` ran from a clean clone of commit ``5b30823`` with ``build/`` linked to an empty folder, at 8 threads for each flow and 6 for the partition's sign-off beside the top's flow. It started at 14:21 and reached the top's sign-off at 15:25.

The partition passed its whole sign-off (``SIGNOFF PASS salmon_part: 28 passed``): setup +0.966 ns, hold +0.0125 ns at the fast corner (run 8: +0.0001 ns), IR drop 0.0706%, 33.39 mW, die 1,149,471 um2 against the goal of 1,150,000. The ECO stage now runs before the hold stage, whose repair with 0.1 ns of margin is the last change to the clock routes; the flow's own extraction read +0.045 ns of hold after it.

The top's sign-off stopped fifteen checks with the same error:

::

   ERROR slack        0 of 1 items passed, 0 s
           error run: corner typ_1p20V_25C: there is no file build/salmon_top/part/salmon_part_typ.lib

No stage of the top's flow needs the partition's typical model, so ``make signoff`` never built it. The top's sign-off now depends on it (commit ``3246eb8``). With the model built by ``make top-abstract`` in the same build, the timing, logic and power checks gave:

::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 14 pins over; worst _10047_/A 1.15 ns (at most 1), edge_diode_551/A 1.15 ns (at most 1)
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.31587 ns (at least 0), rpt_ready to u_packer.rpt_data[39]$_DFFE_PP_/D; 14 of 4645 endpoints miss, by 1.326 ns in all
   figures: power_mw=153.07 period_ns=8.474 setup_slack_ns=-0.31587 hold_slack_ns=0.066941

Crossings, equivalence, the RTL comparison, structure, constraints, exceptions, clocks, SDC, power and IR drop passed. The top's DRC was stopped with the run and is not known for this build.

The setup miss is a port path. ``rpt_ready`` arrives 4.2 ns after the port reference (3.81 ns), the capture registers' clock arrives at 3.28 ns, and the path holds 13 single-fanout ``rebuffer`` cells in series (1.4 ns) that the resizer added on global-route estimates (33 such cells after the global-route stage, 43 after the next). The slew misses are partition outputs on long top nets (``u_part2/cand_data[13]``), which the limit pass skipped as block pins.

What was tried on this build, stage by stage:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - finishing stage removes the single-fanout rebuffer cells that its own repair adds, then repairs by sizing
     - none found; the chain comes from the global-route stages
   * - those cells removed inside the incremental global route of the finishing stage
     - the router stops (``GRT-0703 No segment was found in the routing that connects to the pin position``)
   * - removed inside the incremental global route before detailed routing
     - signal 11 in ``grt::GlobalRouter::removeNet``
   * - setup repair without buffering in both global-route stages
     - -0.417 ns after the global-route stage, against -0.383 ns with buffering
   * - ECO stage: setup repair by sizing on the extracted wires, and partition outputs near the slew limit buffered at the pin
     - in the flow -0.203 to -0.195 ns before routing, -0.225 ns after; at sign-off setup -0.339 ns, slew 2 pins (``wire10508/A`` 1.044 ns, ``wire11189/A`` 1.014 ns)

The partition-output buffering was committed (``6d70004``) and taken back out, so that the release commit rebuilds run 12; it waits for the next rebuild of the top. The sizing pass is not kept. Flat timing on that ECO database with both levels' sign-off SPEF gave ``FLAT slow setup -0.339 hold 0.206, into partitions setup 1.481`` and ``FLAT fast setup 2.261 hold 0.020, into partitions ... hold 0.126``. The reset path into the partitions' clock gates (-0.308 ns in run 9) and the hold at ``rpt_ready`` (-0.095 ns) pass; the slow miss is the top's own port path above.

The trunk report on the partition's final database: 109 stretches below Metal4 on 61 of 238 trunks.
