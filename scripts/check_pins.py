#!/usr/bin/env python3
"""Pins of a layout against a reference DEF: names, direction, layer, shape, placement and the order along
each edge. With --order-only a layout on another outline is held to the reference's sides and order alone, and its
supply straps, which span the die, are not compared.
The step move writes a copy of a DEF with one pin moved along its edge, for the bad case."""

import argparse
import re
import sys

from check_result import record

SIDES = ("south", "west", "north", "east", "inside")


# READING

def pin_statements(path):
    """Return the DEF units, the die box and the PINS section as (name, words, first line, last line)."""
    units = None
    die = None
    statements = []
    words = []
    first = None
    section = False
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            if not section:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
                elif line.startswith("PINS"):
                    section = True
                continue
            if line.startswith("END PINS"):
                break
            if first is None:
                first = number
            words += line.replace(";", " ; ").split()
            while ";" in words:
                end = words.index(";")
                if words[:1] == ["-"]:
                    statements.append((words[1], words[2:end], first, number))
                words = words[end + 1:]
                first = None if not words else number
    if units is None or die is None or not section:
        raise ValueError(f"{path}: no units, die area or PINS section")
    return units, die, statements


# Corner (x, y) of a shape after the pin's orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def parse_pin(words):
    """Attributes and ports of one pin. A DEF without + PORT holds a single port."""
    pin = {"net": "", "special": False, "direction": "", "use": "", "ports": []}
    port = None
    index = 0
    while index < len(words):
        word = words[index]
        if word != "+":
            index += 1
            continue
        key = words[index + 1]
        if key == "NET":
            pin["net"] = words[index + 2]
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = words[index + 2]
        elif key == "USE":
            pin["use"] = words[index + 2]
        elif key == "PORT" or (port is None and key in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER")):
            port = {"shapes": [], "status": "", "location": None, "orientation": ""}
            pin["ports"].append(port)
        if key in ("LAYER", "POLYGON", "VIA"):
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            port["shapes"].append(" ".join(words[index + 1:end]))
        elif key in ("FIXED", "PLACED", "COVER"):
            port["status"] = key
            port["location"] = (int(words[index + 3]), int(words[index + 4]))
            port["orientation"] = words[index + 6]
        index += 2
    return pin


def box(port):
    """Placed bounding box of a port's rectangles, or None for a port without placement or rectangles."""
    if port["location"] is None:
        return None
    turn = ORIENTATIONS.get(port["orientation"], ORIENTATIONS["N"])
    xs = []
    ys = []
    for shape in port["shapes"]:
        numbers = [int(value) for value in re.findall(r"-?\d+", shape.partition("(")[2])]
        if not shape.startswith("LAYER") or len(numbers) != 4:
            continue
        for x, y in (numbers[:2], numbers[2:]):
            corner = turn(x, y)
            xs.append(port["location"][0] + corner[0])
            ys.append(port["location"][1] + corner[1])
    if not xs:
        return port["location"] * 2
    return min(xs), min(ys), max(xs), max(ys)


def side_of(pin, die):
    """Edge that the pin's first port touches, with its position along the edge; supply stripes are inside."""
    bounds = box(pin["ports"][0]) if pin["ports"] else None
    if bounds is None:
        return "inside", 0
    left, bottom, right, top = bounds
    if bottom <= die[1]:
        return "south", left + right
    if left <= die[0]:
        return "west", bottom + top
    if top >= die[3]:
        return "north", left + right
    if right >= die[2]:
        return "east", bottom + top
    return "inside", left + bottom


def read_layout(path):
    units, die, statements = pin_statements(path)
    pins = {}
    order = []
    for name, words, _, _ in statements:
        pins[name] = parse_pin(words)
        order.append(name)
    if not pins:
        raise ValueError(f"{path}: no pins")
    return {"units": units, "die": die, "pins": pins, "order": order, "statements": statements}


def edges(layout):
    along = {side: [] for side in SIDES}
    for name, pin in layout["pins"].items():
        side, position = side_of(pin, layout["die"])
        along[side].append((position, name))
    return {side: [name for _, name in sorted(entries)] for side, entries in along.items()}


# COMPARISON

def placement(port):
    if port["location"] is None:
        return "unplaced"
    return f"{port['status']} ( {port['location'][0]} {port['location'][1]} ) {port['orientation']}"


def differences(name, pin, reference, order_only):
    found = []
    for key in ("net", "special", "direction", "use"):
        if pin[key] != reference[key]:
            found.append(f"{key} {pin[key] or 'none'} against {reference[key] or 'none'}")
    if len(pin["ports"]) != len(reference["ports"]):
        found.append(f"{len(pin['ports'])} ports against {len(reference['ports'])}")
    for index, (port, other) in enumerate(zip(pin["ports"], reference["ports"])):
        if not order_only and (port["status"], port["location"], port["orientation"]) != \
                (other["status"], other["location"], other["orientation"]):
            found.append(f"port {index} placed {placement(port)} against {placement(other)}")
        supply = reference["use"] in ("POWER", "GROUND")
        if port["shapes"] != other["shapes"] and not (order_only and supply):
            found.append(f"port {index} shapes {'; '.join(port['shapes'][:3])} against "
                         f"{'; '.join(other['shapes'][:3])}")
    return [f"differs: {name} {text}" for text in found]


def compare(args):
    try:
        layout = read_layout(args.def_file)
        reference = read_layout(args.reference)
    except (OSError, ValueError, IndexError) as error:
        print(f"pins: cannot read the layouts: {error}")
        return record(args.out, "pins", "not measured", "pins and order of the reference", False, "DEF unreadable")

    problems = []
    if layout["units"] != reference["units"]:
        problems.append(f"units {layout['units']} against {reference['units']}")
    if layout["die"] != reference["die"] and not args.order_only:
        problems.append(f"die {layout['die']} against {reference['die']}")
    missing = [name for name in reference["order"] if name not in layout["pins"]]
    extra = [name for name in layout["order"] if name not in reference["pins"]]
    if missing:
        problems.append(f"{len(missing)} pins of the reference missing, first {' '.join(missing[:5])}")
    if extra:
        problems.append(f"{len(extra)} pins not in the reference, first {' '.join(extra[:5])}")

    changed = []
    for name in reference["order"]:
        if name in layout["pins"]:
            lines = differences(name, layout["pins"][name], reference["pins"][name], args.order_only)
            if lines:
                changed.append(name)
                problems += lines

    sides = edges(layout)
    reference_sides = edges(reference)
    counts = []
    for side in SIDES:
        names = sides[side]
        expected = reference_sides[side]
        if names != expected:
            position = next((index for index, (first, second) in enumerate(zip(names, expected)) if first != second),
                            min(len(names), len(expected)))
            got = names[position] if position < len(names) else "end of edge"
            want = expected[position] if position < len(expected) else "end of edge"
            problems.append(f"order: {side} edge, place {position + 1}: {got} against {want} in the reference "
                            f"({len(names)} pins against {len(expected)})")
        if names or expected:
            counts.append(f"{side} {len(names)}")

    print(f"pins: {args.def_file} against {args.reference}")
    print(f"  {len(layout['pins'])} pins, {len(reference['pins'])} in the reference, by side: {', '.join(counts)}")
    for line in problems[:40]:
        print(line)
    if len(problems) > 40:
        print(f"... {len(problems) - 40} more")

    compared = len(reference["pins"]) - len(missing)
    equal = compared - len(changed)
    note = ", ".join(counts)
    kept = "pins and order of the reference" if not args.order_only else "pins, sides and order of the reference"
    return record(args.out, "pins", f"{equal} of {len(reference['pins'])} pins equal, order "
                  f"{'equal' if not any(line.startswith('order:') for line in problems) else 'differs'}",
                  kept, not problems, note)


# BAD CASE

def move(args):
    units, die, statements = pin_statements(args.def_file)
    found = [entry for entry in statements if entry[0] == args.pin]
    if not found:
        print(f"pins: no pin {args.pin} in {args.def_file}")
        return 1
    _, words, first, last = found[0]
    side, _ = side_of(parse_pin(words), die)
    if side == "inside":
        print(f"pins: {args.pin} is on no edge")
        return 1
    dx, dy = (args.along, 0) if side in ("south", "north") else (0, args.along)

    lines = open(args.def_file).readlines()
    for number in range(first - 1, last):
        placed = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", lines[number])
        if placed:
            x = int(placed.group(2)) + dx
            y = int(placed.group(3)) + dy
            lines[number] = (lines[number][:placed.start()] + f"+ {placed.group(1)} ( {x} {y} )"
                             + lines[number][placed.end():])
            break
    else:
        print(f"pins: {args.pin} has no placement")
        return 1
    with open(args.output, "w") as output:
        output.writelines(lines)
    print(f"pins: {args.pin} moved by {args.along} along the {side} edge into {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["compare", "move"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", help="DEF whose pins the layout must keep, for compare")
    parser.add_argument("--out", help="folder for the result line")
    parser.add_argument("--order-only", action="store_true",
                        help="for compare: hold sides and order, not positions or the die")
    parser.add_argument("--pin", help="pin to move, for move")
    parser.add_argument("--along", type=int, default=0, help="distance along the pin's edge in DEF units")
    parser.add_argument("--output", help="moved copy of the DEF, for move")
    args = parser.parse_args()
    if args.step == "move":
        if not (args.pin and args.output and args.along):
            parser.error("move takes --pin, --along and --output")
        return move(args)
    if not args.reference:
        parser.error("compare takes --reference")
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
