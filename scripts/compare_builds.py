#!/usr/bin/env python3
"""Compare two builds of the layout file by file, or record one build's checksums and hold a build to them."""

import argparse
import hashlib
import pathlib
import sys
import time

import klayout.db as db

LEVEL_FILES = {
    "ibw_bank": ["eco.odb", "eco.def", "eco.v", "eco.spef", "abstract.lef",
                 "ibw_bank_slow.lib", "ibw_bank_typical.lib", "ibw_bank_fast.lib"],
    "ibw_top": ["eco.odb", "eco.def", "eco.v", "eco.spef"],
}
GDS_FILE = "final.gds"
GDS_NOTE = "records without their write times"

# GDS record types that carry a write time, and the last record
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_checksum(path):
    """sha256 of a GDS file's records with the write times of the library and its cells set to zero"""
    data = bytearray(pathlib.Path(path).read_bytes())
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: broken record at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if kind == ENDLIB:
            return hashlib.sha256(data[:position]).hexdigest()
    raise ValueError(f"{path}: no end of library")


def file_checksum(path):
    """sha256 of a final file, a GDS by its records without the write times"""
    return gds_checksum(path) if path.name.endswith(".gds") else checksum(path)


def xor_count(first, second):
    """Count the polygons of the XOR on every layer of two GDS files, hierarchically."""
    layouts = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        return {"top cell": 1}
    store = db.DeepShapeStore()
    layers = {}
    for index, layout in enumerate(layouts):
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            layers.setdefault((info.layer, info.datatype), [None, None])[index] = layer_index
    differences = {}
    for key in sorted(layers):
        regions = []
        for index, layer_index in enumerate(layers[key]):
            if layer_index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(tops[index].begin_shapes_rec(layer_index), store))
        count = (regions[0] ^ regions[1]).count()
        if count:
            differences[f"{key[0]}/{key[1]}"] = count
    return differences


def record(base, levels, out, title):
    """Write the checksums of one build's final files, each GDS by its records without the write times"""
    lines = [f"# {title}"] if title else []
    failures = 0
    for level in levels:
        for name in LEVEL_FILES[level] + [GDS_FILE]:
            path = base / level / name
            if not path.is_file():
                print(f"record: FAIL {level}/{name}: missing {path}", flush=True)
                failures += 1
                continue
            note = f"  {GDS_NOTE}" if name.endswith(".gds") else ""
            lines.append(f"{file_checksum(path)}  {level}/{name}{note}")
            print(f"record: {lines[-1][:16]} {level}/{name}", flush=True)
    if failures:
        print(f"record: FAIL, {failures} files missing, nothing written")
        return 1
    pathlib.Path(out).write_text("\n".join(lines) + "\n")
    print(f"record: PASS, {len(lines) - bool(title)} checksums of {base} written to {out}")
    return 0


def check(base, record_file):
    """Hold a build's files to a record of checksums, and refuse any other base"""
    failures = 0
    checked = 0
    if not pathlib.Path(record_file).is_file():
        print(f"check base: FAIL, no record {record_file}")
        return 1
    with open(record_file) as stream:
        entries = [line.split() for line in stream if line.strip() and not line.startswith("#")]
    for entry in entries:
        if len(entry) < 2 or len(entry[0]) != 64:
            print(f"check base: FAIL, {record_file} has a line that is not a checksum and a file: {' '.join(entry)}")
            return 1
        recorded, name = entry[:2]
        path = base / name
        if not path.is_file():
            print(f"check base: FAIL {name}: missing {path}", flush=True)
            failures += 1
        else:
            found = file_checksum(path)
            if found != recorded:
                print(f"check base: FAIL {name}: sha256 {found[:16]} is not the recorded {recorded[:16]}", flush=True)
                failures += 1
            else:
                print(f"check base: PASS {name}: {found[:16]}", flush=True)
        checked += 1
    if checked == 0:
        print(f"check base: FAIL, {record_file} holds no checksums")
        return 1
    if failures:
        print(f"check base: FAIL, {failures} of {checked} files of {base} differ from the base recorded in {record_file}, "
              "so no metal-only change may start from it")
        return 1
    print(f"check base: PASS ({checked} files of {base} equal to the record)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="layout folder of the first build")
    parser.add_argument("--other", help="layout folder of the second build")
    parser.add_argument("--levels", nargs="+", default=list(LEVEL_FILES))
    parser.add_argument("--out", help="file for the checksums")
    parser.add_argument("--title", help="first line of the checksum file, naming the builds")
    parser.add_argument("--record", help="checksum file to write of the first build alone")
    parser.add_argument("--check", help="checksum file to hold the first build to, in place of a second build")
    args = parser.parse_args()

    if args.check:
        return check(pathlib.Path(args.base), args.check)
    if args.record:
        return record(pathlib.Path(args.base), args.levels, args.record, args.title)
    if not args.other:
        parser.error("--other, --record or --check is needed")

    base = pathlib.Path(args.base)
    other = pathlib.Path(args.other)
    lines = []
    failures = 0

    # Compare the text files byte for byte
    for level in args.levels:
        for name in LEVEL_FILES[level]:
            paths = [base / level / name, other / level / name]
            missing = [str(path) for path in paths if not path.is_file()]
            if missing:
                print(f"FAIL {level}/{name}: missing {' '.join(missing)}", flush=True)
                failures += 1
                continue
            sums = [checksum(path) for path in paths]
            verdict = "equal" if sums[0] == sums[1] else "DIFFERENT"
            if sums[0] != sums[1]:
                failures += 1
            lines.append(f"{sums[0]}  {sums[1]}  {level}/{name}  {verdict}")
            print(f"{'PASS' if verdict == 'equal' else 'FAIL'} {level}/{name}: {verdict} ({sums[0][:16]})", flush=True)

    # Compare the GDS files by a layout XOR, since each carries its write time
    for level in args.levels:
        paths = [base / level / GDS_FILE, other / level / GDS_FILE]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            print(f"FAIL {level}/{GDS_FILE}: missing {' '.join(missing)}", flush=True)
            failures += 1
            continue
        start = time.time()
        differences = xor_count(*paths)
        sums = [checksum(path) for path in paths]
        verdict = "XOR empty" if not differences else "XOR " + ", ".join(f"{layer}: {count}" for layer, count in differences.items())
        if differences:
            failures += 1
        lines.append(f"{sums[0]}  {sums[1]}  {level}/{GDS_FILE}  {verdict}")
        print(f"{'PASS' if not differences else 'FAIL'} {level}/{GDS_FILE}: {verdict} ({time.time() - start:.0f} s)", flush=True)

    if args.out:
        title = [f"# {args.title}"] if args.title else []
        pathlib.Path(args.out).write_text("\n".join(title + lines) + "\n")
    print(f"compare builds: {'PASS' if failures == 0 else 'FAIL'} ({failures} differences)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
