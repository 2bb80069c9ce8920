import collections
import re
import sys

# Leakage of the tree's cells by flavour, from the log of scripts/tree_leakage.tcl.
masters = {}
leakage = {}
for line in open(sys.argv[1]):
    fields = line.split()
    if len(fields) == 3 and fields[0] == "TREE":
        masters[fields[1]] = fields[2]
    elif len(fields) == 5 and fields[4] in masters:
        leakage[fields[4]] = float(fields[2])

if not masters or set(masters) != set(leakage):
    sys.exit(f"ERROR: {len(masters)} tree cells listed, {len(leakage)} with a power row")

by_flavour = collections.defaultdict(lambda: [0, 0.0])
for name, master in masters.items():
    flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master).group(1)
    by_flavour[flavour][0] += 1
    by_flavour[flavour][1] += leakage[name]
for flavour in ("R", "L", "SL"):
    count, watts = by_flavour[flavour]
    print(f"tree cells {flavour:<2} {count:6d}  leakage {watts * 1e3:.4f} mW")
print(f"tree leakage {sum(w for _, w in by_flavour.values()) * 1e3:.4f} mW over {len(masters)} cells")
