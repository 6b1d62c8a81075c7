kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk_csr"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "inj_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "gate_*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "volt_*"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[goal]]
figure = "bench_step_cycles"
max = 544

[[goal]]
figure = "die_area_um2"
max = 6150800
