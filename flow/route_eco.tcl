# Usage: make eco (runs inside the flow, after detailed routing), once a round:
#   ECO_INPUT=NAME.odb ECO_SPEF=NAME.spef ECO_OUTPUT=NAME.odb ECO_ROUND=N
# One round of repair on the routed database: slew, capacitance, setup and hold on
# parasitics extracted from the routed wires, at the slow and fast corners, with
# the flow's constraints, which leave the test controls free and so time every
# mode's paths. Only the cells that the repair adds, resizes or moves are placed
# again, and only the nets on them are routed again; every other wire stays.
# Each round appends its figures to eco_rounds.txt in the reports folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set round $::env(ECO_ROUND)
set record [file join $::env(REPORTS_DIR) eco_rounds.txt]

# CELLS BEFORE THE ECO
# A cell's master, place, orientation and pin nets; any difference after the
# repair marks its nets for routing again, swapped pins included. The fill cells
# come out, and the incremental route starts, before the parasitics are read:
# done after the estimate, on the second round's input of run c2, they left the
# estimator with nets to update, and the repair stopped at once with EST-0104
# (inconsistent parasitics state). A replay of that round in this order repaired.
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

# LONG CLOCK LEAVES
# A leaf net of the clock tree whose sinks spread over more than
# pec_eco_leaf_span um (half perimeter) gets a second leaf buffer: the sinks are
# sorted along the net's longer side and split into two halves, each driven
# by one buffer of the leaf's own size at the middle of its half, both fed by
# the leaf's input net. On g2's routed database the leaf of
# g_write_group[3].high_clock carried four registers spread over 743 um from
# a buffer in their middle, and its far register's clock slew was 178 ps at the
# typical corner, against 150. The tree builder clusters a gate's registers by
# count, and the write-data registers of one gate sit under the pins of
# macros along a whole channel.
set ::pec_eco_leaf_span 600.0

proc pec_eco_split_long_leaves {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        set leaf 0
        break
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {!$leaf || $driver eq "NULL" || [llength $sinks] < 2} continue
    set buffer [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $::pec_eco_leaf_span * $micron} continue
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    set input_net [[$buffer findITerm A] getNet]
    # A name that no earlier round used: a second round found its name taken
    # and stopped (run g4b).
    set serial $split
    while {[$block findInst "eco_clock_split_$serial"] ne "NULL" || [$block findNet "eco_clock_split_${serial}_net"] ne "NULL"} {
      incr serial
    }
    set name "eco_clock_split_$serial"
    set new_buffer [odb::dbInst_create $block [$buffer getMaster] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$new_buffer findITerm A] connect $input_net
    [$new_buffer findITerm X] connect $new_net
    foreach sink $second {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    foreach {inst group} [list $buffer $first $new_buffer $second] {
      set gx [lmap sink $group {lindex $sink 1}]
      set gy [lmap sink $group {lindex $sink 2}]
      set x [expr {([tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gx]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$gy] + [tcl::mathfunc::max {*}$gy]) / 2}]
      set box [$inst getBBox]
      $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      $inst setPlacementStatus PLACED
    }
    utl::info FLW 971 [format "ECO: clock leaf %s, %d sinks over %.0f um, split in two." \
      [$net getName] [llength $sinks] [expr {($dx + $dy) / double($micron)}]]
    incr split
  }
  return $split
}

global_route -start_incremental

# The split is an edit of the database alone, made after the incremental route
# starts, which then routes the new nets, and before the parasitics are read.
# Made after the parasitics, it stopped the repairs below with EST-0104
# (inconsistent parasitics state); made before the incremental route, its new
# nets got no route guides and stayed unrouted (run g4, FLW-0931). The split
# leaves are timed on the placement estimate in this round and on their
# extracted wires in the next.
if {"clock" in $::env(PEC_ECO_REPAIRS)} {
  utl::info FLW 972 "ECO round $round: [pec_eco_split_long_leaves] clock leaves split."
}

# PARASITICS
# Extracted from the routed wires by flow/extract.tcl, in a session of its own.
# Each corner reads its own copy, scaled as the sign-off scales it. The placement estimate underneath
# gives the nets that the repair creates or changes their parasitics; without it
# they had none, and the repair stopped 1.1 ns short (run r19).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $::env(ECO_SPEF)]_$corner.spef
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival, which needs the parasitics.
set ::clock_tree_built 1
read_sdc $::env(PEC_FLOW_SDC)
set_propagated_clock [all_clocks]

# FIGURES OF A ROUND
proc pec_eco_figures {} {
  list [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}
set figures_before [pec_eco_figures]
utl::info FLW 934 "ECO round $round, on the extracted wires: setup WNS, TNS, hold WNS (ns), slew and capacitance violations: $figures_before."
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

proc pec_eco_header {channel} {
  puts $channel "# ECO rounds: figures on the extracted wires of each round's input (setup WNS and TNS, hold WNS in ns; slew and capacitance violations), cells changed, nets routed again, router violations and antenna violations left. The row '0' holds the routed database's figures and violations, the row 'last' the figures of the last round's output. Written by flow/route_eco.tcl."
  puts $channel [format "%-5s %8s %9s %8s %5s %5s %7s %6s %6s %6s" round wns tns hold slew cap cells nets drc antenna]
}

# THE ROUTED DATABASE
# The first round records the routed database's own router and antenna
# violations in the row '0', for the choice among the rounds: the router's
# report of detailed routing, and the antenna check on its wires.
if {$round == 1} {
  set routed_drc $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![file exists $routed_drc]} { utl::error FLW 992 "ECO: no report $routed_drc of detailed routing." }
  set channel [open $routed_drc]
  set routed_violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  set routed_antennas [check_antennas]
  set channel [open $record a]
  if {[file size $record] == 0} { pec_eco_header $channel }
  puts $channel [format "%-5s %8s %9s %8s %5s %5s %7s %6s %6d %6d" 0 {*}$figures_before - - $routed_violations $routed_antennas]
  close $channel
}

# MEASUREMENT ONLY
# With ECO_MEASURE=1 the session records the figures of its input, the last
# round's output, and changes nothing: the choice among the rounds
# (flow/eco_select.tcl) needs every database's figures on its own extraction.
if {[info exists ::env(ECO_MEASURE)] && $::env(ECO_MEASURE) eq "1"} {
  set channel [open $record a]
  if {[file size $record] == 0} { pec_eco_header $channel }
  puts $channel [format "%-5s %8s %9s %8s %5s %5s %7s %6s %6s %6s" last {*}$figures_before - - - -]
  close $channel
  exit
}

# REPAIR
# Slew and capacitance only, with no rule on wire length: on r41 a limit of 600 um
# put repeaters on 534 routed wires, and routing the 5,051 nets that the round then
# changed did not settle (run r41e). The setup margin covers the difference between
# the nominal extraction and sign-off's slow-corner wires; the hold margin is the flow's.
# The size repair mends setup by resizing cells and swapping pins alone, with
# no new buffer and no cloned gate: each changed cell keeps its nets, so the
# round routes again only the short wires at the cells that grew. On f4's routed
# database, 10 cells resized and 4 pin swaps took the worst setup slack from
# -0.766 to +0.103 ns on the extracted wires, ahead of the routing; the column
# multiplexer's drivers there were placement buffers of the smallest size on
# wires of 150 to 300 fF that the estimate had put on a side path.
# The drive repair sizes the drivers of pins over their slew or capacitance
# limits (flow/eco_drive.tcl), in place of the design repair, which buffers.
# PEC_ECO_REPAIRS names the repairs that a round runs, of: clock (long clock
# leaves, above), macro (macro clock lead), early (macros clocked too early),
# late (read registers clocked before their macro), drive, design, size,
# setup, hold.
source [file join [file dirname [info script]] eco_drive.tcl]
source [file join [file dirname [info script]] eco_macro_clock.tcl]
set repairs $::env(PEC_ECO_REPAIRS)
foreach repair $repairs {
  if {$repair ni {clock macro early late drive design size setup hold}} { utl::error FLW 936 "unknown ECO repair $repair" }
}
# The macro repair takes delay buffers out ahead of the gates of macros
# clocked less than 0.01 ns before their read registers
# (flow/eco_macro_clock.tcl). The changed nets get the placement estimate,
# and the extracted wires are read again, as after the drive repair below.
if {"macro" in $repairs} {
  set removed [pec_eco_macro_clocks $round]
  utl::info FLW 982 "ECO round $round: $removed delay buffers taken out ahead of macro clock gates."
  if {$removed > 0} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $::env(ECO_SPEF)]_$corner.spef
    }
  }
}
# The early-macro repair puts delay buffers ahead of the gates of macros that
# are clocked so early that they alone would set the clock's skew
# (flow/eco_macro_clock.tcl), and reads the parasitics again after each.
if {"early" in $repairs} {
  set added [pec_eco_macro_early $round]
  utl::info FLW 991 "ECO round $round: $added delay buffers put in ahead of macro clock gates."
}
# The late-macro repair puts delay buffers ahead of the gates of read
# registers clocked before their macro (flow/eco_macro_clock.tcl), after the
# early-macro repair, which can make a macro's lead small.
if {"late" in $repairs} {
  set added [pec_eco_macro_late $round]
  utl::info FLW 944 "ECO round $round: $added delay buffers put in ahead of read register clock gates."
}
if {"drive" in $repairs} {
  utl::info FLW 976 "ECO round $round: [pec_size_drivers] drivers resized for slew and capacitance."
  # replace_cell works outside the repairs' incremental parasitics, and leaves
  # the nets that it touched marked invalid: the next repair then stops with
  # EST-0104. The estimate and the extracted wires are read again, as above.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $::env(ECO_SPEF)]_$corner.spef
  }
  # Pins whose driver has no larger size get a buffer (flow/eco_drive.tcl).
  set buffered [pec_buffer_pins]
  utl::info FLW 985 "ECO round $round: $buffered buffers for pins whose driver has no larger size."
  if {$buffered > 0} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $::env(ECO_SPEF)]_$corner.spef
    }
  }
}
if {"design" in $repairs} { repair_design -slew_margin 10 -cap_margin 10 -verbose }
if {"size" in $repairs} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
}
if {"setup" in $repairs} { repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose }
if {"hold" in $repairs} { repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose }

# LEGALIZATION
# The channel rule of the stripe-buffer column first (flow/column_channels.tcl):
# a new buffer that joins two channels goes to the column's west side, and a net
# that the repair made to feed macros in two channels gets a buffer per channel.
# Only new, resized and moved cells find a place. The cells that the repair
# left alone are locked first, so that the channel rule moves only new and
# changed cells: in e3's first round two cells that the repair had not
# changed were moved (26 and 663 um), and their nets were routed again.
source [file join [file dirname [info script]] column_channels.tcl]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
pec_clear_channels "ECO round $round"
# Diodes at the macros (flow/eco_diodes.tcl) for the pins on the nets of the
# cells that the repairs put in.
source [file join [file dirname [info script]] eco_diodes.tcl]
set new_cell_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set new_cell_nets [$net getName] 1
    }
  }
}
pec_eco_macro_diodes "ECO round $round" $new_cell_nets
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
pec_check_macro_diodes "ECO round $round" $::env(REPORTS_DIR)/macro_diodes_eco$round.txt

# CHANGED NETS
# Every signal net on a new, moved or reconnected cell loses its wires and is
# routed again, globally and then in detail. A cell that was only resized, in
# its place and on its nets, keeps its nets' wires and guides, which the
# detailed router mends at the new pins: routed again from scratch, a long
# net on such a cell came back round the standing wires (run h1: 160 to 565
# fF), and with this rule two rounds routed to no violation (experiment e3,
# runs/route_h.rst). A cell whose pins were swapped, in its place and on the
# same nets, keeps them too: in e3's second round the size repair's one pin
# swap took the worst setup slack from -0.466 to +0.102 ns on the estimate,
# the swapped cell's nets were routed again, and the round's extraction read
# -0.460 ns.
proc pec_same_place_and_nets {old new} {
  expr {[lrange $old 1 3] eq [lrange $new 1 3] && [lsort [lindex $old 4]] eq [lsort [lindex $new 4]]}
}
set changed_nets [dict create]
set changed_cells 0
set kept_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]} continue
  incr changed_cells
  if {[dict exists $before $name] && [pec_same_place_and_nets [dict get $before $name] [signature $inst]]} {
    incr kept_resized
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
  }
}
# A removed buffer leaves its nets joined: those were on cells that the repair
# changed too, or are found here as nets without wires.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set changed_nets [$net getName] $net
  }
}
if {$changed_cells == 0} {
  utl::info FLW 933 "ECO round $round: nothing to change; the input database stands."
  set channel [open $record a]
  if {[file size $record] == 0} { pec_eco_header $channel }
  puts $channel [format "%-5s %8s %9s %8s %5s %5s %7s %6s %6s %6s" $round {*}$figures_before 0 0 0 0]
  close $channel
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
  exit
}
set removed 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 989 "ECO round $round: $kept_resized cells resized or with swapped pins in place keep their nets' wires."
utl::info FLW 930 "ECO round $round: $changed_cells new, resized or moved cells, [dict size $changed_nets] nets on them, $removed wires removed."
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco$round.rpt

# DETAILED ROUTING
# The router keeps the wires that stand and routes the changed nets; its first
# passes cover the whole block again.
proc pec_drc_count {file} {
  if {![file exists $file]} { utl::error FLW 987 "ECO: the router wrote no report $file." }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
# The router writes its report at the end, empty when nothing is left; a
# report missing after a route stops the round.
proc pec_detailed_route {drc_report} {
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1 \
    -droute_end_iter $::env(PEC_ECO_DRT_ITERATIONS)
  if {![file exists $drc_report]} { utl::error FLW 987 "ECO: the router wrote no report $drc_report." }
}
set drc_report $::env(REPORTS_DIR)/eco${round}_drc.rpt
pec_detailed_route $drc_report
set router_violations [pec_drc_count $drc_report]

# ANTENNAS
# Long nets, rerouted or not, can break the antenna rule: diodes, then the router
# once more, at most twice. With the ECO on, these rounds are the flow's only
# antenna repair (flow/flow.mk), so that diodes are placed once, on the final wires.
# The round's global route kept the congestion that it was allowed above, and
# repair_antennas routes the diodes' nets in it again: without the same option it
# marks the guides congested, and the router then stops at once with DRT-0352
# (run r41f, after 335 diodes).
#
# repair_antennas puts each diode beside its pin and legalizes the rows, which
# moved neighbouring cells off their routed pins: on r42 the 335 diodes of the
# first round left 7,776 violations, and its routing needed all 20 passes to come
# down to 3; the 21 diodes of the second round left 942. The placed cells are
# therefore locked while the diodes find free sites (the fill cells were removed
# above), so that only the diodes' own nets are routed again.
proc pec_lock_placed {} {
  set ::pec_locked_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::pec_locked_cells $inst
    }
  }
}
proc pec_unlock {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}
set antenna_rounds 0
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco${round}_antennas.log]
while {$antennas > 0 && $antenna_rounds < 2} {
  incr antenna_rounds
  pec_lock_placed
  repair_antennas -allow_congestion
  pec_unlock $::pec_locked_cells
  pec_detailed_route $drc_report
  set router_violations [pec_drc_count $drc_report]
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco${round}_antennas.log]
}

# ROUTER VIOLATIONS LEFT
# A violation that the router leaves is most often a short between a rerouted
# signal net and a supply's via stack at the east margin (h1's first ECO
# round, ecot2, and round 2 of run k2, where it made the choice fall back to
# the routed database). The signal nets named in the router's report lose
# their wires and are routed again on their guides, at most twice.
proc pec_violating_nets {drc_report} {
  set block [ord::get_db_block]
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { utl::error FLW 993 "ECO: net $name of the router's report not found." }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}
set reroutes 0
while {$router_violations > 0 && $reroutes < 2} {
  incr reroutes
  set nets [pec_violating_nets $drc_report]
  if {![llength $nets]} break
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 994 "ECO round $round: [llength $nets] nets named in the router's report routed again: [lmap net $nets {$net getName}]."
  pec_detailed_route $drc_report
  set router_violations [pec_drc_count $drc_report]
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco${round}_antennas.log]
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 931 "ECO round $round left unrouted nets."
}

# RECORD
# The figures on the round's input, and what the round changed and left.
set channel [open $record a]
if {[file size $record] == 0} { pec_eco_header $channel }
puts $channel [format "%-5s %8s %9s %8s %5s %5s %7d %6d %6d %6d" $round {*}$figures_before $changed_cells [dict size $changed_nets] $router_violations $antennas]
close $channel
utl::info FLW 935 "ECO round $round: $router_violations router violations and $antennas antenna violations left."

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
