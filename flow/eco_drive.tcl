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

# BUFFERS WHERE NO LARGER SIZE IS LEFT
# A driver at its family's largest size keeps its violation after the resizing:
# on g2's routed wires the repeater u_stripe_buffer/wire14320, a buf_16, drove
# a stripe-buffer macro's data input at 0.685 ns against the macro pin's limit
# of 0.595 ns; on f4's, a write-group scan flop (sdfrbpq_2) drove 660 fF
# against 300. pec_buffer_pins gives each such pin a buffer of its own:
# - a load pin gets a buffer at the pin, which drives that pin alone, so the
#   long wire ends on the buffer's input, whose limit is the library's;
# - a driver's own pin gets a buffer beside the driver, which takes all of
#   the net's loads, so the driver sees one short wire.
# The buffers are made in the database, and the caller estimates their nets
# and reads the extracted wires again, as after the resizing.
set ::pec_pin_buffer sg13g2_buf_4
set ::pec_driver_buffer sg13g2_buf_8
set ::pec_pin_buffer_limit 20

proc pec_eco_new_name {} {
  set block [ord::get_db_block]
  set serial 0
  while {[$block findInst "eco_drive_buffer_$serial"] ne "NULL" || [$block findNet "eco_drive_net_$serial"] ne "NULL"} {
    incr serial
  }
  return $serial
}

proc pec_eco_insert {master_name x y old_net iterms} {
  set block [ord::get_db_block]
  set serial [pec_eco_new_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "eco_drive_buffer_$serial"]
  set box [$buffer getBBox]
  $buffer setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "eco_drive_net_$serial"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm X] connect $net
  return "eco_drive_buffer_$serial"
}

proc pec_buffer_pins {} {
  set added 0
  set done [dict create]
  foreach name [pec_eco_violators] {
    if {$added >= $::pec_pin_buffer_limit} {
      utl::warn FLW 983 "ECO: more than $::pec_pin_buffer_limit pins need a buffer; the rest are left."
      break
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $done [$net getName]]} continue
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} continue
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[pec_next_size $driver_master] ne ""} continue
    if {[$iterm isOutputSignal]} {
      set loads {}
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} { lappend loads $other }
      }
      set box [[$iterm getInst] getBBox]
      set buffer [pec_eco_insert $::pec_driver_buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net $loads]
      dict set done [$net getName] 1
      utl::info FLW 984 "ECO: $name ($driver_master) over its limit: $buffer beside it takes its [llength $loads] loads."
    } else {
      set box [$iterm getBBox]
      set buffer [pec_eco_insert $::pec_pin_buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net [list $iterm]]
      utl::info FLW 984 "ECO: $name over its limit, driven by [[$driver getInst] getName] ($driver_master): $buffer at the pin drives it alone."
    }
    incr added
  }
  return $added
}
