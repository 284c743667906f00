#!/bin/bash
# XPROP_TOP_NETLIST=build/egr_top/final.v XPROP_PORT_NETLIST=build/egr_port/final.v scripts/xprop/run.sh
set -u -o pipefail

top_netlist=${XPROP_TOP_NETLIST:-build/egr_top/synth.v}
port_netlist=${XPROP_PORT_NETLIST:-build/egr_port/synth.v}
work=${XPROP_WORK:-build/checks/xprop}
kit=${XPROP_KIT:-$PDK_ROOT/ihp-sg13g2/libs.ref}
bench=$(dirname "$0")/egr_top_xprop_tb.sv

fail() {
  echo "FAIL xprop: $*"
  exit 1
}

for input in "$top_netlist" "$port_netlist" "$bench" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -s "$input" ] || fail "$input is missing or empty"
done
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
mkdir -p "$work" || fail "cannot make $work"

# cell models with a flip-flop delay
# The kit's flip-flops switch Q with no delay, so a register behind a clock
# buffer or gate would take its neighbour's new value in the same time step.
# The run-time copy gives every flip-flop's Q 50 ps.
awk '
  /^module / { flop = ($2 ~ /^sg13g2_s?dfr/) }
  flop && /buf \(Q(_N)?, / { sub(/buf \(/, "buf #0.05 (") }
  { print }
' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/cells.v" || fail "cannot copy the cell models"
delayed=$(grep -c 'buf #0.05 (Q' "$work/cells.v")
[ "$delayed" -gt 0 ] || fail "no flip-flop output found in the cell models"

iverilog -g2012 -o "$work/xprop.vvp" -s egr_top_xprop_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/cells.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$port_netlist" "$top_netlist" "$bench" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "compilation failed (log in $work/compile.log)"; }

vvp -n "$work/xprop.vvp" > "$work/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|activity)' "$work/run.log"
grep -q '^PASS xprop' "$work/run.log" && ! grep -q '^FAIL' "$work/run.log" && [ $status -eq 0 ] \
  || fail "no pass from the simulation (exit $status, log in $work/run.log)"
