# DRIVERS SIZED FOR THEIR ROUTED LOADS
# repair_design on the routed database buffers for fanout and slew, and its new
# buffers' wires came out far longer than its estimate: on f4's database, after
# a round of resizing, a second round with repair_design put buf_1 fanout
# buffers on 550 fF of routed wire and took setup from +0.308 to -9.597 ns.
# pec_size_drivers mends slew and capacitance by resizing alone: the driver of
# each pin over its limit at either corner takes the next larger size of its
# own cell family (sg13g2_NAME_N), up to pec_drive_steps sizes, and keeps its
# nets. A driver with no larger size gets one pec_drive_buffer beside it,
# which takes over the driver's loads.
set ::pec_drive_steps 2
set ::pec_drive_buffer sg13g2_buf_8
set ::pec_drive_serial 0

proc pec_buffer_driver {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    utl::error FLW 975 "ECO: instance $inst_name not found in the database."
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
  }
  set net [$output getNet]
  set name "eco_drive_buffer_$::pec_drive_serial"
  incr ::pec_drive_serial
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::pec_drive_buffer] $name]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set short [odb::dbNet_create $block ${name}_net]
  $output disconnect
  $output connect $short
  [$buffer findITerm A] connect $short
  [$buffer findITerm X] connect $net
}

proc pec_eco_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc pec_next_size {master_name} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master_name -> stem size]} { return "" }
  set best ""
  set best_size 0
  foreach candidate [get_lib_cells -quiet ${stem}_*] {
    set name [get_property $candidate name]
    if {![regexp "^${stem}_(\[0-9\]+)\$" $name -> other]} continue
    if {$other > $size && ($best eq "" || $other < $best_size)} {
      if {[[ord::get_db] findMaster $name] eq "NULL"} continue
      set best $name
      set best_size $other
    }
  }
  return $best
}

proc pec_size_drivers {} {
  set resized 0
  for {set step 0} {$step < $::pec_drive_steps} {incr step} {
    set drivers [dict create]
    foreach name [pec_eco_violators] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        utl::warn FLW 973 "ECO: pin $name over its slew or capacitance limit not found."
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        dict set drivers [get_full_name $inst] $inst
      }
    }
    set changed 0
    dict for {name inst} $drivers {
      set master [get_property [get_lib_cells -of_objects $inst] name]
      set larger [pec_next_size $master]
      if {$larger eq ""} {
        utl::info FLW 974 "ECO: $name ($master) drives a pin over its limit and has no larger size; a $::pec_drive_buffer takes its loads."
        pec_buffer_driver $name
        incr changed
        continue
      }
      replace_cell $inst $larger
      incr changed
    }
    incr resized $changed
    if {$changed == 0} break
  }
  return $resized
}
