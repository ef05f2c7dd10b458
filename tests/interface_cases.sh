#!/bin/sh
# Usage: tests/interface_cases.sh [WORK_FOLDER]
# Runs the bench's concurrency run on the RTL, where it must pass, and on a
# copy of the RTL with each tests/cases/interface_*.patch applied, where it
# must fail at the check that the patch names.
set -u
work=${1:-build/interface_cases}
test=concurrency

fail() {
  echo "$*"
  echo FAIL
  exit 1
}

[ -f design.json ] && [ -d rtl ] || fail "run from the repository root"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
models="$models $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
for file in $models tests/bist_guard/cells.v tb/piave_pec_tb.sv; do
  [ -f "$file" ] || fail "no file $file"
done
command -v verilator > /dev/null || fail "no verilator"
command -v patch > /dev/null || fail "no patch"
case $work in
  build/*) ;;
  *) fail "the work folder '$work' is not under build/" ;;
esac
grep -q "\"+test=$test\"" design.json || fail "design.json does not list +test=$test"
cases=$(ls tests/cases/interface_*.patch 2> /dev/null)
[ -n "$cases" ] || fail "no tests/cases/interface_*.patch"
mkdir -p "$work" || fail "cannot make $work"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/files.txt" \
  || fail "cannot read the RTL files from design.json"

# Builds the bench on rtl/ or on a patched copy, and runs it
# run_case NAME [PATCH]: prints the run's verdict line, PASS or FAIL
run_case() {
  name=$1
  patch_file=${2:-}
  folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder" || return 2
  rtl=rtl
  if [ -n "$patch_file" ]; then
    mkdir -p "$folder/source" && cp -r rtl "$folder/source/" || return 2
    patch -p1 -d "$folder/source" < "$patch_file" > "$folder/patch.log" 2>&1 || {
      echo "interface_cases: $patch_file does not apply, see $folder/patch.log"
      return 2
    }
    rtl=$folder/source/rtl
  fi
  rtl_files=$(sed "s|^rtl/|$rtl/|" "$work/files.txt")
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --top-module piave_pec_tb -Mdir "$folder/obj" \
    tb/piave_pec_tb.sv $rtl_files tests/bist_guard/cells.v $models > "$folder/build.log" 2>&1 || {
    echo "interface_cases: $name: Verilator build failed, see $folder/build.log"
    return 2
  }
  [ -x "$folder/obj/Vpiave_pec_tb" ] || {
    echo "interface_cases: $name: no binary, see $folder/build.log"
    return 2
  }
  timeout 120 "$folder/obj/Vpiave_pec_tb" +test=$test +period_ns=8.695 > "$folder/run.log" 2>&1
  status=$?
  if [ "$status" = 0 ] && grep -q '^BENCH PASS' "$folder/run.log" && ! grep -q '^BENCH FAIL' "$folder/run.log"; then
    echo PASS
  elif grep -q '^BENCH FAIL' "$folder/run.log"; then
    echo FAIL
  else
    echo "interface_cases: $name: the run ended without a verdict (exit $status), see $folder/run.log"
    return 2
  fi
}

# CLEAN RTL
verdict=$(run_case clean) || fail "$verdict"
[ "$verdict" = PASS ] || fail "interface_cases: the concurrency run fails on rtl/, see $work/clean/run.log"
echo "interface_cases: rtl/ passes"

# BAD INPUTS
# Each patch names the check that must fail in a line starting 'Check:'.
missed=0
for patch_file in $cases; do
  name=$(basename "$patch_file" .patch)
  check=$(sed -n 's/^Check: //p' "$patch_file" | head -n 1)
  [ -n "$check" ] || fail "interface_cases: $patch_file has no 'Check:' line"
  verdict=$(run_case "$name" "$patch_file") || fail "$verdict"
  message=$(grep -B1 '^BENCH FAIL' "$work/$name/run.log" | head -n 1)
  if [ "$verdict" != FAIL ]; then
    echo "interface_cases: $name: the run passes, so the check '$check' misses this fault"
    missed=$((missed + 1))
  elif ! echo "$message" | grep -qF "$check:"; then
    echo "interface_cases: $name: the run fails elsewhere than at '$check': $message"
    missed=$((missed + 1))
  else
    echo "interface_cases: $name: fails as expected: $message"
  fi
done

[ "$missed" = 0 ] || fail "interface_cases: $missed of $(echo "$cases" | wc -w) bad inputs not caught by their check"
echo PASS
