import argparse
import gzip
import json
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from port_timing import lookup, parse, simple_table

# Register clock pins are read at this slew in ps. Their tables move by about 2% between 10 and
# 40 ps, and the registers where only the clock toggles bound the error (see the last table).
CLOCK_SLEW = 20.0
TOLERANCE_MW = 0.1
ENERGY_UNITS = {"ff": 1e-15, "pf": 1e-12}
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
FLOP_PINS = ("CLK", "D", "SE", "SI", "QN")

# KINDS
# First match wins, on the cell or on the instance name without its hierarchy. Spare cells stand
# before the flops, as a spare flop's clock is tied low until an ECO takes it.
KINDS = [
    ("tap, fill and decap", "cell", r"(TAPCELL|FILLER|DECAP).*"),
    ("SRAMs (Liberty)", "cell", r"fakeram.*"),
    ("clock tree buffers", "leaf", r"clkbuf_.*|.*_clock_buffer"),
    ("clock gates", "cell", r"ICG.*"),
    ("spare cells", "leaf", r"spare_\d+_[a-z]+\d*"),
    ("flops", "cell", r"(DFF|SDF|DHL|DLL|ASYNC).*"),
    ("tie cells", "cell", r"TIE(HI|LO).*"),
    ("setup repair, rebuffering", "leaf", r"rebuffer\d+"),
    ("setup repair, load split", "leaf", r"split\d+"),
    ("setup repair, clones", "leaf", r"clone\d+"),
    ("setup repair, remapped gates", "leaf", r"remap\d+"),
    ("slew and load repair", "leaf", r"load_slew\d+"),
    ("long-wire buffers", "leaf", r"max_length\d+"),
    ("hold buffers", "leaf", r"hold\d+"),
    ("port buffers", "leaf", r"(input|output)\d+"),
    ("reset feed-through", "leaf", r".*_feed\d*"),
    ("combinational logic", "leaf", r"_\d+_"),
]
CLOCK_KINDS = ("clock tree buffers", "clock gates")
TRACE_CELLS = re.compile(r"(BUF|INV|CKINV|HB)\w*")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()


class Tally:
    def __init__(self, instances=()):
        self.count = 0
        self.power = [0.0, 0.0, 0.0]
        for instance in instances:
            self.add(instance)

    def add(self, instance):
        self.count += 1
        self.power = [sum(pair) for pair in zip(self.power, instance["power"])]

    @property
    def total(self):
        return sum(self.power)

    def row(self, label, *extra):
        return [label, self.count, *extra] + [mw(value) for value in self.power] + [mw(self.total)]


def mw(value):
    return f"{value:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def paragraph(text):
    return [""] + textwrap.wrap(text, 100)


def heading(title):
    return ["", title, "-" * len(title), ""]


# INSTANCE TABLE
def read_instances(path):
    lines = read(path).splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: unexpected header")
    instances = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            watts = []
        if len(fields) != 6 or len(watts) != 4 or abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
            fail(f"{path}:{number}: unparsed line {line[:80]!r}")
        instances.append({"name": fields[0], "cell": fields[1], "power": [1e3 * watt for watt in watts[:3]]})
    return instances


# ACTIVITY
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    lines = read(path).splitlines()
    # The file ends with the loop that applies the values, which is left out.
    end = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    for number, line in enumerate(lines[:end], 1):
        match = ACTIVITY.fullmatch(line)
        if not match:
            fail(f"{path}:{number}: unparsed line {line[:80]!r}")
        activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
    if "clk" not in activity:
        fail(f"{path}: no activity on the clk port")
    return activity


# NETLIST
STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)?\s*\)")


def read_netlist(path):
    text = read(path)
    cells = {}
    for statement in text[text.index(");") + 2:].split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in ("wire", "input", "output", "endmodule"):
            continue
        match = STATEMENT.fullmatch(statement)
        if not match:
            fail(f"{path}: unparsed statement {statement.strip()[:80]!r}")
        pins = {pin: (net or "").strip().lstrip("\\") for pin, net in CONNECTION.findall(match[3])}
        cells[match[2].lstrip("\\")] = (match[1], pins)
    return cells


# Each flop's clock is followed back through buffers and inverters to a clock gate or to clk.
def clock_gates(cells, flops):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin in ("Y", "GCLK"):
            if pins.get(pin):
                drivers[pins[pin]] = name
    gates = {}
    for flop in flops:
        if flop not in cells:
            fail(f"flop {flop} is not in the netlist")
        net = cells[flop][1]["CLK"]
        while net in drivers and not cells[drivers[net]][0].startswith("ICG"):
            cell, pins = cells[drivers[net]]
            if not TRACE_CELLS.fullmatch(cell):
                fail(f"the clock of {flop} passes {cell} {drivers[net]}")
            net = pins["A"]
        if net in drivers:
            gates[flop] = drivers[net]
        elif net != "clk":
            fail(f"the clock of {flop} starts at net {net}, not at clk or a clock gate")
    return gates


# LIBERTY
def read_liberty(paths, wanted):
    areas, views = {}, {}
    for path in paths:
        text = read(path)
        found = dict(re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text))
        areas.update({cell: float(area) for cell, area in found.items()})
        if not wanted & set(found):
            continue
        library = parse(text).find("library")[0]
        templates = {group.args[0]: group for group in library.find("power_lut_template")}
        unit = library.attributes["capacitive_load_unit"][0]
        if unit[1] not in ENERGY_UNITS or library.attributes.get("voltage_unit") != "1V":
            fail(f"{path}: units {unit} and {library.attributes.get('voltage_unit')} not known")
        scale = float(unit[0]) * ENERGY_UNITS[unit[1]]
        slew = CLOCK_SLEW / TIME_UNITS[library.attributes["time_unit"]]
        for cell in library.find("cell"):
            if cell.args[0] in wanted:
                views[cell.args[0]] = clock_groups(cell, templates, scale, slew)
    missing = wanted - set(views)
    if missing:
        fail(f"no Liberty view of {', '.join(sorted(missing))}")
    return areas, views


# Each internal_power group of the clock pin gives its condition and its energy per toggle in J.
def clock_groups(cell, templates, scale, slew):
    pin = next(pin for pin in cell.find("pin") if pin.attributes.get("clock") == "true")
    groups = []
    for group in pin.find("internal_power"):
        condition = group.attributes.get("when", "").strip("()").replace("*", " ").split()
        if not all(re.fullmatch(r"!?\w+", literal) for literal in condition):
            fail(f"{cell.args[0]}: condition {group.attributes['when']!r} not parsed")
        tables = group.find("rise_power") + group.find("fall_power")
        energy = sum(lookup(table, templates, {"input_transition_time": slew}) for table in tables) / 2
        groups.append((condition, energy * scale))
    return groups


def clock_energy(groups, duties):
    energy = 0.0
    for condition, group_energy in groups:
        weight = 1.0
        for literal in condition:
            duty = duties[literal.lstrip("!")]
            weight *= 1 - duty if literal.startswith("!") else duty
        energy += weight * group_energy
    return energy


# CLASSIFICATION
def unit_of(instance):
    parts = instance["name"].split(".")
    if len(parts) == 1:
        return f"top: {instance['kind']}"
    if parts[0] != "u_back_end":
        return parts[0]
    if parts[1].startswith("g_decoder["):
        return "u_back_end decoders"
    if parts[1].startswith("g_stage["):
        return "u_back_end stages"
    if parts[1] in ("u_crossbar", "u_output"):
        return f"u_back_end.{parts[1]}"
    return "u_back_end rest"


def classify(instances):
    used, unknown = Counter(), Counter()
    for instance in instances:
        leaf = instance["name"].split(".")[-1]
        instance["kind"] = "unclassified"
        for kind, field, pattern in KINDS:
            if re.fullmatch(pattern, instance["cell"] if field == "cell" else leaf):
                instance["kind"] = kind
                used[kind] += 1
                break
        else:
            unknown[re.sub(r"\d+$", "", leaf)] += 1
        instance["unit"] = unit_of(instance)
    absent = [re.sub(r"\\d\+|\.\*", "*", pattern) for kind, field, pattern in KINDS if not used[kind]]
    return absent, unknown


def by_unit(members):
    groups = defaultdict(list)
    for member in members:
        groups[member["unit"]].append(member)
    return sorted(groups.items(), key=lambda item: (item[0].startswith("top:"), item[0])) + [("Total", members)]


# MAIN
def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("signoff", type=Path)
    arguments.add_argument("out", type=Path)
    arguments.add_argument("--limits", type=Path, default=Path("signoff/kokanee_txc.limits.toml"))
    arguments.add_argument("--instances", type=Path)
    options = arguments.parse_args()
    folder = options.signoff

    # SIGN-OFF FIGURES
    try:
        report = json.loads(read(folder / "report.json"))
        figures = {name: entry["value"] for name, entry in report["checks"]["power"]["figures"].items()}
        expected = {name: figures[f"{name}_power_mw"] for name in
                    ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")}
        expected["total"] = figures["power_mw"]
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{folder / 'report.json'}: no power figures ({error})")
    faults = []

    def agree(name, value):
        if abs(value - expected[name]) > TOLERANCE_MW:
            faults.append(f"{name} power {value:.3f} mW does not add up to report.json's "
                          f"{expected[name]:.3f} mW")

    # INSTANCES AND SRAM ESTIMATES
    instances = read_instances(options.instances or folder / "power" / "instances.tsv")
    everything = Tally(instances)
    for index, name in enumerate(("internal", "switching", "leakage")):
        agree(name, everything.power[index])
    if faults:
        fail("; ".join(faults))
    try:
        estimates = tomllib.loads(read(options.limits)).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{options.limits}: {error}")
    srams = [instance for instance in instances if instance["cell"].startswith("fakeram")]
    masters = Counter(sram["cell"] for sram in srams)
    if set(masters) - set(estimates):
        fail(f"{options.limits} has no macro_mw for {', '.join(sorted(set(masters) - set(estimates)))}")
    estimate = sum(estimates[master] * count for master, count in masters.items())
    absent, unknown = classify(instances)
    flops = {instance["name"]: instance for instance in instances if instance["kind"] == "flops"}

    # ACTIVITY, CLOCK GATES AND CLOCK PINS
    activity = read_activity(folder / "activity" / "activity.tcl")
    clock_rate = activity["clk"][0]
    gates = clock_gates(read_netlist(folder / "layout" / "final.v"), flops)
    libraries = re.findall(r'"([^"]+\.lib(?:\.gz)?)"', read(folder / "power" / "power.tcl"))
    clocked = list(flops.values()) + srams
    areas, views = read_liberty([Path(path) for path in libraries], {instance["cell"] for instance in clocked})
    for instance in clocked:
        pins = FLOP_PINS if instance["kind"] == "flops" else ("clk",)
        missing = [pin for pin in pins if f"{instance['name']}.{pin}" not in activity]
        if missing:
            fail(f"no activity on {instance['name']}.{missing[0]}")
        instance["activity"] = {pin: activity[f"{instance['name']}.{pin}"] for pin in pins}
        duties = {pin: duty for pin, (_, duty) in instance["activity"].items()}
        toggles = instance["activity"][pins[0]][0]
        instance["clock_pin"] = 1e3 * toggles * clock_energy(views[instance["cell"]], duties)

    # TOTALS AGAINST THE REPORT
    kinds = defaultdict(Tally)
    for instance in instances:
        kinds[instance["kind"]].add(instance)
    sram = kinds["SRAMs (Liberty)"]
    clock = sum(kinds[kind].total for kind in CLOCK_KINDS)
    rest = everything.total - clock - kinds["flops"].total - sram.total
    for name, value in (("clock", clock), ("sequential", kinds["flops"].total), ("combinational", rest),
                        ("macro", sram.total + estimate), ("total", everything.total + estimate)):
        agree(name, value)
    quiet = [flop for flop in flops.values()
             if flop["activity"]["CLK"][0] > 0 and not any(flop["activity"][pin][0] for pin in FLOP_PINS[1:])]
    quiet_estimate = sum(flop["clock_pin"] for flop in quiet)
    quiet_signoff = sum(flop["power"][0] for flop in quiet)
    if quiet and abs(quiet_estimate / quiet_signoff - 1) > 0.05:
        faults.append(f"clock pin estimate {quiet_estimate:.3f} mW against sign-off's {quiet_signoff:.3f} mW "
                      f"on the {len(quiet)} flops where only the clock toggles")
    if faults:
        fail("; ".join(faults))

    # SIGN-OFF POWER
    # The signed DEF lies beside the signed GDS; a frozen check's start is another DEF among the inputs.
    inputs = report.get("inputs", {})
    streamed = {Path(name).parent for name in inputs if name.endswith(".gds")}
    layout = next((f"{Path(name).name} {digest[:12]}" for name, digest in inputs.items()
                   if name.endswith(".def") and Path(name).parent in streamed), "unknown")
    lines = [
        f".. Generated by flow/power_breakdown.py from the sign-off run in {folder}",
        f"   (layout {layout}, verdict {report.get('verdict')}). Power in mW at TT in mode func, over",
        f"   the {figures.get('workload_ns', 0):.0f} ns workload window of test=workload.",
    ]
    sram_clock = sum(instance["clock_pin"] for instance in srams)
    kept = sram.power[1]
    budget = everything.total - sram.power[0] - sram.power[2] + estimate
    counts = " + ".join(f"{count} x {estimates[master]:.1f}" for master, count in
                        sorted(masters.items(), key=lambda item: -estimates[item[0]]))
    lines += heading("Sign-off power")
    lines += simple_table(["Part", "mW", "report.json"], [
        ["Instance table, internal + switching + leakage", mw(everything.total), "sum of the three figures"],
        [f"  SRAMs by Liberty ({len(srams)} fakeram)", mw(sram.total), ""],
        ["    clk pin internal power", mw(sram_clock), ""],
        ["    other internal power", mw(sram.power[0] - sram_clock), ""],
        ["    switching of the nets they drive", mw(kept), ""],
        ["    leakage", mw(sram.power[2]), ""],
        ["  rest of the block", mw(everything.total - sram.total), ""],
        [f"SRAM estimates, macro_mw ({counts})", mw(estimate), ""],
        ["SRAMs, Liberty + estimates", mw(sram.total + estimate), f"macro_power_mw {expected['macro']:.3f}"],
        ["Instance table + estimates", mw(everything.total + estimate), f"power_mw {expected['total']:.3f}"],
        ["Budget, SRAMs counted once by the estimates", mw(budget), ""],
    ])
    lines += paragraph(
        "Sign-off adds the SRAM estimates to an instance table that already holds the SRAMs' Liberty power, "
        f"so power_mw counts every SRAM twice and stands {everything.total + estimate - budget:.3f} mW above "
        "the budget. The budget takes the SRAMs' Liberty internal and leakage power out and the estimates in. "
        f"It keeps the {kept:.3f} mW of switching on the nets that the SRAMs drive, because the wires and the "
        f"loads draw it. Without it the budget is {budget - kept:.3f} mW.")
    lines.append("")
    lines += simple_table(["report.json figure", "mW", "From the instance table", "mW"], [
        ["clock_power_mw", mw(expected["clock"]), "clock tree buffers and clock gates", mw(clock)],
        ["sequential_power_mw", mw(expected["sequential"]), "flops", mw(kinds["flops"].total)],
        ["combinational_power_mw", mw(expected["combinational"]), "all other cells", mw(rest)],
        ["macro_power_mw", mw(expected["macro"]), "SRAMs by Liberty + estimates", mw(sram.total + estimate)],
        ["power_mw", mw(expected["total"]), "sum", mw(everything.total + estimate)],
    ])

    # BY KIND
    flop_clock = sum(flop["clock_pin"] for flop in flops.values())
    flop_power = kinds["flops"].power
    rows = []
    for kind in [kind for kind, _, _ in KINDS] + ["unclassified"]:
        if kind in kinds:
            rows.append(kinds[kind].row(kind))
        if kind == "flops":
            rows.append(["  clock pins (estimate)", "", mw(flop_clock), "", "", mw(flop_clock)])
            rows.append(["  rest", "", mw(flop_power[0] - flop_clock), mw(flop_power[1]), mw(flop_power[2]),
                         mw(sum(flop_power) - flop_clock)])
    rows.append(everything.row("Total, instance table"))
    rows.append(["SRAMs, specification estimates", len(srams), "", "", "", mw(estimate)])
    lines += heading("By kind")
    lines += simple_table(["Kind", "Cells", "Internal", "Switching", "Leakage", "Total"], rows)
    names = ", ".join(f"{prefix}* ({count})" for prefix, count in sorted(unknown.items()))
    unmatched = f"Names that match no pattern: {names}." if names else "Every instance matches a pattern."
    lines += paragraph(
        f"No instance matches {' or '.join(absent) or 'any other pattern'}. {unmatched} The clock draws "
        f"{clock + flop_clock + sram_clock:.3f} mW in all: {clock:.3f} in the tree and the clock gates, "
        f"{flop_clock:.3f} at the flops' clock pins and {sram_clock:.3f} at the SRAMs' clk pins.")

    # BY UNIT
    rows = []
    for unit, members in by_unit(instances):
        tally = Tally(members)
        macros = [member for member in members if member["kind"] == "SRAMs (Liberty)"]
        rows.append(tally.row(unit, sum(member["kind"] == "flops" for member in members))
                    + [mw(Tally(macros).total) if macros else ""])
    lines += heading("By unit")
    lines += simple_table(["Unit", "Cells", "Flops", "Internal", "Switching", "Leakage", "Total", "SRAM"], rows)

    # BY THRESHOLD VOLTAGE
    flavours = defaultdict(list)
    for instance in instances:
        if instance["kind"] != "tap, fill and decap":
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", instance["cell"])
            flavours[FLAVOURS[match[1]] if match else "SRAM macros"].append(instance)
    logic = sum(len(flavours[name]) for name in FLAVOURS.values())
    rows = []
    for name in [*FLAVOURS.values(), "SRAM macros"]:
        area = sum(areas.get(member["cell"], float("nan")) for member in flavours[name])
        portion = share(len(flavours[name]), logic) if name in FLAVOURS.values() else ""
        rows.append(Tally(flavours[name]).row(name, portion, f"{area:.1f}"))
    lines += heading("By threshold voltage")
    lines += simple_table(["Flavour", "Cells", "Share", "Area um2", "Internal", "Switching", "Leakage", "Total"],
                          rows)
    lines += paragraph(f"Area is the Liberty area. The {kinds['tap, fill and decap'].count} tap, fill and decap "
                       "cells are left out.")

    # REGISTER ACTIVITY
    rows = []
    for unit, members in by_unit(list(flops.values())):
        clocks = [flop["activity"]["CLK"][0] for flop in members]
        changes = [flop["activity"]["QN"][0] for flop in members]
        rows.append([unit, len(members), sum(flop["name"] in gates for flop in members),
                     share(sum(clocks) / clock_rate, len(members)), share(clocks.count(0), len(members)),
                     share(2 * sum(changes) / clock_rate, len(members)), share(changes.count(0), len(members))])
    lines += heading("Register activity")
    lines += simple_table(["Unit", "Flops", "Gated", "Clocked", "Never clocked", "Changes", "Never change"], rows)
    lines += paragraph(
        "Gated flops take their clock from a clock gate through buffers of the tree. Clocked is the mean share "
        f"of clock edges that reach the flops' clock pins (clk toggles {clock_rate:.6g} times a second), and "
        "Changes the mean share of cycles in which a flop's output toggles.")

    # FLOP CLOCK PINS
    rows = []
    ungated = [flop for flop in flops.values() if flop["name"] not in gates]
    gated = [flop for flop in flops.values() if flop["name"] in gates]
    for unit, members in by_unit(list(flops.values())) + [("ungated flops", ungated), ("gated flops", gated)]:
        tally = Tally(members)
        pins = sum(flop["clock_pin"] for flop in members)
        internal = tally.power[0]
        rows.append([unit, tally.count, mw(tally.total), mw(internal), mw(pins), share(pins, internal)])
    lines += heading("Flop clock pins")
    lines += simple_table(["Unit", "Flops", "Total", "Internal", "Clock pin", "Clock share"], rows)
    lines += paragraph(
        "The clock pin power of a flop is the Liberty internal_power of its cell's clock pin, read at "
        f"{CLOCK_SLEW:.0f} ps, weighted by the when conditions at the duties of D, SE, SI and QN and multiplied "
        f"by the clock pin's toggle rate. On the {len(quiet)} flops where only the clock toggles, this gives "
        f"{quiet_estimate:.3f} mW against sign-off's {quiet_signoff:.3f} mW of internal power.")

    options.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
