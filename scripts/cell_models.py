#!/usr/bin/env python3
"""Write simulation models of every ASAP7 threshold flavour from the kit's RVT models."""

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the model files")
    args = parser.parse_args()

    source = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(source, "empty.v")]
    missing = [path for path in files if not os.path.exists(path)]
    if missing or len(files) < 6:
        print(f"cell models: kit files not found in {source}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    text = "".join(open(path).read() + "\n" for path in files)
    with open(os.path.join(args.out, "cells_R.v"), "w") as output:
        output.write(text)

    # The flavours share the kit's primitives, so only the RVT copy keeps them.
    modules = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    for flavour in FLAVOURS:
        renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", modules)
        with open(os.path.join(args.out, f"cells_{flavour}.v"), "w") as output:
            output.write(renamed)
    print(f"cell models: {len(files)} kit files, flavours R {' '.join(FLAVOURS)} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
