# PIXEL CLOCK
create_clock -name clk_pix -period 8.695 [get_ports clk_pix]
set_clock_uncertainty -setup 0.261 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.050 [get_clocks clk_pix]

# MODE
# Functional mode: the root mux passes clk_pix and the group gates stay open.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# mbist_en stays free: it rises during traffic to start a run, and its one
# register is timed against its 4.0 ns input budget (pixel_ports.tcl).

source constraints/pixel_ports.tcl
