# Usage: SPEF=FILE, inside the flow after the ECO
# Timing of the ECO's database on its extracted parasitics, each corner on its
# scaled copy (flow/extract.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(SPEF)]_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(PEC_FLOW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
