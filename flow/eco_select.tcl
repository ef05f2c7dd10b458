# Usage: tclsh flow/eco_select.tcl REPORTS_DIR/eco_rounds.txt
# Chooses the ECO's result among the routed database (round 0) and the output
# of each round, and prints the chosen round's number on the last line.
#
# Each database's figures are taken on its own extraction: the figures of
# database N (setup WNS and TNS, hold WNS, slew and capacitance violations)
# stand in the row of round N+1, whose input it is, or in the row 'last' for the
# last round's output; the router and antenna violations that round N left
# stand in its own row, and the row '0' holds the routed database's. A round
# whose session failed has the row 'N failed': neither it nor a later round
# counts, and the database that it started from has no figures and does not
# count either.
#
# The database with the fewest router and antenna violations is chosen, then
# the one with the fewest failing figures (setup WNS below zero, hold WNS
# below zero, any slew or capacitance violation), then the best setup WNS,
# then the best setup TNS; on a tie the earlier round stands. The ECO so never leaves a database worse than the routed one on these
# figures: its rounds are not monotone (experiment e3 on run h1's database: the
# first round took setup from -0.837 to -0.466 ns and hold from +0.003 to
# -0.161 ns; the second took hold to +0.050 ns and slew from 0 to 5 pins).

if {$argc != 1} { error "usage: tclsh eco_select.tcl eco_rounds.txt" }
set file [lindex $argv 0]
if {![file exists $file]} { error "eco_select.tcl: no file $file" }
set channel [open $file]
set lines [split [read $channel] "\n"]
close $channel

set figures [dict create]
set violations [dict create]
set failed_from ""
set have_last 0
set rounds 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "round *" $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 2 && [lindex $fields 1] eq "failed"} {
    set failed [lindex $fields 0]
    if {$failed == $rounds && $rounds > 0} {
      # The round wrote its row and failed after it (run k3: at the end of
      # round 1, its script was changed under the running session): its
      # output does not count, while the figures of its input, in its row,
      # still do.
      dict unset violations $failed
      set rounds [expr {$failed - 1}]
    } elseif {$failed != $rounds + 1} {
      error "eco_select.tcl: round $failed out of order in $file"
    }
    set failed_from $failed
    break
  }
  if {[llength $fields] != 10} { error "eco_select.tcl: cannot read the line '$line'" }
  lassign $fields round wns tns hold slew cap cells nets drc antenna
  foreach value [list $wns $tns $hold] {
    if {![string is double -strict $value]} { error "eco_select.tcl: cannot read the line '$line'" }
  }
  foreach value [list $slew $cap] {
    if {![string is integer -strict $value]} { error "eco_select.tcl: cannot read the line '$line'" }
  }
  if {$round eq "last"} {
    dict set figures $rounds [list $wns $tns $hold $slew $cap]
    set have_last 1
    continue
  }
  foreach value [list $drc $antenna] {
    if {![string is integer -strict $value]} { error "eco_select.tcl: cannot read the line '$line'" }
  }
  if {$round eq "0" && [dict size $violations] == 0} {
    dict set figures 0 [list $wns $tns $hold $slew $cap]
    dict set violations 0 [list $drc $antenna]
    continue
  }
  if {![dict exists $violations 0] || ![string is integer -strict $round] || $round != $rounds + 1} {
    error "eco_select.tcl: round $round out of order in $file"
  }
  dict set figures [expr {$round - 1}] [list $wns $tns $hold $slew $cap]
  dict set violations $round [list $drc $antenna]
  set rounds $round
}
if {$failed_from eq "1" && ![dict exists $violations 0]} {
  puts "round 1 failed before it measured the routed database, which stands."
  puts "chosen: round 0"
  puts 0
  exit 0
}
if {$rounds == 0 && $failed_from eq ""} { error "eco_select.tcl: no round in $file" }
if {$failed_from eq "" && !$have_last} { error "eco_select.tcl: no row 'last' in $file" }

# Lexical order of two keys: 1 when the first comes before the second.
proc pec_before {key other} {
  foreach a $key b $other {
    if {$a < $b} { return 1 }
    if {$a > $b} { return 0 }
  }
  return 0
}

set best ""
foreach database [lsort -integer [dict keys $figures]] {
  if {![dict exists $violations $database]} continue
  lassign [dict get $violations $database] drc antenna
  lassign [dict get $figures $database] wns tns hold slew cap
  set failing [expr {($wns < 0) + ($hold < 0) + ($slew > 0) + ($cap > 0)}]
  puts [format "round %d: setup %s ns, TNS %s ns, hold %s ns, slew %d, capacitance %d, router %d, antenna %d, failing figures %d" \
    $database $wns $tns $hold $slew $cap $drc $antenna $failing]
  set key [list [expr {$drc + $antenna}] $failing [expr {-$wns}] [expr {-$tns}]]
  if {$best eq "" || [pec_before $key $best_key]} {
    set best $database
    set best_key $key
  }
}
if {$failed_from ne ""} { puts "round $failed_from failed; it and later rounds do not count." }
if {$best eq ""} { error "eco_select.tcl: no database with figures in $file" }
puts "chosen: round $best"
puts $best
