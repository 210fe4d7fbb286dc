Run 20: clock trunks routed first on Metal4 and Metal5
=====================================================

Release 1.3 (run 18) left 12 trunk stretches below Metal4 on 7 of 238 partition trunks and 61 on 38 of 216 top
trunks. The earlier attempts (runs 10, 16 and 17) changed how the detailed router treated trunks that it routed
among all other nets, or that were already routed. This run changes the order and the room: the trunks are
routed before any other net, alone, with Metal4 and Metal5 as the routing layers and the layers below open only
to via stacks at their pins, and are then held as fixed wiring while everything else is routed. Every cell on a
trunk is padded by two sites while it is legalized, so that the via stacks land clear of the neighbours' pins.
These are attempts 4 to 6 of the trunk item.

Causes
------

The short hops and the balancing chains of the partition (``clknet_5_11_0_u_channel0.datapath_clk``,
``delaynet_6``, ``delaynet_10`` and ``delaynet_11`` of ``core_clk``) and the strip stretches of the top have one
cause in common. Among the other nets, a short connection on Metal3 is cheaper for the router than two via
stacks to Metal4, and the router follows neither its guides nor the clock layer range. Routed alone with the
layer range set to Metal4 and Metal5, the same trunks took no wire below Metal4 at all, only via stacks. The
conflicts that attempts 3 and 4 of run 10 left between held trunks and the pins beside them came from trunks
that were routed after the cells around them had taken the tracks. Routed first, with the padding, they leave
the other nets room.

The router keeps its layer range for the rest of an OpenROAD session. In the first trial the other nets were
routed in the session that had routed the trunks, and the first pass reached 20% after 19 minutes (run 18's flow:
1 min 43 s), because every net was held to Metal4 and Metal5. The trunks are therefore routed in a session of
their own (``flow/common/trunk_alone.tcl``), whose wires the calling stage reads back.

The partition's ``core_clk`` port and the top's nets to a partition clock pin can't start a via stack at their
pins, because those pins lie on Metal2 with signal pins on Metal4 directly above them (``wf_rd_data[63]`` above
the partition's ``core_clk``). Routed with the other nets, the port's net left 5 stretches (trial X3 below).
These edge nets are routed alone too, on Metal2 to Metal5 with Metal2 and Metal3 blocked outside a window of
3 um around each of their pins, and held. A buffer beside the port's pin now drives the partition's tree, so that
the long net from the port to the tree root becomes a trunk.

Balancing chains
----------------

The chains are the tree builder's latency balancing, and the interface timing needs them. In the partition the
15 delay buffers stand ahead of the ungated register tree (3, ``delaybuf_12`` to ``14``) and ahead of the
clock gates of the waveform slots and the candidate queues (12 in two chains), whose gated trees are 2 to 5
buffers deep against 6 to 8 for the channels' datapath trees. On run 18's tree database without the 15 buffers,
placement parasitics, setup moves from +0.304 to +0.232 ns and hold from +0.065 to -0.217 ns at the slow corner
and from +0.046 to -0.141 ns at the fast corner. At the top, 12 ``sg13g2_buf_16`` (``delaybuf_5`` to ``16``)
stand between the clock port and the register tree's root, already spread about 30 um apart along its route,
and 5 more ahead of two partition clock pins and the packer's gate. Without the 17 buffers on run 18's tree
database the top's flops arrive 0.36 ns before the partitions' flops at the slow corner (3.446 against 3.541 to
3.829 ns), and hold reads -0.981 ns at slow and -0.625 ns at fast. The chains therefore stay. Routed first, their
nets have no stretch, since side by side buffers are joined on Metal4 through their via stacks.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - base and change
     - router violations by pass
     - trunk report
   * - X1
     - run 18's partition global route; the 238 trunks alone, Metal4 and Metal5, via access below
     - 64 passes, 1 short left between the port's net and the Metal4 pin above its own
     - 0 findings on 238 trunks (trunks only)
   * - X2
     - as X1 without the port's net, then the other nets in the same session
     - trunks 362, 6, 0; the other nets stopped at 20% of the first pass after 19 min
     - not reached
   * - XE2
     - X2's trunks held, the other nets in a new session, first two passes
     - 8504, 1184 (run 18: 9096, 2391)
     - 1 finding, on the port's net
   * - X3
     - clock cells padded, trunk rule on Metal4 and Metal5 only, trunks in a session of their own; tree and
       global route again from run 18's placement
     - trunks 346, 10, 1, 0; rest 7777, 1016, then 1016, 1016, 1016, 34, 0
     - 5 findings on 238 trunks, all on the port's net
   * - XT
     - X3's routed database with the port's net routed alone between pin windows
     - 14, 0
     - 0 findings on 238 trunks
   * - P
     - whole partition flow by ``make part-final`` at ``bc1f495`` (port buffer, edge nets), from run 18's build
     - see below
     - **0 findings on 239 trunks**
   * - T
     - top stages from run 18's placement with run 18's partition views, at ``bc1f495`` up to the rerouting
       stage and at ``2b753e6`` from the finishing stage on
     - see below
     - 0 findings on 215 trunks after the rerouting stage

Trials XE2 to T held the routed trunks as fixed wires, which the next section replaces. Trial P's stages,
against run 18:

.. list-table::
   :header-rows: 1

   * - stage
     - run 18
     - trial P
   * - trunks alone, edge nets alone
     -
     - 338, 10, 0 on 238 trunks; 0 on the port's net
   * - first two passes (``5_2_route``)
     - 9096, 2391
     - 7625, 899
   * - repair (``5_3_route``)
     - 6024, 6020, 6019, 245, 62, 26, 26, 0
     - 901, 899, 901, 20, 4, 1, 1, 0
   * - ECO (``5_4_eco``), 171 nets routed again (run 18: 419)
     - 1876, 574, 505, 55, 8, 8, 2, 0, then 436, 16, 9, 1, 1, 0 after the diodes
     - 719, 91, 53, 0, then 94, 2, 1, 0 after the diodes
   * - hold and antenna repair (``5_route``), 527 nets routed again (run 18: 727)
     - 1729, 608, 450, 66, 15, 15, 0, then 42, 5, 12, 0
     - 599, 193, 165, 2, 0
   * - extracted timing in the flow, slow setup and fast hold
     - +0.444 ns, +0.085 ns
     - +0.500 ns, +0.046 ns
   * - routed stages, tree to the last route
     - 1 h 52 min
     - 52 min
   * - cells (fill aside)
     - 27,060
     - 27,012

The port's buffer settled 13.9 um from the pin, because the core's top row lies 10.6 um below the die edge, so
the port's net needs its pin window and Metal4 to reach it.

Trial T's stages: the trunks alone 365, 1, 0 on 209 trunks and the 6 edge nets 22, 2, 0; first two passes
11054, 990 (run 18: 13029, 2196); the rerouting stage 5, 5, 5, 0, then one trunk and one edge net with new
diodes routed alone again and 298, 24, 15, 0, then 69, 5, 0. Setup after the global route repair read +0.015 ns
against run 18's +0.260 ns at the same stage. The finishing stage first stopped on the placement check after
the fill, which read the padding of ``clkbuf_0_reg_clk`` as a rule; the padding is now set back to 0 after each
legalization, and the stage was run again.

Held wires of double width
--------------------------

Trial P's sign-off (``signoff run signoff/salmon_part.toml -j 6``) passed 27 checks, with setup +0.954 ns and
hold +0.046 ns, and failed two. Both listed the same faults, between trunks and signal nets on Metal4 and
Metal5, which the router had reported clean::

   fail rules/Metal_Spacing/Metal4: 9 ... clknet_1_0_0_u_cand_writer.g_queue[0].queue_clk and net9030 at 491.810 387.360 um ...
   fail rules/Metal_Spacing/Metal5: 2 ... clknet_2_1_0_u_channel1.datapath_clk and net10241 at 605.253 308.960 um ...
   fail rule/M4.b: 8 ...  fail rule/M5.b: 2 ...  fail rule/M5.e: 1

The router reads a stored wire's width from its layer and skips the wire's rule, so a held trunk of 0.4 um was
taken for a wire of 0.2 um, and the other nets were placed up to 0.1 um too close to it. The same reading is
behind the opens that earlier stages saw on rule wires read back from a database. A held net is therefore no
longer a fixed wire: while the other nets are routed, its shapes (wires, via layers and patches) stand in as
obstructions, its wire and guides are set aside, and both are put back after each routing call. On trial P's
final database the hold and release of the 239 nets made 14,748 obstructions in under a second and gave back
identical wires. Within a stage the antenna check runs on the released wires.

Trial P2 is the whole partition flow again (``make part-final`` at ``769b8d3``, from synthesis, because the
bench's plusargs in the design file had changed): trunks alone 283, 9, 1, 0 and the port's net 0; first two
passes 6425, 1440; repair 1440, 1440, 1440, 37, 0; ECO 828, 73, 44, 0, then 204, 3, 1, 0 after the diodes;
hold and antenna repair 490, 161, 137, 0, then 4, 0. The trunk report finds nothing on 239 trunks
(``make part-trunk`` on the final database). The flow's extracted slack is +0.469 ns setup and +0.016 ns hold;
27,049 cells; routed stages 44 min. Its sign-off (``signoff run signoff/salmon_part.toml -j 6``, excerpt in
``r20_part_p2_signoff.txt``) passes every check: SIGNOFF PASS with 29 checks, setup +0.799 ns, hold +0.016 ns,
33.42 mW, routing, DRC and LVS clean. Hold is thinner than run 18's +0.085 ns, because the nets routed again
after the hold repair of the last routing stage (464) took 0.084 ns of its 0.1 ns margin.

At the top, with the obstruction hold, the rerouting stage stopped at 12 violations after 64 passes, all
Metal4 spacing at the partitions' ``wf_rd_data`` pins that are stacked above their clock pins
(``u_reg_bank.wave_data[63]``, ``[127]``, ``[177]``, ``[255]``). The held nets to the clock pins had taken the
only exit of those pins. Keeping the Metal4 track of such a pin clear through the edge net's window made the
edge session itself stall at 16 to 17 violations (52 passes, over 2 min each), so that change was taken out
again, and the nets to a partition's clock pin are now routed alone and then left free for the router.

The top was then run again from its first routing stage with that change (at ``10b5cc1``): trunks alone and
the 6 edge nets alone routed clean, the first two passes of the rest gave 10458, 1129, and the rerouting stage
3286, 817, 601, 67, after which one clip of the fifth pass ran on a single thread for 25 minutes without
finishing. That run was stopped. The top's routing with held obstructions is therefore not yet shown to
converge, its trunk report after the rerouting stage with fixed wires (trial T: 0 findings on 215 trunks) came
from wires that the router had read too narrow, and no top sign-off was run in this record.

The top's flow scripts were therefore set back to release 1.3's, which route the trunks among the other nets
and are known to converge, while the partition keeps the procedure. The trial scripts of the top stay in the
history (commits ``ba53e89`` to ``10b5cc1``).

``r20_part_p2_route.png`` is trial P2's routed partition, made by ``scripts/picture.sh`` from its final database.
