import json
import sys


def total_leakage(path):
    with open(path) as report:
        power = json.load(report)
    value = power["Total"]["leakage"]
    if not isinstance(value, (int, float)) or value <= 0:
        raise SystemExit(f"{path}: no total leakage")
    return value


before_path, after_path = sys.argv[1:3]
before = total_leakage(before_path)
after = total_leakage(after_path)
print(f"TT leakage {before * 1e6:.2f} uW before recovery, {after * 1e6:.2f} uW after, "
      f"{100 * (after - before) / before:+.2f}%")
if after >= before:
    print("FAIL leakage recovery did not lower the TT leakage")
    sys.exit(1)
