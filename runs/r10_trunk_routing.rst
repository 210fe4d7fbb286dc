Run 10: trunk routing attempts on the partition
================================================

The trunk report failed at both levels in runs 8 and 9 (81 stretches below Metal4 on 39 of 205 partition trunks, 88 on 53 of 210 top trunks). All trunks carried the double rule, but the router left stretches on Metal2 and Metal3 near their sinks. Four ways of routing the trunks were tried on the partition and judged by the trunk report (``scripts/trunk_report.tcl``, 6 um pin reach) on the routed database. Attempts 1 to 3 started from run 8's global route, attempt 4 from a new global route of the RTL with the channel reset release stage.

The global route left guides on Metal3 across several routing cells for clock nets, although the clock layer range is Metal4 and Metal5, because the global router treats that range as a preference:

::

   clknet_1_0_0_core_clk_regs
   Metal3 via=Metal3 410.4 388.8 518.4 396.0
   Metal3 via=Metal3 568.8 388.8 612.0 396.0

The detailed router did not keep to the guides either. With the guides cut to the pin cells, ``clknet_0_core_clk`` still ran 19 um on Metal3 through a routing cell that had no Metal3 guide, between two of its pins in one row, which is shorter than going up to Metal5.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - stretches below Metal4
     - router violations
   * - before
     - run 8's flow, first two router passes and repair (``5_3_route``)
     - 120
     - 0
   * - 1
     - trunk guides below Metal4 kept only in routing cells with a trunk pin, the rest moved to Metal4 and Metal5 (``flow/common/trunk_guides.tcl``)
     - 105
     - 0
   * - 2
     - trunks routed first and alone, every other net set special, Metal2 and Metal3 blocked in routing cells without a trunk pin; then the rest routed with the trunks as ordinary nets
     - 17 after the trunks alone, 83 after the rest
     - 0
   * - 3
     - as 2, with the trunks held special while the rest was routed (six passes)
     - 17
     - 73, left between the fixed trunks and pins beside them
   * - 4
     - new netlist; blocking outside 2 um windows at the trunk pins, trunks special for eight passes, then free
     - 73 on 238 trunks
     - 44, most on the trunks' own Metal4, which neither fixed nor free trunks cleared

In attempt 2 the router ripped up and rerouted the trunks during repair and took Metal2 and Metal3 again. In attempts 3 and 4 the fixed trunks sat against pins that other nets needed, and the same conflicts stayed through every later pass. The router's pin access fails (signal 11 in ``dbITerm::setAccessPoint``) when it runs with special signal nets present, so those passes had to reuse an earlier pin access.

The flow keeps attempt 1, which never raised a router violation, and routes the trunks again with the touched nets in each stage that routes. The trunk report is listed as pending at both levels with the figures of the release run. What was not tried: a per-net layer range in the detailed router, which the installed OpenROAD does not offer, and converting the routed trunks into special wiring for the rest of the flow, which extraction would then not see.
