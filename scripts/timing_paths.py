#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import sys
import textwrap

NUMBER = r"-?\d+(?:\.\d+)?"
STAGE = re.compile(rf"^((?:\s+{NUMBER})+)\s+([v^])\s+(\S+)\s+\(([^)]*)\)\s*$")
EXTERNAL = re.compile(rf"^\s+{NUMBER}\s+({NUMBER})\s+[v^]\s+input external delay\s*$")
ARRIVAL = re.compile(rf"^\s+({NUMBER})\s+data arrival time\s*$")
REQUIRED = re.compile(rf"^\s+({NUMBER})\s+data required time\s*$")
SLACK = re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
CORNERS = {"slow": "slow_*", "typ": "typ_*", "fast": "fast_*"}
SIDES = {"setup": ("setup.rpt", "max"), "hold": ("hold.rpt", "min")}
# stages kept in an excerpt, the largest delays first
EXCERPT_STAGES = 10
BUFFERS = re.compile(r"_(buf|dly)")


class ParseError(Exception):
    pass


def stage_of(line):
    match = STAGE.match(line)
    if not match:
        return None
    numbers = match.group(1).split()
    return {
        "line": line.rstrip(),
        "driver": len(numbers) == 5,
        "delay": float(numbers[-2]),
        "time": float(numbers[-1]),
        "edge": match.group(2),
        "pin": match.group(3),
        "type": match.group(4),
    }


def named_point(lines, index, keyword):
    match = re.match(rf"^{keyword}: (\S+)(?: \((.*)\))?\s*$", lines[index])
    if not match:
        raise ParseError(f"no {keyword.lower()} at line {index + 1}")
    description = match.group(2)
    if description is None and index + 1 < len(lines):
        continued = re.match(r"^\s+\((.*)\)\s*$", lines[index + 1])
        if continued:
            description = continued.group(1)
    return match.group(1), description or ""


def clock_named(description):
    match = re.search(r"clocked by (\S+)|clock (\S+)$", description)
    if not match:
        return "none"
    return match.group(1) or match.group(2)


def check_named(description, kind, required_lines):
    match = re.search(r"(\w+(?: \w+)?) check against", description)
    if match:
        return match.group(1)
    if any(re.search(r"\s(max|min)_delay\s*$", line) for line in required_lines):
        return "max delay" if kind == "max" else "min delay"
    return "setup" if kind == "max" else "hold"


def parse_path(lines, first_line):
    where = f"path at line {first_line}"
    text = {line.split(":")[0]: line.split(":", 1)[1].strip() for line in lines
            if re.match(r"^(Path Group|Path Type):", line)}
    if "Path Type" not in text or text["Path Type"] not in ("max", "min"):
        raise ParseError(f"{where}: no path type")
    start, start_description = named_point(lines, 0, "Startpoint")
    end_index = next((i for i, line in enumerate(lines) if line.startswith("Endpoint:")), None)
    if end_index is None:
        raise ParseError(f"{where}: no endpoint")
    end, end_description = named_point(lines, end_index, "Endpoint")
    header = next((i for i, line in enumerate(lines) if line.rstrip().endswith("Description")), None)
    if header is None or header + 1 >= len(lines) or not lines[header + 1].startswith("---"):
        raise ParseError(f"{where}: no column header")
    body = lines[header + 2:]
    arrival_index = next((i for i, line in enumerate(body) if ARRIVAL.match(line)), None)
    if arrival_index is None:
        raise ParseError(f"{where}: no data arrival time")
    required_index = next((i for i, line in enumerate(body) if i > arrival_index and REQUIRED.match(line)), None)
    slack_line = next((line for line in body if SLACK.match(line)), None)
    if required_index is None or slack_line is None:
        raise ParseError(f"{where}: no data required time or no slack")
    launch_lines = body[:arrival_index]
    required_lines = [line for line in body[arrival_index + 1:required_index + 1] if line.strip()]

    # launch point: the input delay, or the start instance's clock pin
    stages = [(i, stage_of(line)) for i, line in enumerate(launch_lines)]
    stages = [(i, stage) for i, stage in stages if stage]
    external = [i for i, line in enumerate(launch_lines) if EXTERNAL.match(line)]
    if external:
        launch = external[-1]
        launch_time = float(EXTERNAL.match(launch_lines[launch]).group(1))
    else:
        own = [k for k, (i, stage) in enumerate(stages) if stage["pin"].startswith(start + "/")]
        if not own:
            raise ParseError(f"{where}: no launch point of {start}")
        k = own[0]
        if k + 1 < len(stages) and stages[k + 1][1]["pin"].startswith(start + "/"):
            launch, launch_time = stages[k][0], stages[k][1]["time"]
        elif k > 0:
            launch, launch_time = stages[k - 1][0], stages[k - 1][1]["time"]
        else:
            raise ParseError(f"{where}: no launch clock before {start}")
    data = [stage for i, stage in stages if i > launch]
    if not data:
        raise ParseError(f"{where}: no data stages")

    capture = [line for line in required_lines if stage_of(line)]
    cells = [stage for stage in data if stage["driver"] and stage["type"] not in ("in", "out")
             and not stage["pin"].startswith(start + "/")]
    return {
        "start": start,
        "start_description": start_description,
        "end": end,
        "end_description": end_description,
        "group": text.get("Path Group", ""),
        "kind": text["Path Type"],
        "check": check_named(end_description, text["Path Type"], required_lines),
        "launch_clock": clock_named(start_description),
        "capture_clock": clock_named(end_description),
        "launch_edge": launch_lines[0].rstrip() if launch_lines else "",
        "launch_line": launch_lines[launch].rstrip(),
        "launch_time": launch_time,
        "data": data,
        "cells": cells,
        "arrival": float(ARRIVAL.match(body[arrival_index]).group(1)),
        "arrival_line": body[arrival_index].rstrip(),
        "required": float(REQUIRED.match(body[required_index]).group(1)),
        "required_lines": required_lines,
        "capture_line": capture[-1].rstrip() if capture else None,
        "slack": float(SLACK.match(slack_line).group(1)),
        "slack_line": slack_line.rstrip(),
        "column_header": lines[header].rstrip(),
        "header": [line.rstrip() for line in lines[:header] if line.strip()
                   and not line.startswith("Path Type")],
    }


def parse_report(text, where):
    """Every path of a report_checks text; a text with none is an error."""
    lines = text.split("\n")
    starts = [i for i, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        if re.search(r"^No paths found\.", text, re.M):
            return []
        raise ParseError(f"{where}: no path and no 'No paths found'")
    paths = []
    for number, first in enumerate(starts):
        last = starts[number + 1] if number + 1 < len(starts) else len(lines)
        try:
            paths.append(parse_path(lines[first:last], first + 1))
        except ParseError as error:
            raise ParseError(f"{where}: {error}")
    return paths


def buffers(cells):
    return sum(1 for cell in cells if BUFFERS.search(cell["type"]))


def excerpt(path):
    data = path["data"]
    kept = set(sorted(range(len(data)), key=lambda i: -data[i]["delay"])[:EXCERPT_STAGES])
    kept |= {0, len(data) - 1}
    lines = path["header"] + ["", path["column_header"], "-" * len(path["column_header"])]
    if path["launch_edge"] and path["launch_edge"] != path["launch_line"]:
        lines.append(path["launch_edge"])
    lines.append(path["launch_line"])
    left = []
    for i, stage in enumerate(data):
        if i in kept:
            if left:
                plural = "stage" if len(left) == 1 else "stages"
                lines.append(f"{'':>30}({len(left)} smaller {plural}, {sum(left):.4f} ns)")
                left = []
            lines.append(stage["line"])
        else:
            left.append(stage["delay"])
    lines.append(path["arrival_line"])
    lines.append("")
    required = path["required_lines"]
    lines.append(required[0].rstrip())
    if path["capture_line"]:
        lines.append(path["capture_line"])
        after = required.index(path["capture_line"]) + 1
    else:
        after = 1
    lines += [line.rstrip() for line in required[after:]]
    lines.append(path["slack_line"])
    return lines


def literal(name):
    return f"``{name}``"


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}".rstrip(), "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}".rstrip())
    return lines


def signed(value):
    return f"{value:+.4f}"


def corner_folder(timing, mode, corner):
    matches = sorted(glob.glob(os.path.join(timing, mode, CORNERS.get(corner, corner + "_*"))))
    matches = [match for match in matches if os.path.isdir(match)]
    if len(matches) != 1:
        raise ParseError(f"no single timing folder for {mode} {corner} under {timing}")
    return matches[0]


def read_text(path, what):
    if not os.path.isfile(path):
        raise ParseError(f"{what} is missing ({path})")
    if os.path.getsize(path) == 0:
        raise ParseError(f"{what} is empty ({path})")
    with open(path) as handle:
        return handle.read()


def worst(arguments):
    level = arguments.level
    signoff = arguments.signoff
    failures = []
    found = []
    try:
        report = json.loads(read_text(os.path.join(signoff, "report.json"), "sign-off report.json"))
    except (ParseError, ValueError) as error:
        print(f"FAIL worst_paths {level}: {error}")
        return 1
    figures = report.get("figures", {})
    for mode in arguments.modes:
        for corner in arguments.corners:
            for side, (name, kind) in SIDES.items():
                label = f"{level} {mode} {corner} {side}"
                try:
                    folder = corner_folder(os.path.join(signoff, "timing"), mode, corner)
                    path_file = os.path.join(folder, name)
                    paths = parse_report(read_text(path_file, f"{side} report"), path_file)
                    if not paths:
                        raise ParseError(f"{path_file} holds no path")
                    wrong = [path for path in paths if path["kind"] != kind]
                    if wrong:
                        raise ParseError(f"{path_file} holds a path of type {wrong[0]['kind']}")
                    path = min(paths, key=lambda path: path["slack"])
                    figure = f"{side}_slack_{mode}_{os.path.basename(folder)}_ns"
                    if figure not in figures:
                        raise ParseError(f"report.json has no figure {figure}")
                    if abs(figures[figure] - path["slack"]) > 6e-5:
                        raise ParseError(f"worst path in {path_file} has {path['slack']:.4f} ns, "
                                         f"report.json {figure} {figures[figure]}")
                except ParseError as error:
                    failures.append(f"FAIL worst_paths {label}: {error}")
                    continue
                path.update(mode=mode, corner=corner, side=side, folder=folder, file=path_file)
                found.append(path)
                print(f"{label}: {signed(path['slack'])} ns, {path['start']} to {path['end']} "
                      f"({path['check']}, {len(path['cells'])} cells)")
    for failure in failures:
        print(failure)
    if failures:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        print(f"FAIL worst_paths {level}: {len(failures)} of "
              f"{len(arguments.modes) * len(arguments.corners) * len(SIDES)} reports unread, nothing written")
        return 1

    run = arguments.run
    of_run = f" (ns, run {run})" if run else " (ns)"
    gds = report.get("inputs", {}).get(f"build/{level}/final.gds", "")
    layout = f", layout checksum {gds[:12]}" if gds else ""
    lines = textwrap.wrap(
        f"Worst setup and hold path of ``{level}`` at each mode and corner, excerpted by "
        f"``make worst-paths`` (scripts/timing_paths.py) from the timing reports of sign-off"
        f"{' run ' + run if run else ''} (``{signoff}``, verdict {report.get('verdict', 'none')}{layout}). Each worst slack "
        f"equals sign-off's own figure in its report.json, and nothing is timed again.", 78) + [""]
    rows = []
    for path in found:
        rows.append([path["mode"], path["corner"], path["check"], signed(path["slack"]),
                     literal(path["start"]), literal(path["end"]), path["launch_clock"],
                     path["capture_clock"], f"{len(path['cells'])} ({len(path['cells']) - buffers(path['cells'])})"])
    lines += list_table(f"Worst paths of {level}{of_run}",
                        ["Mode", "Corner", "Check", "Slack", "Startpoint", "Endpoint", "Launch",
                         "Capture", "Cells (logic)"], rows, [8, 8, 9, 9, 26, 26, 9, 9, 9])
    lines += [
        "",
        "Cells count the data path from the startpoint's output to the endpoint,",
        "buffers and delay cells included, and logic the cells that are neither.",
        "Each excerpt keeps the launch, the",
        f"{EXCERPT_STAGES} stages of largest delay with the first and the last, and the",
        "required time, as sign-off printed them.",
    ]
    for path in found:
        check = "" if path["check"] == path["side"] else f" ({path['check']})"
        lines += ["", f".. rubric:: {level} {path['mode']} {path['corner']} {path['side']}{check}, "
                  f"{signed(path['slack'])} ns", "", ".. code-block:: text", ""]
        lines += [f"   {line}".rstrip() for line in excerpt(path)]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"worst_paths {level}: {len(found)} paths, written to {arguments.out}")
    return 0


def read_budgets(path):
    """Input and output delays of each port, and the clock arrivals that they include."""
    text = read_text(path, "constraints")
    arrivals = {}
    for match in re.finditer(rf"^#\s+(\S+) rise, early ({NUMBER}) ns, late ({NUMBER}) ns", text, re.M):
        arrivals[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    delays = {}
    pattern = re.compile(rf"^set_(input|output)_delay ({NUMBER}) -clock \[get_clocks \{{(\S+)\}}\]"
                         rf"((?: -\w+)*) \[get_ports \{{(\S+)\}}\]\s*$")
    for line in text.split("\n"):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = pattern.match(line)
        if not match:
            raise ParseError(f"{path}: unread line '{line}'")
        direction, value, clock, flags, port = match.groups()
        sides = [side for side in ("max", "min") if f"-{side}" in flags.split()] or ["max", "min"]
        early, late = arrivals.get(clock, (0.0, 0.0))
        for side in sides:
            arrival = late if side == "max" else early
            budget = float(value) - arrival if direction == "input" else float(value) + arrival
            delays.setdefault(port, {})[side] = (clock, round(budget, 4))
    return delays


def bus_names(ports):
    buses = {}
    order = []
    for port in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        base, index = (match.group(1), int(match.group(2))) if match else (port, None)
        if base not in buses:
            buses[base] = []
            order.append(base)
        buses[base].append(index)
    names = []
    for base in order:
        indices = buses[base]
        if indices == [None]:
            names.append(f"``{base}``")
            continue
        indices = sorted(index for index in indices if index is not None)
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        names += [f"``{base}[{high}:{low}]``" if high != low else f"``{base}[{low}]``"
                  for low, high in runs]
    return ", ".join(names)


def read_interface_report(path):
    """The interfaces of one interface_paths.tcl report, each with its worst paths."""
    text = read_text(path, "interface report")
    if not text.rstrip().endswith("\nend"):
        raise ParseError(f"{path} is cut short (no 'end' line)")
    lines = text.split("\n")
    header = {}
    interfaces = []
    current = None
    side = None
    block = []

    def close():
        if current is not None and side is not None:
            current["paths"][side] = parse_report("\n".join(block), f"{path}, {current['name']} {side}")

    for line in lines:
        if line.startswith(("constraints ", "ungrouped")) and current is None:
            key, _, value = line.partition(" ")
            header[key] = [name.strip("{}") for name in re.findall(r"\{[^}]*\}|\S+", value)]
        elif line.startswith("interface {"):
            close()
            match = re.match(r"^interface \{([^}]*)\} (input|output) (.*)$", line)
            if not match:
                raise ParseError(f"{path}: unread line '{line}'")
            ports = [port.strip("{}") for port in re.findall(r"\{[^}]*\}|\S+", match.group(3))]
            current = {"name": match.group(1), "direction": match.group(2), "ports": ports, "paths": {},
                       "depth": {}}
            interfaces.append(current)
            side = None
        elif line.startswith("side "):
            close()
            side = line.split()[1]
            block = []
        elif line.startswith("depth ") and current is not None:
            close()
            side = None
            fields = [field.strip("{}") for field in re.findall(r"\{[^}]*\}|\S+", line)]
            if len(fields) == 3 and fields[2] == "none":
                current["depth"][fields[1]] = None
            elif len(fields) == 6 and fields[2].isdigit() and fields[3].isdigit():
                current["depth"][fields[1]] = (int(fields[2]), int(fields[3]), fields[4], fields[5])
            else:
                raise ParseError(f"{path}: unread line '{line}'")
        elif line == "end":
            close()
            side = None
        elif side is not None:
            block.append(line)
    if "constraints" not in header or not interfaces:
        raise ParseError(f"{path}: no constraints line or no interface")
    return header, interfaces


def budget_text(interface, delays):
    values = {}
    for port in interface["ports"]:
        for side, (clock, value) in delays.get(port, {}).items():
            values.setdefault(side, set()).add(value)
    if "max" not in values:
        return None
    word = "input" if interface["direction"] == "input" else "output"
    most = " or ".join(f"{value:.3f}" for value in sorted(values["max"]))
    least = " or ".join(f"{value:.3f}" for value in sorted(values.get("min", [])))
    return f"{word} {most}, least {least}" if least else f"{word} {most}"


def depth_text(interface, partitions):
    depth = interface["depth"]
    missing = [port for port in interface["ports"] if port not in depth]
    if missing:
        raise ParseError(f"'{interface['name']}' has no depth for {missing[0]}")
    timed = {port: figures for port, figures in depth.items() if figures}
    untimed = [port for port in interface["ports"] if not depth[port]]
    if not timed:
        return "no timed path"
    through = {port: figures for port, figures in timed.items() if figures[0] > 0}
    if through:
        port, (logic, cells, end, register) = max(through.items(), key=lambda item: item[1][0])
        text = (f"not registered at the pins: logic on {len(through)} of {len(timed)} pins, "
                f"deepest {logic} logic cells of {cells} (``{port}``)")
    else:
        most = max(figures[1] for figures in timed.values())
        buffers = f"at most {most} buffer{'' if most == 1 else 's'}"
        kinds = {figures[3] in partitions for figures in timed.values()}
        side = "to" if interface["direction"] == "input" else "from"
        if kinds == {True}:
            text = f"buffers only, {side} the partition pins ({buffers})"
        elif kinds == {True, False}:
            text = f"buffers only, {side} registers and partition pins ({buffers})"
        else:
            text = f"registered at the pins ({buffers})"
    if untimed:
        text += f", and {bus_names(untimed)} without a timed path"
    return text


def point(stage, name, partitions):
    if stage["type"] in partitions:
        return f"{literal(stage['pin'])} (partition pin)"
    return literal(name)


def interface_figures(path):
    """Delay and time available from the input delay, or from the launching clock pin."""
    origin = path["launch_time"]
    delay = path["arrival"] - origin
    available = path["required"] - origin
    bound = next((float(line.split()[0]) for line in path["required_lines"]
                  if re.search(r"\smax_delay\s*$", line)), None)
    return delay, available, bound


def interfaces(arguments):
    level = arguments.level
    failures = []
    tables = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            label = f"{level} {mode} {corner}"
            report = os.path.join(arguments.reports, f"{level}.{mode}.{corner}.rpt")
            try:
                header, found = read_interface_report(report)
                delays = read_budgets(header["constraints"][0])
            except ParseError as error:
                failures.append(f"FAIL interface_paths {label}: {error}")
                continue
            constrained = [port for port in header.get("ungrouped", []) if port in delays]
            if constrained:
                failures.append(f"FAIL interface_paths {label}: {len(constrained)} constrained ports "
                                f"in no interface, first {constrained[0]}")
            for interface in found:
                name = interface["name"]
                worst = {side: min(paths, key=lambda path: path["slack"]) if paths else None
                         for side, paths in interface["paths"].items()}
                interface["worst"] = worst
                interface["budget"] = budget_text(interface, delays)
                timed = [port for port in interface["ports"] if port in delays]
                if not timed and not any(worst.values()):
                    interface["untimed"] = True
                    continue
                if worst.get("max") is None:
                    failures.append(f"FAIL interface_paths {label}: '{name}' has an input or output "
                                    f"delay but no setup path")
                    continue
                bounded = worst["max"]["check"] == "max delay"
                if worst.get("min") is None and not bounded:
                    failures.append(f"FAIL interface_paths {label}: '{name}' has no hold path")
                    continue
                try:
                    interface["statement"] = depth_text(interface, arguments.partitions)
                except ParseError as error:
                    failures.append(f"FAIL interface_paths {label}: {error}")
                    continue
                hold = worst.get("min")
                print(f"{label} {name}: setup {signed(worst['max']['slack'])} ns"
                      f"{', hold ' + signed(hold['slack']) + ' ns' if hold else ', no hold check'}, "
                      f"{len(worst['max']['cells'])} cells from {worst['max']['start']} to {worst['max']['end']}")
            tables[(mode, corner)] = found
            names = [interface["name"] for interface in found]
            reference = tables.get((mode, arguments.corners[0]))
            if reference and names != [interface["name"] for interface in reference]:
                failures.append(f"FAIL interface_paths {label}: interfaces differ from {arguments.corners[0]}'s")
    for failure in failures:
        print(failure)
    if failures:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        print(f"FAIL interface_paths {level}: {len(failures)} problems, nothing written")
        return 1

    run = arguments.run
    of_run = f", run {run}" if run else ""
    lines = textwrap.wrap(
        f"Interfaces of ``{level}`` on the hand-off views{' of run ' + run if run else ''} "
        f"(``{arguments.handoff}``), "
        f"each level's netlist, parasitics and numeric constraints timed in ``sta`` by ``make "
        f"interface-paths`` (scripts/interface_paths.tcl and scripts/timing_paths.py).", 78)
    lines += [""] + textwrap.wrap(
        "A budget is the input or output delay, greatest and least, counted from the clock's mean "
        "arrival at the level's registers, as the constraints give it before that arrival is added. "
        "A bound is a set_max_delay from or to the pin. Cells count the data path from the pin to "
        "the first register, or from the last register to the pin, buffers and delay cells included; "
        "logic is the cells that are neither. The statement of each interface covers every pin, "
        "over its worst path to each register. Delay runs from the pin's input delay to the "
        "register's data pin, or from the register's clock pin to the output pin, and the time "
        "available from the same point to the required time.", 78)
    first = arguments.corners[0]
    for mode in arguments.modes:
        reference = tables[(mode, first)]
        header = ["Interface", "Pins", "Budget (ns)", f"Between pins and registers ({first})"]
        header += [f"Setup {corner}" for corner in arguments.corners]
        header += [f"Hold {corner}" for corner in arguments.corners]
        rows = []
        for index, interface in enumerate(reference):
            if interface.get("untimed"):
                continue
            setup = interface["worst"]["max"]
            bound = interface_figures(setup)[2]
            budget = interface["budget"] if setup["check"] != "max delay" else f"bound {bound:.3f}"
            row = [interface["name"], bus_names(interface["ports"]), budget, interface["statement"]]
            for side in ("max", "min"):
                for corner in arguments.corners:
                    path = tables[(mode, corner)][index]["worst"].get(side)
                    row.append(signed(path["slack"]) if path else "no check")
            rows.append(row)
        lines += [""] + list_table(f"Interfaces of {level} in {mode} (ns{of_run})", header, rows)

        rows = []
        for interface in reference:
            if interface.get("untimed"):
                continue
            setup = interface["worst"]["max"]
            delay, available, bound = interface_figures(setup)
            rows.append([interface["name"], point(setup["data"][0], setup["start"], arguments.partitions),
                         point(setup["data"][-1], setup["data"][-1]["pin"], arguments.partitions),
                         f"{len(setup['cells'])} ({len(setup['cells']) - buffers(setup['cells'])})",
                         f"{delay:.3f}", f"{available:.3f}", signed(setup["slack"])])
        lines += [""] + list_table(
            f"Worst setup path of each interface of {level} in {mode} at {first} (ns{of_run})",
            ["Interface", "From", "To", "Cells (logic)", "Delay", "Available", "Slack"], rows)
    untimed = [f"{interface['name']} in {mode}" for mode in arguments.modes
               for interface in tables[(mode, first)] if interface.get("untimed")]
    if untimed:
        lines += [""] + textwrap.wrap(
            f"Left out, with neither an input or output delay nor a timed path: {', '.join(untimed)}.", 78)
    lines += [""] + textwrap.wrap(
        "A path that ends at a partition pin ends on the partition's Liberty view. What lies "
        "behind that pin is in the partition's own table.", 78) if level != arguments.partitions[0] else []
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"interface_paths {level}: {len(arguments.modes) * len(arguments.corners)} reports, written to {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="paths from the timing reports of sign-off and of the views")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("worst", help="worst setup and hold path of each mode and corner")
    command.add_argument("--level", required=True)
    command.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    command.add_argument("--modes", nargs="+", default=["func", "shift"])
    command.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    command.add_argument("--run", default="", help="run name written into the fragment")
    command.add_argument("--out", required=True)
    command = commands.add_parser("interfaces", help="table of the interfaces from interface_paths.tcl reports")
    command.add_argument("--level", required=True)
    command.add_argument("--reports", required=True, help="folder of LEVEL.MODE.CORNER.rpt")
    command.add_argument("--handoff", required=True)
    command.add_argument("--modes", nargs="+", default=["func"])
    command.add_argument("--corners", nargs="+", default=["slow", "fast"])
    command.add_argument("--partitions", nargs="+", default=["egr_port"])
    command.add_argument("--run", default="")
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return worst(arguments) if arguments.command == "worst" else interfaces(arguments)


if __name__ == "__main__":
    sys.exit(main())
