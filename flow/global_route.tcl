# ROUTING RESOURCES FOR GLOBAL ROUTING
# Over the logic, Metal2 and Metal3 keep a third and a half of their tracks for pin
# access, which speeds detailed routing. The macro channels hold few cells but carry
# every wire in and out of the column: along their length and at their west mouths
# they need the horizontal tracks. Wires between channels can only pass the macros
# through the east margin, where the rail via stacks under the edge bus already take
# most vertical tracks. So the column and the margins keep more of Metal2 to Metal4,
# and the logic west of the column gets the further cut. The channels' west
# mouths ran short of horizontal tracks by one or two a gcell (48 to 69 gcells over
# in runs r17 to r19, with Metal3 at 0.3 and Metal5 at 0.15), so the column keeps
# all of Metal5 and most of Metal3; that gave no overflow on the tree of r19.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set column_left [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set column_left [expr {min($column_left, [[$inst getBBox] xMin])}]
  }
}
set core [$block getCoreArea]
set logic [list [expr {[$core xMin] / double($micron)}] [expr {[$core yMin] / double($micron)}] \
  [expr {$column_left / double($micron) - 40.0}] [expr {[$core yMax] / double($micron)}]]
set_global_routing_region_adjustment $logic -layer Metal2 -adjustment 0.55
set_global_routing_region_adjustment $logic -layer Metal3 -adjustment 0.3
set_global_routing_region_adjustment $logic -layer Metal4 -adjustment 0.15

# REPAIR AT GLOBAL ROUTE
# The stock script repairs slew, capacitance, setup and hold on the global routes'
# parasitics, which see the routed detours that the placement estimates miss. On
# r20's global routes these read -4.95 ns setup and 399 slew or capacitance
# violations (the output buffer's entry clock-gate enables, the lanes' excess
# paths, macro inputs), all on long nets with small drivers; detailed routing
# then left -3.50 ns, and an ECO after it had to route the block again, which did
# not converge. Repair here changes the placement before detailed routing instead.
# Until run r20 this repair was skipped, since on run r16b its estimates missed
# the read-mux nets by 1 ns; those nets no longer cross the channels.
set ::env(SKIP_INCREMENTAL_REPAIR) 0

# Buffers that the repair puts between two channels of the stripe-buffer column
# go to its west side before the stock script legalizes them, so that the
# incremental route that follows lays their wires.
source [file join [file dirname [info script]] column_channels.tcl]
if {[info commands pec_stock_detailed_placement] eq ""} {
  rename detailed_placement pec_stock_detailed_placement
  proc detailed_placement {args} {
    pec_clear_channels "repair at global route"
    pec_stock_detailed_placement {*}$args
  }
}

# A gcell or two at the channels' mouths and in the east margin can stay full
# after the congestion iterations (10 to 40 gcells of one track each in runs x2
# and x3). The router is then left to settle them, and the report keeps the
# count. The stock script's later incremental routes, which pass no such option,
# get it too, or the stage stops at the first of them with GRT-0116.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
if {[info commands pec_stock_global_route] eq ""} {
  rename global_route pec_stock_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    pec_stock_global_route {*}$args
  }
}

# ANTENNAS ON THE GLOBAL ROUTES
# Diodes go in here, on the global routes, so that the long nets are routed once,
# with their diodes, by the detailed router's full run. Repaired only after
# detailed routing (runs r42, c1 and r43), the ECO's antenna steps put 335 to 383
# diodes on the long nets of the stripe buffer's read multiplexer, routed each of
# those nets again among the detailed wires, took the router's 20 passes twice,
# and still left 2 nets (r43). The ECO's antenna step now has only what the
# router itself leaves.
# Until run r43 this repair was left out, since with gcells over capacity it
# dropped them and the stock script's estimate after it stopped with EST-0005
# (runs x3 and r20); the global route now ends with none over, and the repair
# gets the same -allow_congestion as the incremental routes for the odd gcell.
# It keeps a margin of 20% under each antenna ratio, since the detailed wires of
# the long nets came out longer than estimated: on the nets of r43's worst setup
# paths the extracted wire capacitance was up to 1.4 times the placement estimate.
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) 5
if {[info commands pec_stock_repair_antennas] eq ""} {
  rename repair_antennas pec_stock_repair_antennas
  proc repair_antennas {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    if {"-ratio_margin" ni $args} {
      lappend args -ratio_margin 20
    }
    pec_macro_diodes_at_global_route
    pec_stock_repair_antennas {*}$args
  }
}

# DIODES AT THE MACROS (flow/macro_diodes.tcl)
# They go in once, after the repairs at global route, which can still move or
# buffer the macros' nets, and before the antenna repair, which then counts them.
# Legalization takes them to free sites beside their pins, and the incremental
# route lays their nets' global routes again.
source [file join [file dirname [info script]] macro_diodes.tcl]
proc pec_macro_diodes_at_global_route {} {
  if {[info exists ::pec_macro_diodes_placed]} return
  set ::pec_macro_diodes_placed 1
  global_route -start_incremental
  pec_put_macro_diodes "global route"
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_macro_diodes.rpt
  check_placement -verbose
  pec_check_macro_diodes "global route" $::env(REPORTS_DIR)/macro_diodes_grt.txt
}

# After global routing: timing on its parasitics, reported before detailed routing.
set ::env(POST_GLOBAL_ROUTE_TCL) [file join [file dirname [info script]] global_route_done.tcl]
