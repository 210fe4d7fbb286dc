Runs 36 and 37: release 1.5 from a clean checkout, with the strict antenna repair and the views' clock edge
===========================================================================================================

Run 35's ``make signoff`` passed sign-off at both levels but failed two of the project's own checks: the strict
antenna check of the top's whole GDS (10 markers on one partition net) and ``view-hold`` at the partition pins
(7 of 1,089 endpoints more than 10 ps below flat timing). This record gives the cause of each and the change made
for it, run 36, which stopped in the top's ECO stage on a fault in the decap refill, and run 37, one
``make -j 2 signoff`` from a clean checkout of the commit with all three changes.

The antenna markers
-------------------

All ten markers (Ant.b on Metal3 to TopMetal2, two gate polygons each) lie on the gates of ``output9149``, the
partition's ``sg13g2_buf_1`` that drives ``wf_rd_data[11]``. Its input net ``net9144`` comes from
``u_wave_capture.rd_data[11]`` and also feeds a scan input and one gate. The marker values read a cumulative
ratio from Metal1 to Metal3 of 200.39 against the limit of 200 (Metal2 47.07, Metal3 152.60), with no diode.
The net joins its driver only above Metal3, so on Metal3 and below the gate sees the wire without the driver's
diffusion. OpenROAD's ``check_antennas`` counts the driver's diffusion on every layer and passes the net, so the
flow's repair never saw it. The partition's GDS alone gives the same ten markers.

The partition flow now has a stage ``5_5_antenna`` after ``5_route`` (``flow/salmon_part/antenna.tcl``, rule in
``flow/salmon_part.mk``, commit ``21050b2``). It writes the routed database as DEF, streams it to GDS as the final
stage does, runs ``scripts/antenna_strict.sh`` on it and reads the markers' gate polygons
(``scripts/antenna_markers.py``). Each cell under a marker gets an ``sg13g2_antennanp`` on every signal input,
legalized among the decaps, and the touched nets are routed again. With no marker the stage writes the database
unchanged. On run 35's routed partition the stage put one diode on ``net9144`` (13.4 um from the buffer), routed
that net again with no router violation, and the strict deck then found no marker in the partition's GDS.

Hold through the partition's views
----------------------------------

The worst endpoint, ``u_packer.g_queue[2].u_queue.entry_q[63]`` through ``u_part2/cand_data[63]``, taken apart
at the fast corner on run 35's build (times in ns):

.. list-table::
   :header-rows: 1

   * - piece
     - flat timing
     - through the views
     - view - flat (ps)
   * - top's tree to the partition's clock pin
     - 0.7321
     - 0.7321
     - 0
   * - clock pin to the output's load pin
     - 1.0499
     - 1.0412
     - -8.7
   * - of which the partition's port clock buffer
     - 0.0530
     - 0.0460
     - -7.5
   * - load gate ``_14385_`` (input slew 0.1641 against 0.1601)
     - 0.1239
     - 0.1225
     - -1.4
   * - slack
     - 0.1365
     - 0.1262
     - -10.29

The views were written from constraints without ``set_driving_cell``, so the partition's port clock buffer saw an
ideal edge at ``core_clk``. The top's tree delivers 11.8 to 19.5 ps at the fast corner (``u_part1`` 11.8,
``u_part0`` 12.0, ``u_part3`` 14.8, ``u_part2`` 19.5), and a view's tables are indexed by output load alone, so the
top cannot make up for the edge. Each copy's gap follows its slew: ``u_part1`` -6.3 to -4.6 ps, ``u_part2`` -10.3
to -7.6 ps, and all seven failing endpoints are on ``u_part2``. The rest, up to 2.8 ps, is the partition's output
wire resistance against the top's load, which the model drops. Case analysis of ``test_mode`` is not the cause: a
view written without it gave the same -10.29 to -4.60 ps.

The views are now timed from the top's edge (``flow/salmon_top/views.sdc``, commit ``8f2214c``): the earliest
view from the fastest slew of each corner's range and the latest from the slowest (fast 0.011 to 0.020 ns,
typical 0.016 to 0.027, slow 0.026 to 0.038, the range over the four pins of run 35's top). Written so from run
35's partition, the views read -6.04 to -0.34 ps against flat timing, none below -10 ps and none above +1 ps.

Run 36 and the decap refill
---------------------------

Run 36 was ``make -j 2 signoff`` from a clean checkout of ``8f2214c`` with ``build/`` linked to an empty folder,
from 15:41. The partition came out with the same ``5_route.def`` as run 35 (md5), the new stage put its one
diode on ``net9144``, and the partition's sign-off passed with run 35's figures:

.. code-block:: text

   SIGNOFF PASS salmon_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The top stopped at 17:03 in its ECO stage:

.. code-block:: text

   Error: eco.tcl, 309 invalid command name "NULL"
       "$inst setOrient [$row getOrient]"  (procedure "place_decaps")

Run again by hand on run 36's ``10_final.odb`` with the error's trace, the stop came from the refill at the end
of ``legalize_among_decaps``: its ``dbInst_create`` returned NULL for a name already in the block. The refill
took the first round ``decap_refillN_`` whose decap 0 was missing, and a clearing beside the ECO's hold delay
cells (38 of them legalized more than 20 um away, so the clearing widened to 30 um) had taken out
``decap_refill1_0`` but not the rest of that round. A refill now takes the round after the highest one in the
block, and a failed creation stops with its own message (``flow/common/decap.tcl``, commit ``abc479a``). On run
36's ``10_final.odb`` the ECO stage then ran to its end (slow setup +0.277 ns, fast hold +0.062 ns, no closing
round needed). ``flow/common/decap.tcl`` is an input of the partition's placement, so the fix needed a new run
of both levels.

Run 37
------

``make -j 2 signoff`` from a clean checkout of ``abc479a`` with ``build/`` linked to an empty folder, from 17:20
to 20:03 on 2026-12-24 (2 h 44 min), beside the ECO stage run by hand on run 36's database and a strict antenna
check run by hand on a copy of its top GDS (no marker). It exited 0. The partition is the same as run 36's (``6_final.def`` md5 equal), with the one diode
of the new stage; the top's finished database equals the one from the ECO stage run by hand on run 36's
``10_final.odb`` with the fix.

.. code-block:: text

   SIGNOFF PASS salmon_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS salmon_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 35
     - run 37
   * - partition setup, hold
     - +0.448 ns, +0.099 ns
     - +0.448 ns, +0.099 ns
   * - partition power, IR drop
     - 34.44 mW, 0.100%
     - 34.44 mW, 0.100%
   * - top setup (slow), hold (fast)
     - +0.063 ns, +0.083 ns
     - +0.277 ns, +0.063 ns
   * - top power, IR drop
     - 159.83 mW, 0.162%
     - 160.52 mW, 0.135%
   * - top placed cells, cell area
     - 18,217, 308,054 um2
     - 18,271, 309,800 um2
   * - top DRC deck
     - 2,796 s
     - 2,879 s
   * - strict antenna check of the top's GDS
     - 10 markers
     - no marker (31 rules)
   * - ``view-hold`` at the partition pins
     - -10.29 to -4.60 ps, 7 below -10 ps
     - -5.91 to -0.34 ps, none below -10 ps
   * - ``view-hold`` at the top's outputs
     - -35.1 to -19.2 ps
     - -32.45 to -19.27 ps
   * - flat timing, slow setup and hold
     - +0.034 ns, +0.226 ns
     - +0.268 ns, +0.226 ns
   * - flat timing, fast setup and hold
     - +2.574 ns, +0.083 ns
     - +2.578 ns, +0.063 ns

Own checks in the same run, all passing: decap reports (partition 842.7 pF against 800 pF, top 3,576.3 pF
against 3,400 pF, no tile without decap), spare reports at both levels (farthest spare 169.9 um against 220 um
at the partition), trunk reports (231 and 303 trunk nets, no violation), keep-out and grid checks of the top's
database and GDS, scan shift through every chain (partition 701, 701, 701, 698; top 2804, 2804, 2804, 2792, 678,
678, 677, 91), the four-state reset check, flat timing with the SPEFs joined (out of the partitions: slow setup
+0.569 ns, fast hold +0.102 ns), ``view-hold`` at both levels, the strict antenna check of the top's whole GDS,
and every bad case, which failed as it must.

Not run on run 37's build: ``signoff run --release``. The committed ``runs/signoff.csv`` holds run 37's rows
(``--record``).
