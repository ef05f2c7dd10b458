# Usage: DESIGN=FILE.odb SPEF=FILE.spef OUT=FOLDER CORNER=slow|typ|fast MODE=func|mbist|shift|capture
#          openroad -no_splash -exit scripts/views.tcl   (from the project root)
# Hand-off views of the block for chip integration, from the final database and
# its extracted wires, one corner and mode per session (with several corners in one
# session, OpenSTA mixes their delays):
#   piave_pec_MODE.sdc             the mode's constraints as the sign-off reads them,
#                                  written out with every value resolved (slow corner)
#   piave_pec_CORNER.lib           timing model of the functional mode at the corner
#   piave_pec.lef                  abstract: outline, pins and obstructions (func, slow)
# The Makefile adds the GDS, the final netlist and the SPEF.

foreach name {DESIGN SPEF OUT CORNER MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $stdcell_corners $corner]} { error "unknown corner $corner" }
if {$mode ni {func mbist shift capture}} { error "unknown mode $mode" }
foreach file [list $::env(DESIGN) $::env(SPEF) constraints/$mode.sdc] {
  if {![file exists $file]} { error "no file $file" }
}
set out $::env(OUT)
file mkdir $out

read_db $::env(DESIGN)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$::env(DESIGN) holds no design" }
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macro_masters [[$inst getMaster] getName] 1 }
}
set files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib]
foreach master [dict keys $macro_masters] {
  lappend files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
}
foreach file $files {
  if {![file exists $file]} { error "no file $file" }
  read_liberty $file
}
read_spef $::env(SPEF)

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

if {$corner eq "slow"} {
  write_sdc $out/piave_pec_$mode.sdc
  puts "written $out/piave_pec_$mode.sdc"
}
if {$mode eq "func"} {
  write_timing_model -library_name piave_pec_$corner -cell_name piave_pec $out/piave_pec_$corner.lib
  puts "written $out/piave_pec_$corner.lib"
  if {$corner eq "slow"} {
    write_abstract_lef $out/piave_pec.lef
    puts "written $out/piave_pec.lef"
  }
}
