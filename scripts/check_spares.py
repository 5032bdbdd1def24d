# Spare cell check

import argparse
import collections
import re
import sys

import numpy

# Spares per group that every group must hold, by kind
REQUIRED = {
    "inverter": 2,
    "nand2": 2,
    "nor2": 2,
    "aoi22": 1,
    "oai22": 1,
    "xor2": 1,
    "buffer": 1,
    "scan flop": 2,
    "tie": 1,
}
KIND_PATTERNS = [
    ("inverter", r"^INVx"),
    ("nand2", r"^NAND2x"),
    ("nor2", r"^NOR2x"),
    ("aoi22", r"^AOI22x"),
    ("oai22", r"^OAI22x"),
    ("xor2", r"^XOR2x"),
    ("buffer", r"^BUFx(\d+)"),
    ("tie", r"^TIE(HI|LO)"),
]
FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")
TAP_PATTERN = re.compile(r"^TAPCELL")
TIE_PATTERN = re.compile(r"^TIE(HI|LO)")
THRESHOLD_PATTERN = re.compile(r"_ASAP7_75t_(\w+)$")
GROUP_PATTERN = re.compile(r"^spare_(\d+)_")


def read_lefs(paths):
    """Size, class and signal pins of each master, in microns"""
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "inputs": [], "outputs": []}
                elif not name:
                    continue
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        if pin["direction"] == "INPUT":
                            masters[name]["inputs"].append(pin["name"])
                        elif pin["direction"] == "OUTPUT":
                            masters[name]["outputs"].append(pin["name"])
                    pin = None
                elif pin:
                    continue
                elif words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def net_pins(words, pins):
    """Add the (instance, pin) pairs of one line of a net to pins; return True at the first property"""
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            pins.append((words[index + 1], words[index + 2]))
            index = close + 1
        elif word in ("+", ";"):
            return True
        else:
            index += 1
    return False


def read_def(path):
    """Design name, units, regions, placed components and the pins of every net"""
    design = None
    units = None
    regions = []
    components = []
    nets = {}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("REGIONS", "COMPONENTS", "NETS"):
                    section = words[0]
                    net = None
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Take a net's pins up to its first property, and pass over its wires
            if section == "NETS":
                if words[0] == "-":
                    net = nets.setdefault(words[1], [])
                    done = net_pins(words[2:], net)
                elif net is not None and not done:
                    done = net_pins(words, net)
                if words[-1] == ";":
                    net = None
                continue

            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "REGIONS":
                numbers = [float(word) for word in statement if re.fullmatch(r"-?\d+", word)]
                boxes = [numbers[index:index + 4] for index in range(0, len(numbers) - 3, 4)]
                regions.append((statement[1], boxes))
            else:
                if "PLACED" in statement or "FIXED" in statement:
                    key = "PLACED" if "PLACED" in statement else "FIXED"
                    at = statement.index(key)
                    x, y = float(statement[at + 2]), float(statement[at + 3])
                    orient = statement[at + 5]
                    components.append((statement[1], statement[2], x, y, orient))
            statement = []
    if design is None or units is None:
        raise ValueError(f"{path} has no DESIGN or UNITS line")
    return design, units, regions, components, nets


def kind_of(master, scan_master):
    if master == scan_master:
        return "scan flop"
    for kind, pattern in KIND_PATTERNS:
        found = re.match(pattern, master)
        if found:
            if kind == "buffer" and int(found.group(1)) < 4:
                return "small buffer"
            return kind
    return "other"


def farthest_from(points, centres):
    """Largest distance from a point to its nearest centre, and the index of that point"""
    if not len(centres):
        return float("inf"), 0
    nearest = numpy.full(len(points), numpy.inf)
    for centre in centres:
        nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1]))
    index = int(numpy.argmax(nearest))
    return float(nearest[index]), index


def main():
    parser = argparse.ArgumentParser(description="Spare cell check of a placed or final DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=30.0, help="largest distance from a cell to a group, um")
    parser.add_argument("--low", type=float, default=1.0, help="least share of spares, percent")
    parser.add_argument("--high", type=float, default=3.0, help="largest share of spares, percent")
    arguments = parser.parse_args()

    # Read the views and the layout
    masters = read_lefs(arguments.lef)
    design, units, regions, components, nets = read_def(arguments.def_file)
    tag = f"check spares {design}"
    print(f"{tag}: reading {arguments.def_file}, {len(components)} placed instances, {len(nets)} nets, "
          f"{len(regions)} regions", flush=True)
    failures = []

    def verdict(item, ok, detail):
        print(f"{tag}: {'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            failures.append(item)

    # Sort the standard cells into spares, physical cells and the rest
    missing = sorted({master for _, master, _, _, _ in components if master not in masters})
    if missing:
        print(f"{tag}: FAIL views: no LEF for {', '.join(missing[:5])}")
        print(f"{tag}: FAIL")
        return 1
    if not nets:
        print(f"{tag}: FAIL nets: {arguments.def_file} has no NETS section")
        print(f"{tag}: FAIL")
        return 1
    cells = []
    groups = collections.defaultdict(list)
    masters_of = {}
    centres_of = {}
    for name, master, x, y, orient in components:
        masters_of[name] = master
        if not masters[master]["class"].startswith("CORE"):
            continue
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        centres_of[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if FILL_PATTERN.match(master) or TAP_PATTERN.match(master):
            continue
        found = GROUP_PATTERN.match(name)
        if found:
            groups[int(found.group(1))].append((name, master, box))
        cells.append((name, master, box))

    # Find the level's threshold and register master from the cells that are not spares
    others = [cell for cell in cells if not GROUP_PATTERN.match(cell[0])]
    thresholds = collections.Counter(THRESHOLD_PATTERN.search(master).group(1) for _, master, _ in others
                                     if THRESHOLD_PATTERN.search(master))
    scan_masters = collections.Counter(master for _, master, _ in others if master.startswith("SDFH"))
    if not thresholds or not scan_masters:
        print(f"{tag}: FAIL netlist: no standard cells or no scan flops outside the spares")
        print(f"{tag}: FAIL")
        return 1
    threshold = thresholds.most_common(1)[0][0]
    scan_master = scan_masters.most_common(1)[0][0]
    print(f"{tag}: threshold {threshold} on {thresholds[threshold]} of {len(others)} cells, registers {scan_master}")

    # Count the spares against the placed cells, ties aside on both sides, used spares included
    spares = [cell for members in groups.values() for cell in members if not TIE_PATTERN.match(cell[1])]
    placed = [cell for cell in others if not TIE_PATTERN.match(cell[1])]
    share = 100.0 * len(spares) / max(len(placed), 1)
    verdict("share", arguments.low <= share <= arguments.high,
            f"{len(spares)} spares in {len(groups)} groups, {share:.2f}% of {len(placed)} placed cells "
            f"(fill, tap and tie cells aside), {arguments.low:g}% to {arguments.high:g}%")

    # Check each group's mix and threshold as laid, with its used spares
    centres = {}
    mix_problems = []
    for number in sorted(groups):
        members = groups[number]
        counts = collections.Counter(kind_of(master, scan_master) for _, master, _ in members)
        x0 = min(box[0] for _, _, box in members)
        y0 = min(box[1] for _, _, box in members)
        x1 = max(box[2] for _, _, box in members)
        y1 = max(box[3] for _, _, box in members)
        centres[number] = ((x0 + x1) / 2, (y0 + y1) / 2, (x0, y0, x1, y1))
        short = [f"{kind} {counts[kind]} of {least}" for kind, least in REQUIRED.items() if counts[kind] < least]
        flavours = sorted({THRESHOLD_PATTERN.search(master).group(1) for _, master, _ in members
                           if THRESHOLD_PATTERN.search(master)} - {threshold})
        mix = ", ".join(f"{kind} {counts[kind]}" for kind in sorted(counts))
        print(f"{tag}: group {number} at {x0:.1f} {y0:.1f}: {mix}")
        if short:
            mix_problems.append(f"group {number} lacks {', '.join(short)}")
        if flavours:
            mix_problems.append(f"group {number} has {', '.join(flavours)} cells")
    if not groups:
        mix_problems.append("no spare groups")
    verdict("mix", not mix_problems,
            "; ".join(mix_problems[:5]) if mix_problems else
            f"every group holds {', '.join(f'{least} {kind}' for kind, least in REQUIRED.items())}, "
            f"threshold {threshold}, used spares included")

    # Keep groups out of the port-register regions
    inside = []
    for number, (_, _, box) in sorted(centres.items()):
        for region, boxes in regions:
            for rx0, ry0, rx1, ry1 in boxes:
                if box[0] < rx1 / units and box[2] > rx0 / units and box[1] < ry1 / units and box[3] > ry0 / units:
                    inside.append(f"group {number} in {region}")
    verdict("regions", not inside,
            "; ".join(inside[:5]) if inside else f"no group in {', '.join(region for region, _ in regions) or 'a region'}")

    # Find each spare's nets: a tie net is driven by a tie cell
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    tie_nets = {net for net, pins in nets.items()
                if any(inst in masters_of and TIE_PATTERN.match(masters_of[inst]) for inst, _ in pins)}

    # Sort the spares into free and used: a gate is used when its output has a load, a flop when its D input
    # has left its tie, since the chain already loads every spare flop's output
    free = collections.defaultdict(lambda: collections.Counter())
    used = []
    loose = []
    for number in sorted(groups):
        for name, master, _ in groups[number]:
            kind = kind_of(master, scan_master)
            if kind == "tie":
                continue
            inputs = {pin: pin_net.get((name, pin)) for pin in masters[master]["inputs"]}
            loads = [(inst, pin) for output in masters[master]["outputs"] if (name, output) in pin_net
                     for inst, pin in nets[pin_net[(name, output)]] if inst != name]
            open_inputs = [pin for pin, net in inputs.items() if net is None]
            if open_inputs:
                loose.append(f"{name} has no net on {', '.join(open_inputs)}")
            if kind == "scan flop":
                is_used = inputs.get("D") not in tie_nets
            else:
                is_used = bool(loads)
                tied = all(net in tie_nets for net in inputs.values())
                if not is_used and not tied:
                    loose.append(f"{name} has inputs off its tie and no load")
                elif is_used and tied:
                    loose.append(f"{name} drives a load with every input on its tie")
            if is_used:
                used.append((name, kind, number, loads))
            elif not open_inputs:
                free[number][kind] += 1

    # Report the used spares apart, with what each drives and the distance to its farthest load
    for name, kind, number, loads in used:
        shown = " ".join(f"{inst}/{pin}" for inst, pin in loads[:4]) + (f" and {len(loads) - 4} more" if len(loads) > 4 else "")
        here = centres_of[name]
        reach = max((((centres_of[inst][0] - here[0]) ** 2 + (centres_of[inst][1] - here[1]) ** 2) ** 0.5
                     for inst, _ in loads if inst in centres_of), default=0.0)
        print(f"{tag}: used {name} ({kind}, group {number}) drives {shown or 'nothing'}, farthest load {reach:.1f} um")
    used_kinds = collections.Counter(kind for _, kind, _, _ in used)
    print(f"{tag}: used spares: {len(used)}"
          + (f" ({', '.join(f'{kind} {count}' for kind, count in sorted(used_kinds.items()))})" if used else ""))
    verdict("connections", not loose,
            "; ".join(loose[:5]) if loose else "every spare input has a net, every spare is free or in use with an input off its tie")

    # Measure the distance from every standard cell to its nearest group
    points = numpy.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, _, box in cells])
    numbers = sorted(centres)
    distance, index = farthest_from(points, [centres[number][:2] for number in numbers])
    verdict("distance", distance <= arguments.reach,
            f"{distance:.1f} um from the farthest cell ({cells[index][0]} at {points[index][0]:.1f} "
            f"{points[index][1]:.1f}) to the centre of its nearest group, at most {arguments.reach:g}")

    # Hold the distance for each kind that a change used, to the groups with a free cell of that kind
    for kind in sorted(used_kinds):
        holders = [number for number in numbers if free[number][kind]]
        distance, index = farthest_from(points, [centres[number][:2] for number in holders])
        verdict(f"distance {kind}", distance <= arguments.reach,
                f"{distance:.1f} um from the farthest cell ({cells[index][0]} at {points[index][0]:.1f} "
                f"{points[index][1]:.1f}) to a group with a free {kind}, {len(holders)} of {len(numbers)} groups "
                f"have one, at most {arguments.reach:g}")

    if failures:
        print(f"{tag}: FAIL ({len(failures)} items: {', '.join(failures)})")
        return 1
    print(f"{tag}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
