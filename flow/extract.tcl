# Usage: EXTRACT_DB=NAME.odb EXTRACT_SPEF=NAME.spef, inside the flow's results folder
# Writes NAME.spef (nominal) and NAME_slow.spef and NAME_fast.spef, whose
# capacitance unit carries the corner's scale (flow/corner_scale.tcl).
# Parasitics of the routed wires, in a session of its own, since extraction drops
# the router's patches from the database that it works on.
read_db $::env(RESULTS_DIR)/$::env(EXTRACT_DB)

# Cut resistances of the kit's via definitions; the flow's estimates use less.
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)

# Per-corner copies: the same wires, with the capacitance unit scaled.
source [file join [file dirname [info script]] corner_scale.tcl]
set nominal $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
set input [open $nominal]
set text [read $input]
close $input
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT @SCALE@ PF" text]} {
  error "extract.tcl: no '*C_UNIT 1 PF' line in $nominal"
}
dict for {corner scale} $::pec_corner_cap_scale {
  set output [open [file rootname $nominal]_$corner.spef w]
  puts -nonewline $output [string map [list @SCALE@ $scale] $text]
  close $output
}
