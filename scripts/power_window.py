#!/usr/bin/env python3
"""Power of the idle and partial workloads against full load, with and without the layout's parasitics, from
gate-level activity in the testbench's measurement windows, with the SRAM enable counts of the same runs."""

import argparse
import os
import re
import sys

from check_result import record, report_only
from netlist import Netlist

WORKLOADS = ("full_load", "partial", "idle")
TARGETS = {"idle": 15.0, "partial": 45.0}
# Release 1.1 targets against the signed-off figures of release 1.0: standard-cell leakage at full load
# halved from 1.948 mW, and the idle ratio with parasitics below 10.7%.
LEAKAGE_MW = 0.974
IDLE_RELEASE_PCT = 10.7
MARKERS = {"full_load": "load", "partial": "load", "idle": "idle"}   # window names that each bench run prints
RELEASE_NAMES = ("cell_leakage", "idle_power_release")
FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("other", "other"))


# HARNESS

def prepare(args):
    netlist = Netlist(args.netlist)
    macros = sorted(name for name, (master, _) in netlist.instances.items() if master.startswith("fakeram"))
    if not macros:
        print("power: no SRAM macro in the netlist")
        return 1
    lines = ["`timescale 1ns/1ps", "", "module power_window;", "  frs_tb bench ();", "",
             "  real window_from_ns = 0.0;", "  real window_to_ns = 0.0;",
             f"  longint enables [{len(macros)}];", f"  longint unknown [{len(macros)}];", "",
             "  initial begin",
             "    void'($value$plusargs(\"window_from_ns=%f\", window_from_ns));",
             "    if ($value$plusargs(\"window_to_ns=%f\", window_to_ns)) begin",
             "      #(window_to_ns);",
             "      $display(\"WINDOW END %0t\", $realtime);",
             "      $finish;",
             "    end",
             "  end", ""]
    for index, name in enumerate(macros):
        path = f"bench.dut.\\{name} "
        lines += [f"  always @(posedge {path}.clk) begin",
                  f"    if ($realtime >= window_from_ns) begin",
                  f"      if ({path}.ce_in === 1'b1) enables[{index}]++;",
                  f"      else if ({path}.ce_in !== 1'b0) unknown[{index}]++;",
                  "    end",
                  "  end", ""]
    lines += ["  final begin"]
    for index, name in enumerate(macros):
        lines.append(f"    $display(\"ENABLES {name} %0d %0d\", enables[{index}], unknown[{index}]);")
    lines += ["  end", "", "endmodule", ""]
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "power_window.sv"), "w") as output:
        output.write("\n".join(lines))
    with open(os.path.join(args.work, "power_report.tcl"), "w") as output:
        output.write(LEAKAGE_SCRIPT.format(report=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                               "power_report.tcl")))
    print(f"power harness: {len(macros)} macros counted")
    return 0


# The timer runs the project's power report, then sums the standard cells' leakage of its groups by threshold
# flavour for the workload that it read last.
LEAKAGE_SCRIPT = """source {{{report}}}

set scene [sta::cmd_scene]
set workload [lindex $::env(POWER_WORKLOADS) end]
foreach group {{Clock Sequential Combinational}} {{
  foreach cell $members($group) {{
    set flavour other
    regexp {{_ASAP7_75t_(R|L|SL)$}} [get_property $cell ref_name] -> flavour
    set key $group,$flavour
    if {{![info exists count($key)]}} {{
      set count($key) 0
      set leakage($key) 0.0
    }}
    incr count($key)
    set leakage($key) [expr {{$leakage($key) + [lindex [sta::instance_power $cell $scene] 2]}}]
  }}
}}
foreach key [lsort [array names count]] {{
  lassign [split $key ,] group flavour
  puts [format "LEAKAGE %s %s %s %d %.6e" $workload $group $flavour $count($key) $leakage($key)]
}}
"""


def window(args):
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)", open(args.log).read(), re.M))
    prefix = MARKERS[args.test]
    start = figures.get(f"{prefix}_start_ns")
    end = figures.get(f"{prefix}_end_ns")
    if start is None or end is None:
        print(f"power: no {prefix} window in {args.log}", file=sys.stderr)
        return 1
    print(f"{start} {end}")
    return 0


# PIN ACTIVITY
# The simulator writes the activity of nets, and the timer takes it only on pins, so each net's figures are
# moved to the pin that drives it and to the top port that it is. The timer matches flat names with dots in
# them only when the dots stay unescaped.

def saif_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def pin_activity(args):
    netlist = Netlist(args.netlist)
    ports = set(netlist.port_bits("input")) | set(netlist.port_bits("output"))
    duration = None
    nets = {}
    depth = 0
    for line in open(args.saif):
        stripped = line.strip()
        if stripped.startswith("(DURATION"):
            duration = stripped
        elif stripped.startswith("(INSTANCE"):
            depth += 1
        elif depth == 3 and stripped.startswith("(") and "(T0" in stripped:
            name, figures = stripped[1:].split(" ", 1)
            nets[name.replace("\\", "")] = figures[:-1].strip()
    if duration is None or not nets:
        print(f"power: no net activity in {args.saif}", file=sys.stderr)
        return 1

    by_instance = {}
    port_lines = []
    for net, figures in nets.items():
        if net in ports:
            port_lines.append(f"({saif_name(net)} {figures})")
        driver = netlist.drivers.get(net)
        if driver:
            by_instance.setdefault(driver[0], []).append(f"({saif_name(driver[1])} {figures})")
    with open(args.output, "w") as output:
        output.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n'
                     f"{duration}\n(INSTANCE {netlist.top}\n(NET\n" + "\n".join(port_lines) + "\n)\n")
        for instance, pins in by_instance.items():
            output.write(f"(INSTANCE {saif_name(instance)} (NET " + " ".join(pins) + "))\n")
        output.write(")\n)\n")
    print(f"power: {len(nets)} nets, {len(port_lines)} ports and {len(by_instance)} driving cells in {args.output}")
    return 0


# JUDGING

# A figure kept for comparison only. It is written with its limit and the verdict INFO, whatever it passes, and
# fails nothing. The arguments are those of record.
VARIANTS = ("with_parasitics", "without_parasitics")
TABLE_ROWS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
PARTS = (("Clock", "clock network"), ("Sequential", "registers"), ("Combinational", "combinational"),
         ("Macro", "SRAMs (estimate)"))


def read_power(path, workload):
    text = open(path, errors="replace").read()
    reports = {}
    for variant in VARIANTS:
        section = re.search(rf"^POWER REPORT {workload} {variant}\n(.*?)(?=^POWER REPORT|^PARASITICS|\Z)",
                            text, re.M | re.S)
        if section is None:
            continue
        table = {}
        parts = {}
        for line in section.group(1).splitlines():
            words = line.split()
            if len(words) >= 5 and words[0] in TABLE_ROWS:
                try:
                    table[words[0]] = float(words[4])
                except ValueError:
                    pass
            elif len(words) == 9 and words[:3] == ["BREAKDOWN", workload, variant]:
                parts[words[3]] = [int(words[4])] + [float(word) for word in words[5:]]
        if "Total" not in table or "Macro" not in table or len(parts) != len(PARTS):
            raise ValueError(f"incomplete {variant.replace('_', ' ')} report for {workload} in {path}")

        # Each part must add up to the timer's own group, or the legend of the breakdown would be wrong.
        for group, _ in PARTS:
            if abs(parts[group][4] - table[group]) > 1e-3 * table["Total"]:
                raise ValueError(f"{workload} {variant}: {group} cells sum to {parts[group][4]:.4e} W against "
                                 f"{table[group]:.4e} W in the timer's table")
        reports[variant] = (table, parts)
    failure = re.search(r"^PARASITICS FAIL (.*)", text, re.M)
    reason = failure.group(1) if failure else ""
    if "without_parasitics" not in reports:
        raise ValueError(f"{workload}: {reason or 'no power report in ' + path}")
    if "with_parasitics" not in reports and not reason:
        reason = "the timer stopped before the report with parasitics"
    return {"reports": reports,
            "parasitics": reason,
            "annotation": " ".join(re.findall(r"^PARASITICS (?!FAIL)(.*)", text, re.M)),
            "steps": dict((name, int(seconds)) for name, seconds in re.findall(r"^STEP (.+) (\d+) s$", text, re.M)),
            "cells": {(group, kind): int(count)
                      for group, kind, count in re.findall(r"^CELLS (\w+) (\w+) (\d+)$", text, re.M)},
            "clock_logic": " ".join(re.findall(r"^CLOCK LOGIC (.*)", text, re.M)),
            "leakage": {(group, flavour): (int(count), float(watts))
                        for group, flavour, count, watts in
                        re.findall(rf"^LEAKAGE {workload} (\w+) (\w+) (\d+) (\S+)$", text, re.M)}}


def read_run(work, workload):
    text = open(os.path.join(work, f"{workload}.activity.log"), errors="replace").read()
    if "WINDOW END" not in text:
        raise ValueError(f"{workload}: the run did not reach the end of its window")
    enables = {name: (int(count), int(unknown))
               for name, count, unknown in re.findall(r"^ENABLES (\S+) (\d+) (\d+)", text, re.M)}
    if not enables:
        raise ValueError(f"{workload}: no enable counts in the log")
    bench = open(os.path.join(work, f"{workload}.log"), errors="replace").read()
    verdict = "BENCH PASS" in bench
    first_error = re.search(r"^ERROR .*", bench, re.M)
    return enables, verdict, first_error.group(0) if first_error else ""


def cells_mw(report):
    table = report[0]
    return (table["Total"] - table["Macro"]) * 1e3


def legend(power):
    def counted(group, names):
        found = []
        for kind, one, many in names:
            count = power["cells"].get((group, kind), 0)
            if count:
                found.append(f"{count} {one if count == 1 else many}")
        return ", ".join(found) or "no cells"

    clock = counted("Clock", (("clock_gate", "clock gate", "clock gates"), ("buffer", "buffer", "buffers"),
                              ("inverter", "inverter", "inverters"),
                              ("logic", f"other cell ({power['clock_logic']})",
                               f"other cells ({power['clock_logic']})")))
    registers = counted("Sequential", (("flop", "flop", "flops"), ("latch", "latch", "latches")))
    other = counted("Combinational", (("buffer", "buffer", "buffers"), ("inverter", "inverter", "inverters"),
                                      ("logic", "logic gate", "logic gates")))
    sram = counted("Macro", (("sram", "fakeram macro", "fakeram macros"),))
    return [
        "The parts are the groups of the timer's report_power, and every part is checked against its table.",
        f"  clock network: the cells that drive clock nets ({clock}), with the switching of those nets, the",
        "    register clock pins' load included",
        f"  registers: {registers}, with the internal energy of their own clock pins (no clock gates)",
        f"  combinational: {other}",
        f"  SRAMs: {sram}, whose Liberty views hold only the typical corner (0.7 V, 25 C), so their power is an",
        "    estimate and the ratios leave it out",
        "Nets driven from top-level ports (the roots of core_clk and ring_clk among them) belong to no cell and are",
        "in no part. The timer gives the SRAMs no switching power, so their read data nets are in no part either.",
    ]


def breakdown(power):
    lines = ["Power at SS by part, mW (internal, switching and leakage with parasitics; share of standard cells)",
             f"{'workload':<10} {'part':<17} {'cells':>6} {'without':>8} {'with':>8} {'wires':>7} "
             f"{'internal':>8} {'switch':>8} {'leakage':>8} {'share':>6}"]
    for workload in WORKLOADS:
        reports = power[workload]["reports"]
        without = reports["without_parasitics"][1]
        with_wires = reports["with_parasitics"][1] if "with_parasitics" in reports else None
        cells_total = sum(with_wires[group][4] for group, _ in PARTS[:3]) if with_wires else None
        for group, title in PARTS:
            row = f"{workload:<10} {title:<17} {without[group][0]:6d} {without[group][4] * 1e3:8.3f} "
            if with_wires:
                _, internal, switching, leakage, total = with_wires[group]
                share = f"{100.0 * total / cells_total:5.1f}%" if group != "Macro" else "-"
                row += (f"{total * 1e3:8.3f} {(total - without[group][4]) * 1e3:+7.3f} {internal * 1e3:8.3f} "
                        f"{switching * 1e3:8.3f} {leakage * 1e3:8.3f} {share:>6}")
            else:
                row += f"{'-':>8}"
            lines.append(row)
    lines.append("")
    for workload in ("idle", "partial"):
        ratios = []
        for variant in VARIANTS:
            report = power[workload]["reports"].get(variant)
            full = power["full_load"]["reports"].get(variant)
            if report and full:
                ratios.append(f"{100.0 * cells_mw(report) / cells_mw(full):.1f}% {variant.replace('_', ' ')}")
        lines.append(f"{workload} standard cells against full load: {', '.join(ratios)}")
    lines += [""] + flavour_table(power) + [""] + legend(power[WORKLOADS[0]])
    return lines


def flavour_table(power):
    leakage = power["full_load"]["leakage"]
    if not leakage:
        return ["Standard-cell leakage by flavour: not in the timer's report"]
    shown = [(flavour, title) for flavour, title in FLAVOURS
             if flavour != "other" or any(key[1] == "other" for key in leakage)]
    lines = ["Standard-cell leakage at full load by threshold flavour, mW (cells in parentheses)",
             f"{'part':<17}" + "".join(f"{title:>18}" for _, title in shown) + f"{'total':>9}"]
    for group, title in PARTS[:3]:
        row = f"{title:<17}"
        for flavour, _ in shown:
            count, watts = leakage.get((group, flavour), (0, 0.0))
            row += f"{watts * 1e3:9.4f} ({count:6d})"
        row += f"{sum(watts for (part, _), (_, watts) in leakage.items() if part == group) * 1e3:9.4f}"
        lines.append(row)
    return lines


def judge_enables(args, runs):
    idle_enables = sum(count + unknown for count, unknown in runs["idle"][0].values())
    busy = [name for name, (count, unknown) in runs["idle"][0].items() if count or unknown]
    return record(args.out, "idle_sram_enables", f"{idle_enables} enabled cycles", "0",
                  idle_enables == 0 and runs["idle"][1],
                  ("macros " + " ".join(busy)) if busy else f"{len(runs['idle'][0])} macros counted")


# A derivative with a second payload store must fill every die in the full load, so that the store is used
# there. The bench prints the lowest peak occupancy over the dies; the store's enables are counted here.
def judge_full_queues(args, runs):
    if not args.full_entries:
        return 0
    bench = open(os.path.join(args.work, "full_load.log"), errors="replace").read()
    lowest = re.search(r"^FIGURE peak_occupancy_min (\d+)", bench, re.M)
    stores = {name: count for name, (count, _) in runs["full_load"][0].items() if args.full_macro in name}
    if lowest is None or not stores:
        return record(args.out, "full_queues", "not measured", f"{args.full_entries} entries in every die, "
                      f"{args.full_macro} enabled", False, "no peak occupancy in the full load's log"
                      if lowest is None else f"no macro named {args.full_macro}")
    enabled = sum(stores.values())
    ok = int(lowest.group(1)) >= args.full_entries and enabled > 0 and runs["full_load"][1]
    return record(args.out, "full_queues", f"lowest peak {lowest.group(1)} entries, {args.full_macro} enabled "
                  f"{enabled} cycles", f"{args.full_entries} entries in every die, {args.full_macro} enabled", ok,
                  "full load window" + ("" if runs["full_load"][1] else "; bench failed"))


def judge(args):
    release = record if args.targets == "release" else report_only
    runs = {}
    windows = {}
    problems = []
    for workload in WORKLOADS:
        try:
            runs[workload] = read_run(args.work, workload)
            windows[workload] = open(os.path.join(args.work, f"{workload}.window")).read().split()
        except (OSError, ValueError) as error:
            problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"power: {problem}")
        status = 1
        for name in ("idle_power", "partial_power", "idle_sram_enables", "cell_leakage", "idle_power_release"):
            status |= (release if name in RELEASE_NAMES else record)(
                args.out, name, "not measured", "see the power check", False, f"runs incomplete; {problems[0]}")
        return status | report_leakage(args, None)

    status = judge_full_queues(args, runs)
    print("SRAM enables in the window, by macro (cycles enabled, cycles unknown):")
    for workload in WORKLOADS:
        for name, (count, unknown) in sorted(runs[workload][0].items()):
            print(f"  {workload:<10} {name:<56} {count:7d} {unknown:5d}")

    # The enable counts stand on the runs alone, so they are judged even when the timer reports are missing.
    power = {}
    for workload in WORKLOADS:
        try:
            power[workload] = read_power(os.path.join(args.work, f"{workload}.power.rpt"), workload)
        except (OSError, ValueError) as error:
            problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"power: {problem}")
        status |= 1
        for workload in ("idle", "partial"):
            status |= record(args.out, f"{workload}_power", "not measured", f"<= {TARGETS[workload]:.0f}%", False,
                             f"timer reports incomplete; {problems[0]}")
        status |= release(args.out, "cell_leakage", "not measured", f"<= {LEAKAGE_MW} mW", False,
                          f"timer reports incomplete; {problems[0]}")
        status |= release(args.out, "idle_power_release", "not measured", f"< {IDLE_RELEASE_PCT}%", False,
                          f"timer reports incomplete; {problems[0]}")
        return status | judge_enables(args, runs) | report_leakage(args, None)

    # The macro figures come from the fakeram Liberty views and are estimates; the ratios leave them out.
    print()
    print(f"{'':<10} {'':>17} {'with parasitics':>38}  {'without parasitics':>38}")
    print(f"{'workload':<10} {'window':>17} " + f"{'total mW':>9} {'macros mW':>9} {'cells mW':>9} {'ratio':>7}  " * 2
          + "bench")
    for workload in WORKLOADS:
        start, end = windows[workload]
        line = f"{workload:<10} {start + '-' + end + ' ns':>17} "
        for variant in VARIANTS:
            report = power[workload]["reports"].get(variant)
            full = power["full_load"]["reports"].get(variant)
            if report and full:
                line += (f"{report[0]['Total'] * 1e3:9.3f} {report[0]['Macro'] * 1e3:9.3f} {cells_mw(report):9.3f} "
                         f"{100.0 * cells_mw(report) / cells_mw(full):6.1f}%  ")
            else:
                line += f"{'not measured':>38}  "
        enables, verdict, error = runs[workload]
        print(line + ("pass" if verdict else "FAIL " + error))
    print("macro power above is an estimate from the fakeram views")

    table = breakdown(power)
    for workload in WORKLOADS:
        steps = power[workload]["steps"]
        table.append(f"timer, {workload}: " + ", ".join(f"{name} at {seconds} s" for name, seconds in steps.items()))
    table.append(f"parasitics: {power['full_load']['annotation'] or 'not read'}")
    print()
    print("\n".join(table))
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "power_breakdown.txt"), "w") as output:
            output.write("\n".join(table) + "\n")

    failures = sorted({power[workload]["parasitics"] for workload in WORKLOADS} - {""})
    for workload in ("idle", "partial"):
        without = 100.0 * cells_mw(power[workload]["reports"]["without_parasitics"]) / \
            cells_mw(power["full_load"]["reports"]["without_parasitics"])
        if failures:
            status |= record(args.out, f"{workload}_power", "not measured", f"<= {TARGETS[workload]:.0f}%", False,
                             f"no power with parasitics: {'; '.join(failures)}; {without:.1f}% without")
            continue
        cells = cells_mw(power[workload]["reports"]["with_parasitics"])
        full = cells_mw(power["full_load"]["reports"]["with_parasitics"])
        ratio = 100.0 * cells / full
        note = f"{cells:.3f} of {full:.3f} mW with parasitics; {without:.1f}% without"
        # A workload whose bench failed may not have run as specified, so its activity counts for nothing.
        benches_pass = runs[workload][1] and runs["full_load"][1]
        if not benches_pass:
            note += "; bench failed in a run"
        status |= record(args.out, f"{workload}_power", f"{ratio:.1f}%", f"<= {TARGETS[workload]:.0f}%",
                         ratio <= TARGETS[workload] and benches_pass, note)
        if workload == "idle":
            status |= release(args.out, "idle_power_release", f"{ratio:.1f}%", f"< {IDLE_RELEASE_PCT}%",
                              ratio < IDLE_RELEASE_PCT and benches_pass, note)
    if failures:
        status |= release(args.out, "idle_power_release", "not measured", f"< {IDLE_RELEASE_PCT}%", False,
                          f"no power with parasitics: {'; '.join(failures)}")
    return status | judge_leakage(args, power, release) | judge_enables(args, runs) | report_leakage(args, power)


# Leakage hardly depends on the parasitics, so the report without them stands in when the other is missing.
def judge_leakage(args, power, release):
    reports = power["full_load"]["reports"]
    variant = "with_parasitics" if "with_parasitics" in reports else "without_parasitics"
    parts = reports[variant][1]
    leakage = 1e3 * sum(parts[group][3] for group in ("Clock", "Sequential", "Combinational"))
    return release(args.out, "cell_leakage", f"{leakage:.3f} mW", f"<= {LEAKAGE_MW} mW", leakage <= LEAKAGE_MW,
                   f"full load at SS, {variant.replace('_', ' ')}; clock network, registers and combinational cells")


# The mission targets set no limit on leakage, so its split by part and by flavour is reported beside the
# release 1.1 figure. The flavour sums must add up to the parts of the timer's table.
def report_leakage(args, power):
    if args.targets != "mission":
        return 0
    if power is None:
        report_only(args.out, "leakage_split", "not measured", "", None, "no timer report")
        return report_only(args.out, "leakage_flavours", "not measured", "", None, "no timer report")
    reports = power["full_load"]["reports"]
    variant = "with_parasitics" if "with_parasitics" in reports else "without_parasitics"
    parts = reports[variant][1]
    split = ", ".join(f"{title} {parts[group][3] * 1e3:.3f}" for group, title in
                      (("Clock", "clock tree"), ("Sequential", "flops"), ("Combinational", "other logic")))
    report_only(args.out, "leakage_split", f"{split} mW", "", None,
                f"full load at SS, {variant.replace('_', ' ')}; clock gates and clock buffers in the clock tree")

    leakage = power["full_load"]["leakage"]
    mismatch = [group for group, _ in PARTS[:3]
                if abs(sum(watts for (part, _), (_, watts) in leakage.items() if part == group) - parts[group][3])
                > 1e-3 * max(parts[group][3], 1e-9)]
    if not leakage or mismatch:
        reason = "no flavour sums in the timer's report" if not leakage else \
            f"flavour sums differ from the table in {', '.join(mismatch)}"
        return report_only(args.out, "leakage_flavours", "not measured", "", None, reason)
    totals = {flavour: [0, 0.0] for flavour, _ in FLAVOURS}
    for (_, flavour), (count, watts) in leakage.items():
        totals[flavour][0] += count
        totals[flavour][1] += watts
    figure = ", ".join(f"{title} {totals[flavour][1] * 1e3:.3f}" for flavour, title in FLAVOURS
                       if flavour != "other" or totals[flavour][0])
    cells = ", ".join(f"{title} {totals[flavour][0]}" for flavour, title in FLAVOURS
                      if flavour != "other" or totals[flavour][0])
    return report_only(args.out, "leakage_flavours", f"{figure} mW", "", None, f"cells {cells}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "window", "pins", "judge"])
    parser.add_argument("--netlist")
    parser.add_argument("--work", help="folder of the runs")
    parser.add_argument("--log")
    parser.add_argument("--test", choices=sorted(MARKERS), help="bench run, for window")
    parser.add_argument("--saif", help="net activity from the simulator, for pins")
    parser.add_argument("--output", help="pin activity, for pins")
    parser.add_argument("--out", help="folder for the result lines")
    parser.add_argument("--full-entries", type=int, help="for judge: entries that every die must reach in the full load")
    parser.add_argument("--full-macro", default="g_store[1]", help="for judge: macro that the full load must enable")
    parser.add_argument("--targets", choices=["release", "mission"], default="release",
                        help="mission judges the ratios and SRAM enables and reports the release 1.1 figures")
    args = parser.parse_args()
    if args.step == "prepare":
        return prepare(args)
    if args.step == "pins":
        return pin_activity(args)
    if args.step == "window":
        return window(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
