#!/bin/sh
# Usage: tests/scan_flush/run.sh NETLIST CHAIN_TABLE [WORK_FOLDER]
# Zero-delay scan flush on the tester's pin timing; INPUT_NS and STROBE_NS override it
# (see the bench). run_sdf.sh runs the same bench with the routed delays.
set -u
here=$(cd "$(dirname "$0")" && pwd)
netlist=${1:-}
table=${2:-}
work=${3:-build/scan_flush}

fail() {
  echo "FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist '$netlist'"
[ -f "$table" ] || fail "no chain table '$table'"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work" || fail "cannot make $work"

# CELL MODELS
# Functions of the kit's Liberty; the kit's own Verilog does not build in Verilator.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  || fail "no cell models from $liberty"

# CHAINS
awk 'NR > 1 { print $1, $2, $4 }' "$table" > "$work/chains.txt" || fail "cannot read $table"

# BUILD
verilator --binary --timing -j 4 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module scan_flush_tb -Mdir "$work/obj" \
  "$here/scan_flush_tb.sv" "$here/clock_gates.v" "$work/cells.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$netlist" > "$work/build.log" 2>&1 || fail "Verilator build, see $work/build.log"

# RUN
"$work/obj/Vscan_flush_tb" +chains="$work/chains.txt" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" \
  ${INPUT_NS:+"+input_ns=$INPUT_NS"} ${STROBE_NS:+"+strobe_ns=$STROBE_NS"} > "$work/run.log" 2>&1
cat "$work/run.log"
grep -q '^PASS' "$work/run.log" || {
  grep -q '^FAIL' "$work/run.log" || echo "FAIL: the simulation printed no result"
  exit 1
}
