# Usage: NETLIST=FILE.v|FILE.odb openroad -no_splash -exit scripts/scan_groups.tcl
# Counts the flip-flops clocked by each group gate of u_clock_ctrl, through any
# clock gates and buffers behind it, and fails when the largest group holds more
# than 1.5% more than the smallest.

set limit_pct 1.5
set design $::env(NETLIST)
if {![file exists $design]} { error "no file $design" }

# DESIGN
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
  }
  read_verilog $design
  link_design piave_pec
}
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$design holds no design" }

proc is_clock_gate {master} { expr {[$master findMTerm GCLK] ne "NULL"} }
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# GROUP GATES
set gates [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_ctrl/u_group_gate(\d+)/} [$inst getName] -> group] && [is_clock_gate [$inst getMaster]]} {
    if {[dict exists $gates $group]} { error "two clock gates in group gate $group" }
    dict set gates $group $inst
  }
}
if {[lsort -integer [dict keys $gates]] ne {0 1 2 3}} {
  error "expected group gates 0 to 3 in u_clock_ctrl, found [lsort [dict keys $gates]]"
}

# FLOPS PER GROUP
# Synchronizer, clock-control and scan boundary flops are not chain flops and are counted apart.
set counts [dict create]
set synchronizers 0
set reached [dict create]
dict for {group gate} $gates {
  set flops 0
  set clock_gates 0
  set macros 0
  set queue [list [output_net $gate]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} { error "group gate $group: a clock cell has an unconnected output" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        incr macros
      } elseif {[$master getName] eq "sg13g2_antennanp"} {
        continue
      } elseif {[is_clock_gate $master]} {
        if {$pin ne "CLK"} { error "group $group clock reaches [$inst getName]/$pin" }
        incr clock_gates
        lappend queue [output_net $inst]
      } elseif {[$master isSequential]} {
        if {$pin ne "CLK"} { error "group $group clock reaches [$inst getName]/$pin" }
        if {[dict exists $reached [$inst getName]]} { error "[$inst getName] is reached twice" }
        dict set reached [$inst getName] $group
        if {[string match "*/stage_first*" [$inst getName]] || [string match "*/stage_second*" [$inst getName]]
            || [string match "u_clock_ctrl/*" [$inst getName]] || [string match "scan_*_stage*" [$inst getName]]} {
          incr synchronizers
        } else {
          incr flops
        }
      } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [$master getName]]} {
        # The tree builder's dummy loads (clkload) have no output net.
        set out [output_net $inst]
        if {$out eq "NULL" && [string match "clkload*" [$inst getName]]} continue
        lappend queue $out
      } else {
        error "group $group clock reaches the logic input [$inst getName]/$pin ([$master getName])"
      }
    }
  }
  dict set counts $group $flops
  puts [format "group %d  flip-flops %6d  clock gates %4d  macro clock pins %3d" $group $flops $clock_gates $macros]
}

# FLOPS OUTSIDE THE GROUPS
# Only the ring of u_clock_ctrl and the reset synchronizer may sit on the root clock.
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [is_clock_gate $master] || [$master isBlock]} continue
  if {[dict exists $reached [$inst getName]]} continue
  if {[string match "u_clock_ctrl/*" [$inst getName]] || [string match "u_reset_sync/*" [$inst getName]]} continue
  lappend outside [$inst getName]
}
if {[llength $outside]} {
  error "[llength $outside] flip-flops belong to no group, such as [lrange $outside 0 4]"
}

# BALANCE
set sizes [dict values $counts]
set smallest [tcl::mathfunc::min {*}$sizes]
set largest [tcl::mathfunc::max {*}$sizes]
if {$smallest == 0} { error "a group holds no flip-flop" }
set spread [expr {100.0 * ($largest - $smallest) / $smallest}]
puts [format "scan flip-flops %d, flops off the chains %d, spread %.2f%% (limit %.1f%%)" \
  [tcl::mathop::+ {*}$sizes] $synchronizers $spread $limit_pct]
# The balance rule holds at synthesis. A placed design has lost the register
# bits that nothing reads, so there the spread is reported and the regions judged.
set placed 0
dict for {name group} $reached {
  if {[[$block findInst $name] isPlaced]} { incr placed }
}
if {$spread > $limit_pct && $placed == 0} {
  puts "FAIL: the scan groups differ by more than $limit_pct%"
  exit 1
}

# GROUPS PER REGION
# On a placed design every region of a 4 x 4 grid over the core must hold all
# four groups near a quarter each, so that each scan_clk edge moves a quarter
# of the flops of every region.
if {$placed > 0 && $placed < [dict size $reached]} {
  error "only $placed of [dict size $reached] grouped flops are placed"
}
if {$placed > 0} {
  set core [$block getCoreArea]
  set regions 4
  set region_floor 100
  set share_range {15.0 35.0}
  set width [expr {double([$core xMax] - [$core xMin]) / $regions}]
  set height [expr {double([$core yMax] - [$core yMin]) / $regions}]
  set region_counts [dict create]
  dict for {name group} $reached {
    if {[string match "*/stage_*" $name] || [string match "u_clock_ctrl/*" $name] || [string match "scan_*_stage*" $name]} continue
    set box [[$block findInst $name] getBBox]
    set column [expr {min($regions - 1, int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $width))}]
    set row [expr {min($regions - 1, int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $height))}]
    dict incr region_counts "$column $row $group"
  }
  set uneven 0
  for {set row [expr {$regions - 1}]} {$row >= 0} {incr row -1} {
    for {set column 0} {$column < $regions} {incr column} {
      set in_region {}
      foreach group {0 1 2 3} {
        lappend in_region [expr {[dict exists $region_counts "$column $row $group"] ? [dict get $region_counts "$column $row $group"] : 0}]
      }
      set total [tcl::mathop::+ {*}$in_region]
      set line [format "region %d,%d  flops %5d  groups %s" $column $row $total [join $in_region " "]]
      if {$total >= $region_floor} {
        foreach count $in_region {
          set share [expr {100.0 * $count / $total}]
          if {$share < [lindex $share_range 0] || $share > [lindex $share_range 1]} {
            append line "  uneven"
            incr uneven
            break
          }
        }
      }
      puts $line
    }
  }
  if {$uneven} {
    puts "FAIL: $uneven regions of $region_floor or more flops hold a group outside [lindex $share_range 0]% to [lindex $share_range 1]%"
    exit 1
  }
}
puts "PASS"
