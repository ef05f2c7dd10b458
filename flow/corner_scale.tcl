# Capacitance scale of each corner's wires against the nominal extraction, as
# the sign-off scales its extraction (the *C_UNIT of its per-corner parasitics):
# 1.12 at the slow corner, where setup is judged, 0.88 at the fast corner,
# where hold is judged, and 1 at the typical corner. Read by flow/layer_rc.tcl for the estimates and by
# flow/extract.tcl for the per-corner copies of the extracted wires.
set ::pec_corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}
