#!/usr/bin/env python3
"""Copy a netlist with a chain of extra buffers named like hold buffers in front of one output port."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="output port whose driver the chain follows")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    end = text.rfind("endmodule")
    driven = re.search(rf"\.\w+\({re.escape(args.port)}\)", text)
    if end < 0 or driven is None:
        print(f"cannot find the top module's end or a cell pin on {args.port} in {args.netlist}")
        return 1

    # The port's driver now drives the chain's first wire, and the chain's last buffer drives the port.
    wire = f"hold_chain_{args.port}"
    text = text[:driven.start()] + driven.group(0).replace(f"({args.port})", f"({wire}_0)") + text[driven.end():]
    lines = [f"  wire {wire}_{index};" for index in range(args.count)]
    for index in range(args.count):
        output = args.port if index == args.count - 1 else f"{wire}_{index + 1}"
        lines.append(f"  BUFx2_ASAP7_75t_R hold{900000 + index} (.A({wire}_{index}), .Y({output}));")
    end = text.rfind("endmodule")
    open(args.output, "w").write(text[:end] + "\n".join(lines) + "\n" + text[end:])
    print(f"{args.count} buffers added in front of {args.port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
