# Usage: DESIGN=FILE.odb SPEF=FILE.spef MODE=func|mbist CORNER=slow|typ|fast [EDIT=FILE.tcl]
#          openroad -no_splash -exit scripts/reset_assertion.tcl   (from the project root)
# EDIT names a Tcl file that is sourced after the constraints are read, to change
# the design under test.
#
# Reset assertion: in the functional and BIST modes the fall of rst_n must reach
# every register's reset pin within 4.6 ns (the period less the outside 4.0 ns,
# constraints/pixel_ports.tcl). The reset mux passes the synchronizer's output
# there, so the fall runs from the pin through the clear-to-output arc of the
# synchronizer's second flop, the mux and the reset tree. The sign-off's timer
# cannot bound it: OpenSTA ends a path at a pin with Liberty checks only at one
# of its checks, and a reset pin's checks (recovery, removal) time its rise. This
# check finds the latest fall at every reset pin, with the clear arcs of the
# synchronizer's flops enabled and every other register's clear arc left
# untimed, as it is by default. Prints the worst pins, then PASS
# or FAIL; fails when a reset pin is not reached.

set limit_ns 4.6
set listed_pins 5

foreach name {DESIGN SPEF MODE CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set design $::env(DESIGN)
set spef $::env(SPEF)
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func mbist}} { error "mode $mode does not pass the reset through the synchronizer" }
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $stdcell_corners $corner]} { error "unknown corner $corner" }
set sdc constraints/$mode.sdc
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
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# CLEAR ARCS
# Only the fall from rst_n may reach the reset tree: the synchronizer's clock to
# output arcs are cut in this session, so no clocked arrival mixes in.
set synchronizer {}
set others {}
foreach register [all_registers -edge_triggered -cells] {
  set name [get_full_name $register]
  if {![llength [get_pins -quiet $name/RESET_B]]} { continue }
  if {[string match u_reset_sync/* $name]} { lappend synchronizer $register } else { lappend others $register }
}
if {[llength $synchronizer] != 2} { error "expected the synchronizer's two flops, found [llength $synchronizer]" }
set ::sta_preset_clear_arcs_enabled 1
set_disable_timing -from RESET_B -to Q $others
set_disable_timing -from CLK -to Q $synchronizer

if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  if {![file exists $::env(EDIT)]} { error "no file $::env(EDIT)" }
  puts "edit under test: $::env(EDIT)"
  source $::env(EDIT)
}

# LATEST FALL AT EVERY RESET PIN
report_worst_slack -max
set reset_pins [all_registers -async_pins]
set arrivals {}
set missing {}
foreach pin $reset_pins {
  set arrival [get_property $pin arrival_max_fall]
  if {[string is double -strict $arrival] && $arrival >= 0.0 && $arrival < 1e6} {
    dict set arrivals [get_full_name $pin] $arrival
  } else {
    lappend missing [get_full_name $pin]
  }
}

puts "reset assertion: mode $mode, corner $corner, [llength $reset_pins] reset pins, limit $limit_ns ns"
set sorted [lsort -real -decreasing -stride 2 -index 1 $arrivals]
foreach {pin arrival} [lrange $sorted 0 [expr {2 * $listed_pins - 1}]] {
  puts [format "  %-70s %7.3f ns" $pin $arrival]
}
set worst [lindex $sorted 1]
set failed 0
if {[llength $missing]} {
  puts "FAIL: [llength $missing] reset pins not reached from rst_n, first [lindex $missing 0]"
  set failed 1
}
if {$worst eq "" || $worst > $limit_ns} {
  puts [format "FAIL: the latest reset fall arrives at %s ns, over %.1f ns" $worst $limit_ns]
  set failed 1
}
if {$worst ne ""} {
  report_checks -from [get_ports rst_n] -fall_to [get_pins [lindex $sorted 0]] -unconstrained -format full -digits 3
}
puts [format "SUMMARY %s %s pins %d latest_ns %.3f limit_ns %.1f %s" $mode $corner [llength $reset_pins] \
  [expr {$worst eq "" ? -1 : $worst}] $limit_ns [expr {$failed ? "FAIL" : "PASS"}]]
if {$failed} { exit 1 }
puts "PASS: every reset pin falls within $limit_ns ns of rst_n"
