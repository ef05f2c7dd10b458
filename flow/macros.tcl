set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set row_height 3.78

proc macros_of {master} {
  upvar block block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  if {![llength $found]} { utl::error FLW 910 "No instance of $master." }
  return [lsort -dictionary $found]
}

proc on_rows {y} {
  upvar core_bottom core_bottom row_height row_height
  return [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
}

proc keep_out {x1 y1 x2 y2 soft} {
  upvar block block micron micron
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
    [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]]
  if {$soft} { $blockage setSoft }
}

# STRIPE BUFFER COLUMN
# Four pairs flush with the east edge, macro 2p above macro 2p+1. Each pair faces
# its pins into a shared channel that holds the read registers, the pair mux and
# the checkers. Pairs stand back to back with a gap for the supply straps.
set stripe_macros [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set stripe_master [[$block findInst [lindex $stripe_macros 0]] getMaster]
set stripe_width [expr {[$stripe_master getWidth] / double($micron)}]
set stripe_height [expr {[$stripe_master getHeight] / double($micron)}]
set channel [expr {24 * $row_height}]
set supply_gap [expr {4 * $row_height}]
set pair_height [expr {2 * $stripe_height + $channel}]
set column_height [expr {4 * $pair_height + 3 * $supply_gap}]
set column_left [expr {$core_right - $stripe_width}]
set column_top [on_rows [expr {($core_bottom + $core_top + $column_height) / 2.0}]]

for {set pair 0} {$pair < 4} {incr pair} {
  set pair_top [expr {$column_top - $pair * ($pair_height + $supply_gap)}]
  set pair_bottom [expr {$pair_top - $pair_height}]
  place_macro -macro_name [lindex $stripe_macros [expr {2 * $pair}]] \
    -location [list $column_left [expr {$pair_top - $stripe_height}]] -orientation R0 -exact
  place_macro -macro_name [lindex $stripe_macros [expr {2 * $pair + 1}]] \
    -location [list $column_left $pair_bottom] -orientation MX -exact

  # The channel's west mouth carries about 190 nets out of the column, and it
  # takes no keep-out: the cells that serve the channel's west end belong
  # there, and a cell kept out of the mouth adds a wire across it. Global
  # routing left 39 gcells over capacity with a soft blockage over the first
  # 30 um (run r28), far more with a hard one over 24 um (r29), and 26 with
  # none (r32); runs/route_r28.rst.

  # Nothing can reach a cell trapped between two macros back to back.
  if {$pair < 3} {
    keep_out $column_left [expr {$pair_bottom - $supply_gap}] $core_right $pair_bottom 0
  }
}

# DOSE TABLES
# Each table stands at the north end of its lane's band, opposite that lane's
# twelve dose pins, with its pins facing south into the lane's logic.
set table_macros [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist]
set table_master [[$block findInst [lindex $table_macros 0]] getMaster]
set table_height [expr {[$table_master getHeight] / double($micron)}]
set table_left [expr {$core_left + 167 * 0.48}]
set dose_pins [lsort -dictionary [lmap port [get_ports {m_axis_tdata[*]}] {get_name $port}]]
set lane 0
foreach table $table_macros {
  set first_pin [$block findBTerm [lindex $dose_pins [expr {12 * $lane}]]]
  set pin_box [[lindex [$first_pin getBPins] 0] getBBox]
  set band_top [expr {[$pin_box yMax] / double($micron) + 5.0}]
  place_macro -macro_name $table -location [list $table_left [on_rows [expr {$band_top - $table_height}]]] \
    -orientation R0 -exact
  incr lane
}

# MACRO HALOS
# A thin halo keeps cells off the macros' edges, where their pins and supply rings are.
# The dose tables' N-well reaches their north edge, so there the halo is a row more:
# with 2 um the next row's N-well came within 1.79 um of it (rule NW.b1 wants 1.8).
foreach name [concat $stripe_macros $table_macros] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set north_halo [expr {$name in $table_macros ? 2.0 + $row_height : 2.0}]
  keep_out [expr {[$box xMin] / double($micron) - 2.0}] [expr {[$box yMin] / double($micron) - 2.0}] \
    [expr {[$box xMax] / double($micron) + 2.0}] [expr {[$box yMax] / double($micron) + $north_halo}] 0
}
