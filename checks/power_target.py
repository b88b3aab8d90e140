import json
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: power_target.py REPORT LIMIT_MW [PERIOD_NS]")
report, limit = sys.argv[1], float(sys.argv[2])
period = float(sys.argv[3]) if len(sys.argv) == 4 else None
try:
    figures = json.load(open(report))["figures"]
    power = float(figures["power_mw"])
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"FAIL power_target: no power_mw in {report}: {error}")
    sys.exit(1)

# ENERGY PER CYCLE
# With the clock period given, power and its limit are also stated as energy a cycle (mW x ns = pJ).
energy = limit_energy = ""
if period is not None:
    energy = f" ({power * period:.1f} pJ a cycle at {period:g} ns)"
    limit_energy = f" ({limit * period:.1f} pJ)"

# The figure is sign-off's, which counts every SRAM twice; the SRAM part is printed beside it.
sram = figures.get("macro_power_mw")
detail = f", SRAMs {sram:.1f} mW of it" if isinstance(sram, (int, float)) else ""
if power > limit:
    print(f"FAIL power_target: {power:.2f} mW{energy} at TT on the workload, over {limit} mW{limit_energy}{detail}")
    sys.exit(1)
print(f"PASS power_target: {power:.2f} mW{energy} at TT on the workload, at most {limit} mW{limit_energy}{detail}")
