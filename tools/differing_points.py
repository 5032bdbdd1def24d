#!/usr/bin/env python3
"""Hold the points that an equivalence run names as differing to a list of registers, by their RTL names."""

import argparse
import json
import re
import sys


def register_of(point, registers):
    # A point is a register's name, with whatever suffix synthesis added after a dollar sign, and its pin
    for register in registers:
        if re.fullmatch(re.escape(register) + r"(\$[^:]*)?(:\w+)?", point):
            return register
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the run")
    parser.add_argument("--register", action="append", required=True, help="RTL name of a register that may differ")
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            diagnosis = json.load(stream)["diagnosis"]
        failing = diagnosis["failing"]
    except (OSError, ValueError, KeyError) as error:
        print(f"differing points: FAIL, can't read the differing points of {args.report}: {error}")
        return 1
    if not failing:
        print(f"differing points: the run named no differing point ({args.report})")
        return 0

    strangers = []
    for entry in failing:
        for side in ("golden", "candidate"):
            point = entry.get(side, "")
            if not register_of(point, args.register):
                strangers.append(f"{side} {point or '(none)'}")
        print(f"differing points: {entry.get('golden')} / {entry.get('candidate')}")
    if strangers:
        print(f"differing points: FAIL, {len(strangers)} points are not {' or '.join(args.register)}: "
              + ", ".join(strangers[:6]))
        return 1
    print(f"differing points: PASS, all {len(failing)} are {' or '.join(args.register)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
