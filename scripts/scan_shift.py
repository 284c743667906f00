#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

MAX_LENGTH = 4096
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv")
MEMORIES = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]


def read_chains(path):
    design = None
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields[:1] == ["design"]:
                design = fields[1]
            elif fields[:1] == ["chain"]:
                index = int(fields[1])
                values = dict(zip(fields[4::2], fields[5::2]))
                chains[index] = {
                    "name": f"{fields[2].strip('{}')} to {fields[3].strip('{}')}",
                    "length": int(values["length"]),
                    "kept": values["kept"],
                }
    if design is None or not chains:
        sys.exit(f"scan shift: {path} names no design or no chain")
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"scan shift: {path} does not list chains 0 to {len(chains) - 1}")
    for index, chain in chains.items():
        if len(chain["kept"]) != chain["length"] or chain["length"] > MAX_LENGTH:
            sys.exit(f"scan shift: chain {index} has {len(chain['kept'])} reset bits for {chain['length']} flops")
    return design, chains


def read_ports(netlist, design):
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if found:
                direction, high, low, name = found.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports.append((direction, name, width))
            elif ports and re.match(r"\s*(wire|\S+\s+\S+\s*\(|endmodule)", line):
                break
    if not ports:
        sys.exit(f"scan shift: module {design} not found in {netlist}")
    return ports


def connection(direction, name, width, chain_count):
    driven = {"scan_clk": "scan_clk", "test_mode": "test_mode", "scan_en": "scan_en",
              "core_rst_n": "core_rst_n", "scan_in": "scan_in", "scan_out": "scan_out"}
    if name in ("scan_in", "scan_out") and width != chain_count:
        sys.exit(f"scan shift: {name} has {width} bits for {chain_count} chains")
    if name in driven:
        return driven[name]
    if direction != "input":
        return ""
    # other resets are held released, and every other input low
    if name.endswith("rst_n"):
        return f"{{{width}{{1'b1}}}}"
    return f"{width}'b0"


def write_inputs(out, design, ports, chains):
    with open(os.path.join(out, "scan_dut.svh"), "w") as text:
        lines = [f"    .{name}({connection(direction, name, width, len(chains))})"
                 for direction, name, width in ports]
        text.write(f"  {design} dut (\n" + ",\n".join(lines) + "\n  );\n")
    with open(os.path.join(out, "chain_lengths.mem"), "w") as text:
        for index in sorted(chains):
            text.write(f"{chains[index]['length']:x}\n")
    with open(os.path.join(out, "chain_kept.mem"), "w") as text:
        for index in sorted(chains):
            kept = chains[index]["kept"]
            text.write("\n".join(kept + "0" * (MAX_LENGTH - len(kept))) + "\n")


# The kit's flops and latches switch Q in the same time step as their clock.
# A flop clocked a few events later, behind a clock gate or a mux, would then
# take the new Q, so this run-time copy gives Q a 1 ns delay. Icarus cannot
# read the specify blocks, which are dropped, and with them the timing checks
# that drive the delayed_ copies of the inputs, so the cells read the inputs.
def write_cells(out, pdk_root):
    source = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    with open(source) as text:
        cells = text.read()
    cells = re.sub(r"\bspecify\b.*?\bendspecify\b", "", cells, flags=re.S)
    cells = re.sub(r"\bdelayed_(\w+)", r"\1", cells)
    cells, changed = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #1 (\1, \2);", cells)
    if changed < 20:
        sys.exit(f"scan shift: only {changed} flop outputs found in {source}")
    path = os.path.join(out, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as text:
        text.write(cells)
    return [path, os.path.join(os.path.dirname(source), "sg13g2_udp.v")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain report of the stitch")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("scan shift: PDK_ROOT is not set")
    os.makedirs(args.out, exist_ok=True)
    design, chains = read_chains(args.chains)
    write_inputs(args.out, design, read_ports(args.netlist, design), chains)
    memory_dir = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = write_cells(args.out, pdk_root)
    models += [os.path.join(memory_dir, f"{name}.v") for name in MEMORIES]
    models.append(os.path.join(memory_dir, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))

    compile_command = ["iverilog", "-g2012", "-o", os.path.join(args.out, "scan_shift.vvp"),
                       "-s", "scan_shift_tb", f"-Pscan_shift_tb.CHAINS={len(chains)}",
                       f"-Pscan_shift_tb.MAX_LENGTH={MAX_LENGTH}", "-I", args.out,
                       BENCH, args.netlist, *args.block, *models]
    run_command = ["vvp", "-n", "scan_shift.vvp"]
    log_path = os.path.join(args.out, "scan_shift.log")
    start = time.time()
    with open(log_path, "w") as log:
        for command, where in ((compile_command, None), (run_command, args.out)):
            log.write("$ " + shlex.join(command) + "\n")
            log.flush()
            try:
                status = subprocess.run(command, cwd=where, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                print(f"scan shift: FAIL {design}: {command[0]} timed out after {args.timeout} s")
                return 1
            if status != 0:
                print(f"scan shift: FAIL {design}: {command[0]} exited with {status}, see {log_path}")
                return 1
    seconds = time.time() - start

    with open(log_path) as log:
        output = log.read()
    passed = {int(index) for index in re.findall(r"^PASS chain (\d+):", output, re.M)}
    failed = False
    for line in output.splitlines():
        found = re.match(r"FAIL chain (\d+): (.*)", line)
        if found:
            index = int(found.group(1))
            print(f"scan shift: FAIL {design} chain {index} ({chains[index]['name']}): {found.group(2)}")
            failed = True
    if "\nDONE" not in output:
        print(f"scan shift: FAIL {design}: the simulation did not finish, see {log_path}")
        return 1
    missing = sorted(set(chains) - passed)
    if missing and not failed:
        print(f"scan shift: FAIL {design}: no verdict for chains {missing}, see {log_path}")
    if failed or missing:
        return 1
    lengths = "/".join(str(chains[index]["length"]) for index in sorted(chains))
    print(f"scan shift: PASS {design}: {len(chains)} chains of {lengths} flops, flush and reset, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
