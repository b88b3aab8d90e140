import re
from bisect import bisect_right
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


# INSTANCES
# Words that begin a statement or declaration, so a line that begins with one is never read as the
# master of an instance. Gate primitives are among them, so their instances are not read either.
KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "and", "assert", "assign", "assume", "automatic",
    "begin", "bit", "buf", "byte", "case", "casex", "casez", "class", "clocking", "const", "cover",
    "covergroup", "default", "defparam", "disable", "do", "else", "end", "endcase", "endclass",
    "endfunction", "endgenerate", "endinterface", "endmodule", "endpackage", "endtask", "enum", "export",
    "final", "for", "force", "foreach", "forever", "fork", "function", "generate", "genvar", "if", "import",
    "initial", "inout", "input", "int", "integer", "interface", "join", "let", "localparam", "logic",
    "longint", "modport", "module", "nand", "negedge", "nor", "not", "or", "output", "package", "parameter",
    "posedge", "primitive", "priority", "property", "real", "reg", "release", "repeat", "return", "sequence",
    "shortint", "signed", "static", "string", "struct", "supply0", "supply1", "task", "time", "tri",
    "typedef", "union", "unique", "unique0", "unsigned", "var", "void", "wait", "wand", "while", "wire",
    "wor", "xnor", "xor"}
WORD = re.compile(r"[ \t]*([A-Za-z_]\w*)\s*")
INSTANCE_NAME = re.compile(r"\s*([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*\(")
CONNECTION = re.compile(r"^\.(\w+)\s*(?:\(.*\))?$", re.S)


def uncommented(text):
    """The text with its comments blanked, so that offsets and line numbers stay those of the file."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"/\*.*?\*/|//[^\n]*", blank, text, flags=re.S)


def closing(text, start):
    """Offset of the bracket that closes the one at start, or -1."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index
    return -1


def items(text, first, last):
    """(offset, text) of each top-level comma-separated item between two offsets."""
    found, depth, start = [], 0, first
    for index in range(first, last):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
        elif text[index] == "," and depth == 0:
            found.append((start, text[start:index]))
            start = index + 1
    found.append((start, text[start:last]))
    return [(offset + len(item) - len(item.lstrip()), item.strip()) for offset, item in found if item.strip()]


def instance_lines(text):
    """What each line of a module instance holds, as {line number: (role, master, instance, port)}.
    The role is 'header' for the master, parameter list brackets and instance name, 'parameter' for
    a parameter override, 'port' for a connection (port None when made by position or .*), 'several'
    for a line with more than one of them, 'continued' for the further lines of one, and 'end' for
    the closing ');'. Only instances whose master begins its line are read."""
    body = uncommented(text)
    starts = [0] + [match.end() for match in re.finditer(r"\n", body)]

    def line_of(offset):
        return bisect_right(starts, offset)

    roles = {}
    for start in starts:
        word = WORD.match(body, start)
        if not word or word.group(1) in KEYWORDS:
            continue
        master, position, parameters = word.group(1), word.end(), []
        if body.startswith("#", position):
            bracket = re.compile(r"#\s*\(").match(body, position)
            if not bracket:
                continue
            close = closing(body, bracket.end() - 1)
            if close < 0:
                continue
            parameters = items(body, bracket.end(), close)
            position = close + 1
        name = INSTANCE_NAME.match(body, position)
        if not name or name.group(1) in KEYWORDS:
            continue
        close = closing(body, name.end() - 1)
        if close < 0 or not re.compile(r"\s*;").match(body, close + 1):
            continue
        ports = items(body, name.end(), close)

        held = {}
        for kind, found in (("parameter", parameters), ("port", ports)):
            for offset, item in found:
                match = CONNECTION.match(item)
                port = match.group(1) if kind == "port" and match else None
                if line_of(offset) in held:
                    held[line_of(offset)] = ("several", master, name.group(1), None)
                held.setdefault(line_of(offset), (kind, master, name.group(1), port))
                for number in range(line_of(offset) + 1, line_of(offset + len(item) - 1) + 1):
                    held.setdefault(number, ("continued", master, name.group(1), None))
        for number in range(line_of(word.start(1)), line_of(name.end() - 1) + 1):
            held.setdefault(number, ("header", master, name.group(1), None))
        held.setdefault(line_of(close), ("end", master, name.group(1), None))
        roles.update(held)
    return roles
