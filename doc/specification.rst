Salmon-EDU specification
========================

Salmon-EDU is the multi-pulse echo detector of an automotive APD lidar receiver. It serves eight APD channels, each delivering two 8-bit samples per ``core_clk`` cycle. Each laser shot fires four pulses at offsets taken from a per-shot code. The block correlates every channel's sample stream against the shot's offsets at two lags per channel per cycle. A lag whose score reaches the threshold and whose four amplitudes pass a consistency vote qualifies, a run of adjacent qualifying lags is merged into one peak, and each peak is written to a candidate list. After each window the lists are drained, packed into 64-bit reports and sent to the SoC fabric. A pulse from another vehicle's lidar lines up with only one offset, so the vote rejects it.

The block is built in IHP SG13G2 as four identical hardened partitions (``salmon_part``, two channels each) and a top level (``salmon_top``), and is closed at 118 MHz under AEC-Q100 Grade 1 constraints. Ports, registers and report formats are given in the interface document. The look-ahead form of the baseline filter follows Recursive Filtering on SIMD Architectures, sections 4.2 and 4.3.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``DL_DEPTH``
     - 24 (24 to 48, even)
     - delay-line depth in samples, in ``salmon_pkg``
   * - ``W``
     - 512 + (``DL_DEPTH`` - 2)/2 = 523
     - window length in cycles
   * - lags
     - 0 to 1,023
     - time of flight ``2D + L`` samples
   * - ``P_MIN``
     - max(``D`` + ``W`` + 13, 660)
     - shortest accepted shot period in cycles

Normal operation
----------------

Software writes the code table, the channel enables and the detection settings, then sets ``CTRL.run``. The shot sequencer starts a shot every ``P`` cycles. The burst timing generator reads the shot's code entry, strobes ``fire_shot_start`` and fires the four pulses on ``fire_strobe``. After the window delay ``D`` the detection window opens in all four partitions, which sample their configuration and the shot's offsets at that edge. For ``W`` cycles every enabled channel evaluates two lags per cycle. Twelve cycles after the window closes the sequencer swaps the candidate-list banks, and the report packer drains the bank just filled while the next shot writes the other.

Code entries
------------

A code entry holds four offsets ``f0`` to ``f3`` in samples from the shot start. An entry is legal when ``f0 < f1 < f2 < f3 <= DL_DEPTH - 2``. The entry index is 0 for the first shot after ``run`` is set, and advances by one for each shot, wrapping after ``CODE_LEN``, and an index at or above ``CODE_LEN`` is followed by 0. A shot with an illegal entry strobes ``fire_shot_start`` but fires no pulse, its window opens with ``shot_code_ok`` low so that no lag qualifies, its headers carry the code-error flag, ``CODE_ERRORS`` counts it and ``STATUS.code_error`` is set.

Baseline tracker
----------------

Each channel tracks its baseline with the first-order filter ``b(n) = b(n-1) + a (x(n) - b(n-1))``, ``a = 2^-k``. Two samples arrive per cycle, so the loop is written for a pair of samples by look-ahead:

``b(n+1) = (1 - a)^2 b(n-1) + F(n)``, where ``F(n) = a x(n) - a^2 x(n) + a x(n+1)``.

With ``(1 - a)^2 = 1 - 2a + a^2`` the loop is ``b - (b >> (k-1)) + (b >> 2k) + F``, so it holds two shift selections, a 4:2 compressor and one carry-propagate adder. ``F`` is computed one stage ahead of the loop, and ``k`` travels with ``F``.

The arithmetic is exact in this form, and a reference model must compute exactly this:

- ``b`` is unsigned with 8 integer and 16 fraction bits (24 bits, value ``B / 2^16``).
- ``F = (x0 << (16-k)) - (x0 << (16-2k)) + (x1 << (16-k))`` in the same units, exact, where ``x0`` is the earlier sample of the pair.
- ``B' = B - (B >> (k-1)) + (B >> (2k)) + F``, with the shifts truncating, computed with enough bits that nothing wraps.
- ``B'`` saturates to 0 and to ``2^24 - 1``. For every state and pair the sum lies between 0 and ``2^24 - 512`` (``B - (B >> (k-1))`` is never negative, and the largest sum comes with ``k`` = 8, a full state and two samples of 255), so the saturation never acts and the RTL carries no logic for it.

Pair ``i`` is the pair sampled at edge ``i`` by the partition's input register. ``B_i`` is the state after pair ``i``: ``B_i = B'(B_{i-1}, pair i, k_i)`` when the channel's sampled enable is 1 and ``adc_valid`` was high with pair ``i``, and ``B_i = B_{i-1}`` otherwise. ``k_i`` is the ``k`` sampled at the latest ``shot_open`` at or before edge ``i``, and the enable is sampled the same way. The sampled settings reset to the reset values of the corresponding registers (channels disabled, ``k`` = 4), and the state resets to 0. The tracker runs whenever its channel is enabled, inside windows and between them, and a pair sampled with ``adc_valid`` low leaves its state and its look-ahead term unchanged wherever it falls.

Baseline-corrected samples
--------------------------

Both samples of pair ``i`` are corrected with the baseline after pair ``i - 2``: ``y = max(0, x - floor(B_{i-2} / 2^16))``. Inside a window, a pair sampled with ``adc_valid`` low enters the delay line as two zero samples, and the window's gap flag is set. Window sample ``s`` is the corrected sample ``s mod 2`` of the window's pair ``floor(s/2)``.

Lags and the delay line
-----------------------

The delay line of each channel is a circular buffer of ``DL_DEPTH`` corrected samples. Window sample ``s`` is written at position ``s mod DL_DEPTH``, two samples per cycle. Lag ``L`` uses amplitudes ``ak`` = window sample ``L + fk`` for ``k`` = 0 to 3, and is evaluated in the cycle in which sample ``L + f3``, the last one it needs, is written. In the window's cycle ``t`` (pair ``t``) the two evaluated lags are ``L = 2t - f3`` (slot 0) and ``L + 1`` (slot 1). Each tap selects position ``(L + fk) mod DL_DEPTH``, so every tap moves over the whole line and every entry fans out to all eight selectors of its channel. Lags below 0 and above 1,023 are not evaluated: they count as not qualifying. The last window pair, ``t = W - 1``, holds samples ``2W - 2`` and ``2W - 1`` (1,044 and 1,045), the last that lag 1,023 can need.

Score and vote
--------------

For each evaluated lag:

- ``score = a0 + a1 + a2 + a3`` (10 bits).
- ``dk = |4 ak - score|`` for each ``k``.
- amplitude ``k`` passes when ``256 dk <= r score``, where ``r`` is the sampled ``cfg_ratio`` (``RATIO``). The vote mask holds the four pass bits.
- the lag qualifies when the channel is enabled, the code entry is legal, the lag is in range, ``score >= threshold`` and at least three amplitudes pass.

Peak merge
----------

A run is a sequence of adjacent qualifying lags. Its peak is the lag of the highest score in the run, the earliest on a tie. The peak is emitted at the first non-qualifying lag after the run. The merge register holds the best lag of the open run. Each cycle the pair's two lags are taken in order, slot 0 then slot 1, so at most one run ends per cycle. With ``pb`` the better qualifying lag of the pair (slot 0 on a tie) and ``held`` the held peak:

.. list-table::
   :header-rows: 1

   * - held
     - slot 0
     - slot 1
     - emitted
     - held next
   * - open
     - qualifies
     - qualifies
     - none
     - ``pb`` if its score exceeds ``held``'s, else ``held``
   * - open
     - qualifies
     - fails
     - ``pb`` if its score exceeds ``held``'s, else ``held``
     - none
   * - open
     - fails
     - qualifies
     - ``held``
     - slot 1
   * - open
     - fails
     - fails
     - ``held``
     - none
   * - none
     - qualifies
     - qualifies
     - none
     - ``pb``
   * - none
     - qualifies
     - fails
     - slot 0
     - none
   * - none
     - fails
     - qualifies
     - none
     - slot 1
   * - none
     - fails
     - fails
     - none
     - none

The merge register is cleared when a window opens. The pipeline runs on after the last window pair with every lag failing, so a run still open at lag 1,023 is emitted one cycle later.

Partition pipeline
------------------

Edge 0 is the edge at which the partition's input register samples a pair.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - input register (``adc_data``, ``adc_valid``, ``shot_open``)
   * - 1
     - baseline subtraction with ``B_{i-2}``, clipped at zero; ``F`` of pair ``i``
   * - 2
     - delay-line write; baseline loop update to ``B_i``
   * - 3
     - tap selection, eight registered taps per channel
   * - 4
     - score sum
   * - 5
     - vote terms ``|4 ak - score|`` and ``r score``
   * - 6
     - vote count, threshold compare, qualify flags, better lag of the pair
   * - 7
     - peak merge and entry (one-cycle loop over the held peak)
   * - 8
     - per-channel queue
   * - 9
     - candidate-list write, later only while the other channel holds the port

The completing sample of a peak is sample ``L + f3`` of its first non-qualifying lag ``L``. The detection latency runs from the edge that samples that sample's pair to the edge that writes the entry, and is 9 cycles, 11 at most. ``cand_count`` of the channel increments at that write edge, which makes the latency visible at the partition's ports.

Candidate queues and the list
-----------------------------

The candidate list is one 256x64 single-port memory with two banks. Word address bits are ``{bank, local channel, index[5:0]}``, so each channel has 64 entries per window. Each channel has a two-entry queue between the merge register and the write port. At every edge, in this order:

1. If both queues hold an entry, the channel that did not take the previous turn writes its oldest entry. If one queue holds an entry, that channel writes. The turn pointer starts at channel 0 when a window opens, so channel 0 takes the first turn that both queues contest.
2. A written entry of a channel that already holds 64 entries in this window is discarded and counted as dropped instead. The turn is taken all the same.
3. An entry that joined its queue at edge ``j`` may be written at edge ``j + 1``, ``j + 2`` or ``j + 3``. If it is not written at edge ``j + 3`` it is discarded there and counted as dropped, so that no entry is written later than edge 11.
4. The entry emitted by the merge register joins its channel's queue. If two entries remain there, it is discarded and counted as dropped.

The queues, counts and drop counters are cleared when a window opens. Candidate writes have priority over drain reads.

Drain
-----

``shot_swap`` toggles the write bank and starts the drain of the bank just filled, with the counts, drop counters, gap flag and overrun flag of the window latched. The change-over happens at the edge after the one that samples ``shot_swap``, so a word accepted at that edge still belongs to the previous drain. The drain sends the header of local channel 0, its entries in index order, the header of local channel 1 and its entries, on the ``cand_`` valid/ready stream. Reads use the cycles without a candidate write. If a drain still has words to send at the next ``shot_swap``, they are discarded and the new drain's headers carry the overrun flag.

Waveform capture
----------------

Each channel's waveform buffer (256x64) holds two windows of raw samples 0 to 1,023 (window pairs 0 to 511), eight samples per word, one word written every four cycles. A pair sampled with ``adc_valid`` low is stored as two zero samples. At each window opening the capture window and the readable window change places, unless the sampled ``cfg_wf_hold`` is 1. The readable window is therefore the last window completed before the latest opening, and while the hold is set it stays unchanged and each new window overwrites the other. Register reads of ``WAVE`` reach it through ``wf_rd_req``, which waits for a cycle without a capture write. The buffer is not cleared by reset. After a core reset, ``WAVE`` reads are undefined until a window captured after the reset has become readable.

Shot sequencer and burst timing
-------------------------------

The sequencer counts the shot period ``P = max(SHOT_PERIOD, P_MIN)``. ``STATUS.period_raised`` is high while ``SHOT_PERIOD < P_MIN``. For a shot starting in cycle ``n`` (``fire_shot_start`` high):

- pulse ``k`` fires in cycle ``n + floor(fk/2)`` on ``fire_strobe[fk mod 2]``;
- the window's pair 0 is the ``adc_data`` of cycle ``n + D``;
- the swap is sampled by the partitions 12 edges after the last window pair;
- the next shot starts in cycle ``n + P``, or later where needed so that its window opens at least 660 cycles after this shot's window (``n' + D' >= n + D + 660``, where ``n'`` and ``D'`` are the next shot's start and delay).

``D`` and ``P`` are taken from ``WINDOW_DELAY`` and ``SHOT_PERIOD`` at each shot start, and a write that lands at least two cycles before a start applies to that shot. A write during a shot changes only later shots. The 660-cycle spacing holds the swaps apart by the drain bound when the delay is lowered between shots, which ``P_MIN`` alone cannot do because it bounds the period, not the spacing of the windows.

The burst generator reads each shot's code entry before the shot starts, with priority over register accesses to the table. The index of shot s + 1 is taken from ``CODE_LEN``, and its entry read from the table, in the two cycles before ``fire_shot_start`` of shot s, so a later write to ``CODE_LEN`` or to that entry applies from shot s + 2. The first shot after ``run`` is set reads entry 0 before it starts. ``SHOT_COUNT`` holds the number of the next shot and starts at 0. A shot's number is carried in its headers.

Report packer
-------------

The packer takes the four partitions' drain streams at once, each into a four-entry queue, and takes words from the non-empty queues in turn. It fills in the partition number, and in headers the shot number, code-error flag and, from the partition, the overrun flag. The shot number and code-error flag change over at the same edge as the partitions' drains, so every header of a drain carries its own shot's values. Reports leave through a two-entry output stage. While ``rpt_ready`` is low and the output stage is full, further reports go to the 256x64 report buffer, which is a FIFO. While the buffer holds reports the packer waits, and the output stage is refilled from the buffer at one word per cycle. Reports are never reordered within a partition, and none is lost while ``rpt_ready`` stays high and the period is at least ``P_MIN``. If ``rpt_ready`` stays low long enough for the buffer to fill, the drains stall and the next swap cuts them short, which sets ``STATUS.overrun``. The top follows each partition's drain by the counts in its headers and sets ``STATUS.overrun`` once, at the change-over of a swap that finds a drain unfinished, whatever the fabric does afterwards.

Resets
------

Each reset is asserted asynchronously and released through its own synchronizer in each clock domain. A reset takes effect on assertion and needs no minimum width beyond the cells' own pulse-width limit. In ``test_mode`` the synchronizers are bypassed so that resets are held inactive from the ports.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it leaves
   * - ``core_rst_n`` alone
     - detection pipelines, baseline state, queues, counts, sequencer (shots stop until ``run`` is set again), packer and its queues, configuration registers, status, ``rpt_valid``, fire strobes, the core side of the register bridge. A pending access whose done has not reached the done synchronizer is acknowledged only after the core is out of reset
     - the ``reg_clk`` front end (request, holding registers, done synchronizer, ``reg_ack``, ``reg_rdata``), the core's read-data register, memory contents
   * - ``reg_rst_n`` alone
     - ``reg_ack``, ``reg_rdata`` and the front end's acceptance, so ``reg_req`` is ignored while the reset lasts
     - all core state, and the front end's request, holding registers and done synchronizer. An access already passed to the core completes its handshake in both domains and its acknowledge is discarded. A new request is accepted only after that handshake has finished
   * - both
     - everything above, with the front end's request and done synchronizer
     - memory contents

No port accepts a transfer while the logic behind it is in reset: ``rpt_valid`` is low, ``reg_ack`` is low, and ``adc_data`` is ignored.

Each channel's datapath clock gate is held open while the partition's ``core_rst_n`` is asserted, so that the datapath registers with a reset are cleared from any power-up state. The reset term of the gate's enable comes from a release stage in the channel (``release_q``), a flip-flop on the ungated ``core_clk`` that the reset clears asynchronously and that rises at the first edge after the release. Assertion therefore opens the gate at once, while the release reaches the gate one cycle after the rest of the partition, from a flip-flop near the gate rather than through the reset tree. The datapath clock thus runs at the first edge after the release as well. That edge changes no output, because the registers that start an evaluation are still clear at it and no entry can be emitted. Each channel has its own stage, which synthesis keeps apart from the other channel's so that it can be placed beside its gate. In ``test_mode`` the stage is bypassed and the enable takes ``core_rst_n`` directly, so that scan keeps control of the gate. The candidate queue and waveform capture gates take their enables from registers only and have no reset term.

Release of the core reset
^^^^^^^^^^^^^^^^^^^^^^^^^

The core leaves reset a fixed number of ``core_clk`` edges after ``core_rst_n`` rises. Edges are counted from edge 1, the first rising edge of ``core_clk`` at which ``core_rst_n`` is high. The table gives the earliest case, in which the register-port front end has already raised its request to the core before ``core_rst_n`` rises, for example because ``reg_req`` was accepted while the core was in reset.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` edge
     - event
   * - 1
     - the first stage of the core reset synchronizer is set
   * - 2
     - the second stage is set, and the core logic is out of reset after this edge
   * - 3 and 4
     - the request synchronizer carries the pending request into the core
   * - 5
     - the core accepts the access and samples the holding registers
   * - 6
     - the access is performed: a write takes effect, read data is held and done rises
   * - 7 to 9
     - the burst generator reads code entry 0, if the access set ``CTRL.run``
   * - 10
     - the sequencer starts the first shot
   * - 11
     - ``fire_shot_start`` rises and stays high until edge 12

The core therefore accepts its first register access at edge 5 at the earliest and performs it at edge 6. A request that the front end raises later reaches the core through the same two synchronizer stages, so its access comes later by an amount that depends on the phase of ``reg_clk``. If the first access writes ``CTRL.run`` = 1, the first shot starts in the cycle from edge 11 to edge 12, five edges after the write, and its pulses and window follow from that cycle as given in the shot timing. The acknowledge of the access reaches ``reg_ack`` through the done synchronizer and can come after ``fire_shot_start``.

In ``test_mode`` the synchronizer is bypassed and these edge counts do not apply.

Clocks, clock gating and scan
-----------------------------

``core_clk`` clocks everything except the register-port front end, which runs on ``reg_clk``. The bridge is a four-phase handshake in each domain. The front end accepts ``reg_req`` only when it is out of reset, ``reg_ack`` is low, its own request to the core is low and the synchronized done level is low, so the previous core handshake has finished. At that edge it loads ``reg_we``, ``reg_addr`` and ``reg_wdata`` into holding registers and raises its request, which a two-stage synchronizer carries into the core domain. The core samples the holding registers only after the synchronized request, so they form a qualified crossing. The core performs the access, holds its read data and raises a done level, which is synchronized back. When the synchronized done rises, the front end lowers its request, captures ``reg_rdata`` for a read and raises ``reg_ack``, which stays high until ``reg_req`` falls. The core lowers done once it sees the request low.

``reg_ack`` changes only on ``reg_clk`` edges, except that ``reg_rst_n`` clears it. The core reset never reaches ``reg_ack``, the front end's request, the holding registers or the done synchronizer, because the requester can be running during a core reset. An access whose done has not reached the done synchronizer when the core reset comes is performed again once the core is out of reset, and acknowledged then. The core's read-data register has no reset, so an acknowledge already in flight carries the data that was read.

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``salmon_clock_gate`` wrapper, with ``scan_en`` on the test enable. They gate each channel's datapath from the delay line to the queues outside windows and their 12-cycle tails and while the channel is disabled, the waveform capture register outside the capture, and the packer while it is idle. The baseline tracker is never gated.

Every clock net above the leaves, and every top net to a partition's clock pin, is a trunk. A trunk is routed at twice the minimum width and spacing on Metal4 and Metal5 and should leave those layers only within 6 um of one of its pins. The detailed router follows neither its guides nor the clock layer range, so at both levels the trunks are routed before every other net, alone, with Metal4 and Metal5 as the routing layers and the layers below open only to the via stacks at their pins. While the rest is routed, each held trunk stands in as obstructions of its own shapes, because the router would read a stored wire of the trunk rule at the default width, and its wire is put back for extraction. The detailed router reads the design at its first call in a session and later takes up changed instances and nets but not obstructions, so only the first routing of the other nets in a session runs in it; every later one (after a diode or hold repair) runs in a session of its own on the database as it stands, and the wires it changed are read back. Every later stage that routes again holds the trunks the same way, and a trunk whose pins change (a new buffer or diode) is routed alone again first. Nets to a port or an SRAM's clock pin (edge nets) are routed alone after the trunks, on Metal2 to Metal5 with Metal2 and Metal3 blocked outside 3 um windows at their pins, and then held too. The partition's pin placer stacks a Metal2 and a Metal4 pin on each slot of the north edge, so a clock pin among them could reach Metal4 only over its neighbours' exits: the partition's ``core_clk`` pin therefore stands alone on Metal4, in the middle of the north pin range, with no other pin within 5 um, and a buffer beside it drives the tree. Both levels source the same trunk procedure.

At the top, the other nets are routed on global-route guides cut into pieces of at most three global-route cells (21.6 um; ``flow/salmon_top/guide_pieces.tcl``, before each routing of the reroute, finishing and ECO stages). The detailed router's later passes, once few violations are left, can work on tiles cut from the guides of the nets in those violations, merged where guides of one direction overlap. Along the strip above the partitions, where the long nets between the partitions and the strip's logic run side by side, such a tile ran 3,902 by 43 um, and the router's design-rule set-up of that tile made no progress for over an hour in run 32; trial 33a stalled at the same step. The pieces cover the same cells as the guides they replace. A routing session that has not ended within an hour stops its stage with an error.

In the partition each cell with a pin on a trunk (tree buffers, delay buffers, clock gates and the root buffer) is placed with 2 sites (0.96 um) of padding on each side at every legalization from the clock tree on. The size follows from the via stack at a clock pin. Its Metal2 and Metal3 landings must meet the minimum area of 0.144 um2 at 0.2 um width, so each is 0.72 um long, and on Metal3, whose tracks run along the row, it keeps another net's wire centre 0.36 + 0.21 + 0.10 = 0.67 um away. A neighbour's pin then needs its access via one Metal2 pitch (0.48 um) beyond that, 1.15 um from the clock pin's centre. A via on a clock pin lies at least 0.29 + 0.145 = 0.435 um from its cell's edge (the ``X`` pin of ``sg13g2_buf_8`` comes within 0.29 um of it), and other pins come within 0.105 um of theirs. That leaves 1.15 - 0.435 - 0.105 = 0.61 um to be found in padding, which one site (0.48 um) does not give and 2 sites do.

Sign-off holds every register clock pin to 150 ps of slew at the typical corner, and the top's ECO stage times the slow and fast corners only. A buffer's output slew is 1.54 times as long at the slow corner as at the typical one (``sg13g2_buf_8`` into 0.19 pF), a wire's degradation about 1.12 times, so the stage holds clock pins to 0.16 ns at the slow corner, which stands for at most 143 ps at the typical one (the pin that missed in run 21 read 197.5 ps slow against 150.9 ps typical, run 22). A leaf with a pin above that gets a ``sg13g2_buf_8`` at the centroid of those pins when they lie more than 100 um from its driver, and otherwise its driver one size larger. The ECO stage extracts its layout in a session of its own, so that its later routing sessions read the router's wires rather than the extractor's ordering of them, and each of its closing rounds also routes again, from scratch, any net whose extraction leaves some of its pins outside the driver's network (``scripts/spef_split.py``), since sign-off reads such a net with partial parasitics although its wire is whole (run 26, trial T2).

The partition's timing view gives each output the delay of its latest path from ``core_clk``, and an earliest model beside it gives the delay of the earliest path, to be read as the corner's minimum (integration notes, section Views). The top's flow and sign-off read the timing view alone. On the partition of run 22 the two differed by up to 57 ps at the fast corner, without derates. The top's hold margin of 0.1 ns covers such a difference, and flat timing, which reads both levels' netlists and parasitics, remains the check of the boundary.

The partition's timing views are written with ``test_mode`` held at 0 (``flow/salmon_top/views.sdc``, appended to the partition's constraints for its views), because a Liberty view carries one set of arcs for both of the top's modes. The only arcs that ``test_mode`` opens in the partition are those of ``core_rst_n`` to each channel's clock-gate enable, which takes the port reset in test mode (section Resets), and ``test_mode``'s own. Neither top mode times them: functional mode holds ``test_mode`` at 0, and shift mode holds ``core_rst_n`` at 1. Capture in test mode is not a mode of the top's sign-off. Without the hold, the slow view would ask for ``core_rst_n`` at the end of the partition's reset tree to a clock gate, a path that no top mode has, instead of the registers' recovery. ``scan_en`` and the scan ports keep their arcs, which the shift mode times.

The views are timed from the clock edge that the top's tree delivers at ``core_clk``, not from an ideal edge. A view's tables are indexed by output load alone, so the partition's port clock buffer would read 5 to 8 ps early from an ideal edge at the fast corner, and the top's hold through the views would read low by as much. The earliest view takes the fastest slew of the range below and the latest view the slowest (``flow/salmon_top/views.sdc``). The top's tree must keep the slew at the four partitions' clock pins inside this range, which the comparison of hold through the views with flat timing (``make view-hold``) shows.

======= ============= =============
corner  fastest (ns)  slowest (ns)
======= ============= =============
slow    0.026         0.038
typical 0.016         0.027
fast    0.011         0.020
======= ============= =============

Full scan uses muxed scan flip-flops. Chains never mix clock domains, and no chain ends on a synchronizer's first stage. Each partition has four chains. At the top, ``scan_in[k]`` for ``k`` = 0 to 3 passes through chain ``k`` of ``u_part0`` to ``u_part3`` in turn and then to ``scan_out[k]``. Chains 4 to 6 hold the top's ``core_clk`` flip-flops and chain 7 its ``reg_clk`` flip-flops.

Memories
--------

All memories are single-port IHP macros behind the wrappers ``salmon_sram_256x64`` and ``salmon_sram_256x32``. Read data is registered beside the macro pins, because the macro's clock-to-output at the slow corner is about 5.2 ns before derating. BIST inputs are tied inactive and ``A_DLY`` is tied to 1. Each SRAM input driven from beyond 150 um gets a buffer beside its pin, in the partition's and the top's ECO stages, so that no long wire ends on a macro gate whose own metal already takes part of the antenna ratio (run 22: a gate of ``u_cand_list`` at a cumulative ratio of 237 against 200 in the strict check).

.. list-table::
   :header-rows: 1

   * - memory
     - count
     - writes
     - reads
   * - waveform buffer, 256x64
     - 8, two per partition
     - one word every four cycles in a window
     - ``WAVE`` register reads, in cycles without a write
   * - candidate list, 256x64
     - 4, one per partition
     - peaks, at most one per cycle
     - drain, in cycles without a write
   * - offset-code table, 256x32
     - 1, top
     - ``CODE`` register writes
     - burst generator, with priority; ``CODE`` register reads
   * - report buffer, 256x64
     - 1, top
     - packer, while the output stage is full and ``rpt_ready`` is low
     - output stage

Size
----

``DL_DEPTH`` moves the partition's size most, through the delay lines and the eight tap selectors of each channel. The partition was synthesized and placed at both ends of the useful range, and ``DL_DEPTH`` = 24 came nearest to the requirements' estimate of 16,000 placed cells. The placed counts include the scan flip-flops and the buffers of placement repair.

.. list-table::
   :header-rows: 1

   * - ``DL_DEPTH``
     - synthesized cells
     - synthesized cell area (um2)
     - placed cells
     - placed cell area (um2)
   * - 32
     - 23,231
     - 317,948
     - 27,788
     - 393,179
   * - 24
     - 20,779
     - 294,408
     - 25,207
     - 365,776

The planned size is therefore corrected to about 25,000 placed cells per partition and 14,000 at the top (runs 2 and 3 of the run table). The flip-flops (2,799 per partition at ``DL_DEPTH`` = 24, against the estimate's 2,000) and the buffering of ABC's area script account for most of the difference. No logic was added or removed to reach the estimate.

Floorplan
---------

The partition's core is sized from the first synthesis at 52% utilization (cells and SRAMs over the core), near 3:2: 293,750 um2 of cells and 279,542 um2 of SRAM give 1285.92 by 858.06 um (synthesis of the RTL frozen at ``6840ae9``, runs 7 and 8). The outline was fixed at that freeze, so later netlists keep it: the die is 1305.12 by 880.74 um (1,149,471 um2 against the goal of 1,150,000), and the top's die 6,759,271 um2 against 6,760,000. The three SRAMs form a stack in the northeast. ``u_wave_buffer0`` sits at the north edge with its pins facing south, ``u_wave_buffer1`` is flipped below it so that the two face each other across an 80 um pin channel, and ``u_cand_list`` sits below with its pins facing south into the merge and packing logic. The northwest part holds the north-edge pins, the read ports and the sampled settings. The delay lines and their selectors are held in a band along the south edge, channel 0 to the west and channel 1 to the east above their own ``adc_data`` pins, at least 60 um from any SRAM halo, so they keep Metal1 to Metal4 to themselves. Signals use Metal1 to Metal5. The grid has Metal1 rails, vertical TopMetal1 stripes and horizontal Metal5 stripes that also cross the SRAMs' Metal4 supply bars, and the partition's supply pins are on TopMetal1.

The top's die is 5394.24 by 1253.06 um. The four partitions stand in a row along the south edge, 28.8 um apart and in the same orientation, each directly above its 32 ADC pins. The strip along the north edge holds the top's logic, the report buffer and the offset-code table, with the register port's pins on the west edge and the report pins near the middle of the north edge. The core reset synchronizer and the gate that drives the partitions' reset net are placed in the middle of the four partitions' reset pins, just above them (``place_reset_driver`` in ``flow/salmon_top/place.tcl``): placed freely they sat near the west edge, 4 mm from the east partition's pin. The northeast keep-out for the process and temperature monitor is a square of 250.615 um (one fifth of the die height, rounded up to the 5 nm manufacturing grid, so that its edges and the stripes that end at it lie on the grid) with no rows, cells, stripes or routing below TopMetal1, and the fire outputs leave on the east edge just below it. The top grid has Metal1 rails in the strip, TopMetal1 and TopMetal2 stripes, TopMetal2 joined to each partition's TopMetal1 pins, and a Metal5 macro grid over both top SRAMs with stripes over their ``VDD!`` and ``VDDARRAY!`` bands.

Strip height
^^^^^^^^^^^^

The north strip is 332 um high (``strip_height`` in ``flow/salmon_top/floorplan.tcl``). Above the partitions, which are placed at y = 40.32 um and are 880.74 um high (``salmon_part.lef``, 1305.12 by 880.74 um), it sets the die height of 1253.06 um. Two stacks must fit in the strip. The taller is the column under the report buffer, where the report path's logic lies between the buffer and the partitions. The other is the east end, where the keep-out must end above the easternmost partition.

The column under the report buffer is built up as follows.

.. list-table::
   :header-rows: 1

   * - item
     - height (um)
     - source
   * - partition top to the first strip row, a 4 um halo on the 3.78 um row grid
     - 5.04
     - ``cut_rows`` in ``floorplan.tcl``, first strip row at y = 926.10 um
   * - logic rows, 46 rows
     - 173.88
     - derived below
   * - SRAM halo, which also serves as the pin channel
     - 4.00
     - ``srams`` grid in ``pdn.tcl`` and ``cut_rows`` in ``floorplan.tcl``
   * - report buffer, ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 118.78
     - SRAM LEF, 784.48 by 118.78 um
   * - report buffer to the north die edge
     - 10.00
     - ``sram_y`` in ``floorplan.tcl``
   * - total
     - 311.70
     -

The code table (``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 by 118.78 um) has the same height, so both SRAMs stand in one row.

The logic rows follow from the placer's density target of 0.6 (``global_placement -density 0.6`` in ``flow/salmon_top/place.tcl``). In run 9's placement (``build/salmon_top/5_place.odb``) the strip holds 242,816 um2 of cells. Of these, 117,557 um2 lie below the SRAM halo between the westmost report pin (x = 2387.42 um) and the east edge of the report buffer (x = 3519.94 um), a column 1132.52 um wide. At 0.6 they need 117,557 / (0.6 × 1132.52) = 173.0 um of rows, which is rounded up to 46 rows. Spread over the whole core width of 5383.68 um, all the strip's cells would need only 75 um, so the column and not the total area sets the height. Since run 33 the placer's target is 0.45, with its routability mode (``flow/salmon_top/place.tcl``): at 0.6 the strip's logic gathered in its lowest rows, beside the partitions' pins, and the router's conflicts with it. The height was not derived again for 0.45, at which the column's cells of run 9 would need 230.7 um of rows, more than the 194.18 um band; the placer then spreads them beyond the column's width.

The SRAMs' signal pins (346 on the report buffer, 186 on the code table) are Metal2 pins on their south edge, facing the logic rows. No channel is kept free below the halo, because the pins are reached on Metal2 from the rows below and their fan-out runs on the horizontal layers above the rows. That fan-out is part of the routing figure below.

The report path's routing is measured on run 9's final database (``build/salmon_top/11_final.odb``). Between the partitions and the buffer, 549 horizontal Metal3 and Metal5 segments cross the west edge of the report buffer (x = 2735.46 um), with 16 more on Metal2 and Metal4. On 0.42 um tracks on both layers they take 549 × 0.42 / 2 = 115.3 um. That is 59% of the tracks in the 194.18 um band that 332 um leaves, and it would be 66% of the 173.88 um band at the minimum height. The routing therefore fits within the logic rows and adds no height. Note that the router has not been run at 66%.

The keep-out is a square whose side is a fifth of the die height, so its lower edge lies at 0.8 H, with H = 921.06 + s the die height for a strip height s. It must clear the top of the partitions (y = 921.06 um) by the band of the fire pins, which leave the east edge on Metal3 from 8 um below the keep-out in steps of 4.2 um. The lower edge of the lowest pin is 16.81 um below the keep-out (``floorplan.tcl``, run 9). From 0.8 (921.06 + s) ≥ 921.06 + 16.81 follows s ≥ 251.28 um. Rounding the side up to the 5 nm manufacturing grid changes this by less than 0.01 um.

.. list-table::
   :header-rows: 1

   * - stack
     - minimum strip height (um)
     - margin to 332 um (um)
   * - column under the report buffer
     - 311.70
     - 20.30
   * - keep-out above the easternmost partition
     - 251.28
     - 80.72

The minimum strip height is therefore 311.70 um, set by the report path's logic under the report buffer, and 332 um leaves a margin of 20.30 um (6.1%). At 332 um the column holds 51 rows below the SRAM halo, so its logic can grow by 11% before it exceeds the density target. The keep-out's lower edge (y = 1002.445 um) is then 81.39 um above the partitions.

Clock budgets and port timing are derived in the timing-constraints document.

Power and decoupling
--------------------

The static IR-drop limit of 3% is shared as 1.5% for the partition and 1.5% for the top, because their drops add.

Both levels are decoupled by the kit's decap cells ``sg13g2_decap_4`` and ``sg13g2_decap_8``. Each holds an NMOS with its gate on VDD and a PMOS with its gate on VSS, their sources, drains and bulk on the other rail, so that both devices are in inversion and the gate oxide holds the charge. The transistors are those of the kit's standard-cell netlist (``sg13g2_stdcell.cdl``), and the oxide capacitance comes from the oxide thickness ``toxo`` of the PSP models in the kit's ngspice library (``sg13g2_moslv_parm.lib``): 2.2404 nm for ``sg13g2_lv_nmos_psp`` and 1.9704 nm for ``sg13g2_lv_pmos_psp``, with a relative permittivity of 3.9 and a corner factor of 1.0 at the typical corner. That gives 15.41 fF/um2 for the NMOS and 17.53 fF/um2 for the PMOS.

.. list-table::
   :header-rows: 1

   * - cell
     - size (um)
     - NMOS, W / L (um)
     - PMOS, W / L (um)
     - gate area (um2)
     - capacitance (fF)
   * - ``sg13g2_decap_4``
     - 1.92 x 3.78
     - 0.42 / 1.0
     - 1.0 / 1.0
     - 1.42
     - 24.0
   * - ``sg13g2_decap_8``
     - 3.36 x 3.78
     - 0.84 / 1.0 (2 fingers)
     - 2.0 / 1.0 (2 fingers)
     - 2.84
     - 48.0

These are upper bounds. An AC analysis of both cells in ngspice with the kit's typical models, between 1.08 and 1.32 V, gives 17.9 and 35.5 fF, about 25% less, because the model adds poly depletion and the depth of the inversion charge to the oxide.

The target assumes that the decaps alone supply the charge that a level's cells draw in one cycle, so that the supply droops by dV = Q / C. The inductance of the grid and the package is ignored, as is the capacitance of idle cells, wells and the grid. The charge per cycle is Q = P / (V f), with P the level's power at the workload from sign-off (typical corner), V = 1.2 V and f = 118 MHz. The droop allowed is 5% of the supply (60 mV), so the target is C = Q / 60 mV. The top's sign-off power counts each partition, so the top's own cells draw the top's power less four partitions', and each level is decoupled for its own cells.

The decaps are placed once the cells have their last places before detailed routing, at the end of the partition's global-route stage and in the top's detailed-route stage ahead of the clock trunks. The router then sees their Metal1 as it sees any cell's. They are FIRM, so that no later legalization moves them under routed wires. Room is kept for the cells that later stages insert (hold delay cells, antenna diodes, buffers at the SRAM pins and on long nets). In each gap of a row two sites stay free at both ends, and after every 51 sites of decaps 13 sites stay free, which holds a ``sg13g2_buf_8`` or a hold delay cell. Each cell on a clock rule net keeps two free sites on both sides, the padding that it is given at every legalization. Within 10 um of a macro's halo, where the SRAM pin buffers go, runs of 8 sites alternate with 40 free sites. The gaps that remain after routing are filled with plain filler, and the top's ECO stage takes out the plain filler by name before each change, so that the decaps stay.

The placer can pack a row full, most often under an SRAM's pin edge, and a strap tile whose rows are all full would get no decap in the gaps. So each strap tile within 10 um of a macro's halo gets one ``sg13g2_decap_8`` as a seed before global placement, on the free site nearest its centre, and the seeds are never taken out. The partition's delay-line band keeps its own density and gets no seed.

A cell that a later repair adds or resizes takes the room of the decaps beside it in its own rows. If it then lands more than 20 um from the place that the repair gave it, or finds no site, it goes back, the decaps are taken out over a wider area (10 um and two rows, then 30 um and eight rows), and legalization runs again. The room that no cell took is then filled again with the same runs and gaps. Before each diode round, the decaps beside every gate that the antenna check names are taken out, so that the diode goes beside the gate.

In run 32 the partition holds 2,980 ``sg13g2_decap_4`` and 16,067 ``sg13g2_decap_8`` (842.7 pF, bar 800 pF), with decap in each of its 365 switching tiles, and in run 31 the top held 1,073 and 74,133 (3,584.1 pF, bar 3,400 pF). Against a target of 3.89 nF for the partition's 233.5 pC per cycle (33.06 mW, run 28) and 2.26 nF for the top's own 19.24 mW, the top meets its target and the partition holds 22% of it.

The partition cannot meet its target with decap cells. Filled with ``sg13g2_decap_8`` in every gap of run 28's layout its rows would hold 1.42 nF, and the room kept for later insertions leaves 0.85 nF (run 31). The bar of the decap report is what the rows hold after that room, less a margin, and the droop of the partition under this model is about 0.27 V.

``scripts/decap_report.tcl`` reads the routed database and sign-off's power per instance. It gives each level's decap capacitance against its bar, and for each tile of the grid's strap pitch the ratio of decap capacitance to the charge switched per cycle by the cells in it, with the worst tile named. It fails under the bar, or on a tile that switches charge and holds no decap.

Spare cells
-----------

Both levels carry spare cells for functional changes made in metal only. They are created in clusters once the scan chains are stitched and before the clock tree, each at a point of a regular pitch over the standard-cell area: the partition's core, and at the top the strip above the partitions. A point whose cluster would overlap a macro, its halo or a hard blockage moves to the nearest free spot in its own pitch cell, so that the partition's pin channel between the wave buffers keeps its clusters, and a pitch cell without a free spot has none. The keep-out therefore holds no spare.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - use
   * - ``sg13g2_inv_1``
     - 2
     - inversion, and with a NAND2 or NOR2 any two-input function
   * - ``sg13g2_nand2_1``
     - 2
     - AND and OR terms, gating an enable
   * - ``sg13g2_nor2_1``
     - 2
     - AND and OR terms of active-low signals
   * - ``sg13g2_mux2_1``
     - 1
     - selecting between two values, or a register's hold path
   * - ``sg13g2_xor2_1``
     - 1
     - parity, comparators and counter bits
   * - ``sg13g2_buf_8``
     - 1
     - driving a long or heavily loaded net after a change
   * - ``sg13g2_sdfrbp_1``
     - 2
     - a new register stage with asynchronous reset, scan twin of the design's flip-flops

Each input of a spare, except a flip-flop's clock, is tied low through an ``sg13g2_tielo`` of its own, and the outputs are left open. The flip-flops' clock pins are leaves of the ``core_clk`` tree, because a flip-flop with a tied clock would be an unclocked register, which the constrained check rejects. The spare gates and their ties are dont_touch through every repair, and the spares are on no scan chain. The chain checks (``flow/salmon_part/stitch.tcl``, ``scripts/check_floorplan.tcl`` and ``scripts/scan_shift.sh``) leave out only a flip-flop whose name starts with ``spare_`` and whose inputs but the clock are all tied.

In run 31 the partition holds 52 clusters (572 spares and 572 ties) and the top 32 (352 and 352). The farthest distance from a placed cell to a spare of each type is 160.9 to 170.1 um in the partition against its bound of 220 um, and 353.5 to 364.4 um in the top's strip against 420 um. The bounds are the half pitches in x and y with the area's edges and the clusters moved into free spots, rounded up.

``scripts/spare_report.tcl`` reads the routed database and lists the spares by type and cluster. For each type it gives the farthest distance from a placed standard cell to the nearest spare of that type. It fails over the level's bound, on a cluster that is missing or short of its mix, and on a spare input other than a flip-flop's clock that is not tied. At the top the bound applies to the strip; the port buffers along the south edge lie up to 1,170.8 um from the nearest spare (run 31) and are reported apart.

RTL freeze
----------

The RTL is frozen at commit ``6840ae9``. It was first frozen at ``154e6d8``, whose last RTL change lets the channel's datapath clock run in reset. The register bridge and the shot sequencer changed at ``6840ae9`` for findings 13 to 18 of the design review, each with a directed run that failed before the change where the design could show the case. A later RTL change needs a reason from a report, a review or a failing test, and is recorded with that reason.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - Reset release stage in each channel ahead of its datapath clock gate, and ``test_mode`` read by the partition for its bypass (section Resets)
     - Flat timing of both final netlists at the slow corner (run 9) misses setup by -0.308 ns from the top's core reset synchronizer (``u_core_reset_sync.stage2_q``) through ``u_part2/core_rst_n`` and the partition's reset tree to ``u_part2/u_channel0.u_clock_gate.u_cell/GATE``, the clock gating check of the channel's gate. The reset term of ``gate_enable`` had to cross the top's reset buffering and the partition's reset tree in one cycle to a gate whose clock arrives early. The partition's Liberty model does not show the path at the top.
