kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[goal]]
figure = "bench_detect_latency_cycles"
max = 11

[[goal]]
figure = "bench_samples_per_cycle"
min = 4

[[goal]]
figure = "die_area_um2"
max = 1150000
