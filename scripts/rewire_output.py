#!/usr/bin/env python3
"""Copy a netlist with one output port driven from the source of another port's output buffer."""

import argparse
import re
import sys

from netlist import Netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True, help="file with: output PORT, source PORT")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    case = {}
    for line in open(args.case):
        words = line.split("#")[0].split()
        if len(words) == 2:
            case[words[0]] = words[1]
    netlist = Netlist(args.netlist)

    buffers = {}
    for role in ("output", "source"):
        driver = netlist.drivers.get(case[role])
        # Hold repair may have swapped an output buffer for a delay cell (HB*), which has the same pins.
        if driver is None or not netlist.instances[driver[0]][0].startswith(("BUF", "HB")):
            print(f"port {case[role]} is not driven by an output buffer")
            return 1
        buffers[role] = driver[0]
    source_net = netlist.net(buffers["source"], "A")

    text = open(args.netlist).read()
    name = re.escape(buffers["output"]) + r"\b"
    match = re.search(rf"^(\s*\w+\s+{name}\s*\(\s*\.A\()([^)]*)\)", text, re.M)
    if match is None:
        print(f"buffer {buffers['output']} not found in the text")
        return 1
    escaped = f"\\{source_net} " if re.search(r"[^\w\[\]]", source_net) else source_net
    with open(args.output, "w") as output:
        output.write(text[:match.start(2)] + escaped + text[match.end(2):])
    print(f"{case['output']} is now driven from {source_net}, the source of {case['source']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
