import re
import statistics
import sys
from pathlib import Path

STAGES = ("clock_tree", "global_route", "detailed_route")
BOUND_PS = 3.0
ENDPOINT = re.compile(r"^(\S+) (?:\(\S+\) )?\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")


def fail(message):
    print(f"FAIL timer_agreement: {message}")
    sys.exit(1)


HEADER = re.compile(r"^((max|min)_delay/(setup|hold) group \S+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")


def endpoints(path):
    if not path.is_file():
        fail(f"{path} is missing")
    slack = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        match = ENDPOINT.match(line)
        if match:
            slack[match.group(1).replace("\\", "")] = float(match.group(4))
        elif line and not HEADER.match(line):
            fail(f"{path}: unread line '{line}'")
    if not slack:
        fail(f"{path} holds no endpoint")
    return slack


def compare(router, sta):
    shared = [name for name in sta if name in router]
    if len(shared) < 0.99 * len(sta):
        fail(f"only {len(shared)} of {len(sta)} endpoints are in both reports")
    ports = [router[name] - sta[name] for name in shared if "/" not in name]
    registers = [router[name] - sta[name] for name in shared if "/" in name]
    return {
        "worst": (min(router.values()), min(sta.values())),
        "miss_valid": (router.get("miss_valid"), sta.get("miss_valid")),
        "ports": (min(ports), statistics.mean(ports), max(ports)),
        "registers": (min(registers), statistics.median(registers), max(registers)),
    }


def signoff_hold(path):
    if not path.is_file():
        fail(f"{path} is missing")
    slack = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "min", "hold"]:
            name = fields[5].replace("\\", "")
            slack[name] = min(1000.0 * float(fields[4]), slack.get(name, 1e9))
    if not slack:
        fail(f"{path} holds no hold slack")
    return slack


# HOLD MARGIN
# How much each stage's reading of hold at FF overstates sign-off's on the finished layout, over the
# ends that sign-off finds within 30 ps. The repair margin of a stage must cover what it overstates.
def hold_drift(out, signoff):
    final = signoff_hold(signoff)
    near = {name: value for name, value in final.items() if value < 30.0}
    print(f"hold at FF against sign-off on the finished layout, {len(near)} ends within 30 ps there:")
    print(f"{'stage':<15}{'ends':>6}{'median':>8}{'95%':>8}{'99%':>8}{'most':>8}")
    for stage in STAGES:
        router = endpoints(out / stage / "restated_ff_min.txt")
        drift = sorted(router[name] - near[name] for name in near if name in router)
        if len(drift) < 0.9 * len(near):
            fail(f"{stage}: only {len(drift)} of {len(near)} near ends found")
        pick = lambda share: drift[min(len(drift) - 1, int(share * len(drift)))]
        print(f"{stage:<15}{len(drift):>6}{pick(0.5):>8.1f}{pick(0.95):>8.1f}{pick(0.99):>8.1f}{drift[-1]:>8.1f}")


def main():
    global STAGES
    out = Path(sys.argv[1])
    if len(sys.argv) > 3:
        STAGES = tuple(sys.argv[3:])
    rows = []
    missed = []
    for stage in STAGES:
        for check, sta_name in (("ss_max", "sta_ss_max.txt"), ("ff_min", "sta_ff_min.txt")):
            sta = endpoints(out / stage / sta_name)
            for tag in ("given", "restated"):
                figures = compare(endpoints(out / stage / f"{tag}_{check}.txt"), sta)
                rows.append((stage, check, tag, figures))
                if tag != "restated":
                    continue
                for item in ("worst", "miss_valid"):
                    router, signoff = figures[item]
                    if router is None or signoff is None:
                        fail(f"{stage} {check}: no {item} in a report")
                    if abs(router - signoff) > BOUND_PS:
                        missed.append(f"{stage} {check} {item} {router:.1f} against {signoff:.1f} ps")
                if max(abs(figures["ports"][0]), abs(figures["ports"][2])) > BOUND_PS:
                    missed.append(f"{stage} {check} port endpoints off by {figures['ports'][0]:.1f} to "
                                  f"{figures['ports'][2]:.1f} ps")

    print(f"{'stage':<15}{'check':<8}{'ports':<10}{'worst':>16}{'miss_valid':>18}"
          f"{'port ends off':>24}{'register ends off':>26}")
    for stage, check, tag, figures in rows:
        worst = "%7.1f / %6.1f" % figures["worst"]
        feed = "%7.1f / %6.1f" % figures["miss_valid"]
        ports = "%6.1f %6.1f %6.1f" % figures["ports"]
        registers = "%7.1f %6.1f %6.1f" % figures["registers"]
        print(f"{stage:<15}{check:<8}{tag:<10}{worst:>16}{feed:>18}{ports:>24}{registers:>26}")
    print("slack in ps as the router's timer / sign-off's timer on the same parasitics; ends off: router less")
    print("sign-off, least, mean (median for registers) and most")
    if len(sys.argv) > 2:
        hold_drift(out, Path(sys.argv[2]))
    if missed:
        fail("; ".join(missed))
    print(f"PASS timer_agreement: worst slack, feed-through and port ends within {BOUND_PS} ps at every stage")


main()
