# SCAN CLOCK
create_clock -name scan_clk -period 10.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.300 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# MODE
# Shift: the root mux passes scan_clk and the reset synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift: every register takes its scan input and the ring opens one group gate a period.
set_case_analysis 1 [get_ports scan_en]
# Shift: memory BIST is idle and the macros are not clocked.
set_case_analysis 0 [get_ports mbist_en]

# SHIFT CLOCKS
# Group gate k passes every fourth scan_clk pulse, those of the period in which ring[k] is set.
# Each shift clock takes its source at its gate's clock input, so that its latency
# follows the gate's clock arc and not the path through the ring register and the latch.
# shift_clk0 on the output of group gate 0 (its kit cell sits inside a generate block): rises at 0 ns, every 40 ns.
create_generated_clock -name shift_clk0 -source [get_pins u_clock_ctrl/u_group_gate0/*u_cell/CLK] -master_clock scan_clk -edges {1 2 9} \
  [get_pins u_clock_ctrl/u_group_gate0/*u_cell/GCLK]
# shift_clk1 on the output of group gate 1: rises at 10 ns, every 40 ns.
create_generated_clock -name shift_clk1 -source [get_pins u_clock_ctrl/u_group_gate1/*u_cell/CLK] -master_clock scan_clk -edges {3 4 11} \
  [get_pins u_clock_ctrl/u_group_gate1/*u_cell/GCLK]
# shift_clk2 on the output of group gate 2: rises at 20 ns, every 40 ns.
create_generated_clock -name shift_clk2 -source [get_pins u_clock_ctrl/u_group_gate2/*u_cell/CLK] -master_clock scan_clk -edges {5 6 13} \
  [get_pins u_clock_ctrl/u_group_gate2/*u_cell/GCLK]
# shift_clk3 on the output of group gate 3: rises at 30 ns, every 40 ns.
create_generated_clock -name shift_clk3 -source [get_pins u_clock_ctrl/u_group_gate3/*u_cell/CLK] -master_clock scan_clk -edges {7 8 15} \
  [get_pins u_clock_ctrl/u_group_gate3/*u_cell/GCLK]
foreach group {0 1 2 3} {
  set_clock_uncertainty -setup 1.200 [get_clocks shift_clk$group]
  set_clock_uncertainty -hold 0.050 [get_clocks shift_clk$group]
}

source constraints/test_ports.tcl

# SCAN PINS
# Every scan input and output passes a boundary register on shift_clk0, so the
# tester drives and strobes all of them against that one clock.
set scan_clock [at_mean_arrival shift_clk0]
set_input_delay {*}$scan_clock -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]

# SHIFT PHASE
# scan_phase toggles on shift_clk0 and is strobed against it like the scan pins.
set_output_delay {*}$scan_clock -max 16.0 [get_ports scan_phase]
set_output_delay {*}$scan_clock -min 0.0 [get_ports scan_phase]

# SCAN FLOP DATA PINS
# With scan_en at 1 every scan flop takes SCD and never samples D: its next state
# with SCE at 1 is SCD (scripts/scan_select.tcl, from the cells' Liberty functions),
# and every SCE follows scan_en through buffers alone (scripts/scan_chains.tcl).
# Functional paths between groups, whose clocks are 10 ns apart here, are not shift paths.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq*"]
set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

# FUNCTIONAL CLOCK GATE ENABLES
# With scan_en at 1 every functional clock gate passes its clock and never samples
# GATE: with SCE at 1 the cell's output equals CLK whatever GATE is, and every SCE
# follows scan_en through buffers and inverter pairs alone (scripts/gate_enables.tcl,
# from the cell's Liberty statetable and on the netlist; it fails unless this query
# picks exactly the gates that it proves). Capture mode keeps these paths timed.
set test_gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
set_false_path -to [get_pins -of_objects $test_gates -filter "lib_pin_name == GATE"]

# FUNCTIONAL INPUTS
# While shifting, scan_en selects every register's scan input and holds every
# functional clock gate open, so no register takes these inputs: only their 16 ns
# budget is kept, not the paths.
set_false_path -from [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready}]

# FUNCTIONAL OUTPUTS
# While shifting, the output registers move scan data and the tester strobes no
# functional output: only their 16 ns budget is kept, not the paths.
set_false_path -to [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
