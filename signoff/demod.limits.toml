kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.944           # a crossing or asynchronous input is bounded by one clk period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.833
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "hop_*"
modes = ["func"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_vector_cycles"
max = 144

# outline fixed at RTL freeze: die 2,231.52 x 1,406.16 um from 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3137875
