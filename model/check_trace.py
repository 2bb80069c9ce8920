#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from frs_model import BlockModel  # noqa: E402


def replay(lines, model):
    count = 0
    ended = False
    for number, line in enumerate(lines, 1):
        if not line.startswith("TRACE "):
            continue
        fields = line.split()
        try:
            cycle = int(fields[1])
            kind = fields[2]
            args = fields[3:]
            if cycle < model.cycle:
                model.fail("line %d goes back in time" % number)
            if cycle > model.cycle:
                # the state since the last event held until the cycle before this one
                model.cycle = cycle - 1
                model.note_refusal_risk()
            model.cycle = cycle
            model.settle_counters()
            model.check_held_demands()
            model.note_refusal_risk()
            if kind == "START":
                pass
            elif kind == "RESET" and args[0] == "RING":
                model.ring_reset(args[1] == "1")
            elif kind == "RESET":
                model.core_reset(args[1] == "1")
            elif kind == "HINT":
                model.hint(int(args[0], 16), int(args[1]), int(args[2]), int(args[3]))
            elif kind == "REQ":
                model.request(int(args[0]), int(args[1], 16), int(args[2]))
            elif kind == "RSP":
                model.response(int(args[0]), int(args[1]), int(args[2]), int(args[3], 16))
            elif kind == "CMD":
                model.command(int(args[0]), int(args[1]), int(args[2], 16), int(args[3], 16))
            elif kind == "CPL":
                model.completion(int(args[0]), int(args[1]), int(args[2], 16))
            elif kind == "FILLSTART":
                model.fill_start(int(args[0], 16))
            elif kind == "FILL":
                model.fill(int(args[0], 16), args[1] == "1")
            elif kind == "RING":
                if args[0] == "0":
                    model.counter_read(int(args[1], 16), int(args[2]), int(args[3], 16), int(args[4]))
                elif int(args[2]) == 0:
                    model.ring_write(int(args[1], 16), int(args[3], 16))
            elif kind == "CONFIG":
                model.settle_config()
            elif kind == "END":
                ended = True
            else:
                model.fail("line %d: unknown event %s" % (number, kind))
        except (IndexError, ValueError):
            model.fail("line %d cannot be read: %s" % (number, line.strip()))
        count += 1
    return count, ended


def main():
    parser = argparse.ArgumentParser(description="Check a testbench log's TRACE lines against the reference model.")
    parser.add_argument("log", help="testbench log, or - for standard input")
    parser.add_argument("--show", type=int, default=10, help="mismatches to print")
    options = parser.parse_args()

    stream = sys.stdin if options.log == "-" else open(options.log, encoding="utf-8", errors="replace")
    model = BlockModel()
    with stream:
        count, ended = replay(stream, model)
    if count == 0:
        print("no TRACE lines in %s" % options.log)
        return 2
    if ended:
        model.finish()
    else:
        model.fail("the trace has no END line")

    for message in model.errors[:options.show]:
        print("MISMATCH %s" % message)
    print("%d events, %d responses, %d commands, %d mismatches"
          % (count, model.responses, model.commands, len(model.errors)))
    return 1 if model.errors else 0


if __name__ == "__main__":
    sys.exit(main())
