#!/usr/bin/env python3
"""Judge the four-state reset simulation: no control output may be unknown after both resets."""

import argparse
import sys

from check_result import record

# A data bus may be unknown while its valid is low. scan_out carries the tail flop of each chain, which is
# meaningful only with scan_en high, so it is shown and not judged.
DATA_BUSES = {"host_rsp_data": "host_rsp_valid", "flash_cmd_page": "flash_cmd_valid", "ring_out_data": "ring_out_valid"}
SHOWN_ONLY = {"scan_out"}
TARGET = "no control output unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", help="folder for the result line")
    args = parser.parse_args()

    samples = []
    done = False
    try:
        for line in open(args.log, errors="replace"):
            words = line.split()
            if words[:1] == ["OUTPUTS"]:
                samples.append((int(words[1]), dict(word.split("=", 1) for word in words[2:])))
            elif line.startswith("RESET CHECK DONE"):
                done = True
    except (OSError, ValueError) as error:
        print(f"reset check: cannot read the log: {error}")
        done = False
    if not done or not samples:
        print(f"reset check: the simulation did not complete ({len(samples)} samples)")
        return record(args.out, "reset_x", "not run", TARGET, False, "simulation incomplete")

    unknown = {}
    shown = {}
    for cycle, values in samples:
        for name, value in values.items():
            if "x" not in value and "z" not in value:
                continue
            if name in SHOWN_ONLY:
                shown.setdefault(name, (cycle, value))
            elif name in DATA_BUSES and values.get(DATA_BUSES[name]) == "0":
                continue
            else:
                unknown.setdefault(name, (cycle, value))

    controls = sorted(name for name in samples[0][1] if name not in DATA_BUSES and name not in SHOWN_ONLY)
    print(f"{len(samples)} cycles checked, from cycle {samples[0][0]} after the release of both resets")
    print("control outputs: " + " ".join(controls))
    print("data buses, free while their valid is low: "
          + " ".join(f"{bus} ({valid})" for bus, valid in DATA_BUSES.items()))
    for name, (cycle, value) in sorted(shown.items()):
        print(f"shown only: {name} = {value} at cycle {cycle}")
    for name, (cycle, value) in sorted(unknown.items()):
        print(f"unknown: {name} = {value} at cycle {cycle}")

    figure = f"{len(unknown)} outputs unknown" if unknown else "all control outputs known"
    note = " ".join(sorted(unknown)) if unknown else f"{len(samples)} cycles after 80 ns resets"
    return record(args.out, "reset_x", figure, TARGET, not unknown, note)


if __name__ == "__main__":
    sys.exit(main())
