Run 23: make signoff from a clean checkout with run 22's fixes
=============================================================

``make -j 2 signoff`` ran from a clean clone of commit ``982d332`` with ``build/`` linked to an empty folder, from
16:50 to 18:57 on 2026-12-22 (2 h 7 min; the machine also ran a CI dry run at low priority and the analysis
sessions below). A first start at ``86a1d47``, with diodes at the SRAMs' clock pins, was stopped after its
partition's tree stage once trial P4 of run 22 showed that they left the antenna markers. Against run 21:

* the partition's ECO stage buffers each SRAM input driven from beyond 150 um beside its pin (35 inputs);
* the top's ECO stage holds every register clock pin to 0.16 ns of slew at the slow corner;
* flat timing reads both levels' SPEFs joined at the partition pins and checks each joined net;
* the records of run 22 (``r22_traces.rst``).

Results
-------

::

   SIGNOFF PASS salmon_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL salmon_top (not signed off): 27 passed; failed: routing, lvs; not applicable: lock, frozen, rebuilt, faults, record
           fail rules/Short/Metal2: 2 in .../salmon_top/routing/violations.txt: clknet_4_1_0_core_clk_regs and net10476 at 98.880 1120.560 um, ...
           fail shorts: 1 shorts: clknet_4_1_0_core_clk_regs to net10476 on Metal2 at 98.880 1120.845 um
           fail shorts (lvs): 1 shorts: net10476 [u_reg_bridge.access_addr[8]$_DFFE_PP_/SCE (162.72, 1101.87)] with clknet_4_1_0_core_clk_regs [clkbuf_leaf_100_core_clk_regs/A (519.60, 950.67)]

.. list-table::
   :header-rows: 1

   * - check
     - ``salmon_part``
     - ``salmon_top``
   * - setup slack, slow corner (sign-off)
     - +0.954 ns
     - +0.113 ns
   * - hold slack, fast corner (sign-off)
     - +0.078 ns
     - +0.079 ns
   * - worst clock-pin slew, typical corner (sign-off)
     -
     - 51.0 ps (run 21: 150.9 ps)
   * - static IR drop (sign-off)
     -
     - 0.112%
   * - power (sign-off)
     - 33.06 mW
     - 151.58 mW
   * - routing and LVS (sign-off)
     - pass
     - **one short on Metal2** between ``clknet_4_1_0_core_clk_regs`` and ``net10476``
   * - trunk report (``make part-trunk``, ``make top-trunk``)
     - 200 trunk nets, 0 violations
     - 222 trunk nets, 0 violations
   * - flat timing (``make flat-timing``, SPEFs joined, 936 nets at partition pins checked)
     - slow: setup +0.113 ns, hold +0.140 ns; out of the partitions setup +1.281 ns, hold +0.629 ns
     - fast: setup +2.510 ns, hold +0.078 ns; out of the partitions hold +0.103 ns, into them +0.157 ns
   * - strict antenna check of the top's GDS (``make top-antenna``)
     - the partition's own GDS, run by hand with the script: no marker (31 rules)
     - no marker (31 rules); bad case: 12 markers, as it must
   * - scan shift through every chain
     - pass (701, 701, 701, 698)
     - pass (2804, 2804, 2804, 2792, 660, 660, 658, 91)
   * - four-state reset, keep-out and grid of the routed top, views, bad cases
     - pass
     - pass

Every own check of ``make signoff`` passed, the new bad case ``flat-timing-apart-test`` among them (931 of 936
joined nets short of the top's wire when the SPEFs are read apart). ``make signoff`` exits with an error for the
top's sign-off alone. This is not a release: ``signoff run --release`` was not run.

The top's ECO stage
-------------------

::

   [INFO FLW-0080] 88 SRAM inputs buffered at the pin
   [INFO FLW-0088] 4 clock leaves split, 6 buffers
   [INFO FLW-0093] clknet_4_1_0_core_clk_regs: 1 clock pins over 160 ps, a buf_8 at their centroid
   [INFO FLW-0085] 104 delay cells at endpoints under the hold margin of 0.1 ns
   [INFO FLW-0083] 379 nets routed again
   [INFO FLW-0103] 5 trunks routed alone, 1 of them left free
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO FLW-0103] 3 trunks routed alone, 0 of them left free
   [INFO FLW-0041] routed eco: func slow setup 0.113 ns, hold 0.319 ns
   [INFO FLW-0041] routed eco: func fast setup 2.517 ns, hold 0.079 ns
   [INFO FLW-0091] closing round 0: 0 pins over a limit, 0 clock pins over 160 ps, hold 0.079 ns

The first routing of the five trunks alone ran its 64 passes with 8 to 19 violations left and took about 25
minutes. The stage's antenna round then put a diode (``ANTENNA_218`` at 98.78, 1119.45 um) on
``clknet_4_1_0_core_clk_regs``, a split leaf that the split made a trunk, under the Metal2 wire of ``net10476``,
which the stage had not changed. The trunk routed alone to that diode landed its via stack on that wire. Held as
obstructions, the trunk was invisible to the router's own check, which reported 0 violations, and sign-off's
extraction found the short.

Run 24: trial of a fix
----------------------

``unroute_over_held`` (a procedure in ``flow/common/trunk_route.tcl``, commit ``6c9b600``) made every other net
with a shape over a held trunk's shape, or within 0.21 um of it on the same layer, lose its wire after each
routing of trunks alone, so that the router's next pass would route it again along its stored guides. The ECO
stage ran with it on a copy of this run's ``10_final`` (8 threads, 18:59 to 19:39): it took the wires of 30 nets
after the first trunk routing and of 20 after the antenna round, ``net10476`` among them
(``FLW-0108 net10476 lies over the held clknet_4_1_0_core_clk_regs on Metal2 at 98.780 1119.200``), and ended with
slow setup +0.085 ns and fast hold +0.080 ns in the flow's timing. ``signoff run --only
parasitics,routing,lvs,slack,clocks,electrical`` on its GDS passed slack, clocks and electrical and failed routing
and LVS on the same short at the same place, with a Metal2 spacing finding beside it.

The diode ``ANTENNA_218`` (98.40 to 99.84 um, 1118.88 to 1122.66 um) stands in the middle of ``net10476``'s own
pins: its driver ``fanout10481`` (X pin up to y 1118.33 um, just below the diode) and the ``SCE`` pins of
``u_reg_bridge.hold_wdata_q[22]`` (x 100.0 um, y 1117.0 um) and ``u_reg_bridge.access_wdata[17]`` (y 1127.9 um,
above it). Rerouted, ``net10476`` still has to cross the diode's column on Metal2, where the held trunk's via
stack to the diode pin now stands, and the router, which sees that stack as obstructions, accepted the crossing.
The cause is where the antenna repair put the diode, not the kept wire, so the procedure was taken out again
(commit ``e093e1e``). Not tried: placing the ECO's diodes on trunks with the clock cells' padding and away from
other nets' pins, or giving the antenna round on a trunk a wire change instead of a diode.
