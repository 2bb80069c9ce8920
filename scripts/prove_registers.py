#!/usr/bin/env python3
"""Prove registers of two gate netlists equal in their next state, by a SAT miter of their cones.

The cones run down to the cut points that both netlists share: registers by name, input ports and
macro outputs, with scan enable held low. A register's next state is its data inverted (the flops
have QN) where every clock gate on its clock's way is enabled, and its state where one is not. Each
pair is one miter output, proved on its own; only a proof of every output passes, and a satisfiable,
undecided or unanswered output fails.
"""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_patch import Miter, Simulation, liberty_functions  # noqa: E402
from netlist import Netlist, is_flop  # noqa: E402

CLOCK_CELLS = ("BUF", "INV", "HB", "CKINV")


def next_state(miter, side, instance):
    netlist = miter.simulations[side].netlist
    if instance not in netlist.instances or not is_flop(netlist.instances[instance][0]):
        raise ValueError(f"{netlist.path}: no register {instance}")
    enables = []
    net = netlist.net(instance, "CLK")
    while net is not None and net in netlist.drivers:
        driver, _ = netlist.drivers[net]
        master, pins = netlist.instances[driver]
        if master.startswith("ICG"):
            enables.append(miter.signal(side, pins["ENA"][0]))
            net = pins["CLK"][0]
        elif master.startswith(CLOCK_CELLS):
            net = pins["A"][0]
        else:
            break
    data = miter.signal(side, netlist.net(instance, "D"))
    state = miter.signal(side, netlist.net(instance, "QN"))
    enable = f"e{side}_{len(miter.lines)}"
    miter.lines.append(".names " + " ".join(enables + [enable]))
    miter.lines.append("1" * len(enables) + " 1" if enables else "1")
    output = f"n{side}_{len(miter.lines)}"
    miter.lines.append(f".names {enable} {data} {state} {output}")
    miter.lines.extend(["10- 1", "0-1 1"])
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", required=True, help="first gate netlist")
    parser.add_argument("--second", required=True, help="second gate netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", help="regular expression: registers of this name in both netlists")
    parser.add_argument("--pair", action="append", default=[], help="FIRST=SECOND: a register of each netlist")
    parser.add_argument("--work", required=True, help="folder for the miter and the prover's log")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    first = Netlist(args.first)
    second = Netlist(args.second)
    pairs = [tuple(pair.split("=", 1)) for pair in args.pair]
    if args.registers:
        names = sorted(name for name, (master, _) in first.instances.items()
                       if is_flop(master) and re.search(args.registers, name))
        pairs += [(name, name) for name in names]
    if not pairs:
        print("ERROR: no register pairs to prove")
        return 1

    miter = Miter([Simulation(first, functions), Simulation(second, functions)])
    for first_name, second_name in pairs:
        left = next_state(miter, 0, first_name)
        right = next_state(miter, 1, second_name)
        output = f"o{len(miter.outputs)}"
        miter.lines.append(f".names {left} {right} {output}")
        miter.lines.extend(["10 1", "01 1"])
        miter.outputs.append(output)
    answers = miter.prove(args.work)
    for (first_name, second_name), answer in zip(pairs, answers):
        print(f"{answer:9s} {first_name}" + ("" if first_name == second_name else f" = {second_name}"))
    proved = answers.count("proved")
    print(f"{proved} of {len(pairs)} register pairs proved equal in their next state "
          f"({len(miter.inputs)} cut points)")
    return 0 if proved == len(pairs) else 1


if __name__ == "__main__":
    sys.exit(main())
