#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01

# sign-off figures, by the row they are shown in
SIGNOFF_ROWS = [
    ("sign-off macro", "macro_power_mw"),
    ("sign-off sequential", "sequential_power_mw"),
    ("sign-off combinational", "combinational_power_mw"),
    ("sign-off clock", "clock_power_mw"),
    ("sign-off leakage (in the above)", "leakage_power_mw"),
    ("sign-off total", "power_mw"),
]

MACRO = re.compile(r"fakeram")
CLOCK_GATE = re.compile(r"ICG")
FLOP = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"(BUF|INV|CKINV)")
CLOCK_TREE = re.compile(r"(clkbuf_|clkload|macro_clock_buffer_)")
HOLD = re.compile(r"hold\d+$")

# flop rows, by the first level of the instance name
UNITS = [
    ("decoders", re.compile(r"gen_decoder$")),
    ("u_bank_mux", re.compile(r"u_bank_mux$")),
    ("u_scheduler", re.compile(r"u_scheduler$")),
    ("u_update_path", re.compile(r"u_update_path$")),
    ("u_flip_fifo", re.compile(r"u_flip_fifo$")),
    ("u_ingress", re.compile(r"u_ingress$")),
    ("u_regs", re.compile(r"u_regs$")),
    ("u_reg_port", re.compile(r"u_reg_port$")),
    ("synchronizers", re.compile(r"u_\w*sync$")),
]

ROWS = (
    ["macros, Liberty", "macros, assumed", "macro clock gates", "other clock gates",
     "clock tree", "hold cells"]
    + [f"flops, {unit}" for unit, _ in UNITS]
    + ["flops, other", "other buffers and inverters", "logic", "fillers, taps, decaps"]
)


class InputError(Exception):
    pass


def top_level(instance):
    return re.sub(r"\[.*", "", instance.split(".")[0])


def flop_row(instance):
    first = top_level(instance)
    for unit, pattern in UNITS:
        if pattern.match(first):
            return f"flops, {unit}"
    return "flops, other"


def classify(instance, cell):
    # an instance must match at most one of these groups, and buffers and logic take the rest
    matches = []
    if MACRO.match(cell):
        matches.append("macros, Liberty")
    if CLOCK_GATE.match(cell):
        matches.append("macro clock gates" if instance.startswith("gen_bank") else "other clock gates")
    if CLOCK_TREE.match(instance):
        matches.append("clock tree")
    if HOLD.match(instance):
        matches.append("hold cells")
    if FLOP.match(cell):
        matches.append(flop_row(instance))
    if PHYSICAL.match(cell):
        matches.append("fillers, taps, decaps")
    if not matches:
        matches.append("other buffers and inverters" if BUFFER.match(cell) else "logic")
    return matches


def read_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures section")
    values = {}
    for _, key in SIGNOFF_ROWS:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"{path}: figure {key} is missing or not a number")
        values[key] = float(value)
    return values


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    power = {row: 0.0 for row in ROWS}
    count = {row: 0 for row in ROWS}
    seen = set()
    total_w = 0.0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header is '{' '.join(header)}', not '{' '.join(HEADER)}'")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} columns, not {len(HEADER)}")
            instance, cell = fields[:2]
            if not instance or not cell:
                raise InputError(f"{path}:{number}: empty instance or cell name")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: power of {instance} is not a number")
            if not all(math.isfinite(value) for value in watts):
                raise InputError(f"{path}:{number}: power of {instance} is not finite")
            if instance in seen:
                raise InputError(f"{path}:{number}: instance {instance} is listed twice")
            seen.add(instance)
            rows = classify(instance, cell)
            if len(rows) > 1:
                raise InputError(f"{path}:{number}: {instance} ({cell}) is counted in {' and '.join(rows)}")
            row = rows[0]
            power[row] += watts[3] * 1e3
            count[row] += 1
            total_w += watts[3]
    if not seen:
        raise InputError(f"{path}: no instances")
    return power, count, total_w * 1e3


def groups(folder):
    if not folder.is_dir():
        raise InputError(f"{folder}: no such folder")
    figures = read_figures(folder)
    power, count, instance_mw = read_instances(folder)

    # the macros' assumed power is not in the instance table, only in the sign-off totals
    power["macros, assumed"] = figures["power_mw"] - instance_mw
    count["macros, assumed"] = None

    rows_mw = sum(value for row, value in power.items() if row != "macros, assumed")
    if abs(rows_mw - instance_mw) > TOLERANCE_MW:
        raise InputError(f"{folder}: groups add up to {rows_mw:.4f} mW, instances to {instance_mw:.4f} mW")

    # power_mw less the instances is the assumed power by construction, so the total is checked
    # with the assumed power taken from sign-off's macro group instead
    assumed_mw = figures["macro_power_mw"] - power["macros, Liberty"]
    total_mw = instance_mw + assumed_mw
    if abs(total_mw - figures["power_mw"]) > TOLERANCE_MW:
        raise InputError(
            f"{folder}: instances {instance_mw:.4f} mW plus assumed macro power {assumed_mw:.4f} mW "
            f"is {total_mw:.4f} mW, sign-off power_mw is {figures['power_mw']:.4f} mW")

    table = [(row, power[row], count[row]) for row in ROWS]
    table.append(("instances total", instance_mw, sum(value for value in count.values() if value)))
    table.append(("total", total_mw, None))
    table += [(name, figures[key], None) for name, key in SIGNOFF_ROWS]
    macros = count["macros, Liberty"]
    per_macro = power["macros, assumed"] / macros if macros else None
    return table, per_macro


def format_mw(value):
    if value is None:
        return ""
    text = f"{value:.2f}"
    return "0.00" if text == "-0.00" else text


def format_count(value):
    return "" if value is None else str(value)


def difference(first, second):
    return None if first is None or second is None else second - first


def build(labels, tables):
    names = [row[0] for row in tables[0]]
    head = ["group"]
    for label in labels:
        head += [f"{label} mW", "count"]
    if len(tables) > 1:
        head += [f"{labels[1]} - {labels[0]} mW", "count"]
    lines = []
    for index, name in enumerate(names):
        line = [name]
        for table in tables:
            line += [table[index][1], table[index][2]]
        if len(tables) > 1:
            line += [difference(tables[0][index][1], tables[1][index][1]),
                     difference(tables[0][index][2], tables[1][index][2])]
        lines.append(line)
    return head, lines


def print_table(head, lines, per_macro, labels):
    text = [head] + [
        [line[0]] + [format_mw(value) if column % 2 else format_count(value)
                     for column, value in enumerate(line[1:], start=1)]
        for line in lines
    ]
    widths = [max(len(row[column]) for row in text) for column in range(len(head))]
    rule_after = {"fillers, taps, decaps", "total"}
    for row in text:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(widths[column]) for column, cell in enumerate(row[1:], 1)]
        print("  ".join(cells).rstrip())
        if row[0] in rule_after or row is text[0]:
            print()
    for label, value in zip(labels, per_macro):
        if value is not None:
            print(f"{label}: assumed macro power is {value:.2f} mW per macro")


def write_csv(path, labels, lines):
    head = ["group"]
    for label in labels:
        head += [f"{label}_mw", f"{label}_count"]
    if len(labels) > 1:
        head += ["difference_mw", "difference_count"]
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(head)
        for line in lines:
            writer.writerow([line[0]] + [
                "" if value is None else (f"{value:.6f}" if column % 2 else str(value))
                for column, value in enumerate(line[1:], start=1)
            ])


def main():
    parser = argparse.ArgumentParser(description="Workload power of sign-off runs by group of instances.")
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folder")
    parser.add_argument("--label", action="append", default=[], help="name of a folder's column, once per folder")
    parser.add_argument("--csv", type=Path, help="also write the table to this CSV file")
    arguments = parser.parse_args()

    if arguments.label and len(arguments.label) != len(arguments.folders):
        raise InputError(f"{len(arguments.label)} labels for {len(arguments.folders)} folders")
    labels = arguments.label or [folder.resolve().name for folder in arguments.folders]

    results = [groups(folder) for folder in arguments.folders]
    head, lines = build(labels, [table for table, _ in results])
    print_table(head, lines, [per_macro for _, per_macro in results], labels)
    if arguments.csv:
        write_csv(arguments.csv, labels, lines)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        sys.exit(1)
