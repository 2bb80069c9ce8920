#!/usr/bin/env python3
"""Power of the idle and partial workloads against full load, from gate-level activity in the testbench's
measurement windows, with the SRAM enable counts of the same runs."""

import argparse
import os
import re
import sys

from check_result import record
from netlist import Netlist

WORKLOADS = ("full_load", "partial", "idle")
TARGETS = {"idle": 15.0, "partial": 45.0}
MARKERS = {"full_load": "load", "partial": "load", "idle": "idle"}   # window names that each bench run prints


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
    print(f"power harness: {len(macros)} macros counted")
    return 0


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

def read_power(path, workload):
    text = open(path).read()
    section = re.search(rf"^POWER REPORT {workload}\n(.*?)(?=^POWER REPORT|\Z)", text, re.M | re.S)
    if section is None:
        raise ValueError(f"no power report for {workload} in {path}")
    groups = {}
    for line in section.group(1).splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                groups[words[0]] = float(words[4])
            except ValueError:
                pass
    if "Total" not in groups or "Macro" not in groups:
        raise ValueError(f"no Total and Macro rows for {workload} in {path}")
    return groups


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


def judge(args):
    power = {}
    runs = {}
    problems = []
    for workload in WORKLOADS:
        try:
            power[workload] = read_power(os.path.join(args.work, f"{workload}.power.rpt"), workload)
            runs[workload] = read_run(args.work, workload)
        except (OSError, ValueError) as error:
            problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"power: {problem}")
        status = 1
        for name in ("idle_power", "partial_power", "idle_sram_enables"):
            status |= record(args.out, name, "not measured", "see the power check", False, "runs incomplete")
        return status

    # The macro figures come from the fakeram Liberty views and are estimates; the ratios leave them out.
    print(f"{'workload':<10} {'window':>17} {'total mW':>9} {'macros mW':>9} {'cells mW':>9} {'ratio':>7}  bench")
    cells = {workload: (power[workload]["Total"] - power[workload]["Macro"]) * 1e3 for workload in WORKLOADS}
    for workload in WORKLOADS:
        start, end = open(os.path.join(args.work, f"{workload}.window")).read().split()
        ratio = 100.0 * cells[workload] / cells["full_load"]
        enables, verdict, error = runs[workload]
        print(f"{workload:<10} {start + '-' + end + ' ns':>17} {power[workload]['Total'] * 1e3:9.3f} "
              f"{power[workload]['Macro'] * 1e3:9.3f} {cells[workload]:9.3f} {ratio:6.1f}%  "
              f"{'pass' if verdict else 'FAIL ' + error}")

    print("macro power above is an estimate from the fakeram views")
    print("SRAM enables in the window, by macro (cycles enabled, cycles unknown):")
    for workload in WORKLOADS:
        for name, (count, unknown) in sorted(runs[workload][0].items()):
            print(f"  {workload:<10} {name:<56} {count:7d} {unknown:5d}")

    status = 0
    for workload in ("idle", "partial"):
        ratio = 100.0 * cells[workload] / cells["full_load"]
        note = f"{cells[workload]:.3f} of {cells['full_load']:.3f} mW"
        # A workload whose bench failed may not have run as specified, so its activity counts for nothing.
        benches_pass = runs[workload][1] and runs["full_load"][1]
        if not benches_pass:
            note += "; bench failed in a run"
        status |= record(args.out, f"{workload}_power", f"{ratio:.1f}%", f"<= {TARGETS[workload]:.0f}%",
                         ratio <= TARGETS[workload] and benches_pass, note)
    idle_enables = sum(count + unknown for count, unknown in runs["idle"][0].values())
    busy = [name for name, (count, unknown) in runs["idle"][0].items() if count or unknown]
    status |= record(args.out, "idle_sram_enables", f"{idle_enables} enabled cycles", "0",
                     idle_enables == 0 and runs["idle"][1], ("macros " + " ".join(busy)) if busy else f"{len(runs['idle'][0])} macros counted")
    return status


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
