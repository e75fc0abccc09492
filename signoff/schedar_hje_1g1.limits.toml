# Schedar-HJE 1.1 GHz grade sign-off limits: core_clk at the DDR5-8800 memory
# clock divided by four, in release 1.2's outline and pins, with the long-life
# grade's derates and limits as at 1.0 GHz
kind = "block"
kit = "asap7"

# The same block as the 1.0 GHz grade, about 50,000 instances; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The assumed macro power scales with the access rate: 3 and 5 mW at 1.0 GHz
[power]
macro_mw.fakeram_256x64 = 3.3
macro_mw.fakeram_256x128 = 5.5

[timing]
max_slew_ns = 0.090

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Probe and match streams: the neighbours keep 40% of the core_clk period, as
# 400 ps of the 1.0 GHz grade's 1 ns
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# AHB-Lite register interface and its reset, on hclk as in the 1.0 GHz grade
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Core reset, released on core_clk like the streams
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"

# Scan ports, and every port in shift
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Drivers and loads of the remaining ports, clocks and resets included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Sustained probe throughput on uniform keys at 50% load, per lane and cycle
[[goal]]
figure = "bench_probes_per_lane_cycle"
min = 0.6

# Release 1.2's outline: the grade drops into the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 35100
