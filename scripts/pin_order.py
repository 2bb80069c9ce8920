#!/usr/bin/env python3
import argparse
import csv
import re
import sys

EDGES = ("south", "west", "north", "east")

# Point (x, y) of a shape after the pin's orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    units = die = None
    pins = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                break
        text = ""
        for line in layout:
            if line.startswith("END PINS"):
                break
            text += line
    for entry in text.split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layer, *shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry).groups()
        x, y, orientation = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry).groups()
        turn = ORIENTATIONS[orientation]
        corners = [turn(int(shape[0]), int(shape[1])), turn(int(shape[2]), int(shape[3]))]
        xs = [int(x) + corner[0] for corner in corners]
        ys = [int(y) + corner[1] for corner in corners]
        pins.append((name.group(1), layer, min(xs), min(ys), max(xs), max(ys)))
    return units, die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    if not units or not die or not pins:
        sys.exit(f"{args.def_file}: no units, die area or signal pins")
    die_left, die_bottom, die_right, die_top = die

    # Edge and position along it, at the centre of the pin shape, from west to east or south to north
    rows, stray = [], []
    for name, layer, left, bottom, right, top in pins:
        if bottom == die_bottom:
            edge, position = "south", (left + right) / 2
        elif left == die_left:
            edge, position = "west", (bottom + top) / 2
        elif top == die_top:
            edge, position = "north", (left + right) / 2
        elif right == die_right:
            edge, position = "east", (bottom + top) / 2
        else:
            stray.append(name)
            continue
        rows.append((EDGES.index(edge), position / units, name, layer))
    if stray:
        sys.exit(f"{len(stray)} of {len(pins)} signal pins touch no edge of the die: {' '.join(stray[:10])}")

    rows.sort()
    with open(args.csv_file, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["edge", "position_um", "pin", "layer"])
        for edge, position, name, layer in rows:
            writer.writerow([EDGES[edge], f"{position:.3f}", name, layer])
    for index, edge in enumerate(EDGES):
        print(f"{edge}: {sum(1 for row in rows if row[0] == index)} pins")


if __name__ == "__main__":
    main()
