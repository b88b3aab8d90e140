import re
import sys
from bisect import bisect_right
from pathlib import Path

CORNERS = ("ss", "ff")

# Interfaces by direction and port pattern.
INPUTS = [
    ("request", r"req_valid|req_data\[\d+\]"),
    ("texel ready", r"tex_ready"),
    ("fill", r"fill_valid|fill_data\[\d+\]"),
    ("reset", r"rst_n"),
    ("scan enable", r"scan_en"),
    ("scan in", r"scan_in\[\d+\]"),
]
OUTPUTS = [
    ("request ready", r"req_ready"),
    ("texel", r"tex_valid|tex_data\[\d+\]|tex_quad\[\d+\]"),
    ("miss", r"miss_valid|miss_addr\[\d+\]"),
    ("scan out", r"scan_out\[\d+\]"),
]
FEEDTHROUGHS = [("rst_n", "miss_valid"), ("rst_n", "req_ready"), ("rst_n", "tex_valid")]

# Case analysis holds scan_en at 0 in the func mode that the views are timed in, so it has no arcs.
CONSTANT = {"scan enable"}

# The view SDC has no driving cell, so the tables are read at a transition of our choosing on clk and
# on every input. The load is the SDC's own.
TRANSITION = 20.0


# LIBERTY READER
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for token in TOKEN.findall(text):
        yield token[1:-1] if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text))
    position = 0

    def statement(parent):
        nonlocal position
        name = stream[position]
        position += 1
        if stream[position] == ":":
            value = []
            position += 1
            while stream[position] != ";":
                value.append(stream[position])
                position += 1
            position += 1
            parent.attributes[name] = " ".join(value)
            return
        if stream[position] != "(":
            raise ValueError(f"unexpected {stream[position]!r} after {name!r}")
        position += 1
        args = []
        while stream[position] != ")":
            if stream[position] != ",":
                args.append(stream[position])
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            position += 1
            group = Group(name, args)
            while stream[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(stream) and stream[position] == ";":
                position += 1
            parent.attributes.setdefault(name, []).append(args)

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    return root


def numbers(args):
    return [float(number) for text in args for number in text.replace(",", " ").split()]


# TABLE LOOKUP
def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, condition):
    values = [numbers([row]) for args in table.attributes.get("values", []) for row in args]
    if table.args[0] == "scalar":
        return values[0][0]
    template = templates[table.args[0]]
    variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
    axes = []
    for number, variable in enumerate(variables, 1):
        source = table if f"index_{number}" in table.attributes else template
        axes.append((numbers(source.attributes[f"index_{number}"][0]), condition[variable]))
    if len(axes) == 1:
        low, high, share = interpolate(*axes[0])
        row = values[0] if len(values) == 1 else [line[0] for line in values]
        return row[low] + share * (row[high] - row[low])
    (rows, row_value), (columns, column_value) = axes
    low, high, share = interpolate(rows, row_value)
    left, right, column_share = interpolate(columns, column_value)
    near = values[low][left] + column_share * (values[low][right] - values[low][left])
    far = values[high][left] + column_share * (values[high][right] - values[high][left])
    return near + share * (far - near)


def read_view(path, load):
    root = parse(Path(path).read_text())
    libraries = root.find("library")
    if len(libraries) != 1 or len(libraries[0].find("cell")) != 1:
        raise ValueError(f"{path}: expected one library of one cell")
    library = libraries[0]
    if library.attributes.get("time_unit") != "1ps":
        raise ValueError(f"{path}: time unit {library.attributes.get('time_unit')}, expected 1ps")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    condition = {
        "related_pin_transition": TRANSITION,
        "constrained_pin_transition": TRANSITION,
        "input_net_transition": TRANSITION,
        "total_output_net_capacitance": load,
    }
    cell = library.find("cell")[0]
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    arcs = []
    for pin in pins:
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            early = "sdf_cond" in timing.attributes
            if kind.startswith(("setup", "hold", "min_pulse", "minimum_period")):
                tables = ("rise_constraint", "fall_constraint")
            else:
                tables = ("cell_rise", "cell_fall")
            values = [lookup(group, templates, condition) for name in tables for group in timing.find(name)]
            if values:
                arcs.append((pin.args[0], related, kind, early, min(values), max(values)))
    return cell.args[0], arcs


# BUDGETS
def read_constraints(path):
    text = Path(path).read_text()
    period = float(re.search(r"create_clock .*-period ([\d.]+)", text).group(1))
    uncertainty = float(re.search(r"set_clock_uncertainty -setup ([\d.]+)", text).group(1))
    budgets = {}
    for value, port in re.findall(r"set_(?:input|output)_delay ([\d.]+) .*-max .*\[get_ports \{(\S+)\}\]", text):
        budgets[port] = float(value)
    loads = [float(value) for value in re.findall(r"set_load -pin_load ([\d.]+) \[get_ports", text)]
    return period, uncertainty, budgets, max(loads)


# REPORT
def select(arcs, pattern, kinds, related="clk", early=None):
    return [arc for arc in arcs if re.fullmatch(pattern, arc[0]) and arc[1] == related and arc[2] in kinds
            and (early is None or arc[3] == early)]


def figure(value):
    return f"{value:.1f}"


def simple_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def budget_of(budgets, pattern):
    found = sorted({value for port, value in budgets.items() if re.fullmatch(pattern, port)})
    return " / ".join(f"{value:.0f}" for value in found) or None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: port_timing.py HANDOFF_DIR TOP")
    folder, top = Path(sys.argv[1]), sys.argv[2]
    manifest = (folder / f"{top}_manifest.txt").read_text().splitlines()
    commit = next(line.split()[1] for line in manifest if line.startswith("commit "))
    tree = "clean" if "work tree clean" in manifest else "with changes"
    period, uncertainty, budgets, load = read_constraints(folder / f"{top}_func.sdc")
    views = {}
    for corner in CORNERS:
        name, arcs = read_view(folder / f"{top}_{corner}.lib", load)
        if name != top:
            sys.exit(f"port timing: the {corner} view holds cell {name}, not {top}")
        views[corner] = arcs
    faults = []

    # CLOCK
    clock = []
    for kind, label, pick in (("min_clock_tree_path", "earliest", min), ("max_clock_tree_path", "latest", max)):
        row = [f"clk to the registers, {label}"]
        for corner in CORNERS:
            found = select(views[corner], "clk", {kind}, related="")
            if not found:
                faults.append(f"no {kind} on clk at {corner}")
                row.append("none")
            else:
                row.append(figure(pick(value for arc in found for value in arc[4:])))
        clock.append(row)

    # INPUTS
    inputs = []
    for interface, pattern in INPUTS:
        budget = budget_of(budgets, pattern)
        if budget is None:
            faults.append(f"{interface} inputs have no budget in the func SDC")
        row = [interface, budget or "none"]
        for kind in ("setup_rising", "hold_rising"):
            for corner in CORNERS:
                found = select(views[corner], pattern, {kind})
                if found:
                    row.append(figure(max(arc[5] for arc in found)))
                elif interface in CONSTANT:
                    row.append("constant")
                else:
                    faults.append(f"{interface} inputs have no {kind} arc at {corner}")
                    row.append("none")
        inputs.append(row)

    # OUTPUTS AND FEED-THROUGHS
    outputs = []
    paths = [(interface, pattern, "clk", budget_of(budgets, pattern)) for interface, pattern in OUTPUTS]
    for source, sink in FEEDTHROUGHS:
        if source in budgets and sink in budgets:
            gap = f"{period - uncertainty - budgets[source] - budgets[sink]:.0f} (gap)"
        else:
            gap = None
        paths.append((f"{source} to {sink}", re.escape(sink), source, gap))
    for interface, pattern, related, budget in paths:
        if budget is None:
            faults.append(f"{interface} outputs have no budget in the func SDC")
        kinds = {"rising_edge"} if related == "clk" else {"combinational"}
        row = [interface, budget or "none"]
        for early, pick, position in ((False, max, 5), (True, min, 4)):
            for corner in CORNERS:
                found = select(views[corner], pattern, kinds, related=related, early=early)
                if found:
                    row.append(figure(pick(arc[position] for arc in found)))
                else:
                    faults.append(f"{interface} has no {'early' if early else 'late'} arc at {corner}")
                    row.append("none")
        outputs.append(row)

    if faults:
        for fault in faults:
            print(f"port timing: {fault}", file=sys.stderr)
        sys.exit(1)

    lines = [
        f".. Generated by flow/port_timing.py from the hand-off timing views of commit {commit[:7]}",
        f"   (work tree {tree}), at {TRANSITION:.0f} ps of transition on clk and the inputs and {load:.0f} fF",
        "   on the outputs. Times in ps, budgets from the hand-off func SDC.",
        "",
    ]
    lines += simple_table(["Clock latency", "SS", "FF"], clock)
    lines.append("")
    lines += simple_table(["Inputs", "Budget", "Setup SS", "Setup FF", "Hold SS", "Hold FF"], inputs)
    lines.append("")
    lines += simple_table(["Outputs", "Budget", "Max SS", "Max FF", "Min SS", "Min FF"], outputs)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
