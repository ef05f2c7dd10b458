# A copy of a placed or routed database in which the test pin of one output buffer
# entry gate is driven by scan_en AND the gate's own enable, written as a database:
# scripts/gate_enables.tcl must fail on that gate.
# Usage: DESIGN=in.odb OUT=out.odb openroad -no_splash -exit tests/cases/gate_enable_logic.tcl
read_db $::env(DESIGN)
set block [ord::get_db_block]

set gate [$block findInst {u_axis_out/g_entry\[3\].u_entry_gate/g_scan.u_cell}]
if {$gate eq "NULL"} { error "no entry gate 3 in $::env(DESIGN)" }
set and_master [[ord::get_db] findMaster sg13g2_and2_1]

set test_pin [$gate findITerm SCE]
set scan_net [$test_pin getNet]
set gated_net [odb::dbNet_create $block gate_enable_logic_test]
set and_gate [odb::dbInst_create $block $and_master gate_enable_logic_and]
$test_pin disconnect
[$and_gate findITerm A] connect $scan_net
[$and_gate findITerm B] connect [[$gate findITerm GATE] getNet]
[$and_gate findITerm X] connect $gated_net
$test_pin connect $gated_net
puts "test pin of [$gate getName] now from [$and_gate getName]"
write_db $::env(OUT)
