# Asansol-TSR, one flat level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# ceiling on synthesized cells: twice the planned 105,000, since synthesis settings alone move the count by half
cells = 210000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["radio_clk"]
modes = ["func"]
period_ns = 38.46
uncertainty_ns = [0.05, 0.25]

# scan shift mode, 25 MHz on every clock port
[[timing.clock]]
name = ["core_clk", "axi_clk", "radio_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# samples, west, radio clock
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.1, 17.0]
driver = "sg13g2_buf_4"
load_ff = 10

# LLR link, east, core clock
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.1, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

# AXI4-Lite and interrupt, north, core clock divided by two
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.1, 8.6]
output_ns = [0.0, 8.6]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and scan ports in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained burst rate of the workload run
[[goal]]
figure = "bench_burst_cycles"
max = 1100

# die outline: the 3:2 outline at 55% starting utilization of release 1.1's
# netlist at LANES = 3 (2,595.36 x 1,750.14 um = 4,542,243 um2); a later job
# may shrink it, never grow it
[[goal]]
figure = "die_area_um2"
max = 4543000
