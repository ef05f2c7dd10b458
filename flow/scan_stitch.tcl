set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 910 "No port $name." }
  return [$bterm getNet]
}

proc port_x {block name} {
  set box [[$block findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Registers clocked from a group gate, through buffers and functional clock gates
proc clock_sinks {gate} {
  set sinks {}
  set queue [list [output_net $gate]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm GCLK] ne "NULL" || [regexp {^sg13g2_buf_} [$master getName]]} {
        lappend queue [output_net $inst]
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# Flops of a half column, given as {instance x y}, in horizontal bands of the given
# height, walked upward or downward. Bands alternate in direction, and the top
# band runs west to east when top_east is 1.
proc serpentine {flops band upward top_east} {
  if {![llength $flops]} { return {} }
  set bottom [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 2}]]
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int(([lindex $flop 2] - $bottom) / $band)}] $flop
  }
  set rows [lsort -integer -decreasing [dict keys $bands]]
  set order {}
  foreach row [expr {$upward ? [lreverse $rows] : $rows}] {
    set rank [lsearch -exact $rows $row]
    set sense [expr {(($rank % 2 == 0) == $top_east) ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer -index 1 $sense [dict get $bands $row]]
  }
  return $order
}

# A band one mean flop spacing high gave the least scan wire on the first
# placement: 5% less than three spacings, and no better at half a spacing.
proc band_height {flops row_height} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  expr {max($row_height, sqrt($area / [llength $flops]))}
}

# SCAN FLOPS
# Any register with SCD and SCE pins. The synchronizer stages must have stayed plain flops.
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  if {[string match "*/stage_first*" [$inst getName]] || [string match "*/stage_second*" [$inst getName]]} {
    utl::error FLW 911 "Synchronizer stage [$inst getName] is a scan flop."
  }
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      utl::error FLW 912 "[$inst getName]/$pin is already connected."
    }
  }
  dict set scan_flops [$inst getName] {}
}

# GROUPS
set gates [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_ctrl/u_group_gate(\d+)/} [$inst getName] -> group] && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    dict set gates $group $inst
  }
}
if {[lsort [dict keys $gates]] ne {0 1 2 3}} {
  utl::error FLW 913 "Expected group gates 0 to 3 in u_clock_ctrl, found [lsort [dict keys $gates]]."
}

set groups [dict create]
dict for {group gate} $gates {
  set members {}
  foreach inst [clock_sinks $gate] {
    set name [$inst getName]
    if {![dict exists $scan_flops $name]} continue
    if {[dict get $scan_flops $name] ne ""} { utl::error FLW 914 "$name hangs on two group clocks." }
    dict set scan_flops $name $group
    set box [$inst getBBox]
    lappend members [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  dict set groups $group $members
}
dict for {name group} $scan_flops {
  if {$group eq ""} { utl::error FLW 915 "Scan flop $name hangs on no group clock." }
}

# SCAN ENABLE
# The enable net is the one behind the port buffer, if the flow put one there.
set scan_enable [port_net $block scan_en]
while {true} {
  set loads {}
  foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} break
  set driver [[lindex $loads 0] getInst]
  if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} break
  set scan_enable [output_net $driver]
}

# SCAN OUTPUT TIES
# The RTL ties scan_out low until the chains drive it.
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    if {![regexp {^sg13g2_tie(lo|hi)$} [[$tie getMaster] getName]]} {
      utl::error FLW 916 "[$bterm getName] is driven by [$tie getName], not by a tie cell."
    }
    $iterm disconnect
    if {[output_net $tie] eq "NULL"} { odb::dbInst_destroy $tie }
  }
}

# CHAINS
# Chains 4k to 4k+3 take the flops of group k, in four slices from west to east
# that differ by at most one flop. Each chain runs up one half of its slice and
# down the other, so that both ends stay at the scan pins on the south edge.
# A plain flop on shift_clk0 registers each scan input and output, so that the
# tester times every scan pin against that one clock.
set micron [$block getDbUnitsPerMicron]
set boundary_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set group_clock [output_net [dict get $gates 0]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bottom [[$block getCoreArea] yMin]
set table {}

foreach group {0 1 2 3} {
  set chains {}
  foreach index {0 1 2 3} {
    set chain [expr {4 * $group + $index}]
    lappend chains [list $chain [expr {[port_x $block "scan_in\[$chain\]"] + [port_x $block "scan_out\[$chain\]"]}]]
  }
  set chains [lsort -integer -index 1 $chains]

  set flops [lsort -integer -index 1 [dict get $groups $group]]
  set base [expr {[llength $flops] / 4}]
  set extra [expr {[llength $flops] % 4}]
  set start 0
  foreach entry $chains slice {0 1 2 3} {
    set chain [lindex $entry 0]
    set length [expr {$base + ($slice < $extra)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set input_port "scan_in\[$chain\]"
    set output_port "scan_out\[$chain\]"

    # ORDER
    set west [lrange $members 0 [expr {($length + 1) / 2 - 1}]]
    set east [lrange $members [expr {($length + 1) / 2}] end]
    set up_west [expr {[port_x $block $input_port] <= [port_x $block $output_port]}]
    set up [expr {$up_west ? $west : $east}]
    set down [expr {$up_west ? $east : $west}]
    set order [concat \
      [serpentine $up [band_height $up $row_height] 1 $up_west] \
      [serpentine $down [band_height $down $row_height] 0 $up_west]]

    # BOUNDARY REGISTERS
    set first [lindex $order 0 0]
    set last [lindex $order end 0]
    set head [odb::dbInst_create $block $boundary_master "scan_in_stage$chain"]
    set tail [odb::dbInst_create $block $boundary_master "scan_out_stage$chain"]
    $head setLocation [port_x $block $input_port] $bottom
    $tail setLocation [port_x $block $output_port] $bottom
    $head setPlacementStatus PLACED
    $tail setPlacementStatus PLACED
    foreach stage [list $head $tail] flop [list $first $last] {
      [$stage findITerm CLK] connect $group_clock
      [$stage findITerm RESET_B] connect [[$flop findITerm RESET_B] getNet]
    }
    [$head findITerm D] connect [port_net $block $input_port]

    # PORT BUFFER
    set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer$chain"]
    $port_buffer setLocation [expr {[port_x $block $output_port] + [$boundary_master getWidth]}] $bottom
    $port_buffer setPlacementStatus PLACED
    set tail_net [odb::dbNet_create $block "scan_out_stage${chain}_q"]
    [$tail findITerm Q] connect $tail_net
    [$port_buffer findITerm A] connect $tail_net
    [$port_buffer findITerm X] connect [port_net $block $output_port]

    # STITCH
    set previous [odb::dbNet_create $block "scan_chain${chain}_head"]
    [$head findITerm Q] connect $previous
    set position 0
    set wire 0
    set x [port_x $block $input_port]
    set y $bottom
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
        [$inst findITerm Q] connect $previous
      }
      set wire [expr {$wire + abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      lassign [lrange $flop 1 2] x y
      incr position
    }
    [$tail findITerm D] connect $previous
    set wire [expr {$wire + abs([port_x $block $output_port] - $x) + abs($bottom - $y)}]

    lappend table [list $chain $group shift_clk$group $length \
      [expr {round(double($wire) / $micron)}] [$first getName] [$last getName]]
    utl::info FLW 917 [format "Scan chain %2d on shift_clk%d: %d flops between two shift_clk0 stages, %.0f um of scan wire." \
      $chain $group $length [expr {double($wire) / $micron}]]
  }
}

# CHAIN TABLE
# The flush simulation takes each chain's flop count from this table.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain group clock flops wire_um first_flop last_flop"
foreach row [lsort -integer -index 0 $table] {
  puts $report [join $row " "]
}
close $report
