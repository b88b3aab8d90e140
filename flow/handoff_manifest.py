import hashlib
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
    staged = manifest.with_name(manifest.name + ".new")
    staged.write_text("\n".join(lines) + "\n")
    staged.replace(manifest)
    print(f"handoff: manifest of {len(rows)} views at commit {commit[:7]}, {tree}")


if __name__ == "__main__":
    main()
