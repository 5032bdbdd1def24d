#!/usr/bin/env python3
"""Sign-off report excerpts"""

import argparse
import csv
import functools
import json
import os
import re
import shlex
import struct
import sys
import textwrap
import zlib

import numpy as np

# Requirements, targets: static IR drop at most 2% per rail, shared between the levels
LEVELS_IR_PCT = 2.0
PATHS_SHOWN = 5
STD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
FILL_CELL = re.compile(r"^(FILLER|FILLERxp|TAPCELL|DECAP)")


class Failure(Exception):
    pass


def progress(text):
    print(text, flush=True)


def need_file(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    return path


def read_json(path):
    with open(need_file(path)) as handle:
        try:
            return json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: not JSON ({error})")


def report_check(report, path, name):
    checks = report.get("checks", {})
    if name not in checks:
        raise Failure(f"{path}: no '{name}' check")
    return checks[name]


def report_item(check, path, name):
    for item in check.get("items", []):
        if item.get("name") == name:
            return item
    raise Failure(f"{path}: no item '{name}'")


def report_figure(check, path, name):
    figure = check.get("figures", {}).get(name)
    if figure is None or not isinstance(figure.get("value"), (int, float)):
        raise Failure(f"{path}: no figure '{name}'")
    return float(figure["value"])


# Timing paths

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
DATA_LINE = re.compile(rf"^\s*(?:{NUMBER}\s+)+(?:[\^v]\s+)?\S.*$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
POINT_LINE = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?\s*$")
MORE_LINE = re.compile(r"^\s+\((.*)\)\s*$")
GROUP_LINE = re.compile(r"^Path Group: (.+?)\s*$")
TYPE_LINE = re.compile(r"^Path Type: (max|min)\s*$")
HEADER_LINE = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description\s*$")
RULE_LINE = re.compile(r"^-+\s*$")


def parse_paths(path, path_type):
    paths = []
    current = None
    last_point = None
    with open(need_file(path), errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            line = line.rstrip("\n")
            if not line.strip() or HEADER_LINE.match(line) or RULE_LINE.match(line):
                last_point = None
                continue

            # Start a new path at its start point
            match = POINT_LINE.match(line)
            if match:
                kind, name, note = match.groups()
                if kind == "Startpoint":
                    if current is not None:
                        paths.append(finish_path(current, path, path_type))
                    current = {"start": name, "line": number}
                elif current is None or "end" in current:
                    raise Failure(f"{where}: end point out of place")
                else:
                    current["end"] = name
                last_point = kind
                continue
            if current is None:
                raise Failure(f"{where}: unparsed line before the first path: {line.strip()}")

            match = MORE_LINE.match(line)
            if match and last_point:
                last_point = None
                continue
            last_point = None

            match = GROUP_LINE.match(line)
            if match:
                current["group"] = match.group(1)
                continue
            match = TYPE_LINE.match(line)
            if match:
                current["type"] = match.group(1)
                continue
            match = SLACK_LINE.match(line)
            if match:
                if "slack" in current:
                    raise Failure(f"{where}: second slack line in one path")
                current["slack"] = float(match.group(1))
                continue
            if DATA_LINE.match(line):
                continue
            raise Failure(f"{where}: unparsed line: {line.strip()}")
    if current is None:
        raise Failure(f"{path}: no paths")
    paths.append(finish_path(current, path, path_type))
    return paths


def finish_path(current, path, path_type):
    where = f"{path}: path from line {current['line']}"
    for key in ("end", "group", "type", "slack"):
        if key not in current:
            raise Failure(f"{where} has no {key} (cut short?)")
    if current["type"] != path_type:
        raise Failure(f"{where} is of type {current['type']}, not {path_type}")
    return current


def worst_from_sta(path):
    worst = {}
    with open(need_file(path), errors="replace") as handle:
        for line in handle:
            if line.startswith("worst\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise Failure(f"{path}: unparsed worst line: {line.strip()}")
                worst[fields[1]] = float(fields[2])
    for side in ("max", "min"):
        if side not in worst:
            raise Failure(f"{path}: no worst {side} slack")
    return worst


def read_timing(run, mode, corner):
    folder = os.path.join(run, "timing", mode, corner)
    if not os.path.isdir(folder):
        raise Failure(f"{folder}: no such folder")
    result = {}
    worst = worst_from_sta(os.path.join(folder, "sta.tsv"))
    for check, name, side in (("setup", "setup.rpt", "max"), ("hold", "hold.rpt", "min")):
        path = os.path.join(folder, name)
        paths = parse_paths(path, side)
        groups = {}
        for item in paths:
            groups.setdefault(item["group"], []).append(item)
        for group in groups.values():
            group.sort(key=lambda item: item["slack"])

        # Compare with the timer's own worst slack; the report rounds to 0.1 ps
        lowest = min(item["slack"] for item in paths)
        if abs(lowest - worst[side]) > 0.00006:
            raise Failure(f"{path}: worst slack {lowest} differs from {worst[side]} in sta.tsv")
        result[check] = groups
        for name, group in groups.items():
            if len(group) < PATHS_SHOWN:
                progress(f"  NOTE: {path} holds {len(group)} paths of group {name}")
        progress(f"  {mode} {corner} {check}: {len(paths)} paths in {len(groups)} groups, worst {lowest:+.4f} ns")
    return result


# IR drop

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def supply_volts(log):
    text = open(need_file(log), errors="replace").read()
    if "SCRIPT FINISHED" not in text:
        raise Failure(f"{log}: the analysis did not finish")
    match = re.search(rf"^Supply voltage\s*:\s*({NUMBER}) V\s*$", text, re.M)
    if not match:
        raise Failure(f"{log}: no supply voltage line")
    return float(match.group(1))


# Rows of a table with a fixed header and six fields, numbered by line
def table_rows(path, header, delimiter):
    with open(need_file(path), newline="") as handle:
        rows = csv.reader(handle, delimiter=delimiter)
        found = next(rows, None)
        if found != header:
            raise Failure(f"{path}: unexpected header {found}")
        joiner = " " if delimiter == "\t" else delimiter
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise Failure(f"{path}:{number}: unparsed line: {joiner.join(row)}")
            yield number, row


@functools.lru_cache(maxsize=None)
def read_voltages(path):
    names = []
    points = []
    for number, row in table_rows(path, VOLTAGE_HEADER, ","):
        try:
            points.append((float(row[3]), float(row[4]), float(row[5])))
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {','.join(row)}")
        names.append(row[0])
    if not points:
        raise Failure(f"{path}: no voltages")
    return names, np.array(points)


def read_ir(run, corner, limit_from_report=True):
    report_path = os.path.join(run, "report.json")
    report = read_json(report_path)
    check = report_check(report, report_path, "ir")
    volts = supply_volts(os.path.join(run, "ir", "VDD.log"))
    rails = {}
    for rail in ("VDD", "VSS"):
        supply_volts(os.path.join(run, "ir", f"{rail}.log"))
        path = os.path.join(run, "ir", f"{rail}.voltage.csv")
        names, points = read_voltages(path)
        drop = volts - points[:, 2] if rail == "VDD" else points[:, 2]
        index = int(np.argmax(drop))
        worst_mv = drop[index] * 1e3

        # Take the limit from sign-off's item, and check the figure against it
        item = report_item(check, report_path, f"drop/{rail}")
        match = re.match(rf"^({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at ", item.get("text", ""))
        if not match:
            raise Failure(f"{report_path}: unparsed item drop/{rail}: {item.get('text')}")
        signoff_mv = float(match.group(3))
        if abs(signoff_mv - worst_mv) > max(0.01, 0.005 * signoff_mv):
            raise Failure(f"{path}: worst drop {worst_mv:.3f} mV differs from sign-off's {signoff_mv} mV")
        rails[rail] = {
            "pct": 100.0 * drop[index] / volts,
            "mv": worst_mv,
            "limit": float(match.group(2)),
            "where": names[index],
            "x": points[index, 0],
            "y": points[index, 1],
            "points": points,
            "drop": drop,
        }
        progress(f"  IR {corner} {rail}: {rails[rail]['pct']:.3f}% ({worst_mv:.2f} mV of {volts} V) at {names[index]}")
    return {"volts": volts, "rails": rails}


# Drop map picture

RAMP = np.array([
    [0.00, 20, 20, 90],
    [0.25, 30, 110, 220],
    [0.50, 40, 200, 200],
    [0.75, 240, 220, 40],
    [1.00, 210, 30, 30],
])
EMPTY = (160, 160, 160)


def colours(values):
    return np.stack([np.interp(values, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)], axis=-1)


def die_area(def_path):
    units = None
    with open(need_file(def_path), errors="replace") as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", line)
            if match:
                if units is None:
                    raise Failure(f"{def_path}: DIEAREA before UNITS")
                return [int(value) / units for value in match.groups()]
            if line.startswith(("COMPONENTS", "NETS")):
                break
    raise Failure(f"{def_path}: no rectangular DIEAREA")


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(path, area, rail, longest=400):
    x0, y0, x1, y1 = area
    scale = longest / max(x1 - x0, y1 - y0)
    width = max(1, int(round((x1 - x0) * scale)))
    height = max(1, int(round((y1 - y0) * scale)))

    # Keep the worst drop in each pixel
    points = rail["points"]
    column = np.clip(((points[:, 0] - x0) * scale).astype(int), 0, width - 1)
    row = np.clip(((y1 - points[:, 1]) * scale).astype(int), 0, height - 1)
    worst = np.full(height * width, -1.0)
    np.maximum.at(worst, row * width + column, rail["drop"])
    worst = worst.reshape(height, width)
    top_mv = rail["mv"]

    # Close the gaps between the rails of one net, which lie about two pixels apart
    for _ in range(2):
        above = np.vstack([worst[:1] * 0 - 1, worst[:-1]])
        below = np.vstack([worst[1:], worst[:1] * 0 - 1])
        empty = worst < 0
        worst[empty] = np.maximum(above, below)[empty]

    image = np.empty((height, width, 3))
    image[:] = EMPTY
    filled = worst >= 0
    image[filled] = colours(worst[filled] * 1e3 / top_mv)

    # Add the colour scale as a strip below the map
    strip = np.empty((12, width, 3))
    strip[:] = 255
    strip[4:] = colours(np.linspace(0.0, 1.0, width))[None, :, :]
    write_png(path, np.concatenate([image, strip]).round())
    return width, height, top_mv


# Power by group

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(run, corner):
    report_path = os.path.join(run, "report.json")
    check = report_check(read_json(report_path), report_path, "power")
    total = report_item(check, report_path, "total")
    match = re.match(rf"^({NUMBER}) mW on the run (\S+), mode (\S+), corner (\S+)$", total.get("text", ""))
    if not match:
        raise Failure(f"{report_path}: unparsed item total: {total.get('text')}")
    workload, mode, measured = match.group(2), match.group(3), match.group(4)

    clock, sequential = set(), set()
    log = os.path.join(run, "power", "clocks.log")
    with open(need_file(log), errors="replace") as handle:
        finished = False
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:2] == ["GROUP", "clock"] and len(fields) == 3:
                clock.add(fields[2])
            elif fields[:2] == ["GROUP", "sequential"] and len(fields) == 3:
                sequential.add(fields[2])
            elif fields and fields[0] == "CLOCK":
                continue
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                raise Failure(f"{log}:{number}: unparsed line: {line.strip()}")
    if not finished or not clock:
        raise Failure(f"{log}: no clock network (the script did not finish)")

    groups = {name: [0.0, 0] for name in ("macros", "clock", "registers", "logic", "fill")}
    path = os.path.join(run, "power", "instances.tsv")
    for number, row in table_rows(path, POWER_HEADER, "\t"):
        instance, cell = row[0], row[1]
        try:
            watts = float(row[5])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {' '.join(row)}")
        if not STD_CELL.search(cell):
            group = "macros"
        elif instance in clock:
            group = "clock"
        elif instance in sequential:
            group = "registers"
        elif FILL_CELL.match(cell):
            group = "fill"
        else:
            group = "logic"
        groups[group][0] += watts * 1e3
        groups[group][1] += 1

    # Take the macros from sign-off, which adds the fixed SRAM figures or each partition's own run
    liberty_macros = groups["macros"][0]
    groups["macros"][0] = report_figure(check, report_path, "macro_power_mw")
    expected = {"clock": "clock_power_mw", "registers": "sequential_power_mw"}
    for group, figure in expected.items():
        value = report_figure(check, report_path, figure)
        if abs(value - groups[group][0]) > 1e-6 + 1e-4 * value:
            raise Failure(f"{path}: {group} power {groups[group][0]:.4f} mW differs from sign-off's {value:.4f} mW")
    if groups["fill"][0] != 0.0:
        raise Failure(f"{path}: fill and tap cells draw {groups['fill'][0]} mW")
    total_mw = report_figure(check, report_path, "power_mw")
    summed = sum(value for value, _ in groups.values())
    if abs(summed - total_mw) > 1e-6 + 1e-4 * total_mw:
        raise Failure(f"{path}: groups add up to {summed:.4f} mW, sign-off's total is {total_mw:.4f} mW")
    progress(f"  power {corner}: {total_mw:.2f} mW ({workload}, mode {mode}, corner {measured}); "
             f"macros {groups['macros'][0]:.2f} mW, of which {liberty_macros:.3f} mW from Liberty")
    return {"groups": groups, "total": total_mw, "workload": workload, "mode": mode, "corner": measured}


# Document

def table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def ps(slack):
    return f"{slack * 1e3:+.1f}"


def shorten(name, width=48):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def literal(name):
    return f"``{name}``"


def timing_section(timing, modes, corners):
    lines = heading("Timing", "-")
    lines += [
        "Slack is in ps, from the sign-off run's path reports. Each group lists its five",
        "worst paths, or fewer where the report holds fewer.",
        "",
    ]
    for mode in modes:
        for corner in corners:
            result = timing[mode, corner]
            lines += heading(f"Mode {mode}, {corner}", "~")
            names = list(result["setup"]) + [name for name in result["hold"] if name not in result["setup"]]
            rows = []
            for name in names:
                setup = result["setup"].get(name)
                hold = result["hold"].get(name)
                rows.append([name, ps(setup[0]["slack"]) if setup else "no path",
                             ps(hold[0]["slack"]) if hold else "no path"])
            lines += table(["Path group", "Worst setup slack", "Worst hold slack"], rows)
            for check in ("setup", "hold"):
                rows = []
                for name, paths in result[check].items():
                    for item in paths[:PATHS_SHOWN]:
                        rows.append([name, literal(shorten(item["start"])), literal(shorten(item["end"])), ps(item["slack"])])
                lines += [f"Worst {check} paths:", ""]
                lines += table(["Group", "Start", "End", "Slack"], rows)
    return lines


def ir_section(level, ir, corners, partition, partition_ir, picture, picture_note):
    lines = heading("Static IR drop", "-")
    lines += [
        "The drop is the worst over every cell pin, with ideal supplies at the sign-off",
        "source points, against the supply voltage of the corner. The limit is the",
        "level's share in its sign-off configuration.",
        "",
    ]
    rows = []
    for corner in corners:
        for rail in ("VDD", "VSS"):
            item = ir[corner]["rails"][rail]
            rows.append([corner, rail, f"{item['pct']:.3f}", f"{item['limit']:g}", f"{item['mv']:.2f}",
                         literal(item["where"]), f"{item['x']:.3f}, {item['y']:.3f}"])
    lines += table(["Corner", "Rail", "Drop (%)", "Limit (%)", "Drop (mV)", "Instance", "x, y (um)"], rows)

    if partition_ir:
        lines += [
            f"The drops of the two levels add. The sum of the top and the {literal(partition)}",
            f"partition must stay within the requirements' {LEVELS_IR_PCT:g}% per rail:",
            "",
        ]
        rows = []
        for corner in corners:
            if corner not in partition_ir:
                continue
            for rail in ("VDD", "VSS"):
                top = ir[corner]["rails"][rail]["pct"]
                part = partition_ir[corner]["rails"][rail]["pct"]
                total = top + part
                rows.append([corner, rail, f"{top:.3f}", f"{part:.3f}", f"{total:.3f}",
                             "met" if total <= LEVELS_IR_PCT else "exceeded"])
        lines += table(["Corner", "Rail", "Top (%)", "Partition (%)", "Sum (%)", f"Against {LEVELS_IR_PCT:g}%"], rows)
        missing = [corner for corner in corners if corner not in partition_ir]
        if missing:
            lines += [f"No partition run was given for {', '.join(missing)}, so no sum is shown there.", ""]

    lines += [
        f".. image:: {picture}",
        f"   :alt: VDD drop map of {level} at the typical corner",
        "",
    ]
    return lines + textwrap.wrap(picture_note, 80) + [""]


def power_section(power, corners):
    lines = heading("Power", "-")
    first = power[corners[0]]
    lines += [
        f"Power is from the sign-off workload ({literal(first['workload'])}, mode {first['mode']}), in mW.",
        "Macros are the SRAMs and the partitions, with the fixed figures that sign-off",
        "adds for them. Clock is every cell that drives a clock net (tree buffers,",
        "inverters and clock gates). Registers are the flops and latches, and logic is",
        "the rest. Fill and tap cells draw no power.",
        "",
    ]
    rows = []
    for group in ("macros", "clock", "registers", "logic"):
        row = [group.capitalize()]
        for corner in corners:
            row.append(f"{power[corner]['groups'][group][0]:.3f}")
        rows.append(row + [str(power[corners[0]]["groups"][group][1])])
    rows.append(["Total"] + [f"{power[corner]['total']:.3f}" for corner in corners] + [""])
    lines += table(["Group"] + corners + ["Instances"], rows)
    return lines


def parse_corner_runs(values, option):
    runs = {}
    for value in values:
        corner, sep, folder = value.partition("=")
        if not sep or not corner or not folder:
            raise Failure(f"{option} {value}: expected CORNER=FOLDER")
        runs[corner] = folder
    return runs


def main():
    parser = argparse.ArgumentParser(description="Write the sign-off report excerpts of one level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="folder of the whole sign-off run")
    parser.add_argument("--corner-run", action="append", default=[], metavar="CORNER=FOLDER",
                        help="power and IR run at another corner")
    parser.add_argument("--partition-run", help="whole sign-off run of the partition, for the top")
    parser.add_argument("--partition-corner-run", action="append", default=[], metavar="CORNER=FOLDER")
    parser.add_argument("--label", required=True, help="run name and commit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture-dir", required=True)
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--timing-corners", default="SS,FF")
    parser.add_argument("--stand-in", action="store_true",
                        help="accept a corner run made at another corner, marked as a stand-in")
    args = parser.parse_args()

    try:
        modes = args.modes.split(",")
        timing_corners = args.timing_corners.split(",")
        corner_runs = parse_corner_runs(args.corner_run, "--corner-run")
        partition_corner_runs = parse_corner_runs(args.partition_corner_run, "--partition-corner-run")
        report_path = os.path.join(args.run, "report.json")
        report = read_json(report_path)
        if report.get("top") != args.level:
            raise Failure(f"{report_path}: the run is of {report.get('top')}, not {args.level}")

        # Read timing of the whole run
        progress(f"timing of {args.run}")
        timing = {}
        for mode in modes:
            for corner in timing_corners:
                timing[mode, corner] = read_timing(args.run, mode, corner)

        # Read power and IR of the typical run and each corner run
        progress("power and IR drop")
        typical = read_power(args.run, "typical")
        typical_name = typical["corner"]
        power = {typical_name: typical}
        ir = {typical_name: read_ir(args.run, typical_name)}
        notes = []
        for corner, folder in corner_runs.items():
            corner_report = read_json(os.path.join(folder, "report.json"))
            if corner_report.get("top") != args.level:
                raise Failure(f"{folder}: the run is of {corner_report.get('top')}, not {args.level}")
            result = read_power(folder, corner)
            if result["corner"] != corner:
                if not args.stand_in:
                    raise Failure(f"{folder}: power was taken at {result['corner']}, not {corner}")
                notes.append(f"The {corner} column is a stand-in, taken from a run at {result['corner']}.")
                progress(f"  NOTE: {corner} stands in with a run at {result['corner']}")
            power[corner] = result
            ir[corner] = read_ir(folder, corner)
        corners = [typical_name] + [corner for corner in corner_runs if corner != typical_name]

        # Add the partition's drop where the level holds hardened partitions
        partitions = [item.get("name") for item in report_check(report, report_path, "levels").get("items", [])]
        if len(partitions) > 1:
            raise Failure(f"{report_path}: more than one kind of partition ({', '.join(partitions)})")
        if partitions and not args.partition_run:
            raise Failure(f"{args.level} holds {partitions[0]}: give its run with --partition-run")
        partition_ir = {}
        if args.partition_run:
            partition_report = read_json(os.path.join(args.partition_run, "report.json"))
            if partition_report.get("top") not in partitions:
                raise Failure(f"{args.partition_run}: the run is of {partition_report.get('top')}, "
                              f"which {args.level} does not hold")
            progress(f"partition IR drop from {args.partition_run}")
            partition_ir[typical_name] = read_ir(args.partition_run, typical_name)
            for corner, folder in partition_corner_runs.items():
                partition_ir[corner] = read_ir(folder, corner)

        # Draw the VDD drop map at the typical corner
        os.makedirs(args.picture_dir, exist_ok=True)
        # Named by the configuration, so that the base top's and the ECO'd top's maps stand apart
        run_name = report.get("name") or args.level
        picture_path = os.path.join(args.picture_dir, f"ir_{run_name}.png")
        area = die_area(os.path.join(args.run, "layout", "final.def"))
        width, height, top_mv = drop_map(picture_path, area, ir[typical_name]["rails"]["VDD"])
        progress(f"drop map {picture_path}: {width} x {height} pixels, 0 to {top_mv:.2f} mV")
        picture = os.path.relpath(picture_path, os.path.dirname(os.path.abspath(args.out)) or ".")
        picture_note = (
            f"Each pixel shows the worst VDD drop of the cell pins under it, on a linear scale "
            f"from dark blue (0 mV) through cyan and yellow to red ({top_mv:.2f} mV), which the strip "
            f"along the bottom repeats from left to right. Grey marks places without cell pins, "
            f"such as the macros and partitions. North is up and the die is {area[2] - area[0]:g} um wide."
        )

        command = " ".join(shlex.quote(word) for word in ["python3", "scripts/signoff_reports.py"] + sys.argv[1:])
        title = f"Sign-off reports of {run_name}"
        lines = [title, "=" * len(title), ""]
        lines += [
            f"These excerpts come from {args.label}: the whole sign-off run in",
            f"{literal(args.run)} (verdict {report.get('verdict')}), with power and IR drop at",
            f"{', '.join(corners[1:]) or 'no other corner'} from their own runs. Generated by",
            "scripts/signoff_reports.py from these runs with::",
            "",
            f"    {command}",
            "",
        ]
        lines += [note for note in notes] + ([""] if notes else [])
        lines += timing_section(timing, modes, timing_corners)
        partition = partitions[0] if partitions else None
        lines += ir_section(run_name, ir, corners, partition, partition_ir, picture, picture_note)
        lines += power_section(power, corners)
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines).rstrip() + "\n")
        progress(f"wrote {args.out}")
    except (Failure, OSError) as error:
        print(f"FAIL: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
