# Piave-PEC: the specification's limits for the block piave_pec.
# Targets are at the slow corner (1.08 V, 125 C); hold is judged at the fast corner too.

kind = "block"
kit = "ihp-sg13g2"

# Planned size about 30,000 cells; this is the ceiling, twice the estimate.
cells = 60000

[limits]
# Static drop within 2% per rail at 1.25 times the workload power, so 1.6% at the workload power.
ir_drop_pct = 1.6

[power]
# The targets are stated at the slow corner.
corner = "slow_1p08V_125C"

[routing]
# Signals on Metal1 to Metal5; the supply grid on Metal5 and TopMetal1.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks. The first entry that matches a clock, mode and key binds.
# clk_pix: 460 Mpixel/s divided by four, 115 MHz. Setup uncertainty 3% of the period, hold 50 ps.
[[timing.clock]]
name = "clk_pix"
modes = ["func", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

# Scan shift: scan_clk at 100 MHz, divided into four 25 MHz shift clocks.
[[timing.clock]]
name = ["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Capture at 25 MHz.
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports. The first entry that matches a port, mode and key binds.
# The rasterizer side: pixel and configuration stream in, its ready out.
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# The blanker side, across the die: dose stream out, its ready in.
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 20.0

# The other pins in the functional modes (memory BIST status, scan outputs).
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift and capture: the tester's pin timing, on every pin.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads on every pin in every mode.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and turnaround, from the bench's FIGURE lines stripe_cycles, turnaround_cycles and grid_columns.
# One stripe per 8,192 cycles plus a turnaround of at most the column count plus 20 cycles, with the blanker ready.
[[goal]]
figure = "stripe_period_slack_cycles"
value = "8192 + 20 + bench_grid_columns - bench_max_stripe_cycles"
min = 0

[[goal]]
figure = "turnaround_slack_cycles"
value = "20 + bench_grid_columns - bench_max_turnaround_cycles"
min = 0

# Outline, fixed at RTL freeze: the core at 52% starting utilization, 1.6:1, with its margin (die 1,583.52 x 2,484.72 um).
[[goal]]
figure = "die_area_um2"
min = 3880000
max = 3960000
