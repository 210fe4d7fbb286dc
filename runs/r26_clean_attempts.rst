Runs 26 and 27: clean runs with ``route_held``, and the two misses they found
===========================================================================

Run 26: ``make -j 2 signoff`` from a clean clone of ``394d9e0``
---------------------------------------------------------------

``build/`` linked to an empty folder, from 22:07 to 23:08 on 2026-12-22. (A first start at ``e82fc3d``, 21:25,
was stopped after 40 min because that commit still held the pending rows of run 23's short, which sign-off
would have failed as rows with nothing under them.)

* ``salmon_part``: ``SIGNOFF PASS salmon_part: 28 passed``; setup +0.954 ns, hold +0.078 ns, 33.07 mW. The
  partition's ECO stage routed its antenna round in a session of its own (``FLW-0110 32 wires changed``), and
  the routing-repair stage likewise (1 wire).
* ``signoff run signoff/salmon_part.toml --release`` on that build, from the working tree at ``05484c6`` (the
  same flow; the lock compared): ``SIGNOFF PASS salmon_part: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``.
* ``salmon_top``: the ECO stage's antenna round (7 net violations, 12 diodes) was routed in its own session;
  closing round 0 read hold +0.005 ns, buffered one driver and added two delay cells, and its routing session
  stopped reading the database::

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0, 1023.54) end=(0.48, 1023.12), layer Metal3 on net reg_rdata[30]
     ... 33 nets, all at ports or partition pins
     Error: trunk_alone.tcl, 40 DRT-1010

  The stage had extracted its layout in the same session before the round. The extractor orders every wire it
  reads; in the ordered form a wire ending at a port or a partition pin ends with a point that carries an
  extension after a turn, and the router's reader (``io::Parser::updateNetRouting``, as read in its source) ends a
  segment at a turn only before a plain point, so it takes the last two points for a diagonal. ``reg_rdata[30]``
  read back from run 26's ``10_final``, ``11_final`` (both as the router wrote it) and the database of the
  failed round (ordered) shows the change. Since ``1921400`` the ECO stage extracts in a session of its own
  (``flow/salmon_top/extract.tcl``) and keeps the router's wires.

Trial T2: the ECO stage of ``1921400`` on run 26's ``10_final``
---------------------------------------------------------------

8 threads, 23:24 to 23:50. Antenna round as in run 26; closing rounds 0 (hold +0.005 ns) and 1 (hold +0.063 ns).
GDS written with the top's KLayout technology file, then ``signoff run --only
parasitics,routing,lvs,slack,clocks,electrical``::

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 1 of 16616 loaded nets have no or partial parasitics (unrouted or open?): net11115
   PASS  electrical   19 of 19
   PASS  slack        36 of 36     (setup +0.145 ns, hold +0.062 ns)
   PASS  clocks       16 of 16
   PASS  routing      6 of 6
   PASS  lvs          12 of 12

``net11115`` (``fanout11120`` to a flip-flop, a buffer and six antenna diodes, 150 um of Metal3) is whole in the
layout, but the extraction's network (the stage's own and sign-off's alike) holds three diodes and the buffer in
a part of their own, cut off at the Metal2 junction at a fourth diode's via. Its wire written
again from its own text gives the same network, so the split comes from the wire's shape, not from reading the
wire back. With its wire removed and the net routed again alone (a fresh router session on T2's database), the
network is whole.

Run 27 (``1921400``, from 23:24) was stopped at 00:08 in the top's ECO stage, which had the same inputs as
trial T2 and so the same miss ahead of it.

Trial T3: the ECO stage of ``2a37f9e`` on run 26's ``10_final``
---------------------------------------------------------------

``scripts/spef_split.py`` lists the nets of an extraction whose pins fall into more than one part of their
network (on T2's extraction: ``net11115``; on run 23's: none; bad case ``make spef-split-test``). The closing
rounds route such nets again from scratch, up to three rounds. 8 threads, 00:08 to 00:28::

   closing round 0: 0 pins over a limit, 0 clock pins over 160 ps, hold 0.005 ns, 1 nets with a split extraction
   net11115: extraction split, routed again
   closing round 1: 0 pins over a limit, 0 clock pins over 160 ps, hold 0.063 ns, 1 nets with a split extraction
   net11115: extraction split, routed again
   closing round 2: 0 pins over a limit, 0 clock pins over 160 ps, hold 0.063 ns, 0 nets with a split extraction

The first routing again gave the net a split network once more; the second did not. Nothing ensures that a
third would, so a net left split after the third round stays for sign-off to find (``FLW-0113`` counts them).

GDS written with the top's KLayout technology file, then ``signoff run --only
parasitics,routing,lvs,slack,clocks,electrical``::

   PASS  parasitics   3 of 3
   PASS  electrical   19 of 19
   PASS  slack        36 of 36     (setup +0.145 ns, hold +0.062 ns)
   PASS  clocks       16 of 16
   PASS  routing      6 of 6
   PASS  lvs          12 of 12
   SIGNOFF PARTIAL salmon_top (not signed off): 6 passed

DRC, antennas, power and the remaining groups were not run on trial T3.
