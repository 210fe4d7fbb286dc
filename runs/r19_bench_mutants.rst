Run 19: bench runs for the reset release stage and the register-port restart
============================================================================

Each channel of the partition gates its datapath clock with ``busy_q | gate_reset``. The reset term comes from the
release stage ``release_q``, or from ``core_rst_n`` itself in ``test_mode``, and holds the gate open while the core
reset is asserted, so that the datapath registers with a reset are cleared from any power-up state. Every
partition run asserted the core reset with a falling edge, which clears those registers asynchronously whatever
the gate does, and no run set ``test_mode``. The draws of ``--seed 1`` to ``3`` left survivors there and in a few
places that no port can show. At the top, the run ``reg_reset_slow_access`` cut ``WAVE`` reads with a
register-port reset, but every read finished in the core before the front end had restarted, so its case was
never reached.

Changes to the benches
----------------------

.. list-table::
   :header-rows: 1

   * - bench
     - run
     - change
   * - partition
     - ``test=reset``
     - ``core_rst_n`` is low from time zero (an initial value, not an assignment), so the first reset of the run
       has no falling edge and is applied by the clock alone. The other nine runs keep the falling edge.
   * - partition
     - ``test=test_mode`` (new)
     - ``test_mode`` high from time zero with the reset held from time zero, five windows with echoes on both
       channels and waveform reads, a four-cycle core reset at pair 250 of the third window. Entries, counts,
       drain words and waveform words are checked against the model, because ``test_mode`` changes nothing in
       the partition's function besides the bypass of the release stage. ``scan_en`` stays low, since on the
       netlist it would shift the scan chains.
   * - top
     - ``test=reg_reset_slow_access``
     - after the 20 cut reads, a ``WAVE`` read is cut by a register-port reset of 10 ns that ends before the
       next ``reg_clk`` edge. Two ``reg_clk`` edges and 5 ns after its release, with the front end out of reset,
       a core reset of 400 ns starts and a ``CODE`` write is requested at once. The read is then still in the
       core long after the front end has restarted, so the write must wait until the core has performed the
       read again and its handshake has finished. The run fails as a bench error if the core reset came later
       than three ``reg_clk`` periods before the acknowledge of an uncut read, because the read's done could
       then have been raised already.
   * - partition
     - ``designs/salmon_part.json``
     - ``+test=test_mode`` added, 11 runs

The top run now prints, for example::

   reg_reset_slow_access: a cut read held in the core from 55.0 ns after its request, then a write acknowledged 710.0 ns after its own
   reg_reset_slow_access: 20 WAVE reads cut, read latency 150.0 ns

The write reads back, ``reg_ack`` does not rise during the core reset, and ``reg_rdata`` does not change for the
discarded read.

Mutant results
--------------

Every figure comes from ``signoff run ... --only design,bench,coverage,mutants``, before the change in the out
folders ``before_part_default``, ``before_part_seed1`` to ``before_part_seed3`` and ``before_top_default``, after
it in ``after_part_default``, ``after_part_1`` to ``after_part_3`` and ``after_top_default``.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before, all
     - before, control
     - after, all
     - after, control
   * - partition
     - default
     - 30 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
   * - partition
     - ``--seed 1``
     - 28 of 30
     - 19 of 20
     - 28 of 30
     - 19 of 20
   * - partition
     - ``--seed 2``
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20
   * - partition
     - ``--seed 3``
     - 29 of 30
     - 17 of 20
     - 29 of 30
     - 17 of 20
   * - top
     - default
     - 30 of 30
     - 19 of 20
     - 30 of 30
     - 19 of 20

The new runs kill none of the survivors. The mutant runs start every variable at one
(``+verilator+rand+reset+1``), and from that start ``busy_q`` is 1, so the gate passes the first clock edge and the
reset clears the datapath registers at that edge without any reset term. After it the registers stay clear for
the rest of the reset. A lost reset term therefore changes no output from an all-ones start, nor from an all-zeros
start, whatever the stimulus. It shows from starts in which ``busy_q`` is 0 while a datapath register with a reset
is 1. Copies of the RTL built beside the checkout confirm this. With ``~release_q`` replaced by 0 in both
channels, ``test=reset`` passes from all ones and fails with ``+verilator+rand+reset+2 +verilator+seed+3``::

   BENCH FAIL 572 errors in test reset, first at edge 7: cand_count 0001, expected 0000

and the copies without the reset term in ``gate_enable`` and without the ``test_mode`` arm fail ``test=test_mode``
from that start in the same way. The new runs thus check the stated behaviour from the random starts of a gate
simulation, but the mutant check cannot credit them.

Branch coverage rose from 142 to 143 of 144 branches, because the ``test_mode`` arm of ``gate_reset``
(``salmon_channel.sv:125``) is now reached. The last branch left is ``salmon_cand_drain.sv:165``.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw and number
     - mutant
     - why no run fails
   * - seed 1, 3; seed 3, 94; seed 3, 97
     - ``~release_q`` stuck at 0 in ``gate_reset`` (channel 1), ``gate_reset`` stuck at 0 in ``gate_enable``
       (channel 0), ``~rst_n`` stuck at 0 in the ``test_mode`` arm (channel 1)
     - no port shows them from the all-ones start of the mutant runs, as above. ``test=reset`` and
       ``test=test_mode`` fail them from a random start.
   * - seed 1, 23
     - ``!clear`` stuck at 1 in ``held_valid_q <= qualify[1] && !clear`` (channel 1)
     - the clear acts only if ``qualify[1]`` is high at the first datapath edge of a window. ``qualify`` is 0 once
       the tail has run (edge 8 of the last window pair), and the sequencing rules place the next opening at
       least 13 edges after the last pair, while a reset clears ``qualify``. No legal input sequence reaches the
       case.
   * - seed 1, 102
     - ``open_q`` without reset
     - ``open_q`` then follows ``shot_open`` through a reset. Where ``shot_open`` is high at the last edge of a
       reset, the first edge after it clears the already empty queues and counts and exchanges the two waveform
       halves once more. The readable half is undefined until a window has completed after the reset, and from
       then on the halves are exchanged at every opening in both designs, so no defined output differs.
   * - seed 2, 9
     - ``write_q`` without reset
     - it gives at most one more buffer write, at the first edge of a reset, into a half whose contents are
       undefined after the reset. Read timing after the reset is the same, because ``pending_q`` is cleared.
   * - seed 2, 10; seed 3, 10
     - test enable inverted at a candidate queue's clock gate, which is then always open
     - the queue slots load only with ``load``, which needs the channel's ``entry_valid``. That is low whenever
       the channel's ``busy`` is low, so the open gate adds edges that load nothing.
   * - seed 2, 102
     - ``issue & channel_q`` stuck at 1 in the enable of waveform buffer 1
     - the buffer reads in idle cycles as well. ``rdata_q`` takes the word read at the issuing edge one edge later,
       before any extra read can replace it, so the extra reads reach no output.
   * - seed 2, 103
     - ``head_slot_q[0]`` set to 1 at each opening instead of held
     - the queues are empty at an opening, and the slot pointer of an empty queue only names the slot that takes
       the next entry, which is then read from that slot.
   * - seed 3, 101
     - ``entry_valid`` stuck at 1 in ``load`` (channel 1)
     - with no tail left after the write or expiry, the extra load writes the slot that holds no valid entry, and
       a real entry always loads its slot before it becomes valid.
   * - top default, 106
     - ``start`` inverted as the enable of the bridge's ``wdata_q``
     - as in runs 12, 14 and 18, because the holding registers do not change while a request is pending.

The arguments for seed 1, 23 to seed 3, 101 rest on reading the RTL, not on a proof.

Bench time
----------

All runs together take 0.313 s of simulation at the partition (``rtl_simulation_s``, 0.314 s before) and
1.373 s at the top (1.282 s before), against the limit of 40 s. The bench check itself took 264 s at the
partition and 464 s at the top, nearly all of it in building the benches.

Not run
-------

Gate-level simulation was not run, because ``build/`` held no partition netlist at the time. The top's mutant
draws with ``--seed`` were not run. The mutant copies of the RTL named above were built outside the checkout and
are not part of the repository.

Gate-level simulation
---------------------

``signoff run ... --only gatesim`` on run 18's netlists (the RTL is unchanged since) with the new benches passes at
both levels: 22 of 22 items at the partition (11 runs on the synthesized and the final netlist) and 24 of 24 at
the top.
