Run 22: the three open items of run 21 traced on a rebuild of its commit
=======================================================================

``make -j 2 signoff`` ran from a clean clone of commit ``18f45bc`` (run 21's flow, records after it) with
``build/`` linked to an empty folder, from 14:51 on 2026-12-22. It was stopped during the top's sign-off, once
the top's GDS and sign-off's parasitics of both levels were written. The partition's sign-off had ended with the
same figures as run 21 (SIGNOFF PASS, setup +0.95361 ns, hold +0.077235 ns, 33.047 mW), so the build repeats
run 21. The traces below were read on this build with analysis sessions of their own (OpenROAD and OpenSTA),
not with make targets.

Clock-pin slew at the top
-------------------------

Timed with the flow's SPEF of ``11_final`` and the views of one corner a session:

::

   typ   u_reg_bridge.access_addr[6]$_DFFE_PP_/CLK   150.9 ps   net clknet_4_1_0_core_clk_regs, driver sg13g2_buf_16, 6 sinks
   typ   next worst clock pin                         52.2 ps
   slow  u_reg_bridge.access_addr[6]$_DFFE_PP_/CLK   197.5 ps

One pin of one leaf, at the end of a long wire; the ECO stage had split that leaf's sinks beyond 500 um
(``FLW-0087``), and this one lay within reach. The ECO stage timed only the slow and fast corners and had no
bar on clock-pin slew.

Strict antenna markers
----------------------

``scripts/antenna_strict.sh`` on the top's GDS gave run 21's 8 markers, and on the partition's own GDS the same
8: all lie in the cell ``salmon_part``, on two gate shapes at (896.78, 438.7) to (896.91, 441.3) um, so every copy
has them. The instance there is ``u_cand_list.u_macro`` (``RM_IHPSG13_1P_256x64_c2_bm_bist``), just above its
``A_BIST_MEN``, ``A_CLK`` and ``A_MEN`` pins (x 896.10, 897.12, 897.63 um). The gate's cumulative ratio is 63 through
Metal2, 103 through Metal3 and 236.7 through Metal4, against 200 (``Ant_b``), with 134 from Metal4 alone and
nothing from Metal5. The nets at those pins, as routed:

::

   A_CLK      clknet_leaf_118_core_clk_regs   Metal2 33.9 um, Metal3 78.7 um
   A_MEN      net10231 from wire10238, 400 um away   Metal2 22.0, Metal3 18.6, Metal4 255.8, Metal5 379.7 um
   A_ADDR[1]  net10234 from wire10241, 410 um away   Metal2 8.0, Metal3 0.7, Metal4 208.3, Metal5 479.0 um
   A_BIST_*   tie nets                         Metal2 only, 13 um

Only ``A_MEN``'s and ``A_ADDR[1]``'s nets reach Metal4, so the gate is on one of them, and its Metal5 counting
nothing means that the flow's diode on the net is reached through Metal5 only. The flow's own antenna check,
which reads the LEF's ``ANTENNAMAXAREACAR`` (up to 21 on Metal2 for these pins), passes both. 35 of the
partition's SRAM inputs are driven from beyond 150 um. The diode taken off the nets to the partitions' clock
pins was not the cause.

Flat timing at the fast corner
------------------------------

The worst hold path of ``make flat-timing`` at the fast corner, ``u_part2/u_cand_drain.cand_data[52]`` into
``u_packer.g_queue[2].u_queue.entry_q[116]``, -0.026 ns, shows the partition's output buffer ``output10151``
(``sg13g2_buf_1``) driving 0.004 pF. The top's part of that net is 0.057 pF (its SPEF), which the buffer never
saw: read with ``read_spef -path`` under each copy, the partition's SPEF gives the driver its own part of the
net only, and the top's part of the net loads nothing. The same path through the top's view (sign-off's
parasitics, fast view) has +0.111 ns. The flat timing check itself was wrong at every partition output: too
early for hold, too fast for setup.

``scripts/flat_spef.py`` now writes one SPEF of the whole, with each net across a partition's edge joined at the
partition pin, and ``scripts/flat_timing.tcl`` reads it and checks that each of the 936 joined nets carries at
least the top's part of its wire. On this build:

::

   SPEF JOINED 4 copies, 936 nets joined at partition pins, 36 top nets end at a pin that the partition does not read, 64 partition ports open
   boundary: 936 nets at partition pins carry the top's part of their wire
   FLAT fast setup 2.426 hold 0.077, into partitions setup 3.340 hold 0.164, out of partitions setup 3.430 hold 0.105
   FLAT slow setup 0.058 hold 0.133, into partitions setup 0.965 hold 0.334, out of partitions setup 0.653 hold 0.650

Read apart (``FLAT_READ_APART=1``, the new bad case) the check stops: 931 of 936 joined nets carry less wire than
the top's part. The setup slack out of the partitions at the slow corner is 0.653 ns, where the check read
1.437 ns in runs 17 and 18 with the top's part missing.

The partition's view against its own paths
-------------------------------------------

``write_timing_model`` writes each output's latest path from ``core_clk`` and the top uses it for the earliest
too. At the fast corner, without derates, on this build's partition (sign-off's parasitics, the view's SDC):
``wf_rd_data[49]`` latest 1.430 ns, earliest 1.372 ns, 57 ps apart, the widest of 149 outputs; the view gives
1.434 ns at 23 fF. The top's hold margin of 0.1 ns covers it, and the joined flat timing is its check.

Trials on copies of this build
------------------------------

* P3: the partition from its tree stage with a diode beside its ``core_clk`` port buffer (8 threads): routed and
  finished with no antenna violation in the flow's check. Superseded by P4.
* P4: the same with a diode also just outside the halo at each SRAM's ``A_CLK`` pin (commit ``86a1d47``): the
  strict check of its GDS still found the same 8 markers, with the same ratios. The diodes were taken out again
  and the partition's ECO stage buffers each SRAM input driven from beyond 150 um beside its pin instead
  (commit ``982d332``), as the top's ECO stage already did.
* E4: the top's ECO stage on this build's ``10_final`` with the clock-pin slew bar and a hold margin of 0.25 ns
  on paths through partition outputs (6 threads). The bar found the one pin (``FLW-0093``: a ``sg13g2_buf_8`` at
  its place), the margin put 429 delay cells in, and the stage ended with no router violation and, in its own
  timing, no clock pin over 160 ps at the slow corner, slow setup +0.065 ns, fast hold +0.095 ns. The margin was
  dropped from the flow once the flat timing check was found wrong; the bar was kept.
