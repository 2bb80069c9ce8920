#!/usr/bin/env python3
"""Collect the result lines of the own checks into one table."""

import argparse
import os
import sys

ORDER = [
    ("gated_flops", "flops behind clock gates"),
    ("slvt_cells", "SLVT share of cells"),
    ("slvt_cells_release", "SLVT share of cells, release 1.1"),
    ("hold_buffers", "hold buffers after layout, release 1.1"),
    ("outline", "outline and utilization"),
    ("scan_shift", "scan shift through every chain"),
    ("scan_balance", "scan chain lengths"),
    ("reset_x", "no unknown control output after reset"),
    ("idle_power", "idle standard-cell power / full load"),
    ("partial_power", "partial-load standard-cell power / full load"),
    ("idle_sram_enables", "SRAM enables in the idle window"),
    ("cell_leakage", "standard-cell leakage at full load, release 1.1"),
    ("idle_power_release", "idle power ratio below release 1.0, release 1.1"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = []
    failed = 0
    for name, title in ORDER:
        path = os.path.join(args.results, f"{name}.result")
        if os.path.exists(path):
            _, figure, target, verdict, note = (open(path).read().rstrip("\n").split("\t") + [""] * 5)[:5]
        else:
            figure, target, verdict, note = "not measured", "", "FAIL", "the check did not run to its end"
        if verdict != "PASS":
            failed += 1
            if figure in ("not measured", "not run"):
                note = "could not run" + (f"; {note}" if note else "")
            else:
                note = f"missed with {figure}" + (f"; {note}" if note else "")
        rows.append((title, figure, target, verdict, note))

    widths = [max(len(row[i]) for row in rows + [("Target", "Figure", "Limit", "Verdict", "Note")]) for i in range(4)]
    lines = [f"Netlist: {args.netlist}", f"DEF: {args.layout}", ""]
    header = ("Target", "Figure", "Limit", "Verdict", "Note")
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(widths[i]) for i, cell in enumerate(row[:4])) + "  " + row[4])
    lines += ["", f"{len(rows) - failed} of {len(rows)} targets met"]
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as output:
        output.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
