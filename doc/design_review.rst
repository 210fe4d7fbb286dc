Design review
=============

The architecture was reviewed before design work by readers who had only the requirements and the plan. Each finding below is a failing case worked through the plan, with the fix that the specification now carries and the test or run that covers it. Findings 13 to 18 came from a second reading of the plan, after the first full layout pass, and each was run as a directed test on the design as it then stood. Findings 19 to 21 came from reading release 1.4 as a block handed over for tape-out, and each is covered by a check of the release 1.5 layout. Test names are bench runs (``salmon_part_tb`` and ``salmon_top_tb``, selected by ``+test=``) or flow checks.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - no.
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - Detection latency counted from a late sample. With ``DL_DEPTH`` = 32 and code (0, 4, 8, 12), a run ending at lag 203 is completed by sample 215. Evaluating every lag at sample ``L + 30`` writes its entry 19 to 20 cycles after that sample, against the limit of 11.
     - Lag ``L`` is evaluated when sample ``L + f3`` is written. The delay line is circular and each tap selects position ``(L + fk) mod DL_DEPTH``, so all eight selectors stay full selectors. Nominal write at edge 9, at most 11.
     - partition ``latency`` run with ``f3`` = 3 and ``f3`` = ``DL_DEPTH`` - 2, figure ``bench_detect_latency_cycles``
   * - 2
     - serious
     - Far-end lags lost or misfiled. A 512-cycle window swaps at cycle 523 while lag 1,000 is written at 525, into the next shot's bank. With the datapath gated at cycle 512, lags above about 993 are never evaluated.
     - Window of 512 + (``DL_DEPTH`` - 2)/2 cycles, a run open at lag 1,023 is ended one cycle after the last pair, swap 12 cycles after the close, next window only after the swap.
     - top ``echoes`` run with echoes at lags 1,020 to 1,023 in two consecutive shots; partition ``echoes`` run
   * - 3
     - serious
     - Clock gate freezes the pipeline tail. Gated at the window close, lags 1,004 to 1,023 stay in the stage registers, are written into the next shot's bank with old lag numbers, and the held peak merges into the new shot's lag 0.
     - The datapath clock stays on until the last entry of the window is written. Merge state and queues are cleared when a window opens, and channel enables are sampled only then.
     - the runs of finding 2, and a channel disabled mid-window (partition ``config`` run, top ``echoes`` run)
   * - 4
     - serious
     - Single-port report buffer halves the drain. Every report costs a write and a read, so at most 0.5 reports per cycle, and a full drain of 520 reports needs 1,040 cycles against a period near 540.
     - A two-entry output stage passes reports past the buffer while it is empty. The buffer is written only while the output is stalled, and while it holds data the packer waits and the buffer is read at one word per cycle.
     - top ``workload`` run at the shortest period with full lists; top ``report`` run with ``rpt_ready`` held low (overrun flag)
   * - 5
     - serious
     - Candidate reads starved by writes. Reading the partitions in turn while partition 0 writes 128 new entries adds 128 cycles, and in the worst alignment the drain reaches about 1,025 cycles.
     - All four lists are drained at once into small queues and the packer takes from any that is ready. Report order across partitions is free. The drain bound is 660 cycles.
     - top ``workload`` run with full lists in consecutive shots at the shortest period
   * - 6
     - serious
     - Three-lag run end merges separate echoes. Echoes qualifying at lags 299 to 301 and 304 to 306 become one candidate, so two targets 3.2 m apart are reported as one.
     - A run ends at its first non-qualifying lag. Each channel has a two-entry queue, the channels take turns on the write port, and an entry that cannot be written by edge 11 is dropped and counted.
     - partition ``echoes`` run (two echoes one lag apart) and ``drops`` run (alternating qualify and fail on both channels)
   * - 7
     - serious
     - Top SRAMs not reached by the top grid. Their supply pins are vertical Metal4 bars, TopMetal1 is vertical and never crosses them, and the Metal1 rails stop at the halo.
     - Metal5 macro grid over the report buffer and the code table, with a stripe over each ``VDD!`` band and each ``VDDARRAY!`` band, joined to TopMetal1.
     - ``check_power_grid`` in the top's grid stage; signoff ``grid``, ``macros`` and ``ir`` at the top
   * - 8
     - serious
     - Register bridge acts during reset. With ``reg_rst_n`` held low, a ``reg_req`` from the pin reaches the core and executes, then acknowledges on release. A done caught just before a core reset gives ``reg_ack`` for 20 ns with reset data.
     - The front end accepts ``reg_req`` only out of its reset, through a flop that the register-port reset clears. A done level caught before a core reset now completes a valid acknowledge with held read data (findings 13 to 17 replace the earlier clearing of ``reg_ack`` by the core reset).
     - top ``reset`` run: each reset alone in mid-access and an access in the first cycle after each reset ends
   * - 9
     - serious
     - Next shot overwrites a window in progress. With a period of 521 cycles and a window delay of 20, lags 972 to 1,023 of shot ``n`` are scored with shot ``n+1``'s offsets.
     - Offsets and settings are sampled at the window opening. The next window opens only after the swap. A period below the larger of the window and drain bounds is raised to the bound and flagged.
     - top ``timing`` run with a period programmed below the bound
   * - 10
     - serious
     - Configuration written mid-window breaks the look-ahead loop. ``k`` changed from 3 to 8 on a flat input of 200 gives ``b`` = 245.3, and from 1 to 8 gives 348, which wraps to 92 and makes every lag qualify.
     - ``k``, threshold, ratio and enables are sampled at the window opening, ``k`` travels with ``F`` through the look-ahead stages, and the state saturates to the sample range.
     - partition ``config`` run writing ``k``, threshold and ratio mid-window
   * - 11
     - minor
     - Look-ahead baseline differs from the one-sample filter, so a model written from the one-sample form fails on truncation.
     - The specification defines the two-sample form with its fraction width and truncation points, and the model computes exactly that.
     - partition ``config`` run against the model for ``k`` = 1 to 8
   * - 12
     - minor
     - Partition outline over its utilization. 279,542 um2 of SRAM and 230,000 um2 of cells over 1,200 by 800 um give 53.1%.
     - The outline is computed from the first synthesis at 52%, near 3:2.
     - floorplan check in CI (utilization, outline ratio)
   * - 13
     - serious
     - Acknowledge of an old access taken for a new one. In the plan, a register-port reset during a slow access clears the request flop while done is still low, so the next request can pass at once and be acknowledged by the old access's done, losing a write or returning old read data. In this design no access stays in the core longer than the front end takes to restart, so the run passed before the change too and cannot provoke the case.
     - A register-port reset no longer clears the request to the core or the done synchronizer. The old handshake finishes with its acknowledge discarded, and a new request is accepted only when the request and the synchronized done are both low.
     - top ``reg_reset_slow_access`` run (21 reset points across a ``WAVE`` read, each followed by a write and a read)
   * - 14
     - serious
     - Register-port reset mixes old and cleared command bits. The core sampled ``reg_addr``, ``reg_we`` and ``reg_wdata`` from the pins after the synchronized request, while a requester in the same reset domain cleared them asynchronously.
     - The command is loaded into ``reg_clk`` holding registers, which no reset clears, at the edge that raises the request. They reload only after the previous handshake has finished, and the core samples them instead of the pins.
     - top ``reg_reset_cleared_bus`` run
   * - 15
     - serious
     - Baseline fed by invalid samples. The plan defined only the corrected value for a cycle without ``adc_valid``, so a tracker that kept updating between windows would fall towards 0 over a gap and raise every following sample by the old baseline.
     - The specification states that a pair sampled with ``adc_valid`` low leaves the state and the look-ahead term unchanged, inside windows and between them. The RTL and the model already held the state, and the run passed before any change. A copy of the RTL whose tracker updates on invalid pairs fails it.
     - partition ``baseline_hold`` run (100-cycle gaps at ``k`` = 4, 1 and 8 between windows)
   * - 16
     - serious
     - Core reset repeats an acknowledged write. With ``reg_req`` still high after ``reg_ack``, a core reset cleared done and ``reg_ack`` but not the request, so the core performed the write again after the reset. A repeated ``run`` restarted the shots.
     - The request to the core falls as soon as the synchronized done is seen, and ``reg_ack`` then stays high until ``reg_req`` falls. No request passes while ``reg_ack`` is high, and the core reset does not reach the front end.
     - top ``core_reset_held_request`` run
   * - 17
     - serious
     - Asynchronous change of ``reg_ack``. The core reset's copy in the ``reg_clk`` domain cleared ``reg_ack`` between ``reg_clk`` edges while the requester, not in reset, was sampling it.
     - ``reg_ack`` and the done synchronizer are cleared only by the register-port reset, or by both resets together. The core's read-data register has no reset, so an acknowledge already in flight carries the data that was read.
     - top ``core_reset_acknowledge`` run, which checks that ``reg_ack`` changes only just after a ``reg_clk`` edge
   * - 18
     - serious
     - Lowered window delay brings two swaps too close. Delay and period were already taken at each shot start, but a shot at the shortest period followed by one with a lower delay swapped 536 cycles after the previous swap, under the 660-cycle drain bound. A full drain of 520 words still fitted with ``rpt_ready`` high, so no report was lost in the run, and only its spacing checks failed.
     - A shot start is held back until its window opens at least 660 cycles after the previous window, so the swaps stay one drain bound apart whatever the delays.
     - top ``window_delay_change`` run
   * - 19
     - moderate
     - No decoupling capacitance. Both levels filled their rows with plain filler after detailed routing, on the grounds that the kit's decap cells break M1.b beside routing, which no run had shown. A cell placed after routing lands its Metal1 where the router drew wires over an empty gap, while a cell placed before detailed routing is an obstruction that the router sees. Each partition drew 33.06 mW at 118 MHz with no decoupling but that of its idle cells.
     - Decap cells are placed at both levels before detailed routing, with room kept for later insertions, and FIRM, and the top's ECO stage takes out only the plain filler (specification, section Power and decoupling).
     - ``make part-decap``, ``make top-decap`` and their bad cases; both reports fail in run 31 on tiles beside macros that hold no decap (open)
   * - 20
     - moderate
     - No spare cells. A functional fix found after tape-out can be made in metal only if spare gates and flip-flops already lie in the base layers near the logic that the fix touches. Neither level had any.
     - Clusters of spare cells on a regular pitch at both levels, inputs tied, flip-flops on the clock tree, left out of the chain checks only when named and tied as spares (specification, section Spare cells; integration notes, section Spare cells).
     - ``make part-spares``, ``make top-spares`` (both pass in run 31), ``make spares-test``, and the chain checks' spare bad cases in CI
   * - 21
     - moderate
     - Optimistic hold through the views. Each output arc of both levels' Liberty views was the output's latest path from ``core_clk``, and the timer used it for the earliest too. At the fast corner the partition's earliest path to an output is up to 57 ps shorter (run 22, ``wf_rd_data[49]``), so hold read through the views was up to that much better than the layout's.
     - Each view has a second library per corner with the earliest arcs, read as the corner's minimum (integration notes, section Views). On run 28's build the earliest and latest paths to an output differ by at most 0.4 ps, so the earliest models chiefly guard later layouts.
     - ``make view-hold`` and ``make view-hold-test`` (passed on run 28's build; not reached in run 31)
