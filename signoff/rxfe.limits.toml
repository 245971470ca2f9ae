kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the estimate of 50,000 instances

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeregfile_64x64 = 0.8

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.008, 0.1875]

[[timing.clock]]
name = "clk_bb"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.4, 2.8]
against = "pin"                # source synchronous with the forwarded clk_adc

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "cca_busy*"
modes = ["func"]
output_ns = [0.0, 1.1]

# GOALS
[[goal]]
figure = "bench_sustained_msps"
min = 640

[[goal]]
figure = "bench_cca_latency_ns"
max = 4000

# Outline fixed at RTL freeze: die 204.768 x 129.600 um (core 200.448 x 125.280 um, 1.6:1)
[[goal]]
figure = "die_area_um2"
max = 26538
