#!/usr/bin/env python3
"""Start DEF from a released layout"""

import argparse
import hashlib
import pathlib
import re
import sys

# Statements that a DEF reader needs before the die
HEADER_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")


def checksum(path):
    with open(path, "rb") as stream:
        return hashlib.file_digest(stream, "sha256").hexdigest()


def read_sections(path, macros):
    """Return the header statements, the die, the rows, the macros and the pins section of a DEF."""
    header = {}
    die = None
    rows = []
    components = []
    pins = []
    in_components = False
    in_pins = False
    with open(path) as stream:
        for line in stream:
            word = line.split(" ", 1)[0].strip()
            if in_components:
                fields = line.split()
                if line.startswith("END COMPONENTS"):
                    in_components = False
                elif fields[0] == "-" and fields[2] in macros:
                    components.append(line)
            elif in_pins:
                pins.append(line)
                if line.startswith("END PINS"):
                    break
            elif word in HEADER_STATEMENTS and word not in header:
                header[word] = line
            elif word == "DIEAREA":
                die = line
            elif word == "ROW":
                rows.append(line)
            elif word == "COMPONENTS":
                in_components = True
            elif word == "PINS":
                in_pins = True
                pins.append(line)
    missing = [name for name in HEADER_STATEMENTS if name not in header]
    if missing or die is None or not rows or not pins or not pins[-1].startswith("END PINS"):
        sys.exit(f"start_def: {path} lacks {', '.join(missing) or 'DIEAREA, ROW or a whole PINS section'}")
    if not components:
        sys.exit(f"start_def: {path} places none of {', '.join(macros)}")
    return [header[name] for name in HEADER_STATEMENTS], die, rows, components, pins


def count_pins(pins):
    declared = int(re.match(r"PINS (\d+)", pins[0]).group(1))
    found = sum(1 for line in pins if line.lstrip().startswith("- "))
    if declared != found:
        sys.exit(f"start_def: PINS declares {declared} pins and holds {found}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="final DEF of the released layout")
    parser.add_argument("--release", required=True, help="release of the layout")
    parser.add_argument("--commit", required=True, help="commit that the layout was built from")
    parser.add_argument("--name", required=True, help="the source's name in the header")
    parser.add_argument("--macros", required=True, nargs="+", help="masters of the macros to keep")
    parser.add_argument("--out", required=True, help="start DEF to write")
    args = parser.parse_args()

    # Read the released layout
    print(f"start_def: reading {args.source}")
    header, die, rows, components, pins = read_sections(args.source, set(args.macros))
    pin_count = count_pins(pins)
    digest = checksum(args.source)

    # Write the start
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as stream:
        stream.write(f"# Die, rows, macros and pins of release {args.release}, built from commit {args.commit}\n")
        stream.write(f"# source: {args.name} sha256 {digest}\n")
        stream.write("# written by scripts/start_def.py\n")
        stream.writelines(header)
        stream.write(die)
        stream.writelines(rows)
        stream.write(f"COMPONENTS {len(components)} ;\n")
        stream.writelines(components)
        stream.write("END COMPONENTS\n")
        stream.writelines(pins)
        stream.write("END DESIGN\n")
    print(f"start_def: wrote {out} with {len(rows)} rows, {len(components)} macros and {pin_count} pins")


if __name__ == "__main__":
    main()
