"""Writes the start layout of the derivative's frozen check from release 1.2's routed DEF.

The derivative's sign-off holds its pin order against release 1.2's routed layout ([frozen] of
signoff/kokanee_txc_32k.toml). That layout places release 1.2's tag SRAM, fakeram7_128x64, which
the derivative does not use, so its views are not among the derivative's and the full DEF cannot be
read beside them. This copy keeps the header, the outline, every component but those of the masters
named, and the pins line for line; rows, tracks, vias, nets and wires are left out. The pins'
layers, shapes, places and order are release 1.2's.

Usage: frozen_start.py ROUTED_DEF OUT_DEF MASTER...
"""
import re
import sys


def section(lines, name, source):
    try:
        start = next(i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].strip() == f"END {name}")
    except StopIteration:
        sys.exit(f"frozen_start: no {name} section in {source}")
    entries, entry = [], []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and entry:
            entries.append(entry)
            entry = []
        entry.append(line)
    if entry:
        entries.append(entry)
    count = int(lines[start].split()[1])
    if len(entries) != count:
        sys.exit(f"frozen_start: {name} section of {source} names {count} entries and holds {len(entries)}")
    return entries


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: frozen_start.py ROUTED_DEF OUT_DEF MASTER...")
    source, target, masters = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    lines = open(source).read().splitlines()
    header = [line for line in lines
              if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) ", line)]
    names = [line.split()[0] for line in header]
    if names != ["VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"]:
        sys.exit(f"frozen_start: header of {source} incomplete or out of order: {names}")
    components = section(lines, "COMPONENTS", source)
    kept = [entry for entry in components if entry[0].split()[2] not in masters]
    dropped = len(components) - len(kept)
    if dropped == 0:
        sys.exit(f"frozen_start: no component of {', '.join(sorted(masters))} in {source}")
    pins = section(lines, "PINS", source)
    out = header + [f"COMPONENTS {len(kept)} ;"] + [line for entry in kept for line in entry]
    out += ["END COMPONENTS", f"PINS {len(pins)} ;"] + [line for entry in pins for line in entry]
    out += ["END PINS", "END DESIGN", ""]
    with open(target, "w") as text:
        text.write("\n".join(out))
    print(f"frozen_start: {len(pins)} pins, {len(kept)} components of {source} in {target}, "
          f"{dropped} of {', '.join(sorted(masters))} left out")


main()
