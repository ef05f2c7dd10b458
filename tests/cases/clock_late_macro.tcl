# LATE MACRO CLOCK
# Four delay cells in front of the clock pin of one stripe-buffer macro put it about
# 2 ns behind its read registers at the slow corner, far past the 0.6 ns skew limit.
# Usage: CLOCK_EDIT=tests/cases/clock_late_macro.tcl with scripts/clock_report.tcl in func or mbist mode
set stripe_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set late_macro [lindex [lsort [lmap macro $stripe_macros {get_full_name $macro}]] 0]
set late_pin [get_pins $late_macro/A_CLK]
set delay_cells {}
foreach stage {0 1 2 3} {
  lappend delay_cells [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $late_pin \
    -buffer_name late_clock_delay$stage -net_name late_clock$stage]
}
puts "delay cells in front of $late_macro/A_CLK: [lmap cell $delay_cells {get_full_name $cell}]"
