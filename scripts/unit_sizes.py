#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
FLOP = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^fakeram")

# units of the plan, by top instance
UNITS = [
    ("component decoders", r"^gen_decoder\[\d\]\.u_decoder$", 24000),
    ("crossing-syndrome update path", r"^u_update_path$", 9000),
    ("flip FIFO and flip link", r"^u_flip_fifo$", 4000),
    ("bank muxing, issue, hazard check", r"^u_bank_mux$", 4000),
    ("stream scheduler", r"^u_scheduler$", 4000),
    ("ingress, registers, crossing", r"^u_(ingress|regs|reg_port)$", 3000),
    ("clock gates, synchronizers, top", r"^(u_reset_sync|u_reg_reset_sync|gen_bank\[\d\]\.u_ram|)$", None),
]

# registers of the update path, by part; the rest is its control
UPDATE_GROUPS = [
    ("queues", r"gen_entry\[|entry_valid|write_pointer|read_pointer|\.count\[|queue_targets"),
    ("delta table", r"^table_|^u_delta_"),
    ("lanes", r"row_delta|pick_delta|pick_lane|pick_row|gen_word\[\d\]\.mask"),
]
UPDATE_OUTPUTS = [
    ("queues", r"^(queued|hazard_mask)"),
    ("lanes", r"^rmw_data"),
]


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse(path):
    """Modules of a structural netlist: ports by direction and instances with their pins."""
    modules = {}
    module = None
    instance = None
    text = Path(path).read_text()
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("module "):
            name = unescape(stripped.split()[1].split("(")[0])
            module = modules[name] = {"inputs": set(), "outputs": set(), "instances": []}
            continue
        if module is None:
            continue
        if stripped.startswith("endmodule"):
            module = None
            continue
        if instance is not None:
            if stripped.startswith(");"):
                module["instances"].append(instance)
                instance = None
                continue
            pin = re.match(r"\.(\\\S+|\w+)\s*\((.*)\),?$", stripped)
            if pin:
                nets = pin.group(2).strip()
                if nets.startswith("{"):
                    nets = [net.strip() for net in nets.strip("{} ").split(",")]
                else:
                    nets = [nets]
                instance["pins"].extend((unescape(pin.group(1)), net) for net in nets if net)
            continue
        declaration = re.match(r"(input|output|inout)\s+(\[\d+:\d+\]\s+)?(.+);$", stripped)
        if declaration:
            side = "inputs" if declaration.group(1) == "input" else "outputs"
            for port in declaration.group(3).split(","):
                module[side].add(unescape(port))
            continue
        start = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\($", stripped)
        if start and start.group(1) not in ("wire", "assign"):
            instance = {"type": unescape(start.group(1)), "name": unescape(start.group(2)), "pins": []}
    return modules


# cell area by master, from the synthesis reports of the views
AREAS = {}


def read_areas(path):
    for line in Path(path).read_text().splitlines():
        row = re.match(r"^\s*(\d+)\s+([\d.]+)\s+(\S+_ASAP7_\S+)$", line)
        if row:
            AREAS[row.group(3)] = float(row.group(2)) / int(row.group(1))


def leaf_counts(modules, name, memo):
    """Cells, flops, macros and cell area below a module, its kept modules included."""
    if name in memo:
        return memo[name]
    total = Counter()
    for instance in modules[name]["instances"]:
        if instance["type"] in modules:
            total.update(leaf_counts(modules, instance["type"], memo))
        elif MACRO.match(instance["type"]):
            total["macros"] += 1
        else:
            total["cells"] += 1
            total["flops"] += bool(FLOP.match(instance["type"]))
            if instance["type"] not in AREAS:
                sys.exit(f"unit_sizes: no area for {instance['type']}")
            total["area"] += AREAS[instance["type"]]
    memo[name] = total
    return total


def own_counts(modules, name):
    total = Counter()
    for instance in modules[name]["instances"]:
        if instance["type"] not in modules and not MACRO.match(instance["type"]):
            total["cells"] += 1
            total["flops"] += bool(FLOP.match(instance["type"]))
            total["area"] += AREAS[instance["type"]]
    return total


def group_of(name, groups):
    for group, pattern in groups:
        if re.search(pattern, name):
            return group
    return None


def bus_name(net):
    return unescape(net).split("[")[0] if not net.startswith("\\") else unescape(net)


def split_update_path(modules):
    """Cells of the update path by part: a cell goes with the one part whose registers it reads, else with
    the one part whose registers it feeds, else with the control."""
    module = modules["update_path"]
    drivers = {}
    readers = defaultdict(list)
    nodes = []
    for instance in module["instances"]:
        kept = instance["type"] in modules
        outputs = modules[instance["type"]]["outputs"] if kept else OUTPUT_PINS
        node = {"instance": instance, "in": [], "out": []}
        if kept or FLOP.match(instance["type"]) or instance["type"].startswith("ICG"):
            node["group"] = group_of(instance["name"], UPDATE_GROUPS) or "control"
            node["start"] = True
        else:
            node["group"] = None
            node["start"] = False
        for pin, net in instance["pins"]:
            if not net or net.startswith("{"):
                continue
            if pin in outputs or (kept and pin.split("[")[0] in outputs):
                node["out"].append(net)
                drivers[net] = node
            else:
                node["in"].append(net)
                readers[net].append(node)
        nodes.append(node)

    module_outputs = {bus_name(port) for port in module["outputs"]}

    def sink_groups(node, memo):
        if id(node) in memo:
            return memo[id(node)]
        memo[id(node)] = set()
        found = set()
        for net in node["out"]:
            port = unescape(net)
            if bus_name(net) in module_outputs:
                found.add(group_of(port, UPDATE_OUTPUTS) or "control")
            for reader in readers.get(net, []):
                if reader["start"]:
                    found.add(reader["group"])
                else:
                    found |= sink_groups(reader, memo)
        memo[id(node)] = found
        return found

    def source_groups(node, memo):
        if id(node) in memo:
            return memo[id(node)]
        memo[id(node)] = set()
        found = set()
        for net in node["in"]:
            driver = drivers.get(net)
            if driver is None:
                continue
            if driver["start"]:
                found.add(driver["group"])
            else:
                found |= source_groups(driver, memo)
        memo[id(node)] = found
        return found

    sys.setrecursionlimit(100000)
    sinks, sources = {}, {}
    parts = Counter()
    flops = Counter()
    for node in nodes:
        instance = node["instance"]
        if instance["type"] in modules:
            counts = leaf_counts(modules, instance["type"], {})
            parts[node["group"]] += counts["cells"]
            continue
        if node["start"]:
            group = node["group"]
        else:
            after = sink_groups(node, sinks)
            before = source_groups(node, sources)
            if len(before) == 1:
                group = next(iter(before))
            elif len(after) == 1:
                group = next(iter(after))
            else:
                group = "control"
        parts[group] += 1
        flops[group] += bool(FLOP.match(instance["type"]))
    return parts, flops


# flat.v is the flow's netlist, units.v keeps the top's modules, and parts.v also keeps the decoder's
# tables and multipliers and the update path's delta table
def main(folder):
    folder = Path(folder)
    for view in ("flat", "units", "parts"):
        read_areas(folder / f"{view}.cells.txt")
    flat = parse(folder / "flat.v")
    units = parse(folder / "units.v")
    parts = parse(folder / "parts.v")
    top = "fecd"

    flat_total = leaf_counts(flat, top, {})
    units_memo = {}
    units_total = leaf_counts(units, top, units_memo)

    rows = []
    for label, pattern, planned in UNITS:
        counts = Counter()
        instances = 0
        for instance in units[top]["instances"]:
            if instance["type"] in units and re.search(pattern, instance["name"]):
                counts.update(leaf_counts(units, instance["type"], units_memo))
                instances += 1
        if re.search(pattern, ""):
            counts.update(own_counts(units, top))
        rows.append((label, planned, counts["cells"], counts["flops"], instances, counts["area"]))
    macros = units_total["macros"]

    decoder = leaf_counts(parts, "bch_decoder", {})
    tables = Counter()
    table_area = Counter()
    table_instances = Counter()
    others = Counter()
    other_area = Counter()
    other_instances = Counter()
    for instance in parts["bch_decoder"]["instances"]:
        base = instance["type"].split("$")[0]
        if instance["type"] not in parts:
            continue
        counts = leaf_counts(parts, instance["type"], {})
        if base.startswith("bch_") and base.endswith("_table"):
            tables[base] += counts["cells"]
            table_area[base] += counts["area"]
            table_instances[base] += 1
        else:
            others[base] += counts["cells"]
            other_area[base] += counts["area"]
            other_instances[base] += 1
    update = leaf_counts(parts, "update_path", {})
    update_parts, update_flops = split_update_path(parts)

    # every cell of the unit view lies in exactly one unit, and every cell of the update path in one part
    if sum(row[2] for row in rows) != units_total["cells"] or sum(row[3] for row in rows) != units_total["flops"]:
        sys.exit("unit_sizes: the units do not add up to the netlist that keeps them")
    if sum(update_parts.values()) != update["cells"] or sum(update_flops.values()) != update["flops"]:
        sys.exit("unit_sizes: the parts of the update path do not add up to it")
    # registers are kept in every view, so the views must agree on them
    units_decoder = leaf_counts(units, "bch_decoder", units_memo)
    units_update = leaf_counts(units, "update_path", units_memo)
    if (units_total["flops"] != flat_total["flops"] or units_decoder["flops"] != decoder["flops"]
            or units_update["flops"] != update["flops"]):
        sys.exit("unit_sizes: the views do not hold the same flops")
    if not rows[0][4] or not tables or not others["gf_multiplier"]:
        sys.exit("unit_sizes: no decoder, table or multiplier found")

    out = []
    for label, total in (("flat", flat_total), ("units kept", units_total)):
        out.append(f"{label}: {total['cells'] + total['macros']:,} cells with {total['macros']} macros, "
                   f"{total['cells']:,} standard cells, {total['flops']:,} flops, {total['area']:,.1f} um2 of cells")
    out.append("")
    width = max(len(r[0]) for r in rows) + 2
    out.append(f"{'unit':<{width}}{'planned':>9}{'counted':>9}{'flops':>8}{'area um2':>10}  instances")
    for label, planned, cells, flops, instances, area in rows:
        plan = f"{planned:,}" if planned else "few"
        out.append(f"{label:<{width}}{plan:>9}{cells:>9,}{flops:>8,}{area:>10,.1f}  {instances}")
    out.append(f"{'sum':<{width}}{'':>9}{sum(r[2] for r in rows):>9,}{sum(r[3] for r in rows):>8,}"
               f"{sum(r[5] for r in rows):>10,.1f}")
    out.append("")
    count = max(rows[0][4], 1)
    out.append(f"one decoder, units kept: {rows[0][2] // count:,} cells, {rows[0][3] // count:,} flops, "
               f"{rows[0][5] / count:,.1f} um2")
    out.append(f"one decoder, parts kept: {decoder['cells']:,} cells, {decoder['flops']:,} flops, "
               f"{decoder['area']:,.1f} um2")
    table_sum = sum(tables.values())
    for name, cells in sorted(tables.items()):
        out.append(f"  {name + ' x ' + str(table_instances[name]):<32}{cells:>7,}{table_area[name]:>9,.1f}")
    out.append(f"  {'tables':<32}{table_sum:>7,}{sum(table_area.values()):>9,.1f}  "
               f"{100 * table_sum / decoder['cells']:.1f}%")
    for name, cells in sorted(others.items()):
        out.append(f"  {name + ' x ' + str(other_instances[name]):<32}{cells:>7,}{other_area[name]:>9,.1f}  "
                   f"{100 * cells / decoder['cells']:.1f}%")
    rest = decoder["cells"] - table_sum - sum(others.values())
    rest_area = decoder["area"] - sum(table_area.values()) - sum(other_area.values())
    out.append(f"  {'rest':<32}{rest:>7,}{rest_area:>9,.1f}  {100 * rest / decoder['cells']:.1f}%")
    out.append("")
    out.append(f"update path, parts kept: {update['cells']:,} cells, {update['flops']:,} flops")
    for group in ("queues", "delta table", "lanes", "control"):
        cells = update_parts[group]
        out.append(f"  {group:<28}{cells:>7,}  {100 * cells / update['cells']:.1f}%  flops {update_flops[group]:,}")
    text = "\n".join(out) + "\n"
    (folder / "unit_sizes.txt").write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/units")
