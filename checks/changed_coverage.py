import json
import re
import sys
from pathlib import Path

from changed_lines import PatchError, added_lines, code, instance_lines

UNCOVERED = re.compile(r"^(\S.*):(\d+)\t([^\t]*)\t([^\t]*)\t(.*)$")
POINT = re.compile(r"^C '(.*)' (\d+)$")
WIRING = re.compile(r"^\s*(assign\b|\.\w+\s*\()")
DECLARATION = re.compile(r"^\s*((input|output|inout)\b[^=]*[,;]?\s*(//.*)?$|(logic|wire|reg|bit)\b[^=]*;)")
CONSTANT = re.compile(r"^\s*(localparam|parameter)\b[^;]*[,;]?\s*(//.*)?$")
KEYWORD = re.compile(r"^\s*(begin|end|endcase|endgenerate|endfunction|endpackage|endmodule)\b\s*(:\s*\w+)?\s*(//.*)?$")


def fail(message):
    print(f"FAIL changed_coverage: {message}")
    sys.exit(1)


def spans(text):
    for part in text.split(","):
        first, _, last = part.partition("-")
        yield int(first), int(last or first)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: changed_coverage.py PATCH SOURCE COVERAGE_DIR")
    patch, source, folder = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    try:
        added = added_lines(patch, source)
    except PatchError as error:
        fail(str(error))
    changed = {(source / name).resolve(): {number: text for number, text in lines.items()
                                           if code(text) and not DECLARATION.match(text)
                                           and not CONSTANT.match(text)}
               for name, lines in added.items()}
    names = {(source / name).resolve(): name for name in added}
    roles = {(source / name).resolve(): instance_lines((source / name).read_text()) for name in added}
    total = sum(map(len, changed.values()))
    if not total:
        fail(f"{patch} adds no RTL code line")

    # SIGN-OFF'S COVERAGE RUN
    report = folder.parent / "report.json"
    if not report.is_file():
        fail(f"no sign-off report {report}")
    coverage = json.loads(report.read_text()).get("checks", {}).get("coverage")
    if not coverage or coverage.get("status") not in ("pass", "fail"):
        fail(f"the coverage check of {report} did not run to a verdict")
    uncovered_file = folder / "uncovered.txt"
    if not uncovered_file.is_file():
        fail(f"no {uncovered_file}")

    # POINTS ON THE CHANGED LINES
    # The runs' line and branch points show that the run read the patched copy, and how many points
    # lie on the changed lines; the verdict comes from the list of what was not reached.
    counts = {}
    pointed = set()
    for data in sorted(folder.glob("line0/*.dat")):
        for line in data.read_text(errors="replace").splitlines():
            match = POINT.match(line)
            if not match:
                continue
            keys = dict(re.findall(r"\x01(\w+)\x02([^\x01]*)", match.group(1)))
            if keys.get("t") not in ("line", "branch") or "f" not in keys:
                continue
            file = Path(keys["f"]).resolve()
            if file not in changed:
                continue
            reach = [number for first, last in spans(keys.get("S", keys["l"])) for number in range(first, last + 1)]
            for number in reach:
                if number in changed[file]:
                    point = (file, keys["l"], keys.get("n"), keys["t"], keys.get("o"))
                    counts[point] = counts.get(point, 0) + int(match.group(2))
                    pointed.add((file, number))
    # A continuous assignment or a port connection holds no line or branch point of the simulator, so
    # such a line is left to the changed-code mutant check, which sticks each of them at 0 and 1. An
    # instance's header and closing line and a bare block keyword hold no logic. Any other changed line
    # without a point means that the run did not read the patched copy.
    pointless = [(file, number) for file in changed for number in changed[file] if (file, number) not in pointed]
    if not counts:
        fail(f"no coverage point of any changed line in {folder}/line0, so the run did not read the patched copy")
    structural = []
    for file, number in pointless:
        text = changed[file][number]
        if roles[file].get(number, ("",))[0] in ("header", "end") or KEYWORD.match(text):
            structural.append((file, number))
            print(f"no point: {names[file]}:{number} {text.strip()} (structural)")
            continue
        if not WIRING.match(text):
            fail(f"no coverage point on {names[file]}:{number}, which is no continuous assignment or port "
                 f"connection, so the run did not read the patched copy")
        print(f"no point: {names[file]}:{number} {text.strip()} (left to the mutant check)")

    missed = []
    for line in uncovered_file.read_text().splitlines():
        if not line.strip():
            continue
        match = UNCOVERED.match(line)
        if not match:
            fail(f"unparsed line in {uncovered_file}: {line}")
        file, number = Path(match.group(1)).resolve(), int(match.group(2))
        if file in changed and number in changed[file]:
            missed.append(f"{names[file]}:{number} ({match.group(4)}) {match.group(5).strip()}")

    lines_points = sum(1 for point in counts if point[3] == "line")
    branch_points = sum(1 for point in counts if point[3] == "branch")
    figure = (f"{total} changed code lines in {len(changed)} file{'s' if len(changed) != 1 else ''}, {lines_points} line and {branch_points} "
              f"branch points on them, {len(pointless) - len(structural)} assignments or connections without a point")
    if structural:
        figure += f", {len(structural)} structural lines without a point"
    for item in missed:
        print(f"not covered: {item}")
    if missed:
        fail(f"{len(missed)} of the changed lines and branches never reached ({', '.join(missed)}); {figure}")
    print(f"PASS changed_coverage: all reached, {figure}")


main()
