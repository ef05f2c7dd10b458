# Usage: SIDE=block DESIGN=FILE.odb SPEF=FILE.spef CORNER=slow|typ|fast WORK=FOLDER
#          openroad -no_splash -exit scripts/compare_model.tcl   (from the project root), then
#        SIDE=model LIBERTY=piave_pec_CORNER.lib LIBERTY_EARLY=piave_pec_CORNER_early.lib
#          CORNER=slow|typ|fast WORK=FOLDER sta -no_init -no_splash -exit scripts/compare_model.tcl
# The block side times the routed block in the functional mode at one corner and
# writes its port timing, the constraints and a top that holds the model to WORK.
# The model side times that top with the timing model and compares the two, port
# by port, for each stream port group and for mbist_en. Prints the table, then FAIL or PASS.

set tolerance 0.010                     ;# ns, on every compared figure
set left_out {set_driving_cell set_input_delay set_output_delay set_timing_derate}
set groups {
  pixel_data_in    input  {s_axis_tdata[*]}
  pixel_control_in input  {s_axis_tuser[*] s_axis_tlast s_axis_tvalid}
  dose_ready_in    input  {m_axis_tready}
  dose_data_out    output {m_axis_tdata[*]}
  dose_control_out output {m_axis_tuser[*] m_axis_tlast m_axis_tvalid}
  pixel_ready_out  output {s_axis_tready}
  bist_request_in  input  {mbist_en}
}

foreach name {SIDE CORNER WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set side $::env(SIDE)
set corner $::env(CORNER)
set work $::env(WORK)
if {$side ni {block model}} { error "SIDE must be block or model" }
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $stdcell_corners $corner]} { error "unknown corner $corner" }
file mkdir $work
set top piave_pec
set holder ${top}_model_top
set sdc $work/func_ports_free.sdc
set table $work/block_$corner.txt

# Copy of a constraint file, and of the project files that it sources, without
# the lines that start one of the named commands. Returns the lines left out.
proc copy_without {source target commands} {
  upvar #0 work work
  set input [open $source]
  set lines [split [read $input] "\n"]
  close $input
  set dropped {}
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*(\S+)} $line -> command] && $command in $commands} {
      if {[string index [string trimright $line] end] eq "\\"} { error "$source: cannot leave out the continued line '$line'" }
      lappend dropped $line
      continue
    }
    if {[regexp {^(\s*source\s+)(constraints/\S+)(.*)$} $line -> head file tail]} {
      set copy $work/[file tail $file]
      lappend dropped {*}[copy_without $file $copy $commands]
      set line "$head$copy$tail"
    }
    lappend kept $line
  }
  set output [open $target w]
  puts -nonewline $output [join $kept "\n"]
  close $output
  return $dropped
}

# Port timing with every input 0 ns after the clock edge at its port and every
# output due 0 ns after it, as the model is written: the setup and hold that the
# block needs at an input pin, and the latest and earliest output after the clock.
proc measure {} {
  upvar #0 groups groups
  set clock [all_clocks]
  if {[llength $clock] != 1} { error "expected one clock, found [llength $clock]" }
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock [all_outputs]
  set found {}
  foreach {group direction patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} { error "no port matches $patterns" }
    foreach port $ports {
      set name [get_full_name $port]
      if {[get_property $port direction] ne $direction} { error "$name is not an $direction" }
      foreach {delay figure} {max late min early} {
        if {$direction eq "input"} {
          set paths [find_timing_paths -from $port -path_delay $delay -sort_by_slack -group_path_count 1]
        } else {
          set paths [find_timing_paths -to $port -path_delay $delay -sort_by_slack -group_path_count 1]
        }
        if {![llength $paths]} { error "no $delay path through $name" }
        set slack [get_property [lindex $paths 0] slack]
        # setup = period - slack, hold = -slack; clock to output: period - slack, slack
        set value [dict get [list input,late [expr {$period - $slack}] input,early [expr {-$slack}] \
          output,late [expr {$period - $slack}] output,early $slack] $direction,$figure]
        dict set found $name $figure $value
      }
    }
  }
  return $found
}

# BLOCK
if {$side eq "block"} {
  foreach name {DESIGN SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "no file for $name" }
  }
  read_db $::env(DESIGN)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$::env(DESIGN) holds no design" }
  set macro_masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macro_masters [[$inst getMaster] getName] 1 }
  }
  set files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib]
  foreach master [dict keys $macro_masters] {
    lappend files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
  }
  foreach file $files {
    if {![file exists $file]} { error "no file $file" }
    read_liberty $file
  }
  read_spef $::env(SPEF)

  # Constraints as for the model, which sets the port delays, loads and derates
  # aside and has no drivers
  set ::clock_tree_built 1
  set dropped [copy_without constraints/func.sdc $sdc $left_out]
  read_sdc $sdc
  set block_timing [measure]

  # The derates of the constraints, which the model does not carry
  set derates [lsearch -all -inline -regexp $dropped {^\s*set_timing_derate}]
  if {![llength $derates]} { error "the functional constraints set no derate" }
  foreach line $derates { eval $line }
  set derated [measure]
  set output [open $table w]
  dict for {name figures} $block_timing {
    puts $output [list $name [dict get $figures late] [dict get $figures early] \
      [dict get $derated $name late] [dict get $derated $name early]]
  }
  close $output

  # Top for the model: every signal port straight to the model's pin
  set declarations {}
  set connections {}
  set buses {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [dict get {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set bus_direction $base $direction
    } else {
      lappend declarations "  $direction $name"
      lappend connections ".$name\($name\)"
    }
  }
  dict for {base indices} $buses {
    lappend declarations "  [dict get $bus_direction $base] \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base"
    lappend connections ".$base\($base\)"
  }
  set output [open $work/$holder.v w]
  puts $output "// Generated by scripts/compare_model.tcl: the timing model alone in a top.\nmodule $holder ("
  puts $output "[join $declarations ",\n"]\n);\n  $top u_model ([join $connections {, }]);\nendmodule"
  close $output
  puts "written $table and $work/$holder.v"
  exit
}

# MODEL
# The early model serves the early paths (hold and the earliest output).
foreach name {LIBERTY LIBERTY_EARLY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach file [list $::env(LIBERTY) $::env(LIBERTY_EARLY) $table $sdc $work/$holder.v] {
  if {![file exists $file]} { error "no file $file; run the block side first" }
}
read_liberty -max $::env(LIBERTY)
read_liberty -min $::env(LIBERTY_EARLY)
read_verilog $work/$holder.v
link_design $holder
set ::clock_tree_built 1
read_sdc $sdc
set model_timing [measure]

set input [open $table]
set block_timing {}
foreach line [split [string trim [read $input]] "\n"] {
  if {[llength $line] != 5} { error "cannot read the line '$line' of $table" }
  dict set block_timing [lindex $line 0] [lrange $line 1 end]
}
close $input

set failures 0
puts "models [file tail $::env(LIBERTY)] and [file tail $::env(LIBERTY_EARLY)] against the block at the $corner corner, tolerance [format %.0f [expr {$tolerance * 1000}]] ps"
puts [format "%-17s %-16s %9s %9s %9s %10s  %s" group figure model_ns block_ns worst_ps derated_ns worst_port]
foreach {group direction patterns} $groups {
  set figures [expr {$direction eq "input" ? {setup hold} : {clock_to_out_max clock_to_out_min}}]
  foreach figure $figures index {0 1} {
    set model_worst ""
    set block_worst ""
    set derated_worst ""
    set worst_difference 0.0
    set worst_port ""
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {![dict exists $block_timing $name]} { error "the block side has no figures for $name" }
      set model_value [dict get $model_timing $name [lindex {late early} $index]]
      set block_value [lindex [dict get $block_timing $name] $index]
      set derated_value [lindex [dict get $block_timing $name] [expr {$index + 2}]]
      set pick [expr {$figure eq "clock_to_out_min" ? "min" : "max"}]
      foreach {worst value} [list model_worst $model_value block_worst $block_value derated_worst $derated_value] {
        set $worst [expr {[set $worst] eq "" ? $value : [tcl::mathfunc::$pick [set $worst] $value]}]
      }
      set difference [expr {$model_value - $block_value}]
      if {abs($difference) >= abs($worst_difference)} {
        set worst_difference $difference
        set worst_port $name
      }
    }
    set verdict [expr {abs($worst_difference) > $tolerance ? "FAIL" : "ok"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%-17s %-16s %9.3f %9.3f %+9.1f %10.3f  %s %s" $group $figure $model_worst $block_worst \
      [expr {1000 * $worst_difference}] $derated_worst $worst_port $verdict]
  }
}
if {$failures} {
  puts "FAIL: $failures figures of the model differ from the block by more than [format %.0f [expr {$tolerance * 1000}]] ps"
  exit 1
}
puts "PASS: the model's port timing is within [format %.0f [expr {$tolerance * 1000}]] ps of the block's"
