import argparse
import json
import re
import sys
from pathlib import Path

RELEASE_PREFIX = "release_"
PRESENT_SUFFIX = "_present"
MESSAGE = "LOCKSTEP MISMATCH"


def fail(message):
    print(f"lockstep: {message}", file=sys.stderr)
    sys.exit(1)


def read_ports(path, top):
    """Ports of a top from Yosys's portlist: (direction, range or '', name) in order."""
    ports = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["module", top]:
        fail(f"{path} is not the port list of {top}")
    for line in lines[1:]:
        match = re.fullmatch(r"\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)\s*", line)
        if not match:
            if line.strip():
                fail(f"{path}: cannot read the port line '{line}'")
            continue
        direction, msb, lsb, name = match.groups()
        width = "" if (msb, lsb) == ("0", "0") else f"[{msb}:{lsb}]"
        ports.append((direction, width, name))
    if not ports:
        fail(f"{path} lists no port")
    return ports


def read_parameters(path, top):
    """Parameters of the top with their default values, from Yosys's JSON of the elaborated top."""
    modules = json.loads(Path(path).read_text())["modules"]
    if top not in modules:
        fail(f"{path} holds no module {top}")
    parameters = {}
    for name, bits in modules[top].get("parameter_default_values", {}).items():
        if not re.fullmatch(r"[01]+", bits):
            fail(f"{path}: parameter {name} = {bits} is not a whole number")
        parameters[name] = int(bits, 2)
    return parameters


def module_names(files):
    names = []
    for path in files:
        names += re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)
    return names


def rename_modules(text, names, rename):
    """Renames every whole word that is one of the modules in names, so that no declaration or
    instantiation of one of them keeps its old name (an instance left with it would silently take
    the other copy's module)."""
    pattern = "|".join(sorted(names, key=len, reverse=True))
    return re.sub(rf"(?<![\w$`])({pattern})(?![\w$])", lambda m: rename(m.group(1)), text)


def delay_decoder_stage(present):
    """FAULT=decoder: the decoder's stage-2 table results take one register more, so each decoder
    takes 8 cycles in place of 7. Write-back must land on the other parity from the reads (an odd
    number of pipeline cycles after issue), so the bank multiplexer's pipeline grows by two stages
    and its word reaches the decoders one register later. The design keeps working at four decoders
    with every flip two cycles later: on this copy alone the testbench passes every run but the
    backlog run, whose check of a lone phase's issue rate sees the longer loop from issue to result
    (words 0 and 8 of a set 18 cycles apart, expected 16)."""
    decoder = present / "bch_decoder.v"
    text = decoder.read_text()
    block = re.search(r"^  always @\(posedge clk\) begin\n    if \(enable\) begin\n      stage2_\w+ <=.*?^  end\n",
                      text, re.M | re.S)
    declarations = re.findall(r"^  reg\s+(\[[^\]]*\]\s+)?stage2_(\w+);", text, re.M)
    if not block or not declarations:
        fail("FAULT=decoder no longer finds stage 2 of rtl/bch_decoder.v")
    table = re.sub(r"\bstage2_(\w+)(?=\s*<=)", r"stage2_table_\1", block.group(0))
    held = "".join(f"  reg {width or ''}stage2_table_{name};\n" for width, name in declarations)
    moved = "".join(f"      stage2_{name} <= stage2_table_{name};\n" for _, name in declarations)
    fault = (f"  // FAULT=decoder: one register more behind the stage-2 tables\n{held}\n{table}\n"
             f"  always @(posedge clk) begin\n    if (enable) begin\n{moved}    end\n  end\n")
    decoder.write_text(text[:block.start()] + fault + text[block.end():])

    mux = present / "bank_mux.v"
    text = mux.read_text()
    stages = "  localparam STAGES = WORDS == 1 ? 10 : 12;\n"
    single = "      assign lane_syndrome = lane_register;\n"
    if text.count(stages) != 1 or text.count(single) != 1:
        fail("FAULT=decoder no longer finds the pipeline length and the decoders' word in rtl/bank_mux.v")
    text = text.replace(stages, "  localparam STAGES = WORDS == 1 ? 12 : 14;  // FAULT=decoder\n")
    text = text.replace(single, "      reg [4*LANE-1:0] decoder_word;  // FAULT=decoder\n"
                                "      always @(posedge pipe_clk) decoder_word <= lane_register;\n"
                                "      assign lane_syndrome = decoder_word;\n")
    mux.write_text(text)
    print("fault: rtl/bch_decoder.v's stage-2 tables take one register more (decoder latency 8), "
          "rtl/bank_mux.v's pipeline 12 stages at four decoders")


FAULTS = {"decoder": delay_decoder_stage}


def wrapper(top, parameters, ports, clocks):
    inputs = [p for p in ports if p[0] == "input"]
    outputs = [p for p in ports if p[0] == "output"]
    if any(p[0] == "inout" for p in ports):
        fail("an inout port cannot be given to two designs at once")
    header = ",\n".join(f"  parameter {name} = {value}" for name, value in parameters.items())
    port_lines = ",\n".join(f"  {d}{' ' + w if w else ''} {n}" for d, w, n in ports)
    lines = ["// written by scripts/lockstep.py from the ports of the present RTL: do not edit",
             "//",
             f"// the present design ({top}{PRESENT_SUFFIX}) and release 1.0's ({RELEASE_PREFIX}{top}) run from the same",
             "// inputs; the testbench sees the present design's outputs, and every output of both is compared at",
             "// each edge of every clock, from the values that the outputs held just before the edge",
             "`timescale 1ns/1ps",
             "",
             f"module {top}" + (f" #(\n{header}\n)" if parameters else "") + f" (\n{port_lines}\n);", ""]
    for side in ("present", "release"):
        for _, width, name in outputs:
            lines.append(f"  wire {width + ' ' if width else ''}{side}_{name};")
    lines.append("")
    overrides = ", ".join(f".{name}({name})" for name in parameters)
    for module, side in ((top + PRESENT_SUFFIX, "present"), (RELEASE_PREFIX + top, "release")):
        lines.append(f"  {module}" + (f" #({overrides})" if parameters else "") + f" u_{side} (")
        connections = [f"    .{n}({n})" if d == "input" else f"    .{n}({side}_{n})" for d, _, n in ports]
        lines += [",\n".join(connections), "  );", ""]
    for _, _, name in outputs:
        lines.append(f"  assign {name} = present_{name};")
    missing = [clock for clock in clocks if clock not in [n for _, _, n in inputs]]
    if missing:
        fail(f"the clock {' '.join(missing)} is no input of {top}")
    present_all = "{" + ", ".join(f"present_{n}" for _, _, n in outputs) + "}"
    release_all = "{" + ", ".join(f"release_{n}" for _, _, n in outputs) + "}"
    edges = " or ".join(f"{edge} {clock}" for clock in clocks for edge in ("posedge", "negedge"))
    lines += ["",
              "  // rising edges of each clock before the present one, for the report",
              *[f"  longint unsigned {clock}_cycle = 0;" for clock in clocks],
              *[f"  always @(posedge {clock}) {clock}_cycle <= {clock}_cycle + 1;" for clock in clocks],
              "",
              "  // four-state equality: X against X is equal, X against a value differs; the first edge",
              "  // with a difference reports each output that differs and ends the run",
              "  string edge_name;",
              "",
              f"  always @({edges}) begin",
              f"    if ($sampled({present_all})",
              f"        !== $sampled({release_all})) begin",
              "      edge_name = \"\";"]
    for clock in clocks:
        lines.append(f"      if ($sampled({clock}) !== {clock}) edge_name = {{edge_name, {clock} ? \"rising \" : \"falling \", \"{clock} \"}};")
    where = "after " + " and ".join(f"%0d rising {clock}" for clock in clocks) + " edges"
    cycles = ", ".join(f"{clock}_cycle" for clock in clocks)
    for _, _, name in outputs:
        lines += [f"      if ($sampled(present_{name}) !== $sampled(release_{name}))",
                  f"        $error(\"{MESSAGE} at %0.3f ns, %sedge, {where}: {name} present %h, release 1.0 %h\",",
                  f"               $realtime, edge_name, {cycles}, $sampled(present_{name}), $sampled(release_{name}));"]
    lines += ["      $finish;", "    end", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="lockstep comparison of the present RTL with release 1.0's RTL")
    parser.add_argument("--design", required=True, type=Path, help="design.json, for the top and its clocks")
    parser.add_argument("--present-ports", required=True)
    parser.add_argument("--present-json", required=True)
    parser.add_argument("--release-ports", required=True)
    parser.add_argument("--release-json", required=True)
    parser.add_argument("--release-dir", required=True, type=Path)
    parser.add_argument("--fault", default="")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("present", nargs="+", type=Path)
    args = parser.parse_args()
    design = json.loads(args.design.read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    ports = read_ports(args.present_ports, top)
    release_ports = read_ports(args.release_ports, top)
    parameters = read_parameters(args.present_json, top)
    release_parameters = read_parameters(args.release_json, top)
    if ports != release_ports:
        only_present = [p[2] + p[1] for p in ports if p not in release_ports]
        only_release = [p[2] + p[1] for p in release_ports if p not in ports]
        fail(f"the ports of the present RTL and release 1.0's differ (present only: {' '.join(only_present) or '-'}; "
             f"release 1.0 only: {' '.join(only_release) or '-'}), so no cycle can be compared")
    if parameters.keys() != release_parameters.keys():
        fail(f"the parameters of the present RTL ({', '.join(parameters)}) and release 1.0's "
             f"({', '.join(release_parameters)}) differ")
    if args.fault and args.fault not in FAULTS:
        fail(f"FAULT={args.fault} is not a fault of the lockstep check (known: {', '.join(FAULTS)})")

    release_files = sorted(args.release_dir.glob("*.v")) + sorted(args.release_dir.glob("*.sv"))
    if not release_files:
        fail(f"{args.release_dir} holds no RTL")
    release_names = module_names(release_files)
    present_names = module_names(args.present)
    if top not in present_names or top not in release_names:
        fail(f"both copies of the RTL need a module {top}")
    renamed = {RELEASE_PREFIX + name for name in release_names} | {top + PRESENT_SUFFIX}
    clashes = sorted(renamed & (set(present_names) | set(release_names)))
    if clashes:
        fail(f"the renamed modules would clash with {' '.join(clashes)}")

    files = []
    present_dir = args.out / "present"
    present_dir.mkdir(parents=True)
    for path in args.present:
        text = rename_modules(path.read_text(), [top], lambda name: name + PRESENT_SUFFIX)
        (present_dir / path.name).write_text(text)
        files.append(present_dir / path.name)
    if args.fault:
        FAULTS[args.fault](present_dir)

    release_dir = args.out / "release"
    release_dir.mkdir(parents=True)
    for path in release_files:
        text = rename_modules(path.read_text(), release_names, lambda name: RELEASE_PREFIX + name)
        left = re.findall(rf"^\s*module\s+(?!{RELEASE_PREFIX})(\w+)", text, re.M)
        if left:
            fail(f"{path}: module {' '.join(left)} kept its name")
        (release_dir / path.name).write_text(text)
        files.append(release_dir / path.name)

    top_file = args.out / f"{top}.sv"
    top_file.write_text(wrapper(top, parameters, ports, clocks))
    files.append(top_file)
    (args.out / "design.f").write_text("".join(f"{path}\n" for path in files))
    outputs = sum(1 for p in ports if p[0] == "output")
    print(f"lockstep: {len(ports)} ports of {top}, {outputs} outputs compared at both edges of "
          f"{' and '.join(clocks)}; {len(release_names)} modules of release 1.0 renamed {RELEASE_PREFIX}*")


if __name__ == "__main__":
    main()
