Runs 34 and 35: the reset paths into the partitions traced, and release 1.5 signed off
=====================================================================================

Run 33's top missed setup on the four paths from the core reset synchronizer to the partitions' ``core_rst_n``
pins. This record traces that miss to the partition's timing view, gives run 34, which removed it, and run 35,
which also mended the top's decap report and is release 1.5's layout.

The reset paths into the partitions
-----------------------------------

Timed alone on run 33's partition (final database, sign-off's slow extraction, ``constraints/salmon_part.sdc``),
no path runs from ``core_rst_n`` to a clock gate's enable in functional mode: the case analysis of ``test_mode``
at 0 blocks it. Without the case analysis (the constraints' ``flow`` mode, which the views were written in),
the path of run 33's record appears: ``core_rst_n``, five ``sg13g2_buf_1`` fan-out buffers, ``nand2b``,
``nand3`` and four wire buffers to ``u_channel1.u_clock_gate.u_cell/GATE``, slack +1.220 ns at the partition.
It is the channel's ``gate_reset = test_mode ? ~rst_n : ~release_q`` (``rtl/salmon_channel.sv``): only in test
mode does the port reset reach the enable. A Liberty view has one set of arcs for both of the top's modes, and
the top's functional mode holds ``test_mode`` at 0 at its own port, which the view's arcs cannot see; its shift
mode holds ``core_rst_n`` at 1. So no mode of the top times the arc, and flat timing of run 33, which reads the
partitions' netlists under the top's case analysis, read +0.971 ns into the partitions where the view read
-0.383 ns: this is the difference run 33 left untraced.

The partition's views are now written with ``test_mode`` held at 0 (``flow/salmon_top/views.sdc``, appended to
the views' constraints by ``flow/salmon_top.mk``; commit ``a5f8845``). Written so from run 33's partition, the
slow view's ``core_rst_n`` setup arc fell from 3.613 ns (rise) and 3.316 ns (fall) to 1.807 ns (rise, the
recovery of the partition's registers), its hold arc lost its fall value, and ``test_mode`` lost its arcs;
``diff`` of the two views shows nothing else.

The top's decap tiles
---------------------

Run 33's six tiles without decap (x05, x06, x21, x22, x53 and x54 of row 12, across the partitions' north edges)
held no decap at any stage from placement on. ``seed_decaps`` put no seed there, because the seed sites were
taken by cells at the scan stage's rough places, which the placer then moves. Only fixed cells now stand in a
seed's way (commit ``53b4116``); on run 33's scan database this gives 151 seeds instead of 141, these six tiles
among them.

Run 34
------

``make -j 2 signoff`` at ``a5f8845`` in a copy of run 33's build folder, from 09:39 to 11:41. The content stamps
wrote the views again and rebuilt the top from its floorplan; the partition stayed as built and passed its
sign-off again with the same figures. The top's sign-off:

.. code-block:: text

   SIGNOFF FAIL salmon_top (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, faults, record
   fail pending/*: nothing fails under the pending row salmon_top:slack: remove the row

Every timing item passed (setup +0.205 ns at the slow corner, from ``u_code_table.u_macro/A_DOUT[22]``; the
synchronizer's recovery paths +1.747 ns). The pending row was removed (``e3684d7``). Own checks: the
top's decap report failed on the same six tiles, and the strict antenna check on the same 10 markers.

Run 35
------

``make -j 2 signoff`` at ``53b4116`` in a copy of run 34's build folder, from 10:36 to 13:11, with
``signoff/pending`` emptied in its checkout before the top's sign-off started. ``flow/common/decap.tcl`` is an
input of the partition's placement stage too, so the partition was laid out again from placement, to the same
``6_final.def`` and ``6_final.v`` (md5 equal to runs 33 and 34), and the top from its floorplan.

.. code-block:: text

   SIGNOFF PASS salmon_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS salmon_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Top: setup +0.063 ns at the slow corner (``u_core_reset_sync.stage2_q`` to ``u_part2/core_rst_n``, the recovery
arc of the view), hold +0.083 ns at the fast corner, DRC 2,796 s clean, 18,217 placed cells, 308,054 um2 of
cells, 159.83 mW, IR drop 0.162%.

``signoff run --release`` on run 35's build, from this repository: the partition's from ``e3684d7``, ``SIGNOFF PASS salmon_part: 30 passed``; the top's first run failed only on ``record``
(the committed rows were still run 28's), and after the rows of run 35 were committed (``b2b4b93``),
``SIGNOFF PASS salmon_top: 31 passed``, with the lock compared.

Own checks in run 35's ``make signoff``, which exited 2:

- decap reports pass: partition 842.7 pF, top 3,579.0 pF against 3,400 pF with no tile left without decap;
- spare reports, trunk reports (231 and 269 trunk nets, no violation), keep-out, scan shift through every chain,
  and every bad case pass as they must;
- flat timing with the SPEFs joined: slow setup +0.034 ns (into the partitions), hold +0.226 ns; fast setup
  +2.574 ns, hold +0.083 ns;
- ``view-hold`` passes at the top's output ports (-35.1 to -19.2 ps) and fails at the partition pins: 7 of
  1,089 endpoints read more than 10 ps below flat timing, worst -10.29 ps at ``u_reg_bridge.read_data_q[22]``;
  not traced;
- the strict antenna check of the top's GDS fails with 10 markers (Ant.b, Metal3 to TopMetal2), at the two gates
  of ``output9149`` in the partition, the output buffer of ``wf_rd_data[11]``. Its input net ``net9144`` runs from
  ``u_wave_capture.rd_data[11]`` about 180 um away and joins its driver only above Metal3, with no diode. The
  partition's GDS alone gives the same 10 markers (``scripts/antenna_strict.sh`` on ``6_final.gds``, 6 min).
  OpenROAD's ``check_antennas -net net9144`` passes the net, counting the driver's diffusion on every layer.
  Not mended: it needs a diode or a buffer at that pin in the partition and a new top.

The layout picture ``runs/salmon_top_route.png`` is run 35's routed top (``scripts/picture.sh``); the partition's
picture is unchanged, its layout being the same.
