#!/usr/bin/env python3

import argparse
import collections
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb
import psutil

TOP = "egr_top"
MEMORIES = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
# Pad.a1 sizes Passiv down and up by 75 um, the farthest reach in the deck
REACH_UM = 150.0
# Every rule on the layers that the memories draw reaches at most 5 um,
# except LU.a (20 um), LU.c to LU.d1 (6.09 um), Slt.c (30 um) and the rules
# that measure Activ from a pad or from LBE. Where a memory's band cuts them
# short, the latch-up rules can only find more.
MEMORY_REACH_UM = 5.0
# rules that read no layer that the memories draw, judged over them too
ABOVE_MEMORIES = {"M5.c", "M5.d", "M5Fil.a1", "M5Fil.b", "M5Fil.d", "V4.b1", "TM1Fil.a", "TM1Fil.b", "TM1Fil.d",
                  "TM2Fil.a", "TM2Fil.b", "TM2Fil.d", "Slt.a.M5", "Slt.b.M5", "Slt.c.M5", "Slt.e.M5", "Slt.f.M5",
                  "Slt.g.M5", "Slt.h2.M5", "Slt.a.TM1", "Slt.b.TM1", "Slt.c.TM1", "Slt.e.TM1", "Slt.f.TM1",
                  "Slt.g.TM1", "Slt.h3", "Slt.a.TM2", "Slt.b.TM2", "Slt.c.TM2", "Slt.e.TM2", "Slt.f.TM2", "Slt.h4",
                  "MIM.a", "MIM.b", "MIM.e", "MIM.f", "MIM.g", "MIM.h"}
# The seal ring is found as EdgeSeal with holes, a ring around the die that
# no window holds, so these rules are not judged here.
NOT_JUDGED = {re.compile(r"^Seal\."): "the seal ring is recognized as a closed ring of EdgeSeal around the die, "
                                       "which no window holds"}
# Device texts make the deck select a whole well or ring, however far it
# reaches, so a stream that holds any of them cannot be judged in windows.
DEVICE_TEXTS = ["SVaricap", "MVaricap", "npn*", "pnpMPA", "rfpmos*", "rfnmos*", "rfcmim", "scr1",
                "nmoscl_2", "nmoscl_4", "schottky_nw1", "sub!", "well"]
TEXT_LAYER = (63, 0)
DONE_LINE = re.compile(r"^Number of DRC errors for maximum rule set: (\d+)\s*$", re.M)
RULE_OUTPUT = re.compile(r"""\.output\(\s*"([^"]+)\"""")
TIME_FIELDS = {"Maximum resident set size (kbytes)": "peak_kb", "Elapsed (wall clock) time (h:mm:ss or m:ss)": "wall",
               "Exit status": "exit_status"}
POLL_SECONDS = 2.0


class CheckError(Exception):
    pass


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_rules(deck):
    with open(deck) as deck_file:
        names = RULE_OUTPUT.findall(deck_file.read())
    if not names:
        raise CheckError(f"no rule outputs found in {deck}")
    return sorted(set(names))


def not_judged_reason(rule):
    for pattern, reason in NOT_JUDGED.items():
        if pattern.match(rule):
            return reason
    return None


def seconds_of(wall):
    parts = [float(part) for part in wall.split(":")]
    total = 0.0
    for part in parts:
        total = total * 60 + part
    return total


# windows
def plan_windows(die, columns, rows, halo):
    windows = []
    for row in range(rows):
        bottom = die.bottom + round(row * die.height() / rows)
        top = die.bottom + round((row + 1) * die.height() / rows)
        for column in range(columns):
            left = die.left + round(column * die.width() / columns)
            right = die.left + round((column + 1) * die.width() / columns)
            core = db.Box(left, bottom, right, top)
            extended = core.enlarged(halo, halo) & die
            windows.append({"name": f"r{row}c{column}", "row": row, "column": column,
                            "core": [core.left, core.bottom, core.right, core.top],
                            "extended": [extended.left, extended.bottom, extended.right, extended.top]})
    return windows


# A memory keeps its contents in a band along its outline, so that the rules
# see its edge as drawn, and loses the rest.
def hollow(layout, memory, band):
    outline = memory.bbox()
    inner = outline.enlarged(-band, -band)
    strips = []
    if band > 0 and inner.width() > 0 and inner.height() > 0:
        strips = [db.Box(outline.left, outline.bottom, outline.right, inner.bottom),
                  db.Box(outline.left, inner.top, outline.right, outline.top),
                  db.Box(outline.left, inner.bottom, inner.left, inner.top),
                  db.Box(inner.right, inner.bottom, outline.right, inner.top)]
    elif band > 0:
        strips = [outline]
    clips = [layout.clip(memory.cell_index(), strip) for strip in strips]
    memory.clear()
    for clip in clips:
        memory.insert(db.CellInstArray(clip, db.Trans()))


def prepare(args, out, deck):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise CheckError(f"{args.gds} has no cell {args.top}")

    # memories as black boxes
    die = top.bbox()
    band = round(args.memory_band / layout.dbu)
    outlines = []
    for name in args.black_box:
        memory = layout.cell(name)
        if memory is None:
            raise CheckError(f"{args.gds} has no memory cell {name}")
        placements = top.begin_instances_rec()
        placements.targets = [memory.cell_index()]
        while not placements.at_end():
            outline = memory.bbox().transformed(placements.trans() * placements.inst_trans())
            outlines.append([outline.left, outline.bottom, outline.right, outline.top])
            placements.next()
        hollow(layout, memory, band)

    # device texts
    text_layer = layout.find_layer(*TEXT_LAYER)
    if text_layer is not None:
        texts = db.Texts(top.begin_shapes_rec(text_layer))
        for pattern in DEVICE_TEXTS:
            found = texts.with_match(pattern, False)
            if not found.is_empty():
                first = next(iter(found.each()))
                raise CheckError(f"the stream holds the device text '{first.string}' (pattern {pattern}) at "
                                 f"{first.x * layout.dbu:.2f}, {first.y * layout.dbu:.2f} um, "
                                 "which the deck follows beyond any window")

    halo = round(args.halo / layout.dbu)
    windows = plan_windows(die, args.columns, args.rows, halo)
    plan = {"gds": os.path.abspath(args.gds), "gds_sha256": sha256(args.gds), "top": args.top,
            "dbu": layout.dbu, "die": [die.left, die.bottom, die.right, die.top], "columns": args.columns,
            "rows": args.rows, "halo_um": args.halo, "reach_um": REACH_UM, "black_box": args.black_box,
            "deck": deck, "deck_sha256": sha256(deck), "memory_band_um": args.memory_band,
            "memories": outlines, "windows": windows}

    layout.rename_cell(top.cell_index(), f"{args.top}_whole")
    selected = [window for window in windows if not args.windows or window["name"] in args.windows]
    unknown = sorted(set(args.windows or []) - {window["name"] for window in selected})
    if unknown:
        raise CheckError(f"no window {unknown[0]} in a grid of {args.columns} x {args.rows}")
    plan["selected"] = [window["name"] for window in selected]
    with open(os.path.join(out, "windows.json"), "w") as plan_file:
        json.dump(plan, plan_file, indent=1)
    return plan, selected, layout, top


# window streams
def write_window(layout, top, window, folder, name):
    os.makedirs(folder, exist_ok=True)
    clip = layout.clip(top.cell_index(), db.Box(*window["extended"]))
    layout.rename_cell(clip, name)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(clip)
    layout.write(os.path.join(folder, "window.gds"), options)
    layout.prune_cell(clip, -1)


# deck runs
def deck_command(folder, deck, top):
    return ["/usr/bin/time", "-v", "-o", os.path.join(folder, "time.txt"),
            "klayout", "-b", "-r", deck,
            "-rd", f"input={os.path.join(folder, 'window.gds')}",
            "-rd", f"report={os.path.join(folder, 'extra.lyrdb')}",
            "-rd", f"top_cell={top}", "-rd", f"topcell={top}", "-rd", "thr=1", "-rd", "threads=1",
            "-rd", "run_mode=flat", "-rd", "log=/dev/null", "-rd", "no_recommended=false"]


def tree_rss(process):
    try:
        members = [process] + process.children(recursive=True)
        return sum(member.memory_info().rss for member in members)
    except psutil.Error:
        return 0


def stop(job):
    try:
        os.killpg(job["popen"].pid, signal.SIGKILL)
    except ProcessLookupError:
        pass
    job["popen"].wait()


def run_windows(args, out, deck, selected, layout, top):
    waiting = list(selected)
    running = []
    outcome = {}
    limit_bytes = args.memory_limit * (1 << 30)
    while waiting or running:

        # launch
        while waiting and len(running) < args.jobs:
            window = waiting.pop(0)
            folder = os.path.join(out, window["name"])
            write_window(layout, top, window, folder, args.top)
            command = deck_command(folder, deck, args.top)
            with open(os.path.join(folder, "extra.log.cmd"), "w") as command_file:
                command_file.write(f"cd {folder} && " + " ".join(command[4:]) + "\n")
            log = open(os.path.join(folder, "extra.log"), "w")
            popen = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                     start_new_session=True)
            running.append({"window": window, "popen": popen, "log": log, "start": time.time(),
                            "process": psutil.Process(popen.pid), "peak": 0})
            print(f"extra_windows {window['name']}: started", flush=True)
        time.sleep(POLL_SECONDS)

        # time and memory
        for job in list(running):
            name = job["window"]["name"]
            elapsed = time.time() - job["start"]
            job["peak"] = max(job["peak"], tree_rss(job["process"]))
            state = None
            if job["popen"].poll() is not None:
                state = {"returncode": job["popen"].returncode}
            elif elapsed > args.limit:
                stop(job)
                state = {"stopped": f"timed out after {args.limit:.0f} s"}
            elif job["peak"] > limit_bytes:
                stop(job)
                state = {"stopped": f"stopped at {job['peak'] / (1 << 30):.2f} GB, over the limit of "
                                    f"{args.memory_limit:g} GB"}
            if state is None:
                continue
            job["log"].close()
            state["seconds"] = round(elapsed, 1)
            state["watched_peak_mb"] = round(job["peak"] / (1 << 20))
            outcome[name] = state
            running.remove(job)
            print(f"extra_windows {name}: ended after {elapsed:.0f} s", flush=True)
    with open(os.path.join(out, "runs.json"), "w") as runs_file:
        json.dump(outcome, runs_file, indent=1)
    return outcome


# reports
def value_box(value):
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def read_time(folder):
    path = os.path.join(folder, "time.txt")
    figures = {}
    if not os.path.exists(path):
        return figures
    with open(path) as time_file:
        for line in time_file:
            label, _, value = line.strip().rpartition(": ")
            if label in TIME_FIELDS:
                figures[TIME_FIELDS[label]] = value
    return figures


def judge_window(out, plan, window, state, rules):
    folder = os.path.join(out, window["name"])
    dbu = plan["dbu"]
    core = [coordinate * dbu for coordinate in window["core"]]
    die = [coordinate * dbu for coordinate in plan["die"]]
    halo = plan["halo_um"]
    memories = [[coordinate * dbu for coordinate in outline] for outline in plan["memories"]]
    result = {"name": window["name"], "core": core, "problems": [], "kept": [], "dropped": 0,
              "inside_memories": 0, "not_judged": {}}
    figures = read_time(folder)
    result["seconds"] = state.get("seconds") if state else None
    if "wall" in figures:
        result["seconds"] = round(seconds_of(figures["wall"]), 1)
    result["peak_mb"] = round(int(figures["peak_kb"]) / 1024) if "peak_kb" in figures else None

    # run
    if state is not None:
        if "stopped" in state:
            result["problems"].append(state["stopped"])
        elif state["returncode"] != 0:
            result["problems"].append(f"klayout exited with {state['returncode']}")
        if result["peak_mb"] is None and "stopped" not in state:
            result["problems"].append("no time and memory figures from /usr/bin/time")
    log_path = os.path.join(folder, "extra.log")
    printed = None
    if os.path.exists(log_path):
        with open(log_path, errors="replace") as log_file:
            done = DONE_LINE.findall(log_file.read())
        if done:
            printed = int(done[-1])
    if printed is None:
        result["problems"].append("the deck did not print its count of markers")

    # report
    report_path = os.path.join(folder, "extra.lyrdb")
    if not os.path.exists(report_path):
        result["problems"].append("no report")
        return result
    try:
        report = rdb.ReportDatabase("")
        report.load(report_path)
    except Exception as error:
        result["problems"].append(f"report can't be read ({str(error).splitlines()[0][:120]})")
        return result

    categories = {category.rdb_id(): category.name() for category in report.each_category()}
    missing = [rule for rule in rules if rule not in categories.values()]
    if missing:
        result["problems"].append(f"{len(missing)} rules missing from the report, first {missing[0]}")
    top_cells = {cell.rdb_id() for cell in report.each_cell() if cell.name() == plan["top"]}
    # markers
    items = 0
    for item in report.each_item():
        items += 1
        rule = categories.get(item.category_id(), "?")
        if item.cell_id() not in top_cells:
            result["problems"].append(f"a {rule} marker lies in a cell other than {plan['top']}")
            continue
        boxes = [value_box(value) for value in item.each_value()]
        if not boxes or any(box is None for box in boxes):
            result["problems"].append(f"a {rule} marker has a value that is not a shape")
            continue
        box = boxes[0]
        for other in boxes[1:]:
            box = box + other
        centre = box.center()

        # a core holds its left and bottom edges, and the die's far edges
        inside_x = core[0] <= centre.x < core[2] or (centre.x == core[2] == die[2])
        inside_y = core[1] <= centre.y < core[3] or (centre.y == core[3] == die[3])
        overlaps = box.left < core[2] and box.right > core[0] and box.bottom < core[3] and box.top > core[1]
        large = box.width() > halo / 2 or box.height() > halo / 2
        if not (inside_x and inside_y) and not (overlaps and large):
            result["dropped"] += 1
            continue
        if rule not in ABOVE_MEMORIES and any(outline[0] < centre.x < outline[2] and outline[1] < centre.y < outline[3]
                                                for outline in memories):
            result["inside_memories"] += 1
            continue
        reason = not_judged_reason(rule)
        if reason:
            result["not_judged"][rule] = result["not_judged"].get(rule, 0) + 1
            continue
        result["kept"].append({"rule": rule, "x": round(centre.x, 3), "y": round(centre.y, 3),
                               "box": [round(box.left, 3), round(box.bottom, 3), round(box.right, 3),
                                       round(box.top, 3)],
                               "large": not (inside_x and inside_y)})
    if printed is not None and printed != items:
        result["problems"].append(f"the deck printed {printed} markers and the report holds {items}")
    result["markers"] = items
    return result


def write_tables(out, plan, results, rules, summary):
    with open(os.path.join(out, "windows.rst"), "w") as table:
        table.write(".. generated by scripts/extra_rules_windows.py\n\n")
        table.write(".. list-table::\n   :header-rows: 1\n\n")
        table.write("   * - window\n     - core (um)\n     - time (s)\n     - peak (MB)\n"
                    "     - markers in the window\n     - kept\n     - status\n")
        for result in results:
            core = ", ".join(f"{value:.2f}" for value in result["core"])
            status = "; ".join(result["problems"]) or "ran"
            table.write(f"   * - {result['name']}\n     - {core}\n     - {result['seconds']}\n"
                        f"     - {result['peak_mb']}\n     - {result.get('markers', '')}\n"
                        f"     - {len(result['kept'])}\n     - {status}\n")
    groups = collections.Counter()
    for result in results:
        for marker in result["kept"]:
            groups[(marker["rule"], result["name"], marker["x"], marker["y"])] += 1
    with open(os.path.join(out, "markers.rst"), "w") as table:
        table.write(".. generated by scripts/extra_rules_windows.py\n\n")
        if not groups:
            table.write("No marker was kept.\n")
        else:
            table.write(".. list-table::\n   :header-rows: 1\n\n")
            table.write("   * - rule\n     - window\n     - location (um)\n     - count\n")
            for (rule, name, x, y), count in sorted(groups.items()):
                table.write(f"   * - {rule}\n     - {name}\n     - {x:.3f}, {y:.3f}\n     - {count}\n")
    with open(os.path.join(out, "summary.json"), "w") as summary_file:
        json.dump({"summary": summary, "windows": results}, summary_file, indent=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", help="the top's stream")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--out", required=True)
    parser.add_argument("--columns", type=int, default=13)
    parser.add_argument("--rows", type=int, default=2)
    parser.add_argument("--halo", type=float, default=160.0, help="um")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--limit", type=float, default=1800.0, help="seconds for one window")
    parser.add_argument("--memory-limit", type=float, default=3.5, help="GB for one window")
    parser.add_argument("--black-box", nargs="*", default=MEMORIES)
    parser.add_argument("--memory-band", type=float, default=5.0, help="um of each memory kept along its outline")
    parser.add_argument("--windows", nargs="*", help="run only these windows, which gives no verdict")
    parser.add_argument("--collect", action="store_true", help="judge the reports of an earlier run again")
    args = parser.parse_args()

    start = time.time()
    args.out = os.path.abspath(args.out)
    problems = []
    try:
        # setup
        if args.halo <= REACH_UM:
            raise CheckError(f"a halo of {args.halo:g} um does not cover the deck's reach of {REACH_UM:g} um")
        if args.memory_band < MEMORY_REACH_UM:
            raise CheckError(f"a memory band of {args.memory_band:g} um is narrower than the reach of "
                             f"{MEMORY_REACH_UM:g} um on the memories' layers")
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise CheckError("PDK_ROOT is not set")
        deck = os.path.join(pdk, DECK)
        for tool in ("klayout", "/usr/bin/time"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        if not os.path.exists(deck):
            raise CheckError(f"the kit's deck {deck} is missing")
        rules = expected_rules(deck)

        # an earlier run, or a new one
        if args.collect:
            plan_path = os.path.join(args.out, "windows.json")
            if not os.path.exists(plan_path):
                raise CheckError(f"no earlier run in {args.out}")
            with open(plan_path) as plan_file:
                plan = json.load(plan_file)
            chosen = args.windows or plan["selected"]
            selected = [window for window in plan["windows"] if window["name"] in chosen]
            states = {}
            runs_path = os.path.join(args.out, "runs.json")
            if os.path.exists(runs_path):
                with open(runs_path) as runs_file:
                    states = json.load(runs_file)
        else:
            if not args.gds or not os.path.exists(args.gds):
                raise CheckError(f"no stream {args.gds}")
            if os.path.isdir(args.out):
                shutil.rmtree(args.out)
            os.makedirs(args.out)
            plan, selected, layout, top = prepare(args, args.out, deck)
            print(f"extra_windows: {len(plan['windows'])} windows of {args.columns} x {args.rows}, halo "
                  f"{args.halo:g} um, {len(selected)} to run, {args.jobs} at a time", flush=True)
            states = run_windows(args, args.out, deck, selected, layout, top)
        unknown = sorted(set(args.windows or []) - {window["name"] for window in selected})
        if unknown:
            raise CheckError(f"no window {unknown[0]} in a grid of {plan['columns']} x {plan['rows']}")
    except CheckError as error:
        print(f"FAIL extra_windows: {error}")
        print("extra_windows: FAIL")
        return 1

    # judgement
    results = [judge_window(args.out, plan, window, states.get(window["name"]), rules) for window in selected]
    by_rule = collections.Counter()
    for result in results:
        for problem in result["problems"]:
            problems.append(f"FAIL extra_windows {result['name']}: {problem}")
        for marker in result["kept"]:
            by_rule[marker["rule"]] += 1
    for rule, count in sorted(by_rule.items()):
        places = [f"{result['name']} at {marker['x']:.2f}, {marker['y']:.2f}"
                  for result in results for marker in result["kept"] if marker["rule"] == rule]
        problems.append(f"FAIL extra_windows rule {rule}: {counted(count, 'marker')}, first in {places[0]}")
    not_judged = sorted({rule for rule in rules if not_judged_reason(rule)})
    markers = sum(by_rule.values())
    seconds = [result["seconds"] for result in results if result["seconds"] is not None]
    peaks = [result["peak_mb"] for result in results if result["peak_mb"] is not None]
    summary = {"windows": len(plan["windows"]), "run": len(selected), "rules": len(rules),
               "not_judged": not_judged, "markers": markers, "by_rule": dict(by_rule),
               "dropped_outside_core": sum(result["dropped"] for result in results),
               "dropped_inside_memories": sum(result["inside_memories"] for result in results),
               "longest_window_s": max(seconds) if seconds else None,
               "peak_mb": max(peaks) if peaks else None, "wall_s": round(time.time() - start, 1)}
    write_tables(args.out, plan, results, rules, summary)

    for line in problems:
        print(line)
    print(f"extra_windows: {len(rules)} rules, {len(rules) - len(not_judged)} judged, not judged: "
          f"{', '.join(not_judged)}")
    print(f"extra_windows: {len(selected)} of {len(plan['windows'])} windows, longest {summary['longest_window_s']} s, "
          f"peak {summary['peak_mb']} MB, markers dropped: {summary['dropped_outside_core']} outside their window's "
          f"core, {summary['dropped_inside_memories']} inside a memory, tables in {args.out}")
    by_text = ", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items()))
    if problems:
        print(f"extra_windows: FAIL, {counted(markers, 'marker')}" + (f" ({by_text})" if by_text else ""))
        return 1
    if len(selected) < len(plan["windows"]):
        print(f"extra_windows: PARTIAL, {len(selected)} of {len(plan['windows'])} windows run, no verdict")
        return 3
    print(f"extra_windows: PASS, {len(selected)} windows, no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
