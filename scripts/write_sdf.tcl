# Usage: DESIGN=FILE.odb SPEF=FILE.spef CORNER=slow|fast SDF=OUT.sdf
#          openroad -no_splash -exit scripts/write_sdf.tcl   (from the project root)
# Also writes OUT.sdf.latency with the mean shift_clk0 arrival at its registers,
# the reference for the scan pins' timing in the scan flush, and OUT.sdf.antennas
# with the antenna diodes, which the SDF loads and the final netlist leaves out.

foreach name {DESIGN SPEF CORNER SDF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set design $::env(DESIGN)
set spef $::env(SPEF)
set corner $::env(CORNER)
set sdf $::env(SDF)
set stdcell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $stdcell_corners $corner]} { error "unknown corner $corner" }
set sdc constraints/shift.sdc
foreach file [list $design $spef $sdc] {
  if {![file exists $file]} { error "no file $file" }
}

# DESIGN AND ONE CORNER
read_db $design
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$design holds no design" }
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict incr macro_masters [[$inst getMaster] getName] }
}
set liberty_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib]
foreach master [dict keys $macro_masters] {
  lappend liberty_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
}
foreach file $liberty_files {
  if {![file exists $file]} { error "no file $file" }
  read_liberty $file
}
read_spef $spef

# NETS WITHOUT PARASITICS
# Only drivers without loads (the tree's dummy loads) and tie cells may go without.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> driver]} { lappend unannotated $driver }
}
set untied {}
foreach driver $unannotated {
  set pin [get_pins -quiet $driver]
  if {![llength $pin]} { set pin [get_ports -quiet $driver] }
  if {![llength $pin]} { error "cannot find the driver $driver" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL" || $net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] && [get_property $cell ref_name] in {sg13g2_tiehi sg13g2_tielo}} continue
  lappend untied $driver
}
puts "drivers without parasitics: [llength $unannotated], with loads and not tie cells: [llength $untied]"
if {[llength $untied]} { error "drivers without parasitics: [lrange $untied 0 9]" }

# SHIFT CONSTRAINTS
# For the port drivers and loads and the shift clocks. The derates are set back to 1,
# so that the delays written are the corner's own.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# DELAYS
set file [open $sdf.antennas w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { puts $file [$inst getName] }
}
close $file
write_sdf -divider / -digits 4 -include_typ -no_timestamp $sdf
puts "wrote $sdf"

# SHIFT_CLK0 REFERENCE
# Mean rise arrival at the registers of shift_clk0, counted from the scan_clk edge
# that its group gate passes. The macros are not clocked in shift.
set clock [get_clocks shift_clk0]
set arrivals {}
foreach pin [all_registers -clock shift_clk0 -clock_pins] {
  if {[dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "[get_full_name $pin] has no arrival of shift_clk0"
  }
  lappend arrivals [expr {$arrival - [sta::time_sta_ui [$clock time rise]]}]
}
if {[llength $arrivals] == 0} { error "shift_clk0 reaches no register" }
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $sdf.latency w]
puts $file [format "shift_clk0_mean_ns %.4f" $mean]
close $file
puts [format "shift_clk0 at %d registers: %.3f to %.3f ns, mean %.3f ns" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] $mean]

