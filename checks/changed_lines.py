import re
from pathlib import Path

HUNK = re.compile(r"^@@ -\d+(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
RTL = (".sv", ".v", ".svh", ".vh")


class PatchError(Exception):
    pass


def code(text):
    return re.sub(r"//.*", "", text).strip()


def hunks(patch):
    """(path, stated first line, new-side lines with a flag for the added ones) for each RTL hunk."""
    path = Path(patch)
    if not path.is_file():
        raise PatchError(f"no patch {patch}")
    found = []
    target = None
    old = new = 0
    for line in path.read_text().splitlines():
        if old > 0 or new > 0:
            if line.startswith("+"):
                new -= 1
                lines.append((line[1:], True))
            elif line.startswith("-"):
                old -= 1
            elif line.startswith(" ") or line == "":
                old -= 1
                new -= 1
                lines.append((line[1:], False))
            elif not line.startswith("\\"):
                raise PatchError(f"{patch}: hunk of {target} ends early at '{line}'")
            continue
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            target = None if name == "/dev/null" or not name.endswith(RTL) else name.split("/", 1)[1]
            continue
        match = HUNK.match(line)
        if match:
            old = int(match.group(1) or 1)
            new = int(match.group(3) or 1)
            lines = []
            if target is not None:
                found.append((target, int(match.group(2)), lines))
    return found


def added_lines(patch, source):
    """RTL lines that a unified diff adds, as {path: {line number in the patched copy: text}}. A hunk
    is looked for where it says, then ever further away, as patch places a hunk that moved."""
    added = {}
    for name, stated, lines in hunks(patch):
        file = Path(source) / name
        if not file.is_file():
            raise PatchError(f"{name} of the patch is not in {source}")
        text = file.read_text().splitlines()
        block = [line for line, _ in lines]
        place = None
        for offset in range(len(text) + 1):
            for start in (stated - 1 - offset, stated - 1 + offset):
                if 0 <= start <= len(text) - len(block) and text[start:start + len(block)] == block:
                    place = start
                    break
            if place is not None:
                break
        if place is None:
            raise PatchError(f"the hunk at {name}:{stated} of the patch is not in {file}")
        for index, (line, new) in enumerate(lines):
            if new:
                added.setdefault(name, {})[place + index + 1] = line
    return added
