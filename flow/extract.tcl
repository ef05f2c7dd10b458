# Usage: EXTRACT_DB=NAME.odb EXTRACT_SPEF=NAME.spef, inside the flow's results folder
# Parasitics of the routed wires, in a session of its own, since extraction drops
# the router's patches from the database that it works on.
read_db $::env(RESULTS_DIR)/$::env(EXTRACT_DB)

# Cut resistances of the kit's via definitions; the flow's estimates use less.
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
