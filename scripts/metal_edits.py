# Metal-only edits

import argparse
import collections
import math
import re
import sys

from check_spares import read_def, read_lefs

# Spare kinds that an edit file may ask for, with the master prefix and the name part of each
SPARE_KINDS = {
    "INV": ("INVx", "inv"),
    "NAND2": ("NAND2x", "nand"),
    "NOR2": ("NOR2x", "nor"),
    "AOI22": ("AOI22x", "aoi"),
    "OAI22": ("OAI22x", "oai"),
    "XOR2": ("XOR2x", "xor"),
    "BUF": ("BUFx", "buf"),
}
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+)_(\d+)$")

# Pins that an edit never touches, since they belong to the clock tree or the scan chains
CLOCK_AND_SCAN_PINS = {"CLK", "SE", "SI"}


def fail(message):
    print(f"metal edits: FAIL, {message}")
    sys.exit(1)


def read_edits(path):
    # A line is a connection, LOAD LOAD_PIN DRIVER DRIVER_PIN, or a move of every load of one driver's net,
    # move loads of DRIVER DRIVER_PIN to DRIVER DRIVER_PIN
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "move":
                if len(words) != 8 or words[1:3] != ["loads", "of"] or words[5] != "to":
                    fail(f"{path}:{number}: expected move loads of DRIVER DRIVER_PIN to DRIVER DRIVER_PIN")
                edits.append((number, "move", words[3], words[4], words[6], words[7]))
            elif len(words) == 4:
                edits.append((number, "connect", *words))
            else:
                fail(f"{path}:{number}: expected load instance, load pin, driver instance, driver pin")
    if not edits:
        fail(f"{path} holds no edit")
    return edits


def plain(name):
    # Names as the database keeps them, without Verilog's or DEF's escapes
    return name.lstrip("\\").replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[plain(name)] = {"master": master, "pins": connections, "span": match.span(3)}
    loads = collections.Counter()
    for instance in instances.values():
        for net in instance["pins"].values():
            if net:
                loads[net] += 1
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
    return text, instances, loads, {plain(port) for port in ports}


def read_def_places(path):
    _, units, _, components, _ = read_def(path)
    if not components:
        fail(f"{path} lists no placed component")
    return {plain(name): (master, x / units, y / units) for name, master, x, y, _ in components}


def signal_pins(masters, master):
    return masters.get(master, {}).get("inputs", []) + masters.get(master, {}).get("outputs", [])


def is_free(name, instances, loads):
    # A spare is free while its output drives nothing
    instance = instances[name]
    for pin, net in instance["pins"].items():
        if pin in ("Y",) and net and loads[net] > 1:
            return False
    return True


def find_register(rtl_name, instances, masters):
    # A register goes by its RTL name and whatever suffix synthesis adds after a dollar sign
    found = [name for name in instances if name == rtl_name or name.startswith(rtl_name + "$")]
    return sorted(name for name in found if "CLK" in masters.get(instances[name]["master"], {}).get("inputs", []))


def resolve_name(reference, number, netlist, masters, path):
    if not reference.startswith("register:"):
        return reference, None
    rtl_name = reference[len("register:"):]
    found = find_register(rtl_name, netlist[1], masters)
    if len(found) != 1:
        fail(f"line {number}: {reference} names {len(found)} registers in {path}"
             + (f" ({', '.join(found[:4])})" if found else ""))
    return found[0], f"line {number}: register {rtl_name} is {found[0]}"


def net_loads(netlist, masters, path, number, driver, driver_pin):
    # Every input pin on the net of one driver pin, less the clock and scan pins, which stay
    _, instances, _, ports = netlist
    if driver not in instances:
        fail(f"line {number}: no instance {driver} in {path}")
    net = instances[driver]["pins"].get(driver_pin, "")
    if driver_pin not in masters.get(instances[driver]["master"], {}).get("outputs", []):
        fail(f"line {number}: {driver}/{driver_pin} is not an output in {path}")
    if not net:
        fail(f"line {number}: {driver}/{driver_pin} drives no net in {path}")
    if plain(net) in ports or plain(net.split("[")[0]) in ports:
        fail(f"line {number}: the net {net} of {driver}/{driver_pin} reaches a port, which an edit can't move")
    moved = []
    kept = []
    for name, instance in instances.items():
        for pin, other in instance["pins"].items():
            if other != net or (name, pin) == (driver, driver_pin):
                continue
            master = masters.get(instance["master"])
            if master is None:
                fail(f"line {number}: {name} on {net} is a {instance['master']}, which no LEF given describes")
            if pin in master["outputs"]:
                fail(f"line {number}: {net} has a second driver, {name}/{pin}")
            if pin in CLOCK_AND_SCAN_PINS:
                kept.append((name, pin))
            elif pin in master["inputs"]:
                moved.append((name, pin))
    if not moved:
        fail(f"line {number}: {driver}/{driver_pin} ({net}) has no load to move in {path}")
    return net, sorted(moved), sorted(kept)


def expand_edits(edits, netlist, masters, path):
    # Resolve the registers and the moves of one netlist into connections, one load pin each
    lines = []
    notes = []
    for number, kind, *words in edits:
        if kind == "connect":
            load, load_pin, driver, driver_pin = words
            load, note_load = resolve_name(load, number, netlist, masters, path)
            driver, note_driver = resolve_name(driver, number, netlist, masters, path)
            notes += [note for note in (note_load, note_driver) if note]
            lines.append((number, load, load_pin, driver, driver_pin))
            continue
        source, source_pin, driver, driver_pin = words
        if source.startswith("spare:"):
            fail(f"line {number}: a move takes the loads of a placed cell, not of {source}")
        source, note = resolve_name(source, number, netlist, masters, path)
        if note:
            notes.append(note)
        driver, note = resolve_name(driver, number, netlist, masters, path)
        if note:
            notes.append(note)
        net, moved, kept = net_loads(netlist, masters, path, number, source, source_pin)
        notes.append(f"line {number}: loads of {source}/{source_pin} ({net}): {' '.join(f'{name}/{pin}' for name, pin in moved)}"
                     + (f"; kept there: {' '.join(f'{name}/{pin}' for name, pin in kept)}" if kept else ""))
        for load, load_pin in moved:
            lines.append((number, load, load_pin, driver, driver_pin))
    return lines, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True)
    parser.add_argument("--netlist", required=True, help="netlist that the edits apply to")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of that netlist")
    parser.add_argument("--also", action="append", default=[], help="netlist in which every line must resolve too")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="resolved edits, one connection a line")
    parser.add_argument("--apply-to", help="write the netlist with the edits made")
    args = parser.parse_args()

    edits = read_edits(args.edits)
    masters = read_lefs(args.lef)
    text, instances, loads, ports = read_netlist(args.netlist)
    places = read_def_places(args.def_file)
    others = [(path, read_netlist(path)) for path in args.also]
    print(f"metal edits: {len(edits)} lines from {args.edits}, netlist {args.netlist} ({len(instances)} instances)")

    # Find the registers and the loads that the lines name, alike in every netlist
    queries, notes = expand_edits(edits, (text, instances, loads, ports), masters, args.netlist)
    for path, other in others:
        other_queries, _ = expand_edits(edits, other, masters, path)
        if other_queries != queries:
            differing = sorted(set(other_queries) ^ set(queries))
            fail(f"line {differing[0][0]} resolves to other pins in {args.netlist} and {path}: "
                 + ", ".join(f"{load}/{load_pin}" for _, load, load_pin, _, _ in differing[:4]))
    for note in notes:
        print(f"metal edits: {note}")
    edits = queries
    others = [(path, other[1]) for path, other in others]

    # Resolve every named instance and pin, in the netlist and in every other one
    spare_lines = collections.defaultdict(list)
    for number, load, load_pin, driver, driver_pin in edits:
        for name, pin, direction in ((load, load_pin, "inputs"), (driver, driver_pin, "outputs")):
            if name.startswith("spare:"):
                parts = name.split(":")
                if len(parts) != 3 or parts[1] not in SPARE_KINDS:
                    fail(f"line {number}: {name} is not spare:KIND:LABEL with KIND one of {', '.join(SPARE_KINDS)}")
                spare_lines[name].append(number)
                continue
            found = name in instances
            for path, other in others:
                if (name in other) != found:
                    fail(f"line {number}: {name} resolves in {args.netlist if found else path} only")
            if not found:
                fail(f"line {number}: no instance {name}")
            master = instances[name]["master"]
            if pin not in signal_pins(masters, master):
                fail(f"line {number}: {master} ({name}) has no pin {pin}")
            if pin not in masters[master][direction]:
                fail(f"line {number}: {name}/{pin} is not an {direction[:-1]}")
            if pin in CLOCK_AND_SCAN_PINS:
                fail(f"line {number}: {name}/{pin} belongs to the clock tree or a scan chain")
            if name not in places:
                fail(f"line {number}: {name} has no place in {args.def_file}")

    # Take each spare from the group nearest to the cells that it joins
    groups = collections.defaultdict(list)
    for name in instances:
        match = SPARE_NAME.match(name)
        if match and name in places:
            groups[int(match.group(1))].append(name)
    centres = {}
    for group, names in groups.items():
        centres[group] = (sum(places[name][1] for name in names) / len(names),
                          sum(places[name][2] for name in names) / len(names))
    chosen = {}
    taken = set()
    report = []
    for label in sorted(spare_lines):
        kind = label.split(":")[1]
        prefix, part = SPARE_KINDS[kind]
        joined = sorted({word for number, load, _, driver, _ in edits for word in (load, driver)
                         if label in (load, driver) and not word.startswith("spare:")})
        if not joined:
            fail(f"{label} joins no named cell")
        x = sum(places[name][1] for name in joined) / len(joined)
        y = sum(places[name][2] for name in joined) / len(joined)
        best = None
        for group, (gx, gy) in centres.items():
            free = sorted(name for name in groups[group]
                          if SPARE_NAME.match(name).group(2) == part and instances[name]["master"].startswith(prefix)
                          and name not in taken and is_free(name, instances, loads))
            if not free:
                continue
            distance = math.hypot(gx - x, gy - y)
            if best is None or distance < best[0]:
                best = (distance, group, free[0])
        if best is None:
            fail(f"no free {kind} spare for {label}")
        distance, group, name = best
        for path, other in others:
            if name not in other:
                fail(f"{label}: spare {name} resolves in {args.netlist} only, not in {path}")
        chosen[label] = name
        taken.add(name)
        reach = ", ".join(f"{cell} {math.hypot(places[name][1] - places[cell][1], places[name][2] - places[cell][2]):.1f} um"
                          for cell in joined)
        report.append(f"spare {name} ({instances[name]['master']}) for {label}, group {group}, "
                      f"{distance:.1f} um from the centre of the cells it joins; to each: {reach}")

    # Check the spare pins too
    resolved = []
    for number, load, load_pin, driver, driver_pin in edits:
        load = chosen.get(load, load)
        driver = chosen.get(driver, driver)
        for name, pin in ((load, load_pin), (driver, driver_pin)):
            master = instances[name]["master"]
            if pin not in signal_pins(masters, master):
                fail(f"line {number}: {master} ({name}) has no pin {pin}")
        resolved.append((load, load_pin, driver, driver_pin))

    with open(args.out, "w") as handle:
        handle.write(f"# Resolved from {args.edits} on {args.netlist} by scripts/metal_edits.py\n")
        for note in notes:
            handle.write(f"# {note}\n")
        for line in report:
            handle.write(f"# {line}\n")
        for edit in resolved:
            handle.write(" ".join(edit) + "\n")
    for line in report:
        print(f"metal edits: {line}")
    for load, load_pin, driver, driver_pin in resolved:
        old = instances[load]["pins"].get(load_pin, "")
        new = instances[driver]["pins"].get(driver_pin, "")
        print(f"metal edits: {load}/{load_pin} from {old or 'no net'} to {driver}/{driver_pin} ({new or 'no net yet'})")

    if args.apply_to:
        apply_edits(text, instances, resolved, args.apply_to)
    print("metal edits: PASS")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def apply_edits(text, instances, resolved, path):
    # Rewrite each instance's connection list, and declare the nets that the edits make
    connections = {name: dict(instance["pins"]) for name, instance in instances.items()}
    new_nets = []
    for load, load_pin, driver, driver_pin in resolved:
        net = connections[driver].get(driver_pin, "")
        if not net:
            net = f"metal_{driver}_{driver_pin}"
            connections[driver][driver_pin] = net
            new_nets.append(net)
        connections[load][load_pin] = net
    edited = {load for load, _, _, _ in resolved} | {driver for _, _, driver, _ in resolved}
    pieces = []
    cursor = 0
    for name in sorted(edited, key=lambda item: instances[item]["span"][0]):
        start, end = instances[name]["span"]
        pieces.append(text[cursor:start])
        pieces.append(",\n    ".join(f".{pin}({net})" for pin, net in connections[name].items()))
        cursor = end
    pieces.append(text[cursor:])
    result = "".join(pieces)
    declarations = "".join(f" wire {verilog_name(net)};\n" for net in new_nets)
    position = result.find(" wire ")
    if position < 0:
        fail("the netlist declares no wire")
    result = result[:position] + declarations + result[position:]
    with open(path, "w") as handle:
        handle.write(result)
    print(f"metal edits: wrote {path} with {len(resolved)} edits and {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
