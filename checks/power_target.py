import json
import sys

report, limit = sys.argv[1], float(sys.argv[2])
try:
    figures = json.load(open(report))["figures"]
    power = float(figures["power_mw"])
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"FAIL power_target: no power_mw in {report}: {error}")
    sys.exit(1)

# The figure is sign-off's, which counts every SRAM twice; the SRAM part is printed beside it.
sram = figures.get("macro_power_mw")
detail = f", SRAMs {sram:.1f} mW of it" if isinstance(sram, (int, float)) else ""
if power > limit:
    print(f"FAIL power_target: {power:.2f} mW at TT on the workload, over {limit} mW{detail}")
    sys.exit(1)
print(f"PASS power_target: {power:.2f} mW at TT on the workload, at most {limit} mW{detail}")
