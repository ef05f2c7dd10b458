# Usage: make eco (runs inside the flow, after detailed routing), once a round:
#   ECO_INPUT=NAME.odb ECO_SPEF=NAME.spef ECO_OUTPUT=NAME.odb ECO_ROUND=N
# Repairs slew, capacitance, setup and hold on parasitics extracted from the routed
# wires, then routes again. Long read-mux nets in the stripe buffer
# detour around the macro column in detailed routing, which no estimate before it sees.
# The result takes the place of the fill step's database, since the flow adds no
# density fill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# PARASITICS
# Extracted from the routed wires by flow/extract.tcl, in a session of its own.
# Both corners take the nominal extraction. The placement estimate underneath
# gives the nets that the repair creates or changes their parasitics; without it
# they had none, and the repair stopped 1.1 ns short (run r19).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival, which needs the parasitics.
set ::clock_tree_built 1
read_sdc $::env(PEC_FLOW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

# CELLS BEFORE THE ECO
# A cell's master, place, orientation and pin nets; any difference after the
# repair marks its nets for routing again, swapped pins included.
proc signature {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [signature $inst]
}

global_route -start_incremental

# CLOCK LEAVES
# The tree builder leaves a few leaf nets that run 400 um or more, around a macro, to
# a handful of registers; their clock pins saw 300 ps of slew at the typical corner
# (limit 150 ps, about 180 ps at the slow corner). Each leaf net with a register
# clock pin over 160 ps at the slow corner gets a buffer beside the sink nearest
# the middle of its sinks.
set leaf_slew_limit 0.160
set long_leaves {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  if {[get_property $pin slew_max] <= $leaf_slew_limit} continue
  set name [get_full_name [get_nets -of_objects $pin]]
  if {$name ni $long_leaves} { lappend long_leaves $name }
}
foreach name $long_leaves index [lsearch -all $long_leaves *] {
  set sinks [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  set points [lmap pin $sinks {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  # The buffer goes beside the sink nearest that middle: the middle itself can lie
  # on a macro, from where legalization moved buffers up to 200 um (run r19).
  set nearest [lindex [lsort -real -index 2 [lmap point $points {
    list {*}$point [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
  }]] 0]
  lassign $nearest x y
  insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -buffer_name clock_leaf_$index -net_name clock_leaf_$index
  utl::info FLW 932 [format "Clock net %s: buffer at (%.1f, %.1f) for %d sinks." $name $x $y [llength $points]]
}

# REPAIR
# The slow corner's wires are about a tenth more resistive and capacitive than the
# nominal extraction, hence the setup margin.
# Wires over 600 um get repeaters: the stripe-buffer read mux spans the macro
# column with single gates, whose nets detour in routing. At 400 um the repair
# added three times the buffers for the same slack (run r19).
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 600 -verbose
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# LEGALIZATION
# Cells that the repair left alone stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Every signal net on a new, resized, moved or reconnected cell is routed again
# globally.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
  }
}
# A round that changed nothing keeps the routed database as it is.
if {$changed_cells == 0} {
  utl::info FLW 933 "ECO round $::env(ECO_ROUND): nothing to change; the input database stands."
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
  exit
}

# The router cannot read back its own off-grid access to port and macro pins
# (DRT-1010) when it routes a few nets into a routed block, and the port and
# macro nets that it then routes again come back with detours (run r19). So every
# signal wire goes, and detailed routing starts again from the global routes:
# the unchanged nets keep theirs, and only the changed nets are routed globally
# again. It takes as long as the first detailed routing.
set routed_again 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr routed_again
  }
}
utl::info FLW 930 "ECO: $changed_cells new, resized or moved cells, [dict size $changed_nets] nets on them, $routed_again wires removed."
# The rerouted nets leave a few gcells over capacity, which detailed routing settles.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco$::env(ECO_ROUND).rpt

# ROUTING
# No antenna repair here: diodes added on the global routes (r19) or after
# detailed routing (r19, first try) left congested guides, on which the router
# stops (DRT-0352). The antenna check below reports what is left.
detailed_route -output_drc $::env(REPORTS_DIR)/eco$::env(ECO_ROUND)_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco$::env(ECO_ROUND)_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 931 "The ECO left unrouted nets."
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
