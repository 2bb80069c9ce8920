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

# The mission targets judge the limits of the mission and the pins of release 1.1. The release 1.1 figures
# are listed with their limits and are not judged.
MISSION = [
    ("gated_flops", "flops behind clock gates"),
    ("slvt_cells", "SLVT share of cells"),
    ("outline", "outline and utilization"),
    ("pins", "pins and pin order of the reference layout"),
    ("scan_shift", "scan shift through every chain"),
    ("scan_balance", "scan chain lengths"),
    ("reset_x", "no unknown control output after reset"),
    ("idle_power", "idle standard-cell power / full load"),
    ("partial_power", "partial-load standard-cell power / full load"),
    ("idle_sram_enables", "SRAM enables in the idle window"),
]
REPORTED = [
    ("slvt_cells_release", "SLVT share of cells, release 1.1"),
    ("hold_buffers", "hold buffers after layout, release 1.1"),
    ("cell_leakage", "standard-cell leakage at full load, release 1.1"),
    ("idle_power_release", "idle power ratio below release 1.0, release 1.1"),
    ("leakage_split", "standard-cell leakage at full load by part"),
    ("leakage_flavours", "standard-cell leakage at full load by flavour"),
]
HEADER = ("Target", "Figure", "Limit", "Verdict", "Note")


def read_result(results, name):
    path = os.path.join(results, f"{name}.result")
    if not os.path.exists(path):
        return "not measured", "", "FAIL", "the check did not run to its end"
    _, figure, target, verdict, note = (open(path).read().rstrip("\n").split("\t") + [""] * 5)[:5]
    return figure, target, verdict, note


def table(rows):
    widths = [max(len(row[i]) for row in rows + [HEADER]) for i in range(4)]
    return ["  ".join(cell.ljust(widths[i]) for i, cell in enumerate(row[:4])) + "  " + row[4]
            for row in [HEADER] + rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--targets", choices=["release", "mission"], default="release")
    parser.add_argument("--expect", nargs="*", default=[], help="more results that must be there: NAME=TITLE")
    args = parser.parse_args()

    rows = []
    failed = 0
    extra = [tuple(item.split("=", 1)) for item in args.expect]
    for name, title in (ORDER if args.targets == "release" else MISSION) + extra:
        figure, target, verdict, note = read_result(args.results, name)
        if verdict != "PASS":
            failed += 1
            if figure in ("not measured", "not run"):
                note = "could not run" + (f"; {note}" if note else "")
            else:
                note = f"missed with {figure}" + (f"; {note}" if note else "")
        rows.append((title, figure, target, verdict, note))

    lines = [f"Netlist: {args.netlist}", f"DEF: {args.layout}", ""]
    if args.targets == "mission":
        lines += ["Judged: the mission targets below. Every one must pass.", ""]
    lines += table(rows)
    lines += ["", f"{len(rows) - failed} of {len(rows)} targets met"]

    # A reported figure never fails the summary, but one that was not measured is shown as such.
    if args.targets == "mission":
        reported = []
        for name, title in REPORTED:
            figure, target, verdict, note = read_result(args.results, name)
            if verdict == "FAIL" and figure == "not measured" and not target:
                note = "could not run"
            reported.append((title, figure, target or "-", "reported", note))
        lines += ["", "Reported only, not judged: the release 1.1 figures with their limits, and the leakage split.",
                  ""] + table(reported)
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as output:
        output.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
