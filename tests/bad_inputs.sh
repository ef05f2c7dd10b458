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
  mkdir -p "$work/ir_voltage_bad"
  cp $cases/ir_voltage_bad.csv "$work/ir_voltage_bad/VDD.voltage.csv"
  cp $cases/ir_voltage_bad.csv "$work/ir_voltage_bad/VSS.voltage.csv"
  expect_failure ir_map python3 scripts/ir_map.py --voltage "$work/ir_voltage_bad" --supply 1.08 --out "$work/ir_map"
  ;;
final)
  for file in $results/6_final.odb $results/6_final.v $results/5_6_routed.spef $table; do
    [ -f "$file" ] || { echo "FAIL: no file $file"; exit 1; }
  done
  DESIGN=$results/6_final.odb NETLIST=$work/scan_flush_bypass.v \
    openroad -no_splash -exit $cases/scan_flush_bypass.tcl > "$work/scan_flush_bypass_netlist.log" 2>&1 \
    || { echo "FAIL: cannot write the bypassed netlist"; exit 1; }
  expect_failure scan_flush tests/scan_flush/run.sh "$work/scan_flush_bypass.v" "$table" "$work/scan_flush"
  expect_failure mbist_netlist tests/mbist_netlist/run.sh "$results/6_final.v" "$work/mbist_netlist" $cases/mbist_wrong_macro.txt
  expect_failure clock_report env DESIGN=$results/6_final.odb SPEF=$results/5_6_routed.spef MODE=func CORNER=slow \
    CLOCK_EDIT=$cases/clock_late_macro.tcl openroad -no_splash -exit scripts/clock_report.tcl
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
