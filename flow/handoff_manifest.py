import hashlib
import re
import subprocess
import sys
from pathlib import Path

VIEWS = [
    ("netlist", "{top}.v"),
    ("abstract", "{top}.lef"),
    ("timing ss", "{top}_ss.lib"),
    ("timing ff", "{top}_ff.lib"),
    ("parasitics ss", "{top}_ss.spef"),
    ("parasitics ff", "{top}_ff.spef"),
    ("constraints func", "{top}_func.sdc"),
    ("constraints shift", "{top}_shift.sdc"),
    ("layout", "{top}.gds"),
    ("scan chains", "{top}_chains.txt"),
]

SPARE_CELL = re.compile(r"^\s*(\w+)\s+((spare_\d+)_\w+)\s*\(")


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as view:
        for chunk in iter(lambda: view.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def spare_cells(netlist):
    groups = {}
    with open(netlist) as text:
        for line in text:
            match = SPARE_CELL.match(line)
            if match:
                master, name, group = match.groups()
                groups.setdefault(group, []).append((name, master))
    return groups


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_manifest.py HANDOFF_DIR TOP MANIFEST")
    folder, top, manifest = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])

    # VIEWS
    rows = []
    faults = []
    for view, pattern in VIEWS:
        name = pattern.format(top=top)
        path = folder / name
        if not path.is_file():
            faults.append(f"{view} view {name} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{view} view {name} is empty")
        else:
            rows.append((view, name, path.stat().st_size, digest(path)))
    if faults:
        manifest.unlink(missing_ok=True)
        for fault in faults:
            print(f"manifest: {fault}", file=sys.stderr)
        sys.exit(1)

    # SOURCE
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    if changes:
        names = ", ".join(line[3:] for line in changes[:5])
        if len(changes) > 5:
            names += f" and {len(changes) - 5} more"
        tree = f"work tree has changes ({names}), views may not match the commit"
    else:
        tree = "work tree clean"

    lines = [
        f"{top} hand-off views",
        f"commit {commit}",
        tree,
        "written by flow/handoff_manifest.py",
        "",
        f"{'view':<18} {'file':<22} {'bytes':>11}  sha256",
    ]
    for view, name, size, checksum in rows:
        lines.append(f"{view:<18} {name:<22} {size:>11}  {checksum}")

    # SPARE CELLS
    # A layout with spare cells lists each group's cells, for the metal-only ECOs that will use them.
    groups = spare_cells(folder / f"{top}.v")
    if groups:
        cells = sum(len(members) for members in groups.values())
        lines += ["", f"spare cells: {len(groups)} groups, {cells} cells", f"{'group':<10} {'cell':<18} master"]
        for group in sorted(groups, key=lambda name: int(name.split("_")[1])):
            for name, master in sorted(groups[group]):
                lines.append(f"{group:<10} {name:<18} {master}")

    staged = manifest.with_name(manifest.name + ".new")
    staged.write_text("\n".join(lines) + "\n")
    staged.replace(manifest)
    print(f"handoff: manifest of {len(rows)} views at commit {commit[:7]}, {tree}")
    if groups:
        print(f"handoff: {len(groups)} spare groups listed")


if __name__ == "__main__":
    main()
