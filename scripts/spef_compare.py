#!/usr/bin/env python3
"""Compare two extractions of one routed layout net by net, by layer and by kind of net."""

import argparse
import os
import re
import sys
import time
from array import array

# Hold the linear algebra library to one thread. The fits are small and the machine is shared.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

LAYERS = ["M%d" % index for index in range(1, 10)]
LAYER_INDEX = {name: index for index, name in enumerate(LAYERS)}
CUTS = ["V%d" % index for index in range(1, 10)]
VIA_NAME = re.compile(r"^[Vv][Ii][Aa](\d)_?(\d)")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
DEFAULT_LEFS = [os.path.join(PLATFORM_LEF, name)
                for name in ("asap7_tech_1x_201209.lef", "fakeram7_256x256.lef", "fakeram_256x64.lef")]


def plain(name):
    return name.replace("\\", "")


def ratio(a, b):
    return a / b if b else float("nan")


# LEF reading

def read_lefs(paths):
    macro_sizes = {}
    layer_widths = {}
    for path in paths:
        macro = None
        layer = None
        with open(path) as handle:
            for line in handle:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "MACRO" and len(tokens) > 1:
                    macro = tokens[1]
                elif tokens[0] == "LAYER" and len(tokens) > 1 and macro is None:
                    layer = tokens[1]
                elif tokens[0] == "SIZE" and macro is not None:
                    macro_sizes[macro] = (float(tokens[1]), float(tokens[3]))
                elif tokens[0] == "WIDTH" and macro is None and layer in LAYER_INDEX and layer not in layer_widths:
                    layer_widths[layer] = float(tokens[1])
                elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == macro:
                    macro = None
    return macro_sizes, layer_widths


# SPEF reading

class Extraction:
    def __init__(self):
        self.names = []
        self.total = array("d")
        self.ground = array("d")
        self.pin_ground = array("d")
        self.coupling = array("d")
        self.resistors = array("q")
        self.owner = array("q")
        self.partner = []
        self.value = array("d")
        self.partner_net = None


def read_spef(path):
    result = Extraction()
    names = {}
    net_ids = {}
    pin_owner = {}
    in_map = False
    section = None
    net = -1
    prefix = ""
    own_pins = set()
    ground = pin_ground = coupling = 0.0
    resistors = 0

    with open(path) as handle:
        for line in handle:
            if line[0] == "*":
                if line.startswith("*D_NET"):
                    tokens = line.split()
                    net = len(result.names)
                    net_ids[tokens[1]] = net
                    prefix = tokens[1] + ":"
                    own_pins = {tokens[1]}
                    result.names.append(plain(names.get(tokens[1], tokens[1])))
                    result.total.append(float(tokens[2]))
                    ground = pin_ground = coupling = 0.0
                    resistors = 0
                    section = None
                    continue
                if in_map:
                    if line[1].isdigit():
                        key, name = line.split(None, 1)
                        names[key] = name.strip()
                        continue
                    in_map = False
                if line.startswith("*NAME_MAP"):
                    in_map = True
                elif line.startswith("*CONN"):
                    section = "conn"
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    result.ground.append(ground)
                    result.pin_ground.append(pin_ground)
                    result.coupling.append(coupling)
                    result.resistors.append(resistors)
                    section = None
                elif section == "conn" and (line.startswith("*I") or line.startswith("*P")):
                    node = line.split()[1]
                    pin_owner[node] = net
                    own_pins.add(node)
                continue
            if section == "cap":
                tokens = line.split()
                if len(tokens) == 3:
                    value = float(tokens[2])
                    ground += value
                    if not tokens[1].startswith(prefix):
                        pin_ground += value
                elif len(tokens) == 4:
                    value = float(tokens[3])
                    coupling += value
                    first = tokens[1]
                    mine = first.startswith(prefix) or first in own_pins
                    result.owner.append(net)
                    result.partner.append(tokens[2] if mine else first)
                    result.value.append(value)
            elif section == "res" and line.strip():
                resistors += 1

    # Partner nodes are either internal nodes of a net or pins listed in that net's *CONN.
    partner_net = np.empty(len(result.partner), dtype=np.int64)
    for index, node in enumerate(result.partner):
        owner = pin_owner.get(node)
        if owner is None:
            owner = net_ids.get(node.split(":")[0], -1)
        partner_net[index] = owner
    result.partner_net = partner_net
    result.partner = None
    return result


# DEF reading

class Layout:
    def __init__(self):
        self.units = 1000.0
        self.macros = []
        self.outer = (0, 0, 0, 0)
        self.scaled_widths = {}
        self.names = []
        self.use = []
        self.rule = []
        self.pins = []
        self.sram_pins = []
        self.ports = []
        self.lengths = []
        self.vias = []
        self.over_macro = []
        self.boxes = []
        self.segments = []
        self.patches = []
        self.wide_wires = []
        self.taper_wires = []


def macro_footprint(x, y, orient, size, units):
    width, height = size[0] * units, size[1] * units
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap_length(x1, y1, x2, y2, rectangles):
    total = 0.0
    for left, bottom, right, top in rectangles:
        if y1 == y2 and bottom <= y1 <= top:
            low, high = max(min(x1, x2), left), min(max(x1, x2), right)
        elif x1 == x2 and left <= x1 <= right:
            low, high = max(min(y1, y2), bottom), min(max(y1, y2), top)
        else:
            continue
        if high > low:
            total += high - low
    return total


def parse_route(tokens, index, net, layout):
    lengths, vias, over, box, counters = net
    rectangles, outer, widths = layout.macros, layout.outer, layout.scaled_widths
    count = len(tokens)
    layer = None
    previous = None
    while index < count:
        token = tokens[index]
        if token == "NEW":
            layer = tokens[index + 1]
            previous = None
            index += 2
            if index < count and tokens[index].isdigit():
                if layer in widths and int(tokens[index]) > widths[layer]:
                    counters["wide"] += 1
                index += 1
            continue
        if token == "(":
            x_token, y_token = tokens[index + 1], tokens[index + 2]
            index += 3
            if tokens[index] != ")":
                index += 1
            index += 1
            x = previous[0] if x_token == "*" else int(x_token)
            y = previous[1] if y_token == "*" else int(y_token)
            if previous is not None and layer in LAYER_INDEX:
                step = abs(x - previous[0]) + abs(y - previous[1])
                if step:
                    slot = LAYER_INDEX[layer]
                    lengths[slot] += step
                    counters["segment"] += 1
                    if rectangles and not (max(x, previous[0]) < outer[0] or min(x, previous[0]) > outer[2]
                                           or max(y, previous[1]) < outer[1] or min(y, previous[1]) > outer[3]):
                        over[slot] += overlap_length(previous[0], previous[1], x, y, rectangles)
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x), max(box[3], y)
            previous = (x, y)
            continue
        if token == "RECT":
            counters["patch"] += 1
            index += 7
            continue
        if token == "VIRTUAL":
            previous = None
            index += 5
            continue
        if token == "TAPER":
            counters["taper"] += 1
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if token == "+" or token == ";":
            return index
        if layer in LAYER_INDEX and token.lower().startswith("via"):
            match = VIA_NAME.match(token)
            cut = min(int(match.group(1)), int(match.group(2))) if match else LAYER_INDEX[layer] + 1
            if 1 <= cut <= 9:
                vias[cut - 1] += 1
            index += 1
            if index < count and tokens[index] in ORIENTATIONS:
                index += 1
            continue
        index += 1
    return index


def read_net(tokens, layout, masters):
    pins = sram = ports = 0
    use = "SIGNAL"
    rule = ""
    net = ([0] * 9, [0] * 9, [0.0] * 9, [float("inf"), float("inf"), float("-inf"), float("-inf")],
           {"segment": 0, "patch": 0, "wide": 0, "taper": 0})
    index = 2
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "(":
            instance = tokens[index + 1]
            pins += 1
            if instance == "PIN":
                ports += 1
            elif masters.get(instance, "").startswith("fakeram"):
                sram += 1
            index += 4
            continue
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < count else ""
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                # Rewrite the keyword as NEW so that one loop reads the first statement and the rest.
                tokens[index + 1] = "NEW"
                index = parse_route(tokens, index + 1, net, layout)
                continue
            if keyword == "USE":
                use = tokens[index + 2]
            elif keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
            index += 2
            continue
        index += 1
    lengths, vias, over, box, counters = net
    layout.names.append(plain(tokens[1]))
    layout.use.append(use)
    layout.rule.append(rule)
    layout.pins.append(pins)
    layout.sram_pins.append(sram)
    layout.ports.append(ports)
    layout.lengths.append(lengths)
    layout.vias.append(vias)
    layout.over_macro.append(over)
    layout.boxes.append(box if box[0] != float("inf") else [0, 0, 0, 0])
    layout.segments.append(counters["segment"])
    layout.patches.append(counters["patch"])
    layout.wide_wires.append(counters["wide"])
    layout.taper_wires.append(counters["taper"])


def read_def(path, macro_sizes, default_widths):
    layout = Layout()
    masters = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = float(stripped.split()[3])
                elif stripped.startswith("COMPONENTS"):
                    section = "components"
                elif stripped.startswith("NETS"):
                    section = "nets"
                    rectangles = layout.macros
                    if rectangles:
                        layout.outer = (min(r[0] for r in rectangles), min(r[1] for r in rectangles),
                                        max(r[2] for r in rectangles), max(r[3] for r in rectangles))
                    layout.scaled_widths = {k: v * layout.units for k, v in default_widths.items()}
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            tokens = " ".join(statement).split()
            statement = []
            if tokens[0] != "-":
                continue
            if section == "components":
                masters[tokens[1]] = tokens[2]
                if tokens[2] in macro_sizes and "(" in tokens:
                    place = tokens.index("(")
                    x, y, orient = int(tokens[place + 1]), int(tokens[place + 2]), tokens[place + 4]
                    layout.macros.append(macro_footprint(x, y, orient, macro_sizes[tokens[2]], layout.units))
            else:
                read_net(tokens, layout, masters)
    return layout


# Coupling pairs

def pair_sums(extraction, positions, size):
    """Sum coupling per ordered net pair, keyed on the common net order."""
    owner = positions[np.frombuffer(extraction.owner, dtype=np.int64)]
    partner_index = extraction.partner_net
    partner = np.where(partner_index >= 0, positions[np.maximum(partner_index, 0)], -1)
    values = np.frombuffer(extraction.value)
    keep = (owner >= 0) & (partner >= 0)
    keys = owner[keep] * size + partner[keep]
    unique, inverse = np.unique(keys, return_inverse=True)
    sums = np.bincount(inverse, weights=values[keep])
    unresolved = values[~keep].sum()
    return unique, sums, unresolved


def split_by_pair(unique, sums, threshold, size):
    owners = unique // size
    small = sums < threshold
    small_sum = np.bincount(owners[small], weights=sums[small], minlength=size)
    kept_sum = np.bincount(owners[~small], weights=sums[~small], minlength=size)
    return small_sum, kept_sum


# Report helpers

def heading(text):
    print()
    print(text)
    print("-" * len(text))


def class_table(title, groups, columns):
    a_total, b_total = columns["total"]
    difference = a_total.sum() - b_total.sum()
    heading(title)
    print("%-26s %7s %9s %9s %6s %6s %6s %7s %7s %6s %6s" % (
        "class", "nets", "router", "sign-off", "total", "ground", "coupl", "gnd+sub", "cc kept",
        "median", "share"))
    for label, mask in groups:
        count = int(mask.sum())
        if count == 0:
            continue
        sums = {key: (a[mask].sum(), b[mask].sum()) for key, (a, b) in columns.items()}
        per_net = a_total[mask] / np.where(b_total[mask] > 0, b_total[mask], np.nan)
        print("%-26s %7d %9.3f %9.3f %6.3f %6.3f %6.3f %7.3f %7.3f %6.3f %5.1f%%" % (
            label, count, sums["total"][0], sums["total"][1], ratio(*sums["total"]), ratio(*sums["ground"]),
            ratio(*sums["coupling"]), ratio(*sums["grounded"]), ratio(*sums["kept"]),
            np.nanmedian(per_net) if np.isfinite(per_net).any() else float("nan"),
            100.0 * (sums["total"][0] - sums["total"][1]) / difference))


def buckets(values, edges, unit):
    groups = []
    bounds = [-np.inf] + list(edges) + [np.inf]
    for low, high in zip(bounds[:-1], bounds[1:]):
        if low == -np.inf:
            label = "below %g %s" % (high, unit)
        elif high == np.inf:
            label = "%g %s and more" % (low, unit)
        else:
            label = "%g to %g %s" % (low, high, unit)
        groups.append((label, (values >= low) & (values < high)))
    return groups


def fit(design, target):
    used = np.where(np.abs(design).sum(axis=0) > 0)[0]
    solution = np.linalg.lstsq(design[:, used], target, rcond=None)[0]
    coefficients = np.full(design.shape[1], np.nan)
    coefficients[used] = solution
    residual = target - design[:, used] @ solution
    determination = 1.0 - (residual ** 2).sum() / ((target - target.mean()) ** 2).sum()
    return coefficients, determination


def fit_table(title, design, terms, columns, routed, extra):
    a_values, b_values = columns["total"]
    a_coefficients, a_r2 = fit(design[routed], a_values[routed] * 1e3)
    b_coefficients, b_r2 = fit(design[routed], b_values[routed] * 1e3)
    side = {key: (fit(design[routed], columns[key][0][routed] * 1e3)[0],
                  fit(design[routed], columns[key][1][routed] * 1e3)[0]) for key in extra}
    heading("%s (R^2 router %.4f, sign-off %.4f)" % (title, a_r2, b_r2))
    print("%-8s %10s %9s %9s %7s %9s %7s %s" % (
        "term", "amount", "router", "sign-off", "ratio", "A-B pF", "share",
        " ".join("%9s" % {"grounded": "gnd+sub", "kept": "cc kept"}.get(key, key) for key in extra)))
    amounts = design[routed].sum(axis=0)
    actual = (a_values[routed] - b_values[routed]).sum()
    explained_total = 0.0
    for index, term in enumerate(terms):
        if np.isnan(a_coefficients[index]):
            continue
        explained = (a_coefficients[index] - b_coefficients[index]) * amounts[index] * 1e-3
        explained_total += explained
        print("%-8s %10.0f %9.4f %9.4f %7.3f %9.3f %6.1f%% %s" % (
            term, amounts[index], a_coefficients[index], b_coefficients[index],
            ratio(a_coefficients[index], b_coefficients[index]), explained, 100.0 * explained / actual,
            " ".join("%9.3f" % ratio(side[key][0][index], side[key][1][index]) for key in extra)))
    print("fitted difference %.3f pF of actual %.3f pF, left over %.3f pF" % (
        explained_total, actual, actual - explained_total))
    return a_coefficients, b_coefficients


def family(label, mask, length, a_total, b_total):
    count = int(mask.sum())
    if count < 3:
        print("%-46s %6d nets, too few" % (label, count))
        return
    a_line = np.polyfit(length[mask], a_total[mask] * 1e3, 1)
    b_line = np.polyfit(length[mask], b_total[mask] * 1e3, 1)
    print("%-46s %6d %8.4f %8.4f %6.3f %8.4f %8.4f %8.4f" % (
        label, count, a_line[0], b_line[0], ratio(a_line[0], b_line[0]), a_line[1], b_line[1],
        a_line[1] - b_line[1]))


def main():
    parser = argparse.ArgumentParser(description="Compare the router's and the sign-off parasitics of one layout.")
    parser.add_argument("--a", required=True, help="router SPEF")
    parser.add_argument("--b", required=True, help="sign-off SPEF")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF that both were extracted from")
    parser.add_argument("--lef", action="append", help="LEF for layer widths and macro sizes, repeatable")
    parser.add_argument("--threshold", type=float, default=0.1, help="coupling pair threshold in fF")
    parser.add_argument("--near", type=float, default=5.0, help="distance from an SRAM edge that counts as near, um")
    parser.add_argument("--examples", type=int, default=3, help="example nets listed per layer")
    arguments = parser.parse_args()
    started = time.time()

    # Inputs
    macro_sizes, default_widths = read_lefs(arguments.lef or DEFAULT_LEFS)
    layout = read_def(arguments.def_path, macro_sizes, default_widths)
    router = read_spef(arguments.a)
    signoff = read_spef(arguments.b)
    print("read %d DEF nets, %d router nets, %d sign-off nets, %d SRAM macros in %.0f s" % (
        len(layout.names), len(router.names), len(signoff.names), len(layout.macros), time.time() - started))

    # Common nets
    layout_position = {name: index for index, name in enumerate(layout.names)}
    router_position = {name: index for index, name in enumerate(router.names)}
    signoff_position = {name: index for index, name in enumerate(signoff.names)}
    common = [name for name in router.names if name in signoff_position and name in layout_position]
    size = len(common)
    print("nets in both SPEFs and the DEF %d, router only %d, sign-off only %d, DEF nets without parasitics %d" % (
        size, len(set(router_position) - set(signoff_position)), len(set(signoff_position) - set(router_position)),
        len(layout.names) - size))
    a_rows = np.array([router_position[name] for name in common])
    b_rows = np.array([signoff_position[name] for name in common])
    rows = np.array([layout_position[name] for name in common])
    a_positions = np.full(len(router.names), -1, dtype=np.int64)
    a_positions[a_rows] = np.arange(size)
    b_positions = np.full(len(signoff.names), -1, dtype=np.int64)
    b_positions[b_rows] = np.arange(size)

    # Per-net arrays
    units = layout.units
    names = np.array(common)
    lengths = np.array(layout.lengths, dtype=float)[rows] / units
    vias = np.array(layout.vias, dtype=float)[rows]
    over = np.array(layout.over_macro, dtype=float)[rows] / units
    boxes = np.array(layout.boxes, dtype=float)[rows] / units
    pins = np.array(layout.pins, dtype=float)[rows]
    segments = np.array(layout.segments, dtype=float)[rows]
    patches = np.array(layout.patches, dtype=float)[rows]
    sram_pins = np.array(layout.sram_pins)[rows]
    ports = np.array(layout.ports)[rows]
    use = np.array(layout.use)[rows]
    rule = np.array(layout.rule)[rows]
    wide = np.array(layout.wide_wires)[rows]
    taper = np.array(layout.taper_wires)[rows]
    wire = lengths.sum(axis=1)
    via_total = vias.sum(axis=1)
    routed = wire > 0

    def pick(extraction, index, field):
        return np.frombuffer(getattr(extraction, field), dtype=np.float64)[index]

    a_total, b_total = pick(router, a_rows, "total"), pick(signoff, b_rows, "total")
    a_ground, b_ground = pick(router, a_rows, "ground"), pick(signoff, b_rows, "ground")
    a_coupling, b_coupling = pick(router, a_rows, "coupling"), pick(signoff, b_rows, "coupling")
    a_pin_ground, b_pin_ground = pick(router, a_rows, "pin_ground"), pick(signoff, b_rows, "pin_ground")

    # Coupling pairs
    threshold = arguments.threshold * 1e-3
    a_pairs, a_sums, a_unresolved = pair_sums(router, a_positions, size)
    b_pairs, b_sums, b_unresolved = pair_sums(signoff, b_positions, size)
    a_small, a_kept = split_by_pair(a_pairs, a_sums, threshold, size)
    b_small, b_kept = split_by_pair(b_pairs, b_sums, threshold, size)
    a_grounded = a_total - a_kept
    b_grounded = b_total - b_kept
    columns = {
        "total": (a_total, b_total),
        "ground": (a_ground, b_ground),
        "coupling": (a_coupling, b_coupling),
        "grounded": (a_grounded, b_grounded),
        "kept": (a_kept, b_kept),
    }

    # Totals
    heading("Totals over common nets in pF (each coupling cap is listed in both of its nets)")
    print("%-34s %10s %10s %8s" % ("", "router", "sign-off", "ratio"))
    for label, a_values, b_values in (
            ("total", a_total, b_total),
            ("ground", a_ground, b_ground),
            ("coupling", a_coupling, b_coupling),
            ("ground at pin and port nodes", a_pin_ground, b_pin_ground),
            ("coupling in pairs below %g fF" % arguments.threshold, a_small, b_small),
            ("coupling in pairs of %g fF or more" % arguments.threshold, a_kept, b_kept),
            ("ground plus pairs below %g fF" % arguments.threshold, a_grounded, b_grounded)):
        print("%-34s %10.3f %10.3f %8.4f" % (label, a_values.sum(), b_values.sum(),
                                             ratio(a_values.sum(), b_values.sum())))
    print("largest gap between a *D_NET total and its *CAP lines %.1e pF" % max(
        abs(a_total - a_ground - a_coupling).max(), abs(b_total - b_ground - b_coupling).max()))
    print("coupling caps  router %d  sign-off %d, net pairs  router %d  sign-off %d" % (
        len(router.value), len(signoff.value), len(a_pairs), len(b_pairs)))
    print("net pairs below %g fF  router %.1f%%  sign-off %.1f%%, coupling to unknown nodes %.3f and %.3f pF" % (
        arguments.threshold, 100.0 * (a_sums < threshold).mean(), 100.0 * (b_sums < threshold).mean(),
        a_unresolved, b_unresolved))
    print("resistors  router %d  sign-off %d" % (
        np.frombuffer(router.resistors, dtype=np.int64).sum(), np.frombuffer(signoff.resistors, dtype=np.int64).sum()))

    # Same pairs in both
    router_big = a_pairs[a_sums >= threshold]
    found = np.searchsorted(b_pairs, router_big)
    found = np.minimum(found, len(b_pairs) - 1)
    matched = b_pairs[found] == router_big
    b_same = np.where(matched, b_sums[found], 0.0)
    a_same = a_sums[a_sums >= threshold]
    matched &= b_same > 0
    print("pairs of %g fF or more in the router  %d, router %.3f pF, sign-off on the same pairs %.3f pF, "
          "ratio %.3f, median pair ratio %.3f" % (
              arguments.threshold, len(router_big), a_same.sum(), b_same.sum(), ratio(a_same.sum(), b_same.sum()),
              np.median(a_same[matched] / b_same[matched])))

    # Difference split
    heading("Where the %.3f pF difference sits" % (a_total.sum() - b_total.sum()))
    print("ground plus small-pair coupling  %+8.3f pF" % (a_grounded.sum() - b_grounded.sum()))
    print("coupling in pairs kept           %+8.3f pF" % (a_kept.sum() - b_kept.sum()))
    print("coupling moved to ground by the router, sign-off value  %.3f pF" % (b_small.sum() - a_small.sum()))

    # Per-net ratio
    heading("Per-net ratio router / sign-off")
    points = [1, 5, 10, 25, 50, 75, 90, 95, 99]
    print("%-24s " % "percentile" + " ".join("%7s" % ("p%d" % p) for p in points))
    for label, a_values, b_values in (("total", a_total, b_total), ("ground", a_ground, b_ground),
                                      ("coupling", a_coupling, b_coupling),
                                      ("ground plus small pairs", a_grounded, b_grounded)):
        keep = b_values > 0
        print("%-24s " % label + " ".join("%7.3f" % v for v in np.percentile(a_values[keep] / b_values[keep], points)))
    keep = a_total > 0
    print("%-24s " % "(A-B)/A total" + " ".join(
        "%7.3f" % v for v in np.percentile((a_total[keep] - b_total[keep]) / a_total[keep], points)))
    print("%-24s " % "A-B total fF" + " ".join("%7.3f" % v for v in np.percentile((a_total - b_total) * 1e3, points)))
    print("nets with no coupling at all  router %d  sign-off %d" % ((a_coupling == 0).sum(), (b_coupling == 0).sum()))

    # Fits
    extra = ["grounded", "kept"]
    print()
    print("Coefficients are fF/um, fF per via, fF per pin, fF per piece. The last two columns are the router/sign-off")
    print("ratios of the same fit made on ground plus small-pair coupling and on the kept coupling.")
    a_coefficients, b_coefficients = fit_table(
        "Fit over %d routed nets, C = sum(c_layer * length) + c_via * vias + c_pin * pins" % routed.sum(),
        np.column_stack([lengths, via_total, pins]), LAYERS + ["via", "pin"], columns, routed, extra)
    fit_table("Same with one via term per cut layer", np.column_stack([lengths, vias, pins]),
              LAYERS + CUTS + ["pin"], columns, routed, extra)
    fit_table("Same with wire pieces and pin patches added", np.column_stack([lengths, vias, pins, segments, patches]),
              LAYERS + CUTS + ["pin", "piece", "patch"], columns, routed, extra)

    # Net classes
    dominant = np.argmax(lengths, axis=1)
    layer_count = (lengths > 0).sum(axis=1)
    single = routed & (layer_count == 1)
    clock_name = np.array([name.startswith("clknet") or name.startswith("clkbuf") for name in common])
    near = np.zeros(size, dtype=bool)
    margin = arguments.near
    for left, bottom, right, top in layout.macros:
        left, bottom, right, top = left / units, bottom / units, right / units, top / units
        near |= ((boxes[:, 0] <= right + margin) & (boxes[:, 2] >= left - margin)
                 & (boxes[:, 1] <= top + margin) & (boxes[:, 3] >= bottom - margin))
    near &= routed
    print()
    print("Class columns are router/sign-off ratios of sums. gnd+sub is ground plus coupling in pairs below %g fF," %
          arguments.threshold)
    print("cc kept is coupling in pairs at or above it, median is the per-net total ratio, share is the part of")
    print("the total difference carried by the class.")
    class_table("Nets routed on one layer only (vias and pin patches allowed)",
                [("only %s" % LAYERS[i], single & (dominant == i)) for i in range(9)]
                + [("two or more layers", routed & (layer_count > 1))], columns)
    class_table("By dominant layer", [("mostly %s" % LAYERS[i], routed & (dominant == i)) for i in range(9)], columns)
    class_table("By routed length", buckets(np.where(routed, wire, -1), [1, 2, 5, 10, 20, 50, 100, 200], "um"),
                columns)
    class_table("By fanout", buckets(pins - 1, [2, 3, 5, 9, 17, 33], "sinks"), columns)
    class_table("By via count", buckets(via_total, [3, 5, 9, 17, 33, 65], "vias"), columns)
    class_table("By vias per um of wire", buckets(np.where(routed, via_total / np.maximum(wire, 1e-9), -1),
                                                  [0.25, 0.5, 1, 2, 4], "per um"), columns)
    class_table("By um per wire piece", buckets(np.where(routed, wire / np.maximum(segments, 1), -1),
                                               [0.25, 0.5, 1, 2, 5, 10], "um"), columns)
    class_table("Clock, SRAM and rule classes", [
        ("name clknet or clkbuf", clock_name),
        ("USE CLOCK", use == "CLOCK"),
        ("non-default rule", rule != ""),
        ("wider than default", wide > 0),
        ("SRAM pin", sram_pins > 0),
        ("wire over an SRAM", over.sum(axis=1) > 0),
        ("within %g um of an SRAM" % margin, near),
        ("away from SRAMs", routed & ~near),
        ("I/O port", ports > 0),
        ("all", np.ones(size, dtype=bool)),
    ], columns)

    # Single-layer families
    heading("Single-layer two-pin families, straight-line fit of C in fF against length in um")
    print("%-46s %6s %8s %8s %6s %8s %8s %8s" % (
        "family", "nets", "A slope", "B slope", "ratio", "A at 0", "B at 0", "A-B at 0"))
    two_pins = pins == 2
    only = [single & (dominant == i) for i in range(9)]
    v1_only = (vias[:, 0] == 2) & (via_total == 2)
    v1_v2 = (vias[:, 0] == 2) & (vias[:, 1] == 2) & (via_total == 4)
    family("M2 only, two V1, no patch", only[1] & two_pins & v1_only & (patches == 0), lengths[:, 1],
           a_total, b_total)
    family("M2 only, two V1, no patch, 5 um or more", only[1] & two_pins & v1_only & (patches == 0)
           & (lengths[:, 1] >= 5), lengths[:, 1], a_total, b_total)
    family("M3 only, two V1 and two V2", only[2] & two_pins & v1_v2, lengths[:, 2], a_total, b_total)
    family("M3 only, two V1 and two V2, one piece", only[2] & two_pins & v1_v2 & (segments == 1),
           lengths[:, 2], a_total, b_total)

    # Example nets for checking by hand
    heading("Example nets for checking by hand")
    print("%-40s %5s %8s %4s %6s %9s %9s %8s %8s %7s" % (
        "net", "layer", "um", "vias", "pieces", "router fF", "signoff fF", "A fF/um", "B fF/um", "ratio"))
    for slot, mask in ((1, only[1] & two_pins & v1_only), (2, only[2] & two_pins & v1_v2 & (segments == 1))):
        chosen = np.where(mask)[0]
        if len(chosen) == 0:
            continue
        order = chosen[np.argsort(lengths[chosen, slot])]
        picks = sorted(set(order[np.linspace(len(order) // 2, len(order) - 1, arguments.examples).astype(int)]))
        for i in picks:
            print("%-40s %5s %8.3f %4d %6d %9.4f %9.4f %8.4f %8.4f %7.3f" % (
                names[i][:40], LAYERS[slot], lengths[i, slot], via_total[i], segments[i], a_total[i] * 1e3,
                b_total[i] * 1e3, a_total[i] * 1e3 / lengths[i, slot], b_total[i] * 1e3 / lengths[i, slot],
                ratio(a_total[i], b_total[i])))

    # Layout facts
    heading("Layout facts")
    print("default widths um  " + "  ".join("%s %.3f" % (k, default_widths[k]) for k in LAYERS if k in default_widths))
    print("routed um  " + "  ".join("%s %.0f" % (LAYERS[i], lengths[:, i].sum()) for i in range(9)
                                   if lengths[:, i].sum() > 0))
    print("over SRAM footprints um  " + "  ".join("%s %.0f" % (LAYERS[i], over[:, i].sum()) for i in range(9)
                                                 if over[:, i].sum() > 0))
    print("vias  " + "  ".join("%s %d" % (CUTS[i], vias[:, i].sum()) for i in range(9) if vias[:, i].sum() > 0))
    print("wire pieces %d, pin patches %d, pins %d" % (segments.sum(), patches.sum(), pins.sum()))
    print("nets with wires wider than default %d, with a non-default rule %d, with TAPER wires %d" % (
        (wide > 0).sum(), (rule != "").sum(), (taper > 0).sum()))
    print("elapsed %.0f s" % (time.time() - started))


if __name__ == "__main__":
    sys.exit(main())
