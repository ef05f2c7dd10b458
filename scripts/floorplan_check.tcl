# Usage: DESIGN=FILE.odb|FILE.def [FLOW_CONFIG=flow/config.mk] openroad -no_splash -exit scripts/floorplan_check.tcl
# Holds a floorplanned or placed design and the flow settings to the floorplan
# targets of the specification. Prints every failed rule, then FAIL or PASS.

set target_utilization 52.0
set utilization_tolerance 0.5
set target_aspect 1.6
set aspect_tolerance 0.02
set channel_range {80.0 100.0}
set table_gap 40.0
set top_signal_layer Metal5
set supply_layer TopMetal1

set design $::env(DESIGN)
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
foreach file [list $design $config] {
  if {![file exists $file]} { error "no file $file" }
}

# DESIGN
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_lef $sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
  read_def $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$design holds no design" }
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
if {[$core dx] == 0 || [$core dy] == 0} { error "$design has no core area (no rows)" }

set failures {}
proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
  puts "FAIL: $text"
}
proc um {value} {
  upvar #0 micron micron
  return [expr {$value / $micron}]
}

# UTILIZATION
# Cells that the flow adds after the floorplan (port, repair and tree buffers,
# ties, fill) are left out, so a placed design shows its starting utilization.
set added {(^|/)(input|output|fanout|rebuffer|split|channel_split|clock_split|wire|max_length|load_slew|place|hold|clkbuf|clkload|delay|gate_clone|ANTENNA|FILLER|TAP|PHY)[0-9_]}
set cell_area 0.0
set macro_area 0.0
set added_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller] || [regexp $added [$inst getName]]} {
    set added_area [expr {$added_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2); with the flow's added cells %.2f%%" \
  $utilization $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area + $added_area) / $core_area}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "starting utilization %.2f%% is not %.1f%% within %.1f" $utilization $target_utilization $utilization_tolerance]
}

# OUTLINE
set aspect [expr {double([$core dy]) / [$core dx]}]
puts [format "core %.2f x %.2f um, height over width %.3f" [um [$core dx]] [um [$core dy]] $aspect]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  fail [format "core aspect %.3f is not %.1f" $aspect $target_aspect]
}

# PINS
# West edge, north to south: pixel input, doses, then the sideband in this order.
proc bus {name} {
  upvar #0 block block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string first "$name\[" [$bterm getName]] == 0} { lappend found [$bterm getName] }
  }
  return [lsort -dictionary $found]
}
set west [concat [bus s_axis_tdata] [bus m_axis_tdata] [bus s_axis_tuser] s_axis_tlast \
  s_axis_tvalid s_axis_tready [bus m_axis_tuser] m_axis_tlast m_axis_tvalid m_axis_tready]
if {[llength $west] != 90} { fail "expected 90 stream pins, found [llength $west]" }
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $west [$bterm getName]] < 0} { lappend south [$bterm getName] }
}
proc pin_box {name} {
  upvar #0 block block
  set bterm [$block findBTerm $name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} { return "" }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] eq "NONE" || [$bpin getPlacementStatus] eq "UNPLACED"} { return "" }
  return [$bpin getBBox]
}
set previous ""
foreach name $west {
  set box [pin_box $name]
  if {$box eq ""} { fail "$name is not placed"; continue }
  if {[$box xMin] != [$die xMin]} { fail "$name is not on the west edge"; continue }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$previous ne "" && $y >= [lindex $previous 1]} { fail "$name is not south of [lindex $previous 0]" }
  set previous [list $name $y]
}
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach name $south {
  set box [pin_box $name]
  if {$box eq ""} { fail "$name is not placed"; continue }
  if {[$box yMin] != [$die yMin]} { fail "$name is not on the south edge"; continue }
  if {$name in {clk_pix scan_clk}} {
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle)}]]
    if {$offset > 0.05 * [um [$core dx]]} { fail [format "%s is %.0f um from the middle of the south edge" $name $offset] }
  }
}
puts "pins: [llength $west] on the west edge, [llength $south] on the south edge"

# SUPPLY TAPS
# Six TopMetal1 taps per rail, three on each of the north and south edges.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { fail "$net has no block pin"; continue }
  set north 0
  set south_taps 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} { fail "$net has a pin on [[$box getTechLayer] getName]" }
      if {[$box yMax] == [$die yMax]} { incr north } elseif {[$box yMin] == [$die yMin]} { incr south_taps } else { fail "$net has a pin off the north and south edges" }
    }
  }
  if {$north != 3 || $south_taps != 3} { fail "$net has $north taps on the north and $south_taps on the south edge" }
}

# STRIPE BUFFER COLUMN
# Unrotated and flush with the east core edge, in pairs from north to south: the
# upper macro faces its pins south (R0), the lower one north (MX).
set stripe {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64_c2_bm_bist { lappend stripe $inst }
    RM_IHPSG13_1P_256x16_c2_bm_bist { lappend tables $inst }
  }
}
if {[llength $stripe] != 8} { fail "expected 8 stripe-buffer macros, found [llength $stripe]" }
if {[llength $tables] != 4} { fail "expected 4 table macros, found [llength $tables]" }
set column [lsort -integer -decreasing -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $stripe]
set index 0
foreach inst $column {
  set box [$inst getBBox]
  set expected [expr {$index % 2 ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} { fail "[$inst getName] is [$inst getOrient], not $expected" }
  if {[$box xMax] != [$core xMax]} { fail "[$inst getName] is not flush with the east core edge" }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { fail "[$inst getName] is not fixed" }
  if {$index % 2} {
    set channel [um [expr {[[$previous getBBox] yMin] - [$box yMax]}]]
    if {$channel < [lindex $channel_range 0] || $channel > [lindex $channel_range 1]} {
      fail [format "channel of %.1f um under %s" $channel [$previous getName]]
    }
  }
  set previous $inst
  incr index
}
if {[llength $column] == 8} {
  set column_middle [expr {([[[lindex $column 0] getBBox] yMax] + [[[lindex $column end] getBBox] yMin]) / 2.0}]
  set offset [um [expr {abs($column_middle - ([$core yMin] + [$core yMax]) / 2.0)}]]
  if {$offset > 4.0} { fail [format "the column is %.1f um off the core's middle" $offset] }
}

# DOSE TABLES
# Unrotated, at least 40 um from each other and from the column.
foreach inst $tables {
  if {[$inst getOrient] ni {R0 MX}} { fail "[$inst getName] is rotated ([$inst getOrient])" }
  foreach other [concat $tables $stripe] {
    if {$other eq $inst} continue
    set a [$inst getBBox]
    set b [$other getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], 0)}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax], 0)}]
    set gap [um [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]]
    if {$gap < $table_gap} { fail [format "%s is %.1f um from %s" [$inst getName] $gap [$other getName]] }
  }
}

# KEEP-OUTS
# A hard blockage in each supply gap of the column, and none at a channel mouth,
# where the cells that serve the channel's west end belong (flow/macros.tcl).
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] } else { lappend hard [$blockage getBBox] }
}
proc covered {boxes x y} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}
for {set index 0} {$index + 1 < [llength $column]} {incr index} {
  set upper [[lindex $column $index] getBBox]
  set lower [[lindex $column [expr {$index + 1}]] getBBox]
  set x [expr {[$upper xMin] + 1000}]
  set y [expr {([$upper yMin] + [$lower yMax]) / 2}]
  if {$index % 2} {
    if {![covered $hard $x $y]} { fail "no hard blockage in the supply gap under [[lindex $column $index] getName]" }
  } elseif {[covered $soft $x $y] || [covered $hard $x $y]} {
    fail "a blockage at the channel mouth under [[lindex $column $index] getName]"
  }
}
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[covered $hard [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} { incr inside }
}
if {$inside} { fail "$inside cells stand in hard blockages" }

# ROUTING LAYERS
# The flow's settings, every signal pin and every wire stay at or below Metal5;
# nothing is drawn on TopMetal2.
set handle [open $config]
set text [read $handle]
close $handle
foreach {name value} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {![regexp "(?n)^export $name\\s*=\\s*(\\S+)" $text -> found] || $found ne $value} {
    fail "$config does not set $name = $value"
  }
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { fail "[$bterm getName] has a pin on [[$box getTechLayer] getName]" }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach box [$wire getGeometries] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_wires }
  }
}
if {$high_wires} { fail "$high_wires signal wire shapes above $top_signal_layer" }
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "[$net getName] has a shape on TopMetal2"
        break
      }
    }
  }
}

if {[llength $failures]} {
  puts "FAIL: [llength $failures] floorplan rules broken"
  exit 1
}
puts "PASS"
