#!/usr/bin/env python3
"""Cases of the functional patch's proof of taken nets, on two netlists of three registers.

The proof must find a three-input AND equal to two two-input ANDs, refuse a net that differs from
it on one of eight input values, and find a NAND the complement of an AND of the same inputs. For a
one-gate patch it must find a AND b AND c equal to the placed a AND b ANDed with c, and a AND (b OR c)
equal to that net ORed with a AND c, and refuse the same nets joined by the other gate.
"""

import glob
import os
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from eco_patch import Miter, Simulation, liberty_functions  # noqa: E402
from netlist import Netlist  # noqa: E402

LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def main():
    liberty = sorted(glob.glob(os.path.join(LIBRARY, "asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
    if not liberty:
        print(f"ERROR: no Liberty files in {LIBRARY}")
        return 1
    functions = liberty_functions(liberty)
    cases = os.path.join(ROOT, "tests/cases/eco_proof")
    new = Simulation(Netlist(os.path.join(cases, "new.v")), functions)
    placed = Simulation(Netlist(os.path.join(cases, "placed.v")), functions)
    pairs = [("w_eq", "abc", False, "proved"), ("w_ne", "abc", False, "differs"),
             ("w_inv", "nab", True, "proved"), ("w_inv", "nab", False, "differs")]
    miter = Miter([new, placed])
    for new_net, placed_net, inverted, _ in pairs:
        miter.add(new_net, placed_net, inverted)
    gates = [("w_eq", "ab", "rc", "and", "proved"), ("w_eq", "ab", "rc", "or", "differs"),
             ("w_ne", "ab", "w_ac", "or", "proved"), ("w_ne", "ab", "w_ac", "and", "differs")]
    for new_net, placed_net, term_net, operation, _ in gates:
        miter.add_gate(new_net, placed_net, term_net, operation)
    with tempfile.TemporaryDirectory() as folder:
        answers = miter.prove(folder)
    failures = 0
    for (new_net, placed_net, inverted, expected), answer in zip(pairs, answers):
        relation = "complement of" if inverted else "equal to"
        print(f"{new_net} {relation} {placed_net}: {answer} (expected {expected})")
        failures += answer != expected
    for (new_net, placed_net, term_net, operation, expected), answer in zip(gates, answers[len(pairs):]):
        print(f"{new_net} equal to {placed_net} {operation.upper()} {term_net}: {answer} (expected {expected})")
        failures += answer != expected
    if len(answers) != len(pairs) + len(gates):
        print(f"ERROR: {len(answers)} answers for {len(pairs) + len(gates)} outputs")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
