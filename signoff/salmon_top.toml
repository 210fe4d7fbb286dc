include = "signoff/salmon_top.limits.toml"
design = "designs/salmon_top.json"

[[mode]]
name = "func"
sdc = ["constraints/salmon_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/salmon_top.sdc", "constraints/salmon_top_shift.sdc"]

[files]
synth = "build/salmon_top/1_synth.v"
odb = "build/salmon_top/11_final.odb"
gds = "build/salmon_top/11_final.gds"

[[macro]]
name = "salmon_part"
lef = "build/salmon_top/part/salmon_part.lef"
lib = { slow = "build/salmon_top/part/salmon_part_slow.lib", typical = "build/salmon_top/part/salmon_part_typ.lib", fast = "build/salmon_top/part/salmon_part_fast.lib" }
gds = "build/salmon_part/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flip-flops are swapped in and stitched into chains 4 to 7 after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req_q", "u_reg_bridge.done_q"]
reason = "the register bridge's request and done levels, each through its two-flop synchronizer (u_req_sync, u_done_sync)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reg_bridge.u_core_reset_reg_sync.stage1_q", "u_reg_bridge.u_core_reset_reg_sync.stage2_q"]
modes = ["func"]
reason = "the core reset's own synchronizer in the reg_clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_we_q", "u_reg_bridge.hold_addr_q", "u_reg_bridge.hold_wdata_q"]
to = ["u_reg_bridge.access_write", "u_reg_bridge.access_addr", "u_reg_bridge.access_wdata"]
reason = "holding registers loaded with the request and reloaded only after the handshake has finished; the core samples them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_data_q"]
to = ["u_reg_bridge.reg_rdata"]
reason = "core read data held from done until the request falls; the front end captures it on the synchronized done"

[[retimed]]
registers = ["u_packer.g_queue[1].u_queue.entry_q[203]", "u_packer.g_queue[1].u_queue.entry_q[139]", "u_packer.g_queue[1].u_queue.entry_q[75]", "u_packer.g_queue[1].u_queue.entry_q[11]", "u_packer.g_queue[2].u_queue.entry_q[204]", "u_packer.g_queue[2].u_queue.entry_q[140]", "u_packer.g_queue[2].u_queue.entry_q[76]", "u_packer.g_queue[2].u_queue.entry_q[12]", "u_packer.g_queue[3].u_queue.entry_q[204]", "u_packer.g_queue[3].u_queue.entry_q[203]", "u_packer.g_queue[3].u_queue.entry_q[140]", "u_packer.g_queue[3].u_queue.entry_q[139]", "u_packer.g_queue[3].u_queue.entry_q[76]", "u_packer.g_queue[3].u_queue.entry_q[75]", "u_packer.g_queue[3].u_queue.entry_q[12]", "u_packer.g_queue[3].u_queue.entry_q[11]", "u_sequencer.swap_q", "u_sequencer.swap_at_q[9]"]
reason = "synthesis removes the packer queue bits that hold a partition's constant number and the swap-time bit that is always 1 (the window delay is at most 255 and the open-to-swap time 534), and merges the sequencer's swap_q with the partition feeds' copies of shot_swap"
