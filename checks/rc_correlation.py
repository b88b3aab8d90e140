#!/usr/bin/env python3
import sys
from collections import defaultdict

UNITS = {"OHM": 1.0, "KOHM": 1e3, "FF": 1e-3, "PF": 1.0, "NF": 1e3}


def read_spef(path):
    """Nets by name, each with its total capacitance (pF), driver, sinks, node capacitances and resistors."""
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
                net = {"total": float(words[2]) * scale["C"], "driver": None, "sinks": [],
                       "caps": defaultdict(float), "edges": defaultdict(list)}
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
                drives = (kind == "*I") == (direction == "O")
                if drives:
                    net["driver"] = node
                else:
                    net["sinks"].append(node)
            elif section == "*CAP":
                # A coupling counts as capacitance to ground on this net's node.
                net["caps"][words[1]] += float(words[-1]) * scale["C"]
            elif section == "*RES":
                a, b, ohms = words[1], words[2], float(words[3]) * scale["R"]
                net["edges"][a].append((b, ohms))
                net["edges"][b].append((a, ohms))
    return nets


def worst_sink_delay(net):
    """Elmore delay (ps) of the wire alone to the slowest sink, on a tree taken breadth first from the driver."""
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
        up = parent[node][0]
        if up is not None:
            downstream[up] += downstream[node]
    delay = {}
    for node in order:
        up, ohms = parent[node]
        delay[node] = 0.0 if up is None else delay[up] + ohms * downstream[node]
    return max(delay[sink] for sink in net["sinks"])


def summary(errors):
    """Mean absolute error, share of nets within 20 % and mean signed error."""
    mean = sum(abs(error) for error in errors) / len(errors)
    within = sum(abs(error) <= 0.20 for error in errors) / len(errors)
    bias = sum(errors) / len(errors)
    return mean, within, bias


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: rc_correlation.py NETS GLOBAL_ROUTE.spef PLACEMENT.spef EXTRACTED.spef")
    nets_file, routed_file, placed_file, extracted_file = sys.argv[1:]
    with open(nets_file) as listing:
        selected = [line.split()[0].replace("\\", "") for line in listing if line.strip()]
    routed = read_spef(routed_file)
    placed = read_spef(placed_file)
    extracted = read_spef(extracted_file)

    # COMPARE
    cap_errors = []
    delay_errors = []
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
        estimated_delay = worst_sink_delay(estimate)
        actual_delay = worst_sink_delay(actual)
        if estimated_delay is None or actual_delay is None or actual_delay <= 0 or actual["total"] <= 0:
            unmatched.append(name)
            continue
        cap_errors.append(estimate["total"] / actual["total"] - 1)
        delay_errors.append(estimated_delay / actual_delay - 1)

    # JUDGE
    if not cap_errors:
        print("FAIL rc_correlation: no net could be compared")
        return 1
    cap_mean, cap_within, cap_bias = summary(cap_errors)
    delay_mean, delay_within, delay_bias = summary(delay_errors)
    print(f"rc_correlation: {len(selected)} signal nets over 10 um, {len(cap_errors)} compared, "
          f"{from_placement} from the placement estimate, against {extracted_file}")
    for name in unmatched[:5]:
        print(f"rc_correlation: not comparable: {name}")
    passed = (not unmatched and cap_mean <= 0.10 and cap_within >= 0.90
              and delay_mean <= 0.10 and delay_within >= 0.90)
    figure = (f"capacitance {100 * cap_mean:.1f} % mean error (bias {100 * cap_bias:+.1f} %), "
              f"{100 * cap_within:.1f} % of nets within 20 %; worst sink delay {100 * delay_mean:.1f} % mean error "
              f"(bias {100 * delay_bias:+.1f} %), {100 * delay_within:.1f} % within 20 %")
    if unmatched:
        figure += f"; {len(unmatched)} nets not comparable"
    print(f"{'PASS' if passed else 'FAIL'} rc_correlation: {figure}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
