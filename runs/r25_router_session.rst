Run 25: the router's stale view of held trunks, and routing in a session of its own
=================================================================================

Trials on copies of run 23's databases (clones of the working tree with the change applied, 6 threads for the
partition and 8 for the top), from 20:59 to 22:05 on 2026-12-22.

Cause of run 23's short
-----------------------

Run 23's top failed sign-off routing and LVS on one Metal2 short between the trunk
``clknet_4_1_0_core_clk_regs`` and ``net10476`` at (98.88, 1120.56) um. The ECO stage's antenna round had put
diode ``ANTENNA_218`` on that trunk; the trunk was routed alone again (its new via stack from Metal4 down to the
diode's pin at 98.88, 1120.56), held as obstructions of its own shapes, and the other nets were routed around
it. Those obstructions were in the database (read back on run 23's ``11_final``: Metal2 pads at
98.775–98.985, 1120.415–1120.705 um), yet the router drew ``net10476``'s Metal2 wire at x = 98.88 um through them
and reported no violation, and it did the same after ``net10476`` was unrouted (run 24).

OpenROAD's detailed router keeps the design it read at its first call in a session. A later call runs
``io::Parser::updateDesign``, which takes up new instances and nets but not the block's obstructions. The obstructions it knows are those of its first call: the trunks held then, whose shapes
did not change, stayed in its view, while the via stack to a diode added after that call was never seen. Every
stage whose antenna round routes again in the same session had this fault; the partition's ECO and
routing-repair stages and the top's rerouting stage entered such rounds in run 23 without a collision.

Change
------

``route_held`` (``flow/common/trunk_route.tcl``) replaces the router call after ``route_trunks`` in every stage.
The first routing of the other nets in a session runs in that session, as before, so first passes are unchanged.
Every later one writes the database as it stands (trunks held as obstructions), routes it in a new OpenROAD
session (``flow/common/trunk_alone.tcl``, mode ``rest``, same arguments and thread count), writes the wire of
each net that the router changed as text by names, and the stage reads those wires back in place of the old
ones. A net that loses its wire there stops the stage (FLW-0109).

Trial P: the partition's ECO stage on run 23's ``5_3_route``
----------------------------------------------------------------

::

   first routing, in the session:   995, 142, 109, 1, 0 violations   (run 23: the same)
   antenna round: 6 diodes, 1 trunk routed alone, 0 left free
   routing in its own session:      137, 0 violations                 (run 23, in the session: 124, 0)
   [INFO FLW-0110] 32 wires changed by the router
   router violations 0, antenna net violations 0
   extracted, slow corner: setup 0.953 ns, hold -0.085 ns (run 23: 0.953, -0.084; hold is repaired later)

The fresh session saw 13 more violations at its first pass than the stale one: the shapes of the re-routed
trunk.

Trial T: the top's ECO stage on run 23's ``10_final``
---------------------------------------------------

::

   antenna round: 2 net violations, 4 diodes, 3 trunks routed alone, 0 left free
   routing in its own session:      11, 3, 3, 0 violations            (run 23, in the session: 8, 0)
   [INFO FLW-0110] 3 wires changed by the router        (net10476, net11373, net11452)
   closing round 0: 0 pins over a limit, 0 clock pins over 160 ps, hold 0.079 ns

Sign-off on that layout, ``--only parasitics,routing,lvs,slack,clocks,electrical`` and then ``--only lvs``
once the GDS was written with the top's own KLayout technology file (a first GDS, written with a copied
technology file whose LEF paths did not resolve, lacked every standard cell and failed LVS for that reason)::

   PASS  parasitics, electrical, slack (setup +0.113 ns, hold +0.079 ns), clocks
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row salmon_top:routing: remove the row
   FAIL  lvs          12 of 13 items passed
           fail pending/*: nothing fails under the pending row salmon_top:lvs: remove the row

Both pending rows were then removed. DRC, antenna and the remaining groups were not run on trial T; the clean run
that follows (run 26) runs them.
