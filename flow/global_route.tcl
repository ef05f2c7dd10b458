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
# The channels and their west mouths, where few cells stand, keep every Metal3
# track, and the east margin, where no cell stands, keeps every Metal2 and Metal3
# track: on r36's global routes the mouths were one or two horizontal tracks
# short in 21 gcells, and the east margin one or two vertical tracks short in 19
# (runs/route_r37.rst). A region adjustment scales what the layer adjustment
# left, and regions that overlap scale twice, so the layers start from none here
# and the regions, which do not overlap, put back the reserves that each part had
# before:
#   logic in the core west of the column: Metal2 0.64, Metal3 0.405, Metal4 0.15
#     (0.2, then 0.55; 0.15, then 0.3; 0.15);
#   die margins west, south and north of it: Metal2 0.2, Metal3 0.15;
#   column, from 40 um west of the macros to the core's east edge: Metal2 0.2;
#   from 40 to 10 um west of the macros outside the channels' rows, and the
#     column more than 10 um south and north of the macros: Metal3 0.15.
# A region's first and last gcell rows and columns are cut by the share of the
# gcell that it covers, and where such a gcell's edge has no track (Metal3 at a
# macro) its capacity wrapped round to tens of thousands (run r38: 14.8 million
# Metal3 tracks against 0.8 million). So each Metal3 region stops 10 um, more
# than a gcell, short of the macros.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

set block [ord::get_db_block]
source [file join [file dirname [info script]] column_channels.tcl]
pec_channels
proc pec_um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
set core [$block getCoreArea]
set die [$block getDieArea]
set die_west [pec_um [$die xMin]]
set die_south [pec_um [$die yMin]]
set die_north [pec_um [$die yMax]]
set core_west [pec_um [$core xMin]]
set core_south [pec_um [$core yMin]]
set core_east [pec_um [$core xMax]]
set core_north [pec_um [$core yMax]]
set column_left [pec_um $::pec_column_left]
set column_west [expr {$column_left - 40.0}]
set macro_bottom [pec_um [$core yMax]]
set macro_top [pec_um [$core yMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set macro_bottom [expr {min($macro_bottom, [pec_um [[$inst getBBox] yMin]])}]
    set macro_top [expr {max($macro_top, [pec_um [[$inst getBBox] yMax]])}]
  }
}

set logic [list $core_west $core_south $column_west $core_north]
set_global_routing_region_adjustment $logic -layer Metal2 -adjustment 0.64
set_global_routing_region_adjustment $logic -layer Metal3 -adjustment 0.405
set_global_routing_region_adjustment $logic -layer Metal4 -adjustment 0.15
foreach margin [list [list $die_west $die_south $core_west $die_north] \
                  [list $core_west $die_south $column_west $core_south] \
                  [list $core_west $core_north $column_west $die_north]] {
  set_global_routing_region_adjustment $margin -layer Metal2 -adjustment 0.2
  set_global_routing_region_adjustment $margin -layer Metal3 -adjustment 0.15
}
set_global_routing_region_adjustment [list $column_west $die_south $core_east $die_north] \
  -layer Metal2 -adjustment 0.2
set_global_routing_region_adjustment [list $column_west $die_south $core_east [expr {$macro_bottom - 10.0}]] \
  -layer Metal3 -adjustment 0.15
set_global_routing_region_adjustment [list $column_west [expr {$macro_top + 10.0}] $core_east $die_north] \
  -layer Metal3 -adjustment 0.15
set row_bottom $macro_bottom
foreach channel $::pec_channel_list {
  lassign $channel bottom top
  set_global_routing_region_adjustment [list $column_west $row_bottom [expr {$column_left - 10.0}] [pec_um $bottom]] \
    -layer Metal3 -adjustment 0.15
  set row_bottom [pec_um $top]
}
set_global_routing_region_adjustment [list $column_west $row_bottom [expr {$column_left - 10.0}] $macro_top] \
  -layer Metal3 -adjustment 0.15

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

# Antennas are repaired after detailed routing, on the real wires. With gcells
# over capacity, a repair on the global routes drops them, and the stock script's
# estimate of parasitics after it stops with EST-0005 (runs x3 and r20).
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ""

# After global routing: timing on its parasitics, reported before detailed routing.
set ::env(POST_GLOBAL_ROUTE_TCL) [file join [file dirname [info script]] global_route_done.tcl]
