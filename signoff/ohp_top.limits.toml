kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 4.0

[timing]
max_delay_ns = 0.625

[[timing.clock]]
name = ["rxp*", "rxl*"]
modes = ["func_400g", "func_4x100g"]
period_ns = 0.63993
uncertainty_ns = [0.008, 0.0192]

[[timing.clock]]
name = "core"
modes = ["func_400g", "func_4x100g"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.01875]

[[timing.clock]]
name = "ring"
modes = ["func_400g", "func_4x100g"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = "scan"
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.port]]
name = "rx_p*_l*_data*"
modes = ["func_400g", "func_4x100g"]
input_ns = [0.0, 0.26]

[[timing.port]]
name = "fab_*"
modes = ["func_400g", "func_4x100g"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "txs_*"
modes = ["func_400g", "func_4x100g"]
output_ns = [0.0, 0.34]

[[timing.port]]
name = "mgt_*"
modes = ["func_400g", "func_4x100g"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = "ring_*"
modes = ["func_400g", "func_4x100g"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_throughput_gbps"
min = 1600

[[goal]]
figure = "die_area_um2"
max = 88200
