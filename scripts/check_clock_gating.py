#!/usr/bin/env python3
"""Share of flops whose clock comes from a clock port through at least one clock gate."""

import argparse
import sys
from collections import Counter

from check_result import record
from netlist import Netlist, is_flop, module_prefix

TARGET_PCT = 92.0
CLOCK_PORTS = ("core_clk", "ring_clk")


def trace_clock(netlist, net, cache):
    """Return (port, gate count) for a clock net, or (None, reason) where the path leaves gates and buffers."""
    path = []
    result = None
    while result is None:
        if net in cache:
            result = cache[net]
            break
        path.append(net)
        if net in CLOCK_PORTS:
            result = (net, 0)
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            result = (None, f"undriven net {net}")
            break
        instance, _ = driver
        master = netlist.instances[instance][0]
        if master.startswith("ICG"):
            path.append(("gate", instance))
            net = netlist.net(instance, "CLK")
        elif master.startswith(("BUF", "INV", "HB")):
            net = netlist.net(instance, "A")
        else:
            result = (None, f"{master} {instance}")
            break

    # Walk back along the path so every net on it gets its own gate count.
    port, gates = result
    for step in reversed(path):
        if isinstance(step, tuple):
            if port is not None:
                gates += 1
        else:
            cache[step] = (port, gates)
    return cache[path[0]] if path else result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", help="folder for the result line")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"clock gating: cannot read the netlist: {error}")
        return record(args.out, "gated_flops", "not measured", f">= {TARGET_PCT:.0f}%", False, "netlist unreadable")

    cache = {}
    gated = 0
    ungated = Counter()
    unclean = []
    flops = 0
    latches = 0
    for name, (master, _) in netlist.instances.items():
        if master.startswith(("DLL", "DHL")):
            latches += 1
            continue
        if not is_flop(master):
            continue
        flops += 1
        clock = netlist.net(name, "CLK")
        port, gates = trace_clock(netlist, clock, cache) if clock else (None, "clock pin open")
        if port is None:
            unclean.append((name, gates))
        elif gates > 0:
            gated += 1
        else:
            ungated[module_prefix(name)] += 1

    if flops == 0:
        print("clock gating: no flops in the netlist")
        return record(args.out, "gated_flops", "not measured", f">= {TARGET_PCT:.0f}%", False, "no flops found")

    share = 100.0 * gated / flops
    print(f"flops {flops}, behind a clock gate {gated}, not gated {sum(ungated.values())}, "
          f"clock not traced to a port {len(unclean)} (latches left out: {latches})")
    print("not gated, by module:")
    for prefix, count in sorted(ungated.items(), key=lambda item: -item[1]):
        print(f"  {count:6d}  {prefix}")
    for name, reason in unclean[:20]:
        print(f"  clock of {name} not traced: {reason}")

    passed = share >= TARGET_PCT and not unclean
    note = f"{sum(ungated.values())} not gated, {len(unclean)} untraced"
    return record(args.out, "gated_flops", f"{share:.2f}%", f">= {TARGET_PCT:.0f}%", passed, note)


if __name__ == "__main__":
    sys.exit(main())
