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
