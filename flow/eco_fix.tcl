# Usage: inside the flow, as flow/route_eco.tcl (same environment), on the ECO's
# chosen database (flow/flow.mk, LAST SLEW AND CAPACITANCE PINS).
# One round of flow/route_eco.tcl with the drive repair alone, in which every
# pin over its slew or capacitance limit gets a buffer of its own
# (pec_buffer_pins in flow/eco_drive.tcl) and no driver is resized: a load pin
# gets a buffer at the pin that drives it alone, and a driver's own pin a
# buffer beside the driver that takes the net's loads. Every other step of the
# round (legalization, diodes at the macros, routing of the changed nets,
# antenna rounds, fill, record) is route_eco.tcl's.
#
# Resizing was not enough on run q1: round 2 of its ECO resized
# u_stripe_buffer/wire16246 from buf_8 to buf_16, legalization moved the larger
# cell, and the routed net to u_stripe_buffer/u_sram4's A_DIN[31] came back at
# 0.576 pF of wire (0.276 before), with 1.089 ns of slew at the macro pin
# against its limit of 0.595 ns at the slow corner.
#
# The two procedures of eco_drive.tcl are redefined as soon as route_eco.tcl has
# sourced that file: pec_size_drivers resizes nothing, and pec_next_size names
# no larger size, so that pec_buffer_pins takes every pin over its limit.
proc pec_fix_drive_procs {command code result operation} {
  if {[file tail [lindex $command end]] ne "eco_drive.tcl"} return
  proc ::pec_size_drivers {} { return 0 }
  proc ::pec_next_size {master_name} { return "" }
  utl::info FLW 908 "ECO last round: no driver resized; each pin over its slew or capacitance limit gets a buffer."
}
trace add execution source leave pec_fix_drive_procs
source [file join [file dirname [info script]] route_eco.tcl]
