#!/usr/bin/env python3
"""Cells of each threshold flavour after every layout stage, and where the SLVT cells came from."""

import argparse
import re
import sys
from collections import Counter, deque

FLAVOURS = ("R", "L", "SL")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INDEX = re.compile(r"\\?\[[0-9]+\\?\]")


def read_stage(path):
    cells = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}: unreadable line: {line.strip()}")
            name, master, outputs, inputs = fields
            if PHYSICAL.match(master) or master.startswith("fakeram"):
                continue
            match = FLAVOUR.search(master)
            if not match:
                raise ValueError(f"{path}: cell {name} of no known flavour: {master}")
            cells[name] = (master, match.group(1), outputs.split(), inputs.split())
    return cells


def kind(name):
    if "." in name or re.match(r"^_[0-9]+_$", name):
        return "netlist"
    prefix = re.match(r"^[A-Za-z]+", name)
    return prefix.group(0) if prefix else "other"


def unit_of_name(name):
    parts = INDEX.sub("[]", name).split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "top"


# Cells that the flow added carry no hierarchy, so they are given the unit of the nearest
# netlist cell along their nets.
def units(cells):
    on_net = {}
    for name, (_, _, outputs, inputs) in cells.items():
        for net in outputs + inputs:
            on_net.setdefault(net, []).append(name)
    result = {}
    for name, (_, _, outputs, inputs) in cells.items():
        if "." in name:
            result[name] = unit_of_name(name)
            continue
        seen = {name}
        queue = deque([(name, 0)])
        found = "unplaced in a unit"
        while queue:
            current, depth = queue.popleft()
            if "." in current:
                found = unit_of_name(current)
                break
            if depth == 4:
                continue
            _, _, current_outputs, current_inputs = cells[current]
            for net in current_outputs + current_inputs:
                if len(on_net[net]) > 64:
                    continue
                for neighbour in on_net[net]:
                    if neighbour not in seen:
                        seen.add(neighbour)
                        queue.append((neighbour, depth + 1))
        result[name] = found
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", nargs="+", help="NAME=FILE of each stage, in flow order")
    parser.add_argument("--top", type=int, default=6, help="units listed for each stage")
    args = parser.parse_args()

    stages = []
    for item in args.stages:
        name, _, path = item.partition("=")
        try:
            stages.append((name, read_stage(path)))
        except (OSError, ValueError) as error:
            print(f"FAIL vt_census: {error}")
            return 1

    # FLAVOURS BY STAGE
    print(f"{'stage':<22} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7}")
    for name, cells in stages:
        count = Counter(flavour for _, flavour, _, _ in cells.values())
        total = len(cells)
        print(f"{name:<22} {total:7d} {count['R']:7d} {count['L']:7d} {count['SL']:7d}"
              f" {100.0 * count['SL'] / max(total, 1):7.2f}")

    # CHANGES BY STAGE
    print()
    print(f"{'stage':<22} {'new R':>6} {'new L':>6} {'new SL':>6} {'R>SL':>6} {'L>SL':>6} {'SL>L':>6}"
          f" {'SL>R':>6} {'R>L':>6} {'L>R':>6} {'gone SL':>7}")
    origins = []
    for (_, before), (name, after) in zip(stages, stages[1:]):
        new = Counter()
        swaps = Counter()
        gained = []
        for cell, (_, flavour, _, _) in after.items():
            if cell not in before:
                new[flavour] += 1
                if flavour == "SL":
                    gained.append(cell)
            elif before[cell][1] != flavour:
                swaps[(before[cell][1], flavour)] += 1
                if flavour == "SL":
                    gained.append(cell)
        gone = sum(1 for cell, (_, flavour, _, _) in before.items() if flavour == "SL" and cell not in after)
        print(f"{name:<22} {new['R']:6d} {new['L']:6d} {new['SL']:6d} {swaps[('R', 'SL')]:6d}"
              f" {swaps[('L', 'SL')]:6d} {swaps[('SL', 'L')]:6d} {swaps[('SL', 'R')]:6d}"
              f" {swaps[('R', 'L')]:6d} {swaps[('L', 'R')]:6d} {gone:7d}")
        origins.append((name, after, gained))

    # WHERE THE NEW SLVT CELLS ARE
    for name, after, gained in origins:
        if not gained:
            continue
        unit_of = units(after)
        by_unit = Counter(unit_of[cell] for cell in gained)
        by_kind = Counter(kind(cell) for cell in gained)
        print()
        print(f"{name}: {len(gained)} cells new or swapped to SLVT")
        print("  by kind: " + ", ".join(f"{label} {count}" for label, count in by_kind.most_common()))
        for unit, count in by_unit.most_common(args.top):
            print(f"  {count:6d}  {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
