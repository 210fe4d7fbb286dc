Runs 29 to 31: decaps, spare cells and earliest models
=====================================================

Runs 29 to 31 are the first clean ``make -j 2 signoff`` runs with decap cells placed before detailed routing,
spare-cell clusters at both levels and earliest models beside the timing views. None was signed off.

Run 29 (``11db85c``, from 07:38) stopped in the partition's last repair stage::

   [INFO FLW-0121] 139 decap cells taken out beside new and resized cells
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  hold11239

One hold cell of a stacked bank found no room after its own rows were cleared. Fix (``9ee5673``):
``legalize_among_decaps`` takes out the decaps around each cell that fails over a wider area and legalizes
again. Run again on run 29's database, the stage cleared 7 more decaps and passed (extracted slow setup
+0.775 ns, fast hold +0.100 ns). Run 29's top, continued on its build, then failed the tree stage's padding
check (``DPL-0011 Padding check failed (403)``, 397 spares and ties), because the spares were fixed at
placement and abut, while the tree stage gives every cell a free site on either side. Fix (``80b9bac``): the
top's spares are fixed after that stage's first legalization. Run 30 (``9ee5673``) was stopped for it.

Run 31 (``80b9bac``, 08:37:01 to 11:36:29, exit 2)::

   SIGNOFF FAIL salmon_part: 26 passed; failed: antenna, electrical
     adc_data[16] on Metal3 at hold11287/A (ratio 225.33, at most 200.00)
     slew/func/slow: 7 pins over; worst u_wave_capture.g_slot[2].sample_q[2]$_DFF_P_/SCD 1.096 ns (at most 1)
   SIGNOFF FAIL salmon_top: 26 passed; failed: slack, electrical, levels
     setup/func/slow: -3.8135 ns, u_part2/cand_valid to u_packer.g_queue[2].u_queue.entry_q[59]$_DFFE_PP_/D
     slew/func/slow: 25 pins over; worst eco_closing_2_111645/A 5.358 ns
     capacitance/func/slow: 3 pins over; worst _15150_/Y 416.3 fF (at most 300)
   closing round 0: 12 pins over a limit ... round 1: 19 ... round 2: 23
   salmon_part: 3063 sg13g2_decap_4, 16204 sg13g2_decap_8, 851.3 pF against a bar of 800.0 pF
   salmon_top: 1073 sg13g2_decap_4, 74133 sg13g2_decap_8, 3584.1 pF against a bar of 3400.0 pF
   decap report: FAIL at both levels, tiles beside macros with switched charge and no decap
   SPARE PASS at both levels (partition farthest 170.1 um, bound 220; top strip 364.4 um, bound 420)
   ANTENNA FAIL 11_final.gds: 52 markers
   SCAN PASS at both levels, spares left out

The top's ECO closing rounds add more pins over a limit in each round. On the failing path ``_15150_``
(``sg13g2_a21oi_1``) drives 0.42 pF at 5.33 ns of slew into a chain of closing-round buffers, which suggests that
the buffers were legalized far from their driver among the decaps; this was read from the path, not proved.
``make spares-test`` failed in run 31 because its case script could not take out dont_touch spares; the script
now clears the marks first and, on run 31's partition, fails as it must on each of its three faults. Not run
after run 31: ``make view-hold`` (stopped by the failed flat timing), ``signoff run --release``, and a clean
run of the fixes. Open: room for the top's ECO buffers beside their drivers, decaps in the tiles beside macros,
the partition's antenna and slew at the hold cells of the delay-line band.
