# DRIVERS SIZED FOR THEIR ROUTED LOADS
# repair_design on the routed database buffers for fanout and slew, and its new
# buffers' wires came out far longer than its estimate: on f4's database, after
# a round of resizing, a second round with repair_design put buf_1 fanout
# buffers on 550 fF of routed wire and took setup from +0.308 to -9.597 ns.
# pec_size_drivers mends slew and capacitance by resizing alone: the driver of
# each pin over its limit at either corner takes the next larger size of its
# own cell family (sg13g2_NAME_N), up to pec_drive_steps sizes, and keeps its
# nets. A driver with no larger size is named in the log and left: a buffer
# put in by insert_buffer or by the database, once the round's incremental
# route had started, stopped the repair that followed with EST-0104
# (inconsistent parasitics state), on g2's database.
set ::pec_drive_steps 2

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
        utl::info FLW 974 "ECO: $name ($master) drives a pin over its limit and has no larger size; left."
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
