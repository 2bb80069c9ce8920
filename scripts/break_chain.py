#!/usr/bin/env python3
"""Copy a netlist with the scan input of one chained flop taken from a flop of another chain."""

import argparse
import re
import sys

from netlist import Netlist
from scan_shift import trace_chain


def connection_text(statement, pin):
    match = re.search(rf"\.{pin}\((\s*\\\S+\s*|[^)]*)\)", statement)
    if match is None:
        raise ValueError(f"no .{pin} connection in {statement[:80]}")
    return match


def statement_span(text, instance):
    name = re.escape("\\" + instance + " ") if re.search(r"[^\w]", instance) else re.escape(instance) + r"\b"
    match = re.search(rf"^\s*\w+\s+{name}\s*\(", text, re.M)
    if match is None:
        raise ValueError(f"instance {instance} not found in the text")
    return match.start(), text.index(";", match.start())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True, help="file with: victim CHAIN POSITION, source CHAIN POSITION")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    case = {}
    for line in open(args.case):
        words = line.split("#")[0].split()
        if len(words) == 3:
            case[words[0]] = (int(words[1]), int(words[2]))
    netlist = Netlist(args.netlist)
    victim_chain, victim_position = case["victim"]
    source_chain, source_position = case["source"]
    victim = trace_chain(netlist, victim_chain)[0][victim_position]
    source = trace_chain(netlist, source_chain)[0][source_position]

    text = open(args.netlist).read()
    start, end = statement_span(text, source)
    source_net = connection_text(text[start:end], "QN").group(1).strip()
    start, end = statement_span(text, victim)
    statement = text[start:end]
    old = connection_text(statement, "SI")
    statement = statement[:old.start(1)] + source_net + " " + statement[old.end(1):]
    with open(args.output, "w") as output:
        output.write(text[:start] + statement + text[end:])
    print(f"scan input of {victim} (chain {victim_chain}, flop {victim_position}) now taken from "
          f"{source} (chain {source_chain}, flop {source_position})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
