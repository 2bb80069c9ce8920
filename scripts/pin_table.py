#!/usr/bin/env python3
import argparse
import re
import sys

from pin_order import read_pins

# South edge from west to east, then west edge from south to north
INTERFACES = (
    ("south", "flash completions", r"flash_cpl_"),
    ("south", "flash commands", r"flash_cmd_"),
    ("south", "prefetch hints", r"hint_"),
    ("south", "host requests", r"host_req_"),
    ("south", "host responses", r"host_rsp_"),
    ("south", "decoder fill", r"fill_"),
    ("west", "scan", r"scan_"),
    ("west", "clocks and resets", r"(core|ring)_(clk|rst_n)$"),
    ("west", "register ring", r"ring_(in|out)_"),
)


def interface_of(pin):
    for _, name, pattern in INTERFACES:
        if re.match(pattern, pin):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
    except OSError as error:
        sys.exit(f"{args.def_file}: {error.strerror}")
    if not units or not die or not pins:
        sys.exit(f"{args.def_file}: no units, die area or signal pins")
    die_left, die_bottom = die[0], die[1]

    # Edge and position along it, at the centre of the pin shape
    placed = []
    for name, layer, left, bottom, right, top in pins:
        interface = interface_of(name)
        if interface is None:
            sys.exit(f"pin {name} belongs to no interface")
        if bottom == die_bottom:
            placed.append(("south", (left + right) / 2 / units, interface, layer))
        elif left == die_left:
            placed.append(("west", (bottom + top) / 2 / units, interface, layer))
        else:
            sys.exit(f"pin {name} is on neither the south nor the west edge")
    placed.sort()

    # Runs of one interface along each edge. An interface split into two runs is an error.
    groups = []
    for edge, position, interface, layer in placed:
        if groups and groups[-1]["edge"] == edge and groups[-1]["interface"] == interface:
            group = groups[-1]
            group["last"] = position
            group["pins"] += 1
            group["layers"].add(layer)
        else:
            groups.append({"edge": edge, "interface": interface, "first": position, "last": position,
                           "pins": 1, "layers": {layer}})
    seen = set()
    for group in groups:
        if group["interface"] in seen:
            sys.exit(f"the pins of {group['interface']} are not contiguous")
        seen.add(group["interface"])
    found = [(group["edge"], group["interface"]) for group in groups]
    expected = [(edge, name) for edge, name, _ in INTERFACES]
    if found != expected:
        sys.exit("interfaces by edge and position differ from the spine order: "
                 + ", ".join(f"{name} ({edge})" for edge, name in found))

    rows = [("Edge", "Interface", "Pins", "From (um)", "To (um)", "Pitch (um)", "Layer")]
    for group in groups:
        pitch = (group["last"] - group["first"]) / max(group["pins"] - 1, 1)
        rows.append((group["edge"], group["interface"], str(group["pins"]), f"{group['first']:.3f}",
                     f"{group['last']:.3f}", f"{pitch:.3f}", ", ".join(sorted(group["layers"]))))
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 10 26 8 14 14 14 14")
    print()
    for row in rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
