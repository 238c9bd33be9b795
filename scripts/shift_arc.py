#!/usr/bin/env python3
"""Copy a Liberty model with every value of one timing arc of one pin shifted, for the views check's timing fault."""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("pin", help="pin of the arc, such as in_valid")
    parser.add_argument("timing_type", help="such as setup_rising")
    parser.add_argument("shift", type=float, help="added to every value of the arc, in the library's time unit")
    arguments = parser.parse_args()

    with open(arguments.source) as channel:
        lines = channel.readlines()

    # the pin's groups, then each timing group in it, by brace depth
    out = []
    shifted = 0
    depth = 0
    pin_depth = None
    group = None
    for line in lines:
        opened = line.count("{") - line.count("}")
        if pin_depth is None and re.match(rf'\s*pin\("{re.escape(arguments.pin)}"\)\s*{{', line):
            pin_depth = depth
        elif pin_depth is not None and group is None and re.match(r"\s*timing\(\)\s*{", line):
            group = []
        if group is not None:
            group.append(line)
        else:
            out.append(line)
        depth += opened
        if group is not None and depth == pin_depth + 1:
            if any(re.match(rf"\s*timing_type\s*:\s*{arguments.timing_type}\s*;", text) for text in group):
                for index, text in enumerate(group):
                    if text.lstrip().startswith(("values(", '"')):
                        group[index] = NUMBER.sub(lambda match: f"{float(match.group()) + arguments.shift:g}", text)
                        shifted += 1
            out.extend(group)
            group = None
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None

    if not shifted:
        print(f"no {arguments.timing_type} arc at pin {arguments.pin} in {arguments.source}", file=sys.stderr)
        return 1
    with open(arguments.target, "w") as channel:
        channel.writelines(out)
    print(f"{arguments.pin} {arguments.timing_type}: {shifted} value lines shifted by {arguments.shift:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
