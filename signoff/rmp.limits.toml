# Eresma-RMP sign-off limits

kind = "block"
kit = "asap7"

# Planned size about 48,000 cells, bounded at twice that
cells = 96000

[limits]
ir_drop_pct = 3.0

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"

# Each bank counted at 1.5 mW for power and IR drop
[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

# Main clock, 1.125 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888888
uncertainty_ns = [0.008, 0.027]

# Main clock in scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# West edge, abutting the load unit
[[timing.port]]
name = ["desc_*", "idx_*", "drain_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# East edge, across a channel from the router
[[timing.port]]
name = ["req_*", "ret_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# North edge, APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every other port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput of the workload
[[goal]]
figure = "bench_drain_cycles_per_vector"
max = 32.0

# Outline fixed at RTL freeze, 126.360 x 202.176 um
[[goal]]
figure = "die_area_um2"
max = 25547.0
