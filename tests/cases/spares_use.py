# Spare gates put to use in a copy of a DEF

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description="Put each chosen spare gate in front of an input pin of the nearest "
                                                 "cell of a given master, as a metal-only change does")
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    parser.add_argument("--spares", required=True, help="pattern of the spare gates to use")
    parser.add_argument("--input", default="A", help="input pin of the spare gates that takes the load's net")
    parser.add_argument("--output", default="Y", help="output pin of the spare gates")
    parser.add_argument("--load", required=True, help="master pattern and input pin of the loads, MASTER:PIN")
    parser.add_argument("--load-prefix", default="", help="name prefix of the load instances")
    parser.add_argument("--below", type=float, help="use only spares whose origin lies below this height, um")
    arguments = parser.parse_args()
    load_master, load_pin = arguments.load.rsplit(":", 1)

    # Read the placed instances
    with open(arguments.def_file) as def_file:
        lines = def_file.readlines()
    units = next(float(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE"))
    spares = []
    candidates = []
    for line in lines:
        found = COMPONENT.match(line)
        if not found:
            continue
        name, master, x, y = found.group(1), found.group(2), int(found.group(3)), int(found.group(4))
        if re.search(arguments.spares, name) and name.startswith("spare_"):
            if arguments.below is None or y < arguments.below * units:
                spares.append((name, x, y))
        elif re.search(load_master, master) and name.startswith(arguments.load_prefix) and not name.startswith("spare_"):
            candidates.append((name, x, y))
    if not spares or not candidates:
        print(f"spares use: no spare matches {arguments.spares} or no load matches {arguments.load}", file=sys.stderr)
        return 1

    # Pair each spare with its nearest free load
    edits = {}
    for name, x, y in spares:
        load = min((candidate for candidate in candidates if candidate[0] not in edits.values()),
                   key=lambda candidate: (candidate[1] - x) ** 2 + (candidate[2] - y) ** 2)
        edits[name] = load[0]
        distance = (((load[1] - x) ** 2 + (load[2] - y) ** 2) ** 0.5) / units
        print(f"spares use: {name} goes in front of {load[0]} {load_pin}, {distance:.1f} um apart")

    # Give each load's place on its net to the spare's input, take that input off its tie, and join the spare's
    # output to the load on a new net
    swaps = {f"( {load} {load_pin} )": f"( {spare} {arguments.input} )" for spare, load in edits.items()}
    swaps.update({f"( {spare} {arguments.input} )": "" for spare in edits})
    pattern = re.compile("|".join(re.escape(pin) for pin in swaps))
    section = None
    swapped = 0
    with open(arguments.out_file, "w") as out:
        for line in lines:
            words = line.split()
            if words[:1] == ["NETS"]:
                section = "NETS"
                line = f"NETS {int(words[1]) + len(edits)} ;\n"
            elif words[:2] == ["END", "NETS"]:
                for number, (spare, load) in enumerate(sorted(edits.items())):
                    out.write(f"    - spare_use_{number} ( {spare} {arguments.output} ) ( {load} {load_pin} ) + USE SIGNAL ;\n")
                section = None
            elif section == "NETS" and "(" in line:
                line, count = pattern.subn(lambda found: swaps[found.group(0)], line)
                swapped += count
            out.write(line)
    if swapped != 2 * len(edits):
        print(f"spares use: moved {swapped} of {2 * len(edits)} pins", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
