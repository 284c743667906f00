#!/usr/bin/env python3

import argparse
import fnmatch
import os
import sys

CORNERS = {"setup": "slow", "hold": "fast"}


def read_slacks(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ValueError(f"{path} is missing or empty")
    slacks = {}
    source = ""
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                source = line[1:].strip()
                continue
            fields = line.rsplit(" ", 1)
            if len(fields) != 2:
                raise ValueError(f"{path} line {number} is not a pin and a slack")
            name, value = fields
            if value == "INF":
                slacks[name] = None
                continue
            try:
                slacks[name] = float(value)
            except ValueError:
                raise ValueError(f"{path} line {number} has no slack: {line}") from None
    if not slacks:
        raise ValueError(f"{path} lists no endpoint")
    return slacks, source


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def worst(slacks):
    timed = [value for value in slacks.values() if value is not None]
    return min(timed) if timed else None


def ns(value):
    return "untimed" if value is None else f"{value:.3f}"


def table(rows):
    header = ("endpoint", "before ns", "after ns", "delta ps")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def compare(before, after, new_patterns, threshold_ps):
    faults = []
    moved = []
    only_before = sorted(set(before) - set(after))
    only_after = sorted(name for name in set(after) - set(before)
                        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in new_patterns))
    if only_before:
        faults.append(f"{counted(len(only_before), 'endpoint')} only before ({', '.join(only_before[:5])})")
    if only_after:
        faults.append(f"{counted(len(only_after), 'endpoint')} only after ({', '.join(only_after[:5])})")
    for label, slacks in (("before", before), ("after", after)):
        negative = sorted((value, name) for name, value in slacks.items() if value is not None and value < 0)
        if negative:
            listed = ", ".join(f"{name} {value:.3f} ns" for value, name in negative[:5])
            faults.append(f"{counted(len(negative), 'negative slack')} {label} ({listed})")
    untimed = sorted(name for name in set(before) & set(after) if (before[name] is None) != (after[name] is None))
    if untimed:
        faults.append(f"{counted(len(untimed), 'endpoint')} timed on one side only ({', '.join(untimed[:5])})")
    for name in sorted(set(before) & set(after)):
        if before[name] is None or after[name] is None:
            continue
        delta = (after[name] - before[name]) * 1000.0
        if abs(delta) > threshold_ps:
            moved.append((name, before[name], after[name], delta))
    moved.sort(key=lambda row: row[3])
    return faults, moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="folder of the release's endpoint slacks")
    parser.add_argument("--after", required=True, help="folder of the ECO's endpoint slacks")
    parser.add_argument("--levels", nargs="+", default=["egr_port", "egr_top"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sides", nargs="+", default=["setup", "hold"])
    parser.add_argument("--new", nargs="*", default=[], help="patterns of endpoints that only the ECO has")
    parser.add_argument("--threshold-ps", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failed = False
    summary = []
    sections = []
    for level in args.levels:
        for mode in args.modes:
            for side in args.sides:
                label = f"{level} {mode} {side} ({CORNERS[side]})"
                name = f"{level}.{mode}.{side}.slacks"
                try:
                    before, before_source = read_slacks(os.path.join(args.before, name))
                    after, after_source = read_slacks(os.path.join(args.after, name))
                except ValueError as error:
                    print(f"FAIL slack_compare {label}: {error}")
                    summary.append(f"FAIL {label}: {error}")
                    failed = True
                    continue
                faults, moved = compare(before, after, args.new, args.threshold_ps)
                timed = sum(1 for value in after.values() if value is not None)
                verdict = "FAIL" if faults else "PASS"
                line = (f"{verdict} slack_compare {label}: {len(after)} endpoints, {timed} timed, worst "
                        f"{ns(worst(before))} ns before and {ns(worst(after))} ns after, "
                        f"{len(moved)} moved by more than {args.threshold_ps:g} ps")
                print(line)
                for fault in faults:
                    print(f"FAIL slack_compare {label}: {fault}")
                failed = failed or bool(faults)
                summary.append(line)
                summary += [f"FAIL {label}: {fault}" for fault in faults]
                section = [label, "-" * len(label), "", f"Before: {before_source}.", "",
                           f"After: {after_source}.", ""]
                if moved:
                    rows = [(name, f"{old:.3f}", f"{new:.3f}", f"{delta:+.1f}") for name, old, new, delta in moved]
                    section += table(rows)
                else:
                    section.append(f"No endpoint moved by more than {args.threshold_ps:g} ps.")
                sections.append(section)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as report:
        report.write("\n".join(summary) + "\n\n")
        for section in sections:
            report.write("\n".join(section) + "\n\n")
    print(f"slack_compare: {'FAIL' if failed else 'PASS'}, table in {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
