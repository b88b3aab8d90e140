#!/usr/bin/env python3
import csv
import re
import sys
from collections import Counter

import numpy

SHORTEST_NET_UM = 10.0
UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


def read_def(path):
    """Routed length (um) by layer and cut count by cut layer of each net, with its use."""
    nets = {}
    scale = 1000.0
    net = None
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "NETS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["NETS"]:
                break
            if not inside:
                continue
            if words[0] == "-":
                net = {"length": Counter(), "cuts": Counter(), "use": "SIGNAL"}
                nets[words[1].replace("\\", "")] = net
            if net is None:
                continue
            if "+ USE" in line:
                net["use"] = line.split("+ USE")[1].split()[0]
            layer = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(.*)$", line)
            if layer:
                read_path(net, layer.group(1), layer.group(2), scale)
    return nets


def read_path(net, layer, text, scale):
    text = re.sub(r"RECT\s*\([^)]*\)", "", text)
    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text)
    x, y = None, None
    for px, py in points:
        nx = x if px == "*" else float(px)
        ny = y if py == "*" else float(py)
        if x is not None:
            net["length"][layer] += (abs(nx - x) + abs(ny - y)) / scale
        x, y = nx, ny
    # Via names of this kit carry the number of the metal below, VIA23 or via2_3_...
    via = re.search(r"\)\s*(?i:via)(\d)\w*\s*;?\s*$", text)
    if via:
        net["cuts"]["V" + via.group(1)] += 1


def read_spef(path):
    """Total capacitance (fF) of each net."""
    names = {}
    totals = {}
    scale = 1.0
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * UNITS[words[2].upper()] * 1e3
            elif words[0] == "*NAME_MAP":
                section = "names"
            elif words[0].startswith("*") and not words[0][1:].isdigit():
                if words[0] == "*D_NET":
                    totals[names.get(words[1], words[1]).replace("\\", "")] = float(words[2]) * scale
                section = None
            elif section == "names":
                names[words[0]] = words[1]
    return totals


def read_table(path):
    with open(path) as table:
        return {row["layer"]: row for row in csv.DictReader(table) if row["use"] == "signal"}


def shares(nets):
    length = Counter()
    cuts = Counter()
    for net in nets.values():
        length.update(net["length"])
        cuts.update(net["cuts"])
    total = sum(length.values())
    return total, {name: value / total for name, value in sorted(length.items())}, \
        {name: value / total for name, value in sorted(cuts.items())}


def occupancy(capacitance, row):
    lone = float(row["lone_ff_per_um"])
    crowded = float(row["crowded_ff_per_um"])
    return (capacitance - lone) / (crowded - lone)


def tcl_dict(name, values):
    return f"set {name} {{" + " ".join(f"{key} {value:.3f}" for key, value in values.items()) + "}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: fit_rc.py ROUTED.def REFERENCE.spef RC_TABLE.csv")
    layout_file, spef_file, table_file = sys.argv[1:]
    nets = read_def(layout_file)
    totals = read_spef(spef_file)
    table = read_table(table_file)

    # NETS
    # Signal nets as the correlation check takes them, and every routed clock net.
    signal = {name: net for name, net in nets.items() if net["use"] == "SIGNAL" and name in totals
              and sum(net["length"].values()) > SHORTEST_NET_UM}
    clock = {name: net for name, net in nets.items() if net["use"] == "CLOCK" and name in totals
             and sum(net["length"].values()) > 0}

    # CAPACITANCE PER LAYER
    # Least squares of each signal net's extracted capacitance on its routed length by layer, over the
    # layers that carry at least 1 % of the wire.
    total, signal_share, signal_cuts = shares(signal)
    layers = [layer for layer, share in signal_share.items() if share >= 0.01 and layer in table]
    matrix = numpy.array([[net["length"][layer] for layer in layers] for net in signal.values()])
    target = numpy.array([totals[name] for name in signal])
    fitted, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    signal_occupancy = {layer: occupancy(value, table[layer]) for layer, value in zip(layers, fitted)}

    # CLOCK
    # Clock wires are fitted as one, since most clock nets are short leaves.
    clock_total, clock_share, clock_cuts = shares(clock)
    clock_capacitance = sum(totals[name] for name in clock) / clock_total
    lone = sum(share * float(table[layer]["lone_ff_per_um"]) for layer, share in clock_share.items())
    crowded = sum(share * float(table[layer]["crowded_ff_per_um"]) for layer, share in clock_share.items())
    clock_occupancy = (clock_capacitance - lone) / (crowded - lone)

    print(f"# {len(signal)} signal nets over {SHORTEST_NET_UM:g} um ({total:.0f} um) and {len(clock)} clock nets "
          f"({clock_total:.0f} um) of {layout_file}, against {spef_file}")
    # The generator takes shares from 0 to 1 alone, so a fit beyond the bounds is clipped and told.
    for layer, value in zip(layers, fitted):
        share = signal_occupancy[layer]
        signal_occupancy[layer] = min(max(share, 0.0), 1.0)
        note = "" if share == signal_occupancy[layer] else ", clipped"
        print(f"# {layer}: {value:.4f} fF/um extracted, occupancy {share:.3f}{note}")
    print(f"# clock: {clock_capacitance:.4f} fF/um extracted, occupancy {clock_occupancy:.3f}")
    clock_occupancy = min(max(clock_occupancy, 0.0), 1.0)
    print(tcl_dict("occupancy", signal_occupancy))
    print(f"set clock_occupancy {clock_occupancy:.3f}")
    print(tcl_dict("signal_share", {layer: signal_share[layer] for layer in signal_share if layer in table}))
    print(tcl_dict("signal_cuts", signal_cuts))
    print(tcl_dict("clock_share", {layer: clock_share[layer] for layer in clock_share if layer in table}))
    print(tcl_dict("clock_cuts", clock_cuts))


if __name__ == "__main__":
    main()
