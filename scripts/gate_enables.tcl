# Usage: DESIGN=FILE.odb [LIBERTY="FILE.lib ..."] openroad -no_splash -exit scripts/gate_enables.tcl
# Proves the shift mode's false path to the enables of the functional clock gates.
# From the Liberty text, with the test pin at 1 the output of every clock gate cell
# with a test pin equals its clock input whatever its enable is. On the design, the
# test pin of every such gate is driven from the scan_en port through buffers and an
# even number of inverters alone. Cells count as buffers or inverters by their
# Liberty function, not by their names. Each cell is read from the first Liberty
# file that holds it.

# The exception in constraints/shift.sdc picks these cells and this pin by query.
set sdc_cells sg13g2_slgcp*
set sdc_pin GATE

set design $::env(DESIGN)
set liberty [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY)
  : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"}]
foreach file [list $design {*}$liberty] {
  if {![file exists $file]} { error "no file $file" }
}
read_db $design
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$design holds no design" }

set texts {}
foreach file $liberty {
  set channel [open $file]
  lappend texts [regsub -all {/\*.*?\*/} [read $channel] ""]
  close $channel
}

# LIBERTY GROUPS
# Body of the group whose header starts at index start, up to its closing brace
proc group_body {text start} {
  set open [string first "\{" $text $start]
  if {$open < 0} { error "no group body after index $start" }
  set depth 0
  set position $open
  while {[regexp -indices -start $position {[{}]} $text brace]} {
    set position [lindex $brace 0]
    if {[string index $text $position] eq "\{"} { incr depth } else { incr depth -1 }
    if {$depth == 0} { return [string range $text [expr {$open + 1}] [expr {$position - 1}]] }
    incr position
  }
  error "unbalanced braces after index $start"
}

# Direct subgroups of a body as {kind arguments body}, and its own attributes as a dict
proc subgroups {body} {
  set groups {}
  set depth 0
  set last 0
  foreach pair [regexp -all -inline -indices {[{}]} $body] {
    set at [lindex $pair 0]
    if {[string index $body $at] eq "\{"} {
      if {$depth == 0} {
        set head [string range $body $last [expr {$at - 1}]]
        if {![regexp {([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)\s*$} $head -> kind arguments]} {
          error "cannot read the group header [string trim $head]"
        }
        set open $at
      }
      incr depth
    } else {
      incr depth -1
      if {$depth == 0} {
        lappend groups [list $kind [string trim $arguments] [string range $body [expr {$open + 1}] [expr {$at - 1}]]]
        set last [expr {$at + 1}]
      }
    }
  }
  return $groups
}

proc attributes {body} {
  set flat ""
  set depth 0
  set last 0
  foreach pair [regexp -all -inline -indices {[{}]} $body] {
    set at [lindex $pair 0]
    if {[string index $body $at] eq "\{"} {
      if {$depth == 0} { append flat [string range $body $last [expr {$at - 1}]] ";" }
      incr depth
    } else {
      incr depth -1
      if {$depth == 0} { set last [expr {$at + 1}] }
    }
  }
  append flat [string range $body $last end]
  set values [dict create]
  foreach {-> name value} [regexp -all -inline {([A-Za-z_][A-Za-z0-9_]*)\s*:\s*("[^"]*"|[^;"]*?)\s*;} $flat] {
    dict set values $name [string trim $value "\""]
  }
  return $values
}

# Pins of a cell as a dict: name -> attributes
proc cell_pins {cell_body} {
  set pins [dict create]
  foreach group [subgroups $cell_body] {
    lassign $group kind arguments body
    if {$kind ne "pin"} continue
    dict set pins [string trim $arguments "\" "] [attributes $body]
  }
  return $pins
}

set cells [dict create]
proc liberty_cell {name} {
  global texts cells
  if {![dict exists $cells $name]} {
    dict set cells $name ""
    foreach text $texts {
      if {[regexp -indices "\\mcell\\s*\\(\\s*\"?[string map {. \\.} $name]\"?\\s*\\)" $text span]} {
        dict set cells $name [group_body $text [lindex $span 0]]
        break
      }
    }
  }
  return [dict get $cells $name]
}

# BOOLEAN FUNCTIONS
# Liberty's ! and ' (not), ^ (xor), * & or a space (and), + | (or), 0 and 1, as a
# Tcl expression over the array value; names lists the variables that it uses.
proc tcl_expression {function namesVar} {
  upvar $namesVar names
  global tokens position
  set tokens {}
  set rest $function
  while {[string length [string trim $rest]]} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^])(.*)$} $rest -> token rest]} {
      error "cannot read the function \"$function\""
    }
    lappend tokens $token
  }
  set position 0
  set names {}
  set expression [parse_or names]
  if {$position != [llength $tokens]} { error "cannot read the function \"$function\"" }
  return $expression
}

proc peek {} {
  global tokens position
  return [lindex $tokens $position]
}

proc take {} {
  global tokens position
  set token [lindex $tokens $position]
  incr position
  return $token
}

proc starts_operand {token} { regexp {^([A-Za-z_(!]|[01]$)} $token }

proc parse_or {namesVar} {
  upvar $namesVar names
  set expression [parse_and names]
  while {[peek] in {+ |}} {
    take
    set expression "($expression || [parse_and names])"
  }
  return $expression
}

proc parse_and {namesVar} {
  upvar $namesVar names
  set expression [parse_xor names]
  while {[peek] in {* &} || [starts_operand [peek]]} {
    if {[peek] in {* &}} { take }
    set expression "($expression && [parse_xor names])"
  }
  return $expression
}

proc parse_xor {namesVar} {
  upvar $namesVar names
  set expression [parse_not names]
  while {[peek] eq "^"} {
    take
    set expression "($expression ^ [parse_not names])"
  }
  return $expression
}

proc parse_not {namesVar} {
  upvar $namesVar names
  if {[peek] eq "!"} {
    take
    return "(![parse_not names])"
  }
  set token [take]
  if {$token eq "("} {
    set expression [parse_or names]
    if {[take] ne ")"} { error "unbalanced parentheses in a function" }
  } elseif {$token in {0 1}} {
    set expression $token
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    if {$token ni $names} { lappend names $token }
    set expression "\$value($token)"
  } else {
    error "unexpected \"$token\" in a function"
  }
  while {[peek] eq "'"} {
    take
    set expression "(!$expression)"
  }
  return $expression
}

proc evaluate {expression assignment} {
  array set value $assignment
  return [expr $expression ? 1 : 0]
}

# Every assignment of 0 and 1 to the names, as name value lists
proc assignments {names} {
  set all {{}}
  foreach name $names {
    set longer {}
    foreach partial $all {
      lappend longer [concat $partial [list $name 0]] [concat $partial [list $name 1]]
    }
    set all $longer
  }
  return $all
}

# STATE TABLES
# A statetable with rows of L, H and - for inputs and present state, and L, H or N
# for the next state. Any other entry cannot be read.
proc read_statetable {arguments body} {
  set names [regexp -all -inline {"[^"]*"} $arguments]
  if {[llength $names] != 2} { error "cannot read the statetable header ($arguments)" }
  lassign [lmap name $names { string trim $name "\"" }] inputs states
  set table [dict get [attributes $body] table]
  set rows {}
  foreach row [split [string map [list "\\\n" " " "\\" " "] $table] ","] {
    set fields [split $row ":"]
    if {[llength $fields] != 3} { error "cannot read the statetable row \"[string trim $row]\"" }
    lassign [lmap field $fields { string trim $field }] given present next
    set given [regexp -all -inline {\S+} $given]
    set present [regexp -all -inline {\S+} $present]
    set next [regexp -all -inline {\S+} $next]
    if {[llength $given] != [llength $inputs] || [llength $present] != [llength $states]
        || [llength $next] != [llength $states]} {
      error "statetable row \"[string trim $row]\" does not fit the header"
    }
    foreach entry [concat $given $present] {
      if {$entry ni {L H -}} { error "cannot read the statetable entry $entry" }
    }
    foreach entry $next {
      if {$entry ni {L H N}} { error "cannot read the statetable entry $entry" }
    }
    lappend rows [list $given $present $next]
  }
  return [list $inputs $states $rows]
}

proc matches {entries values} {
  foreach entry $entries value $values {
    if {$entry ne "-" && $entry ne [expr {$value ? "H" : "L"}]} { return 0 }
  }
  return 1
}

# Next state from a table; every matching row must agree and one must match.
proc next_state {table assignment state} {
  lassign $table inputs states rows
  set given [lmap input $inputs { dict get $assignment $input }]
  set result ""
  foreach row $rows {
    lassign $row entries present next
    if {![matches $entries $given] || ![matches $present $state]} continue
    set values [lmap entry $next value $state { expr {$entry eq "N" ? $value : $entry eq "H"} }]
    if {$result ne "" && $result ne $values} { error "statetable rows disagree for $assignment, state $state" }
    set result $values
  }
  if {$result eq ""} { error "statetable leaves $assignment, state $state undefined" }
  return $result
}

# The state in which a level-sensitive table settles for steady inputs
proc settle {table assignment state} {
  if {![llength [lindex $table 1]]} { return {} }
  for {set step 0} {$step < 8} {incr step} {
    set next [next_state $table $assignment $state]
    if {$next eq $state} { return $state }
    set state $next
  }
  error "statetable does not settle for $assignment"
}

# CLOCK GATE CELL
# With the test pin at 1: the states that remain after the clock has been low once,
# closed over every input, and the output in each of them for every input.
proc prove_gate_cell {name} {
  set body [liberty_cell $name]
  set pins [cell_pins $body]
  set roles [dict create]
  foreach role {clock_gate_clock_pin clock_gate_enable_pin clock_gate_test_pin clock_gate_out_pin} {
    set found [dict keys [dict filter $pins script {pin values} {
      expr {[dict exists $values $role] && [dict get $values $role] eq "true"}
    }]]
    if {[llength $found] != 1} { error "$name: [llength $found] pins with $role" }
    dict set roles $role [lindex $found 0]
  }
  set clock [dict get $roles clock_gate_clock_pin]
  set enable [dict get $roles clock_gate_enable_pin]
  set test [dict get $roles clock_gate_test_pin]
  set out [dict get $roles clock_gate_out_pin]

  set out_pin [dict get $pins $out]
  if {[dict exists $out_pin state_function]} {
    set function [dict get $out_pin state_function]
  } elseif {[dict exists $out_pin function]} {
    set function [dict get $out_pin function]
  } else {
    error "$name: $out has no function"
  }
  set out_expression [tcl_expression $function used]

  set inputs [dict keys [dict filter $pins script {pin values} {
    expr {[dict exists $values direction] && [dict get $values direction] eq "input"}
  }]]
  set table {{} {} {}}
  set statetables [lsearch -all -inline -index 0 [subgroups $body] statetable]
  if {[llength $statetables] > 1} { error "$name has [llength $statetables] statetables" }
  if {[llength $statetables]} {
    set table [read_statetable {*}[lrange [lindex $statetables 0] 1 2]]
  }
  if {[llength [lsearch -all -index 0 [subgroups $body] latch]] || [llength [lsearch -all -index 0 [subgroups $body] ff]]} {
    error "$name describes its state with a latch or ff group, which this proof does not read"
  }
  lassign $table table_inputs states
  foreach input $table_inputs {
    if {$input ni $inputs} { error "$name: statetable input $input is not an input pin" }
  }
  foreach variable $used {
    if {$variable ni $inputs && $variable ni $states} { error "$name: $out uses $variable, which is neither an input nor a state" }
  }
  foreach pin [list $clock $enable $test] {
    if {$pin ni $inputs} { error "$name: $pin is not an input pin" }
  }

  set free [lsearch -all -inline -not -exact $inputs $test]
  set held [lmap assignment [assignments $free] { concat $assignment [list $test 1] }]
  set all_states [lmap assignment [assignments $states] { dict values $assignment }]

  set reached {}
  foreach assignment $held {
    if {[dict get $assignment $clock]} continue
    foreach state $all_states {
      set settled [settle $table $assignment $state]
      if {$settled ni $reached} { lappend reached $settled }
    }
  }
  set queue $reached
  while {[llength $queue]} {
    set queue [lassign $queue state]
    foreach assignment $held {
      set settled [settle $table $assignment $state]
      if {$settled ni $reached} {
        lappend reached $settled
        lappend queue $settled
      }
    }
  }

  set cases 0
  set wrong 0
  foreach state $reached {
    foreach assignment $held {
      set settled [settle $table $assignment $state]
      set values $assignment
      foreach variable $states value $settled { dict set values $variable $value }
      incr cases
      if {[evaluate $out_expression $values] != [dict get $assignment $clock]} { incr wrong }
    }
  }
  set reached_text [join [lmap state $reached {
    join [lmap variable $states value $state { string cat $variable = [expr {$value ? "H" : "L"}] }] ","
  }] " "]
  return [list $clock $enable $test $out $function $cases $wrong $reached_text]
}

# BUFFERS AND INVERTERS
# 1 for a buffer, -1 for an inverter, 0 for any other cell, by its Liberty function
set kinds [dict create]
proc buffer_kind {master} {
  global kinds
  if {![dict exists $kinds $master]} {
    set kind 0
    set body [liberty_cell $master]
    if {$body ne ""} {
      set pins [cell_pins $body]
      set inputs {}
      set outputs {}
      dict for {pin values} $pins {
        if {![dict exists $values direction]} continue
        if {[dict get $values direction] eq "input"} { lappend inputs $pin }
        if {[dict get $values direction] eq "output"} { lappend outputs $pin }
      }
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && [dict exists $pins [lindex $outputs 0] function]} {
        set expression [tcl_expression [dict get $pins [lindex $outputs 0] function] used]
        if {$used eq $inputs} {
          set low [evaluate $expression [list [lindex $inputs 0] 0]]
          set high [evaluate $expression [list [lindex $inputs 0] 1]]
          if {!$low && $high} { set kind 1 }
          if {$low && !$high} { set kind -1 }
        }
      }
    }
    dict set kinds $master $kind
  }
  return [dict get $kinds $master]
}

# Input port behind a net through buffers and inverters, as {port inverters buffers},
# or {"" reason} where the drive ends at anything else
proc source_port {net} {
  set inverters 0
  set buffers 0
  while {true} {
    if {$net eq "NULL"} { return [list "" "an unconnected net"] }
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend drivers [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [list cell $iterm] }
    }
    if {[llength $drivers] != 1} { return [list "" "net [$net getName] with [llength $drivers] drivers"] }
    lassign [lindex $drivers 0] kind driver
    if {$kind eq "port"} { return [list $driver $inverters $buffers] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set kind [buffer_kind $master]
    if {$kind == 0} { return [list "" "[$inst getName] ($master)"] }
    if {$kind == 1} { incr buffers } else { incr inverters }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "NULL"} { return [list "" "[$inst getName] ($master) with no input"] }
    set net [$input getNet]
  }
}

# CLOCK GATES IN USE
set gate_cells [dict create]
set plain_cells [dict create]
set unknown [dict create]
set master_kind [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $master_kind $master]} {
    set body [liberty_cell $master]
    if {$body eq ""} {
      set kind unknown
    } elseif {![dict exists [attributes $body] clock_gating_integrated_cell]} {
      set kind other
    } else {
      set kind plain
      dict for {pin values} [cell_pins $body] {
        if {[dict exists $values clock_gate_test_pin]} { set kind test }
      }
    }
    dict set master_kind $master $kind
  }
  switch [dict get $master_kind $master] {
    unknown { dict incr unknown $master }
    plain { dict incr plain_cells $master }
    test { dict lappend gate_cells $master $inst }
  }
}
if {[dict size $unknown]} {
  puts "cells in no Liberty file, not judged: [join [lmap {master count} $unknown { string cat "$master ($count)" }] ", "]"
}
dict for {master count} $plain_cells {
  puts "$master ($count in the design): clock gate without a test pin, not covered by the exception"
}
if {![dict size $gate_cells]} { error "$design has no clock gate with a test pin" }

set failures {}

# THE CELLS
set test_pins [dict create]
dict for {master instances} $gate_cells {
  lassign [prove_gate_cell $master] clock enable test out function cases wrong reached
  dict set test_pins $master $test
  set count [llength $instances]
  if {$wrong} {
    lappend failures "$master: $out = \"$function\" with $test = 1 differs from $clock in $wrong of $cases cases"
  } else {
    puts "$master ($count in the design): $out = \"$function\" with $test = 1 equals $clock in all $cases cases, states $reached"
  }
  if {![string match $sdc_cells $master] || $enable ne $sdc_pin} {
    lappend failures "$master/$enable is not what the shift exception picks ($sdc_cells/$sdc_pin)"
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $sdc_cells $master] && ![dict exists $gate_cells $master]} {
    lappend failures "[$inst getName] ($master) is picked by the shift exception but is no proved clock gate"
  }
}

# THE TEST PINS
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getIoType] ne "INPUT"} { error "$design has no input port scan_en" }
set sources [dict create]
set rows {}
dict for {master instances} $gate_cells {
  foreach inst $instances {
    set iterm [$inst findITerm [dict get $test_pins $master]]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin [dict get $test_pins $master]" }
    set net [$iterm getNet]
    set key [expr {$net eq "NULL" ? "NULL" : [$net getName]}]
    if {![dict exists $sources $key]} { dict set sources $key [source_port $net] }
    set source [dict get $sources $key]
    set name [$inst getName]
    if {[lindex $source 0] eq ""} {
      lappend failures "$name: test pin driven from [lindex $source 1]"
    } elseif {[lindex $source 0] ne "scan_en"} {
      lappend failures "$name: test pin driven from port [lindex $source 0]"
    } elseif {[lindex $source 1] % 2} {
      lappend failures "$name: test pin driven from scan_en through [lindex $source 1] inverters"
    } else {
      lappend rows [list $name $master [lindex $source 2] [lindex $source 1]]
    }
  }
}

# REPORT
puts [format "%-70s %-16s %7s %9s" "gate" cell buffers inverters]
foreach row [lsort -index 0 $rows] {
  puts [format "%-70s %-16s %7d %9d" {*}$row]
}
set total [tcl::mathop::+ {*}[lmap {master instances} $gate_cells { llength $instances }]]
puts "gates with a test pin: $total, test pins from scan_en through buffers and even inverters: [llength $rows]"

foreach message $failures {
  puts "FAIL: $message"
}
if {[llength $failures]} {
  puts "FAIL"
  exit 1
}
puts "PASS"
