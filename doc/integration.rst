Integration notes
=================

Salmon-EDU is delivered as one hard macro, ``salmon_top``, of 5394.24 by 1253.06 um. The four ``salmon_part`` partitions stand in a row along its south edge at x = 43.68, 1377.60, 2711.52 and 4045.44 um (y = 40.32 um, all in orientation R0), and the strip along the north edge holds the top's logic, the report buffer and the offset-code table. The receiver carries two copies of the macro, each serving eight APD channels. Ports, registers and report formats are given in the interface document, and this document gives what chip integration needs beyond it.

Figures name the run of the run table (``runs/index.rst``) that made them. Run 18 is the release run of release 1.3, one ``make -j 2 signoff`` from a clean checkout of ``0a3bc17``, and the figures below are its own unless a row names another run. Its partition equals run 17's (the final DEF is the same byte for byte), and the partition's pins, outline and supply grid are those of runs 11 to 17, so figures of the partition named run 12 are run 18's pins and outline as well. Its top is built from the same floorplan, pins, grid, placement and clock tree as runs 15 and 17, with the ECO stage that groups a split clock leaf's far sinks and ends with a closing round on the final extraction.

Views
-----

``make views`` builds the hand-off views of both levels under ``build/views/salmon_top/`` and ``build/views/salmon_part/`` from the final databases (``build/salmon_top/11_final`` and ``build/salmon_part/6_final``). Nothing under ``build/`` is committed, so the views are rebuilt from the checkout.

.. list-table::
   :header-rows: 1

   * - view
     - ``salmon_top`` file
     - corner or mode
     - how it is made
   * - layout
     - ``salmon_top.gds``
     - all
     - the final DEF streamed by KLayout with the layouts of the partitions, the SRAMs and the kit's cells merged in
   * - abstract
     - ``salmon_top.lef``
     - all
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, with the keep-out cut out of the obstructions (``flow/views.tcl``)
   * - timing
     - ``salmon_top_slow.lib``, ``salmon_top_typ.lib``, ``salmon_top_fast.lib``
     - slow, typical, fast, ``func`` mode
     - ``flow/views.tcl`` with ``flow/common/timing_model.tcl``, one OpenROAD session a corner with only that corner's libraries loaded, on sign-off's parasitics of the final layout at that corner
   * - earliest timing
     - ``salmon_top_slow_min.lib``, ``salmon_top_typ_min.lib``, ``salmon_top_fast_min.lib``
     - slow, typical, fast, ``func`` mode
     - ``flow/views.tcl`` with ``flow/common/early_model.tcl`` from the timing view of the same corner, in a session of its own with the partition's earliest model of that corner read as the minimum
   * - netlist
     - ``salmon_top.v``
     - all
     - ``write_verilog`` of the final database without fill cells, with the partitions and SRAMs as instances
   * - parasitics
     - ``salmon_top_slow.spef``, ``salmon_top_fast.spef``
     - slow (max RC), fast (min RC)
     - sign-off's own extraction of the final layout at each corner
   * - constraints
     - ``salmon_top_func.sdc``, ``salmon_top_shift.sdc``
     - ``func``, ``shift``
     - ``constraints/salmon_top.sdc`` with ``constraints/grade1.tcl`` (and ``constraints/salmon_top_shift.sdc`` for ``shift``), read on the routed database at the slow corner and written out resolved, so that each port budget holds the routed tree's reference

The partition's views have the same kinds and names with ``salmon_part`` in place of ``salmon_top``. Its GDS and netlist are those of its final database. Its LEF and Liberty are the ones the top was built on, written by ``flow/salmon_top/abstract.tcl`` with ``flow/common/timing_model.tcl``, one session a corner, on sign-off's parasitics of the partition at that corner. Its SDC comes from ``constraints/salmon_part.sdc``. The top's GDS holds the partitions' layout, but its netlist instantiates ``salmon_part``, so a gate-level simulation or a flat timing run of the chip reads the partition's netlist and SPEF beside the top's. For flat timing the two SPEFs must be joined at the partition pins: read apart, with ``read_spef -path`` for each copy, the driver of a partition output sees only the partition's part of its net and none of the top's wire, which reads hold too early and setup too fast (run 22: 0.004 pF against 0.057 pF on ``u_part2/cand_data[52]``). ``scripts/flat_spef.py`` writes the joined SPEF, and ``scripts/flat_timing.tcl`` checks that each joined net carries both levels' parts of its wire. In the joined SPEF the partition's part of such a net has its coupling capacitance grounded at its own nodes, because under the top's net name the timer drops coupling capacitance on nodes inside the partition (4.2 fF of the 6.9 fF of ``u_part2/cand_data[60]`` on the build of run 28).

The Liberty models set the source latency to 0 and carry the clock tree's insertion delay in their arcs. Their setup and hold values are timed again with the Grade 1 derates in force, because the level above cannot derate a check arc. Their delay arcs are not derated, so the chip's derates apply to them. The port budgets are left out of the models.

Each output's arc in a timing view is its latest path from its clock, which the timer would also take for the earliest path. The earliest models (``salmon_top_fast_min.lib`` and ``salmon_part_fast_min.lib`` at the fast corner, ``_slow_min`` and ``_typ_min`` at the others) hold the same cell with the same setup and hold values, and with each clock-to-output delay taken from the output's earliest path. Their output slews are those of the latest path. Each is read beside the timing view of its corner as that corner's minimum, one corner a session, for example ``read_liberty salmon_top_fast.lib`` followed by ``read_liberty -min salmon_top_fast_min.lib``, or ``read_liberty -corner fast`` and ``read_liberty -corner fast -min`` with ``define_corners``. Setup is then timed on the timing view and hold on the earliest model. The session that writes an earliest model first writes the latest delays again and stops unless they equal those of the timing view it starts from.

``make view-hold`` (``scripts/view_hold.tcl``, run by ``make signoff``) times hold at the fast corner through both models of each level and compares it with flat timing. At the top's output ports it times ``salmon_top`` alone with ``constraints/salmon_top.sdc``, its output budgets counted from the clock arrival at flat timing's reference register. At the partition pins it times the top's netlist with each partition as its views and compares every top endpoint of a path out of a partition. The check fails if a view's slack is more than 1 ps above flat timing at any endpoint, or more than 10 ps below it at a partition pin, or more than 40 ps below it at an output port. The wider margin at the output ports is needed because the top's models start from an ideal clock edge at ``core_clk`` and ``reg_clk``, where flat timing drives these ports with ``sg13g2_buf_2``. On the build of run 28:

.. list-table::
   :header-rows: 1

   * - compared at
     - endpoints
     - view less flat timing (ps)
     - earliest less latest delay, fast corner (ps)
   * - output ports of ``salmon_top``
     - 109
     - -34.1 to -23.2
     - up to 0.2
   * - top endpoints of paths out of the partitions
     - 1053
     - -8.0 to -4.7
     - up to 0.1

On this build the earliest and the latest path to each output differ by at most 0.4 ps at any corner of either level, so the timing views alone read hold within 0.1 ps of these figures. Earliest models whose clock-to-output delays are 57 ps late (``make view-hold-test``) read 20.1 to 31.0 ps above flat timing at the output ports and 46.1 to 49.4 ps above it at the partition pins, and the check fails on them.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - max RC
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - min RC

Sign-off times setup, hold and the electrical limits at every corner, with the Grade 1 derates and uncertainty of the timing-constraints document (late cells 1.1235, early cells 0.95, nets 1.05 and 0.95, setup uncertainty 0.25 ns, hold uncertainty 0.05 ns). Setup is closed at the slow corner and hold at the fast corner. Power and IR drop are taken at the typical corner. The kit's extraction rules are nominal only, so sign-off's max and min RC are the nominal capacitance scaled by 1.12 and 0.88.

Pins
----

Every signal pin is a 0.2 by 0.72 um shape at the outline, on Metal2 on the north and south edges and on Metal3 on the west and east edges. The macro has 305 pins, VDD and VSS among them. Positions are the pin centres in the macro's coordinates, read from run 12's final layout. A bus with a step runs in bit order from its first position.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
     - position (um)
   * - south
     - Metal2
     - ``adc_data[32p+31:32p]`` under ``u_part``\ *p*, bits 15:0 of each group at the west end
     - 128
     - x 379.20 to 393.60 and 983.04 to 997.44 under ``u_part0``, the same plus 1333.92 for each further partition, step 0.96
   * - south
     - Metal2
     - ``adc_valid``
     - 1
     - x 2697.12
   * - north
     - Metal2
     - ``rpt_ready``, ``rpt_valid``, ``rpt_data[63:0]``
     - 66
     - x 2387.52 to 2699.52, step 4.8
   * - north
     - Metal2
     - ``core_clk``, ``core_rst_n``
     - 2
     - x 2714.88 and 2724.48
   * - west
     - Metal3
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_ack``
     - 5
     - y 1232.70 down to 1222.62, step 2.52
   * - west
     - Metal3
     - ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - 80
     - y 1220.10 down to 1021.02, step 2.52
   * - west
     - Metal3
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - y 1018.50 down to 975.66, step 2.52
   * - east
     - Metal3
     - ``fire_shot_start``, ``fire_strobe[0]``, ``fire_strobe[1]``
     - 3
     - y 994.14, 989.94 and 985.74, below the keep-out

Supply
------

The macro has one supply, VDD at 1.2 V nominal and VSS, and the SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to VDD inside it.

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - layer
     - shapes
   * - ``salmon_top``
     - VDD, VSS
     - TopMetal2, horizontal stripes 4 um wide, 75.6 um pitch, each VDD stripe 10 um above its VSS stripe (the lowest VSS stripe at y 14.94 to 18.94 um)
     - 17 each. Thirteen pairs run from x 5.28 to 5388.96 um, and the four northern pairs end at x 5141.625 um, short of the keep-out
   * - ``salmon_part``
     - VDD, VSS
     - TopMetal1, vertical stripes 2.2 um wide
     - 34 each, joined to the top's TopMetal2 stripes inside the macro

The static IR-drop limit of the block is 3%. Because the drops of the two levels add, the requirements give each level 1.5% (``ir_drop_pct`` in ``signoff/salmon_part.limits.toml`` and ``signoff/salmon_top.limits.toml``). Each level is analysed statically with ideal supplies at the level's supply pins and the workload's power at the typical corner, and the table gives the worse rail.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - measured
     - worse rail
     - run
   * - ``salmon_part``
     - 1.5%
     - 0.070% (0.84 mV)
     - VSS
     - 18
   * - ``salmon_top``
     - 1.5%
     - 0.125% (1.50 mV)
     - VSS
     - 18
   * - sum
     - 3%
     - 0.195%
     -
     - 18

The two shares take the whole 3%, so the block's requirement leaves no allowance for a drop in the chip's grid ahead of the TopMetal2 pins. The whole block takes 153.4 mW on the workload, with each partition counted at the 33.52 mW of its own sign-off (run 18).

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - edge, layer
     - ``func``
     - ``shift``
     - registers
   * - ``core_clk``
     - north, Metal2
     - 118 MHz (8.474 ns)
     - 20 MHz (50 ns)
     - everything except the register-port front end
   * - ``reg_clk``
     - west, Metal3
     - 50 MHz (20 ns)
     - 20 MHz (50 ns)
     - register-port front end and scan chain 7

The two clocks are asynchronous to each other, and the macro synchronizes every crossing itself. The insertion delay is the mean clock arrival at the top's registers (1,978 on ``core_clk``, 91 on ``reg_clk``) with sign-off's parasitics of the final layout (run 18). The port registers lie within 0.104 ns (``core_clk``) and 0.284 ns (``reg_clk``) of the mean at the slow corner; the ``reg_clk`` figure is the holding register ``u_reg_bridge.hold_we_q``, which is clocked after the mean. The partitions' registers sit a further 2.15 ns (slow), 1.33 ns (typical) or 0.88 ns (fast) behind the partition's clock pin (run 18), which the partition's Liberty carries in its arcs.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
     - run
   * - ``core_clk``
     - 3.667
     - 2.356
     - 1.640
     - 18
   * - ``reg_clk``
     - 1.331
     - 0.839
     - 0.568
     - 18

Inside both levels the clock trunks (every clock net above the leaves, and every net to a partition's ``core_clk`` pin) carry a non-default rule (``clock_trunk`` in the partition, ``clock_double`` in the top) that doubles the minimum width and spacing on Metal4 and Metal5 (0.4 um width, 0.42 um spacing). The net of the partition's ``core_clk`` port has the same rule under its own name (``clock_port``) and ends at a buffer beside the pin. That pin stands alone on Metal4 in the middle of the partition's north pin range, with no other pin within 5 um, so the top's net reaches it on Metal4. A trunk must run on Metal4 and Metal5 and may use Metal1 to Metal3 only within 6 um of one of its pins. Both levels route their trunks before any other net and hold them while the rest is routed (``flow/common/trunk_route.tcl``), so a change to a trunk must be routed the same way. ``scripts/trunk_report.tcl`` (``make part-trunk``, ``make top-trunk``) checks both rules.

.. list-table::
   :header-rows: 1

   * - level
     - trunk nets
     - on the rule
     - stretches below Metal4 past pin access
     - result
     - run
   * - ``salmon_part``
     - 238
     - 238
     - 12 on 7 nets (1 on Metal2, 11 on Metal3)
     - fails
     - 18
   * - ``salmon_top``
     - 216
     - 216
     - 61 on 38 nets (14 on Metal2, 47 on Metal3)
     - fails
     - 18

Port timing
-----------

A port budget is the delay outside the macro. It is counted from the mean clock arrival at the macro's own registers (``at_mean_arrival`` in ``constraints/salmon_top.sdc``), which is the insertion delay given under Clocks. An input budget runs from the launching edge at that instant to the pin, and an output budget from the pin to the capturing edge at that instant. The chip's registers on these paths must therefore be clocked at about the macro's insertion delay, or the difference comes out of the budget. The port registers of the macro lie within 0.104 ns of the mean on ``core_clk`` and 0.284 ns on ``reg_clk`` at the slow corner (run 18). Every minimum delay is 0 ns from the same reference. Every input is driven by ``sg13g2_buf_2`` and every output carries 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget in ``func``
   * - ``adc_data``, ``adc_valid``
     - ``core_clk``
     - 3.4 ns in
   * - ``fire_strobe``, ``fire_shot_start``
     - ``core_clk``
     - 3.8 ns out
   * - ``rpt_data``, ``rpt_valid``, ``rpt_ready``
     - ``core_clk``
     - 4.2 ns in and out
   * - ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``, ``reg_ack``
     - ``reg_clk``
     - 9.0 ns in and out
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 40% of the period
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 40% of the period

In ``shift`` mode every budget is 40% of the 50 ns period. Inside the macro the ADC path is a port buffer and a short wire into each partition's input register, so the ADC's budget of 3.4 ns must hold at the pins. The derivation of every budget is in the timing-constraints document, section Port budgets.

Sign-off slack of each level in ``func`` mode:

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, typical (ns)
     - hold, fast (ns)
     - run
   * - ``salmon_part``
     - +0.793
     - +0.170
     - +0.124
     - +0.085
     - 18
   * - ``salmon_top``
     - +0.094
     - +0.317
     - +0.181
     - +0.083
     - 18

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - edge, layer
     - synchronized into
     - clears
   * - ``core_rst_n``
     - north, Metal2
     - ``core_clk`` (``u_core_reset_sync``), and ``reg_clk`` for the register bridge (``u_core_reset_reg_sync``)
     - the core, with the partitions, as given in the specification, section Resets
   * - ``reg_rst_n``
     - west, Metal3
     - ``reg_clk`` (``u_reg_reset_sync``)
     - ``reg_ack``, ``reg_rdata`` and the front end's acceptance of ``reg_req``

Both resets are active low and asserted asynchronously. Each is released by a two-stage synchronizer, so the release takes effect at the second rising edge of the domain's clock after the pin rises, and the clock must run for it. In each partition channel the datapath clock gate takes the release one ``core_clk`` edge later again, from the channel's release stage.

The two resets need no order between them. At power-up both must be asserted, because only both together clear the front end's request and done synchronizer. Either can then be asserted and released alone, with the results given in the specification, section Resets. A register access made while only ``core_rst_n`` is asserted is performed and acknowledged once the core is out of reset, and ``reg_req`` is ignored while ``reg_rst_n`` is asserted. In test mode (``test_mode`` = 1) the synchronizers are bypassed and the tester must hold both resets inactive while it shifts.

Scan
----

The macro has full scan with muxed scan flip-flops in eight chains. A chain never mixes clock domains. ``scan_en`` and ``test_mode`` are 1 during shift and 0 in functional operation. Both clocks shift at 20 MHz. The SRAMs' BIST ports are tied inactive.

.. list-table::
   :header-rows: 1

   * - chain
     - from, to
     - contents
     - shift clock
     - length (runs 12 and 14)
   * - 0 to 3
     - ``scan_in[k]``, ``scan_out[k]``
     - chain *k* of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in turn
     - ``core_clk``
     - 2804, 2804, 2804, 2792
   * - 4 to 6
     - ``scan_in[k]``, ``scan_out[k]``
     - the top's ``core_clk`` flip-flops
     - ``core_clk``
     - 660, 660, 658
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - the top's ``reg_clk`` flip-flops
     - ``reg_clk``
     - 91

Every chain shifted through the final netlists of runs 12 and 14 (``scripts/scan_shift.sh``, ``make scan-shift``), with all 13,273 scan flip-flops on a chain. The partition's own chains are 701, 701, 701 and 698 long.

Spare cells
-----------

Both levels carry clusters of spare cells for a functional change made in metal only. The mix, the pitch and the bound on the distance to the nearest spare are given in the specification (section Spare cells). A cluster is named by its point on the pitch, counted from the southwest (``spare_x03y01``), and each spare by its cluster, its kind and a count (``spare_x03y01_nand2_1``). Each spare has its own ``sg13g2_tielo`` (``spare_x03y01_nand2_1_tie``) on its own net (``spare_x03y01_nand2_1_tie_lo``), which holds every input but a flip-flop's ``CLK`` low. The tie net cannot take the tie cell's name, because a Verilog netlist keeps instances and nets in one name space. Outputs are open. The spare flip-flops are leaves of the ``core_clk`` tree, held in reset by their tied ``RESET_B``, and on no scan chain. The spare gates, their ties and the tie nets are dont_touch in the databases.

A metal-only change keeps every layer up to and including Metal1, with the contacts, and may change Via1 and every layer above it. Every signal pin of the spare cells and of ``sg13g2_tielo`` is drawn in Metal1 only, and each holds the Metal1 plate of a single-cut Via1 wholly inside its shape. A change is made as follows:

1. The cells are taken from the nearest cluster that has the kinds needed.
2. For each input that is used, the tie net's wire to the pin is cut on Metal2 or above. The Via1 on the pin stays, and the new net joins the pin at that via's Metal2. The tie cell stays and keeps the spare's other inputs low.
3. An output is joined to its net through a new Via1 placed wholly inside the output pin's Metal1, because a Via1 plate that reaches past the pin would change the Metal1 mask. The router does not keep to this (3,443 of the 37,175 Via1 cuts on pins of these cells in the routed partition of run 28 reach past the pin), so an existing Via1 is kept rather than moved.
4. The dont_touch marks are cleared on the cells and nets that the change edits.

A spare flip-flop used in a change keeps its clock pin on its leaf. Its ``RESET_B`` is joined to the reset of its domain and ``SCE`` to ``scan_en``. Once its inputs are no longer all tied, the scan checks count it again, so its ``SCD`` and ``Q`` must also be linked into a chain and the scan patterns generated again.

Keep-out
--------

The northeast corner of the macro is kept free for the chip's process and temperature monitor. It is a square whose side is one fifth of the macro's height, rounded up to the 5 nm manufacturing grid (``flow/salmon_top/floorplan.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - value (um)
   * - side
     - 250.615
   * - x
     - 5143.625 to 5394.240
   * - y
     - 1002.445 to 1253.060

Inside the square the macro has no rows, cells, supply stripes or pins, and no shape on any layer below TopMetal1. ``scripts/check_keepout.py`` checks the routed database and the GDS for these, and also that a hard placement blockage and Metal1 to Metal5 routing blockages cover the square. The monitor may be placed there, and only TopMetal1 and TopMetal2 (with TopVia2 between them) may cross the square. Runs 11 to 18 are built on the rounded square, and in run 18's routed database and GDS no shape of the macro below TopMetal1 lies in the square.

The LEF of ``make views`` obstructs every layer from Metal1 to TopMetal2 over the outline except the square. ``flow/views.tcl`` (``cut_keepout``) cuts the square out of each obstruction after the abstract is written, so the chip's placer and router see it as free.

Verification status
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - ``signoff run signoff/salmon_part.toml``
     - SIGNOFF PASS, 28 passed
     - 12, 14, 15, 17, 18
   * - ``signoff run signoff/salmon_top.toml``, with the partition's sign-off read by its ``levels`` check
     - SIGNOFF PASS, 29 passed
     - 18
   * - sign-off DRC of the partition (862 KLayout rules)
     - 0 violations
     - 18
   * - sign-off LVS of the partition
     - passes
     - 18
   * - sign-off DRC and LVS of the top
     - 0 violations; passes
     - 18
   * - strict antenna deck on the top's whole GDS, partitions included (``make top-antenna``)
     - no marker
     - 18, run by hand after the run
   * - keep-out and supply grid on the routed database (``scripts/check_keepout.py`` and ``scripts/check_grid.py`` as ``make top-keepout-final`` runs them)
     - passes
     - 18
   * - keep-out on the GDS (``scripts/check_keepout.py``)
     - passes
     - 18
   * - scan shift of every chain (``make scan-shift``)
     - passes
     - 18
   * - four-state reset simulation (``make xcheck``)
     - passes
     - 18
   * - trunk report (``make part-trunk``, ``make top-trunk``)
     - fails at both levels
     - 18
   * - flat timing across the hierarchy (``make flat-timing``), both levels' sign-off SPEF
     - passes: slow setup +0.094 ns, fast hold +0.030 ns; into the partitions setup +1.107 ns, hold +0.230 ns
     - 18

Release 1.4 is signed off: run 28 (``runs/r28_release_signoff.rst``), one ``make -j 2 signoff`` from a clean checkout, passes sign-off at both levels and every own check, and ``signoff run --release`` passes at both levels on its build (top: setup +0.145 ns, hold +0.062 ns, worst clock-pin slew 56.3 ps at the typical corner, IR drop 0.148%, 151.50 mW); figures elsewhere in these notes that name an earlier run were not measured again. Release 1.3 (run 18) passed sign-off at both levels with the trunk report failing at both. Release 1.2 (run 15) passed sign-off at both levels with the same open item, release 1.1 (run 14) missed the clock-pin slew at the top (173 ps against 150 ps), and release 1.0 (run 12) the top's setup (by 0.316 ns) and slew limits.

These were not run or not checked:

- The flow's own LVS (``make lvs`` of ORFS) does not run as installed, because the platform leaves ``KLAYOUT_LVS_FILE`` unset. It is not used, and sign-off's LVS is the check of record.
- The top's DRC and LVS (both clean in run 18) treat the partitions and the SRAMs as black boxes. The partition is checked by its own sign-off run, and the SRAMs are the kit's layouts. The strict antenna deck reads the whole GDS, partitions included, and only for antennas.
- Sign-off's DRC does not check metal density.
- The IR drop is static only, and the chip's grid is not part of it.
- Run 18's own checks all ran, the strict antenna deck by hand with its make target's command after the run, since it was added after the run's checkout. The views were built; their content was not inspected beyond the logs.
