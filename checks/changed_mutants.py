import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from changed_lines import PatchError, added_lines, code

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
KEYWORDS = {"begin", "end", "else", "if", "case", "endcase", "default", "for", "always_ff", "always_comb",
            "always_latch", "always", "assign", "posedge", "negedge", "or", "int", "logic", "wire", "reg",
            "bit", "genvar", "generate", "endgenerate", "module", "endmodule", "unique", "priority"}
TOKEN = re.compile(r"\s+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d[\d_]*(?:\.\d+)?|"
                   r"[A-Za-z_]\w*(?:::\w+)?(?:\.[A-Za-z_]\w*)*|\$\w+|"
                   r"===|!==|<<<|>>>|~\^|\^~|~&|~\||==|!=|<=|>=|&&|\|\||<<|>>|\*\*|[^\s]")
DECLARATION = re.compile(r"^\s*(?:(?:input|output|inout)\s+)?(?:logic|wire|reg|bit)\b(?:\s+(?:signed|unsigned))?"
                         r"\s*((?:\[[^\]]*\]\s*)*)(.*?)\s*(?:;|,|\);|\))?$")
PLAIN_DECLARATION = re.compile(r"^[\w:]+(?:\s*\[[^\]]*\])*\s+\w+(?:\s*\[[^\]]*\])*(?:\s*,\s*\w+(?:\s*\[[^\]]*\])*)*\s*;$")
QUIET = re.compile(r"^(?:(?:end\s+)?else\s+)?(?:begin|end|endcase|endgenerate|endmodule|endfunction|else|"
                   r"(?:always_ff|always_latch)\s*@\s*\([^)]*\)\s*(?:begin)?|always_comb\s*(?:begin)?|"
                   r"end\s+else(?:\s+begin)?|(?:unique\s+|priority\s+)?case\s*\(.*\)|for\s*\(.*\)\s*begin(?:\s*:\s*\w+)?|"
                   r"begin\s*:\s*\w+|end\s*:\s*\w+|default\s*:\s*begin|\w+\s*:\s*begin)?\s*;?$")
RESET = re.compile(r"\bif\s*\(\s*(?:!|~)\s*rst_n\s*\)|\bif\s*\(\s*rst\s*\)")


def tokens(text):
    return [match.group(0) for match in TOKEN.finditer(text)]


def operand_end(token):
    return token in (")", "]", "}") or re.match(r"[\w'$]", token) is not None


# DECLARED WIDTHS
# A name declared without a packed range is one bit, and one index into a name with a single packed
# range and no unpacked one is one bit too.
def widths(text):
    single, vectors = set(), set()
    for line in text.splitlines():
        match = DECLARATION.match(code(line))
        if not match:
            continue
        ranges = re.findall(r"\[", match.group(1))
        for item in match.group(2).split(","):
            item = item.strip().rstrip(")").strip()
            name = re.match(r"(\w+)\s*(\[)?", item)
            if not name or name.group(2):
                continue
            if not ranges:
                single.add(name.group(1))
            elif len(ranges) == 1:
                vectors.add(name.group(1))
    return single, vectors


def matching(text, start, opening, closing):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index
    return -1


# MUTANTS OF AN EXPRESSION
def expression_mutants(text, single, vectors, condition):
    """(description, mutated text) for every mutant of one expression."""
    parts = tokens(text)
    found = []

    def swapped(index, new, what):
        copy = list(parts)
        copy[index] = new
        found.append((what, "".join(copy)))

    if condition:
        found.append(("condition inverted", f"!({text})"))
    previous = None
    for index, token in enumerate(parts):
        if token.isspace():
            continue
        binary = previous is not None and operand_end(previous)
        if token in BINARY and binary:
            swapped(index, BINARY[token], f"'{token}' to '{BINARY[token]}'")
        elif token in UNARY and not binary:
            swapped(index, UNARY[token], f"unary '{token}' " + (f"to '{UNARY[token]}'" if UNARY[token] else "dropped"))
        elif token in CONSTANT:
            swapped(index, CONSTANT[token], f"constant {token} to {CONSTANT[token]}")
        elif token in single and (index + 1 == len(parts) or parts[index + 1] not in ("[", "(")):
            for value in ("1'b0", "1'b1"):
                swapped(index, value, f"{token} stuck at {value[-1]}")
        elif token in vectors and index + 1 < len(parts) and parts[index + 1] == "[":
            close = index + 1
            while close < len(parts) and parts[close] != "]":
                close += 1
            inside = "".join(parts[index + 2:close])
            if close < len(parts) and ":" not in inside and "[" not in inside and \
                    (close + 1 == len(parts) or parts[close + 1] != "["):
                for value in ("1'b0", "1'b1"):
                    copy = parts[:index] + [value] + parts[close + 1:]
                    found.append((f"{token}[{inside}] stuck at {value[-1]}", "".join(copy)))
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
    return found


# SITES OF A LINE
# A site is a span of the line with its mutants: an if condition, the right-hand side of an
# assignment, a port connection, or a whole assignment that a reset branch may lose.
def line_sites(line, single, vectors, in_reset):
    body = re.sub(r"//.*", "", line).rstrip()
    sites = []
    rest = 0
    match = re.match(r"^(\s*(?:end\s+)?(?:else\s+)?if\s*)\(", body)
    if match:
        close = matching(body, match.end(1), "(", ")")
        if close < 0:
            return None
        start = match.end(1) + 1
        sites.append(("expression", start, close,
                      expression_mutants(body[start:close], single, vectors, True)))
        rest = close + 1
    tail = body[rest:]
    statement = re.match(r"^(\s*(?:assign\s+)?)([\w.\[\]{}:,+\-\s'()]*?)\s*(<=|=)\s*(.*?);\s*(?:end)?\s*$", tail)
    port = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*(?:\);)?\s*$", tail)
    if statement and not re.match(r"^\s*(?:logic|wire|reg|bit|int|localparam|parameter)\b", tail) \
            and statement.group(2).strip():
        start = rest + statement.start(4)
        end = rest + statement.end(4)
        sites.append(("expression", start, end, expression_mutants(body[start:end], single, vectors, False)))
        if in_reset and not statement.group(1).strip():
            first = rest + statement.start(2)
            last = rest + tail.index(";", statement.end(4) - statement.start(0)) + 1
            sites.append(("statement", first, last, [("reset assignment dropped", None)]))
    elif port:
        start = rest + port.start(2)
        end = rest + port.end(2)
        sites.append(("expression", start, end, expression_mutants(body[start:end], single, vectors, False)))
    elif not sites and not QUIET.match(tail.strip()) and not PLAIN_DECLARATION.match(tail.strip()) \
            and not re.match(r"^(?:input|output|inout)\b[^=;()]*[,;]?$", tail.strip()):
        return None
    return body, sites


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


def run_bench(bench, plusargs, number, seconds, log):
    command = [str(bench), "+verilator+seed+1"] + plusargs + ["+period_ns=0.937", f"+changed_mutant={number}"]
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
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models for the bench")
    parser.add_argument("--list", action="store_true", help="write the mutated copy and list its mutants only")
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
    mutants = []
    unread = []
    replaced = {}
    number = 1
    for name in sorted(added):
        text = (source / name).read_text()
        single, vectors = widths(text)
        resets = reset_lines(text)
        lines = text.splitlines()
        for line_number in sorted(added[name]):
            if not code(lines[line_number - 1]):
                continue
            parsed = line_sites(lines[line_number - 1], single, vectors, line_number in resets)
            if parsed is None:
                unread.append(f"{name}:{line_number}")
                continue
            body, sites = parsed
            new_body, found, number = schema(body, sites, number)
            lines[line_number - 1] = new_body
            mutants += [(mutant, f"{name}:{line_number}", what, text) for mutant, what, text in found]
        target = mutated_dir / name.replace("/", "__")
        target.write_text("\n".join(lines) + "\n")
        replaced[(source / name).resolve()] = target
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
    print(f"built {len(mutants)} mutants of {sum(map(len, added.values()))} added lines into one bench "
          f"in {time.time() - start:.0f} s")
    bench = out / "obj" / "bench"

    # RUNS
    # The bench must pass with no mutant on, and the time-out of a run follows its unmutated time.
    runs = [entry.split() for entry in design["bench"]["plusargs"]]
    names = [",".join(item.lstrip("+") for item in plusargs) for plusargs in runs]
    logs = out / "runs"
    logs.mkdir()
    limits = []
    for plusargs, name in zip(runs, names):
        begun = time.time()
        problem = run_bench(bench, plusargs, 0, 120, logs / f"0.{name}.log")
        if problem:
            fail(f"with no mutant on, run {name} {problem}")
        limits.append(max(20.0, 10 * (time.time() - begun)))

    def judge(mutant):
        for plusargs, name, limit in zip(runs, names, limits):
            problem = run_bench(bench, plusargs, mutant[0], limit, logs / f"{mutant[0]}.{name}.log")
            if problem:
                return f"caught, {name} {problem}"
        return "SURVIVED"

    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        verdicts = list(pool.map(judge, mutants))

    survivors = 0
    for (mutant, place, what, text), verdict in zip(mutants, verdicts):
        print(f"mutant {mutant}: {place}: {what}: {verdict}")
        survivors += verdict == "SURVIVED"
    runs_text = f"{len(runs)} runs each"
    if survivors:
        fail(f"{survivors} of {len(mutants)} mutants of the changed lines survive the {runs_text}")
    print(f"PASS changed_mutants: all {len(mutants)} mutants of the changed lines caught by the {runs_text}")


main()
