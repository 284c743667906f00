#!/usr/bin/env python3

import argparse
import collections
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"FAIL stream_compare: cannot read {path} ({error})")
    return layout


def layer_key(layout, index):
    info = layout.get_info(index)
    return f"{info.layer}/{info.datatype}"


def hierarchy(cell):
    return [cell] + [cell.layout().cell(index) for index in cell.called_cells()]


# shapes of a cell tree on each layer, each cell counted once: all and distinct
def layer_counts(cell):
    layout = cell.layout()
    counts = collections.defaultdict(lambda: [0, 0])
    for member in hierarchy(cell):
        for index in layout.layer_indexes():
            shapes = member.shapes(index)
            if shapes.is_empty():
                continue
            seen = {str(shape) for shape in shapes.each()}
            counts[layer_key(layout, index)][0] += shapes.size()
            counts[layer_key(layout, index)][1] += len(seen)
    return counts


# a layer that only one stream has must hold nothing under the cell there;
# such empty layers are dropped from the copy that is compared
def drop_empty_layers(layout, cell, other_keys, faults, label):
    for index in list(layout.layer_indexes()):
        key = layer_key(layout, index)
        if key in other_keys:
            continue
        if cell.begin_shapes_rec(index).at_end():
            layout.delete_layer(index)
        else:
            faults.append(f"layer {key} has shapes in the {label} only")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's stream")
    parser.add_argument("--partition", required=True, help="the partition's stream")
    parser.add_argument("--cell", default="egr_port")
    parser.add_argument("--instances", type=int, default=4, help="copies of the cell in the top cell")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    top = read(args.top)
    partition = read(args.partition)
    faults = []

    partition_tops = [cell.name for cell in partition.top_cells()]
    if partition_tops != [args.cell]:
        faults.append(f"the partition's stream has top cells {partition_tops}, not {args.cell} alone")
    inner = top.cell(args.cell)
    outer = partition.cell(args.cell)
    if inner is None or outer is None:
        sys.exit(f"FAIL stream_compare: no cell {args.cell} in {args.top if inner is None else args.partition}")
    if top.dbu != partition.dbu:
        faults.append(f"database units {top.dbu} and {partition.dbu}")

    top_cells = top.top_cells()
    copies = 0
    if len(top_cells) == 1:
        copies = sum(1 for instance in top_cells[0].each_inst() if instance.cell.name == args.cell)
    if copies != args.instances:
        faults.append(f"the top cell holds {copies} copies of {args.cell}, not {args.instances}")

    top_counts = layer_counts(inner)
    partition_counts = layer_counts(outer)
    top_keys = {layer_key(top, index) for index in top.layer_indexes()}
    partition_keys = {layer_key(partition, index) for index in partition.layer_indexes()}
    drop_empty_layers(top, inner, partition_keys, faults, "top's copy")
    drop_empty_layers(partition, outer, top_keys, faults, "partition's stream")

    # Both streams hold some shapes more than once in a cell, the top's copy
    # most in the standard cells, vias and memory subcells that both levels
    # use, so each cell's shapes are compared as a set.
    differences = collections.Counter()
    place = {"cell": "", "layer": ""}
    diff = db.LayoutDiff()

    def begin_cell(cell_a, cell_b):
        place["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        place["layer"] = f"{info.layer}/{info.datatype}"

    def count(kind, side):
        def record(*_):
            layer = "" if kind == "instance" else f" on {place['layer']}"
            differences[(place["cell"], layer, kind, side)] += 1
        return record

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "edge", "text", "instance"):
        setattr(diff, f"on_{kind}_in_a_only", count(kind, "the top's copy"))
        setattr(diff, f"on_{kind}_in_b_only", count(kind, "the partition's stream"))
    diff.on_cell_in_a_only = lambda cell: faults.append(f"cell {cell.name} is in the top's copy only")
    diff.on_cell_in_b_only = lambda cell: faults.append(f"cell {cell.name} is in the partition's stream only")
    diff.on_bbox_differs = lambda box_a, box_b: faults.append(
        f"{place['cell']} spans {box_a} in the top's copy and {box_b} in the partition's stream")
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.IgnoreDuplicates)
    same = diff.compare(inner, outer, flags)
    for (cell, layer, kind, side), number in sorted(differences.items()):
        faults.append(f"{number} {kind}{'s' if number > 1 else ''} in {side} only, in {cell}{layer}")
    if not same and not faults:
        faults.append("the streams differ in a way that the comparison does not name")

    repeated = sum(1 for key, (total, distinct) in top_counts.items() if total != distinct)
    with open(args.report, "w") as report:
        report.write(f"cell {args.cell} of {args.top} against {args.partition}\n")
        report.write(f"{len(hierarchy(inner))} cells under {args.cell} in the top, "
                     f"{len(hierarchy(outer))} in the partition, {copies} copies in the top cell\n\n")
        report.write(f"{'layer':<8} {'partition':>10} {'repeated':>9} {'top copy':>10} {'repeated':>9}\n")
        for key in sorted(set(top_counts) | set(partition_counts),
                          key=lambda text: tuple(int(part) for part in text.split("/"))):
            top_total, top_distinct = top_counts.get(key, [0, 0])
            total, distinct = partition_counts.get(key, [0, 0])
            report.write(f"{key:<8} {distinct:>10} {total - distinct:>9} {top_distinct:>10} "
                         f"{top_total - top_distinct:>9}\n")
        report.write("\nShapes are counted in each cell's definition, not in each placement of it. A\n"
                     "repeated shape is one that a cell holds more than once.\n\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")
        if faults:
            summary = f"FAIL stream_compare {args.cell}: the top's copy differs from the partition's stream"
        else:
            summary = (f"PASS stream_compare {args.cell}: the top's copy equals the partition's stream on every "
                       f"layer ({len(top_counts)} layers, {repeated} with repeated shapes in the top's copy)")
        report.write(summary + "\n")
    for fault in faults[:10]:
        print(f"FAIL {fault}")
    print(summary)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
