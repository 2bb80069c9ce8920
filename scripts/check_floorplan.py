#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 2.5
CHANNEL_RANGE = (12.0, 15.0)
# A bank counts as flush with the north edge within one row, plus the move of up to one M4 track
# pitch that puts its pins on the tracks.
FLUSH_UM = 0.27 + 0.048
CHAIN_COUNT = 8


# FLOW SETTINGS

def flow_settings(config):
    names = ["UTILIZATION", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
             "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"]
    rule = "print: ; @echo " + " ".join(f"$({name})" for name in names)
    output = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", config, "--eval", rule, "print"],
        capture_output=True, text=True, check=True).stdout.split()
    return dict(zip(names, output))


def pin_table(pins_script):
    rows = re.findall(r"^\s*\{(\w+)\s+(south|west)\s+\{([^}]*)\}\}", open(pins_script).read(), re.M)
    return [(interface, edge, patterns.split()) for interface, edge, patterns in rows]


# LEF AND DEF

def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in row.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, (y + 0.27 * units) / units))

    design["components"] = {}
    for words in def_statements(text, "COMPONENTS"):
        place = words.index("(") if "(" in words else None
        location = (float(words[place + 1]) / units, float(words[place + 2]) / units) if place else None
        orientation = words[place + 4] if place else None
        design["components"][words[1]] = (words[2], location, orientation)

    design["pins"] = {}
    for words in def_statements(text, "PINS"):
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        location = None
        for status in ("FIXED", "PLACED"):
            if status in words:
                at = words.index(status)
                location = (float(words[at + 2]) / units, float(words[at + 3]) / units)
        design["pins"][name] = (use, layers, location)

    design["nets"] = {}
    for words in def_statements(text, "NETS"):
        terms = []
        i = 2
        while i < len(words) and words[i] == "(":
            terms.append((words[i + 1], words[i + 2]))
            i += 4
        design["nets"][words[1]] = terms
        design.setdefault("net_layers", {})[words[1]] = {
            word for word in words if re.fullmatch(r"M\d+", word)}

    design["blockages"] = []
    for words in def_statements(text, "BLOCKAGES"):
        if words[1] != "PLACEMENT":
            continue
        kind = "soft" if "SOFT" in words else "partial" if "PARTIAL" in words else "hard"
        at = words.index("RECT")
        box = [float(words[at + k]) / units for k in (2, 3, 6, 7)]
        design["blockages"].append((kind, box))
    return design


# CHECKS

class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, ok, detail):
        print(f"{'pass' if ok else 'MISS'}  {name:<28} {detail}")
        if not ok:
            self.misses += 1


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def macro_boxes(design, lefs):
    boxes = {}
    for name, (master, location, orientation) in design["components"].items():
        if lefs.get(master, {}).get("class") == "BLOCK" and location:
            width, height = lefs[master]["size"]
            boxes[name] = (master, orientation, location[0], location[1],
                           location[0] + width, location[1] + height)
    return boxes


def check_outline(report, design):
    xlo, ylo, xhi, yhi = design["die"]
    ratio = (xhi - xlo) / (yhi - ylo)
    report.item("outline 5:2", abs(ratio / ASPECT - 1) < 0.005,
                f"die {xhi - xlo:.2f} x {yhi - ylo:.2f} um, ratio {ratio:.3f}")


def check_utilization(report, design, lefs):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for master, location, _ in design["components"].values():
        if master in lefs and lefs[master]["class"] != "CORE WELLTAP" and not master.startswith("TAPCELL"):
            width, height = lefs[master]["size"]
            area += width * height
    utilization = 100.0 * area / core_area
    report.item("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{utilization:.1f}% of a {core_area:.0f} um2 core "
                f"(target {TARGET_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f})")
    return core


def check_macros(report, design, lefs, core, store_count):
    boxes = macro_boxes(design, lefs)
    banks = sorted((box for box in boxes.values() if box[0] == "fakeram7_256x256"), key=lambda b: -b[4])
    stores = sorted((box for box in boxes.values() if box[0] == "fakeram_256x64"), key=lambda b: -b[5])

    flush = abs(banks[0][4] - core[2]) < 0.06 if banks else False
    one_row = len(banks) == 8 and len({round(b[3], 3) for b in banks}) == 1 and \
        all(core[3] - b[5] < FLUSH_UM for b in banks)
    report.item("bank row", one_row and flush,
                f"{len(banks)} banks, y {sorted({round(b[3], 2) for b in banks})}, "
                f"east edge {banks[0][4] if banks else 0:.2f} of {core[2]:.2f}")

    orientations = [b[1] for b in banks]
    expected = ["FS", "S"] * 4
    report.item("bank orientation", orientations == expected, " ".join(orientations) + " from the east")

    channels = [banks[i][2] - banks[i + 1][4] for i in range(0, len(banks) - 1, 2)]
    between = [banks[i][2] - banks[i + 1][4] for i in range(1, len(banks) - 1, 2)]
    report.item("bank channels",
                len(channels) == 4 and all(CHANNEL_RANGE[0] <= c <= CHANNEL_RANGE[1] for c in channels)
                and all(abs(gap) < 0.06 for gap in between),
                "channels " + " ".join(f"{c:.2f}" for c in channels)
                + ", pairs apart " + " ".join(f"{g:.2f}" for g in between))

    corner = len(stores) == store_count and all(s[1] == "FN" and abs(s[2] - core[0]) < 0.06 for s in stores) \
        and core[3] - stores[0][5] < 0.27 and all(
            abs(stores[i][3] - stores[i + 1][5]) < 0.27 for i in range(len(stores) - 1))
    report.item("north-west stores", corner,
                " ".join(f"{s[1]}@({s[2]:.2f},{s[3]:.2f})" for s in stores))
    return boxes, banks


def check_keepouts(report, design, boxes, banks, settings):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    crossed = 0
    for _, _, xlo, ylo, xhi, yhi in boxes.values():
        for row in design["rows"]:
            if row[0] < xhi + halo_x - 0.01 and row[2] > xlo - halo_x + 0.01 and \
               row[1] < yhi + halo_y - 0.01 and row[3] > ylo - halo_y + 0.01:
                crossed += 1
    report.item("macro halos", crossed == 0, f"{crossed} row pieces inside a halo")

    soft = [box for kind, box in design["blockages"] if kind == "soft"]
    covered = 0
    for i in range(0, len(banks) - 1, 2):
        channel = (banks[i + 1][4], banks[i][2])
        if any(box[0] <= channel[0] + 0.01 and box[2] >= channel[1] - 0.01 for box in soft):
            covered += 1
    report.item("channel blockages", covered == 4, f"{covered} of 4 channels under a soft blockage")

    row_west = min(b[2] for b in banks) if banks else 0
    row_south = min(b[3] for b in banks) if banks else 0
    corridor = [box for kind, box in design["blockages"] if kind != "hard"
                and box[0] <= row_west + 0.01 and row_south - halo_y - 0.01 <= box[3] <= row_south]
    report.item("bus corridor", bool(corridor),
                " ".join(f"{box[3] - box[1]:.1f} um high from x {box[0]:.1f}" for box in corridor)
                or "no blockage along the south side of the bank row")


def check_pins(report, design, table):
    xlo, ylo, xhi, yhi = design["die"]
    signal_pins = [name for name, (use, _, _) in design["pins"].items() if use not in ("POWER", "GROUND")]
    expected = []
    sides = {}
    for _, edge, patterns in table:
        for pattern in patterns:
            names = sorted(fnmatch.filter(signal_pins, pattern), key=natural)
            expected.extend((name, edge) for name in names)
            sides.update((name, edge) for name in names)
    missing = sorted(set(signal_pins) - set(sides))

    wrong_side = []
    for name, edge in sides.items():
        location = design["pins"][name][2]
        on_edge = location is not None and (
            abs(location[1] - ylo) < 1.0 if edge == "south" else abs(location[0] - xlo) < 1.0)
        if not on_edge:
            wrong_side.append(name)
    report.item("pin sides", not wrong_side and not missing,
                f"{len(sides)} pins, {len(wrong_side)} off their edge, {len(missing)} not in the table"
                + (f" (first {(wrong_side + missing)[0]})" if wrong_side or missing else ""))

    south = [name for name, edge in expected if edge == "south"]
    placed = sorted((name for name in south if design["pins"][name][2]),
                    key=lambda name: design["pins"][name][2][0])
    first_wrong = next((i for i, (a, b) in enumerate(zip(south, placed)) if a != b), None)
    report.item("south pin order", first_wrong is None and len(placed) == len(south),
                f"{len(south)} pins west to east"
                + (f", expected {south[first_wrong]} at place {first_wrong}, found {placed[first_wrong]}"
                   if first_wrong is not None else ""))


def check_layers(report, design, settings):
    low = int(settings["MIN_ROUTING_LAYER"][1:])
    high = int(settings["MAX_ROUTING_LAYER"][1:])
    report.item("routing layers", 1 <= low <= high <= 7,
                f"signals on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")

    top_signals = [name for name, (use, layers, _) in design["pins"].items()
                   if use not in ("POWER", "GROUND") and set(layers) & {"M8", "M9"}]
    top_signals += [name for name, layers in design.get("net_layers", {}).items() if layers & {"M8", "M9"}]
    supply_top = all(set(design["pins"].get(net, ("", [], None))[1]) & {"M9"} for net in ("VDD", "VSS"))
    report.item("M8 and M9 power only", not top_signals and supply_top,
                f"{len(top_signals)} signal shapes on M8 or M9, supply pins on M9: {supply_top}")


def check_chains(report, design, lefs):
    components = design["components"]
    drivers = {}
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = components[inst][0]
            if lefs.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    port_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net

    lengths = []
    broken = []
    for chain in range(CHAIN_COUNT):
        net = port_net.get(f"scan_out[{chain}]")
        source = port_net.get(f"scan_in[{chain}]")
        flops = 0
        steps = 0
        while net is not None and net != source and steps < 1000000:
            steps += 1
            driver = drivers.get(net)
            if driver is None:
                net = None
                break
            master = components[driver[0]][0]
            if master.startswith("SDF"):
                flops += 1
                net = pin_net.get((driver[0], "SI"))
            elif master.startswith("DLL"):
                net = pin_net.get((driver[0], "D"))
            elif re.match(r"(BUF|INV|HB|CKINVDC)", master):
                net = pin_net.get((driver[0], "A"))
            else:
                net = None
        if net is None or net != source:
            broken.append(chain)
        lengths.append(flops)

    scan_flops = sum(1 for master, _, _ in components.values() if master.startswith("SDF"))
    plain_flops = sum(1 for master, _, _ in components.values() if master.startswith("DFF"))
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    report.item("scan chains",
                not broken and balanced and sum(lengths) == scan_flops and plain_flops == 0,
                f"lengths {' '.join(map(str, lengths))}, {sum(lengths)} of {scan_flops} scan flops chained, "
                f"{plain_flops} plain flops" + (f", chains {broken} not traced to scan_in" if broken else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", default=os.path.join(ROOT, "build/flow/placed.def"),
                        help="placed DEF")
    parser.add_argument("--floorplan", default=os.path.join(ROOT, "build/flow/floorplan.def"),
                        help="DEF of the floorplan, for the utilization before placement repair")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--pins", default=os.path.join(ROOT, "flow/pins.tcl"))
    parser.add_argument("--lef", nargs="*", help="cell and macro LEFs; default the kit's")
    parser.add_argument("--stores", type=int, default=2, help="256x64 macros: hint table and payload stores")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lef_paths = args.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
                                   + glob.glob(os.path.join(platform, "fakeram*.lef")))
    lefs = read_lefs(lef_paths)
    settings = flow_settings(args.config)
    table = pin_table(args.pins)
    design = read_def(args.placed)
    floorplan = read_def(args.floorplan) if os.path.exists(args.floorplan) else design

    report = Report()
    check_outline(report, design)
    core = check_utilization(report, floorplan, lefs)
    boxes, banks = check_macros(report, design, lefs, core, args.stores)
    check_keepouts(report, design, boxes, banks, settings)
    check_pins(report, design, table)
    check_layers(report, design, settings)
    check_chains(report, design, lefs)

    print(f"{report.misses} missed" if report.misses else "floorplan and scan targets met")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
