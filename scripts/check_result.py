"""Result lines of the project's own checks, collected into the summary by check_summary.py."""

import os


def record(out_dir, name, figure, target, passed, note=""):
    verdict = "PASS" if passed else "FAIL"
    line = f"{name}\t{figure}\t{target}\t{verdict}\t{note}"
    if out_dir:
        os.makedirs(out_dir, exist_ok=True)
        with open(os.path.join(out_dir, f"{name}.result"), "w") as output:
            output.write(line + "\n")
    print(f"{verdict} {name}: {figure} (target {target}){' ' + note if note else ''}")
    return 0 if passed else 1


def report_only(out_dir, name, figure, target, passed, note=""):
    line = f"{name}\t{figure}\t{target}\tINFO\t{note}"
    if out_dir:
        os.makedirs(out_dir, exist_ok=True)
        with open(os.path.join(out_dir, f"{name}.result"), "w") as output:
            output.write(line + "\n")
    limit = f"limit {target}, " if target else ""
    print(f"INFO {name}: {figure} ({limit}not judged){' ' + note if note else ''}")
    return 0
