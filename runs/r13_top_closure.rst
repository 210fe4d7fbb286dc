Run 13: the top's setup and slew misses, traced to detours and via resistance
=============================================================================

Trials of the top's stages ``7_groute`` to ``11_final`` on run 12's databases (run 12's ``6_cts.odb`` and
partition views, copied to scratch folders), each followed by ``signoff run signoff/salmon_top.toml --only
parasitics,slack,electrical`` on its ``11_final``. The partition was not touched. Thread counts: 8 for the
first trial and trial A, 7 for trials B, C and D, 4 for E and 6 for F's ECO stage.

Starting point, run 12's sign-off of the top: setup -0.316 ns from ``rpt_ready`` into
``u_packer.rpt_data[39]`` (14 endpoints), 14 pins over the 1 ns slew limit (partition outputs on long top
nets, worst 1.15 ns).

1. Rebuffer chains
------------------

The failing path ran through 13 single-fanout ``rebuffer`` cells in series (1.43 ns at the slow corner), all
within 25 um of each other, strung by the setup repair of ``7_groute``. Their hold slack at the fast corner was
+0.86 ns, so they served neither setup nor hold. ``flow/common/rebuffer_chains.tcl`` takes out every
single-fanout ``rebuffer*`` cell at the start of the finishing stage, before its first global route command,
and has the joined nets routed again. The limit pass of the finishing and ECO stages also buffers partition
outputs at the pin (``buf_8``).

On run 12's ``9_route``: 43 cells removed, 13 nets joined; flow setup -0.195 ns before, +0.187 ns after the
finishing stage, +0.234 ns after the ECO stage. Sign-off on that layout::

   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.16258 ns (at least 0), u_packer.g_queue[3].u_queue.count[1]$_DFFE_PN0P_/Q to u_packer.rpt_data[54]$_DFFE_PP_/D; 3 of 4645 endpoints miss, by 0.3011 ns in all
   OPEN  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst wire10508/A 1.054 ns (at most 1), u_feed2.shot_offsets_q[28]$_DFF_P_/D 1.014 ns (at most 1)

The ``rpt_ready`` path passed. The new worst path ran through ``wire11095`` at (3435.8, 18.9) um, on the
die's south edge, below the partitions, from logic at y = 1100 um and back: a net routed down a channel and
along the south edge. The slew pins' driver sat there too, at (3118.1, 22.7) um. The finishing stage also
spent 20 minutes in one detailed-routing worker.

2. Detours: global-route layer adjustments
-------------------------------------------

In run 12, ``7_groute`` had 64 ``wire`` buffers below the strip and ``6_cts`` none: the repair after global
routing follows the routes, and the routes had left the strip. The router took 50 rounds to clear the strip's
overflow (3 min 23 s; the first congestion report is horizontal, at the partitions' north edge), with Metal2
and Metal3 at 0.65 and 0.5. Trials from run 12's ``6_cts.odb``:

.. list-table::
   :header-rows: 1

   * - trial
     - Metal2 / Metal3 adjustment
     - global route
     - wire length (um)
     - cells below the strip
     - setup before / after repair (ns)
   * - run 12
     - 0.65 / 0.5
     - 50 rounds, 3 min 23 s
     - 2,756,448
     - 64 wire buffers
     - -5.391 / -0.383
   * - A
     - 0.45 / 0.3
     - 6 rounds, 19 s
     - 2,474,762
     - none
     - -0.226 / +0.293
   * - B
     - 0.45 / 0.3, and ``repair_design -max_wire_length 800``
     - 6 rounds, 20 s
     - 2,474,762
     - none
     - -0.226 / -0.692

B's extra wire buffers cost setup, so it stopped at ``7_groute``. A went on to ``11_final`` (flow setup
+0.152 ns, hold +0.097 ns) and sign-off on its layout::

   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row salmon_top:electrical:slew/*/slow_1p08V_125C: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row salmon_top:slack:setup/func/slow_1p08V_125C: remove the row
   figures: period_ns=8.474 setup_slack_ns=0.01556 hold_slack_ns=0.0655

Setup and slew pass; the only failures are the two pending rows, which were then removed.

3. Parasitics as sign-off reads them
------------------------------------

Flow and sign-off read the same path 0.4 ns apart (first trial: +0.234 against -0.163 ns), stage by stage a
few percent more delay at sign-off. Two causes, both in the parasitics:

- The platform's ``setRC.tcl`` gives Via1 to Via4 2 ohm, a tenth of the technology LEF's 20 ohm (TopVia1 0.4
  against 4, TopVia2 0.22 against 2.2), and the flow's databases keep it, so the flow's own extraction read
  vias ten times too weak; sign-off extracts with the LEF's values.
- Sign-off times the slow corner with every extracted capacitance times 1.12 and the fast corner times 0.88
  (the ``C_UNIT`` of its SPEF, maximum and minimum RC); the flow read its one extraction unscaled at both.

Trial C is A with the LEF's via resistance restored in every top stage from ``7_groute`` on
(``flow/common/parasitics.tcl``). Its ``11_final.spef`` and sign-off's slow SPEF of the same layout differ in
two lines, the date and ``C_UNIT``. Sign-off on C's layout read setup -0.2338 ns into ``rpt_data[54]`` where
the flow read +0.140 ns; the flow's STA given sign-off's SPEF read -0.2338 ns, to the picosecond. So the flow
now writes a copy of each extraction per corner with sign-off's unit and reads it (``read_corner_spef``, in
the finishing and ECO stages), and the finishing stage's setup margin, which had stood in for the gap (0.4 ns),
is 0.25 ns.

Trial D is C's ``9_route`` carried through the finishing and ECO stages with that reading: the routed layout
read -0.557 ns (C's flow had read -0.059 ns on it), and the finishing stage's setup repair took it to +0.258 ns
with 18 resized cells and 6 pin swaps; once the changed nets and the trunks were routed again, the finished
layout read +0.014 ns.

The ECO stage then put the layout back at -0.318 ns, and sign-off read the same -0.318 ns from ``rpt_ready`` into
``rpt_data[1]`` (25 endpoints): with the fast corner read at 0.88 times the capacitance, 73 endpoints were under
the 0.1 ns hold margin, and the resizer's hold repair put a 0.7 ns delay cell (``hold11448``) on a path that
they share with that setup path, past its 0.3 ns setup guard. Two changes to the ECO stage followed:

- Trial E: a setup repair by sizing and pin swaps alone on the finished routes before the hold repair (every
  net keeps its wires and parasitics): one upsized cell took the worst setup from +0.014 to +0.213 ns. The
  hold repair after it did the same damage (-0.320 ns).
- Trial F: hold repaired with a delay cell at each endpoint's own pin where its setup has 0.5 ns to spare,
  and no other hold repair. The first try stopped OpenROAD with an assertion in the timing graph, since each
  inserted cell invalidates the paths found before it; with the endpoints named first, 73 delay cells went
  in. Flow and sign-off on its layout::

     [INFO FLW-0041] final: func slow setup 0.249 ns, hold 0.297 ns
     [INFO FLW-0041] final: func fast setup 2.531 ns, hold 0.081 ns

     PASS  electrical   19 of 19 items passed
     PASS  parasitics   3 of 3 items passed
     PASS  slack        36 of 36 items passed
     figures: period_ns=8.474 setup_slack_ns=0.24877 hold_slack_ns=0.080737

The flow's final figures and sign-off's agree to the picosecond at the slow corner. Trial F's scripts are the
flow of run 14 (A's adjustments, the LEF's via resistance, the scaled reading, chain removal, the sizing pass
and the endpoint delay cells), but its stages before the finishing stage ran with 7 threads and its ECO stage
with 6, where the flow pins 8, so run 14 is not the same layout.

The partition's flow keeps the platform's via values and reads its extraction unscaled: its sign-off passes
with +0.966 ns of setup and +0.0125 ns of hold (run 12), and a change there would have needed a partition
rebuild for no miss.
