#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist, and the count of hold buffers."""

import argparse
import re
import sys
from collections import Counter

from check_result import record, report_only
from netlist import Netlist

TARGET_PCT = 28.0
# Release 1.1 targets of the flow's own: the SLVT share after power recovery, and the hold buffers
# that the repair on the routed design may add. The hold buffers are the cells named hold*.
RELEASE_PCT = 3.0
HOLD_BUFFERS = 1000
HOLD_NAME = re.compile(r"^hold[0-9]+$")
# Macros and physical-only cells carry no logic and are left out of the count.
LEFT_OUT = re.compile(r"^(fakeram|TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# A figure kept for comparison only. It is written with its limit and the verdict INFO, whatever it passes, and
# fails nothing. The arguments are those of record.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", help="folder for the result line")
    parser.add_argument("--targets", choices=["release", "mission"], default="release",
                        help="mission judges the SLVT limit only and reports the release 1.1 figures")
    args = parser.parse_args()
    release = record if args.targets == "release" else report_only

    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"threshold share: cannot read the netlist: {error}")
        status = record(args.out, "slvt_cells", "not measured", f"<= {TARGET_PCT:.0f}%", False, "netlist unreadable")
        status |= release(args.out, "slvt_cells_release", "not measured", f"<= {RELEASE_PCT:.0f}%", False,
                          "netlist unreadable")
        return status | release(args.out, "hold_buffers", "not measured", f"<= {HOLD_BUFFERS}", False,
                                "netlist unreadable")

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

    hold_buffers = sum(1 for name in netlist.instances if HOLD_NAME.match(name))
    cells = sum(flavours.values())
    print("left out: " + (", ".join(f"{name} {count}" for name, count in sorted(left_out.items())) or "nothing"))
    for flavour in ("R", "L", "SL"):
        print(f"  {flavour:<3} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / max(cells, 1):5.2f}%")
    for master, count in unknown.most_common(10):
        print(f"  cell of no known flavour: {master} x{count}")

    status = release(args.out, "hold_buffers", str(hold_buffers), f"<= {HOLD_BUFFERS}", hold_buffers <= HOLD_BUFFERS,
                     "cells named hold*")
    if cells == 0 or unknown:
        reason = f"{sum(unknown.values())} cells of no known flavour" if unknown else "no standard cells"
        status |= record(args.out, "slvt_cells", "not measured", f"<= {TARGET_PCT:.0f}%", False, reason)
        return status | release(args.out, "slvt_cells_release", "not measured", f"<= {RELEASE_PCT:.0f}%", False,
                                reason)
    share = 100.0 * flavours["SL"] / cells
    note = f"{flavours['SL']} of {cells} cells"
    status |= record(args.out, "slvt_cells", f"{share:.2f}%", f"<= {TARGET_PCT:.0f}%", share <= TARGET_PCT, note)
    return status | release(args.out, "slvt_cells_release", f"{share:.2f}%", f"<= {RELEASE_PCT:.0f}%",
                            share <= RELEASE_PCT, note)

if __name__ == "__main__":
    sys.exit(main())
