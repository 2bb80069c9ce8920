#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist."""

import argparse
import re
import sys
from collections import Counter

from check_result import record
from netlist import Netlist

TARGET_PCT = 28.0
# Macros and physical-only cells carry no logic and are left out of the count.
LEFT_OUT = re.compile(r"^(fakeram|TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", help="folder for the result line")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"threshold share: cannot read the netlist: {error}")
        return record(args.out, "slvt_cells", "not measured", f"<= {TARGET_PCT:.0f}%", False, "netlist unreadable")

    flavours = Counter()
    left_out = Counter()
    unknown = Counter()
    for master, _ in netlist.instances.values():
        if LEFT_OUT.match(master):
            left_out[re.sub(r"x\w*_ASAP7.*|_ASAP7.*", "", master)] += 1
            continue
        match = FLAVOUR.search(master)
        if match:
            flavours[match.group(1)] += 1
        else:
            unknown[master] += 1

    cells = sum(flavours.values())
    print("left out: " + (", ".join(f"{name} {count}" for name, count in sorted(left_out.items())) or "nothing"))
    for flavour in ("R", "L", "SL"):
        print(f"  {flavour:<3} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / max(cells, 1):5.2f}%")
    for master, count in unknown.most_common(10):
        print(f"  cell of no known flavour: {master} x{count}")

    if cells == 0 or unknown:
        return record(args.out, "slvt_cells", "not measured", f"<= {TARGET_PCT:.0f}%", False,
                      f"{sum(unknown.values())} cells of no known flavour" if unknown else "no standard cells")
    share = 100.0 * flavours["SL"] / cells
    return record(args.out, "slvt_cells", f"{share:.2f}%", f"<= {TARGET_PCT:.0f}%", share <= TARGET_PCT,
                  f"{flavours['SL']} of {cells} cells")


if __name__ == "__main__":
    sys.exit(main())
