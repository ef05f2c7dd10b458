#!/bin/sh
# Usage: tests/xprop/run.sh rtl [WORK_FOLDER [PATCH]]
#        tests/xprop/run.sh netlist NETLIST [WORK_FOLDER]
set -u
here=$(cd "$(dirname "$0")" && pwd)
level=${1:-}
modes="func capture shift"

fail() {
  echo "FAIL: $*"
  exit 1
}

# TOOLS
# The Debian package's Icarus Verilog, named by path because another build
# may come first on PATH.
iverilog=/usr/bin/iverilog
vvp=/usr/bin/vvp
[ -x "$iverilog" ] && [ -x "$vvp" ] || fail "no $iverilog or $vvp (Debian package iverilog)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f design.json ] && [ -d rtl ] || fail "run from the repository root"
cell_folder=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram_folder=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
sram_models="$sram_folder/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram_folder/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$sram_folder/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
for file in "$cell_folder/verilog/sg13g2_stdcell.v" "$cell_folder/verilog/sg13g2_udp.v" $sram_models; do
  [ -f "$file" ] || fail "no kit file $file"
done

case $level in
rtl)
  work=${2:-build/xprop/rtl}
  patch_file=${3:-}
  ;;
netlist)
  netlist=${2:-}
  work=${3:-build/xprop/netlist}
  [ -f "$netlist" ] || fail "no netlist '$netlist'"
  ;;
*)
  fail "the level must be rtl or netlist"
  ;;
esac
mkdir -p "$work" || fail "cannot make $work"
rm -rf "$work/source" "$work"/*.log "$work"/*.vvp "$work/design.v"

# KIT CELL MODELS
# A copy of the kit's models that Icarus 12 can run, see kit_cells.sed.
sed -f "$here/kit_cells.sed" "$cell_folder/verilog/sg13g2_stdcell.v" > "$work/cells.v" \
  || fail "cannot write $work/cells.v"
grep -q 'delayed_' "$work/cells.v" && fail "$work/cells.v still reads delayed timing-check signals"
grep -q '#0.01 (' "$work/cells.v" || fail "$work/cells.v has no clock-to-output delay on its flip-flops"

# DESIGN
# Icarus 12 cannot read the RTL's SystemVerilog (struct patterns and members
# of struct arrays), so Yosys elaborates it into plain Verilog, with the
# procedures turned into multiplexers and flip-flops and only constants folded.
# An if on an unknown condition then gives an unknown result wherever its two
# branches differ, where the RTL's own if would take the else branch; a case
# that Yosys keeps as a case still takes its default on an unknown select.
# Kit cells and macros stay instances, simulated by the kit's models.
if [ "$level" = rtl ]; then
  rtl=rtl
  if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "no patch '$patch_file'"
    mkdir -p "$work/source" && cp -r rtl "$work/source/" || fail "cannot copy rtl/ to $work/source"
    patch -p1 -d "$work/source" < "$patch_file" > "$work/patch.log" 2>&1 || fail "patch does not apply, see $work/patch.log"
    rtl=$work/source/rtl
  fi
  rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the RTL files from design.json"
  rtl_files=$(echo "$rtl_files" | sed "s|rtl/|$rtl/|g")
  [ -n "$rtl_files" ] || fail "design.json lists no RTL files"
  liberty="$cell_folder/lib/sg13g2_stdcell_typ_1p20V_25C.lib
$sram_folder/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
$sram_folder/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib"
  for file in $rtl_files $liberty; do
    [ -f "$file" ] || fail "no file $file"
  done
  yosys -q -l "$work/yosys.log" -p "read_liberty -lib $(echo $liberty); read_slang --top piave_pec $(echo $rtl_files);
    hierarchy -top piave_pec; proc; write_verilog -noattr $work/design.v" > /dev/null 2>&1 \
    || fail "Yosys cannot elaborate the RTL, see $work/yosys.log"
  design=$work/design.v
else
  design=$netlist
fi

# BUILD
# Macros take the kit's functional model.
"$iverilog" -g2012 -DFUNCTIONAL -o "$work/xprop.vvp" -s xprop_tb \
  "$here/xprop_tb.sv" "$design" "$work/cells.v" "$cell_folder/verilog/sg13g2_udp.v" $sram_models \
  > "$work/build.log" 2>&1 || fail "Icarus build, see $work/build.log"
[ -s "$work/build.log" ] && { cat "$work/build.log"; fail "Icarus printed warnings, see $work/build.log"; }

# RUNS
# A mode passes only on a PASS line, no FAIL line, no other output and exit 0.
failed=0
for mode in $modes; do
  log=$work/$mode.log
  start=$(date +%s)
  "$vvp" -n "$work/xprop.vvp" +mode="$mode" > "$log" 2>&1
  status=$?
  grep -v '\$finish called' "$log"
  echo "xprop: $level mode $mode in $(($(date +%s) - start)) s"
  unread=$(grep -c -v -E '^(xprop: |PASS: |FAIL: )|\$finish called' "$log")
  if grep -q '^FAIL' "$log"; then
    failed=$((failed + 1))
  elif ! grep -q '^PASS' "$log"; then
    echo "FAIL: mode $mode printed no result (exit $status), see $log"
    failed=$((failed + 1))
  elif [ "$unread" != 0 ]; then
    echo "FAIL: mode $mode printed $unread lines that are not results, see $log"
    failed=$((failed + 1))
  elif [ "$status" != 0 ]; then
    echo "FAIL: vvp exited with $status in mode $mode"
    failed=$((failed + 1))
  fi
done

[ "$failed" = 0 ] || fail "$failed of $(echo $modes | wc -w) modes of the $level have unknown control outputs after reset"
echo "PASS: no control output of the $level unknown after reset in modes $modes"
