#!/bin/sh
# Usage: tests/scan_flush/run_sdf.sh DESIGN.odb SPEF NETLIST CHAIN_TABLE slow|fast [WORK_FOLDER]
# The scan flush of run.sh with the routed delays of one corner: OpenSTA writes the SDF
# (scripts/write_sdf.tcl) and Icarus Verilog runs the kit's cell models with it.
# INPUT_NS and STROBE_NS set the tester's pin timing (see the bench).
#
# Icarus, as installed, needs the netlist rewritten first (sdf_netlist.py): on the flat
# netlist its SDF annotation searches the top scope linearly for every entry, which took
# 13 minutes for the first 55,000 of 92,000 INTERCONNECT entries and slowed further;
# it cannot annotate an INTERCONNECT between pins in different modules ("Could not
# insert intermodpath"); it splits port paths at escaped dots; it rejects COND
# expressions written with a single '&' and IOPATH entries to a bus bit (the macros).
# Icarus does not run timing checks, so a setup or hold violation shows only where the
# data reaches a flop on the wrong side of its clock edge, not within the cell's own
# setup and hold times.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=${1:-}
spef=${2:-}
netlist=${3:-}
table=${4:-}
corner=${5:-}
work=${6:-build/scan_flush_sdf/$corner}

fail() {
  echo "FAIL: $*"
  exit 1
}

for file in "$design" "$spef" "$netlist" "$table"; do
  [ -f "$file" ] || fail "no file '$file'"
done
case "$corner" in
slow) selection=max ;;
fast) selection=min ;;
*) fail "corner must be slow or fast" ;;
esac
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)

# DELAYS
(cd "$root" && DESIGN=$design SPEF=$spef CORNER=$corner SDF=$work/$corner.sdf \
  openroad -threads 4 -no_splash -exit scripts/write_sdf.tcl) > "$work/write_sdf.log" 2>&1 \
  || fail "no SDF, see $work/write_sdf.log"
latency=$(sed -n 's/^shift_clk0_mean_ns //p' "$work/$corner.sdf.latency")
[ -n "$latency" ] || fail "no shift_clk0 latency in $work/$corner.sdf.latency"

# NETLIST FOR ICARUS
python3 "$here/sdf_netlist.py" "$netlist" "$work/$corner.sdf" "$work/$corner.sdf.antennas" \
  "$work/netlist.v" "$work/annotate.sdf" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  || fail "cannot rewrite the netlist for Icarus"

# CHAINS
awk 'NR > 1 { print $1, $2, $4 }' "$table" > "$work/chains.txt" || fail "cannot read $table"

# BUILD
iverilog -g2012 -gspecify -T$selection -DSDF_FILE="\"$work/annotate.sdf\"" -s scan_flush_tb -o "$work/sim.vvp" \
  "$here/scan_flush_tb.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$work/netlist.v" > "$work/build.log" 2>&1 || fail "Icarus build, see $work/build.log"

# RUN
vvp -n "$work/sim.vvp" +chains="$work/chains.txt" +latency_ns="$latency" \
  ${INPUT_NS:+"+input_ns=$INPUT_NS"} ${STROBE_NS:+"+strobe_ns=$STROBE_NS"} > "$work/run.log" 2>&1
grep -v '^SDF' "$work/run.log"
if grep -q '^SDF ERROR' "$work/run.log"; then
  grep -m 5 '^SDF ERROR' "$work/run.log"
  fail "the SDF was not fully annotated, see $work/run.log"
fi
grep -q '^PASS' "$work/run.log" || {
  grep -q '^FAIL' "$work/run.log" || echo "FAIL: the simulation printed no result"
  exit 1
}
