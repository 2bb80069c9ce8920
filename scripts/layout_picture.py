#!/usr/bin/env python3

import argparse
import math
import os
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as kdb

# PIN GROUPS
# A port belongs to the first group whose pattern its name matches. Each group has its colour.
PIN_GROUPS = [
    ("flash cpl", r"^flash_cpl_", "#2f6db5"),
    ("flash cmd", r"^flash_cmd_", "#3b8c32"),
    ("hints", r"^hint_", "#8e4fa0"),
    ("host requests", r"^host_req_", "#c8323c"),
    ("host responses", r"^host_rsp_", "#1f8a8a"),
    ("decoder fill", r"^fill_", "#8a5a2b"),
    ("scan", r"^scan_", "#a67c00"),
    ("clocks, resets", r"_clk$|_rst(_n)?$", "#c8323c"),
    ("register ring", r"^ring_", "#3b8c32"),
]
OTHER_PINS = ("other", "#777777")

# MACRO ROLES
# A macro's label comes from its instance name; one that matches no role is labelled with its master.
MACRO_ROLES = [
    (r"bank(?:\\?\[|_)(\d+)", "bank {0}"),
    (r"hint_table", "hint table"),
    (r"payload_store", "payload store"),
]

# CELL KINDS
# Fill, decap, tap and similar cells carry no logic and are left out of the shading.
PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "CORE FEEDTHRU", "ENDCAP")
MACRO_CLASSES = ("BLOCK", "RING", "PAD")
CLOCK_GATE_MASTER = r"^ICG"
CLOCK_BUFFER_INSTANCE = r"clkbuf|clock_\w*buffer"

# COLOURS
BACKGROUND = "#ffffff"
CORE = "#f4f3ef"
CELLS = "#6b7c95"
CLOCK = "#f07c00"
MACRO_FILL = "#e2e9f1"
MACRO_EDGE = "#1d3a5c"
DIE_EDGE = "#3a3a3a"
INK = "#222222"

# SIZES
# In pixels for a picture 900 pixels wide; main() scales them to the width asked for.
REFERENCE_WIDTH = 900
FONT = 13          # text size; capitals are 0.7 of it high and 0.6 of it wide
BOLD = 0.45        # stroke growth of the text
LINE = 13          # distance of text lines
TICK = 7           # length of a pin tick outside the die
LEADER = 14        # room for the leader lines between the ticks and the labels
PAD = 8            # outer margin and gap between labels
GAP = 2.5          # small clearances: die edge to ticks, leader ends to text
STROKE = 1.5       # outlines and pin ticks
THIN = 1.2         # leader lines
SIDE_WRAP = 9      # side labels longer than this many characters go one word to a line
SUB = 16           # vector shapes are rasterized at 1/SUB pixel
DENSITY_GAIN = 1.3 # the shading is full where cells cover 1/DENSITY_GAIN of the area

EDGES = ("south", "north", "west", "east")
OUTWARD = {"south": (0, 1), "north": (0, -1), "west": (-1, 0), "east": (1, 0)}   # in picture pixels, y down
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
PLACEMENT = r"\+\s*(?:PLACED|FIXED|COVER)\s*" + POINT + r"\s*(\w+)"
SHAPE = r"\+\s*LAYER\s+\S+[^(]*" + POINT + r"\s*" + POINT


# READING THE LEFS

def read_lefs(paths):
    """Class and size in microns of each master."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return masters


# READING THE DEF
# Only the header, the components and the pins are read; the routing that follows is skipped.

def read_def(path):
    units, die = None, None
    components, pins = [], []
    section, statement, done = None, "", set()
    with open(path) as layout:
        for line in layout:
            if section is None:
                words = line.split()
                if words[:1] == ["UNITS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] in (["COMPONENTS"], ["PINS"]):
                    section = words[0]
                elif words[:1] in (["NETS"], ["SPECIALNETS"]) and done == {"COMPONENTS", "PINS"}:
                    break
                continue
            if line.startswith("END " + section):
                done.add(section)
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?" + PLACEMENT, statement, re.S)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((name, master, int(x), int(y), orient))
            else:
                pin = read_pin(statement)
                if pin:
                    pins.append(pin)
            statement = ""
    if not units or not die:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    components = [(name, master, x * scale, y * scale, orient) for name, master, x, y, orient in components]
    pins = [(name, x * scale, y * scale) for name, x, y in pins]
    return die, components, pins


def read_pin(statement):
    """Name and centre of a placed signal pin, in database units."""
    name = re.match(r"\s*-\s+(\S+)", statement)
    placed = re.search(PLACEMENT, statement)
    if not name or not placed or re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
        return None
    x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
    shape = re.search(SHAPE, statement)
    if shape:
        x0, y0, x1, y1 = (int(value) for value in shape.groups())
        dx, dy = ORIENTATIONS[orient]((x0 + x1) / 2, (y0 + y1) / 2)
        x, y = x + dx, y + dy
    return name.group(1), x, y


def placed_box(master, x, y, orient):
    """Box of an instance in microns: the DEF point is the lower left corner after orientation."""
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# DRAWING
# The picture is an RGB array in floats, y down. Shapes are klayout regions in picture pixels
# times SUB, rasterized to coverage and blended in.

GLYPHS = kdb.TextGenerator.default_generator()


def rgb(hex_colour):
    return np.array([int(hex_colour[i:i + 2], 16) for i in (1, 3, 5)]) / 255.0


def blend(image, coverage, colour, left=0, top=0):
    height, width = image.shape[:2]
    x0, y0 = max(left, 0), max(top, 0)
    x1, y1 = min(left + coverage.shape[1], width), min(top + coverage.shape[0], height)
    if x1 <= x0 or y1 <= y0:
        return
    alpha = np.clip(coverage[y0 - top:y1 - top, x0 - left:x1 - left], 0, 1)[..., None]
    image[y0:y1, x0:x1] = image[y0:y1, x0:x1] * (1 - alpha) + rgb(colour) * alpha


def draw(image, region, colour):
    if region.is_empty():
        return
    box = region.bbox()
    left, top = box.left // SUB, box.bottom // SUB
    nx, ny = -(-box.right // SUB) - left, -(-box.top // SUB) - top
    areas = region.merged().rasterize(kdb.Point(left * SUB, top * SUB), kdb.Vector(SUB, SUB), nx, ny)
    blend(image, np.array(areas) / SUB ** 2, colour, left, top)


def rect(x0, y0, x1, y1):
    return kdb.Region(kdb.Box(round(x0 * SUB), round(y0 * SUB), round(x1 * SUB), round(y1 * SUB)))


def frame(x0, y0, x1, y1, width):
    return rect(x0, y0, x1, y1) - rect(x0 + width, y0 + width, x1 - width, y1 - width)


def line(points, width):
    path = kdb.Path([kdb.Point(round(x * SUB), round(y * SUB)) for x, y in points], round(width * SUB))
    return kdb.Region(path.polygon())


def text_size(lines):
    width = max(len(text) for text in lines) * 0.6 * FONT - 0.1 * FONT
    return width, (len(lines) - 1) * LINE + 0.7 * FONT


def text(lines, left, top, align="left"):
    """Lines of capitals, aligned within their block, the block's top left corner at the point."""
    region = kdb.Region()
    width = text_size(lines)[0]
    for index, words in enumerate(lines):
        glyphs = GLYPHS.text(words.upper(), 1.0 / SUB, FONT, False, BOLD)
        shift = {"left": 0, "centre": (width - glyphs.bbox().width() / SUB) / 2,
                 "right": width - glyphs.bbox().width() / SUB}[align]
        baseline = top + index * LINE + 0.7 * FONT
        region += glyphs.transformed(kdb.Trans(kdb.Trans.M0, kdb.Vector(round((left + shift) * SUB),
                                                                          round(baseline * SUB))))
    return region


def spread(items, low, high, gap):
    """Centres along one axis for labels of the given sizes, in order, apart by gap, within low and high."""
    starts, end = [], low
    for centre, size in items:
        start = max(centre - size / 2, end)
        starts.append(start)
        end = start + size + gap
    end = high
    for index in reversed(range(len(items))):
        starts[index] = min(starts[index], end - items[index][1])
        end = starts[index] - gap
    return [start + size / 2 for start, (centre, size) in zip(starts, items)]


def write_png(path, image):
    pixels = (np.clip(image, 0, 1) * 255 + 0.5).astype(np.uint8)
    height, width = pixels.shape[:2]
    raw = b"".join(b"\x00" + row.tobytes() for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="technology and cell LEFs")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=REFERENCE_WIDTH, help="picture width in pixels")
    args = parser.parse_args()

    global FONT, BOLD, LINE, TICK, LEADER, PAD, GAP, STROKE, THIN
    zoom = args.width / REFERENCE_WIDTH
    FONT, BOLD, LINE, TICK, LEADER, PAD, GAP, STROKE, THIN = (
        size * zoom for size in (FONT, BOLD, LINE, TICK, LEADER, PAD, GAP, STROKE, THIN))

    # INPUTS
    missing = [path for path in [args.def_file] + args.lef if not os.path.isfile(path)]
    if missing:
        sys.exit("missing input: " + " ".join(missing))
    masters = read_lefs(args.lef)
    die, components, pins = read_def(args.def_file)
    die_left, die_bottom, die_right, die_top = die
    unknown = sorted({master for _, master, *_ in components if not masters.get(master, {}).get("size")})
    if unknown:
        sys.exit(f"no LEF size for {len(unknown)} masters, such as {', '.join(unknown[:5])}")

    # MACROS AND CELLS
    macros, cells, clock_cells = [], [], []
    for name, master_name, x, y, orient in components:
        master = masters[master_name]
        box = placed_box(master, x, y, orient)
        if master["class"].startswith(MACRO_CLASSES):
            role = next((label.format(*found.groups()) for pattern, label in MACRO_ROLES
                         for found in [re.search(pattern, name)] if found), master_name)
            macros.append((role, box))
        elif master["class"].startswith(PHYSICAL_ONLY):
            continue
        elif re.search(CLOCK_GATE_MASTER, master_name) or re.search(CLOCK_BUFFER_INSTANCE, name):
            clock_cells.append(box)
        else:
            cells.append(box)
    if not macros:
        sys.exit(f"{args.def_file}: no macro placed")
    if not pins:
        sys.exit(f"{args.def_file}: no signal pin placed")

    # PINS BY EDGE AND GROUP
    # A pin's edge is the die edge nearest its centre; its position runs west to east or south to north.
    groups = {}
    for name, x, y in pins:
        distances = {"west": x - die_left, "east": die_right - x,
                     "south": y - die_bottom, "north": die_top - y}
        edge = min(distances, key=distances.get)
        label, colour = next(((label, colour) for label, pattern, colour in PIN_GROUPS
                              if re.search(pattern, name)), OTHER_PINS)
        along = x if edge in ("south", "north") else y
        groups.setdefault((edge, label), {"colour": colour, "positions": []})["positions"].append(along)
    edges = {edge for edge, _ in groups}

    # PICTURE LAYOUT
    # The side margins hold the labels of the west and east pins, and those of macros too narrow for
    # their label. The margins set the scale, and the scale which macro labels fit, so the two are
    # settled in turn.
    def side_lines(label):
        return label.split() if len(label) > SIDE_WRAP else [label]

    die_width, die_height = die_right - die_left, die_top - die_bottom
    margin = {"west": PAD, "east": PAD}
    for _ in range(4):
        scale = (args.width - margin["west"] - margin["east"]) / die_width
        outside = {}
        for index, (role, (x0, y0, x1, y1)) in enumerate(macros):
            label_width, label_height = text_size([role])
            if label_width + 2 * GAP > (x1 - x0) * scale or label_height + 2 * GAP > (y1 - y0) * scale:
                outside[index] = "west" if x0 + x1 < die_left + die_right else "east"
        needed = {}
        for side in ("west", "east"):
            names = [label for edge, label in groups if edge == side]
            names += [macros[index][0] for index, where in outside.items() if where == side]
            widths = [text_size(side_lines(name))[0] for name in names]
            needed[side] = math.ceil(PAD + max(widths) + LEADER + TICK + GAP) if widths else math.ceil(PAD)
        if needed == margin:
            break
        margin = needed
    label_room = TICK + GAP + LEADER + text_size(["X"])[1]
    top_margin = math.ceil(PAD + (label_room if "north" in edges else 0))
    bottom_margin = (label_room + PAD if "south" in edges else 0) + text_size(["X"])[1] + 2 * PAD
    width = args.width
    height = math.ceil(top_margin + die_height * scale + bottom_margin)

    def px(x, y):
        return margin["west"] + (x - die_left) * scale, top_margin + (die_top - y) * scale

    image = np.empty((height, width, 3))
    image[:] = rgb(BACKGROUND)
    left, top = px(die_left, die_top)
    right, bottom = px(die_right, die_bottom)

    # CELL DENSITY
    # Cells are summed on a grid four times finer than the pixels and averaged per pixel. The logic
    # cells are then averaged over 3 x 3 pixels, so that they read as a density; the clock gates and
    # buffers stay sharp on top.
    def coverage(boxes, fine=4):
        columns, rows = math.ceil(right - left), math.ceil(bottom - top)
        grid = np.zeros((rows * fine + 1, columns * fine + 1))
        if boxes:
            boxes = np.array(boxes)
            x0, x1 = (np.rint((boxes[:, i] - die_left) * scale * fine).clip(0, columns * fine).astype(int)
                      for i in (0, 2))
            y0, y1 = (np.rint((die_top - boxes[:, i]) * scale * fine).clip(0, rows * fine).astype(int)
                      for i in (3, 1))
            np.add.at(grid, (y0, x0), 1)
            np.add.at(grid, (y0, x1), -1)
            np.add.at(grid, (y1, x0), -1)
            np.add.at(grid, (y1, x1), 1)
            grid = np.clip(grid.cumsum(0).cumsum(1), 0, 1)
        grid = grid[:rows * fine, :columns * fine]
        return grid.reshape(rows, fine, columns, fine).mean(axis=(1, 3))

    draw(image, rect(left, top, right, bottom), CORE)
    density = coverage(cells)
    rows, columns = density.shape
    padded = np.pad(density, 1, mode="edge")
    density = sum(padded[dy:dy + rows, dx:dx + columns] for dy in range(3) for dx in range(3)) / 9
    blend(image, np.clip(density * DENSITY_GAIN, 0, 1), CELLS, round(left), round(top))
    blend(image, coverage(clock_cells), CLOCK, round(left), round(top))

    # MACROS
    # A label is an entry (lines, text colour, leader colour, anchor); the anchor is the point that
    # the leader line starts from.
    labels = {edge: [] for edge in EDGES}
    for index, (role, (x0, y0, x1, y1)) in enumerate(macros):
        mx0, my0 = px(x0, y1)
        mx1, my1 = px(x1, y0)
        draw(image, rect(mx0, my0, mx1, my1), MACRO_FILL)
        draw(image, frame(mx0, my0, mx1, my1, STROKE), MACRO_EDGE)
        if index in outside:
            anchor = (mx0 if outside[index] == "west" else mx1, (my0 + my1) / 2)
            labels[outside[index]].append((side_lines(role), INK, MACRO_EDGE, anchor))
        else:
            label_width, label_height = text_size([role])
            draw(image, text([role], (mx0 + mx1 - label_width) / 2, (my0 + my1 - label_height) / 2), INK)

    # DIE OUTLINE
    draw(image, frame(left - STROKE, top - STROKE, right + STROKE, bottom + STROKE, STROKE), DIE_EDGE)

    # PIN TICKS
    # Each pin is a tick outside its die edge; the ticks of a group close up into a band. The label's
    # leader starts from the outer end of the band, at the middle of the group.
    def tick(edge, along):
        """A pin's tick, and the outer end of the tick."""
        out_x, out_y = OUTWARD[edge]
        if edge in ("south", "north"):
            x, y = px(along, die_bottom)[0], (bottom if edge == "south" else top) + out_y * GAP
            box = rect(x - STROKE / 2, min(y, y + out_y * TICK), x + STROKE / 2, max(y, y + out_y * TICK))
        else:
            x, y = (left if edge == "west" else right) + out_x * GAP, px(die_left, along)[1]
            box = rect(min(x, x + out_x * TICK), y - STROKE / 2, max(x, x + out_x * TICK), y + STROKE / 2)
        return box, (x + out_x * TICK, y + out_y * TICK)

    for (edge, label), group in groups.items():
        ticks = kdb.Region()
        for along in group["positions"]:
            ticks += tick(edge, along)[0]
        draw(image, ticks, group["colour"])
        middle = (min(group["positions"]) + max(group["positions"])) / 2
        lines = [label] if edge in ("south", "north") else side_lines(label)
        labels[edge].append((lines, group["colour"], group["colour"], tick(edge, middle)[1]))

    # LABELS
    # Labels keep the order of what they name along the edge, are pushed apart where they would
    # overlap, and are tied to it by a leader line.
    for edge, items in labels.items():
        axis = 0 if edge in ("south", "north") else 1
        items.sort(key=lambda item: item[3][axis])
        sizes = [(item[3][axis], text_size(item[0])[axis]) for item in items]
        if axis == 0:
            centres = spread(sizes, PAD, width - PAD, 2 * PAD)
        else:
            centres = spread(sizes, PAD, bottom, PAD)
        out_x, out_y = OUTWARD[edge]
        for (lines, colour, leader, (ax, ay)), centre in zip(items, centres):
            label_width, label_height = text_size(lines)
            if axis == 0:
                tx = centre - label_width / 2
                ty = ay + LEADER if edge == "south" else ay - LEADER - label_height
                end = (centre, ty - GAP if edge == "south" else ty + label_height + GAP)
            else:
                tx = ax - LEADER - label_width if edge == "west" else ax + LEADER
                ty = centre - label_height / 2
                end = (tx + label_width + GAP if edge == "west" else tx - GAP, centre)
            stub = (ax + out_x * GAP, ay + out_y * GAP)
            draw(image, line([(ax, ay), stub, end], THIN), leader)
            align = {"west": "right", "east": "left"}.get(edge, "centre")
            draw(image, text(lines, tx, ty, align), colour)

    # LEGEND
    legend_top = height - PAD - text_size(["X"])[1]
    swatch_size = 0.7 * FONT
    x = left
    for name, swatch in ((f"standard cells ({len(cells) + len(clock_cells):,})", CELLS),
                         ("clock gates and buffers", CLOCK), ("macros", None)):
        box = (x, legend_top - GAP / 2, x + swatch_size + GAP, legend_top + swatch_size + GAP / 2)
        draw(image, rect(*box) if swatch else frame(*box, STROKE), swatch or MACRO_EDGE)
        draw(image, text([name], box[2] + 2 * GAP, legend_top), INK)
        x = box[2] + 2 * GAP + text_size([name])[0] + 3 * PAD
    size = f"die {die_width:.2f} x {die_height:.2f} um"
    draw(image, text([size], right - text_size([size])[0], legend_top), INK)

    # OUTPUT
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    write_png(args.output, image)
    print(f"{args.output}: {width} x {height} px, {len(macros)} macros, {len(pins)} pins in "
          f"{len(groups)} groups, {len(cells)} cells and {len(clock_cells)} clock cells")


if __name__ == "__main__":
    main()
