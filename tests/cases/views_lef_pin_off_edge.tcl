# A copy of the block's abstract in which the pin of dose bit m_axis_tdata[7] stands
# 20 um inside the west edge: scripts/check_lef.tcl must fail on it.
# Usage: LEF=in.lef OUT=out.lef tclsh tests/cases/views_lef_pin_off_edge.tcl
set pin {m_axis_tdata[7]}
set shift 20.0

set input [open $::env(LEF)]
set lines [split [read $input] "\n"]
close $input
set inside 0
set moved 0
set edited {}
foreach line $lines {
  if {$line eq "  PIN $pin"} { set inside 1 }
  if {$line eq "  END $pin"} { set inside 0 }
  if {$inside && [regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
    set line [format "%s %.3f %s %.3f %s ;" $head [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
    incr moved
  }
  lappend edited $line
}
if {$moved != 1} { error "found $moved shapes of $pin in $::env(LEF), not one" }
set output [open $::env(OUT) w]
puts -nonewline $output [join $edited "\n"]
close $output
puts "moved $pin $shift um east in $::env(OUT)"
