import argparse
import collections
import re

# Endpoints grouped by the unit of their start and their end register, worst first.
parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("--rows", type=int, default=30)
args = parser.parse_args()


def register_class(name):
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def unit(name):
    name = register_class(name)
    return name.rsplit(".", 1)[0] if "." in name else name


classes = collections.defaultdict(list)
for line in open(args.table):
    slack, start, end = line.rstrip("\n").split("\t")
    classes[(unit(start), register_class(end))].append(float(slack))

print(f"{'worst ps':>9} {'ends':>6}  start unit -> end register")
for (start, end), slacks in sorted(classes.items(), key=lambda item: min(item[1]))[:args.rows]:
    print(f"{min(slacks):9.1f} {len(slacks):6d}  {start} -> {end}")
print(f"{len(classes)} classes, {sum(len(s) for s in classes.values())} ends under the limit")
