#!/bin/bash
# GATESIM_TOP_NETLIST=build/eco/egr_top/final.v GATESIM_PORT_NETLIST=build/eco/egr_port/final.v eco/gatesim.sh
set -u -o pipefail

top_netlist=${GATESIM_TOP_NETLIST:-build/eco/egr_top/final.v}
port_netlist=${GATESIM_PORT_NETLIST:-build/eco/egr_port/final.v}
work=${GATESIM_WORK:-build/eco/gatesim}
kit=${GATESIM_KIT:-$PDK_ROOT/ihp-sg13g2/libs.ref}
bench=$(dirname "$0")/egr_top_id_tb.sv

fail() {
  echo "FAIL eco-gatesim: $*"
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

# the top's netlist must leave egr_port to the partition's netlist, so that
# all four copies are the partition given here
grep -q '^module egr_port\b' "$top_netlist" && fail "$top_netlist defines egr_port itself"
copies=$(grep -c '^ *egr_port u_port[0-3] ' "$top_netlist")
[ "$copies" -eq 4 ] || fail "$top_netlist places $copies copies of egr_port, 4 expected"

# cell models with a flip-flop delay
# The kit's flip-flops switch Q with no delay, so a register behind a clock
# buffer would take its neighbour's new value in the same time step. The
# run-time copy gives every flip-flop's Q 50 ps.
awk '
  /^module / { flop = ($2 ~ /^sg13g2_s?dfr/) }
  flop && /buf \(Q(_N)?, / { sub(/buf \(/, "buf #0.05 (") }
  { print }
' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/cells.v" || fail "cannot copy the cell models"
delayed=$(grep -c 'buf #0.05 (Q' "$work/cells.v")
[ "$delayed" -gt 0 ] || fail "no flip-flop output found in the cell models"

iverilog -g2012 -o "$work/gatesim.vvp" -s egr_top_id_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/cells.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$port_netlist" "$top_netlist" "$bench" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "compilation failed (log in $work/compile.log)"; }

vvp -n "$work/gatesim.vvp" > "$work/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|read)' "$work/run.log"
grep -q '^PASS eco-gatesim' "$work/run.log" && ! grep -q '^FAIL' "$work/run.log" && [ $status -eq 0 ] \
  || fail "no pass from the simulation (exit $status, log in $work/run.log)"
