#!/usr/bin/env python3
"""Outline and utilization of the final DEF, with the readers and checks of check_floorplan.py."""

import argparse
import glob
import io
import os
import sys
from contextlib import redirect_stdout

import check_floorplan as floorplan
from check_result import record

# Fill and decap cells fill the rows after routing, so they are no part of the utilization.
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def measure(report, check, *arguments, show=True):
    captured = io.StringIO()
    with redirect_stdout(captured):
        before = report.misses
        result = check(report, *arguments)
    if show:
        print(captured.getvalue(), end="")
    return report.misses == before, captured.getvalue().split(None, 2)[-1].strip(), result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="final", required=True, help="final DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--out", help="folder for the result line")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lef_paths = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
                       + glob.glob(os.path.join(platform, "fakeram*.lef")))
    try:
        if not lef_paths:
            raise OSError(f"no cell LEF in {platform}")
        lefs = floorplan.read_lefs(lef_paths)
        final = floorplan.read_def(args.final)
        start = floorplan.read_def(args.floorplan)
    except (OSError, AttributeError, ValueError) as error:
        print(f"outline: cannot read the inputs: {error}")
        return record(args.out, "outline", "not measured", "5:2, 53% at the start", False, "inputs unreadable")
    logic_lefs = {name: view for name, view in lefs.items() if not name.startswith(PHYSICAL_ONLY)}

    report = floorplan.Report()
    outline_ok, outline_text, _ = measure(report, floorplan.check_outline, final)
    start_ok, start_text, _ = measure(report, floorplan.check_utilization, start, logic_lefs)
    # The final utilization grows with the tree, hold and repair buffers; it is shown, not judged.
    _, final_text, _ = measure(floorplan.Report(), floorplan.check_utilization, final, logic_lefs, show=False)
    print(f"info  utilization of the DEF     {final_text.split('(')[0].strip()}, fill and taps left out")

    xlo, ylo, xhi, yhi = final["die"]
    ratio = (xhi - xlo) / (yhi - ylo)
    start_pct = start_text.split("%")[0]
    final_pct = final_text.split("%")[0]
    figure = f"ratio {ratio:.3f}, utilization {start_pct}% at floorplan, {final_pct}% final"
    return record(args.out, "outline", figure, "5:2 within 0.5%, 53 +- 2% at floorplan",
                  outline_ok and start_ok, f"die {xhi - xlo:.2f} x {yhi - ylo:.2f} um")


if __name__ == "__main__":
    sys.exit(main())
