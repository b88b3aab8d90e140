import json
import re
import subprocess
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: patched_copy.py CONFIG OUT PATCH...")
    config, out, patches = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
    source = out / "src"
    subprocess.run(["rm", "-rf", str(source)], check=True)
    source.mkdir(parents=True)
    for folder in ("rtl", "tb", "model"):
        subprocess.run(["cp", "-r", folder, str(source / folder)], check=True)
    for patch in patches:
        with open(patch) as text:
            subprocess.run(["patch", "-p1", "-s", "-d", str(source)], stdin=text, check=True)

    # DESIGN AND FILE LIST
    # Every path that names a copied folder moves into the copy; the rest stay at the root.
    def moved(path):
        return str(source / path) if re.match(r"(rtl|tb|model)/", path) else path

    design = json.loads(Path("design.json").read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path) for path in design["bench"][key]]
    (source / "design.json").write_text(json.dumps(design, indent=1) + "\n")
    (source / "rtl" / "files.f").write_text("".join(path + "\n" for path in design["files"]))

    # SIGN-OFF CONFIGURATION
    text = Path(config).read_text()
    text, count = re.subn(r'^design = ".*"$', f'design = "{source / "design.json"}"', text, flags=re.M)
    if count != 1:
        sys.exit(f"patched_copy: no design line in {config}")
    (out / "signoff.toml").write_text(text)
    print(f"patched copy in {source}, configuration {out / 'signoff.toml'}")


main()
