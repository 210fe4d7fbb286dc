Run 33: the top's routing stall traced, and release 1.5
=======================================================

Run 32's top stopped making progress in its reroute stage. This record traces that stall on run 32's own
database, gives the two trials that followed, and then run 33, which took release 1.5 through sign-off at both
levels.

The stall in run 32's reroute stage
-----------------------------------

The reroute stage routes the nets of the detailed-route stage's conflicts again, then checks antennas, adds
diodes and routes once more in a session of its own (``route_held``). That last session stalled. Its input
database (``9_route_drc_rest.odb``, left behind when the run was stopped) was routed again with the same
arguments and 8 threads, and the stall came back at the same point: 1,615 violations after the first pass, 90
and 73 after the next two, then the fourth pass (the router's "guides tiles" iteration) with one thread busy in
``drt::FlexGCWorker::Impl::initNet_pins_polygonCorners_helper`` (gdb) and no progress. The router is
deterministic here: a second run gave the same counts.

Compared with the database that the detailed-route stage wrote, the session's input had 51 antenna diodes more
and 279 decaps fewer, and no cell had moved; 7 trunk nets had been routed again in the diode round. Of the 1,615
violations after the first pass, 1,283 lay between y = 925 and 975 um, the rows just above the partitions'
north edge (921.06 um). With ``-drc_report_iter_step 1`` the 73 violations left before the fourth pass lay
between y = 933 and 1,026 um and x = 468 and 3,745 um, shorts and spacing between long nets of the strip
(``threshold``, ``ratio``, ``shot_offsets``, ``cand_data``, ``wave_data`` and their buffered nets).

The router's guides-tiles pass (OpenROAD's ``FlexDR::guideTilesFlow``, read in its public source) makes one
tile of each global-route guide of a net in a violation that crosses the violation, and merges tiles of one
direction that overlap. Those guides of the named nets, gathered and merged in the same way by a script on
the session's input, gave 11 tiles; the largest ran 3,902.4 by 43.2 um (x = 396.0 to 4,298.4, y = 928.8 to
972.0 um), nearly the strip's whole width (the script left out the nets whose names carry brackets, so the tile
is at least that large). The design-rule worker of such a tile merges each net's fixed shapes per layer, and
along 3,900 um the supply rails carry the supply fingers of every cell and decap in six rows
(``sg13g2_decap_8`` adds four Metal1 rectangles to VDD and five to VSS). That the polygon-corner step is slow
on such polygons is read from the source's structure, not measured.

Where the strip's cells sit
---------------------------

The top's placement put its logic in the strip's lowest rows. In run 32's placement database the 12.6 um band
above the pins held 26,812 um2 of cells, against 10,000 to 19,000 um2 in each band of the same height above it:
the feed registers (``place_feeds`` moves each beside the partition pin it drives) and the packer's queues. The
global placement's target density was 0.6, with the strip's rows 16% full.

Trial 33a: the spread placement
-------------------------------

Trial 33a ran the top from placement (the partition and views of run 32) with a target density of 0.45 and the
placer's routability mode (commit ``c0e2dd3``). The band fell to 21,664 um2, the global route's wire length
from 2,672,942 to 2,487,988 um, and the violations after the detailed-route stage's two passes from 2,554 to
1,573 (in the band y = 925 to 950 um, 689 to 316). Its reroute stage reached the diode round, whose session
went 499, 26, 11 violations and then stalled in the same function, in its guides-tiles pass. The trial was
stopped.

Trial 33b: a channel above the partitions
-----------------------------------------

Trial 33b kept eight rows above the partitions free during global placement, so that only the feed registers
moved there. The band held 11,544 um2 of cells, but the detailed-route stage still ended at 1,543 violations,
now between y = 950 and 1,000 um. Most were on Metal2 (874) and Metal5 (465): the congestion is in the long
nets across the strip, not in the cells' pins. The channel was dropped and the trial stopped at its reroute
stage.

Bounded passes, and cut guides
------------------------------

On trial 33a's stalled session input, routing with ``-droute_end_iter 2`` (three passes, all on tiles of a fixed
size) ended at 11 violations, and a second call in the same session ended at 22, with its last two passes
changing nothing. Taking the wires off the nets in the violations between such calls gave 16, 21 and 23 nets in
violations after three calls. Neither converges, and neither was kept.

Cutting every guide of a net off the clock rule into pieces of at most three global-route cells (21.6 um)
before the same session gave 503, 28 and 10 violations after the first three passes, and the guides-tiles pass
then ended at no violation; the session took 241 s. The pieces cover the same global-route cells as the guides
they replace. This is ``flow/salmon_top/guide_pieces.tcl`` (commit ``585b590``), called before every routing
of the top's reroute, finish and ECO stages, since their incremental global routes and the diode rounds draw
long guides again. The trunks keep their own guides.

Two more changes came with it. The reroute stage read the conflict report's net names as a Tcl list, which
drops the backslashes of escaped bus names, and so never found the bus nets in conflict: with the names split
on blanks, run 32's report gives 1,701 nets to route again, 353 of them bus nets that the stage had left as they
were (it routed 1,348 again). And a router session that
has not ended within an hour now fails its stage (``FLW 128``) instead of holding the flow (``c0e2dd3``).

Run 33
------

Run 33 is ``make -j 2 signoff`` from a clean checkout of ``c0e2dd3`` with ``build/`` linked to an empty folder,
from 03:45:22. The partition passed its whole sign-off at 04:36, with every figure equal to run 32's (setup
+0.448 ns, hold +0.099 ns, 34.44 mW, 28,213 placed cells, 1,408,552 um of wire): the partition's flow is the
same, and the router and placer repeat exactly at a fixed thread count. The top reached the reroute stage's
diode round, where its session stalled as trial 33a's had (the same placement), and was stopped at 04:52.

The build was then continued in the same folder, each time from a newer commit, with ``make -j 2 signoff``; the
content stamps restarted the top at the first stage whose inputs had changed, and left the partition as it was.

.. list-table::
   :header-rows: 1

   * - from
     - commit
     - top restarted at
     - outcome
   * - 05:10
     - ``585b590`` (guide pieces)
     - reroute
     - reroute, finishing and ECO stages routed; the ECO stopped on an output port among its hold endpoints
   * - 05:40
     - ``5f5e4c0`` (port endpoints)
     - ECO
     - the ECO's closing round stopped on 63 fill cells over refill decaps (DPL-0033)
   * - 06:03
     - ``70c3e0d`` (reset driver, fill check)
     - placement
     - see below

With the guide pieces the reroute stage's diode round routed in 5 minutes: 480, 27 and 10 violations, then the
guides-tiles pass to none. Its first routing, of the 1,152 nets in conflict, ended at no violation after seven
passes. The finishing stage ended at setup -0.504 ns (its own extraction), its worst paths those from the core
reset synchronizer (``u_core_reset_sync.stage2_q``) to the partitions' ``core_rst_n`` pins, which its repair
could not mend.

The reset paths into the partitions
-----------------------------------

The partition's timing view asks for ``core_rst_n`` 3.61 ns before ``core_clk`` at the slow corner, where trial
32a's partition asked for 2.53 ns. Timed alone on run 33's partition with sign-off's extraction, the binding path
runs from ``core_rst_n`` through five ``sg13g2_buf_1`` fan-out buffers (2.55 ns) and four wire buffers to the
gate input of ``u_channel1.u_clock_gate``, whose clock arrives 0.49 ns after the partition's clock pin:
3.91 ns of data, 0.19 ns of setup. The top's synchronizer is clocked 4.35 ns after the clock source, the
partitions' clock pins 1.61 ns after it, so after the 0.25 ns of uncertainty the top has 1.87 ns from the synchronizer's
clock to each pin.

Placed freely, the synchronizer sat near the west edge, 4 mm from the east partition's pin. Trial 33c and the
last part of run 33 move it, with the gate that drives the partitions' reset net and the inverter between them,
to the middle of the four pins (``place_reset_driver``, ``70c3e0d``). At global route the reset paths then missed
by 0.118 ns instead of 0.743 ns. After routing, the finishing stage read -0.419 ns: the synchronizer's output also
feeds the scan input of the next flip-flop of its chain (``u_reg_bridge.access_wdata[28]``), which stayed near
the west edge, and the 2 mm wire to it raised the synchronizer's clock-to-output from 0.42 to 0.69 ns. A buffer
beside the synchronizer for that scan load would give back about 0.27 ns, not enough to close the path; the
partition's own reset tree has to be faster.

Run 33's sign-off and own checks
--------------------------------

The top was laid out from placement at ``70c3e0d`` from 06:03; its ECO ended at 07:13 with two closing rounds
(no pin over a limit, hold +0.072 ns). ``make -j 2 signoff`` then ended at 08:09 with exit 2::

   SIGNOFF FAIL salmon_top (not signed off): 27 passed; failed: slack, levels; not applicable: lock, frozen, rebuilt, faults, record

``slack``: setup -0.3825 ns at the slow corner from ``u_core_reset_sync.stage2_q`` to ``u_part0/core_rst_n``;
4 of 4,755 endpoints miss (``u_part0`` -0.383, ``u_part3`` -0.299, ``u_part2`` -0.285, ``u_part1`` -0.101 ns),
every other path meets setup by at least +0.157 ns, and hold is met by +0.072 ns. ``levels`` failed on run 32's
pending row ``salmon_top:levels``, under which nothing failed any more; the row is replaced by one for the
reset paths. DRC (2,750 s), LVS, routing and antennas pass; 18,184 placed cells, 159.82 mW, IR drop 0.187%.
``--record`` wrote the top's figures into the build's own copy of ``runs/signoff.csv``; the committed file
keeps run 28's top rows, since release 1.5's top is not signed off.

Own checks in the same ``make signoff`` (``make -k``): the trunk reports find no violation (231 trunk nets in
the partition, 269 at the top), the keep-out check passes on the top's GDS, the spare reports pass at both
levels, and scan shift passes through every chain. The partition's decap report passes (842.7 pF against
800 pF); the top's fails: 3,582.5 pF against its bar of 3,400 pF, but six tiles at y = 858.54 to 934.14 um,
across the partitions' north edges (x05y12, x06y12, x21y12, x22y12, x53y12, x54y12), switch 0.28 to 0.34 pC a
cycle and hold no decap. Flat timing with the SPEFs joined reads slow setup +0.157 ns, hold +0.226 ns, and
+0.971 ns of setup into the partitions; fast setup +2.514 ns, hold +0.072 ns. So flat timing does not show the
reset-path miss that the partition's view gives at sign-off; the difference, 1.35 ns on those paths, was not
traced. ``make view-hold`` passes at both levels. The strict antenna check of the top's whole GDS fails with 10
markers, not traced in this run. Every bad case ran fails as it must.

Open after run 33: the partition's reset tree and its budget on ``core_rst_n``, and a new top on it (with a
buffer beside the synchronizer for its scan load); the top's six tiles without decap at the partitions' north
edges; the 10 strict-antenna markers; the view against flat-timing difference on the reset paths.

The top's layout picture (``runs/salmon_top_route.png``) is run 33's routed database, made by ``scripts/picture.sh``
as ``make pictures-routed`` runs it, with the partition's own layout in each instance; the partition's picture
stays run 32's, whose layout run 33 repeated.
