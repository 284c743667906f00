#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import subprocess
import sys

TOP = "egr_top"
PARTITION = "egr_port"
# the partition's figures come from this one instance in the top's bench
PORT_INSTANCE = "u_port0"
OTHER_PORTS = ("u_port1", "u_port2", "u_port3")
GATE_CELL = "sg13g2_slgcp_1"
WRAPPER = "clock_gate"
PASS_CELLS = {"sg13g2_mux2_2": "A0"}
PASS_CELLS.update({f"sg13g2_{kind}_{size}": "A" for kind in ("buf", "inv") for size in (1, 2, 4, 8, 16)})
# load terms of each register cell that opt_dff gives: a reset over the
# enable loads on its own, a reset under it only with it
LOAD_TERMS = {"$dff": (), "$adff": (), "$dffe": ("EN",), "$adffe": ("EN",), "$sdff": ("SRST",),
              "$sdffe": ("EN", "SRST"), "$sdffce": ("EN",)}
REGISTER_CELL = re.compile(r"^\$(a?l?dff|sdff|dffsr|dlatch|adlatch|dlatchsr|sr|ff)")
COUNT_LINE = re.compile(r"^GATE_DUTY (\d+) (\d+) (\d+) (\d+)$")
END_LINE = re.compile(r"^GATE_DUTY_END (\d+)$")
ROW_COLUMNS = ["number", "level", "kind", "bank", "flip_flops", "clock", "enable", "q_bits", "registers"]
RECORD_ROWS = 20


class DutyError(Exception):
    pass


def integer(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise DutyError(f"yosys failed (log {log}): {result.stderr.strip()[-300:]}")


# the word-level netlist: registers with their enables, memories as words
def read_rtl(args):
    with open(args.design) as design_file:
        design = json.load(design_file)
    files = [os.path.join(args.root, path) for path in design["files"]]
    libraries = [args.cell_lib] + args.sram_lib
    for path in files + libraries:
        if not os.path.isfile(path):
            raise DutyError(f"{path} is missing")
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [
        f"read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top {TOP} " + " ".join(files),
        f"hierarchy -top {TOP}",
        "proc",
        "opt_expr",
        "opt_clean",
        "opt_dff",
        "memory_collect",
        "memory_map",
        "opt_expr",
        "opt_clean",
        "opt_dff",
        "opt_clean -purge",
        f"write_json {args.out}/rtl.json",
    ]
    yosys("; ".join(script), f"{args.out}/rtl.log")
    with open(f"{args.out}/rtl.json") as netlist_file:
        return json.load(netlist_file)


class Design:
    def __init__(self, netlist):
        self.modules = {name: module for name, module in netlist["modules"].items()
                        if not module["attributes"].get("blackbox")}
        if TOP not in self.modules:
            raise DutyError(f"the netlist has no module {TOP}")
        self.instances = {}
        self.walk(TOP, ())
        self.drivers = {}
        self.names = {}
        for name, module in self.modules.items():
            drivers = {}
            for cell_name, cell in module["cells"].items():
                for port, bits in cell["connections"].items():
                    if cell.get("port_directions", {}).get(port) == "output":
                        for index, bit in enumerate(bits):
                            drivers[bit] = (cell_name, port, index)
            self.drivers[name] = drivers
            names = {}
            for net, wire in sorted(module["netnames"].items()):
                if wire.get("hide_name"):
                    continue
                for bit in wire["bits"]:
                    if isinstance(bit, int) and bit not in names:
                        names[bit] = net
            self.names[name] = names

    def walk(self, module_name, path):
        if path in self.instances:
            raise DutyError(f"instance {'/'.join(path)} is reached twice")
        self.instances[path] = module_name
        for cell_name, cell in self.modules[module_name]["cells"].items():
            if cell["type"] in self.modules:
                self.walk(cell["type"], path + (cell_name,))

    def module(self, path):
        return self.modules[self.instances[path]]

    # the source of a clock bit: a port of the level's root, or a gate
    def trace(self, path, bit, root):
        for _ in range(100000):
            if isinstance(bit, str):
                return ("constant", bit)
            module_name = self.instances[path]
            module = self.modules[module_name]
            driver = self.drivers[module_name].get(bit)
            if driver:
                cell_name, port, index = driver
                cell = module["cells"][cell_name]
                if cell["type"] == GATE_CELL:
                    return ("gate", path + (cell_name,))
                if cell["type"] in PASS_CELLS:
                    bit = cell["connections"][PASS_CELLS[cell["type"]]][0]
                    continue
                if cell["type"] in self.modules:
                    path = path + (cell_name,)
                    bit = self.module(path)["ports"][port]["bits"][index]
                    continue
                return ("logic", "/".join(path + (cell_name,)) + f" ({cell['type']})")
            port = next((name for name, item in module["ports"].items()
                         if item["direction"] == "input" and bit in item["bits"]), None)
            if port is None:
                return ("undriven", "/".join(path))
            if path == root:
                return ("port", port)
            index = module["ports"][port]["bits"].index(bit)
            bit = self.module(path[:-1])["cells"][path[-1]]["connections"][port][index]
            path = path[:-1]
        raise DutyError(f"the clock trace from {'/'.join(path)} does not end")


def level_of(path):
    if path[:1] == (PORT_INSTANCE,):
        return PARTITION, (PORT_INSTANCE,)
    if path[:1] and path[0] in OTHER_PORTS:
        return None, None
    return TOP, ()


def reference(path, net):
    parts = ["bench", "dut"] + list(path) + [net]
    return ".".join(part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", part) else f"\\{part} " for part in parts)


def new_row(level, name, kind, path, clock_bit, source):
    return {"level": level, "name": name, "kind": kind, "path": path, "clock_bit": clock_bit, "source": source,
            "terms": [], "cell_kinds": [], "free": False, "flops": 0, "q_parts": collections.OrderedDict(), "registers": set(),
            "cells": set()}


# every gate, and every multi-bit bank on an ungated clock
def find_rows(design):
    gates = {}
    for path, module_name in design.instances.items():
        level, root = level_of(path)
        if level is None:
            continue
        for cell_name, cell in design.modules[module_name]["cells"].items():
            if cell["type"] != GATE_CELL:
                continue
            wrapped = module_name.split("$")[0] == WRAPPER
            name = "/".join(path if wrapped else path + (cell_name,))
            clock_bit = cell["connections"]["CLK"][0]
            row = new_row(level, name, "gate", path, clock_bit, design.trace(path, clock_bit, root))
            row["terms"].append(("GATE", cell["connections"]["GATE"][0], 1))
            gates[path + (cell_name,)] = row

    banks = collections.OrderedDict()
    problems = []
    singles = 0
    for path, module_name in design.instances.items():
        level, root = level_of(path)
        if level is None:
            continue
        names = design.names[module_name]
        for cell_name, cell in design.modules[module_name]["cells"].items():
            kind = cell["type"]
            if not REGISTER_CELL.match(kind):
                continue
            where = "/".join(path + (cell_name,))
            if kind not in LOAD_TERMS:
                problems.append(f"{where}: register cell {kind} is not handled")
                continue
            clock_bit = cell["connections"]["CLK"][0]
            source = design.trace(path, clock_bit, root)
            terms = [(pin, cell["connections"][pin][0], integer(cell["parameters"][f"{pin}_POLARITY"]))
                     for pin in LOAD_TERMS[kind]]
            for bit in cell["connections"]["Q"]:
                if bit not in names:
                    problems.append(f"{where}: a Q bit has no name")
                    continue
                register = "/".join(path + (names[bit],))
                if source[0] == "gate":
                    row = gates[source[1]]
                    row["registers"].add(register)
                else:
                    row = banks.setdefault((register, source), new_row(level, register, "bank", path, clock_bit, source))
                    row["registers"].add(register)
                    if clock_bit != row["clock_bit"]:
                        problems.append(f"{register}: its flip-flops take two clock nets")
                    if cell_name not in row["cells"]:
                        row["cells"].add(cell_name)
                        row["terms"].extend(terms)
                        row["cell_kinds"].append(" and ".join(pin for pin, _, _ in terms) or "none")
                        row["free"] = row["free"] or not terms
                row["flops"] += 1
                row["q_parts"].setdefault(path, []).append(bit)

    rows = list(gates.values())
    for row in banks.values():
        if row["flops"] >= 2:
            rows.append(row)
        else:
            singles += 1
    names_by_gate = {key: row["name"] for key, row in gates.items()}
    for row in rows:
        if row["source"][0] == "port":
            row["clock"] = row["source"][1]
        elif row["source"][0] == "gate":
            row["clock"] = "gated " + names_by_gate[row["source"][1]]
        else:
            problems.append(f"{row['name']}: clock from {row['source'][0]} {row['source'][1]}, not a port")
        row["root"] = design.trace(row["path"], row["clock_bit"], ())
        if row["root"][0] != "port":
            problems.append(f"{row['name']}: clock from {row['root'][0]} {row['root'][1]} at the top, not a port")
        if not row["terms"] and not row["free"]:
            problems.append(f"{row['name']}: no enable found")
    if problems:
        raise DutyError("; ".join(problems[:20]))
    rows.sort(key=lambda row: (row["level"] != PARTITION, row["name"]))
    for number, row in enumerate(rows):
        row["number"] = number
    return rows, singles


def enable_text(row):
    if row["kind"] == "gate":
        return "gate enable"
    if row["free"]:
        return "none, loaded every cycle"
    kinds = collections.Counter(row["cell_kinds"])
    return ", ".join(f"{kind} of {count} cell{'s' if count > 1 else ''}" for kind, count in sorted(kinds.items()))


# alias nets for the counters, added to the netlist's own modules
def add_aliases(design, rows):
    for row in rows:
        prefix = f"gate_duty_{row['number']}"
        module = design.module(row["path"])
        row["expressions"] = ["1'b1"] if row["free"] else []
        for index, (pin, bit, polarity) in enumerate(row["terms"]):
            if isinstance(bit, str):
                value = bit if polarity else {"0": "1", "1": "0"}.get(bit, bit)
                row["expressions"].append(f"1'b{value}")
                continue
            net = f"{prefix}_{pin.lower()}_{index}"
            module["netnames"][net] = {"hide_name": 0, "bits": [bit], "attributes": {}}
            row["expressions"].append(("" if polarity else "!") + reference(row["path"], net))
        row["q_nets"] = []
        for part, (path, bits) in enumerate(row["q_parts"].items()):
            net = f"{prefix}_q_{part}"
            design.module(path)["netnames"][net] = {"hide_name": 0, "bits": bits, "attributes": {}}
            row["q_nets"].append(reference(path, net))


# one process a top-level clock: a process on each bank's own clock net is no
# faster to build and gives no other count
def counter_module(rows):
    clocks = sorted({row["root"][1] for row in rows})
    lines = ["module gate_duty_top;", "", "  egr_tb bench ();", ""]
    lines.append(f"  longint unsigned cycles [{len(clocks)}];")
    lines.append(f"  longint unsigned loads [{len(rows)}];")
    lines.append(f"  longint unsigned changes [{len(rows)}];")
    for row in rows:
        if row["q_nets"]:
            lines.append(f"  logic [{row['flops'] - 1}:0] last_{row['number']};")
    for index, clock in enumerate(clocks):
        lines += ["", f"  always @(posedge bench.dut.{clock}) begin", f"    cycles[{index}]++;"]
        for row in rows:
            if row["root"][1] != clock:
                continue
            number = row["number"]
            row["clock_index"] = index
            lines.append(f"    if ({' || '.join(row['expressions'])}) loads[{number}]++;")
            if row["q_nets"]:
                q = "{" + ", ".join(row["q_nets"]) + "}"
                lines.append(f"    if ({q} != last_{number}) changes[{number}]++;")
                lines.append(f"    last_{number} = {q};")
        lines.append("  end")
    lines += ["", "  final begin"]
    for row in rows:
        lines.append(f"    $display(\"GATE_DUTY {row['number']} %0d %0d %0d\", cycles[{row['clock_index']}], "
                     f"loads[{row['number']}], changes[{row['number']}]);")
    lines += [f"    $display(\"GATE_DUTY_END {len(rows)}\");", "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def netlist(args):
    os.makedirs(args.out, exist_ok=True)
    rtl = read_rtl(args)
    design = Design(rtl)
    rows, singles = find_rows(design)
    add_aliases(design, rows)
    with open(f"{args.out}/netlist.json", "w") as netlist_file:
        json.dump(rtl, netlist_file)
    yosys(f"read_json {args.out}/netlist.json; write_verilog -noattr {args.out}/netlist.v", f"{args.out}/netlist.log")
    with open(f"{args.out}/gate_duty_top.sv", "w") as counter_file:
        counter_file.write(counter_module(rows))
    with open(f"{args.out}/rows.tsv", "w") as rows_file:
        rows_file.write("\t".join(ROW_COLUMNS) + "\n")
        for row in rows:
            fields = [row["number"], row["level"], row["kind"], row["name"], row["flops"], row["clock"],
                      enable_text(row), sum(len(bits) for bits in row["q_parts"].values()),
                      " ".join(sorted(row["registers"]))]
            rows_file.write("\t".join(str(field) for field in fields) + "\n")
    print(f"gate_duty: {len(rows)} rows, {sum(row['kind'] == 'gate' for row in rows)} of them gates, "
          f"{singles} single-bit registers left out; {args.out}/netlist.v")


def read_rows(path):
    with open(path) as rows_file:
        header = rows_file.readline().rstrip("\n").split("\t")
        if header != ROW_COLUMNS:
            raise DutyError(f"{path} has columns {header}, not {ROW_COLUMNS}")
        rows = []
        for line in rows_file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(ROW_COLUMNS):
                raise DutyError(f"{path}: unparsed line {line.strip()!r}")
            row = dict(zip(ROW_COLUMNS, fields))
            row["number"] = int(row["number"])
            row["flip_flops"] = int(row["flip_flops"])
            rows.append(row)
    if [row["number"] for row in rows] != list(range(len(rows))):
        raise DutyError(f"{path}: rows are not numbered 0 to {len(rows) - 1}")
    return rows


def read_counts(path, rows):
    counts = {}
    ended = None
    passed = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            if not line.startswith("GATE_DUTY"):
                continue
            match = COUNT_LINE.match(line)
            end = END_LINE.match(line)
            if end:
                ended = int(end.group(1))
            elif match:
                number, cycles, loads, changes = (int(value) for value in match.groups())
                if number in counts:
                    raise DutyError(f"{path}: row {number} is counted twice")
                counts[number] = (cycles, loads, changes)
            else:
                raise DutyError(f"{path}: unparsed line {line!r}")
    if not passed:
        raise DutyError(f"{path}: the bench did not pass")
    if ended != len(rows):
        raise DutyError(f"{path}: the counts end with {ended} rows, not {len(rows)}")
    for row in rows:
        if row["number"] not in counts:
            raise DutyError(f"{path}: no count for row {row['number']} ({row['bank']})")
        cycles, loads, changes = counts[row["number"]]
        if cycles == 0:
            raise DutyError(f"{path}: {row['clock']} never ran for {row['bank']}")
        if loads > cycles or changes > cycles:
            raise DutyError(f"{path}: {row['bank']} counts more events than cycles")
        row["cycles"], row["loads"], row["changes"] = cycles, loads, changes
        row["duty"] = loads / cycles
        row["change_duty"] = changes / cycles


def check_banks(path, rows):
    if not path:
        return 0
    wanted = 0
    with open(path) as banks_file:
        for line in banks_file:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise DutyError(f"{path}: unparsed line {line.strip()!r}")
            level, bank = fields
            wanted += 1
            matches = [row for row in rows if row["level"] == level
                       and (row["bank"] == bank or bank in row["registers"].split())]
            if not matches:
                raise DutyError(f"{path}: {level} {bank} is not a register bank of the netlist")
            for row in matches:
                if row["enable"].startswith("none"):
                    raise DutyError(f"{path}: {level} {bank} has no enable")
    return wanted


# the power record's duty estimates, by level and bank
def read_estimates(path):
    if not path:
        return {}
    with open(path) as record:
        lines = record.read().split("\n")
    estimates = {}
    for level in (PARTITION, TOP):
        title = f".. list-table:: Gating candidates of {level} "
        start = next((index for index, line in enumerate(lines) if line.startswith(title)), None)
        if start is None:
            raise DutyError(f"{path} has no gating table of {level}")
        table = []
        for line in lines[start + 1:]:
            if line.startswith("   * - ") or line == "   * -":
                table.append([line[7:].strip()])
            elif line.startswith("     - ") or line == "     -":
                if not table:
                    raise DutyError(f"{path}: unparsed line {line!r} in the gating table of {level}")
                table[-1].append(line[7:].strip())
            elif line.startswith("   :") or not line.strip():
                if table and not line.strip():
                    break
            else:
                raise DutyError(f"{path}: unparsed line {line!r} in the gating table of {level}")
        if len(table) < 2 or "Enable duty, estimate" not in table[0]:
            raise DutyError(f"{path}: the gating table of {level} has no column Enable duty, estimate")
        column = table[0].index("Enable duty, estimate")
        for cells in table[1:]:
            if len(cells) != len(table[0]):
                raise DutyError(f"{path}: a row of the gating table of {level} has {len(cells)} cells")
            if cells[column]:
                estimates[(level, cells[0])] = float(cells[column])
        if not any(key[0] == level for key in estimates):
            raise DutyError(f"{path}: the gating table of {level} gives no estimate")
    return estimates


def fraction(value):
    return f"{value:.4f}"


def write_tsv(path, rows, estimates):
    with open(path, "w") as table:
        table.write("level\tkind\tbank\tflip_flops\tclock\tenable\tcycles\tenabled_cycles\tenable_duty"
                    "\tq_change_duty\trecord_estimate\n")
        for row in rows:
            estimate = estimates.get((row["level"], record_name(row)))
            table.write(f"{row['level']}\t{row['kind']}\t{row['bank']}\t{row['flip_flops']}\t{row['clock']}"
                        f"\t{row['enable']}\t{row['cycles']}\t{row['loads']}\t{fraction(row['duty'])}"
                        f"\t{fraction(row['change_duty'])}\t{'' if estimate is None else fraction(estimate)}\n")


def record_name(row):
    prefix = PORT_INSTANCE + "/"
    if row["level"] == PARTITION and row["bank"].startswith(prefix):
        return row["bank"][len(prefix):]
    return row["bank"]


def ordered(rows, level):
    chosen = [row for row in rows if row["level"] == level]
    return sorted(chosen, key=lambda row: (-row["flip_flops"], row["bank"]))


def clock_cycles(rows, level):
    cycles = {}
    for row in rows:
        if row["level"] == level and not row["clock"].startswith("gated "):
            cycles.setdefault(row["clock"], row["cycles"])
    parts = [f"{count:,} {clock}" for clock, count in sorted(cycles.items(), key=lambda item: item[0] != "core_clk")]
    return " and ".join(parts) + " cycles"


def duty_table(title, rows, estimates):
    lines = [
        "",
        f".. list-table:: {title}",
        "   :header-rows: 1",
        "   :widths: 34 8 10 16 8 8 8",
        "",
        "   * - Bank or gate",
        "     - Flip-flops",
        "     - Clock",
        "     - Enable",
        "     - Duty",
        "     - Q change",
        "     - Record's estimate",
    ]
    for row in rows:
        estimate = estimates.get((row["level"], record_name(row)))
        lines += [
            f"   * - {row['bank']}",
            f"     - {row['flip_flops']}",
            f"     - {row['clock']}",
            f"     - {row['enable']}",
            f"     - {fraction(row['duty'])}",
            f"     - {fraction(row['change_duty'])}",
            "     -" if estimate is None else f"     - {fraction(estimate)}",
        ]
    return lines


def write_record(args, rows, estimates, wanted):
    commit = args.commit or "an unrecorded commit"
    lines = [
        f"Generated by ``make gate-duty`` (scripts/gate_duty.py) from the RTL at {commit}.",
        "Edit the generator, not this file. Yosys reads the RTL with read_slang, and",
        "proc, memory_map and opt_dff give each register its enable and synchronous",
        "reset as cells. That netlist runs under the locked bench's top-level",
        "testbench (``+test=workload``, Verilator) with a counter module of the",
        "generator's own, which samples each enable at the rising edge of its clock",
        "through hierarchical references. The run gave BENCH PASS.",
        "",
        f"The partition's figures are those of {PORT_INSTANCE}. A gate's enable is the",
        "input of its clock_gate instance, and its flip-flops are those on its",
        "gated clock. A bank is a register of the RTL, its bits taken together, on",
        "an ungated clock. Its enable is true in a cycle in which any of its cells",
        "loads, on its enable or on a synchronous reset, so a bank with a cell that",
        "has neither is loaded every cycle. Duty is the share of its clock's cycles",
        "with the enable true. Q change is the share of cycles in which the bank's",
        "value differs from the cycle before, which a reload of the same value does",
        "not reach. The record's estimate is the power record's Enable duty,",
        "estimate, from the bits' transition densities, where that table names the",
        "bank.",
    ]
    if wanted:
        lines += ["", f"Each of the {wanted} banks listed in {args.banks} was found with an enable or",
                  "behind a gate."]
    for level in (PARTITION, TOP):
        chosen = ordered(rows, level)
        gates = [row for row in chosen if row["kind"] == "gate"]
        banks = [row for row in chosen if row["kind"] == "bank"]
        every = [row for row in banks if row["enable"].startswith("none")]
        if gates:
            lines += duty_table(f"Enable duty of the gates of {level}", gates, estimates)
        shown = banks[:RECORD_ROWS]
        lines += duty_table(f"Enable duty of {level}, the {len(shown)} largest of {len(banks)} banks", shown, estimates)
        gated = sum(row["flip_flops"] for row in gates)
        behind = f"{len(gates)} gates with {gated:,} flip-flops behind them" if gates else "no gates"
        lines += [
            "",
            f"The run counted {clock_cycles(rows, level)} at {level}. Its {len(chosen)} rows are",
            f"{behind} and {len(banks)} banks, {len(every)} of which",
            f"({sum(row['flip_flops'] for row in every):,} flip-flops) load every cycle. {args.tsv_name} holds",
            "every row.",
        ]
    return "\n".join(lines) + "\n"


def report(args):
    rows = read_rows(args.rows)
    read_counts(args.log, rows)
    wanted = check_banks(args.banks, rows)
    estimates = read_estimates(args.estimates)
    write_tsv(args.tsv, rows, estimates)
    with open(args.record, "w") as record:
        record.write(write_record(args, rows, estimates, wanted))
    for level in (PARTITION, TOP):
        chosen = ordered(rows, level)
        print(f"gate_duty {level}: {len(chosen)} rows, top {RECORD_ROWS} by flip-flops")
        for row in chosen[:RECORD_ROWS]:
            print(f"  {row['bank']:48} {row['flip_flops']:4} {row['clock']:>8} {fraction(row['duty'])} "
                  f"{fraction(row['change_duty'])}  {row['enable']}")
    checked = f", {wanted} listed banks found" if args.banks else ""
    print(f"PASS gate_duty: {len(rows)} rows counted, {clock_cycles(rows, TOP)}{checked}; "
          f"{args.tsv}, {args.record}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("netlist")
    build.add_argument("--design", default="design.json")
    build.add_argument("--root", default=".")
    build.add_argument("--cell-lib", required=True)
    build.add_argument("--sram-lib", action="append", required=True)
    build.add_argument("--out", required=True)
    table = commands.add_parser("report")
    table.add_argument("--rows", required=True)
    table.add_argument("--log", required=True)
    table.add_argument("--banks", default="")
    table.add_argument("--estimates", default="")
    table.add_argument("--commit", default="")
    table.add_argument("--tsv", required=True)
    table.add_argument("--tsv-name", default="")
    table.add_argument("--record", required=True)
    args = parser.parse_args()
    try:
        if args.command == "netlist":
            netlist(args)
        else:
            args.tsv_name = args.tsv_name or args.tsv
            report(args)
    except (DutyError, OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL gate_duty: {error}")


main()
