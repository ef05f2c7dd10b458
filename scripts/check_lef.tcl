# Usage: LEF=FILE.lef [WORK=FOLDER] openroad -no_splash -exit scripts/check_lef.tcl   (from the project root)
# Holds the block's abstract to the floorplan: stream pins on the west edge in
# order, other signal pins on the south edge, six TopMetal1 taps per rail, every
# layer up to TopMetal1 obstructed and TopMetal2 free. It then places the block
# in a small generated top and asks the router for an access point on every pin.
# Prints every failed rule, then FAIL or PASS.

set top piave_pec
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set obstructed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set free_layers {TopMetal2}
set supply_layer TopMetal1
set taps_per_edge 3
set tap_tolerance 0.05                  ;# of the width, about one strap pitch either way
set clock_tolerance 0.05                ;# of the width, from the middle of the south edge
set least_coverage 0.99                 ;# obstructed share of the outline on each layer
set holder_margin 100.0                 ;# um of die around the block in the generated top

foreach name {LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set lef $::env(LEF)
set work [expr {[info exists ::env(WORK)] && $::env(WORK) ne "" ? $::env(WORK) : "build/check_lef"}]
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
foreach file [list $tech_lef $lef] {
  if {![file exists $file]} { error "no file $file" }
}
file mkdir $work

set failures {}
proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
  puts "FAIL: $text"
}

# ABSTRACT
read_lef $tech_lef
read_lef $lef
set master NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster $top] ne "NULL"} { set master [$lib findMaster $top] }
}
if {$master eq "NULL"} { error "$lef has no macro $top" }
if {[$master getType] ne "BLOCK"} { fail "$top is of class [$master getType], not BLOCK" }
set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set width [$master getWidth]
set height [$master getHeight]
puts [format "%s: %.2f x %.2f um, %d pins" $top [expr {$width / $micron}] [expr {$height / $micron}] [llength [$master getMTerms]]]

# One list of {layer xMin yMin xMax yMax} for each pin
set shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} { fail "[$mterm getName] has a shape without a layer"; continue }
      dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# SIGNAL PINS
# West edge, north to south: pixel input, doses, then the sideband in this order.
proc bus {name} {
  upvar #0 master master
  set found {}
  foreach mterm [$master getMTerms] {
    if {[string first "$name\[" [$mterm getName]] == 0} { lappend found [$mterm getName] }
  }
  return [lsort -dictionary $found]
}
set west [concat [bus s_axis_tdata] [bus m_axis_tdata] [bus s_axis_tuser] s_axis_tlast \
  s_axis_tvalid s_axis_tready [bus m_axis_tuser] m_axis_tlast m_axis_tvalid m_axis_tready]
if {[llength $west] != 90} { fail "expected 90 stream pins, found [llength $west]" }
set south {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $west [$mterm getName]] < 0} { lappend south [$mterm getName] }
}

proc signal_shape {name} {
  upvar #0 shapes shapes signal_layers signal_layers width width height height
  if {![dict exists $shapes $name]} { fail "$name has no pin shape"; return "" }
  set pin [dict get $shapes $name]
  if {[llength $pin] != 1} { fail "$name has [llength $pin] shapes, not one"; return "" }
  lassign [lindex $pin 0] layer x0 y0 x1 y1
  if {$layer ni $signal_layers} { fail "$name is on $layer" }
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} { fail "$name reaches outside the outline" }
  return [lindex $pin 0]
}
set previous ""
foreach name $west {
  set shape [signal_shape $name]
  if {$shape eq ""} continue
  lassign $shape layer x0 y0 x1 y1
  if {$x0 != 0} { fail "$name is not on the west edge"; continue }
  set y [expr {($y0 + $y1) / 2}]
  if {$previous ne "" && $y >= [lindex $previous 1]} { fail "$name is not south of [lindex $previous 0]" }
  set previous [list $name $y]
}
foreach name $south {
  set shape [signal_shape $name]
  if {$shape eq ""} continue
  lassign $shape layer x0 y0 x1 y1
  if {$y0 != 0} { fail "$name is not on the south edge"; continue }
  if {$name in {clk_pix scan_clk}} {
    set offset [expr {abs(($x0 + $x1) / 2.0 - $width / 2.0)}]
    if {$offset > $clock_tolerance * $width} { fail [format "%s is %.0f um from the middle of the south edge" $name [expr {$offset / $micron}]] }
  }
}
puts "signal pins: [llength $west] west, [llength $south] south"

# SUPPLY PINS
# Taps at one sixth, one half and five sixths of the width on the north and south edges.
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} { fail "no supply pin $net"; continue }
  if {[$mterm getSigType] ne $use} { fail "$net has USE [$mterm getSigType], not $use" }
  set edges {north {} south {}}
  foreach shape [expr {[dict exists $shapes $net] ? [dict get $shapes $net] : {}}] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne $supply_layer} { fail "$net has a shape on $layer" ; continue }
    if {$y1 == $height} {
      dict lappend edges north [expr {($x0 + $x1) / 2.0}]
    } elseif {$y0 == 0} {
      dict lappend edges south [expr {($x0 + $x1) / 2.0}]
    } else {
      fail "$net has a shape off the north and south edges"
    }
  }
  dict for {edge centres} $edges {
    if {[llength $centres] != $taps_per_edge} { fail "$net has [llength $centres] taps on the $edge edge, not $taps_per_edge"; continue }
    foreach centre [lsort -real $centres] share {0.16667 0.5 0.83333} {
      if {abs($centre - $share * $width) > $tap_tolerance * $width} {
        fail [format "%s tap on the %s edge at x = %.2f um is not near %.0f%% of the width" $net $edge [expr {$centre / $micron}] [expr {100 * $share}]]
      }
    }
  }
  puts "$net: [llength [dict get $edges north]] taps north, [llength [dict get $edges south]] south, on $supply_layer"
}

# OBSTRUCTIONS
# The covered area of a layer is summed over vertical slabs, so overlapping
# rectangles count once.
set obstructions {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq "NULL"} continue
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc covered_area {rectangles} {
  set xs {}
  foreach rectangle $rectangles { lappend xs [lindex $rectangle 0] [lindex $rectangle 2] }
  set area 0.0
  set xs [lsort -integer -unique $xs]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set intervals {}
    foreach rectangle $rectangles {
      lassign $rectangle x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} { lappend intervals [list $y0 $y1] }
    }
    set top_reached ""
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval y0 y1
      if {$top_reached ne "" && $y0 < $top_reached} { set y0 $top_reached }
      if {$y1 > $y0} { set area [expr {$area + double($right - $left) * ($y1 - $y0)}] }
      set top_reached [expr {$top_reached eq "" ? $y1 : max($top_reached, $y1)}]
    }
  }
  return $area
}
set outline [expr {double($width) * $height}]
foreach layer $obstructed_layers {
  set rectangles [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set share [expr {[covered_area $rectangles] / $outline}]
  puts [format "obstruction on %s: %.4f of the outline, %d rectangles" $layer $share [llength $rectangles]]
  if {$share < $least_coverage} { fail [format "%s is obstructed over %.1f%% of the outline, less than %.0f%%" $layer [expr {100 * $share}] [expr {100 * $least_coverage}]] }
}
foreach layer $free_layers {
  if {[dict exists $obstructions $layer]} { fail "$layer is obstructed, and the chip routes over the block on it" }
}

# No pin is covered by an obstruction on its own layer
dict for {name pin} $shapes {
  foreach shape $pin {
    lassign $shape layer x0 y0 x1 y1
    if {![dict exists $obstructions $layer]} continue
    foreach rectangle [dict get $obstructions $layer] {
      lassign $rectangle ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} { fail "an obstruction on $layer covers the pin $name"; break }
    }
  }
}

# BLOCK IN A GENERATED TOP
# Every signal pin of the block is on a net of its own in the top.
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base index]} {
    dict lappend buses $base $index
  } else {
    dict set buses [$mterm getName] {}
  }
}
set holder [open $work/${top}_holder.v w]
puts $holder "// Generated by scripts/check_lef.tcl: the block alone in a top of its own.\nmodule ${top}_holder ();"
set connections {}
dict for {name indices} $buses {
  if {[llength $indices]} {
    puts $holder "  wire \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
  } else {
    puts $holder "  wire $name;"
  }
  lappend connections ".$name\($name\)"
}
puts $holder "  $top u_block ([join $connections {, }]);\nendmodule"
close $holder
read_verilog $work/${top}_holder.v
link_design ${top}_holder

set block [ord::get_db_block]
set margin [expr {round($holder_margin * $micron)}]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set instance [$block findInst u_block]
$instance setOrigin $margin $margin
$instance setPlacementStatus FIRM
set box [$instance getBBox]
puts [format "placed u_block at (%.2f, %.2f) to (%.2f, %.2f) um in a %.2f x %.2f um die" \
  [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}] \
  [expr {($width + 2 * $margin) / $micron}] [expr {($height + 2 * $margin) / $micron}]]
set unconnected 0
foreach iterm [$instance getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  if {[$iterm getNet] eq "NULL"} { incr unconnected }
}
if {$unconnected} { fail "$unconnected signal pins of u_block are on no net of the top" }

add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  if {[$instance findITerm $net] eq "NULL" || [[$instance findITerm $net] getNet] eq "NULL"} { fail "u_block $net is on no supply net" }
}

# Pin access
# The router's summary counts the block's pins without an access point.
make_tracks
utl::redirectStringBegin
set failed [catch { pin_access } message]
set report [utl::redirectStringEnd]
set signal_pins [llength [concat $west $south]]
if {$failed} {
  fail "the router stopped in pin access: $message"
} elseif {![regexp {#macroNoAp\s*=\s*(\d+)} $report -> without_access] || ![regexp {#macroGenAp\s*=\s*(\d+)} $report -> access_points]} {
  fail "the router's pin access report has no count of access points"
} else {
  puts "pin access: $access_points access points, $without_access pins without one"
  if {$without_access > 0} { fail "$without_access pins of u_block have no access point" }
  if {$access_points < $signal_pins} { fail "$access_points access points for $signal_pins signal pins" }
}

if {[llength $failures]} {
  puts "FAIL: [llength $failures] rules failed for $lef"
  exit 1
}
puts "PASS: $lef"
