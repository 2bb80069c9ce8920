#!/usr/bin/env python3
"""Scan shift through every chain of a netlist: trace the chains, then judge the simulation log."""

import argparse
import json
import os
import re
import sys

from check_result import record
from netlist import Netlist

CHAINS = 8
TAIL_CYCLES = 256  # shifted beyond the longest chain, so every chain compares at least this many bits
TARGET = "every chain shifts its pattern through"
BALANCE_TARGET = "chains within one flop of each other"


# CHAIN TRACE

def trace_chain(netlist, chain):
    """Follow scan_out[chain] back to a scan input; return flops in shift order, inversions and the end."""
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return flops[::-1], inversions, f"loop at {net}"
        seen.add(net)
        if net in netlist.ports:
            return flops[::-1], inversions, net
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return flops[::-1], inversions, net
        driver = netlist.drivers.get(net)
        if driver is None:
            return flops[::-1], inversions, f"undriven net {net}"
        instance, pin = driver
        master = netlist.instances[instance][0]
        if master.startswith("SDF"):
            flops.append(instance)
            inversions += 1
            net = netlist.net(instance, "SI")
        elif master.startswith("DLL") or master.startswith("DHL"):
            net = netlist.net(instance, "D")
        elif master.startswith(("BUF", "HB")):
            net = netlist.net(instance, "A")
        elif master.startswith(("INV", "CKINVDC")):
            inversions += 1
            net = netlist.net(instance, "A")
        else:
            return flops[::-1], inversions, f"{master} {instance}"
        if net is None:
            return flops[::-1], inversions, f"open scan input on {instance}"


def test_enable_sources(netlist):
    """Count clock gates by what drives their test enable: the scan_en port or something else."""
    sources = {}
    for name, (master, _) in netlist.instances.items():
        if not master.startswith("ICG"):
            continue
        net = netlist.net(name, "SE")
        source = None
        inverted = False
        for _ in range(64):
            if net == "scan_en":
                source = "inverted scan_en" if inverted else "scan_en"
                break
            driver = netlist.drivers.get(net)
            if driver is None:
                source = "open"
                break
            driver_master = netlist.instances[driver[0]][0]
            if driver_master.startswith(("BUF", "HB", "INV", "CKINVDC")):
                inverted ^= driver_master.startswith(("INV", "CKINVDC"))
                net = netlist.net(driver[0], "A")
            else:
                source = re.sub(r"x\w*_ASAP7.*", "", driver_master)
                break
        sources[source or "deep"] = sources.get(source or "deep", 0) + 1
    return sources


def prepare(args):
    netlist = Netlist(args.netlist)
    scan_flops = {name for name, (master, _) in netlist.instances.items() if master.startswith("SDF")}
    chains = []
    covered = {}
    for chain in range(CHAINS):
        flops, inversions, end = trace_chain(netlist, chain)
        chains.append({"chain": chain, "length": len(flops), "inverting": inversions % 2 == 1,
                       "end": end, "first": flops[:1], "last": flops[-1:]})
        for flop in flops:
            covered[flop] = covered.get(flop, 0) + 1
        print(f"chain {chain}: {len(flops)} flops, {inversions} inversions, starts at {end}")

    sources = test_enable_sources(netlist)
    print("clock gate test enables: " + ", ".join(f"{count} from {source}" for source, count in sorted(sources.items())))

    trace = {
        "netlist": os.path.abspath(args.netlist),
        "chains": chains,
        "scan_flops": len(scan_flops),
        "unchained": len(scan_flops - set(covered)),
        "in_two_chains": sum(1 for count in covered.values() if count > 1),
        "test_enables": sources,
        "cycles": max(chain["length"] for chain in chains) + TAIL_CYCLES,
    }
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "chains.json"), "w") as output:
        json.dump(trace, output, indent=1)
    with open(os.path.join(args.work, "cycles.txt"), "w") as output:
        output.write(f"{trace['cycles']}\n")
    print(f"{len(scan_flops)} scan flops, {trace['unchained']} in no chain, {trace['in_two_chains']} in two; "
          f"shift {trace['cycles']} cycles")
    return 0


# JUDGING

def read_log(path, cycles):
    samples = []
    done = False
    for line in open(path, errors="replace"):
        words = line.split()
        if len(words) == 4 and words[0] == "SHIFT" and words[1].isdigit():
            samples.append((words[2], words[3]))
        elif words[:2] == ["SHIFT", "DONE"]:
            done = True
    if not done or len(samples) != cycles:
        raise ValueError(f"log ends after {len(samples)} of {cycles} shift cycles")
    return samples


def compare(samples, chain, length, inverting):
    bit = 7 - chain
    outputs = [sample[0][bit] for sample in samples]
    inputs = [sample[1][bit] for sample in samples]
    delay = length - 1
    flip = {"0": "1", "1": "0"}
    compared = 0
    mismatches = 0
    unknown = 0
    first_bad = None
    for cycle in range(max(delay, 0) + 1, len(samples)):
        expected = inputs[cycle - delay]
        if inverting:
            expected = flip.get(expected, "x")
        seen = outputs[cycle]
        compared += 1
        if seen not in "01":
            unknown += 1
        elif seen != expected:
            mismatches += 1
        if seen != expected and first_bad is None:
            first_bad = cycle
    return compared, mismatches, unknown, first_bad


def judge(args):
    with open(os.path.join(args.work, "chains.json")) as source:
        trace = json.load(source)
    try:
        samples = read_log(args.log, trace["cycles"])
    except (OSError, ValueError) as error:
        print(f"scan shift: simulation did not complete: {error}")
        return record(args.out, "scan_shift", "not run", TARGET, False, "simulation incomplete")

    failures = []
    lengths = []
    for chain in trace["chains"]:
        index = chain["chain"]
        lengths.append(str(chain["length"]))
        end_ok = chain["end"] == f"scan_in[{index}]"
        compared, mismatches, unknown, first_bad = compare(samples, index, chain["length"], chain["inverting"])
        ok = end_ok and compared >= TAIL_CYCLES and first_bad is None
        print(f"chain {index}: {chain['length']} flops from {chain['end']}, "
              f"{'inverted' if chain['inverting'] else 'not inverted'}, {compared} bits compared, "
              f"{mismatches} wrong, {unknown} unknown"
              + (f", first bad at cycle {first_bad}" if first_bad is not None else "")
              + ("" if ok else "  FAIL"))
        if not ok:
            failures.append(str(index))

    structure_ok = trace["unchained"] == 0 and trace["in_two_chains"] == 0
    if not structure_ok:
        print(f"{trace['unchained']} scan flops in no chain, {trace['in_two_chains']} in two chains")
    note = f"lengths {'/'.join(lengths)}"
    if failures:
        note += f"; chains {','.join(failures)} fail"
    if not structure_ok:
        note += f"; {trace['unchained']} flops unchained"
    figure = f"{CHAINS - len(failures)} of {CHAINS} chains pass"
    shift = record(args.out, "scan_shift", figure, TARGET, not failures and structure_ok, note)

    # LENGTHS
    counts = [chain["length"] for chain in trace["chains"]]
    spread = max(counts) - min(counts)
    balance = record(args.out, "scan_balance", f"{spread} flops between the longest and the shortest",
                     BALANCE_TARGET, len(counts) == CHAINS and spread <= 1, note.split(";")[0])
    return shift or balance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--netlist")
    parser.add_argument("--work", required=True, help="folder for the trace and the simulation")
    parser.add_argument("--log", help="simulation log, for judge")
    parser.add_argument("--out", help="folder for the result line")
    args = parser.parse_args()
    if args.step == "prepare":
        try:
            return prepare(args)
        except (OSError, ValueError) as error:
            print(f"scan shift: cannot trace the chains: {error}")
            return 1
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
