import re
import sys

# exit 1 when the placement is worse than its bar, 2 when an input cannot be read
NUMBER = r"(-?[0-9][0-9,]*\.[0-9]+)"
REPORT_LINES = {
    "period": r"period clk " + NUMBER,
    "wns": r"wns max " + NUMBER,
    "tns": r"tns max " + NUMBER,
}


def number(text):
    return float(text.replace(",", ""))


def placed_figures(path):
    figures = {}
    with open(path) as report:
        for line in report:
            for name, pattern in REPORT_LINES.items():
                match = re.fullmatch(pattern, line.strip())
                if match:
                    figures[name] = number(match.group(1))
    missing = [name for name in REPORT_LINES if name not in figures]
    if missing:
        print(f"{path}: no line for " + ", ".join(missing))
        sys.exit(2)
    return figures


# the row's figure, written as "is W ps (TNS T ps)"
def listed_figures(path, key):
    with open(path) as pending:
        rows = [line.split(None, 1) for line in pending if line.strip() and not line.startswith("#")]
    texts = [row[1] for row in rows if row[0] == key]
    if not texts:
        return None
    match = re.search(r"\bis " + NUMBER + r" ps \(TNS " + NUMBER + r" ps\)", texts[0])
    if len(texts) > 1 or not match:
        print(f"{path}: row {key} gives no figure as 'is W ps (TNS T ps)'")
        sys.exit(2)
    return number(match.group(1)), number(match.group(2))


report_path, pending_path = sys.argv[1:3]
placed = placed_figures(report_path)
listed = listed_figures(pending_path, "placed-setup")

# without a row the bar is the plan's, 5% of the period, on the worst slack alone
if listed is None:
    bars = {"wns": -0.05 * placed["period"]}
    source = "5% of the period"
else:
    bars = {"wns": listed[0], "tns": listed[1]}
    source = "the placed-setup row of " + pending_path

print(f"placed setup at SS, {placed['period']:.1f} ps: wns {placed['wns']:.1f} ps, tns {placed['tns']:.1f} ps; "
      f"bar from {source}: " + ", ".join(f"{name} {bar:.1f} ps" for name, bar in bars.items()))
worse = [name for name, bar in bars.items() if round(placed[name], 1) < round(bar, 1)]
if worse:
    print("FAIL placed " + " and ".join(worse) + " worse than the bar")
    sys.exit(1)
