# Bad input for scripts/reset_assertion.tcl (EDIT): the synchronizer's second
# flop is derated twentyfold, so its clear arc (about 0.4 ns) takes some 8 ns
# and the fall of rst_n reaches every register later than 4.6 ns.
set flop_pins [get_pins u_reset_sync/u_sync/q*/RESET_B]
if {[llength $flop_pins] != 1} { error "expected the reset pin of the synchronizer's second flop" }
set_timing_derate -cell_delay -late 20.0 [get_cells -of_objects $flop_pins]
