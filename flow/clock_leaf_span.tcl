# LONG CLOCK LEAVES
# The tree builder clusters a clock gate's registers by count. The write-data
# registers of one gate sit under the pins of macros along a whole channel: on
# run g2 the leaf of g_write_group[3].high_clock carried four registers spread
# over 743 um from one buffer in their middle, and its far registers' clock
# slew was 178 ps at the typical corner against 150. pec_split_long_leaves
# gives such a leaf a second buffer: a leaf whose sinks spread over more than
# pec_leaf_span um (half perimeter) has them sorted along its longer side and
# cut into two halves; the first half stays on the leaf buffer, the second
# moves to a new buffer of the same cell, fed from the leaf buffer's input, so
# both halves keep the same depth in the tree. Each buffer goes to the middle
# of its half; the latency balance that follows judges the group again. The
# span of 500 um leaves room below the 743 um whose slew failed: a wire's
# delay and slew grow with the square of its length.
set ::pec_leaf_span 500.0

proc pec_split_long_leaves {stage} {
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
    if {$dx + $dy <= $::pec_leaf_span * $micron} continue
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    set input_net [[$buffer findITerm A] getNet]
    set serial $split
    while {[$block findInst "clock_span_$serial"] ne "NULL" || [$block findNet "clock_span_net_$serial"] ne "NULL"} {
      incr serial
    }
    set new_buffer [odb::dbInst_create $block [$buffer getMaster] "clock_span_$serial"]
    set new_net [odb::dbNet_create $block "clock_span_net_$serial"]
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
    utl::info FLW 977 [format "%s: clock leaf %s, %d sinks over %.0f um, split in two." \
      $stage [$net getName] [llength $sinks] [expr {($dx + $dy) / double($micron)}]]
    incr split
  }
  utl::info FLW 978 "$stage: $split clock leaves longer than $::pec_leaf_span um got a second buffer."
}
