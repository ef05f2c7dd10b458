# Usage: DESIGN=FILE.odb SPEF=FILE.spef OUT=FOLDER VIEW=lef|sdc|model [MODE=func|mbist|shift|capture]
#          [CORNER=slow|typ|fast] [WORK=FOLDER] openroad -no_splash -exit scripts/views.tcl   (from the project root)
# One view per session, since with several corners loaded OpenSTA mixes their delays:
#   lef    piave_pec.lef, the abstract for chip integration
#   sdc    piave_pec_MODE.sdc, the mode's constraints resolved at the slow corner
#   model  piave_pec_CORNER.lib and piave_pec_CORNER_early.lib, the late and early
#          timing models of the functional mode at the corner
# WORK (default OUT_work) takes the run-time copies of the constraints.

foreach name {DESIGN OUT VIEW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set view $::env(VIEW)
if {$view ni {lef sdc model}} { error "unknown view $view" }
set out $::env(OUT)
set work [expr {[info exists ::env(WORK)] && $::env(WORK) ne "" ? $::env(WORK) : "${out}_work"}]
file mkdir $out $work
if {![file exists $::env(DESIGN)]} { error "no file $::env(DESIGN)" }

read_db $::env(DESIGN)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$::env(DESIGN) holds no design" }
set top [$block getName]

# ABSTRACT
# Pins and supply taps as the database holds them. Every routing layer up to
# TopMetal1 is obstructed over the whole outline except a notch of one track
# pitch around each pin on its layer, so the chip can reach a pin only along
# its own layer from outside the edge, and routes over the block only on TopMetal2.
set obstructed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

proc um {value} {
  upvar #0 block block
  return [format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}]]
}

# The die less the notches, as rectangles: the die is cut into vertical slabs at
# every notch edge, and each slab keeps the intervals that no notch covers.
proc rectangles_without {die notches} {
  lassign $die x0 y0 x1 y1
  set xs [list $x0 $x1]
  foreach notch $notches {
    lappend xs [expr {max($x0, [lindex $notch 0])}] [expr {min($x1, [lindex $notch 2])}]
  }
  set xs [lsort -integer -unique $xs]
  set rectangles {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set covered {}
    foreach notch $notches {
      lassign $notch nx0 ny0 nx1 ny1
      if {$nx0 <= $left && $nx1 >= $right} { lappend covered [list [expr {max($y0, $ny0)}] [expr {min($y1, $ny1)}]] }
    }
    set y $y0
    foreach interval [lsort -integer -index 0 $covered] {
      lassign $interval bottom upper
      if {$bottom > $y} { lappend rectangles [list $left $y $right $bottom] }
      set y [expr {max($y, $upper)}]
    }
    if {$y < $y1} { lappend rectangles [list $left $y $right $y1] }
  }

  # Neighbouring slabs with the same interval become one rectangle
  set rows {}
  foreach rectangle $rectangles {
    dict lappend rows [lrange $rectangle 1 1],[lindex $rectangle 3] $rectangle
  }
  set merged {}
  dict for {key row} $rows {
    set current ""
    foreach rectangle [lsort -integer -index 0 $row] {
      if {$current ne "" && [lindex $current 2] == [lindex $rectangle 0]} {
        lset current 2 [lindex $rectangle 2]
      } else {
        if {$current ne ""} { lappend merged $current }
        set current $rectangle
      }
    }
    lappend merged $current
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $merged]]
}

if {$view eq "lef"} {
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[$die xMin] != 0 || [$die yMin] != 0} { error "the die does not start at the origin" }
  set lef [open $out/$top.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS [$block getDbUnitsPerMicron] ;\nEND UNITS\n"
  puts $lef "MACRO $top\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $top 0 0 ;\n  SIZE [um [$die dx]] BY [um [$die dy]] ;"

  # Pins
  set notches {}
  set bterms {}
  foreach bterm [$block getBTerms] { dict set bterms [$bterm getName] $bterm }
  foreach name [lsort -dictionary [dict keys $bterms]] {
    set bterm [dict get $bterms $name]
    set use [expr {[$bterm getSigType] in {POWER GROUND CLOCK} ? [$bterm getSigType] : "SIGNAL"}]
    set direction [$bterm getIoType]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { error "[$bterm getName] has no pin shape" }
    puts $lef "  PIN [$bterm getName]\n    DIRECTION $direction ;\n    USE $use ;"
    foreach bpin $bpins {
      puts $lef "    PORT"
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set pitch [$layer getPitch]
        puts $lef "      LAYER [$layer getName] ;\n        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
        dict lappend notches [$layer getName] [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
          [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
      }
      puts $lef "    END"
    }
    puts $lef "  END [$bterm getName]"
  }

  # Obstructions
  puts $lef "  OBS"
  foreach name $obstructed_layers {
    if {[$tech findLayer $name] eq "NULL"} { error "the technology has no layer $name" }
    puts $lef "    LAYER $name ;"
    set layer_notches [expr {[dict exists $notches $name] ? [dict get $notches $name] : {}}]
    foreach rectangle [rectangles_without $die_box $layer_notches] {
      puts $lef "      RECT [join [lmap value $rectangle { um $value }]] ;"
    }
  }
  puts $lef "  END\nEND $top\n\nEND LIBRARY"
  close $lef
  puts "written $out/$top.lef"
  exit
}

# TIMING VIEWS
foreach name {SPEF MODE CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $stdcell_corners $corner]} { error "unknown corner $corner" }
if {$mode ni {func mbist shift capture}} { error "unknown mode $mode" }
if {$view eq "sdc" && $corner ne "slow"} { error "the constraints are written at the slow corner" }
if {$view eq "model" && $mode ne "func"} { error "the timing model is of the functional mode" }
foreach file [list $::env(SPEF) constraints/$mode.sdc] {
  if {![file exists $file]} { error "no file $file" }
}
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

# Copy of a constraint file, and of the project files that it sources, without
# the lines that start one of the named commands. Returns the number left out.
proc copy_without {source target commands} {
  upvar #0 work work
  set input [open $source]
  set lines [split [read $input] "\n"]
  close $input
  set dropped 0
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*(\S+)} $line -> command] && $command in $commands} {
      if {[string index [string trimright $line] end] eq "\\"} { error "$source: cannot leave out the continued line '$line'" }
      incr dropped
      continue
    }
    if {[regexp {^(\s*source\s+)(constraints/\S+)(.*)$} $line -> head file tail]} {
      set copy $work/[file tail $file]
      incr dropped [copy_without $file $copy $commands]
      set line "$head$copy$tail"
    }
    lappend kept $line
  }
  set output [open $target w]
  puts -nonewline $output [join $kept "\n"]
  close $output
  return $dropped
}

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
if {$view eq "sdc"} {
  read_sdc constraints/$mode.sdc
  write_sdc $out/${top}_$mode.sdc
  puts "written $out/${top}_$mode.sdc"
  exit
}

# TIMING MODEL
# The model is written without the SDC's drivers and loads, which the chip
# supplies. write_timing_model counts the clock port's driving cell into every
# arc, and adds the port load, already in its clock to output delay, once more
# along the load axis of the arc.
set sdc $work/func_model.sdc
set dropped [copy_without constraints/func.sdc $sdc {set_driving_cell set_load}]
puts "constraints for the model: $sdc, $dropped set_driving_cell and set_load lines left out"
read_sdc $sdc
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
puts "written $out/${top}_$corner.lib"

# EARLY MODEL
# write_timing_model gives each clock to output arc the latest path only, which
# is optimistic for hold at the chip. The early model, read with read_liberty
# -min, has the same arcs less the gap between the latest and the earliest
# output at each port and edge, without derates as in the model.
unset_timing_derate
set shifts {}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set arrivals {}
    foreach delay {max min} {
      set paths [find_timing_paths -${edge}_to $port -path_delay $delay]
      if {[llength $paths]} { lappend arrivals [get_property [lindex [get_property [lindex $paths 0] points] end] arrival] }
    }
    if {[llength $arrivals] == 2} { dict set shifts $name cell_$edge [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}] }
  }
}
set input [open $out/${top}_$corner.lib]
set lines [split [read $input] "\n"]
close $input
set pin ""
set timing_type ""
set table ""
set moved 0
set early_lines {}
foreach line $lines {
  if {[regexp {^\s*library\s*\(\s*(\S+?)\s*\)} $line -> name]} { set line "library (${name}_early) \{" }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set timing_type "" }
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type
  if {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {}
  if {$timing_type eq "rising_edge" && [dict exists $shifts $pin $table] && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set shift [dict get $shifts $pin $table]
    set line "$head[join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift}] }] ,]$tail"
    incr moved
  }
  lappend early_lines $line
}
set expected [tcl::mathop::+ 0 {*}[lmap {name edges} $shifts { dict size $edges }]]
if {$moved != $expected} { error "moved $moved clock to output tables of the model, expected $expected" }
set output [open $out/${top}_${corner}_early.lib w]
puts -nonewline $output [join $early_lines "\n"]
close $output
set largest [tcl::mathfunc::min 0.0 {*}[concat {*}[lmap {name edges} $shifts { dict values $edges }]]]
puts [format "written %s: %d tables moved, at most %.1f ps earlier" $out/${top}_${corner}_early.lib $moved [expr {-1000 * $largest}]]
