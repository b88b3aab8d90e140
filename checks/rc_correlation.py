#!/usr/bin/env python3
import sys
from collections import defaultdict

UNITS = {"OHM": 1.0, "KOHM": 1e3, "FF": 1.0, "PF": 1e3, "NF": 1e6}


def read_spef(path):
    """Nets by name, each with its wire capacitance (fF), driver, sinks, node capacitances and resistors."""
    names = {}
    nets = {}
    scale = {"C": 1.0, "R": 1.0}
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                scale[head[1]] = float(words[1]) * UNITS[words[2].upper()]
            elif head in ("*NAME_MAP", "*PORTS"):
                section = head
            elif head == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                net = {"total": float(words[2]) * scale["C"], "driver": None, "sinks": [], "pins": set(),
                       "caps": defaultdict(float), "edges": defaultdict(list), "id": words[1], "names": names}
                nets[name] = net
                section = None
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                section = None
            elif section == "*NAME_MAP":
                names[head] = words[1]
            elif section == "*CONN":
                # A cell output or a top input drives the net.
                kind, node, direction = words[0], words[1], words[2]
                net["pins"].add(node)
                drives = (kind == "*I") == (direction == "O")
                if drives:
                    net["driver"] = node
                else:
                    net["sinks"].append(node)
            elif section == "*CAP":
                # A coupling counts as capacitance to ground on this net's node, which sign-off's
                # extraction may write second.
                node = words[1]
                if len(words) == 4 and not own_node(net, node):
                    node = words[2]
                net["caps"][node] += float(words[-1]) * scale["C"]
            elif section == "*RES":
                a, b, ohms = words[1], words[2], float(words[3]) * scale["R"]
                net["edges"][a].append((b, ohms))
                net["edges"][b].append((a, ohms))
    return nets


def own_node(net, node):
    return node in net["pins"] or node.startswith(net["id"] + ":")


def pin_name(net, node):
    """inst:pin of a sink node, with the SPEF's name map and escapes undone."""
    instance, _, pin = node.rpartition(":")
    return (net["names"].get(instance, instance) + ":" + pin).replace("\\", "")


def worst_sink_delay(net, loads):
    """Elmore delay (ps) to the slowest sink, with each sink's pin load, on a tree taken breadth first
    from the driver."""
    sinks = set(net["sinks"])
    order = [net["driver"]]
    parent = {net["driver"]: (None, 0.0)}
    for node in order:
        for other, ohms in net["edges"][node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    if any(sink not in parent for sink in net["sinks"]):
        return None
    downstream = defaultdict(float)
    for node in reversed(order):
        downstream[node] += net["caps"][node]
        if node in sinks:
            downstream[node] += loads.get(pin_name(net, node), 0.0)
        up = parent[node][0]
        if up is not None:
            downstream[up] += downstream[node]
    delay = {}
    for node in order:
        up, ohms = parent[node]
        delay[node] = 0.0 if up is None else delay[up] + ohms * downstream[node]
    return 1e-3 * max(delay[sink] for sink in net["sinks"])


def summary(errors):
    """Mean absolute error, share of nets within 20 % and mean signed error."""
    mean = sum(abs(error) for error in errors) / len(errors)
    within = sum(abs(error) <= 0.20 for error in errors) / len(errors)
    bias = sum(errors) / len(errors)
    return mean, within, bias


def read_loads(path):
    """Load pins of each net, inst:pin to capacitance (fF)."""
    loads = defaultdict(dict)
    with open(path) as listing:
        for line in listing:
            net, pin, capacitance = line.split()
            loads[net.replace("\\", "")][pin.replace("\\", "")] = float(capacitance)
    return loads


# Each half of the correlation is a check of its own, so that a pending row of one excuses nothing of
# the other: net capacitance (rc_capacitance) and the worst sink delay (rc_sink_delay).
HALVES = {"capacitance": ("rc_capacitance", "capacitance"), "delay": ("rc_sink_delay", "worst sink delay")}


def main():
    if len(sys.argv) != 8 or sys.argv[1] != "--judge" or sys.argv[2] not in HALVES:
        sys.exit("usage: rc_correlation.py --judge capacitance|delay NETS PINS GLOBAL_ROUTE.spef "
                 "PLACEMENT.spef EXTRACTED.spef")
    judged = sys.argv[2]
    check, label = HALVES[judged]
    nets_file, pins_file, routed_file, placed_file, extracted_file = sys.argv[3:]
    with open(nets_file) as listing:
        selected = [line.split()[0].replace("\\", "") for line in listing if line.strip()]
    loads = read_loads(pins_file)
    routed = read_spef(routed_file)
    placed = read_spef(placed_file)
    extracted = read_spef(extracted_file)

    # COMPARE
    # Net capacitance is the wire and the load pins, as the driver sees it. The pins are the same on
    # both sides, so the wire alone is also reported.
    errors = defaultdict(list)
    unmatched = []
    from_placement = 0
    for name in selected:
        estimate = routed.get(name)
        if estimate is None:
            estimate = placed.get(name)
            from_placement += 1
        actual = extracted.get(name)
        if estimate is None or actual is None or estimate["driver"] is None or actual["driver"] is None:
            unmatched.append(name)
            continue
        pins = loads.get(name, {})
        estimated_delay = worst_sink_delay(estimate, pins)
        actual_delay = worst_sink_delay(actual, pins)
        if estimated_delay is None or actual_delay is None or actual_delay <= 0 or actual["total"] <= 0:
            unmatched.append(name)
            continue
        load = sum(pins.values())
        errors["capacitance"].append((estimate["total"] + load) / (actual["total"] + load) - 1)
        errors["delay"].append(estimated_delay / actual_delay - 1)
        errors["wire"].append(estimate["total"] / actual["total"] - 1)
        errors["wire delay"].append(worst_sink_delay(estimate, {}) / worst_sink_delay(actual, {}) - 1)

    # JUDGE
    if not errors["capacitance"]:
        print(f"FAIL {check}: no net could be compared")
        return 1
    figures = {kind: summary(values) for kind, values in errors.items()}
    print(f"rc_correlation: {len(selected)} signal nets over 10 um, {len(errors['capacitance'])} compared, "
          f"{from_placement} from the placement estimate, against {extracted_file}")
    for name in unmatched[:5]:
        print(f"rc_correlation: not comparable: {name}")

    def figure(kind, label):
        mean, within, bias = figures[kind]
        return (f"{label} {100 * mean:.1f} % mean error, {100 * within:.1f} % of nets within 20 % "
                f"(bias {100 * bias:+.1f} %)")

    print(f"rc_correlation: without pin loads, {figure('wire', 'wire capacitance')}; "
          f"{figure('wire delay', 'wire delay')}")
    for kind, (_, other) in HALVES.items():
        if kind != judged:
            print(f"rc_correlation: not judged here, {figure(kind, other)}")
    passed = not unmatched and figures[judged][0] <= 0.10 and figures[judged][1] >= 0.90
    verdict = figure(judged, label)
    if unmatched:
        verdict += f"; {len(unmatched)} nets not comparable"
    print(f"{'PASS' if passed else 'FAIL'} {check}: {verdict}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
