#!/usr/bin/env python3
"""Fit the flow's wire and via parasitics to sign-off's extraction.

usage: rc_fit.py [--work DIR] [--port-lib LIB] [--source TEXT] [--layer-cap route|wires]
                 OUTPUT LEVEL=SIGNOFF_OUT ...

Each SIGNOFF_OUT is a sign-off output folder of that level, with its routed
database (layout/final.odb) and the extraction of each corner (parasitics/).
Each estimate is fitted against what it reads: the placement estimate's wire
values against Steiner length, the global route estimate's layer capacitance
against the global route. Resistance is fitted against the routed wires, since
the global route's vias do not separate the cut layers well enough.
"""

import argparse
import os
import subprocess
import sys
import textwrap

import numpy

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# a layer with no routed wire takes the LEF value scaled as its neighbour's fit
NEIGHBOUR = {"Metal1": "Metal2", "TopMetal2": "TopMetal1", "TopMetal1": "Metal5"}
CORNER_PREFIX = {"slow": "slow_", "typ": "typ_", "fast": "fast_"}
HERE = os.path.dirname(os.path.abspath(__file__))


def plain(name):
    return name.replace("\\", "").replace("|", "/")


def spef_units(path):
    units = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                units[line.split()[0]] = float(value) * {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}[unit]
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                return units
    return units


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    units = spef_units(path)
    c_scale, r_scale = units["*C_UNIT"], units["*R_UNIT"]
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = None
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                net = plain(names.get(name, name))
                nets[net] = [float(total) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line.startswith("*"):
                key, value = line.split()[:2]
                names[key] = value
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * r_scale
    return nets


def read_wires(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        rows = {}
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rows[plain(fields[0])] = dict(zip(header[1:], map(float, fields[1:])))
    return rows


def read_lef(path):
    """Width, resistance per square and capacitance of each layer of a technology LEF."""
    layers = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = layers.setdefault(words[1], {})
            elif layer is None:
                continue
            elif words[0] == "END":
                layer = None
            elif words[0] == "WIDTH" and "width" not in layer:
                layer["width"] = float(words[1])
            elif words[:2] == ["RESISTANCE", "RPERSQ"]:
                layer["rpersq"] = float(words[2])
            elif words[0] == "RESISTANCE":
                layer["via"] = float(words[1])
            elif words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
                layer["cpersq"] = float(words[2])
            elif words[0] == "EDGECAPACITANCE":
                layer["edge"] = float(words[1])
    return layers


def lef_rc(lef, layer):
    """LEF resistance (ohm/um) and capacitance (pF/um) of a minimum-width wire."""
    values = lef[layer]
    return (values["rpersq"] / values["width"],
            values["cpersq"] * values["width"] + 2 * values["edge"])


def fit(matrix, target, weight=None):
    """Least squares without intercept: coefficients, R2 and the relative RMS error."""
    rows = matrix if weight is None else matrix * weight[:, None]
    goal = target if weight is None else target * weight
    coefficients, *_ = numpy.linalg.lstsq(rows, goal, rcond=None)
    residue = target - matrix @ coefficients
    r2 = 1.0 - (residue ** 2).sum() / ((target - target.mean()) ** 2).sum()
    rms = numpy.sqrt((residue ** 2).mean()) / target.mean()
    return coefficients, r2, rms


def run(command, log):
    with open(log, "w") as output:
        if subprocess.call(command, stdout=output, stderr=subprocess.STDOUT) != 0:
            sys.exit(f"rc_fit: {' '.join(command)} failed (log {log})")


def level_data(level, signoff, work, port_lib):
    database = os.path.join(signoff, "layout", "final.odb")
    spefs = {}
    for name in sorted(os.listdir(os.path.join(signoff, "parasitics"))):
        for corner, prefix in CORNER_PREFIX.items():
            if name.startswith(prefix) and name.endswith(".spef"):
                spefs[corner] = os.path.join(signoff, "parasitics", name)
    for path in [database] + [spefs.get(corner, f"{signoff}/parasitics/{corner} extraction") for corner in CORNER_PREFIX]:
        if not os.path.exists(path):
            sys.exit(f"rc_fit: {path} is missing")
    stem = os.path.join(work, level)
    run(["openroad", "-python", "-no_splash", os.path.join(HERE, "rc_wires.py"), database, stem + ".wires.tsv"],
        stem + ".wires.log")
    environment = dict(os.environ, RC_LEVEL=level, RC_DB=database, RC_OUT=stem, RC_PORT_LIB=port_lib)
    with open(stem + ".lengths.log", "w") as output:
        if subprocess.call(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                            os.path.join(HERE, "rc_lengths.tcl")], env=environment,
                           stdout=output, stderr=subprocess.STDOUT) != 0:
            sys.exit(f"rc_fit: the estimates of {level} failed (log {stem}.lengths.log)")

    # capacitance of each corner against typical, as sign-off writes it
    typical = spef_units(spefs["typ"])
    scale = {corner: spef_units(path)["*C_UNIT"] / typical["*C_UNIT"] for corner, path in spefs.items()}
    for corner, path in spefs.items():
        if spef_units(path)["*R_UNIT"] != typical["*R_UNIT"]:
            sys.exit(f"rc_fit: {path} scales resistance, which the fit does not cover")

    extracted = read_spef(spefs["typ"])
    wires = read_wires(stem + ".wires.tsv")
    steiner = read_spef(stem + ".steiner.spef")
    # each global route estimate carries 1 fF a micron on one layer and 1 ohm
    # on the cut layer above it
    routes = {}
    for layer, cut in zip(ROUTING, VIAS + [None]):
        for name, (cap, res) in read_spef(f"{stem}.grt_{layer}.spef").items():
            route = routes.setdefault(name, {})
            route[layer] = cap * 1e3
            if cut:
                route[cut + "_vias"] = res
    with open(stem + ".clock_nets") as clocks:
        clock_nets = {plain(line.strip()) for line in clocks if line.strip()}
    nets = []
    for name, (cap, res) in extracted.items():
        if (name in wires and name in steiner and name in routes
                and sum(wires[name][layer] for layer in ROUTING) > 0):
            # the estimate was made at 1 ohm and 1 fF a micron
            nets.append({"clock": name in clock_nets, "cap": cap, "res": res,
                         "wires": wires[name], "route": routes[name], "steiner": steiner[name][0] * 1e3})
    if len(nets) < 0.95 * len(extracted):
        sys.exit(f"rc_fit: only {len(nets)} of {len(extracted)} extracted nets of {level} matched")
    return nets, scale


def layer_fit(nets, report, label, source):
    """Layer and via values against the routed wires or the global route."""
    layers = [layer for layer in ROUTING if sum(net[source].get(layer, 0) for net in nets) > 0]
    vias = [via for via in VIAS if sum(net[source].get(via + "_vias", 0) for net in nets) > 0]
    lengths = numpy.array([[net[source].get(layer, 0) for layer in layers] for net in nets])
    counts = numpy.array([[net[source].get(via + "_vias", 0) for via in vias] for net in nets])
    caps = numpy.array([net["cap"] for net in nets])
    ress = numpy.array([net["res"] for net in nets])
    cap, cap_r2, cap_rms = fit(lengths, caps)
    res, res_r2, res_rms = fit(numpy.hstack([lengths, counts]), ress)
    line = (f"{label}, {source}: capacitance R2 {cap_r2:.3f}, rms {cap_rms:.2f} of the mean net, "
            f"total {(lengths @ cap).sum() / caps.sum():.3f} of extracted")
    if source == "wires":
        line += f"; resistance R2 {res_r2:.4f}, rms {res_rms:.3f}"
    report.append(f"{line}, {len(nets)} nets")
    values = {}
    for index, layer in enumerate(layers):
        values[layer] = (res[index], cap[index])
        resistance = f"{res[index]:7.4f} ohm/um " if source == "wires" else ""
        report.append(f"  {layer:9s} {resistance}{cap[index] * 1e3:7.4f} fF/um {lengths[:, index].sum() / 1e3:8.1f} mm")
    for index, via in enumerate(vias):
        values[via] = (res[len(layers) + index], 0.0)
        if source == "wires":
            report.append(f"  {via:9s} {res[len(layers) + index]:7.3f} ohm {counts[:, index].sum():8.0f} vias")
    return values


def wire_fit(nets, report, label):
    values = {}
    for kind, is_clock in (("signal", False), ("clock", True)):
        chosen = [net for net in nets if net["clock"] == is_clock]
        length = numpy.array([[net["steiner"]] for net in chosen])
        caps = numpy.array([net["cap"] for net in chosen])
        ress = numpy.array([net["res"] for net in chosen])
        # capacitance so that the estimate's total agrees with the extraction,
        # since a least-squares slope follows the longest nets, which at the
        # top read about 3% above the rest
        cap = [caps.sum() / length.sum()]
        residue = caps - length[:, 0] * cap[0]
        cap_r2 = 1.0 - (residue ** 2).sum() / ((caps - caps.mean()) ** 2).sum()
        cap_rms = numpy.sqrt((residue ** 2).mean()) / caps.mean()
        # resistance weighted by the net's capacitance, so that the error is
        # one of wire delay; the vias of short nets would otherwise set it
        res, _, _ = fit(length, ress, caps)
        delay = (length[:, 0] * res[0] * caps).sum() / (ress * caps).sum()
        values[kind] = (res[0], cap[0])
        routed = sum(sum(net["wires"][layer] for layer in ROUTING) for net in chosen)
        report.append(f"{label} {kind} wire: {res[0]:.4f} ohm/um (R*C {delay:.3f} of extracted), {cap[0] * 1e3:.4f} fF/um "
                      f"(R2 {cap_r2:.3f}, rms {cap_rms:.2f}), routed/Steiner {routed / length.sum():.3f}, "
                      f"{len(chosen)} nets")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/rc")
    parser.add_argument("--port-lib", default="build/egr_port/views/egr_port_slow.lib")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--source", default="sign-off's extraction")
    parser.add_argument("--layer-cap", choices=["route", "wires"], default="route")
    parser.add_argument("output")
    parser.add_argument("levels", nargs="+")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    lef = read_lef(options.tech_lef)

    report = []
    data = {}
    scales = {}
    for argument in options.levels:
        level, signoff = argument.split("=", 1)
        data[level], scales[level] = level_data(level, signoff, options.work, options.port_lib)
    scale = scales[next(iter(scales))]
    if any(other != scale for other in scales.values()):
        sys.exit(f"rc_fit: the levels' extractions scale their corners differently: {scales}")

    # Resistance comes from the routed wires, which give each layer and cut
    # its own value. Capacitance comes from the source that the estimate
    # reads, the global route, unless --layer-cap wires is given.
    every = [net for nets in data.values() for net in nets]
    fits = {}
    for source in sorted({"wires", options.layer_cap}):
        for level, nets in data.items():
            fits[level, source] = layer_fit(nets, report, level, source)
        fits[None, source] = layer_fit(every, report, "both levels", source)
    per_level = {}
    for level, nets in data.items():
        layers = {}
        for name in ROUTING + VIAS:
            values = []
            for source, index in (("wires", 0), (options.layer_cap, 1)):
                if name in fits[level, source]:
                    values.append(fits[level, source][name][index])
                elif name in fits[None, source]:
                    values.append(fits[None, source][name][index])
                    report.append(f"  {level} {name} from both levels' {source}, since {level} has none on it")
            if len(values) == 2:
                layers[name] = tuple(values)
        for name in ROUTING:
            neighbour = NEIGHBOUR.get(name)
            if name not in layers:
                while neighbour not in layers:
                    neighbour = NEIGHBOUR[neighbour]
                lef_res, lef_cap = lef_rc(lef, name)
                near_res, near_cap = lef_rc(lef, neighbour)
                layers[name] = (lef_res * layers[neighbour][0] / near_res, lef_cap * layers[neighbour][1] / near_cap)
                report.append(f"  {name:9s} {layers[name][0]:7.4f} ohm/um {layers[name][1] * 1e3:7.4f} fF/um "
                              f"from the LEF, scaled as {neighbour}")
        for name in VIAS:
            if name not in layers:
                layers[name] = (lef[name]["via"], 0.0)
                report.append(f"  {name:9s} {layers[name][0]:7.3f} ohm from the LEF")
        per_level[level] = (layers, wire_fit(nets, report, level))
    print("\n".join(report))
    with open(os.path.join(options.work, "fit.txt"), "w") as text:
        text.write("\n".join(report) + "\n")

    # units of the settings: kohm/um, pF/um and kohm
    cap_source = "global route's" if options.layer_cap == "route" else "routed"
    derivation = (f"Generated by scripts/rc_fit.py from {options.source}. Layer capacitance is a "
                  f"least-squares fit of each net's extracted capacitance to its {cap_source} length "
                  "on each layer, layer and via resistance a fit of its extracted resistance to its "
                  "routed length and vias, and the wire values a fit to the placement estimate's "
                  "Steiner length. A layer that a level does not route takes both levels' fit, and "
                  "Metal1 and TopMetal2, which neither routes, the LEF values scaled as the layer "
                  "next to them.")
    lines = ["# wire and via parasitics of the flow's estimates at each corner"]
    lines += ["# " + line for line in textwrap.wrap(derivation, 76)]
    lines += [
        "",
        "set rc_scale {" + " ".join(f"{corner} {scale[corner]:.4g}" for corner in CORNER_PREFIX) + "}",
        "# a session without corners reads the slow libraries",
        "dict set rc_scale default [dict get $rc_scale slow]",
        "",
    ]
    for level, (layers, wires) in per_level.items():
        lines.append(f"dict set rc_layers {level} {{")
        for name in ROUTING:
            lines.append(f"  {name} {{{layers[name][0] * 1e-3:.5e} {layers[name][1]:.5e}}}")
        lines.append("}")
        lines.append(f"dict set rc_vias {level} {{")
        for name in VIAS:
            lines.append(f"  {name} {layers[name][0] * 1e-3:.4e}")
        lines.append("}")
        lines.append(f"dict set rc_wires {level} {{")
        for kind in ("signal", "clock"):
            lines.append(f"  {kind} {{{wires[kind][0] * 1e-3:.5e} {wires[kind][1]:.5e}}}")
        lines.append("}")
        lines.append("")
    lines += [
        "set rc_level [[ord::get_db_block] getName]",
        "if {![dict exists $rc_layers $rc_level]} {",
        "  utl::error FLW 970 \"No fitted parasitics for $rc_level.\"",
        "}",
        "foreach corner [sta::scenes] {",
        "  if {![dict exists $rc_scale $corner]} {",
        "    utl::error FLW 971 \"No capacitance scale for corner $corner.\"",
        "  }",
        "  set scale [dict get $rc_scale $corner]",
        "  dict for {layer rc} [dict get $rc_layers $rc_level] {",
        "    lassign $rc resistance capacitance",
        "    set_layer_rc -corner $corner -layer $layer -resistance $resistance \\",
        "      -capacitance [expr {$capacitance * $scale}]",
        "  }",
        "  dict for {via resistance} [dict get $rc_vias $rc_level] {",
        "    set_layer_rc -corner $corner -via $via -resistance $resistance",
        "  }",
        "  dict for {kind rc} [dict get $rc_wires $rc_level] {",
        "    lassign $rc resistance capacitance",
        "    set_wire_rc -corner $corner -$kind -resistance $resistance \\",
        "      -capacitance [expr {$capacitance * $scale}]",
        "  }",
        "}",
    ]
    with open(options.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
