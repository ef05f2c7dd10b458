# DIODES AT THE MACROS
# The technology's antenna rule (Ant.b, metal area over gate area, summed over the
# layers up to the one being etched) counts a driver or a diode only from the
# layer on which its own metal joins the net. Two kinds of gate can go
# unprotected by the net's driver on the lower layers:
#
# - the gate of a macro input. It sits inside the macro under a wire of the
#   macro's own, which the macro's LEF gives as up to 41% of the limit
#   (ANTENNAMAXAREACAR), and which check_antennas and repair_antennas see only
#   as that figure; the driver joins the net far away.
# - a gate that a macro output drives. The driver is inside the macro and joins
#   the net at the macro's Metal2 pin; the wire at the gate end can be
#   several layers away from it.
#
# Every such gate therefore gets a diode of its own, whatever the routes: one
# beside each signal input pin of a macro, and one beside each cell input that a
# macro output drives. The diode stands within pec_macro_diode_reach of its pin,
# so that the router joins it to the pin by a short wire on the lowest layers.
# The procedures keep what is in place: a pin that already has a diode of its
# net within reach gets none, so that a stage that changed the nets (the ECO's
# buffers) adds only what is missing.
#
# pec_put_macro_diodes puts the diodes in, unplaced rows left to the next
# legalization; pec_check_macro_diodes, after that legalization, counts the pins
# still without one within reach and writes them to a report.

set ::pec_macro_diode_cell sg13g2_antennanp
set ::pec_macro_diode_reach 20.0
set ::pec_macro_halo 2.0

# The pins that need a diode: {iterm x y} in database units, x and y the pin's
# centre.
proc pec_macro_diode_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lassign [$iterm getAvgXY] ok x y
        lappend pins [list $iterm $x $y]
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          if {[$load getInst] eq $macro || ![$load isInputSignal]} continue
          set master [[$load getInst] getMaster]
          if {[$master isBlock] || [$master getName] eq $::pec_macro_diode_cell} continue
          lassign [$load getAvgXY] ok x y
          lappend pins [list $load $x $y]
        }
      }
    }
  }
  return $pins
}

# A diode of the net within reach of {x y}: the distance is taken from the
# diode's centre, along x plus along y.
proc pec_has_diode_near {net x y} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$::pec_macro_diode_reach * $micron}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::pec_macro_diode_cell} continue
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dx + $dy <= $reach} { return 1 }
  }
  return 0
}

# Where a new diode goes: outside the macro, beyond its halo, at the pin, for
# a macro pin; just east of the cell, on its row, for a cell's pin. The next
# legalization moves it to the nearest free site.
proc pec_macro_diode_place {iterm x y master} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set halo [expr {round($::pec_macro_halo * $micron)}]
  if {![[$inst getMaster] isBlock]} {
    return [list [$box xMax] [$box yMin]]
  }
  set to_south [expr {$y - [$box yMin]}]
  set to_north [expr {[$box yMax] - $y}]
  set to_west [expr {$x - [$box xMin]}]
  set to_east [expr {[$box xMax] - $x}]
  set nearest [tcl::mathfunc::min $to_south $to_north $to_west $to_east]
  if {$nearest == $to_south} {
    return [list [expr {$x - $width / 2}] [expr {[$box yMin] - $halo - $height}]]
  } elseif {$nearest == $to_north} {
    return [list [expr {$x - $width / 2}] [expr {[$box yMax] + $halo}]]
  } elseif {$nearest == $to_west} {
    return [list [expr {[$box xMin] - $halo - $width}] [expr {$y - $height / 2}]]
  }
  return [list [expr {[$box xMax] + $halo}] [expr {$y - $height / 2}]]
}

proc pec_put_macro_diodes {stage} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::pec_macro_diode_cell]
  if {$master eq "NULL"} { utl::error FLW 900 "no cell $::pec_macro_diode_cell" }
  set serial 0
  set added 0
  set pins [pec_macro_diode_pins]
  foreach pin $pins {
    lassign $pin iterm x y
    set net [$iterm getNet]
    if {[pec_has_diode_near $net $x $y]} continue
    while {[$block findInst "macro_diode_$serial"] ne "NULL"} { incr serial }
    set diode [odb::dbInst_create $block $master "macro_diode_$serial"]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[pec_macro_diode_place $iterm $x $y $master]
    $diode setPlacementStatus PLACED
    incr added
  }
  global_connect
  utl::info FLW 903 "$stage: $added diodes put in beside macro inputs and the cell inputs that macros drive ([llength $pins] pins)."
  return $added
}

# After legalization: the pins without a diode of their net within reach, written
# to REPORT, one a line with the pin and its place in microns.
proc pec_check_macro_diodes {stage report} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set pins [pec_macro_diode_pins]
  set missing 0
  set channel [open $report w]
  puts $channel "# $stage: pins that need a diode within $::pec_macro_diode_reach um (flow/macro_diodes.tcl), and have none"
  foreach pin $pins {
    lassign $pin iterm x y
    if {[pec_has_diode_near [$iterm getNet] $x $y]} continue
    incr missing
    puts $channel [format "%s/%s %.2f %.2f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  }
  puts $channel "# pins [llength $pins], without a diode $missing"
  close $channel
  if {$missing > 0} {
    utl::warn FLW 904 "$stage: $missing of [llength $pins] pins have no diode within $::pec_macro_diode_reach um ($report)."
  } else {
    utl::info FLW 905 "$stage: each of [llength $pins] pins has a diode within $::pec_macro_diode_reach um."
  }
  return $missing
}
