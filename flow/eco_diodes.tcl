# DIODES AT THE MACROS IN AN ECO ROUND
# The rule and the placing are those of the global-route stage
# (flow/macro_diodes.tcl). An ECO round considers only the pins on the nets of
# the cells that its repairs put in (NETS, a dict keyed by net name): the input
# of a buffer after a macro output, or a macro input whose net a buffer split.
# A pin elsewhere whose diode the global-route stage's legalization put further
# away than the reach keeps that diode: a second one would land as far away,
# and its net, a macro's, would be routed again in every round.
source [file join [file dirname [info script]] macro_diodes.tcl]

proc pec_eco_macro_diodes {stage nets} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::pec_macro_diode_cell]
  if {$master eq "NULL"} { utl::error FLW 906 "no cell $::pec_macro_diode_cell" }
  set serial 0
  set added 0
  set considered 0
  foreach pin [pec_macro_diode_pins] {
    lassign $pin iterm x y
    set net [$iterm getNet]
    if {![dict exists $nets [$net getName]]} continue
    incr considered
    if {[pec_has_diode_near $net $x $y]} continue
    while {[$block findInst "macro_diode_eco_$serial"] ne "NULL"} { incr serial }
    set diode [odb::dbInst_create $block $master "macro_diode_eco_$serial"]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[pec_macro_diode_place $iterm $x $y $master]
    $diode setPlacementStatus PLACED
    incr added
  }
  global_connect
  utl::info FLW 907 "$stage: $added diodes put in beside $considered macro inputs and cell inputs that macros drive on the nets of new cells."
  return $added
}
