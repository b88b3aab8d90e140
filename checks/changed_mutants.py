import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from changed_lines import PatchError, added_lines, closing as bracket_end, code, instance_lines, items, uncommented

SELECT = "changed_mutants::id"
PACKAGE = """package changed_mutants;
  function automatic int selected();
    int value;
    if (!$value$plusargs("changed_mutant=%d", value)) value = 0;
    return value;
  endfunction
  int id = selected();
endpackage
"""
BINARY = {"&": "|", "|": "&", "^": "|", "~^": "^", "^~": "^", "&&": "||", "||": "&&", "==": "!=",
          "!=": "==", "===": "!==", "!==": "===", "<": "<=", "<=": "<", ">": ">=", ">=": ">",
          "+": "-", "-": "+", "<<": ">>", ">>": "<<", "*": "+"}
UNARY = {"~": "", "!": "", "-": "", "&": "|", "|": "&", "^": "~^"}
CONSTANT = {"1'b0": "1'b1", "1'b1": "1'b0", "1'h0": "1'h1", "1'h1": "1'h0", "'0": "'1", "'1": "'0"}
SIZED = re.compile(r"^\d+'[sS]?[bBoOdDhH][0-9a-fA-F_]+$")
KEYWORDS = {"begin", "end", "else", "if", "case", "endcase", "default", "for", "always_ff", "always_comb",
            "always_latch", "always", "assign", "posedge", "negedge", "or", "int", "logic", "wire", "reg",
            "bit", "genvar", "generate", "endgenerate", "module", "endmodule", "unique", "priority"}
ONE_BIT = {"logic", "wire", "reg", "bit"}
TOKEN = re.compile(r"\s+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d[\d_]*(?:\.\d+)?|"
                   r"[A-Za-z_]\w*(?:::\w+)?(?:\.[A-Za-z_]\w*)*|\$\w+|"
                   r"===|!==|<<<|>>>|~\^|\^~|~&|~\||==|!=|<=|>=|&&|\|\||<<|>>|\*\*|[^\s]")
NAME = re.compile(r"^[A-Za-z_]\w*(?:::\w+)?(?:\.[A-Za-z_]\w*)*$")
DECLARATION = re.compile(r"^(?:(?:input|output|inout)\s+)?(?:var\s+)?((?:\w+::)?\w+)(?:\s+(?:signed|unsigned))?"
                         r"\s*((?:\[[^\]]*\]\s*)*)([A-Za-z_].*)$")
ITEM = re.compile(r"^([A-Za-z_]\w*)\s*((?:\[[^\]]*\]\s*)*)(?:=.*)?$")
TYPED_CONSTANT = re.compile(r"^localparam\s+(?:logic|bit)\b[^=]*?\b(\w+)\s*=")
STRUCT = re.compile(r"typedef\s+struct\s+packed\s*(?:signed\s*)?\{(.*?)\}\s*(\w+)\s*;", re.S)
PLAIN_DECLARATION = re.compile(r"^[\w:]+(?:\s+(?:signed|unsigned))?(?:\s*\[[^\]]*\])*\s+\w+(?:\s*\[[^\]]*\])*"
                               r"(?:\s*,\s*\w+(?:\s*\[[^\]]*\])*)*\s*;$")
PORT_DECLARATION = re.compile(r"^(?:input|output|inout)\b[^=;()]*[,;]?$|^(?:input|output|inout)\b[^=;()]*\);$")
CONSTANT_DECLARATION = re.compile(r"^(?:localparam|parameter)\b[^;]*;$")
TYPE_LINE = re.compile(r"^(?:typedef\b.*|\}\s*\w+\s*;)$")
QUIET = re.compile(r"^(?:(?:end\s+)?else\s+)?(?:begin|end|endcase|endgenerate|endmodule|endfunction|else|"
                   r"(?:always_ff|always_latch)\s*@\s*\([^)]*\)\s*(?:begin)?|always_comb\s*(?:begin)?|"
                   r"end\s+else(?:\s+begin)?|(?:unique\s+|priority\s+)?case\s*\(.*\)|for\s*\(.*\)\s*begin(?:\s*:\s*\w+)?|"
                   r"begin\s*:\s*\w+|end\s*:\s*\w+|default\s*:\s*begin|\w+\s*:\s*begin)?\s*;?$")
MODULE = re.compile(r"\bmodule\s+(?:(?:automatic|static)\s+)?([A-Za-z_]\w*)\s*(?:import\s+[\w:*,\s]+;\s*)*")
DIRECTION = re.compile(r"^(input|output|inout)\b")
PORT_NAME = re.compile(r"([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*$")
RESET = re.compile(r"\bif\s*\(\s*(?:!|~)\s*rst_n\s*\)|\bif\s*\(\s*rst\s*\)")


def tokens(text):
    return [match.group(0) for match in TOKEN.finditer(text)]


def operand_end(token):
    return token in (")", "]", "}") or re.match(r"[\w'$]", token) is not None


def split_top(text, separator=","):
    parts, depth, last = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[last:index])
            last = index + 1
    return parts + [text[last:]]


# DECLARED SHAPES
# A shape is (base type, packed ranges, unpacked ranges). Struct members take their shape from the
# packed structs of every design file, so a target such as pass_next.bc1_opaque is known to be one bit.
def structs(texts):
    found = {}
    for text in texts:
        body = "\n".join(code(line) for line in text.splitlines())
        for match in STRUCT.finditer(body):
            fields = {}
            for field in match.group(1).split(";"):
                parsed = DECLARATION.match(field.strip())
                if parsed:
                    for item in split_top(parsed.group(3)):
                        name = ITEM.match(item.strip())
                        if name:
                            fields[name.group(1)] = (parsed.group(1).split("::")[-1],
                                                     parsed.group(2).count("["), name.group(2).count("["))
            found[match.group(2)] = fields
    return found


def declarations(text, types):
    shapes = {}
    for line in text.splitlines():
        match = DECLARATION.match(re.sub(r"[\s;,)]*$", "", code(line)))
        if not match:
            continue
        base = match.group(1).split("::")[-1]
        if base not in ONE_BIT | {"int", "integer"} and base not in types:
            continue
        for item in split_top(match.group(3)):
            name = ITEM.match(item.strip())
            if name:
                shapes[name.group(1)] = (base, match.group(2).count("["), name.group(2).count("["))
    return shapes


def typed_constants(texts):
    return {match.group(1) for text in texts for line in text.splitlines()
            if (match := TYPED_CONSTANT.match(code(line)))}


class Scope:
    def __init__(self, text, types, constants):
        self.types = types
        self.shapes = declarations(text, types)
        self.constants = constants - set(self.shapes)

    def width(self, primary):
        """'one' for a one-bit primary, 'wide' for a wider one, None when it cannot be told."""
        parts = [item for item in tokens(primary) if not item.isspace()]
        if not parts or not NAME.match(parts[0]):
            return None
        names = parts[0].split(".")
        if names[0] not in self.shapes:
            return None
        base, packed, unpacked = self.shapes[names[0]]
        selectors = [("member", member) for member in names[1:]]
        index = 1
        while index < len(parts):
            if parts[index] == "[":
                close = closing(parts, index)
                if close < 0:
                    return None
                selectors.append(("index", "".join(parts[index + 1:close])))
                index = close + 1
            elif parts[index] == "." and index + 1 < len(parts) and NAME.match(parts[index + 1]):
                selectors += [("member", member) for member in parts[index + 1].split(".")]
                index += 2
            else:
                return None
        for kind, value in selectors:
            if kind == "member":
                if packed or unpacked or value not in self.types.get(base, {}):
                    return None
                base, packed, unpacked = self.types[base][value]
            elif ":" in value.replace("::", ""):
                return "wide"
            elif unpacked:
                unpacked -= 1
            elif packed:
                packed -= 1
            elif base in self.types or base in ("int", "integer"):
                base = "logic"
            else:
                return None
        return "one" if base in ONE_BIT and not packed and not unpacked else "wide"


def closing(parts, index):
    depth = 0
    for position in range(index, len(parts)):
        if parts[position] in ("[", "(", "{"):
            depth += 1
        elif parts[position] in ("]", ")", "}"):
            depth -= 1
            if depth == 0:
                return position
    return -1


def primary_end(parts, index):
    """Index past a name and its selects and members, as in quad_texel[0][3] or stage.bc1_opaque."""
    end = index + 1
    while end < len(parts):
        if parts[end] == "[":
            close = closing(parts, end)
            if close < 0:
                return end
            end = close + 1
        elif parts[end] == "." and end + 1 < len(parts) and NAME.match(parts[end + 1]):
            end += 2
        else:
            break
    return end


def matching(text, start, opening, closing_char):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing_char:
            depth -= 1
            if depth == 0:
                return index
    return -1


# MUTANTS OF AN EXPRESSION
def expression_mutants(text, scope, condition):
    """(description, mutated text) for every mutant of one expression."""
    parts = tokens(text)
    found = []

    def swapped(first, last, new, what):
        found.append((what, "".join(parts[:first] + [new] + parts[last:])))

    if condition:
        found.append(("condition inverted", f"!({text.strip()})"))
    previous = None
    index = 0
    while index < len(parts):
        token = parts[index]
        if token.isspace():
            index += 1
            continue
        binary = previous is not None and operand_end(previous)
        if token in BINARY and binary:
            swapped(index, index + 1, BINARY[token], f"'{token}' to '{BINARY[token]}'")
        elif token in UNARY and not binary:
            swapped(index, index + 1, UNARY[token],
                    f"unary '{token}' " + (f"to '{UNARY[token]}'" if UNARY[token] else "dropped"))
        elif token in CONSTANT:
            swapped(index, index + 1, CONSTANT[token], f"constant {token} to {CONSTANT[token]}")
        elif SIZED.match(token):
            swapped(index, index + 1, f"(~{token})", f"constant {token} inverted")
        elif NAME.match(token) and token not in KEYWORDS and (index + 1 == len(parts) or parts[index + 1] != "("):
            # Selects are kept whole, so their index expressions hold no mutant.
            end = primary_end(parts, index)
            primary = "".join(parts[index:end])
            if token in scope.constants and end == index + 1:
                swapped(index, end, f"(~{token})", f"constant {token} inverted")
            elif scope.width(primary) == "one":
                for value in ("1'b0", "1'b1"):
                    swapped(index, end, value, f"{primary} stuck at {value[-1]}")
            previous = parts[end - 1]
            index = end
            continue
        elif token == "?":
            # The condition of ?: runs back to the nearest open bracket, comma or other ?:.
            depth = 0
            start = index - 1
            while start >= 0:
                item = parts[start]
                if item in (")", "]", "}"):
                    depth += 1
                elif item in ("(", "[", "{"):
                    if depth == 0:
                        break
                    depth -= 1
                elif depth == 0 and item in (",", "?", ":"):
                    break
                start -= 1
            head = "".join(parts[:start + 1])
            cond = "".join(parts[start + 1:index])
            lead = cond[:len(cond) - len(cond.lstrip())]
            copy = head + lead + f"!({cond.strip()}) " + "".join(parts[index:])
            found.append((f"condition '{cond.strip()}' of ?: inverted", copy))
        previous = token
        index += 1
    return found


def value_mutants(text, width, what):
    """The whole value stuck: at 0 and 1 when one bit wide, else all zeros, all ones and inverted."""
    if width == "one":
        return [(f"{what} stuck at 0", "1'b0"), (f"{what} stuck at 1", "1'b1")]
    found = [(f"{what} all zeros", "'0"), (f"{what} all ones", "'1")]
    if not (text.strip() in CONSTANT or SIZED.match(text.strip())):
        found.append((f"{what} inverted", f"~({text.strip()})"))
    return found


def normal(text):
    key = re.sub(r"\s+", "", text)
    while key.startswith("(") and matching(key, 0, "(", ")") == len(key) - 1:
        key = key[1:-1]
    return key


def distinct(original, found):
    """Drops mutants that read as the original or as an earlier mutant of the same site."""
    seen = {normal(original)}
    kept, dropped = [], 0
    for what, text in found:
        if normal(text) in seen:
            dropped += 1
            continue
        seen.add(normal(text))
        kept.append((what, text))
    return kept, dropped


# PORT DIRECTIONS
# Directions come from the ANSI port list of each module, or from the body's port declarations for a
# list of bare names. A port that two declarations give different directions is left out, so that
# its direction is never guessed.
def port_directions(texts):
    found = {}
    for text in texts:
        body = uncommented(text)
        for match in MODULE.finditer(body):
            position = match.end()
            if body.startswith("#", position):
                position = bracket_end(body, body.index("(", position)) + 1
            list_start = re.compile(r"\s*\(").match(body, position)
            if not list_start:
                continue
            close = bracket_end(body, list_start.end() - 1)
            end = body.find("endmodule", close)
            if close < 0 or end < 0:
                continue
            ports = found.setdefault(match.group(1), {})
            declared = [item for _, item in items(body, list_start.end(), close)]
            if not any(DIRECTION.match(item) for item in declared):
                declared = [part for statement in re.findall(r";\s*((?:input|output|inout)\b[^;]*)", body[close:end])
                            for _, part in items(statement, 0, len(statement))]
            direction = None
            for item in declared:
                item = re.sub(r"=.*", "", item, flags=re.S).strip()
                if DIRECTION.match(item):
                    direction = DIRECTION.match(item).group(1)
                name = PORT_NAME.search(item)
                if direction and name:
                    ports.setdefault(name.group(1), set()).add(direction)
    return {module: {port: directions.pop() for port, directions in ports.items() if len(directions) == 1}
            for module, ports in found.items()}


# WHAT A LINE HOLDS
def skipped(line, role=None):
    """Why a line holds no mutant site, or None when it holds code. The role is the line's part in an
    instance, as instance_lines gives it."""
    body = code(line)
    if not line.strip():
        return "blank"
    if not body:
        return "comment"
    if PLAIN_DECLARATION.match(body) or PORT_DECLARATION.match(body) or TYPE_LINE.match(body):
        return "declaration"
    if CONSTANT_DECLARATION.match(body):
        return "constant declaration"
    if QUIET.match(body):
        return "block keywords"
    if role and role[0] == "header":
        return "instance header"
    if role and role[0] == "end" and body == ");":
        return "instance end"
    if role and role[0] == "parameter":
        return "parameter override"
    return None


def connection_skipped(place, role, directions):
    """'output connection' or 'inout connection' for a port that the instance drives, None for an
    input; the check fails when the direction cannot be found."""
    kind, master, instance, port = role
    if port is None:
        fail(f"{place} connects {master} {instance} by position or .*, so the direction of its ports "
             "cannot be found")
    if master not in directions:
        fail(f"no declaration of module {master} in the design files or models, so the direction of "
             f"port .{port} on {place} cannot be found")
    if port not in directions[master]:
        fail(f"module {master} declares no port {port} with one direction, so the direction of port .{port} "
             f"on {place} cannot be found")
    direction = directions[master][port]
    return None if direction == "input" else f"{direction} connection"


# SITES OF A LINE
# A site is a span of the line with its mutants: an if condition, the right-hand side of an
# assignment, a port connection, or a whole assignment that a reset branch may lose.
def line_sites(line, scope, in_reset):
    body = re.sub(r"//.*", "", line).rstrip()
    sites = []
    rest = 0
    match = re.match(r"^(\s*(?:end\s+)?(?:else\s+)?if\s*)\(", body)
    if match:
        close = matching(body, match.end(1), "(", ")")
        if close < 0:
            return None
        start = match.end(1) + 1
        sites.append(("expression", start, close, expression_mutants(body[start:close], scope, True)))
        rest = close + 1
    tail = body[rest:]
    statement = re.match(r"^(\s*(?:(?:[\w']+(?:\s*,\s*[\w']+)*|default)\s*:(?!:)\s*)?)(assign\s+)?"
                         r"([\w.\[\]{}:,+\-\s'()]*?)\s*(<=|=)\s*(.*?);\s*(?:end)?\s*$", tail)
    port = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*(?:\);)?\s*$", tail)
    if statement and not re.match(r"^\s*(?:logic|wire|reg|bit|int|localparam|parameter)\b", tail) \
            and statement.group(3).strip():
        start = rest + statement.start(5)
        end = rest + statement.end(5)
        value = body[start:end]
        found = value_mutants(value, scope.width(statement.group(3)), "right-hand side") + \
            expression_mutants(value, scope, False)
        sites.append(("expression", start, end, found))
        if in_reset and not statement.group(2):
            first = rest + statement.start(3)
            last = rest + tail.index(";", statement.end(5) - statement.start(0)) + 1
            sites.append(("statement", first, last, [("reset assignment dropped", None)]))
    elif port:
        start = rest + port.start(2)
        end = rest + port.end(2)
        value = body[start:end]
        if value.strip():
            found = value_mutants(value, scope.width(value), f"port .{port.group(1)}") + \
                expression_mutants(value, scope, False)
            sites.append(("expression", start, end, found))
    elif not sites:
        return None
    dropped = 0
    for index, (kind, start, end, found) in enumerate(sites):
        if kind == "expression":
            kept, count = distinct(body[start:end], found)
            sites[index] = (kind, start, end, kept)
            dropped += count
    return body, sites, dropped


def reset_lines(text):
    """Line numbers inside a reset branch: after 'if (!rst_n)' and before its begin closes."""
    inside = set()
    stack = []
    for number, line in enumerate(text.splitlines(), 1):
        body = code(line)
        if stack and stack[-1]:
            inside.add(number)
        reset = RESET.search(body) is not None
        if reset and not re.search(r"\bbegin\b", body):
            if re.search(r"[^=!<>]=|<=", body[RESET.search(body).end():]):
                inside.add(number)
        for word in re.findall(r"\bbegin\b|\bend\b", body):
            if word == "begin":
                stack.append(reset or bool(stack and stack[-1]))
            elif stack:
                stack.pop()
    return inside


# SCHEMA
# All mutants are built into one bench, each switched on by +changed_mutant=NUMBER, since one build
# takes minutes and a run takes a second.
def schema(body, sites, first):
    mutants = []
    number = first
    edits = []
    for kind, start, end, found in sites:
        original = body[start:end]
        if kind == "statement":
            mutants.append((number, found[0][0], original.strip()))
            edits.append((start, end, f"begin if ({SELECT} != {number}) {original} end"))
            number += 1
            continue
        if not found:
            continue
        arms = []
        for what, text in found:
            mutants.append((number, what, text.strip()))
            arms.append(f"({SELECT} == {number}) ? ({text.strip()}) : ")
            number += 1
        edits.append((start, end, "(" + "".join(arms) + f"({original.strip()}))"))
    edits.sort()
    # A dropped statement holds the expression site that lies inside it.
    merged = []
    for start, end, text in edits:
        if merged and start < merged[-1][1]:
            outer = merged.pop()
            inner_start = start - outer[0]
            original = body[outer[0]:outer[1]]
            new_inner = original[:inner_start] + text + original[end - outer[0]:]
            text = outer[2].replace(original, new_inner)
            start, end = outer[0], outer[1]
        merged.append((start, end, text))
    for start, end, text in reversed(merged):
        body = body[:start] + text + body[end:]
    return body, mutants, number


def run_bench(bench, plusargs, number, seconds, log, period):
    command = [str(bench), "+verilator+seed+1"] + plusargs + [f"+period_ns={period:g}", f"+changed_mutant={number}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        log.write_text(shlex.join(command) + "\ntimed out\n")
        return "hangs"
    text = result.stdout.decode(errors="replace")
    log.write_text(shlex.join(command) + "\n" + text)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    if result.returncode != 0:
        return f"exit code {result.returncode}"
    if re.search(r"^BENCH FAIL|%Error|%Fatal|Assertion failed", text, re.M) or verdicts[-1:] != ["PASS"]:
        return "fails"
    return None


def fail(message):
    print(f"FAIL changed_mutants: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--source", required=True, help="root of the patched copy")
    parser.add_argument("--design", required=True, help="the patched copy's design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--period", type=float, default=0.937, help="clock period of the bench runs in ns")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models for the bench")
    parser.add_argument("--list", action="store_true", help="write the mutated copy and list its mutants only")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of a bench run beside the design's own, such as '+test=misses +seed=15'")
    arguments = parser.parse_args()
    source, out = Path(arguments.source), Path(arguments.out)

    try:
        added = added_lines(arguments.patch, source)
    except PatchError as error:
        fail(str(error))
    if not added:
        fail(f"{arguments.patch} adds no RTL line")
    design = json.loads(Path(arguments.design).read_text())

    # MUTATED COPY
    mutated_dir = out / "rtl"
    subprocess.run(["rm", "-rf", str(out)], check=True)
    mutated_dir.mkdir(parents=True)
    design_texts = [Path(path).read_text() for path in design["files"] if Path(path).is_file()]
    missing = [path for path in arguments.models if not Path(path).is_file()]
    if missing:
        fail(f"no model file {', '.join(missing)}")
    directions = port_directions(design_texts + [Path(path).read_text() for path in arguments.models])
    types = structs(design_texts)
    constants = typed_constants(design_texts)
    mutants = []
    unread = []
    skips = []
    counts = {}
    equivalent = 0
    replaced = {}
    number = 1
    for name in sorted(added):
        text = (source / name).read_text()
        scope = Scope(text, types, constants)
        resets = reset_lines(text)
        roles = instance_lines(text)
        lines = text.splitlines()
        for line_number in sorted(added[name]):
            place = f"{name}:{line_number}"
            role = roles.get(line_number)
            reason = skipped(lines[line_number - 1], role)
            if not reason and role and role[0] == "several":
                unread.append(place)
                continue
            if not reason and role and role[0] == "port":
                reason = connection_skipped(place, role, directions)
            elif not reason and re.match(r"^\s*\.\w+\s*\(", lines[line_number - 1]):
                fail(f"{place} is a port connection of no instance that could be read, so its direction "
                     "cannot be found")
            if reason:
                skips.append((place, reason))
                continue
            parsed = line_sites(lines[line_number - 1], scope, line_number in resets)
            if parsed is None or not any(found for _, _, _, found in parsed[1]):
                unread.append(place)
                continue
            body, sites, dropped = parsed
            new_body, found, number = schema(body, sites, number)
            lines[line_number - 1] = new_body
            mutants += [(mutant, place, what, text) for mutant, what, text in found]
            counts[place] = len(found)
            equivalent += dropped
        target = mutated_dir / name.replace("/", "__")
        target.write_text("\n".join(lines) + "\n")
        replaced[(source / name).resolve()] = target

    total = sum(map(len, added.values()))
    reasons = {}
    for place, reason in skips:
        reasons[reason] = reasons.get(reason, 0) + 1
    for place, reason in skips:
        print(f"skipped {place}: {reason}")
    print(f"skipped {len(skips)} of {total} added lines that hold no executable code ("
          + ", ".join(f"{reason}: {count}" for reason, count in sorted(reasons.items())) + ")")
    for place, count in counts.items():
        print(f"line {place}: {count} mutant{'s' if count > 1 else ''}")
    print(f"{len(mutants)} mutants on {len(counts)} lines, {equivalent} more dropped as equal to the "
          "original or to another mutant of the same site")
    if unread:
        fail(f"no mutant site read on {', '.join(unread)}")
    if not mutants:
        fail(f"no mutant could be made from the lines that {arguments.patch} adds")
    (out / "changed_mutants_pkg.sv").write_text(PACKAGE)
    if arguments.list:
        for mutant, place, what, text in mutants:
            print(f"mutant {mutant}: {place}: {what}: {text}")
        return

    # BENCH
    # Built as sign-off builds the bench, with the package that selects the mutant read first.
    files = [str(replaced.get(Path(path).resolve(), path)) for path in design["files"]]
    if sum(Path(path).resolve() in replaced for path in design["files"]) != len(replaced):
        fail("a patched file is not in the design's file list")
    includes = [f"-I{path}" for path in design["inc"] + design["bench"]["inc"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.threads),
               "--MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--Mdir", str(out / "obj"), "--prefix", "Vbench",
               "--top-module", design["bench"]["top"], "-o", "bench"] + includes + \
        [str(out / "changed_mutants_pkg.sv")] + arguments.models + files + design["bench"]["files"]
    (out / "build.cmd").write_text(shlex.join(command) + "\n")
    start = time.time()
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the mutated bench did not build, see {out / 'build.log'}")
    print(f"built {len(mutants)} mutants of {total} added lines into one bench "
          f"in {time.time() - start:.0f} s")
    bench = out / "obj" / "bench"

    # RUNS
    # The bench must pass with no mutant on, and the time-out of a run follows its unmutated time.
    runs = [entry.split() for entry in design["bench"]["plusargs"] + arguments.run]
    names = [",".join(item.lstrip("+") for item in plusargs) for plusargs in runs]
    logs = out / "runs"
    logs.mkdir()
    limits = []
    for plusargs, name in zip(runs, names):
        begun = time.time()
        problem = run_bench(bench, plusargs, 0, 120, logs / f"0.{name}.log", arguments.period)
        if problem:
            fail(f"with no mutant on, run {name} {problem}")
        limits.append(max(20.0, 10 * (time.time() - begun)))

    def judge(mutant):
        for plusargs, name, limit in zip(runs, names, limits):
            problem = run_bench(bench, plusargs, mutant[0], limit, logs / f"{mutant[0]}.{name}.log",
                                arguments.period)
            if problem:
                return f"caught, {name} {problem}"
        return "SURVIVED"

    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        verdicts = list(pool.map(judge, mutants))

    survivors = 0
    for (mutant, place, what, text), verdict in zip(mutants, verdicts):
        print(f"mutant {mutant}: {place}: {what}: {verdict}")
        survivors += verdict == "SURVIVED"
    runs_text = f"{len(runs)} runs each at {arguments.period:g} ns"
    if survivors:
        fail(f"{survivors} of {len(mutants)} mutants of the changed lines survive the {runs_text}")
    print(f"PASS changed_mutants: all {len(mutants)} mutants of the changed lines caught by the {runs_text}")


main()
