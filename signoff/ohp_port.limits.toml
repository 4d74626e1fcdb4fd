kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = "scan"
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[goal]]
figure = "die_area_um2"
max = 8625
