# Usage: DESIGN=FILE.odb [LIBERTY=FILE.lib] openroad -no_splash -exit scripts/scan_select.tcl
# Proves the shift mode's false path to the D pins: with SCE at 1, the next state
# of every scan flop master in the design is SCD, whatever D is. The next-state
# function is taken from the Liberty text and evaluated over all its inputs.
# scripts/scan_chains.tcl proves the other half, that every SCE is driven from
# scan_en through buffers alone.

set design $::env(DESIGN)
set liberty [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY)
  : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"}]
foreach file [list $design $liberty] {
  if {![file exists $file]} { error "no file $file" }
}
read_db $design
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$design holds no design" }

# SCAN FLOP MASTERS IN USE
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    dict incr masters [$master getName]
  }
}
if {![dict size $masters]} { error "$design has no scan flop" }

# NEXT-STATE FUNCTIONS
set channel [open $liberty]
set text [read $channel]
close $channel
proc next_state {text cell} {
  set start [string first "cell ($cell)" $text]
  if {$start < 0} { set start [string first "cell (\"$cell\")" $text] }
  if {$start < 0} { error "$cell is not in the Liberty file" }
  set end [string first "cell (" $text [expr {$start + 1}]]
  if {$end < 0} { set end [string length $text] }
  if {![regexp {next_state\s*:\s*"([^"]+)"} [string range $text $start $end] -> function]} {
    error "$cell has no next_state"
  }
  return $function
}

# Liberty's ' (not), * or juxtaposition (and), + (or) and ^ (xor), as a Tcl expression
proc tcl_expression {function} {
  set expression [regsub -all {\s+} $function " "]
  set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)'} $expression {(!$\1)}]
  set expression [regsub -all {\)'} $expression {)==0}]
  if {[string first "'" $expression] >= 0} { error "cannot read the function $function" }
  set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$\1}]
  set expression [string map {{$$} {$} * && + || ^ ^} $expression]
  return $expression
}

set failures 0
dict for {cell count} $masters {
  set function [next_state $text $cell]
  set expression [tcl_expression $function]
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  foreach pin {SCE SCD D} {
    if {$pin ni $inputs} { error "$cell: next_state $function does not use $pin" }
  }
  set others [lsearch -all -inline -not -regexp $inputs {^(SCE|SCD|D)$}]
  set cases 0
  set wrong 0
  for {set value 0} {$value < (1 << ([llength $others] + 2))} {incr value} {
    set SCE 1
    set SCD [expr {$value & 1}]
    set D [expr {($value >> 1) & 1}]
    foreach name $others index [lsearch -all $others *] {
      set $name [expr {($value >> ($index + 2)) & 1}]
    }
    incr cases
    if {!![expr $expression] != $SCD} { incr wrong }
  }
  if {$wrong} {
    puts "FAIL: $cell ($count in the design): next_state \"$function\" with SCE = 1 differs from SCD in $wrong of $cases cases"
    incr failures
  } else {
    puts "$cell ($count in the design): next_state \"$function\" with SCE = 1 is SCD in all $cases cases"
  }
}
if {$failures} {
  puts "FAIL"
  exit 1
}
puts "PASS"
