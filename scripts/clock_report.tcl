# Usage: DESIGN=FILE.odb SPEF=FILE.spef MODE=func|mbist|shift|capture CORNER=slow|typ|fast [CLOCK_EDIT=FILE.tcl]
#          openroad -no_splash -exit scripts/clock_report.tcl   (from the project root)
# CLOCK_EDIT names a Tcl file that is sourced after the design and its parasitics are
# loaded and before the constraints are read, to change the layout under test.

set skew_limit 0.600
set listed_pins 5
set clock_gate_cells {sg13g2_lgcp_1 sg13g2_slgcp_1}
set macro_clock_modes {func mbist}   ;# the memory clock gates stay shut while test_mode is 1

foreach name {DESIGN SPEF MODE CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set design $::env(DESIGN)
set spef $::env(SPEF)
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func mbist shift capture}} { error "unknown mode $mode" }
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $stdcell_corners $corner]} { error "unknown corner $corner" }
set sdc constraints/$mode.sdc
foreach file [list $design $spef $sdc] {
  if {![file exists $file]} { error "no file $file" }
}

# DESIGN AND ONE CORNER
# A single corner per session: with several, OpenSTA mixes their latencies.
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
# Listed before the layout edit, whose new nets are not in the SPEF.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set expected {}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (?:partially )?unannotated drivers} $line -> count]} {
    lappend expected $count
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    lappend unannotated $driver
  } elseif {[string trim $line] ne ""} {
    error "cannot read the line '$line' of the parasitic annotation report"
  }
}
if {[llength $expected] != 2 || [tcl::mathop::+ {*}$expected] != [llength $unannotated]} {
  error "the parasitic annotation report counts $expected drivers and lists [llength $unannotated]"
}

# LAYOUT EDIT UNDER TEST
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  if {![file exists $::env(CLOCK_EDIT)]} { error "no file $::env(CLOCK_EDIT)" }
  puts "layout edit: $::env(CLOCK_EDIT)"
  source $::env(CLOCK_EDIT)
}

# CONSTRAINTS
# The derates of the SDC are set back to 1, so that each arrival is the nominal one
# and early and late agree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

puts "clock report: mode $mode, corner $corner"
puts "design $design"
puts "parasitics $spef"
foreach file $liberty_files { puts "liberty $file" }
puts ""

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# A clock net without parasitics would be timed as a bare pin load.
set bare_clock_nets {}
foreach driver $unannotated {
  set pin [get_pins -quiet $driver]
  if {![llength $pin]} { set pin [get_ports -quiet $driver] }
  if {![llength $pin]} { error "cannot find the driver $driver" }
  if {![llength [get_property $pin clocks]]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  lappend bare_clock_nets [get_full_name $net]
}
if {[llength $bare_clock_nets]} {
  fail "[llength $bare_clock_nets] clock nets have no parasitics: [lrange $bare_clock_nets 0 4]"
}

# Clock edge on which a register or macro master samples, from its clock-to-output arcs
proc active_edge {lib_cell} {
  foreach arc_set [$lib_cell timing_arc_sets] {
    if {[$arc_set role] eq "Reg Clk to Q"} { return [[lindex [$arc_set timing_arcs] 0] from_edge_name] }
  }
  error "[get_name $lib_cell] has no clock-to-output arc"
}

# Arrival of the clock's edge at a pin, less the time of that edge at the clock's source.
# The opposite edge must give the same latency within half the shorter phase, or the
# pin sees the clock inverted.
proc latency {pin clock edge} {
  set times {}
  foreach transition {rise fall} {
    set arrival [get_property $pin arrival_max_$transition]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "[get_full_name $pin] has no $transition arrival of [get_name $clock] ($arrival)"
    }
    dict set times $transition [expr {$arrival - [sta::time_sta_ui [$clock time $transition]]}]
  }
  set period [get_property $clock period]
  set high [sta::time_sta_ui [expr {[$clock time fall] - [$clock time rise]}]]
  set phase [expr {min($high, $period - $high)}]
  set value [dict get $times $edge]
  if {abs([dict get $times rise] - [dict get $times fall]) > $phase / 2} {
    error "[get_full_name $pin] sees [get_name $clock] inverted ($times)"
  }
  if {$value < 0 || $value >= $period} {
    error "[get_full_name $pin]: latency $value ns of [get_name $clock] is outside its period"
  }
  return $value
}

# SINKS BY CLOCK
# Registers and macro clock pins; clock gates are listed apart.
set sinks {}
set gates {}
set unclocked_macros {}
set edges {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in $clock_gate_cells} continue
  set kind [expr {[dict exists $macro_masters $master] ? "macro" : "register"}]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    if {$kind eq "macro" && $mode ni $macro_clock_modes} {
      lappend unclocked_macros [get_full_name $cell]
    } else {
      fail "[get_full_name $pin] is reached by no clock"
    }
    continue
  }
  if {[llength $clocks] > 1} {
    fail "[get_full_name $pin] is reached by [llength $clocks] clocks ([lmap clock $clocks {get_name $clock}])"
    continue
  }
  if {![dict exists $edges $master]} { dict set edges $master [active_edge [get_lib_cells */$master]] }
  set clock [lindex $clocks 0]
  set value [latency $pin $clock [dict get $edges $master]]
  dict lappend sinks [get_name $clock] [list $value [get_full_name $pin] $kind [get_full_name $cell]]
}
foreach master $clock_gate_cells {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    dict lappend gates [get_name [lindex $clocks 0]] [latency $pin [lindex $clocks 0] rise]
  }
}
if {[llength $unclocked_macros]} {
  puts "macros not clocked in $mode mode: [llength $unclocked_macros]"
  puts ""
}

# REPORT BY CLOCK
set summary {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts "CLOCK $clock (period [format %.3f [get_property [get_clocks $clock] period]] ns)"
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no register or macro clock pin"
    lappend summary [format "%-8s %-6s %-11s %6d %8s %8s %8s %s" $mode $corner $clock 0 - - - FAIL]
    puts ""
    continue
  }
  set sorted [lsort -real -index 0 [dict get $sinks $clock]]
  set latencies [lmap sink $sorted {lindex $sink 0}]
  set count [llength $sorted]
  set macro_count [llength [lsearch -all -index 2 $sorted macro]]
  set minimum [lindex $latencies 0]
  set maximum [lindex $latencies end]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
  set skew [expr {$maximum - $minimum}]
  puts [format "  pins %d (%d registers, %d macro clock pins)" $count [expr {$count - $macro_count}] $macro_count]
  puts [format "  latency min %.3f, mean %.3f, max %.3f ns, skew %.3f ns" $minimum $mean $maximum $skew]
  puts "  earliest:"
  foreach sink [lrange $sorted 0 [expr {$listed_pins - 1}]] {
    puts [format "    %.3f  %s" [lindex $sink 0] [lindex $sink 1]]
  }
  puts "  latest:"
  foreach sink [lreverse [lrange $sorted end-[expr {$listed_pins - 1}] end]] {
    puts [format "    %.3f  %s" [lindex $sink 0] [lindex $sink 1]]
  }
  if {[dict exists $gates $clock]} {
    set gate_latencies [lsort -real [dict get $gates $clock]]
    puts [format "  clock gates (not judged): %d, latency %.3f to %.3f ns" \
      [llength $gate_latencies] [lindex $gate_latencies 0] [lindex $gate_latencies end]]
  }

  # MACROS AGAINST THEIR READ REGISTERS
  # Read registers are the registers whose data pins the macro's outputs reach
  # through combinational logic.
  if {$macro_count} {
    set register_latency {}
    foreach sink $sorted {
      if {[lindex $sink 2] eq "register"} { dict set register_latency [lindex $sink 3] [lindex $sink 0] }
    }
    puts [format "  %-36s %7s %6s %8s %8s %16s %s" macro latency reads "read min" "read max" "macro - read min" "reads before macro"]
    foreach sink [lsearch -all -inline -index 2 $sorted macro] {
      lassign $sink macro_latency pin kind cell
      set outputs [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
      set read_latencies {}
      foreach endpoint [get_fanout -from $outputs -flat -endpoints_only] {
        set reader [get_full_name [get_cells -of_objects $endpoint]]
        if {[dict exists $register_latency $reader]} { lappend read_latencies [dict get $register_latency $reader] }
      }
      set read_latencies [lsort -real $read_latencies]
      if {![llength $read_latencies]} {
        fail "$cell has no read register on $clock"
        continue
      }
      set earlier 0
      foreach value $read_latencies {
        if {$value < $macro_latency} { incr earlier }
      }
      puts [format "  %-36s %7.3f %6d %8.3f %8.3f %+16.3f %d" $cell $macro_latency [llength $read_latencies] \
        [lindex $read_latencies 0] [lindex $read_latencies end] [expr {$macro_latency - [lindex $read_latencies 0]}] $earlier]
    }
  }

  if {$skew > $skew_limit} {
    fail [format "%s skew %.3f ns exceeds %.3f ns" $clock $skew $skew_limit]
    set verdict FAIL
  } else {
    puts [format "PASS: %s skew %.3f ns within %.3f ns" $clock $skew $skew_limit]
    set verdict PASS
  }
  lappend summary [format "%-8s %-6s %-11s %6d %8.3f %8.3f %8.3f %s" $mode $corner $clock $count $minimum $maximum $skew $verdict]
  puts ""
}

foreach line $summary { puts "SUMMARY $line" }
if {[llength $failures]} {
  puts "FAIL: [llength $failures] clock rules broken"
  exit 1
}
puts "PASS"
