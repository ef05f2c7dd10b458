# A copy of the block's timing model in which the setup of pixel bit s_axis_tdata[5]
# is 50 ps longer than timed: scripts/compare_model.tcl must fail on it.
# Usage: LIBERTY=in.lib OUT=out.lib tclsh tests/cases/views_model_arc.tcl
set pin {s_axis_tdata[5]}
set change 0.050

set input [open $::env(LIBERTY)]
set lines [split [read $input] "\n"]
close $input
set current ""
set timing_type ""
set changed 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> current]} { set timing_type "" }
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type
  if {$current eq $pin && $timing_type eq "setup_rising" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head value tail]} {
    set line "$head[format %.5f [expr {$value + $change}]]$tail"
    incr changed
  }
  lappend edited $line
}
if {$changed == 0} { error "found no setup arc of $pin in $::env(LIBERTY)" }
set output [open $::env(OUT) w]
puts -nonewline $output [join $edited "\n"]
close $output
puts "made the setup of $pin $change ns longer in $::env(OUT)"
