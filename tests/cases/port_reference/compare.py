import re
import sys

PATHS = ("in_out", "in_reg", "reg_reg", "reg_out")
CHECKS = (("max", "ss", "setup"), ("min", "ff", "hold"))
TIMERS = ("router", "openroad")

# Tolerances in ps
REGISTER_TOLERANCE = 0.5
PORT_TOLERANCE = 1.0
LEAST_SPREAD = 1.0

ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(.*?)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)")
ARRIVAL = re.compile(r"^\(clk \^\) r (-?\d+\.\d+):(-?\d+\.\d+)")


class Fault(Exception):
    pass


# REPORT READER
def sections(file_name):
    try:
        lines = open(file_name).read().splitlines()
    except OSError as error:
        raise Fault(f"{file_name}: {error.strerror}")
    found = {}
    key = None
    for line in lines:
        if line.startswith(("path ", "arrival ")):
            key = tuple(line.split())
            found[key] = []
        elif key:
            found[key].append(line)
    return found


# Pin and clock latency of the row just before the marker, which ends the clock path.
def clock_pin(rows, marker, name):
    edge = None
    for index, (delay, time, text) in enumerate(rows):
        if text.startswith("clock clk ("):
            edge = time
        if text == marker:
            if edge is None or index == 0:
                raise Fault(f"{name}: no clock path before '{marker}'")
            return rows[index - 1][2].split()[0], rows[index - 1][1] - edge
    raise Fault(f"{name} has no '{marker}' line")


def read_path(found, file_name, path, check, corner):
    name = f"{file_name}: path {path} {check} {corner}"
    lines = found.get(("path", path, check, corner))
    if lines is None:
        raise Fault(f"{name} is missing")
    slack = [float(match.group(1)) for match in map(SLACK.match, lines) if match]
    if len(slack) != 1:
        raise Fault(f"{name} has {len(slack)} slack lines")
    launch, capture = [], []
    half = launch
    for line in lines:
        if "data arrival time" in line:
            half = capture
        match = ROW.match(line)
        if match:
            half.append((float(match.group(1)), float(match.group(2)), match.group(3)))
    pessimism = [delay for delay, time, text in capture if text == "clock reconvergence pessimism"]
    if len(pessimism) != 1:
        raise Fault(f"{name} has no reconvergence pessimism line")
    return {
        "slack": slack[0],
        "launch": clock_pin(launch, "input external delay", name) if path.startswith("in_") else None,
        "capture": clock_pin(capture, "clock uncertainty", name) if path.endswith("_out") else None,
        "credit": pessimism[0] if check == "max" else -pessimism[0],
    }


def read_arrival(found, file_name, pin, corner):
    lines = found.get(("arrival", pin, corner), [])
    for match in map(ARRIVAL.match, lines):
        if match:
            return float(match.group(1)), float(match.group(2))
    raise Fault(f"{file_name}: no rising arrival at {pin} at {corner}")


# COMPARISON
# The router's timer takes the reference pin's latency from the other side of its derate at the
# output delay, so a path to an output port should lose the spread between early and late
# latency there, less the reconvergence pessimism that the router gives back.
def compare(files):
    found = {timer: sections(file_name) for timer, file_name in zip(TIMERS, files)}
    reports = {
        timer: {(path, check): read_path(found[timer], file_name, path, check, corner)
                for path in PATHS for check, corner, _ in CHECKS}
        for timer, file_name in zip(TIMERS, files)
    }

    failed = 0
    print(f"{'path':8} {'check':6} {'router':>8} {'openroad':>9} {'difference':>11} {'expected':>9}  result")
    for path in PATHS:
        for check, corner, label in CHECKS:
            router = reports["router"][(path, check)]
            openroad = reports["openroad"][(path, check)]
            difference = router["slack"] - openroad["slack"]
            if path == "reg_reg":
                expected, tolerance = 0.0, REGISTER_TOLERANCE
            elif path == "in_reg":
                expected, tolerance = 0.0, PORT_TOLERANCE
            else:
                pin = router["capture"][0]
                early, late = read_arrival(found["router"], files[0], pin, corner)
                if late - early < LEAST_SPREAD:
                    raise Fault(f"{pin} spreads by {late - early:.3f} ps at {corner}, too little to show a difference")
                expected = early - late + router["credit"] - openroad["credit"]
                tolerance = PORT_TOLERANCE
            good = abs(difference - expected) <= tolerance
            failed += not good
            print(f"{path:8} {label:6} {router['slack']:8.1f} {openroad['slack']:9.1f} "
                  f"{round(difference, 2) + 0.0:11.2f} {round(expected, 2) + 0.0:9.2f}  {'pass' if good else 'FAIL'}")

    print()
    print(f"{'timer':9} {'corner':6} {'reference pin':14} {'early':>7} {'late':>7} {'at launch':>10} {'at capture':>11}")
    for timer, file_name in zip(TIMERS, files):
        for check, corner, _ in CHECKS:
            launch = reports[timer][("in_out", check)]["launch"]
            capture = reports[timer][("in_out", check)]["capture"]
            if launch[0] != capture[0]:
                raise Fault(f"{file_name}: path in_out {check} {corner} does not launch and capture at one pin")
            early, late = read_arrival(found[timer], file_name, launch[0], corner)
            print(f"{timer:9} {corner:6} {launch[0]:14} {early:7.1f} {late:7.1f} {launch[1]:10.1f} {capture[1]:11.1f}")
    return failed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare.py ROUTER_REPORT OPENROAD_REPORT")
    try:
        failed = compare(sys.argv[1:])
    except Fault as fault:
        print(f"port_reference: FAIL, {fault}")
        sys.exit(1)
    if failed:
        print(f"port_reference: FAIL, {failed} paths off their expected difference")
        sys.exit(1)
    print("port_reference: the router's timer still takes the reference latency from the other side of the derate at output delays")


main()
