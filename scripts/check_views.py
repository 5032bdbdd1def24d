# Hand-off views consistency check

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys

import klayout.db as db

CORNERS = ("slow", "typical", "fast")
KINDS = ("setup", "hold", "late", "early")


class Unparsed(Exception):
    pass


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--layer-map", required=True)
parser.add_argument("--timer", required=True)
parser.add_argument("--setup", required=True)
parser.add_argument("--tolerance", type=float, required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--lef")
parser.add_argument("--gds")
parser.add_argument("--netlist")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--manifest", action="store_true")
args = parser.parse_args()

level = args.level
views = {
    "lef": args.lef or os.path.join(args.views, f"{level}.lef"),
    "gds": args.gds or os.path.join(args.views, f"{level}.gds"),
    "netlist": args.netlist or os.path.join(args.views, f"{level}.v"),
}
for corner in CORNERS:
    views[corner] = os.path.join(args.views, f"{level}_{corner}.lib")
for item in args.lib:
    corner, _, path = item.partition("=")
    if corner not in CORNERS or not path:
        sys.exit(f"check_views: bad --lib {item}, want CORNER=FILE")
    views[corner] = path

failures = []


def say(text):
    print(f"check_views {level}: {text}", flush=True)


def judge(item, problems, summary):
    if problems:
        for problem in problems[:20]:
            say(f"FAIL {item}: {problem}")
        if len(problems) > 20:
            say(f"FAIL {item}: and {len(problems) - 20} more")
        failures.append(item)
    else:
        say(f"ok {item}: {summary}")


def nm(value):
    return round(float(value) * 1000)


# LEF macro: outline, pins and obstructions, in nanometres
def read_lef(path):
    macro = {"pins": {}, "obs": {}, "origin": (0, 0), "size": None, "name": None}
    context = ["top"]
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            state = context[-1]
            key = words[0]
            if state == "top":
                if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                    continue
                if key == "UNITS" and len(words) == 1:
                    context.append("units")
                    continue
                if key == "MACRO" and len(words) == 2 and macro["name"] is None:
                    macro["name"] = words[1]
                    context.append("macro")
                    continue
                if words == ["END", "LIBRARY"]:
                    context.append("done")
                    continue
            elif state == "units":
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4:
                    continue
                if words == ["END", "UNITS"]:
                    context.pop()
                    continue
            elif state == "macro":
                if key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE") and words[-1] == ";":
                    continue
                if key == "ORIGIN" and len(words) == 4:
                    macro["origin"] = (nm(words[1]), nm(words[2]))
                    continue
                if key == "SIZE" and len(words) == 5 and words[2] == "BY":
                    macro["size"] = (nm(words[1]), nm(words[3]))
                    continue
                if key == "PIN" and len(words) == 2:
                    pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "rects": set()})
                    pin["name"] = words[1]
                    context.append("pin")
                    continue
                if key == "OBS" and len(words) == 1:
                    context.append("obs")
                    layer = None
                    continue
                if words == ["END", macro["name"]]:
                    context.pop()
                    continue
            elif state == "pin":
                if key in ("DIRECTION", "USE") and len(words) == 3:
                    pin[key.lower()] = words[1]
                    continue
                if (key == "SHAPE" or key.startswith("ANTENNA")) and words[-1] == ";":
                    continue
                if key == "PORT" and len(words) == 1:
                    context.append("port")
                    layer = None
                    continue
                if words == ["END", pin["name"]]:
                    context.pop()
                    continue
            elif state in ("port", "obs"):
                if key == "LAYER" and len(words) == 3:
                    layer = words[1]
                    continue
                if key == "RECT" and len(words) == 6 and layer:
                    x1, y1, x2, y2 = (nm(value) for value in words[1:5])
                    rect = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    if state == "port":
                        pin["rects"].add(rect)
                    else:
                        macro["obs"].setdefault(layer, []).append(rect[1:])
                    continue
                if words == ["END"]:
                    context.pop()
                    continue
            raise Unparsed(f"{path}:{number}: {line.strip()}")
    if context != ["top", "done"] or macro["size"] is None:
        raise Unparsed(f"{path}: ends inside {context[-1]} or has no SIZE")
    # Place every shape as the macro's origin moves it
    ox, oy = macro["origin"]
    for pin in macro["pins"].values():
        pin["rects"] = {(rect[0], rect[1] + ox, rect[2] + oy, rect[3] + ox, rect[4] + oy) for rect in pin["rects"]}
    macro["obs"] = {layer: [(r[0] + ox, r[1] + oy, r[2] + ox, r[3] + oy) for r in rects] for layer, rects in macro["obs"].items()}
    return macro


def routing_layers(path):
    layers = []
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and name and name not in layers:
                layers.append(name)
    if not layers:
        raise Unparsed(f"{path}: no routing layer")
    return layers


# DEF: design name, die area and pins, in nanometres
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
DEF_SKIPPED = {"VIAS", "COMPONENTS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "BLOCKAGES"}


def read_def(path):
    design = {"pins": {}, "die": None, "name": None}
    scale = None
    skipping = None
    statement = []
    in_pins = False
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if skipping:
                if words == ["END", skipping]:
                    skipping = None
                continue
            if in_pins:
                if words == ["END", "PINS"]:
                    return design, scale
                statement += words
                if statement[-1] == ";":
                    add_def_pin(design, statement, scale, path, number)
                    statement = []
                continue
            key = words[0]
            if key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "ROW", "TRACKS", "GCELLGRID") and words[-1] == ";":
                continue
            if key == "DESIGN" and len(words) == 3:
                design["name"] = words[1]
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 5:
                scale = int(words[3])
                continue
            if key == "DIEAREA" and len(words) == 10 and scale:
                x1, y1, x2, y2 = (int(words[index]) * 1000 // scale for index in (2, 3, 6, 7))
                design["die"] = (x1, y1, x2, y2)
                continue
            if key in DEF_SKIPPED and len(words) in (1, 3):
                skipping = key
                continue
            if key == "PINS" and len(words) == 3:
                in_pins = True
                continue
            raise Unparsed(f"{path}:{number}: {line.strip()}")
    raise Unparsed(f"{path}: no END PINS")


def add_def_pin(design, words, scale, path, number):
    if words[0] != "-":
        raise Unparsed(f"{path}:{number}: pin statement {' '.join(words[:6])}")
    name = words[1]
    pin = design["pins"].setdefault(name, {"direction": None, "use": "SIGNAL", "rects": set()})
    shapes = []
    options = " ".join(words[2:-1]).split("+")
    for option in options:
        fields = option.replace("(", " ").replace(")", " ").split()
        if not fields:
            continue
        key = fields[0]
        if key == "NET" or key == "SPECIAL" or key == "PORT":
            continue
        if key in ("DIRECTION", "USE") and len(fields) == 2:
            pin[key.lower()] = fields[1]
        elif key == "LAYER" and len(fields) == 6:
            shapes.append((fields[1], *(int(value) for value in fields[2:])))
        elif key in ("PLACED", "FIXED", "COVER") and len(fields) == 4 and fields[3] in ORIENTATIONS:
            x0, y0 = int(fields[1]), int(fields[2])
            turn = ORIENTATIONS[fields[3]]
            for layer, x1, y1, x2, y2 in shapes:
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                box = (min(ax, bx) + x0, min(ay, by) + y0, max(ax, bx) + x0, max(ay, by) + y0)
                pin["rects"].add((layer, *(value * 1000 // scale for value in box)))
            shapes = []
        else:
            raise Unparsed(f"{path}:{number}: pin {name} option {option.strip()}")
    if shapes:
        raise Unparsed(f"{path}:{number}: pin {name} has shapes without a placement")


# Layer names of the stream, from the layer map of the technology file
def read_layer_map(path):
    with open(path) as lyt:
        text = lyt.read()
    mapping = {}
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        mapping[name] = (int(number), int(datatype))
    if not mapping:
        raise Unparsed(f"{path}: no layer map")
    return mapping


# Liberty: groups of (type, arguments, attributes, subgroups)
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\]+|[(){}:;,]', re.S)


def read_liberty(path):
    with open(path) as lib:
        text = lib.read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            raise Unparsed(f"{path}:{line}: {text[position:position + 40]!r}")
        token = found.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token.strip('"') if token.startswith('"') else token, line))
        line += token.count("\n")
        position = found.end()
    groups, index = parse_liberty_body(tokens, 0, path)
    if index != len(tokens) or len(groups) != 1:
        raise Unparsed(f"{path}: {len(groups)} top groups")
    return groups[0]


def parse_liberty_body(tokens, index, path):
    groups = []
    while index < len(tokens) and tokens[index][0] != "}":
        name, line = tokens[index]
        following = tokens[index + 1][0] if index + 1 < len(tokens) else None
        if following == ":":
            if index + 2 >= len(tokens):
                raise Unparsed(f"{path}:{line}: {name}")
            groups.append(("attribute", name, tokens[index + 2][0]))
            index += 3
        elif following == "(":
            values = []
            index += 2
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] != ",":
                    values.append(tokens[index][0])
                index += 1
            index += 1
            if index < len(tokens) and tokens[index][0] == "{":
                body, index = parse_liberty_body(tokens, index + 1, path)
                if index >= len(tokens):
                    raise Unparsed(f"{path}:{line}: group {name} not closed")
                groups.append(("group", name, values, body))
                index += 1
            else:
                groups.append(("complex", name, values))
        else:
            raise Unparsed(f"{path}:{line}: {name} {following}")
        if index < len(tokens) and tokens[index][0] == ";":
            index += 1
    return groups, index


def attribute(body, name):
    return next((item[2] for item in body if item[0] == "attribute" and item[1] == name), None)


def complex_values(body, name):
    return next((item[2] for item in body if item[0] == "complex" and item[1] == name), None)


def subgroups(body, kind):
    return [item for item in body if item[0] == "group" and item[1] == kind]


def numbers(values):
    return [float(value) for text in values for value in text.split(",")]


# Interpolate one table at the given value of each variable
def lookup(table, templates, point):
    template = templates.get(table[2][0], []) if table[2] else []
    variables = [attribute(template, f"variable_{axis}") for axis in (1, 2)]
    indexes = [complex_values(table[3], f"index_{axis}") or complex_values(template, f"index_{axis}") for axis in (1, 2)]
    values = numbers(complex_values(table[3], "values"))
    if variables[0] is None:
        return values[0]
    if variables[1] is None:
        axes = [(numbers(indexes[0]), point[variables[0]])]
        rows = [values]
    else:
        first, second = numbers(indexes[0]), numbers(indexes[1])
        axes = [(first, point[variables[0]]), (second, point[variables[1]])]
        rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]

    def weights(index, value):
        below = max([position for position, entry in enumerate(index) if entry <= value] or [0])
        below = min(below, len(index) - 2) if len(index) > 1 else 0
        if len(index) == 1:
            return 0, 0, 0.0
        share = (value - index[below]) / (index[below + 1] - index[below])
        return below, below + 1, share

    if len(axes) == 1:
        low, high, share = weights(*axes[0])
        return rows[0][low] + share * (rows[0][high] - rows[0][low])
    row_low, row_high, row_share = weights(*axes[0])
    column_low, column_high, column_share = weights(*axes[1])

    def along(row):
        return rows[row][column_low] + column_share * (rows[row][column_high] - rows[row][column_low])

    return along(row_low) + row_share * (along(row_high) - along(row_low))


def liberty_pins(cell):
    pins = {}
    for item in cell:
        if item[0] != "group":
            continue
        if item[1] == "pin":
            pins[item[2][0]] = item[3]
        elif item[1] == "bus":
            for pin in subgroups(item[3], "pin"):
                body = list(pin[3])
                if attribute(body, "direction") is None:
                    body.append(("attribute", "direction", attribute(item[3], "direction")))
                pins[pin[2][0]] = body
    return pins


# Netlist ports of the one module, bit by bit
def read_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    statements = text.split(";")
    header = re.match(r"\s*module\s+(\S+)\s*\(", statements[0])
    if not header:
        raise Unparsed(f"{path}: no module header")
    ports = {}
    ended = False
    for statement in statements[1:]:
        words = statement.split()
        if not words:
            continue
        if ended:
            raise Unparsed(f"{path}: text after endmodule: {statement.strip()[:60]}")
        if words[0] in ("input", "output", "inout"):
            found = re.fullmatch(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,\\$\[\].]+)", statement)
            if not found:
                raise Unparsed(f"{path}: port statement {statement.strip()[:60]}")
            names = [name.strip() for name in found.group(4).split(",")]
            for name in names:
                if found.group(2) is None:
                    ports[name] = found.group(1)
                else:
                    high, low = int(found.group(2)), int(found.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = found.group(1)
        elif words[0] in ("wire", "assign"):
            continue
        elif words[0] == "endmodule":
            ended = True
        elif re.match(r"\s*\S+\s+\S+\s*\(", statement):
            continue
        else:
            raise Unparsed(f"{path}: statement {statement.strip()[:60]}")
    return header.group(1), ports


# Reference timing of sampled ports, by the flow's timer on the same database, one corner a session
REFERENCE_SCRIPT = r"""
source $::env(SETUP_SCRIPT)

# Load one corner alone, as the views do
set corner $::env(CORNER)
set timing_corners [list $corner]
set ::clock_tree_built 1
read_timing_views
read_db $::env(DATABASE)

# Read the constraints without the port drivers, as the views do
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set channel [open $::env(PORTS_FILE)]
set sampled [split [string trim [read $channel]] \n]
close $channel
set inputs {}
set outputs {}
foreach port $sampled {
  if {[get_property [get_ports $port] direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}

proc is_port {object} {
  return [expr {[llength [get_ports -quiet [get_full_name $object]]] > 0}]
}

# Find the worst path between a port and a register of one clock, or nothing
proc register_path {port side kind clock} {
  set other_end [expr {$side eq "-from" ? "endpoint" : "startpoint"}]
  set clock_side [expr {$side eq "-from" ? "-to" : "-from"}]
  set paths [find_timing_paths $side [get_ports $port] $clock_side [get_clocks $clock] -path_delay $kind \
    -group_path_count 200 -endpoint_path_count 50 -unique_paths_to_endpoint]
  foreach path $paths {
    if {![is_port [get_property $path $other_end]]} {
      return $path
    }
  }
  return {}
}

# Find the clock of a port's own delay, before the delays change
proc delay_clock {port side} {
  set key [expr {$side eq "-from" ? "startpoint_clock" : "endpoint_clock"}]
  foreach path [find_timing_paths $side [get_ports $port] -path_delay max] {
    set clock [get_property $path $key]
    if {$clock ne "" && $clock ne "NULL"} {
      return [get_property $clock name]
    }
  }
  return ""
}

set clocks [dict create]
foreach port $inputs {
  dict set clocks $port [delay_clock $port -from]
}
foreach port $outputs {
  dict set clocks $port [delay_clock $port -to]
}

# Put each sampled port at zero delay on its own clock, with no slew, load or uncertainty
set_clock_uncertainty 0 [all_clocks]
set_input_transition 0 [all_inputs]
foreach port $inputs {
  set clock [dict get $clocks $port]
  if {$clock ne ""} {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
}
foreach port $outputs {
  set clock [dict get $clocks $port]
  if {$clock ne ""} {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load 0 [get_ports $port]
  }
}

# An input bounded only by a path delay, such as an asynchronous reset, is timed without that bound
# against the clock of its worst register path, as the view times it.
foreach port $inputs {
  if {[dict get $clocks $port] ne ""} {
    continue
  }
  unset_path_exceptions -setup -from [get_ports $port]
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay [get_ports $port]
  }
  set worst ""
  foreach clock [all_clocks] {
    set path [register_path $port -from max [get_property $clock name]]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
      set worst $path
    }
  }
  if {$worst ne ""} {
    set chosen [get_property [get_property $worst endpoint_clock] name]
    foreach clock [all_clocks] {
      if {[get_property $clock name] ne $chosen} {
        unset_input_delay -clock $clock [get_ports $port]
      }
    }
    dict set clocks $port $chosen
  }
}

set out [open $::env(REFERENCE_FILE) w]
puts $out "corner $corner"

# Write one figure, or none where the port has no such path
proc figure {out port kind clock path value} {
  if {$clock eq "" || $path eq ""} {
    puts $out "$port $kind none"
  } else {
    puts $out [format "%s %s %s %.3f" $port $kind $clock $value]
  }
}

# Setup and hold keep the SDC's derates, because a check in the view is not derated where it is used
foreach port $inputs {
  set clock [dict get $clocks $port]
  set late [expr {$clock eq "" ? "" : [register_path $port -from max $clock]}]
  set early [expr {$clock eq "" ? "" : [register_path $port -from min $clock]}]
  set setup [expr {$late eq "" ? 0 : [get_property $late arrival] - [get_property $late required] + [get_property [get_clocks $clock] period]}]
  set hold [expr {$early eq "" ? 0 : [get_property $early required] - [get_property $early arrival]}]
  figure $out $port setup $clock $late $setup
  figure $out $port hold $clock $early $hold
}

# Clock to output is taken without derates, which the user of the view applies to the arc
unset_timing_derate
foreach port $outputs {
  set clock [dict get $clocks $port]
  set late [expr {$clock eq "" ? "" : [register_path $port -to max $clock]}]
  set early [expr {$clock eq "" ? "" : [register_path $port -to min $clock]}]
  figure $out $port late $clock $late [expr {$late eq "" ? 0 : [get_property $late arrival]}]
  figure $out $port early $clock $early [expr {$early eq "" ? 0 : [get_property $early arrival]}]
}
close $out
puts "reference: [llength $sampled] ports timed at $corner"
"""


def reference_timing(corner, ports):
    folder = os.path.join(args.work, corner)
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(args.work, "reference.tcl")
    with open(script, "w") as out:
        out.write(REFERENCE_SCRIPT)
    ports_file = os.path.join(folder, "ports.txt")
    with open(ports_file, "w") as out:
        out.write("\n".join(ports) + "\n")
    result = os.path.join(folder, "reference.txt")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, SETUP_SCRIPT=args.setup, CORNER=corner, DATABASE=args.database,
                       SPEF_FILE=args.spef, PORTS_FILE=ports_file, REFERENCE_FILE=result, RESULTS_DIR=folder)
    log = os.path.join(folder, "timer.log")
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(args.timer) + [script], stdout=out, stderr=subprocess.STDOUT,
                                env=environment).returncode
    if status != 0 or not os.path.exists(result):
        raise Unparsed(f"timer exit {status} at {corner}, see {log}")
    timing = {}
    with open(result) as reference:
        lines = reference.read().splitlines()
    if lines[:1] != [f"corner {corner}"]:
        raise Unparsed(f"{result}: no corner line")
    for line in lines[1:]:
        words = line.split()
        if len(words) == 3 and words[1] in KINDS and words[2] == "none":
            timing.setdefault(words[0], {})[words[1]] = None
        elif len(words) == 4 and words[1] in KINDS:
            timing.setdefault(words[0], {})[words[1]] = (words[2], float(words[3]))
        else:
            raise Unparsed(f"{result}: {line}")
    missing = [port for port in ports if port not in timing or len(timing[port]) != 2]
    if missing:
        raise Unparsed(f"{result}: no line for {' '.join(missing[:5])}")
    return timing


# The view's own figure for one kind of timing, at zero slew and no external load
def view_timing(pin, kind, clock, templates):
    arcs = [group[3] for group in subgroups(pin, "timing") if attribute(group[3], "related_pin") == clock]
    if kind in ("setup", "hold"):
        types = {"setup": ("setup_rising", "recovery_rising"), "hold": ("hold_rising", "removal_rising")}[kind]
        tables = ("rise_constraint", "fall_constraint")
        chosen = [arc for arc in arcs if attribute(arc, "timing_type") in types]
        pick = max
    else:
        # The view gives the early times in the arc that carries an sdf_cond
        tables = ("cell_rise", "cell_fall")
        chosen = [arc for arc in arcs if attribute(arc, "timing_type") == "rising_edge"
                  and (attribute(arc, "sdf_cond") is not None) == (kind == "early")]
        pick = max if kind == "late" else min
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": float(attribute(pin, "capacitance") or 0.0)}
    values = [lookup(table, templates, point) for arc in chosen for table in subgroups(arc, tables[0]) + subgroups(arc, tables[1])]
    return pick(values) if values else None


def sample_ports(ports, clock_pins):
    chosen = {}
    for name in sorted(ports):
        base = re.sub(r"\[\d+\]$", "", name)
        if name in clock_pins:
            continue
        bit = int(re.search(r"\[(\d+)\]$", name).group(1)) if name != base else -1
        if base not in chosen or bit < chosen[base][0]:
            chosen[base] = (bit, name)
    return sorted(name for _, name in chosen.values())


def check_manifest(folder):
    problems = []
    path = os.path.join(folder, "MANIFEST")
    listed = set()
    with open(path) as manifest:
        lines = manifest.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise Unparsed(f"{path}: no header line")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 4 or not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", words[3]):
            raise Unparsed(f"{path}: {line}")
        name, size, checksum, _ = words
        listed.add(name)
        file = os.path.join(folder, name)
        if not os.path.isfile(file):
            problems.append(f"{name} is listed but missing")
            continue
        if os.path.getsize(file) != int(size):
            problems.append(f"{name} has {os.path.getsize(file)} bytes, the manifest {size}")
        digest = hashlib.sha256()
        with open(file, "rb") as content:
            for block in iter(lambda: content.read(1 << 22), b""):
                digest.update(block)
        if digest.hexdigest() != checksum:
            problems.append(f"{name} checksum differs from the manifest")
    present = {os.path.relpath(os.path.join(root, name), folder) for root, _, names in os.walk(folder) for name in names}
    for name in sorted(present - listed - {"MANIFEST"}):
        problems.append(f"{name} is not in the manifest")
    return problems, len(listed)


def main():
    say(f"views in {args.views}, layout {args.def_file}")
    if args.manifest:
        say("reading MANIFEST")
        problems, count = check_manifest(args.views)
        judge("manifest", problems, f"{count} files, sizes and checksums agree")

    say(f"reading {views['lef']}")
    macro = read_lef(views["lef"])
    say(f"reading {args.def_file}")
    design, _ = read_def(args.def_file)
    layer_map = read_layer_map(args.layer_map)
    routing = routing_layers(args.tech_lef)

    # Outline
    width, height = macro["size"]
    ox, oy = macro["origin"]
    outline = (0, 0, width, height)
    problems = []
    if macro["name"] != level or design["name"] != level:
        problems.append(f"macro {macro['name']}, DEF design {design['name']}, level {level}")
    if design["die"] != outline:
        problems.append(f"LEF outline {outline} nm against DEF die area {design['die']} nm")
    judge("outline lef-def", problems, f"{width / 1000:g} x {height / 1000:g} um")

    # Pins, LEF against DEF
    problems = []
    for name in sorted(set(design["pins"]) - set(macro["pins"])):
        problems.append(f"{name} in the DEF, not in the LEF")
    for name in sorted(set(macro["pins"]) - set(design["pins"])):
        problems.append(f"{name} in the LEF, not in the DEF")
    for name in sorted(set(macro["pins"]) & set(design["pins"])):
        lef_pin, def_pin = macro["pins"][name], design["pins"][name]
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            problems.append(f"{name} is {lef_pin['direction']} {lef_pin['use']} in the LEF, "
                            f"{def_pin['direction']} {def_pin['use']} in the DEF")
        if lef_pin["rects"] != def_pin["rects"]:
            extra = sorted(lef_pin["rects"] - def_pin["rects"])[:1]
            problems.append(f"{name} shapes differ, {len(lef_pin['rects'])} in the LEF and {len(def_pin['rects'])} "
                            f"in the DEF, first LEF shape not in the DEF {extra}")
        for rect in lef_pin["rects"]:
            if not (0 <= rect[1] and rect[3] <= width and 0 <= rect[2] and rect[4] <= height):
                problems.append(f"{name} shape {rect} lies outside the outline")
                break
    supplies = {pin["use"] for pin in macro["pins"].values()}
    if not {"POWER", "GROUND"} <= supplies:
        problems.append(f"supply pins missing, the LEF has uses {sorted(supplies)}")
    judge("pins lef-def", problems, f"{len(macro['pins'])} pins with their shapes, supplies "
          f"{' '.join(sorted(name for name, pin in macro['pins'].items() if pin['use'] in ('POWER', 'GROUND')))}")

    # GDS: outline, pin shapes and labels
    say(f"reading {views['gds']}")
    layout = db.Layout()
    layout.read(views["gds"])
    top = layout.cell(level)
    problems = []
    if top is None or len(layout.top_cells()) != 1 or layout.top_cell().name != level:
        raise Unparsed(f"{views['gds']}: top cells {[cell.name for cell in layout.top_cells()]}, want {level}")
    to_nm = layout.dbu * 1000

    def shapes_on(name, recursive=False):
        if name not in layer_map:
            return None
        index = layout.find_layer(*layer_map[name])
        return index

    die_index = shapes_on("DIEAREA")
    die_boxes = [shape.bbox() for shape in top.shapes(die_index).each()] if die_index is not None else []
    gds_die = [tuple(round(value * to_nm) for value in (box.left, box.bottom, box.right, box.top)) for box in die_boxes]
    if gds_die != [outline]:
        problems.append(f"GDS die area {gds_die} nm against the LEF outline {outline} nm")
    judge("outline lef-gds", problems, "die area boxes agree")

    problems = []
    lef_shapes = {}
    for name, pin in macro["pins"].items():
        for rect in pin["rects"]:
            lef_shapes.setdefault(rect[0], set()).add(rect[1:])
    labels = {}
    counted = 0
    for layer in sorted(set(lef_shapes) | {name for name in routing}):
        pin_index = shapes_on(f"{layer}.PIN")
        label_index = shapes_on(f"{layer}.LABEL")
        gds_shapes = set()
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                    problems.append(f"{layer} pin shape is no rectangle: {shape}")
                    continue
                box = shape.bbox()
                gds_shapes.add(tuple(round(value * to_nm) for value in (box.left, box.bottom, box.right, box.top)))
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append(
                        (layer, round(shape.text_pos.x * to_nm), round(shape.text_pos.y * to_nm)))
        wanted = lef_shapes.get(layer, set())
        counted += len(wanted)
        if wanted != gds_shapes:
            problems.append(f"{layer}: {len(wanted - gds_shapes)} LEF pin shapes not in the GDS, "
                            f"{len(gds_shapes - wanted)} GDS pin shapes not in the LEF")
    for name, pin in sorted(macro["pins"].items()):
        placed = [(layer, x, y) for layer, x, y in labels.get(name, [])
                  if any(rect[0] == layer and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4] for rect in pin["rects"])]
        if not placed:
            problems.append(f"{name} has no label on its LEF shapes in the GDS")
    for name in sorted(set(labels) - set(macro["pins"])):
        problems.append(f"GDS label {name} is no LEF pin")
    judge("pins lef-gds", problems, f"{counted} pin shapes and {len(labels)} labels agree")

    # Obstructions on every routing layer that the layout uses
    problems = []
    used = []
    for layer in routing:
        if layer not in layer_map:
            continue
        index = layout.find_layer(*layer_map[layer])
        if index is not None and not top.bbox(index).empty():
            used.append(layer)
            if layer not in macro["obs"]:
                problems.append(f"{layer} carries shapes in the GDS and has no obstruction in the LEF")
    for layer, rects in macro["obs"].items():
        for rect in rects:
            if not (0 <= rect[0] and rect[2] <= width and 0 <= rect[1] and rect[3] <= height):
                problems.append(f"{layer} obstruction {rect} lies outside the outline")
    judge("obstructions", problems, f"routing layers used {' '.join(used)}, each blocked")

    # Netlist ports against LEF pins and each Liberty
    say(f"reading {views['netlist']}")
    module, ports = read_netlist(views["netlist"])
    problems = []
    if module != level:
        problems.append(f"netlist module {module}, level {level}")
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) ^ set(signal_pins)):
        problems.append(f"{name} is {'a netlist port only' if name in ports else 'a LEF pin only'}")
    for name in sorted(set(ports) & set(signal_pins)):
        if ports[name].upper() != signal_pins[name]["direction"]:
            problems.append(f"{name} is {ports[name]} in the netlist, {signal_pins[name]['direction']} in the LEF")
    judge("ports netlist-lef", problems, f"{len(ports)} ports")

    libraries = {}
    for corner in CORNERS:
        say(f"reading {views[corner]}")
        library = read_liberty(views[corner])
        cells = subgroups(library[3], "cell")
        problems = []
        if library[2] != [f"{level}_{corner}"]:
            problems.append(f"library {library[2]}, want {level}_{corner}")
        if len(cells) != 1 or cells[0][2] != [level]:
            raise Unparsed(f"{views[corner]}: cells {[cell[2] for cell in cells]}, want {level}")
        cell = cells[0][3]
        pins = liberty_pins(cell)
        for name in sorted(set(ports) ^ set(pins)):
            problems.append(f"{name} is {'a netlist port only' if name in ports else 'a Liberty pin only'}")
        for name in sorted(set(ports) & set(pins)):
            if attribute(pins[name], "direction") != ports[name]:
                problems.append(f"{name} is {ports[name]} in the netlist, {attribute(pins[name], 'direction')} in the Liberty")
        power = {group[2][0] for group in subgroups(cell, "pg_pin")}
        lef_power = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        if power != lef_power:
            problems.append(f"supply pins {sorted(power)} in the Liberty, {sorted(lef_power)} in the LEF")
        judge(f"pins liberty {corner}", problems, f"{len(pins)} pins, supplies {' '.join(sorted(power))}")
        templates = {group[2][0]: group[3] for group in subgroups(library[3], "lu_table_template")}
        libraries[corner] = (pins, templates)

    # Port timing against the flow's own timing of the same database
    clock_pins = {name for name, pin in libraries["slow"][0].items() if attribute(pin, "clock") == "true"}
    sampled = sample_ports(ports, clock_pins)
    say(f"timing {len(sampled)} ports, one bit of each port name, at {' '.join(CORNERS)}")
    untimed = set()
    for corner in CORNERS:
        pins, templates = libraries[corner]
        reference = reference_timing(corner, sampled)
        problems = []
        compared = 0
        worst = 0.0
        for port in sampled:
            for kind in ("setup", "hold") if ports[port] == "input" else ("late", "early"):
                expected = reference[port][kind]
                if expected is None:
                    found = [clock for clock in clock_pins if view_timing(pins.get(port, []), kind, clock, templates) is not None]
                    if found:
                        problems.append(f"{port} {kind} to {found[0]} in the view, no register path in the reference")
                    else:
                        untimed.add(f"{port} {kind}")
                    continue
                clock, value = expected
                modelled = view_timing(pins.get(port, []), kind, clock, templates)
                if modelled is None:
                    problems.append(f"{port} {kind} to {clock}: reference {value:.2f} ps, no arc in the view")
                    continue
                compared += 1
                difference = modelled - value
                worst = max(worst, abs(difference))
                if abs(difference) > args.tolerance:
                    problems.append(f"{port} {kind} to {clock}: view {modelled:.2f} ps, reference {value:.2f} ps, "
                                    f"off by {difference:+.2f}")
        judge(f"timing {corner}", problems,
              f"{compared} figures within {args.tolerance:g} ps of the reference, worst {worst:.2f} ps")

    if untimed:
        say(f"untimed in the reference and in every view: {', '.join(sorted(untimed))}")
    if failures:
        say(f"FAIL ({len(failures)} items: {' '.join(failures)})")
        return 1
    say("PASS")
    return 0


try:
    sys.exit(main())
except (Unparsed, OSError, ValueError, KeyError, IndexError) as error:
    say(f"FAIL unparsed or missing input: {error}")
    sys.exit(1)
