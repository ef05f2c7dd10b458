# CHANNELS OF THE STRIPE-BUFFER COLUMN
# The eight stripe-buffer macros stand in four pairs, each pair facing its pins
# into a channel. Signal wires cannot cross a macro (it blocks Metal1 to Metal4,
# and Metal5 runs across it), so a wire from one channel to another leaves by the
# first channel's west mouth, runs up or down the column's west side and enters
# the second channel from its west mouth. The placer and the repair estimates see
# a straight line across the macro instead. A cell that the placer leaves in one
# channel, but that connects to a second channel, then gets a routed wire of up to
# two millimetres where its estimate had half a millimetre (run r19: the column
# read mux, the write-data registers and their buffers).
#
# pec_clear_channels moves each such cell, with the gates of its cluster, to its
# channel's west mouth, just west of the column, where the next legalization puts
# it on a row, when that leaves fewer nets that enter two channels, or as many
# and no more wire as the router must lay it (pec_net_length). Then a read-mux
# gate between two channels moves, so that the mux's long wires run west of the
# column where the estimates see them; a write-data gate under its macro's pin,
# whose input reaches all four channels anyway, stays. So does every cluster
# that touches a macro pin: a read register and its input gates sit under the
# macro's output pins, whose delay leaves the least time. A cell whose pins lie in
# one channel and west of the column stays too: its wire leaves by the mouth.
#
# The memory BIST logic (instances under u_mbist) never moves to a mouth, see
# pec_clear_bist_mouths below.
#
# Scan pins are not counted: the chains are stitched, and their shift paths
# timed, apart from the function. Nets with more than pec_channel_net_limit pins
# (reset, scan enable and clock before buffering) are not counted either; their
# buffers are judged once repair and the tree have made them.

set ::pec_channel_net_limit 40

# Channels as {bottom top} in database units, with the column's west edge and the
# macro instances that face each channel.
proc pec_channels {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      lappend macros [list $inst [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMin]]
    }
  }
  if {[llength $macros] != 8} { utl::error FLW 950 "Expected 8 stripe-buffer macros, found [llength $macros]." }
  set macros [lsort -integer -index 1 $macros]
  set ::pec_column_left [tcl::mathfunc::min {*}[lmap m $macros {lindex $m 3}]]
  set ::pec_channel_list {}
  set ::pec_channel_of_macro [dict create]
  # A channel is a gap of more than 40 um between two macros; the gaps for the
  # supply straps are narrower.
  for {set i 0} {$i < 7} {incr i} {
    lassign [lindex $macros $i] lower_inst lower_bottom lower_top
    lassign [lindex $macros [expr {$i + 1}]] upper_inst upper_bottom upper_top
    if {$upper_bottom - $lower_top > 40 * $micron} {
      set index [llength $::pec_channel_list]
      lappend ::pec_channel_list [list $lower_top $upper_bottom]
      dict set ::pec_channel_of_macro [$lower_inst getName] $index
      dict set ::pec_channel_of_macro [$upper_inst getName] $index
    }
  }
  if {[llength $::pec_channel_list] != 4} {
    utl::error FLW 951 "Expected 4 channels in the stripe-buffer column, found [llength $::pec_channel_list]."
  }
}

# Channel index of a point, or -1 west of the column. The first 30 um of a
# channel are its mouth, where the legalizer may put cells moved out of it; they
# count as west of the column.
set ::pec_mouth_depth 30.0

proc pec_channel_at {x y} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  if {$x < $::pec_column_left + $::pec_mouth_depth * $micron} { return -1 }
  set index 0
  foreach channel $::pec_channel_list {
    lassign $channel bottom top
    if {$y >= $bottom && $y <= $top} { return $index }
    incr index
  }
  return -1
}

proc pec_is_scan_pin {iterm} {
  expr {[[$iterm getMTerm] getName] in {SCD SCE}}
}

# Location of a pin: {x y channel}, where channel is -1 west of the column. A
# macro pin belongs to the channel that the macro faces.
proc pec_pin_place {iterm {inst_x ""} {inst_y ""}} {
  set inst [$iterm getInst]
  if {[dict exists $::pec_channel_of_macro [$inst getName]]} {
    lassign [$iterm getAvgXY] ok x y
    return [list $x $y [dict get $::pec_channel_of_macro [$inst getName]]]
  }
  if {$inst_x eq ""} {
    set box [$inst getBBox]
    set inst_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set inst_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $inst_x $inst_y [pec_channel_at $inst_x $inst_y]]
}

# Wire length of a net as the router must lay it, with the cells in the dict
# moved taken at {x y}: inside the column each channel's pins are reached from
# its west mouth, and the mouths are joined with the pins west of the column.
# Returns {length channels}, where channels counts the channels that it enters.
proc pec_net_length {net moved x y} {
  set branches [dict create]
  set points {}
  set all {}
  foreach iterm [$net getITerms] {
    if {[pec_is_scan_pin $iterm]} continue
    if {[dict exists $moved [$iterm getInst]]} {
      set place [list $x $y [pec_channel_at $x $y]]
    } else {
      set place [pec_pin_place $iterm]
    }
    lassign $place px py channel
    lappend all [list $px $py]
    if {$channel < 0} {
      lappend points [list $px $py]
    } elseif {![dict exists $branches $channel] || [dict get $branches $channel] < $px} {
      dict set branches $channel $px
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend all [lindex $points end]
  }
  if {[dict size $branches] <= 1 && ![llength $points]} {
    return [list [pec_hpwl $all] [dict size $branches]]
  }
  set length 0
  dict for {channel east} $branches {
    lassign [lindex $::pec_channel_list $channel] bottom top
    set length [expr {$length + $east - $::pec_column_left}]
    lappend points [list $::pec_column_left [expr {($bottom + $top) / 2}]]
  }
  list [expr {$length + [pec_hpwl $points]}] [dict size $branches]
}

proc pec_hpwl {points} {
  if {[llength $points] < 2} { return 0 }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Nets of a cell that count: signal nets up to the pin limit, scan pins left out.
proc pec_counted_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [pec_is_scan_pin $iterm]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $::pec_channel_net_limit} continue
    lappend nets $net
  }
  return $nets
}

# The cells that move together with a cell in its channel: logic gates and
# buffers joined to it by nets of up to three pins inside the same channel, as
# the gates of one bit of a mux are. Growth stops at registers and macros.
proc pec_cluster {seed home} {
  set cluster [dict create $seed 1]
  set queue [list $seed]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach net [pec_counted_nets $inst] {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 3} continue
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {[dict exists $cluster $next] || [pec_is_scan_pin $other]} continue
        set master [$next getMaster]
        if {[$master isBlock] || [$master isSequential] || [$next isFixed] || [pec_is_bist $next]} continue
        if {[lindex [pec_pin_place $other] 2] != $home} continue
        dict set cluster $next 1
        lappend queue $next
      }
    }
  }
  return $cluster
}

# A cell in a channel that shares a net with another channel moves, with its
# cluster, to the west side: the new place is west of the column's edge by two
# microns, at the height of the cell, so that the moved cells spread over the
# mouth's height. Two passes let neighbouring clusters follow one another.
proc pec_clear_channels {stage} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  pec_channels
  set moved_per_channel {0 0 0 0}
  set ::pec_moved_cells {}
  for {set pass 0} {$pass < 2} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced] || [pec_is_bist $inst]} continue
      set box [$inst getBBox]
      set home [pec_channel_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$home < 0} continue
      set crossing 0
      foreach net [pec_counted_nets $inst] {
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst || [pec_is_scan_pin $other]} continue
          set channel [lindex [pec_pin_place $other] 2]
          if {$channel >= 0 && $channel != $home} { set crossing 1 }
        }
      }
      if {!$crossing} continue
      set cluster [pec_cluster $inst $home]
      set nets [dict create]
      set on_macro 0
      foreach member [dict keys $cluster] {
        foreach net [pec_counted_nets $member] {
          dict set nets $net 1
          foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} { set on_macro 1 }
          }
        }
      }
      if {$on_macro} continue
      set new_x [expr {$::pec_column_left - 2 * $micron}]
      set new_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set wire_before 0
      set wire_after 0
      set crossing_before 0
      set crossing_after 0
      foreach net [dict keys $nets] {
        lassign [pec_net_length $net {} 0 0] length channels
        set wire_before [expr {$wire_before + $length}]
        incr crossing_before [expr {$channels > 1}]
        lassign [pec_net_length $net $cluster $new_x $new_y] length channels
        set wire_after [expr {$wire_after + $length}]
        incr crossing_after [expr {$channels > 1}]
      }
      if {$crossing_after > $crossing_before} continue
      if {$crossing_after == $crossing_before && $wire_after > $wire_before} continue
      foreach member [dict keys $cluster] {
        set width [[$member getMaster] getWidth]
        $member setLocation [expr {$new_x - $width}] [expr {$new_y - [[$member getMaster] getHeight] / 2}]
        lappend ::pec_moved_cells [$member getName]
        incr moved
        lset moved_per_channel $home [expr {[lindex $moved_per_channel $home] + 1}]
      }
    }
    if {!$moved} break
  }
  utl::info FLW 952 "$stage: cells that join two channels moved to the column's west side, per channel from north to south: [lreverse $moved_per_channel]."
  pec_split_channel_nets $stage
  pec_clear_bist_mouths $stage
}

# BIST LOGIC OUT OF THE MOUTHS
# Every wire into or out of a channel passes its west mouth, so the mouth should
# hold only the stripe-buffer cells that serve the macro pins. On run r32 the
# u_sram2/u_sram3 mouth held 411 cells, 100 of them BIST checker logic, and
# detailed routing kept shorts there (runs r37, r39): the move above had taken
# the checker of u_sram2 to the mouth, since its address and expected-data nets
# reach the checkers of the other channels. A checker compares the 64 registered
# read bits of its macro, so it stays in its channel beside the read registers,
# and only its few shared nets leave by the mouth.
#
# A fence cannot express this: the placers keep every cell outside a group out
# of the group's region, so a region for u_mbist over the core less the mouths
# would leave every other cell only the mouths. Here a mouth reaches
# pec_bist_mouth_reach to each side of the column's west edge, at the height of
# its channel. pec_clear_bist_mouths moves each BIST cell in a mouth to
# pec_bist_mouth_clearance beyond the nearer end of the mouth, at its own
# height, and the next legalization puts it on a row. On run r43
# (r41's floorplan) no BIST cell was left in a mouth at global route, the
# u_sram2/u_sram3 mouth held 320 cells against 411, and 3 gcells were over
# capacity against 26, all three where the moved cells of the u_sram4/u_sram5
# mouth land.
set ::pec_bist_mouth_reach 45.0
set ::pec_bist_mouth_clearance 5.0

proc pec_is_bist {inst} {
  string match "u_mbist/*" [$inst getName]
}

proc pec_clear_bist_mouths {stage} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {round($::pec_bist_mouth_reach * $micron)}]
  set clearance [expr {round($::pec_bist_mouth_clearance * $micron)}]
  set mouth_west [expr {$::pec_column_left - $reach}]
  set mouth_east [expr {$::pec_column_left + $reach}]
  set moved_per_channel {0 0 0 0}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![$inst isPlaced] || ![pec_is_bist $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $mouth_west || $x > $mouth_east} continue
    set index 0
    set home -1
    foreach channel $::pec_channel_list {
      lassign $channel bottom top
      if {$y >= $bottom && $y <= $top} { set home $index }
      incr index
    }
    if {$home < 0} continue
    set width [[$inst getMaster] getWidth]
    if {$x < $::pec_column_left} {
      set new_x [expr {$mouth_west - $clearance - $width}]
    } else {
      set new_x [expr {$mouth_east + $clearance}]
    }
    $inst setLocation $new_x [$box yMin]
    lset moved_per_channel $home [expr {[lindex $moved_per_channel $home] + 1}]
  }
  utl::info FLW 968 "$stage: BIST cells moved out of the channel mouths, per channel from north to south: [lreverse $moved_per_channel]."
}

# ONE DRIVER PER CHANNEL
# A net that feeds macro pins in two or more channels is routed through the
# column's east margin, since that is the shortest way from one channel to the
# next: on run r23, 41 such nets after repair at global route made the margin's
# over-full gcells and the slew misses at the macro inputs (a buf_8 for A_DIN[32]
# of u_sram6 and u_sram7 with a 2.3 mm wire). pec_split_channel_nets gives each
# channel that such a net enters a buffer of its own, placed in the channel at
# the middle of its loads: the net that remains joins the buffers from the
# column's west side, where the estimates see its wires as the router lays
# them, and each buffer drives only its channel. A buffer or inverter that drove
# the net from inside a channel moves to the column's west side.
set ::pec_split_cell sg13g2_buf_8
set ::pec_split_count 0

proc pec_split_channel_nets {stage} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  pec_channels
  set split_nets 0
  set buffers 0
  set moved_drivers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver NULL
    set groups [dict create]
    set on_macro [dict create]
    set skip 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set skip 1 }
      if {[pec_is_scan_pin $iterm]} continue
      lassign [pec_pin_place $iterm] x y channel
      if {$channel < 0} continue
      dict lappend groups $channel [list $iterm $x]
      if {[[[$iterm getInst] getMaster] isBlock]} { dict set on_macro $channel 1 }
    }
    if {$skip || $driver eq "NULL" || [dict size $on_macro] < 2} continue
    incr split_nets
    dict for {channel members} $groups {
      lassign [lindex $::pec_channel_list $channel] bottom top
      set xs [lmap member $members {lindex $member 1}]
      set x [expr {max([tcl::mathfunc::max {*}$xs] / 2 + [tcl::mathfunc::min {*}$xs] / 2,
                        $::pec_column_left + 40 * $micron)}]
      set y [expr {($bottom + $top) / 2}]
      set pins {}
      foreach member $members {
        set iterm [lindex $member 0]
        lappend pins [sta::find_pin [$iterm getName]]
      }
      while {[$block findInst "channel_split_$::pec_split_count"] ne "NULL"} { incr ::pec_split_count }
      insert_buffer -buffer_cell $::pec_split_cell -load_pins $pins \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name "channel_split_$::pec_split_count" -net_name "channel_split_net_$::pec_split_count"
      incr ::pec_split_count
      incr buffers
    }
    # A buffer or inverter that drives the net from inside a channel goes west.
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential] && [llength [$master getMTerms]] <= 4 && ![$inst isFixed]} {
      set box [$inst getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[pec_channel_at [expr {([$box xMin] + [$box xMax]) / 2}] $y] >= 0} {
        $inst setLocation [expr {$::pec_column_left - 2 * $micron - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
        incr moved_drivers
      }
    }
  }
  utl::info FLW 966 "$stage: $split_nets nets that feed macros in several channels got $buffers channel buffers; $moved_drivers drivers moved out of the channels."
}

# CLOCK LEAVES PER CHANNEL
# The tree builder clusters sinks by distance and does not see the macros: on
# run r23, 58 clock nets joined registers in two channels, or a channel and the
# column's west side away from its mouth, such as the stripe buffer's
# write-group leaves (a leaf of g_write_group[3].high_clock with sinks in the
# channels above and below u_sram1 and u_sram2). Routed, such a leaf runs round
# the macro, and on run r21 18 of those clock pins saw 401 ps of slew at the
# typical corner against 150. pec_split_clock_leaves gives each channel that a
# clock net enters, away from its driver, a buffer of the driver's kind at the
# middle of that channel's sinks; a channel's driver gives the sinks west of the
# column a buffer of their own the same way. The latency balance that follows
# evens out the added stage.
set ::pec_clock_split_cell sg13g2_buf_8

# Region of a point for the clock: a channel index where the point lies within
# the column's height band of that channel, east of the column's west edge less
# the mouth margin, else -1.
proc pec_clock_region {x y} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  if {$x < $::pec_column_left - 20 * $micron} { return -1 }
  set index 0
  foreach channel $::pec_channel_list {
    lassign $channel bottom top
    if {$y >= $bottom - 10 * $micron && $y <= $top + 10 * $micron} { return $index }
    incr index
  }
  return -1
}

proc pec_split_clock_leaves {stage} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  pec_channels
  set split_nets 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      # Macros and the tree's own buffers are not leaves' sinks.
      set sink_master [[[$iterm getInst] getMaster] getName]
      if {[[[$iterm getInst] getMaster] isBlock] || [regexp {^sg13g2_(buf|inv)_} $sink_master]} continue
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend groups [pec_clock_region $x $y] [list $iterm $x $y]
    }
    if {$driver eq "NULL" || [dict size $groups] < 2} continue
    set box [[$driver getInst] getBBox]
    set home [pec_clock_region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set master [[$driver getInst] getMaster]
    set cell [expr {[regexp {^sg13g2_buf_} [$master getName]] ? [$master getName] : $::pec_clock_split_cell}]
    set counted 0
    dict for {region members} $groups {
      if {$region == $home} continue
      # West sinks near the mouth of the driver's channel stay on the driver.
      if {$region < 0} {
        lassign [lindex $::pec_channel_list $home] bottom top
        set far 0
        foreach member $members {
          set y [lindex $member 2]
          if {$y < $bottom - 60 * $micron || $y > $top + 60 * $micron} { set far 1 }
        }
        if {!$far} continue
      }
      set x [expr {([tcl::mathfunc::min {*}[lmap m $members {lindex $m 1}]] + [tcl::mathfunc::max {*}[lmap m $members {lindex $m 1}]]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}[lmap m $members {lindex $m 2}]] + [tcl::mathfunc::max {*}[lmap m $members {lindex $m 2}]]) / 2}]
      set pins [lmap member $members {sta::find_pin [[lindex $member 0] getName]}]
      while {[$block findInst "clock_split_$::pec_split_count"] ne "NULL"} { incr ::pec_split_count }
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name "clock_split_$::pec_split_count" -net_name "clock_split_net_$::pec_split_count"
      [[lindex [lindex $members 0] 0] getNet] setSigType CLOCK
      incr ::pec_split_count
      incr buffers
      set counted 1
    }
    incr split_nets $counted
  }
  utl::info FLW 967 "$stage: $split_nets clock nets that joined two channels, or a channel and the column's west side, got $buffers buffers."
}

# LEAVES AT THEIR SINKS
# The tree builder puts a leaf buffer of a gated clock next to its gate, which
# stands at a channel's west mouth when the gate feeds cells in several
# channels. The leaf's sinks, write-data registers under their macros' pins, lie
# up to 500 um into the channel; on run e1 such leaf wires carried up to 395 fF
# at the slow corner, and their 16 registers were the block's latest clock pins
# (3.87 ns, skew 0.76 ns over clk_pix) with a clock slew of 371 ps at the typical
# corner against 150. West of the column the tree builder leaves leaf buffers
# far from their sinks too: on run h1's final database 227 leaf buffers stood
# more than 60 um from the middle of their sinks, up to 575 um, and the leaf
# clknet_5_4_0_clk_group[2]_regs, whose buf_16 stood 311 um from the middle of
# its five registers, gave them a clock slew of 158.87 ps at the typical corner
# against 150. pec_center_clock_leaves moves each leaf buffer whose sinks lie
# more than pec_leaf_distance from it to the middle of those sinks, in a channel
# or not; the next legalization puts it on a row there. Its input wire grows by
# as much as its output wire shrinks, but carries one buffer input instead of
# the sinks' clock pins. A leaf whose sinks lie in two regions (a channel and
# the column's west side near its mouth, which the split before this step
# leaves on one buffer) keeps its buffer, and so does a leaf whose middle lies
# over a macro: on experiment xb, which moved those too, a leaf buffer of
# g_write_group[1].high_clock landed across a macro from its driver, its input
# wire carried 0.376 pF on the global routes against 0.166 estimated, and hold
# at global route read -0.416 ns. The latency balance that follows evens out
# the change.
set ::pec_leaf_distance 60

# A point over a macro, or within pec_leaf_macro_clearance of one.
set ::pec_leaf_macro_clearance 5.0
proc pec_over_macro {x y} {
  set block [ord::get_db_block]
  set clearance [expr {round($::pec_leaf_macro_clearance * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] - $clearance && $x <= [$box xMax] + $clearance
        && $y >= [$box yMin] - $clearance && $y <= [$box yMax] + $clearance} {
      return 1
    }
  }
  return 0
}

proc pec_center_clock_leaves {stage} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  pec_channels
  set moved 0
  set distance 0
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
      set sink_master [[$iterm getInst] getMaster]
      if {[$sink_master isBlock] || [regexp {^sg13g2_(buf|inv)_} [$sink_master getName]]} {
        set leaf 0
        break
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {!$leaf || $driver eq "NULL" || [llength $sinks] == 0} continue
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    set regions [lsort -unique [lmap sink $sinks {pec_clock_region {*}$sink}]]
    if {[llength $regions] != 1} continue
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {[pec_over_macro $x $y]} continue
    set box [$inst getBBox]
    set step [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$step <= $::pec_leaf_distance * $micron} continue
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
    incr distance $step
  }
  utl::info FLW 970 "$stage: $moved clock leaf buffers moved to the middle of their sinks, [expr {$distance / $micron}] um in all."
}
