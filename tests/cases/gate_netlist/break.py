#!/usr/bin/env python3
# writes a copy of a synthesized netlist with one clock gate fault

import re
import sys

FAULTS = ("bare_gate", "tx_clk_gate", "top_tx_gate")


def fail(message):
    sys.exit(f"FAIL gate_netlist break: {message}")


def module_span(lines, prefix):
    for start, line in enumerate(lines):
        if line.startswith("module ") and line[7:].lstrip("\\").startswith(prefix):
            for end in range(start, len(lines)):
                if lines[end].startswith("endmodule"):
                    return start, end
    fail(f"no module {prefix}* in the netlist")


def body_start(lines, start):
    for index in range(start, len(lines)):
        if lines[index].rstrip().endswith(");"):
            return index + 1
    fail("unterminated module header")


# the queue counters moved behind a gate of their own outside any wrapper
def bare_gate(lines):
    start, end = module_span(lines, "tc_queues")
    moved = 0
    for index in range(start, end):
        if re.match(r"\s*sg13g2_\w+ \\class_count\[\d+\]\S*\s*\($", lines[index]):
            for pin in range(index + 1, min(index + 8, end)):
                if lines[pin].strip().startswith(".CLK("):
                    lines[pin] = re.sub(r"\.CLK\([^)]*\)", ".CLK(bare_gated_clk)", lines[pin])
                    moved += 1
                    break
    if moved == 0:
        fail("no class_count flip-flop in tc_queues")
    lines[body_start(lines, start):body_start(lines, start)] = [
        "  wire bare_gated_clk;\n",
        "  sg13g2_slgcp_1 bare_gate (\n",
        "    .CLK(clk),\n",
        "    .GATE(push),\n",
        "    .SCE(1'b0),\n",
        "    .GCLK(bare_gated_clk)\n",
        "  );\n",
    ]
    return f"{moved} class_count flip-flops of tc_queues on a bare gate"


# the first wrapper of the tx FIFO clocked from the read side
def tx_clk_gate(lines):
    start, end = module_span(lines, "tx_async_fifo")
    for index in range(start, end):
        if re.match(r"\s*\\clock_gate\S*\s+\\g_entry\[0\]\.u_gate\s+\($", lines[index]):
            for pin in range(index + 1, min(index + 6, end)):
                if lines[pin].strip() == ".clk(core_clk),":
                    lines[pin] = lines[pin].replace(".clk(core_clk)", ".clk(tx_clk)")
                    return "g_entry[0].u_gate of tx_async_fifo clocked by tx_clk"
    fail("no g_entry[0].u_gate on core_clk in tx_async_fifo")


# port 0's tx clock through a bare gate at the top
def top_tx_gate(lines):
    start, end = module_span(lines, "egr_top(")
    for index in range(start, end):
        if lines[index].strip() == ".tx_clk(tx_clk0),":
            lines[index] = lines[index].replace(".tx_clk(tx_clk0)", ".tx_clk(bare_tx_clk0)")
            break
    else:
        fail("no partition pin on tx_clk0 in egr_top")
    lines[body_start(lines, start):body_start(lines, start)] = [
        "  wire bare_tx_clk0;\n",
        "  sg13g2_slgcp_1 bare_tx_gate (\n",
        "    .CLK(tx_clk0),\n",
        "    .GATE(tx_clk_valid0),\n",
        "    .SCE(scan_en),\n",
        "    .GCLK(bare_tx_clk0)\n",
        "  );\n",
    ]
    return "u_port0's tx_clk behind a bare gate on tx_clk0"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: break.py {'|'.join(FAULTS)} GOOD.v BAD.v")
    fault, good, bad = sys.argv[1:]
    with open(good) as netlist:
        lines = netlist.readlines()
    done = globals()[fault](lines)
    with open(bad, "w") as netlist:
        netlist.writelines(lines)
    print(f"{bad}: {done}")


main()
