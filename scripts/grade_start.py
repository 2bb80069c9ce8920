#!/usr/bin/env python3
"""Grade start: sorts the ends that scripts/grade_start.tcl wrote into classes, counts the flavours of the cells on
their worst paths, and prices LVT and SLVT swaps of those cells from sign-off's per-instance leakage and the
Liberty leakage of each cell's twin, with the leakage budget that the power ratios leave at the new period."""

import argparse
import csv
import gzip
import re
import sys
from collections import Counter, defaultdict

FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
# Macros and physical-only cells carry no logic and are left out of the cell count (as scripts/check_vt_share.py).
LEFT_OUT = re.compile(r"^(fakeram|TAPCELL|FILLER|DECAP)")
# tools/synth.tcl's unit map, on the flat names: the second level under u_sched and u_data names the unit.
UNIT_OF_MODULE = {
    "u_hint_intake": "queue", "u_demand_enq": "queue", "u_die_queue": "queue", "u_channel_arb": "queue",
    "u_die_gate": "queue",
    "u_cmd_link": "tracking", "u_inflight": "tracking",
    "u_host_req": "lookup", "u_lookup": "lookup", "u_pending": "lookup", "u_host_rsp": "lookup",
    "u_fill_rx": "buffer", "u_slot_alloc": "buffer", "u_page_buffer": "buffer",
}
SECOND = re.compile(r"^(u_sched|u_data)\.(?:g_\w+\[\d+\]\.)?(u_\w+)\.")
UNITS = ["queue", "tracking", "scheduler, other", "lookup", "buffer", "data, other", "ring", "top"]
CLASSES = ["flash ports", "other ports", "clock gate enables"] + [f"reg-to-reg, {unit}" for unit in UNITS]


def unit_of(instance):
    first = instance.split(".")[0]
    if first in ("u_regs", "u_ring_node", "u_ring_cdc"):
        return "ring"
    match = SECOND.match(instance)
    if match and match.group(2) in UNIT_OF_MODULE:
        return UNIT_OF_MODULE[match.group(2)]
    if first == "u_sched":
        return "scheduler, other"
    if first == "u_data":
        return "data, other"
    return "top"


def read_ends(path):
    ends, facts = [], defaultdict(list)
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["kind"] != "end":
                facts[row["kind"]].append(row)
                continue
            row["slack"] = float(row["slack_ps"])
            row["cells"] = [item.rsplit(":", 1) for item in row["cells"].split()]
            ends.append(row)
    return ends, facts


def is_port(name):
    return "/" not in name


def classify(end, gate_cells):
    start, pin = end["start"], end["end"]
    ports = [name for name in (start, pin) if is_port(name)]
    if ports:
        return "flash ports" if any(name.startswith("flash_") for name in ports) else "other ports"
    instance, _, port = pin.rpartition("/")
    if "gating" in end["role"] or (instance in gate_cells and port == "ENA"):
        return "clock gate enables"
    return f"reg-to-reg, {unit_of(instance)}"


def flavour(cell):
    match = FLAVOUR.match(cell)
    return FLAVOURS[match.group(2)] if match else "other"


# LIBERTY LEAKAGE
# A cell's leakage is the sum over its supply pins of the leakage_power group without a 'when', which the ASAP7
# libraries give as the mean over the input states; a cell without one takes the plain mean of its states.
def liberty_leakage(paths):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[unit.group(1)] if unit else 1e-12
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            default, states = 0.0, defaultdict(float)
            found_default = False
            for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", chunk):
                value = float(re.search(r"value\s*:\s*([-\d.eE+]+)", group).group(1))
                when = re.search(r'when\s*:\s*"([^"]*)"', group)
                if when:
                    states[when.group(1)] += value
                else:
                    default += value
                    found_default = True
            if found_default:
                leakage[name] = default * scale
            elif states:
                leakage[name] = sum(states.values()) / len(states) * scale
    return leakage


def twin(cell, target):
    match = FLAVOUR.match(cell)
    return match.group(1) + {"LVT": "L", "SLVT": "SL"}[target] if match else None


def price(instances, power, leakage):
    """Leakage now and as the LVT and SLVT twins, in W, with the count of cells that change."""
    now = {"now": 0.0, "LVT": 0.0, "SLVT": 0.0}
    moved = {"LVT": 0, "SLVT": 0}
    for instance in instances:
        if instance not in power or not FLAVOUR.match(power[instance][0]):
            continue  # macros have no twin and are left out of the pricing
        cell, measured = power[instance]
        now["now"] += measured
        for target in ("LVT", "SLVT"):
            other = twin(cell, target)
            if other is None or other == cell or cell not in leakage or other not in leakage or leakage[cell] == 0:
                now[target] += measured
                continue
            now[target] += measured * leakage[other] / leakage[cell]
            moved[target] += 1
    return now, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="grade_start.tcl's table of setup ends")
    parser.add_argument("--hold", help="grade_start.tcl's table of hold ends")
    parser.add_argument("--power", required=True, help="sign-off's instances.tsv")
    parser.add_argument("--libs", required=True, nargs="+", help="the power corner's cell Liberty files")
    parser.add_argument("--limit", type=float, default=10.0, help="slack limit in ps")
    parser.add_argument("--full", type=float, required=True, help="full-load power at 850 MHz, mW")
    parser.add_argument("--idle", type=float, required=True, help="idle power at 850 MHz, mW")
    parser.add_argument("--partial", type=float, required=True, help="partial-load power at 850 MHz, mW")
    parser.add_argument("--leakage", type=float, required=True, help="standard-cell leakage at 850 MHz, mW")
    parser.add_argument("--scale", type=float, default=950 / 850, help="dynamic power scale")
    parser.add_argument("--idle-pct", type=float, default=15.0)
    parser.add_argument("--partial-pct", type=float, default=45.0)
    parser.add_argument("--slvt-pct", type=float, default=28.0)
    args = parser.parse_args()

    power = {}
    with open(args.power) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["leakage_w"]))
    gate_cells = {name for name, (cell, _) in power.items() if cell.startswith("ICG")}
    leakage = liberty_leakage(args.libs)

    ends, facts = read_ends(args.setup)
    ends = [end for end in ends if end["slack"] < args.limit]
    period = {row["role"]: row["slack_ps"] for row in facts["clock"]}
    print(f"# setup: clocks {period}, references {[row['end'] for row in facts['reference']]}, "
          f"worst {facts['worst'][0]['slack_ps']} ps")

    by_class = defaultdict(list)
    for end in ends:
        by_class[classify(end, gate_cells)].append(end)
    cones = {}
    print(f"\n# ends under +{args.limit:g} ps by class (cells on each end's worst path, counted once in a class)")
    print("class\tends\tworst_ps\ttns_ps\tcells\tRVT\tLVT\tSLVT\tother\troles\tworst_end\tworst_start")
    every = set()
    for name in CLASSES + sorted(set(by_class) - set(CLASSES)):
        group = by_class.get(name, [])
        cells = {}
        for end in group:
            for instance, cell in end["cells"]:
                cells[instance] = cell
        cones[name] = cells
        every |= set(cells)
        if not group:
            print(f"{name}\t0\t-\t-\t0\t0\t0\t0\t0\t-\t-\t-")
            continue
        worst = min(group, key=lambda end: end["slack"])
        tns = sum(min(end["slack"], 0.0) for end in group)
        count = Counter(flavour(cell) for cell in cells.values())
        roles = Counter(end["role"] for end in group)
        roles["starts"] = len({end["start"] for end in group})
        print(f"{name}\t{len(group)}\t{worst['slack']:.1f}\t{tns:.1f}\t{len(cells)}\t{count['RVT']}\t{count['LVT']}"
              f"\t{count['SLVT']}\t{count['other']}\t{dict(roles)}\t{worst['end']}\t{worst['start']}")
    union = {}
    for cells in cones.values():
        union.update(cells)
    count = Counter(flavour(cell) for cell in union.values())
    worst = min(ends, key=lambda end: end["slack"]) if ends else None
    print(f"all\t{len(ends)}\t{worst['slack'] if worst else 0:.1f}\t{sum(min(e['slack'], 0.0) for e in ends):.1f}"
          f"\t{len(union)}\t{count['RVT']}\t{count['LVT']}\t{count['SLVT']}\t{count['other']}\t-\t-\t-")
    print(f"negative: {sum(1 for end in ends if end['slack'] < 0)} ends")

    if args.hold:
        hold, hold_facts = read_ends(args.hold)
        print(f"\n# hold: worst {hold_facts['worst'][0]['slack_ps']} ps, {len(hold)} ends under the limit, "
              f"{sum(1 for end in hold if end['slack'] < 0)} negative")
        for end in sorted(hold, key=lambda end: end["slack"])[:3]:
            print(f"hold\t{end['slack']:.2f}\t{end['role']}\t{end['start']}\t{end['end']}")

    # PRICING
    print("\n# swap pricing at SS, full load: leakage of the cells now and as LVT / SLVT twins (mW)")
    print("(standard cells only; the SRAM macros on the buffer paths have no twin)")
    print("class\tcells\tnow_mw\tlvt_mw\tslvt_mw\tlvt_added_mw\tslvt_added_mw\tlvt_swapped\tslvt_swapped"
          "\tlvt_per_cell_nw\tslvt_per_cell_nw")
    standard = [name for name, (cell, _) in power.items() if not LEFT_OUT.match(cell) and FLAVOUR.match(cell)]
    rows = [(name, list(cones[name])) for name in cones if cones[name]] + [("all cones", list(union)),
                                                                           ("all cells", standard)]
    averages = {}
    for name, instances in rows:
        now, moved = price(instances, power, leakage)
        added = {target: now[target] - now["now"] for target in ("LVT", "SLVT")}
        per = {target: added[target] / moved[target] * 1e9 if moved[target] else 0.0 for target in ("LVT", "SLVT")}
        averages[name] = per
        instances = [name for name in instances if name in power and FLAVOUR.match(power[name][0])]
        print(f"{name}\t{len(instances)}\t{now['now'] * 1e3:.4f}\t{now['LVT'] * 1e3:.4f}\t{now['SLVT'] * 1e3:.4f}"
              f"\t{added['LVT'] * 1e3:.4f}\t{added['SLVT'] * 1e3:.4f}\t{moved['LVT']}\t{moved['SLVT']}"
              f"\t{per['LVT']:.2f}\t{per['SLVT']:.2f}")

    # THE PLAN'S RATIOS: twin over RVT per cell type, by the Liberty, over the cell types of the cones.
    print("\n# Liberty leakage of the cones' cell types (RVT footprint), nW, and the twins' ratios")
    types = sorted({FLAVOUR.match(cell).group(1) for cell in union.values() if FLAVOUR.match(cell)})
    ratios = {"LVT": [], "SLVT": []}
    values = {"RVT": [], "LVT": [], "SLVT": []}
    for base in types:
        if base + "R" not in leakage or leakage[base + "R"] == 0:
            continue
        for short, target in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
            if base + short in leakage:
                values[target].append(leakage[base + short] * 1e9)
        for short, target in (("L", "LVT"), ("SL", "SLVT")):
            if base + short in leakage:
                ratios[target].append(leakage[base + short] / leakage[base + "R"])

    def spread(items):
        items = sorted(items)
        if not items:
            return "-"
        pick = lambda q: items[min(len(items) - 1, int(q * (len(items) - 1) + 0.5))]
        return f"min {items[0]:.2f} p10 {pick(0.1):.2f} median {pick(0.5):.2f} p90 {pick(0.9):.2f} max {items[-1]:.2f}"
    print(f"types\t{len(types)}")
    for target in ("RVT", "LVT", "SLVT"):
        print(f"leakage {target}\t{spread(values[target])}")
    for target in ("LVT", "SLVT"):
        print(f"ratio {target}/RVT\t{spread(ratios[target])}")
    # Weighted by the cones' instances: the ratio of the summed twins to the summed RVT cells.
    for target in ("LVT", "SLVT"):
        rvt = [(instance, cell) for instance, cell in union.items() if flavour(cell) == "RVT" and instance in power]
        base = sum(power[instance][1] for instance, _ in rvt)
        swapped = sum(power[instance][1] * leakage[twin(cell, target)] / leakage[cell]
                      for instance, cell in rvt if cell in leakage and twin(cell, target) in leakage)
        print(f"weighted {target}/RVT over the cones' RVT cells\t{swapped / base if base else 0:.2f}"
              f"\t(RVT cells {len(rvt)}, {base * 1e9 / max(len(rvt), 1):.2f} nW each now)")

    # BUDGET
    dynamic = lambda figure: (figure - args.leakage) * args.scale + args.leakage
    full, idle, partial = dynamic(args.full), dynamic(args.idle), dynamic(args.partial)
    idle_room = (args.idle_pct / 100 * full - idle) / (1 - args.idle_pct / 100)
    partial_room = (args.partial_pct / 100 * full - partial) / (1 - args.partial_pct / 100)
    room = min(idle_room, partial_room)
    print("\n# budget (mW): dynamic part scaled, leakage kept; added leakage x enters each workload")
    print(f"full\t{full:.3f}\nidle\t{idle:.3f}\t{idle / full * 100:.2f}%\npartial\t{partial:.3f}\t{partial / full * 100:.2f}%")
    print(f"idle room\t{idle_room:.3f}\t(idle + x <= {args.idle_pct:g}% of (full + x))")
    print(f"partial room\t{partial_room:.3f}\t(partial + x <= {args.partial_pct:g}% of (full + x))")
    print(f"budget\t{room:.3f}")
    print(f"standard cells\t{len(standard)}\tSLVT now {sum(1 for n in standard if power[n][0].endswith('_SL'))}"
          f"\tSLVT limit {int(len(standard) * args.slvt_pct / 100)}")
    for name in ("all cones", "all cells"):
        per = averages.get(name, {})
        for target in ("LVT", "SLVT"):
            if per.get(target):
                cells = room * 1e-3 / (per[target] * 1e-9)
                print(f"cells within budget as {target}, at the average of {name}\t{cells:.0f}\t({per[target]:.2f} nW each)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
