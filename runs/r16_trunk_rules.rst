Run 16: trunk routing trials after release 1.2
==============================================

The trunk report failed at both levels in run 15 (partition 109 stretches on 61 of 238 trunks, top 63 on 44 of
216). Two more ways of keeping trunks off Metal2 and Metal3 were tried, each judged by the trunk report
(``scripts/trunk_report.tcl``, 6 um pin reach) and by the detailed router's violation count. The trial scripts
were run from a scratch folder and are not part of the flow.

Trunks routed again with the router's layer range
-------------------------------------------------

On a copy of run 14's final partition (the same layout as run 15's), the 61 trunks with stretches lost their
wires and were routed again with ``set_routing_layers -signal Metal4-Metal5``, so that the router could use
Metal1 to Metal3 only for via stacks at the pins. Every other net kept its wires; guides on Metal4 and Metal5 only
were given to the 61 trunks, and the other nets' guides were cleared, since the router refuses guides below its
layer range.

.. list-table::
   :header-rows: 1

   * - trial
     - step
     - router violations by pass
     - result
   * - lift
     - the 61 trunks routed with the layer range, other nets free to move, two passes
     - 577, 169
     - the 61 trunks had no stretch left; the violations lay between them and other nets' wires on Metal3 and
       Metal4, and with the supply stripes
   * - repair
     - then every net routed with the normal range
     - 291, 290, 291, 85, 2, 2, ..., 10, 21, 14, 10, 34, 10, 9, 9, 9 (42 passes)
     - stopped at 9 after 42 passes
   * - A
     - as lift, but every other net's wires set to the fixed type so that the router could not move them
       (re-encoded with the same geometry)
     - 552, 143, 163, 130, 112, 105, 101, 98
     - stopped: the trunks' via stacks had no free Metal3 and Metal4 beside the fixed wires
   * - B
     - A after 4 passes, then the 61 trunks fixed and every other net free, normal range
     - 98, 98, 98
     - stopped during the fourth pass after 40 minutes

The layer range keeps the routed trunks on Metal4 and Metal5, but the wires they have to pass were placed
without them, and neither a free nor a fixed set of other nets brought the router to zero violations.

A wide rule on Metal2 and Metal3
--------------------------------

The router tapers a net's non-default rule to the default width within three pitches of each pin. A trunk rule
that is wide on Metal2 and Metal3 therefore leaves the pin access as it is, and makes any stretch on those layers
away from a pin cost the router many tracks. The trials started from run 14's partition global route (the flow's
guide cut applied) with the trunk rule extended to Metal2 and Metal3, and routed the whole partition.

.. list-table::
   :header-rows: 1

   * - trial
     - Metal2 and Metal3 rule (width, spacing, um)
     - passes
     - router violations at the end
     - trunk report
   * - run 15's flow
     - default (0.2, 0.21)
     - 7
     - 0
     - 109 stretches on 61 of 238 trunks
   * - W1
     - 2.0, 2.0
     - 32, stopped
     - 13 to 19 from pass 9 on
     - not run
   * - W2
     - 2.0, 2.0
     - 7
     - 19 (13 on Metal2 and Metal3 between ordinary nets, 2 ``Minimum Cut`` on trunks, 1 other)
     - 238 trunks, no stretch
   * - W3
     - 1.2, 1.2
     - 12
     - 4, all between the partition's ``core_clk`` pin and its neighbour pins on the north edge (Metal2)
     - 24 stretches on Metal3, each on a 1.2 um wide wire
   * - W4
     - 1.38, 2.0
     - 12
     - 5, all between the ``core_clk`` pin and its neighbour pins on the north edge (Metal2)
     - 7 stretches on Metal3, 7 to 9 um long, on 1.38 um wide wires

At 2.0 um the rule is wider than the 1.4 um above which the technology asks for two cuts in each via
(``MINIMUMCUT 2 WIDTH 1.4``), which the two ``Minimum Cut`` findings show. At 1.2 um the router still found
stretches of 6 to 14 um worth their tracks. At 1.38 um and 2.0 um spacing (W4) seven stretches of 7 to 9 um
were left, and the router's only findings were at the port's pin: the rule's spacing on Metal2 reaches the
neighbouring pins, which cannot move, and the router did not narrow the rule there.

The whole partition flow with the rule
--------------------------------------

Trial P ran the partition's flow from its clock tree stage to the final database with the rule of W4
(``clock_trunk``: Metal2 and Metal3 at 1.38 um width and 2.0 um spacing, Metal4 and Metal5 as before) and the
port's own net on a second rule without the wide layers (``clock_port``), 8 threads, in a copy of run 15's
build, and then ``signoff run signoff/salmon_part.toml`` without ``--record``.

::

   5_2/5_3 router violations by pass: 9096, 2391 / 6024, 6020, 6019, 245, 62, 26, 26, 0
   5_4_eco: 0 router violations; 5_route: 0 router violations, 1 antenna violation left by check_antennas
   238 trunk nets, 3 violations   (stretches of 6.7 to 10.5 um on Metal3; run 15: 109)
   SIGNOFF FAIL salmon_part (not signed off): 27 passed; failed: antenna, record
     antenna: u_channel0.u_vote.amplitude4_q[2] on Metal3 at hold11317/A (ratio 243.11, at most 200.00)
   figures: setup_slack_ns=0.7883 hold_slack_ns=0.000963 wire_length_um=1.3893e+06 power_mw=33.5

``record`` fails because the run had no ``--record``. The antenna miss is on a hold buffer's net that the last
routing pass of the partition's final routing stage made; that stage only reported its antennas. It now repairs
them as the top's stages do (a diode at the pin and one more routing pass, at most twice); in run 15's flow the
check finds none there, so the loop does not change run 15's result. Trial P2 ran the final routing stage and
the final database again in trial P's build with the loop::

   ANT-0002 Found 1 net violations. / GRT-0015 Inserted 1 diodes. / router 18, 7, 6, 3, 2, 2, 0 / ANT-0002 Found 0 net violations.
   signoff run --only antenna,routing: PASS antenna 1 of 1, PASS routing 6 of 6
   signoff run --only parasitics,slack: PASS slack 42 of 42, setup_slack_ns=0.7883 hold_slack_ns=0.000963

Fast-corner hold fell from +0.0125 ns to +0.001 ns at sign-off while the flow's own figure was +0.018 ns (run 15:
+0.045 ns in the flow, +0.0125 ns at sign-off). The partition's stages still read their extraction with the
platform's via values and one capacitance unit at both corners, which at the top gave the same kind of gap
until run 13; that this is the cause at the partition was not tried.

The same rule at the top
------------------------

Trial T1 gave the top's ``clock_double`` rule the same Metal2 and Metal3 values on a copy of run 15's clock tree
database (port nets included) and ran the top's global route, first routing pass and rerouting stage with 6
threads. Router violations: first session 15,123 and 3,798 (run 15: 12,546 and 2,090); rerouting session
10,659, 2,549, 2,136, 409, 231, 71, 48, then 1 to 10 for about 50 passes and 95 in the last ones (run 15: 8,050 to
0 in five passes). The rerouting stage was stopped during its 59th pass, and no later top stage ran.

Where this leaves the trunks
----------------------------

The wide rule is the first method that reduced the partition's stretches by an order of magnitude (109 to 3)
with a clean router result, but it was not taken into the flow: on the partition it costs 12 ps of the fast
hold margin that sign-off sees, and at the top the router did not converge in 58 passes. The next
steps are to read the partition's extraction as sign-off reads it (as the top does since run 13), so that its
hold repair keeps a real margin, and to give the top's rerouting stage a bound on its passes with the wide
rule; both levels then need a clean run.

Later trials: the partition's extraction as sign-off reads it
-------------------------------------------------------------

These trials ran after the record above, each in a copy of run 15's build with its own clone, 8 threads for
the partition and 6 or 7 for the top. Their build folders and logs were lost when the machine was replaced
before they were committed; the figures below were copied from the logs while the trials ran, and run 17
repeats trial Q2's partition flow from a clean checkout.

The partition's routed stages read their extraction as the top's have since run 13: the technology LEF's via
resistance (``restore_via_resistance``) and each corner's SPEF with sign-off's capacitance unit
(``read_corner_spef`` in ``flow/common/parasitics.tcl``).

.. list-table::
   :header-rows: 1

   * - trial
     - change on run 15's placement
     - result
   * - Q1
     - trial P's rules (``clock_trunk`` wide on Metal2 and Metal3, ``clock_port`` for the port's net), extraction
       as sign-off reads it; the constraints read before the extraction
     - flow's final figures: slow setup +0.260 ns, hold +0.170 ns, fast hold +0.090 ns; sign-off: setup +0.793 ns,
       hold **+0.0085 ns** (``wf_rd_addr[6]`` to ``u_wave_capture.addr_q[6]/D``); trunk report 10 findings on 5
       nets
   * - Q2
     - Q1, with the constraints read after the extraction in the ECO and final routing stages
     - ECO stage setup +0.540 ns; final routing stage's hold repair to +0.098 ns (margin 0.1 ns), seven antenna
       diodes in its loop, 0 router violations; flow's final figures: slow setup +0.444 ns, hold +0.170 ns, fast
       setup +3.116 ns, hold +0.085 ns; sign-off: every check but ``record`` passed (no ``--record``), setup
       +0.793 ns, hold **+0.085 ns**, power 33.52 mW, wire 1,391,200 um; trunk report 238 trunks, 12 findings on 7
       nets

The hold figures of Q1 and Q2 differ only in when the constraints were read. The port budgets take their
reference from the clock's mean arrival when the SDC is read (``at_mean_arrival``), and sign-off reads the SDC on
extracted wires: Q1's repair took the reference from the estimated wires and sign-off from the extracted ones, so
the repaired input paths lost 0.08 ns between the two. In Q2 the flow's hold equals sign-off's. Q2 went into the
flow.

The 12 findings of Q2 are short stretches of 6 to 15 um: Metal3 hops between a tree buffer and a sink buffer
8 to 10 um apart (``clknet_5_11_0_u_channel0.datapath_clk``, ``clknet_5_12_0_core_clk_regs``,
``clknet_5_14_0_core_clk_regs``, ``clknet_5_30_0_core_clk_regs``), a Metal3 jog between two Metal4 tracks and a
15 um Metal2 piece on the clock tree's delay-buffer chain (``delaynet_10_core_clk``, ``delaynet_11_core_clk``),
and a Metal3 piece 0.27 um beyond the 6 um reach of a clock gate's clock pin (``delaynet_6_core_clk``).

Later trials: the residual trunks and the top
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - router violations by pass
     - result
   * - W5
     - W4 with Metal3 spacing 3.0 um, whole partition routed
     - 9992, 3216, 2798, 532, 208, 121, 70, 39, 27, 27, 27
     - stopped during pass 12, not converging
   * - lift2
     - Q2's five straying trunks given Metal4 and Metal5 guides and the layer range, every other net's guides
       cleared, then routed again
     - 4017, 3936, 3946, 7896, 7894
     - stopped: diverging
   * - F1
     - Q2's seven straying trunks given a rule of 2.0 um width and spacing on Metal2 and Metal3, their wires
       removed, the whole partition routed on Q2's final routes (3 threads)
     - 4066, then unknown
     - ended unfinished when the machine stopped
   * - T2
     - the top's ``clock_double`` rule wide on Metal2 and Metal3 (1.38 um, 2.0 um) and a port-net rule as in the
       partition, from run 15's clock tree database
     - rerouting stage: 10571, 2506, 2099, 433, 255, 118, 96, 76, 70, 68, 56, 27, 26, 26, then 6 for eight
       passes and 4 for four
     - stopped after pass 26, not converging (as T1)
   * - T3
     - T2 with a bounded rerouting stage: 15 passes, then up to two rounds of removing the nets in violation and
       routing them again
     - as T2 to pass 13
     - ended unfinished when the machine stopped

At the top the wide rule did not converge in two trials of up to 58 passes (T1, T2), and neither the layer
range (lift, lift2) nor a stricter rule on the remaining trunks (W1, W2, W5) brought the partition to a clean
trunk report with a clean router result.
