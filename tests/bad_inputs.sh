#!/bin/sh
# Usage: tests/bad_inputs.sh placed|final RESULTS_FOLDER WORK_FOLDER [CHAIN_TABLE]
# Runs each of the project's own checks on its bad input in tests/cases and fails
# unless every one of them fails. "placed" needs the flow's 3_place.odb, "final"
# its 6_final.odb, 6_final.v, the ECO's extracted SPEF and the scan chain table.
set -u
stage=${1:-}
results=${2:-}
work=${3:-build/bad_inputs}
table=${4:-}
cases=tests/cases
mkdir -p "$work" || exit 1
missed=0
run=0

expect_failure() {
  name=$1
  shift
  run=$((run + 1))
  if "$@" > "$work/$name.log" 2>&1; then
    echo "MISSED: $name passed on its bad input (log $work/$name.log)"
    missed=$((missed + 1))
  else
    echo "caught: $name ($(grep -m 1 -E 'FAIL|Error|error' "$work/$name.log" | cut -c1-120))"
  fi
}

case "$stage" in
placed)
  [ -f "$results/3_place.odb" ] || { echo "FAIL: no $results/3_place.odb"; exit 1; }
  expect_failure floorplan_check env DESIGN=$cases/floorplan_bad.def openroad -no_splash -exit scripts/floorplan_check.tcl
  expect_failure scan_groups env NETLIST=$cases/scan_groups_unbalanced.v openroad -no_splash -exit scripts/scan_groups.tcl
  expect_failure scan_chains env DESIGN=$cases/scan_chains_mixed.v openroad -no_splash -exit scripts/scan_chains.tcl
  expect_failure scan_select env DESIGN=$results/3_place.odb LIBERTY=$cases/scan_flop_takes_d.lib \
    openroad -no_splash -exit scripts/scan_select.tcl
  kit_liberty=${FLOW_HOME:?}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  expect_failure gate_enables_cell env DESIGN=$results/3_place.odb LIBERTY="$cases/gate_ignores_test.lib $kit_liberty" \
    openroad -no_splash -exit scripts/gate_enables.tcl
  DESIGN=$results/3_place.odb OUT=$work/gate_enable_logic.odb \
    openroad -no_splash -exit $cases/gate_enable_logic.tcl > "$work/gate_enable_logic_database.log" 2>&1 \
    || { echo "FAIL: cannot write the database with logic on a test pin"; exit 1; }
  expect_failure gate_enables_drive env DESIGN=$work/gate_enable_logic.odb openroad -no_splash -exit scripts/gate_enables.tcl
  mkdir -p "$work/ir_voltage_bad"
  cp $cases/ir_voltage_bad.csv "$work/ir_voltage_bad/VDD.voltage.csv"
  cp $cases/ir_voltage_bad.csv "$work/ir_voltage_bad/VSS.voltage.csv"
  expect_failure ir_map python3 scripts/ir_map.py --voltage "$work/ir_voltage_bad" --supply 1.08 --out "$work/ir_map"
  expect_failure congestion_summary python3 scripts/congestion_summary.py $cases/congestion_unread.rpt
  expect_failure route_resources python3 scripts/route_resources.py $cases/route_resources_wrapped.log
  python3 $cases/antenna_gds_cases.py "$work/antenna_gds_cases" > "$work/antenna_gds_cases.log" 2>&1 \
    || { echo "FAIL: cannot write the antenna layouts"; exit 1; }
  for layout in long_wire late_driver; do
    expect_failure antenna_gds_$layout python3 scripts/antenna_gds.py --gds "$work/antenna_gds_cases/$layout.gds" \
      --top antenna_case --work "$work/antenna_gds_$layout" --threads 1
  done
  # The same check must pass a layout whose driver joins the gate's wire on its own layer.
  if python3 scripts/antenna_gds.py --gds "$work/antenna_gds_cases/early_driver.gds" --top antenna_case \
    --work "$work/antenna_gds_early_driver" --threads 1 > "$work/antenna_gds_early_driver.log" 2>&1; then
    echo "passed: antenna_gds on early_driver.gds, which breaks no rule"
  else
    echo "FAIL: antenna_gds marks early_driver.gds, which breaks no rule (log $work/antenna_gds_early_driver.log)"
    exit 1
  fi
  ;;
final)
  for file in $results/6_final.odb $results/6_final.v $results/5_6_routed.spef $table; do
    [ -f "$file" ] || { echo "FAIL: no file $file"; exit 1; }
  done
  DESIGN=$results/6_final.odb NETLIST=$work/scan_flush_bypass.v \
    openroad -no_splash -exit $cases/scan_flush_bypass.tcl > "$work/scan_flush_bypass_netlist.log" 2>&1 \
    || { echo "FAIL: cannot write the bypassed netlist"; exit 1; }
  expect_failure scan_flush tests/scan_flush/run.sh "$work/scan_flush_bypass.v" "$table" "$work/scan_flush"
  DESIGN=$results/6_final.odb NETLIST=$work/scan_flush_phase_clock.v \
    openroad -no_splash -exit $cases/scan_flush_phase_clock.tcl > "$work/scan_flush_phase_clock_netlist.log" 2>&1 \
    || { echo "FAIL: cannot write the netlist with scan_phase on shift_clk2"; exit 1; }
  expect_failure scan_flush_phase tests/scan_flush/run.sh "$work/scan_flush_phase_clock.v" "$table" "$work/scan_flush_phase"
  expect_failure mbist_netlist tests/mbist_netlist/run.sh "$results/6_final.v" "$work/mbist_netlist" $cases/mbist_wrong_macro.txt
  python3 $cases/xprop_reset_open.py "$results/6_final.v" "$work/xprop_reset_open.v" > "$work/xprop_reset_open_netlist.log" 2>&1 \
    || { echo "FAIL: cannot write the netlist with an open reset"; exit 1; }
  expect_failure xprop_netlist tests/xprop/run.sh netlist "$work/xprop_reset_open.v" "$work/xprop_netlist"
  DESIGN=$results/6_final.odb OUT=$work/gate_enable_logic.odb \
    openroad -no_splash -exit $cases/gate_enable_logic.tcl > "$work/gate_enable_logic_database.log" 2>&1 \
    || { echo "FAIL: cannot write the database with logic on a test pin"; exit 1; }
  expect_failure gate_enables_drive env DESIGN=$work/gate_enable_logic.odb openroad -no_splash -exit scripts/gate_enables.tcl
  expect_failure clock_report env DESIGN=$results/6_final.odb SPEF=$results/5_6_routed.spef MODE=func CORNER=slow \
    CLOCK_EDIT=$cases/clock_late_macro.tcl openroad -no_splash -exit scripts/clock_report.tcl
  expect_failure reset_assertion env DESIGN=$results/6_final.odb SPEF=$results/5_6_routed.spef MODE=func CORNER=slow \
    EDIT=$cases/reset_assertion_slow_clear.tcl openroad -no_splash -exit scripts/reset_assertion.tcl
  DESIGN=$results/6_final.odb OUT=$work/views VIEW=lef openroad -no_splash -exit scripts/views.tcl > "$work/views_lef.log" 2>&1 \
    && LEF=$work/views/piave_pec.lef OUT=$work/views_lef_pin_off_edge.lef tclsh $cases/views_lef_pin_off_edge.tcl >> "$work/views_lef.log" 2>&1 \
    || { echo "FAIL: cannot write the abstract with a pin off its edge"; exit 1; }
  expect_failure views_lef env LEF=$work/views_lef_pin_off_edge.lef WORK=$work/views_lef openroad -no_splash -exit scripts/check_lef.tcl
  DESIGN=$results/6_final.odb SPEF=$results/5_6_routed.spef OUT=$work/views VIEW=model MODE=func CORNER=slow \
    openroad -no_splash -exit scripts/views.tcl > "$work/views_model.log" 2>&1 \
    && SIDE=block DESIGN=$results/6_final.odb SPEF=$results/5_6_routed.spef CORNER=slow WORK=$work/views_model \
    openroad -no_splash -exit scripts/compare_model.tcl >> "$work/views_model.log" 2>&1 \
    && LIBERTY=$work/views/piave_pec_slow.lib OUT=$work/views_model_arc.lib tclsh $cases/views_model_arc.tcl >> "$work/views_model.log" 2>&1 \
    || { echo "FAIL: cannot write the timing model with one arc changed"; exit 1; }
  expect_failure views_model env SIDE=model LIBERTY=$work/views_model_arc.lib LIBERTY_EARLY=$work/views/piave_pec_slow_early.lib \
    CORNER=slow WORK=$work/views_model sta -no_init -no_splash -exit scripts/compare_model.tcl
  expect_failure views_sdc make -s check-views-sdc VIEWS_SDC=$cases/views_sdc_machine_path.sdc
  ;;
*)
  echo "FAIL: stage must be placed or final"
  exit 1
  ;;
esac

if [ "$missed" -gt 0 ]; then
  echo "FAIL: $missed of $run checks passed on their bad inputs"
  exit 1
fi
echo "PASS: $run checks failed on their bad inputs"
