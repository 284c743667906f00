#!/usr/bin/env python3

import argparse
import collections
import json
import math
import os
import re
import sys

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
INVENTORY_COLUMNS = ["record", "clock", "part", "cell", "role", "depth", "net", "register_sinks",
                     "tree_loads", "other_loads", "load_pf", "wire_pf", "wire_um", "master", "class", "parent"]
REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                  "workload_ns"]
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
POWER_ITEM = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
# a group's sum over instances.tsv may differ from sign-off's figure by rounding only
TOLERANCE_MW = 0.01
# a smaller bank is not worth a gate of its own
SMALLEST_BANK = 4
BANK_ROWS = 12


class RecordError(Exception):
    pass


def is_memory(master):
    return master.startswith("RM_IHPSG13_")


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_latch(master):
    return master.startswith("sg13g2_dl")


def unit_of(name):
    first = name.split("/", 1)[0]
    return first if first.startswith("u_") and "/" in name else None


def bank_of(name):
    return re.sub(r"(\[\d+\])?(\$.*)?$", "", name)


def has_enable(name):
    # yosys names a flip-flop after its cell type, E for a load enable
    match = re.search(r"\$_S?DFFC?E|\$_DFFE", name)
    return match is not None


def mw(watts):
    return watts * 1e3


def fmt(value, digits=3):
    return f"{value:,.{digits}f}"


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise RecordError(f"no report.json in {folder}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise RecordError(f"{path} does not parse: {error}")
    figures = report.get("figures", {})
    for key in REPORT_FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)):
            raise RecordError(f"{path} lacks {key}")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    total = [item.get("text", "") for item in items if item.get("name") == "total"]
    match = POWER_ITEM.match(total[0]) if total else None
    if not match:
        raise RecordError(f"{path} has no power check total naming its run, mode and corner")
    return {"figures": figures, "name": report.get("name", "?"), "verdict": report.get("verdict", "?"),
            "workload": match.group(2), "mode": match.group(3), "corner": match.group(4)}


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise RecordError(f"no power/instances.tsv in {folder}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in INSTANCE_COLUMNS if column not in header]
        if missing or len(header) != len(INSTANCE_COLUMNS):
            raise RecordError(f"{path} lacks column {', '.join(missing) or '?'} (header {' '.join(header)})")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise RecordError(f"{path}:{number}: {len(fields)} fields, not {len(INSTANCE_COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:6])
            except ValueError:
                raise RecordError(f"{path}:{number}: a power that is not a number")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise RecordError(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows[fields[0]] = {"master": fields[1], "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    if not rows:
        raise RecordError(f"{path} holds no instance")
    return rows


def read_groups(folder):
    path = os.path.join(folder, "power", "clocks.log")
    if not os.path.isfile(path):
        raise RecordError(f"no power/clocks.log in {folder}")
    groups = {"clock": set(), "sequential": set()}
    finished = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in groups:
                groups[fields[1]].add(fields[2])
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
    if not finished or not groups["clock"] or not groups["sequential"]:
        raise RecordError(f"{path} did not finish or names no clock or sequential cell")
    return groups


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        raise RecordError(f"no activity/activity.tcl in {folder}")
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise RecordError(f"{path} sets no activity")
    return activity


def pin_activity(activity, instance, pin):
    return activity.get(instance.replace("/", ".") + "." + pin)


def read_inventory(path):
    if not os.path.isfile(path):
        raise RecordError(f"no clock inventory {path}")
    cells = []
    sinks = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INVENTORY_COLUMNS:
            raise RecordError(f"{path}: unexpected header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INVENTORY_COLUMNS):
                raise RecordError(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(INVENTORY_COLUMNS, fields))
            try:
                for key in ("depth", "register_sinks", "tree_loads", "other_loads"):
                    row[key] = int(row[key])
                for key in ("load_pf", "wire_pf", "wire_um"):
                    row[key] = float(row[key])
            except ValueError:
                raise RecordError(f"{path}:{number}: a figure that is not a number")
            if row["record"] == "cell":
                cells.append(row)
            elif row["record"] == "sink":
                sinks.append(row)
            else:
                raise RecordError(f"{path}:{number}: unknown record {row['record']}")
    if not cells or not sinks:
        raise RecordError(f"{path} holds no tree or no sink")
    return cells, sinks


class Level:
    def __init__(self, name, folder, inventory, run):
        self.name = name
        self.folder = folder
        self.run = run
        self.report = read_report(folder)
        self.instances = read_instances(folder)
        self.groups = read_groups(folder)
        self.activity = read_activity(folder)
        self.cells, self.sinks = read_inventory(inventory)
        for row in self.cells:
            if row["role"] not in ("port", "register") and row["cell"] not in self.instances:
                raise RecordError(f"{name}: tree cell {row['cell']} is not in instances.tsv")
        self.kind = {}
        for instance, row in self.instances.items():
            master = row["master"]
            if master == "egr_port":
                self.kind[instance] = "partition"
            elif is_memory(master):
                self.kind[instance] = "memory"
            elif instance in self.groups["clock"]:
                self.kind[instance] = "clock"
            elif instance in self.groups["sequential"]:
                self.kind[instance] = "register"
            else:
                self.kind[instance] = "other"

    def figure(self, key):
        return self.report["figures"][key]

    def power(self, names, field="total"):
        return sum(self.instances[name][field] for name in names)


def breakdown(level, port_level=None):
    groups = collections.OrderedDict()
    for label in ("clock", "register", "other", "memory"):
        groups[label] = [name for name, kind in level.kind.items() if kind == label]
    rows = []
    expected = {"clock": "clock_power_mw", "register": "sequential_power_mw",
                "other": "combinational_power_mw"}
    titles = {"clock": "Clock (clock-tree cells, gates, muxes)", "register": "Sequential (flip-flops, latches)",
              "other": "Combinational", "memory": "Memories"}
    own_total = 0.0
    for label, names in groups.items():
        internal = mw(level.power(names, "internal"))
        switching = mw(level.power(names, "switching"))
        leakage = mw(level.power(names, "leakage"))
        total = internal + switching + leakage
        own_total += total
        if label in expected and abs(total - level.figure(expected[label])) > TOLERANCE_MW:
            raise RecordError(f"{level.name}: {label} cells sum to {total:.3f} mW, sign-off's "
                              f"{expected[label]} is {level.figure(expected[label]):.3f}")
        rows.append([titles[label], internal, switching, leakage, total])
    macro = level.figure("macro_power_mw")
    partitions = macro - rows[-1][4]
    if level.name == "egr_top":
        if port_level is None:
            raise RecordError("egr_top: the partition's run is needed for the partitions' share")
        four = 4 * port_level.figure("power_mw")
        if abs(partitions - four) > 4 * TOLERANCE_MW:
            raise RecordError(f"egr_top: the partitions take {partitions:.3f} mW in sign-off's macro figure, "
                              f"4 x egr_port is {four:.3f} mW")
        rows.append(["Four partitions (4 x egr_port)", 4 * port_level.figure("internal_power_mw"),
                     4 * port_level.figure("switching_power_mw"), 4 * port_level.figure("leakage_power_mw"),
                     partitions])
    elif abs(partitions) > TOLERANCE_MW:
        raise RecordError(f"{level.name}: memories sum to {rows[-1][4]:.3f} mW, sign-off's macro_power_mw "
                          f"is {macro:.3f}")
    if abs(own_total - (level.figure("power_mw") - (partitions if level.name == "egr_top" else 0.0))) \
            > TOLERANCE_MW:
        raise RecordError(f"{level.name}: instances.tsv sums to {own_total:.3f} mW against sign-off's "
                          f"power_mw {level.figure('power_mw'):.3f}")
    for index, key in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
        own = sum(row[index] for row in rows[:4])
        if abs(own - level.figure(key)) > TOLERANCE_MW:
            raise RecordError(f"{level.name}: own cells' {key} sums to {own:.3f}, sign-off gives "
                              f"{level.figure(key):.3f}")
    rows.append(["Total", sum(row[1] for row in rows), sum(row[2] for row in rows),
                 sum(row[3] for row in rows), level.figure("power_mw")])
    return rows


def unit_table(level, port_level=None):
    units = collections.defaultdict(lambda: collections.Counter())
    flops = collections.Counter()
    for name, row in level.instances.items():
        if level.kind[name] == "partition":
            continue
        unit = unit_of(name) or "(level's own cells)"
        units[unit][level.kind[name]] += row["total"]
        if is_flop(row["master"]) and not name.startswith("spare_"):
            flops[unit] += 1
            units[unit]["flop_power"] += row["total"]
    total = level.figure("power_mw")
    rows = []
    for unit in sorted(units, key=lambda key: (key.startswith("("), key)):
        power = units[unit]
        own = power["clock"] + power["register"] + power["other"] + power["memory"]
        mean = mw(power["flop_power"]) * 1e3 / flops[unit] if flops[unit] else None
        rows.append([unit, mw(power["clock"]), mw(power["register"]), mw(power["other"]), mw(power["memory"]),
                     mw(own), 100 * mw(own) / total, flops[unit], mean])
    if level.name == "egr_top":
        partitions = total - sum(row[5] for row in rows)
        rows.append(["u_port0 to u_port3 (partitions)", None, None, None, None, partitions,
                     100 * partitions / total, None, None])
    return rows


def clock_rate(level, name):
    clock = pin_activity(level.activity, name, "CLK")
    return clock[0] / 2 if clock else 0.0


def flop_sinks(level):
    by_instance = {}
    for sink in level.sinks:
        if sink["class"] in ("flop", "latch") and sink["part"] != "bus":
            by_instance[sink["cell"]] = (sink["clock"], sink["part"])
    return by_instance


def flop_table(level):
    sinks = flop_sinks(level)
    groups = collections.OrderedDict()
    for name, row in level.instances.items():
        if not is_flop(row["master"]):
            continue
        clock, part = sinks.get(name, ("unclocked", ""))
        if name.startswith("spare_"):
            key = "spare flip-flops (clock tied)"
        elif clock == "unclocked":
            key = "not reached from a clock pin"
        elif part == "tree":
            key = f"{clock}, ungated"
        else:
            key = f"{clock}, {part}"
        groups.setdefault(key, []).append(name)
    rows = []
    for key in sorted(groups, key=lambda text: (", gated" in text, text.startswith(("spare", "not")), text)):
        names = groups[key]
        internal = mw(level.power(names, "internal"))
        switching = mw(level.power(names, "switching"))
        total = mw(level.power(names))
        rates = [clock_rate(level, name) for name in names]
        mean_rate = sum(rates) / len(rates)
        rows.append([key, len(names), internal, switching, total, total * 1e3 / len(names), mean_rate / 1e6])
    return rows


def idle_clock_energy(level):
    # internal energy a clock cycle of a flip-flop whose Q and D never
    # changed on the workload, which is its clock pin's alone
    energies = collections.defaultdict(list)
    for name, row in level.instances.items():
        if not is_flop(row["master"]) or name.startswith("spare_"):
            continue
        rate = clock_rate(level, name)
        data = pin_activity(level.activity, name, "D")
        output = pin_activity(level.activity, name, "Q")
        if rate <= 0 or output is None or output[0] != 0 or (data is not None and data[0] != 0):
            continue
        energies[row["master"]].append(row["internal"] / rate)
    return {master: (sum(values) / len(values), len(values)) for master, values in energies.items()}


def gate_power(level, port_level):
    gates = [name for name, row in port_level.instances.items() if row["master"].startswith("sg13g2_slgcp")]
    if not gates:
        raise RecordError("egr_port: no clock gate to take a gate's own power from")
    return port_level.power(gates) / len(gates), len(gates)


def bank_table(level, port_level):
    sinks = flop_sinks(level)
    energy = idle_clock_energy(level)
    if not energy:
        raise RecordError(f"{level.name}: no idle clocked flip-flop to take the clock pin's power from")
    pooled = sum(value * count for value, count in energy.values()) / sum(count for _, count in energy.values())
    per_gate, _ = gate_power(level, port_level)
    banks = collections.defaultdict(list)
    for name, (clock, part) in sinks.items():
        row = level.instances.get(name)
        if row is None or not is_flop(row["master"]) or part != "tree":
            continue
        banks[bank_of(name)].append(name)
    rows = []
    for bank, names in banks.items():
        rate = sum(clock_rate(level, name) for name in names) / len(names)
        densities = []
        for name in names:
            output = pin_activity(level.activity, name, "Q")
            if output is None:
                raise RecordError(f"{level.name}: no Q activity for {name}")
            densities.append(output[0] / rate if rate else 0.0)
        enable = all(has_enable(name) for name in names)
        clock_pin = sum(energy.get(level.instances[name]["master"], (pooled, 0))[0] * clock_rate(level, name)
                        for name in names)
        duty = min(1.0, max(max(densities), 2 * sum(densities) / len(densities)))
        gates = math.ceil(len(names) / 32)
        saving = clock_pin * (1 - duty) - gates * per_gate
        rows.append({"bank": bank, "flops": len(names), "enable": enable, "max": max(densities),
                     "mean": sum(densities) / len(densities), "duty": duty, "power": level.power(names),
                     "clock_pin": clock_pin, "saving": saving, "gates": gates})
    rows.sort(key=lambda row: -row["saving"])
    return rows, energy, per_gate


def inventory_rows(level):
    drivers = {row["cell"]: row for row in level.cells}
    parts = collections.defaultdict(list)
    for row in level.cells:
        parts[(row["clock"], row["part"])].append(row)
    order = ["pin net", "clock mux", "root", "trunk", "leaf", "clock gate", "register", "dummy load"]
    result = []
    for (clock, part), rows in sorted(parts.items(), key=lambda item: (item[0][0] == "rd_rsp_data", item[0][0],
                                                                       item[0][1] != "tree", item[0][1])):
        groups = collections.OrderedDict()
        for row in rows:
            parent = drivers.get(row["parent"])
            if row["role"] == "port":
                label = "pin net"
            elif row["role"] == "register":
                label = "register"
            elif row["role"] == "gate":
                label = "clock gate"
            elif row["role"] == "mux":
                label = "clock mux"
            elif row["role"] == "load":
                label = "dummy load"
            elif row["register_sinks"] > 0:
                label = "leaf"
            elif parent is None or parent["role"] != "tree" or parent["class"] != row["class"]:
                label = "root"
            else:
                label = "trunk"
            if row["class"] == "trunk" and row["master"] == "sg13g2_buf_4":
                label = "delay line"
            master = "" if label in ("pin net", "dummy load") else row["master"]
            groups.setdefault((row["class"], label, master), []).append(row)
        for (builder, label, master), members in sorted(
                groups.items(), key=lambda item: (item[0][0] == "trunk", order.index(item[0][1])
                                                  if item[0][1] in order else len(order), item[0][2])):
            names = [row["cell"] for row in members if row["role"] != "port"]
            power = [level.instances[name] for name in names if name in level.instances]
            depths = [row["depth"] for row in members]
            result.append({
                "clock": clock, "part": part, "builder": builder, "level": label,
                "master": master or ", ".join(sorted({row["master"] for row in members if row["master"]})),
                "cells": len(names), "depth": (min(depths), max(depths)),
                "sinks": sum(row["register_sinks"] for row in members),
                "load": sum(row["load_pf"] for row in members), "wire": sum(row["wire_pf"] for row in members),
                "length": sum(row["wire_um"] for row in members),
                "internal": mw(sum(row["internal"] for row in power)),
                "switching": mw(sum(row["switching"] for row in power)),
                "total": mw(sum(row["total"] for row in power))})
    return result


def sink_summary(level):
    counts = collections.Counter()
    for sink in level.sinks:
        if sink["part"] == "bus":
            continue
        part = "ungated" if sink["part"] == "tree" else sink["part"]
        counts[(sink["clock"], part, sink["class"])] += 1
    return counts


def memory_rows(level):
    rows = []
    for name, row in sorted(level.instances.items()):
        if not is_memory(row["master"]):
            continue
        enables = []
        for port in ("A", "B"):
            enable = pin_activity(level.activity, name, f"{port}_MEN")
            if enable is None:
                raise RecordError(f"{level.name}: no activity on {name}/{port}_MEN")
            enables.append(enable[1])
        rows.append([re.sub(r"/u_macro$", "", name), row["master"], mw(row["total"]), enables[0], enables[1]])
    return rows


def bus_rows(level):
    members = [row for row in level.cells if row["clock"] == "rd_rsp_data"]
    names = set()
    for row in members:
        if row["role"] in ("tree", "register"):
            names.add(row["cell"])
    registers = [sink["cell"] for sink in level.sinks
                 if sink["clock"] == "rd_rsp_data" and sink["class"] == "flop" and sink["role"] == "D"]
    if level.name == "egr_port":
        names.update(registers)
        held = registers
    else:
        held = [row["cell"] for row in members if row["role"] == "register"]
    if not held:
        raise RecordError(f"{level.name}: no register on the read-data bus")
    rates = []
    for name in held:
        output = pin_activity(level.activity, name, "Q")
        if output is None:
            raise RecordError(f"{level.name}: no Q activity for {name}")
        rates.append(output[0] / clock_rate(level, name))
    by_kind = collections.Counter()
    for name in names:
        by_kind[level.instances[name]["master"]] += 1
    return {"cells": len(names), "masters": by_kind, "internal": mw(level.power(names, "internal")),
            "switching": mw(level.power(names, "switching")), "total": mw(level.power(names)),
            "registers": len(held), "density": sum(rates) / len(rates),
            "wire": sum(row["wire_pf"] for row in members), "length": sum(row["wire_um"] for row in members)}


class Writer:
    def __init__(self):
        self.lines = []

    def text(self, paragraph):
        words = paragraph.split()
        line = ""
        for word in words:
            if len(line) + len(word) + 1 > 78:
                self.lines.append(line)
                line = word
            else:
                line = f"{line} {word}" if line else word
        if line:
            self.lines.append(line)
        self.lines.append("")

    def heading(self, title, mark="^"):
        self.lines += [title, mark * len(title), ""]

    def table(self, title, header, rows, widths=None):
        self.lines.append(f".. list-table:: {title}")
        self.lines.append("   :header-rows: 1")
        if widths:
            self.lines.append("   :widths: " + " ".join(str(width) for width in widths))
        self.lines.append("")
        for row in [header] + rows:
            for index, cell in enumerate(row):
                self.lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if cell != "" else ""))
        self.lines.append("")


def cell(value, digits=3):
    if value is None:
        return ""
    if isinstance(value, str):
        return value
    if isinstance(value, int):
        return f"{value:,}"
    return fmt(value, digits)


def write(levels, out, port_level):
    writer = Writer()
    port, top = levels
    first = port.report
    writer.text(
        f"Generated by ``make power-record`` (scripts/power_record.py and scripts/clock_inventory.tcl) from "
        f"the sign-off runs {port.run} (``{port.folder}``, {port.report['name']}, verdict "
        f"{port.report['verdict']}) and {top.run} (``{top.folder}``, {top.report['name']}, verdict "
        f"{top.report['verdict']}). Power is sign-off's own: power/instances.tsv and the groups of "
        f"power/clocks.log, on the bench run {first['workload']} ({fmt(port.figure('workload_ns'), 0)} ns), "
        f"mode {first['mode']}, corner {first['corner']}, with the activity of activity/activity.tcl. "
        f"Loads, wire capacitance and wire length are read from each layout and its {first['corner']} "
        f"extraction. Edit the generator, not this file.")

    writer.heading("Breakdown")
    for level in levels:
        rows = breakdown(level, port_level)
        writer.table(f"Power of {level.name} by group (mW, run {level.run})",
                     ["Group", "Internal", "Switching", "Leakage", "Total"],
                     [[row[0]] + [cell(value) for value in row[1:]] for row in rows])
    writer.text(
        "Each group is summed over instances.tsv with sign-off's own grouping, and the generator holds the "
        "clock, sequential, combinational and macro totals and the level's total to the figures in "
        f"report.json within {TOLERANCE_MW} mW. At the top the four partitions are sign-off's macro figure "
        "less the two memories, and their internal, switching and leakage split is the partition run's, "
        "four times.")

    writer.heading("Units")
    for level in levels:
        rows = unit_table(level, port_level)
        writer.table(f"Power of {level.name} by unit (mW, run {level.run})",
                     ["Unit", "Clock-tree cells", "Flip-flops", "Other logic", "Memories", "Total", "Share (%)",
                      "Flip-flop count", "Mean per flip-flop (uW)"],
                     [[row[0]] + [cell(value) for value in row[1:6]] + [cell(row[6], 1), cell(row[7]),
                                                                         cell(row[8], 2)] for row in rows],
                     [20, 9, 9, 9, 9, 9, 8, 8, 9])
    writer.text(
        "A unit is the first level of the instance name. The tree builder's cells, the trunk, the spare "
        "cells and the repair buffers sit at the level itself. The flip-flop columns hold sign-off's "
        "sequential group, the scan lockup latches among them. The count and mean leave out the spare "
        "flip-flops, whose clock is tied.")

    writer.heading("Flip-flops by clock")
    for level in levels:
        rows = flop_table(level)
        writer.table(f"Flip-flops of {level.name} by clock (run {level.run})",
                     ["Clock", "Flip-flops", "Internal (mW)", "Switching (mW)", "Total (mW)", "Mean (uW)",
                      "Clock (MHz)"],
                     [[row[0], cell(row[1]), cell(row[2]), cell(row[3]), cell(row[4]), cell(row[5], 2),
                       cell(row[6], 3)] for row in rows],
                     [34, 9, 9, 9, 9, 9, 9])
    writer.text(
        "Clock is the mean rate of rising edges at the flip-flops' clock pins in the workload, so a gated "
        "bank shows how rarely its gate opens.")

    writer.heading("Clock trees")
    for level in levels:
        rows = [row for row in inventory_rows(level) if row["clock"] != "rd_rsp_data"]
        table = []
        for row in rows:
            depth = f"{row['depth'][0]}" if row["depth"][0] == row["depth"][1] else f"{row['depth'][0]} to {row['depth'][1]}"
            table.append([row["clock"], "ungated" if row["part"] == "tree" else row["part"].replace("gated ", ""),
                          row["builder"], row["level"], row["master"], cell(row["cells"]), depth, cell(row["sinks"]),
                          cell(row["load"]), cell(row["wire"]), cell(row["length"] / 1000, 2),
                          cell(row["internal"]), cell(row["switching"]), cell(row["total"])])
        table.append(["Total", "", "", "", "", cell(sum(row["cells"] for row in rows)), "",
                      cell(sum(row["sinks"] for row in rows)), cell(sum(row["load"] for row in rows)),
                      cell(sum(row["wire"] for row in rows)), cell(sum(row["length"] for row in rows) / 1000, 2),
                      cell(sum(row["internal"] for row in rows)), cell(sum(row["switching"] for row in rows)),
                      cell(sum(row["total"] for row in rows))])
        writer.table(f"Clock trees of {level.name} (run {level.run})",
                     ["Clock", "Net", "Placed by", "Level", "Master", "Cells", "Depth", "Register sinks",
                      "Load (pF)", "Wire (pF)", "Wire (mm)", "Internal (mW)", "Switching (mW)", "Total (mW)"],
                     table, [7, 12, 6, 8, 10, 5, 5, 6, 6, 6, 6, 7, 7, 7])
        counts = sink_summary(level)
        summary = []
        for (clock, part, kind), count in sorted(counts.items()):
            summary.append([clock, part, kind, cell(count)])
        writer.table(f"Clock sinks of {level.name} (run {level.run})", ["Clock", "Net", "Sink", "Pins"], summary)
    writer.text(
        "The walk starts at each clock pin and goes on through buffers, inverters, clock gates and the "
        "functional input of each clock mux. A gate starts a gated net, named here by its RTL net. Depth "
        "counts cells from the pin. A leaf drives a register clock pin, the root is the shallowest "
        "buffer of its net, and trunk cells lie between. Load is the net's whole capacitance, pins and "
        "wire. Wire length runs along the routed centre lines. Placed by names the tree builder (tree), "
        "the top's trunk script (trunk), the RTL's own cells (rtl) and timing repair (repair). Dummy loads "
        "have no output net. A clock mux's test input counts as a sink of scan_clk.")

    writer.heading("Register banks on ungated clocks")
    for level in levels:
        rows, energy, per_gate = bank_table(level, port_level)
        candidates = [row for row in rows if row["enable"] and row["flops"] >= SMALLEST_BANK and row["saving"] > 0]
        table = []
        for row in candidates[:BANK_ROWS]:
            table.append([row["bank"], cell(row["flops"]), cell(row["max"], 4), cell(row["mean"], 4),
                          cell(row["duty"], 4), cell(mw(row["power"])), cell(mw(row["clock_pin"])),
                          cell(mw(row["saving"]))])
        rest = candidates[BANK_ROWS:]
        if rest:
            table.append([f"{len(rest)} further banks", cell(sum(row["flops"] for row in rest)), "", "", "",
                          cell(mw(sum(row["power"] for row in rest))), cell(mw(sum(row["clock_pin"] for row in rest))),
                          cell(mw(sum(row["saving"] for row in rest)))])
        table.append([f"all {len(candidates)} banks", cell(sum(row["flops"] for row in candidates)), "", "", "",
                      cell(mw(sum(row["power"] for row in candidates))),
                      cell(mw(sum(row["clock_pin"] for row in candidates))),
                      cell(mw(sum(row["saving"] for row in candidates)))])
        without = [row for row in rows if not row["enable"]]
        small = [row for row in rows if row["enable"] and (row["flops"] < SMALLEST_BANK or row["saving"] <= 0)]
        writer.table(f"Gating candidates of {level.name} (run {level.run})",
                     ["Bank", "Flip-flops", "Q changes a cycle, most", "Mean", "Enable duty, estimate",
                      "Flip-flop power (mW)", "Clock pins (mW)", "Saving, estimate (mW)"],
                     table, [30, 7, 8, 8, 8, 8, 8, 8])
        idle = ", ".join(f"{master} {fmt(value * 1e12 * 1e3, 1)} fJ ({count} flip-flops)"
                         for master, (value, count) in sorted(energy.items()))
        writer.text(
            f"On {level.name}, {sum(row['flops'] for row in without)} flip-flops on ungated clocks have no "
            f"load enable in the netlist (loaded every cycle), taking "
            f"{fmt(mw(sum(row['power'] for row in without)))} mW, and {sum(row['flops'] for row in small)} "
            f"more sit in banks with an enable that are too small or too busy to gain, taking "
            f"{fmt(mw(sum(row['power'] for row in small)))} mW. Clock-pin energy a cycle, from the "
            f"flip-flops whose Q and D never changed: {idle}.")
    writer.text(
        "A bank is a register of the RTL, its bits taken together, and has an enable when the synthesized "
        "cells carry one. Q changes a cycle is the Q pin's transition density in activity/activity.tcl "
        "over the clock's cycles. It stands in for the enable's duty, which the record does not hold: "
        "a bit changes only when the bank loads, so the busiest bit gives a lower bound, and a loaded data "
        "bit changes about every second load. The duty estimate is the larger of the busiest bit and twice "
        "the mean. The saving is the clock pins' power times one less the duty, less "
        f"{fmt(per_gate * 1e6, 2)} uW for each gate of up to 32 flip-flops (the mean of the partition's "
        "own sg13g2_slgcp_1 gates). It leaves out the leaf buffers that a gated net would take off the "
        "ungated tree and the hold multiplexers that a gate makes redundant.")

    writer.heading("Memories and the read-data bus")
    table = []
    for level in levels:
        for row in memory_rows(level):
            table.append([level.name, row[0], row[1], cell(row[2]), cell(100 * row[3], 2), cell(100 * row[4], 2)])
    writer.table("Memories (runs " + ", ".join(level.run for level in levels) + ")",
                 ["Level", "Instance", "Macro", "Power (mW)", "Port A enabled (%)", "Port B enabled (%)"], table)
    table = []
    for level in levels:
        bus = bus_rows(level)
        masters = ", ".join(f"{count} {master}" for master, count in sorted(bus["masters"].items()))
        table.append([level.name, masters, cell(bus["wire"]), cell(bus["length"] / 1000, 2), cell(bus["internal"]),
                      cell(bus["switching"]), cell(bus["total"]), cell(bus["registers"]), cell(bus["density"], 4)])
    writer.table("Read-data bus (runs " + ", ".join(level.run for level in levels) + ")",
                 ["Level", "Cells", "Wire (pF)", "Wire (mm)", "Internal (mW)", "Switching (mW)", "Total (mW)",
                  "Registers", "Q changes a cycle, mean"], table, [8, 26, 7, 7, 8, 8, 8, 8, 8])
    writer.text(
        "Enabled is the share of the workload with the memory port's enable high. The bus at the top is "
        "the arbiter's response data registers, one copy a port, and the repeaters from them to the "
        "partitions' rd_rsp_data pins, and in the partition the input buffers and hold cells behind "
        "those pins and the pin register pin_rsp_data. The switching of a register is that of the net "
        "that it drives.")
    with open(out, "w") as handle:
        handle.write("\n".join(writer.lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--port-inventory", required=True)
    parser.add_argument("--top-inventory", required=True)
    parser.add_argument("--port-run", default="")
    parser.add_argument("--top-run", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        port = Level("egr_port", arguments.port_signoff, arguments.port_inventory,
                     arguments.port_run or os.path.basename(arguments.port_signoff.rstrip("/")))
        top = Level("egr_top", arguments.top_signoff, arguments.top_inventory,
                    arguments.top_run or os.path.basename(arguments.top_signoff.rstrip("/")))
        write([port, top], arguments.out, port)
    except RecordError as error:
        print(f"FAIL power_record: {error}")
        return 1
    print(f"PASS power_record: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
