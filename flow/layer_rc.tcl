# WIRE PARASITICS FOR THE FLOW'S ESTIMATES, PER CORNER
# Sourced in place of the platform's setRC.tcl (LAYER_PARASITICS_FILE) wherever
# the flow loads a design: placement, clock tree and global-route repairs all
# size cells on these values.
#
# The per-micron values are the platform's (its correlation of the kit's
# extraction rules). The sign-off timing reads the extracted wires with their
# capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast corner
# (the *C_UNIT of its per-corner parasitics), resistance unscaled. The flow's
# estimates used the nominal capacitance at both corners, so every repair saw
# 12% less load on each long net than the sign-off at the slow corner, and 12%
# more at the fast one, where hold is judged: on run c3, the worst setup path's
# NAND gate drove 325 fF in the flow's own timing of the extracted wires and
# 363 fF in the sign-off's, and the path read -0.853 ns against -1.595 ns.
#
# Cut resistances are the kit's (as in flow/extract.tcl): the platform gives
# a tenth of them (2 ohm for Via1 to Via4), which a net with many vias feels.
#
# Units: kohm and pF per micron, kohm per cut (the platform's units).

set pec_layer_rc {
  Metal1 {8.54576E-03 1e-10}
  Metal2 {2.53519E-03 1.69121E-04}
  Metal3 {1.54329E-03 1.82832E-04}
  Metal4 {6.31424E-04 1.66454E-04}
  Metal5 {6.84051E-04 8.57431E-05}
}
set pec_wire_rc {
  signal {2.07259E-03 1.73072E-04}
  clock {2.48603E-03 1.44812E-04}
}
set pec_via_kohm {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}
source [file join [file dirname [info script]] corner_scale.tcl]

foreach name [sta::scenes] {
  if {![dict exists $::pec_corner_cap_scale $name]} {
    error "layer_rc.tcl: no capacitance scale for corner $name"
  }
  set scale [dict get $::pec_corner_cap_scale $name]
  dict for {layer rc} $pec_layer_rc {
    lassign $rc ohms farads
    set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $name
  }
  dict for {kind rc} $pec_wire_rc {
    lassign $rc ohms farads
    set_wire_rc -$kind -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $name
  }
  dict for {via ohms} $pec_via_kohm {
    set_layer_rc -via $via -resistance $ohms -corner $name
  }
}
