#!/usr/bin/env python3
"""Bench results table from the bench logs"""

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap

FIELDS = [
    "test", "seed", "cycles", "packets", "frames", "pages", "stripes", "rebuilt_pages",
    "write_beats_per_kcycle", "read_beats_per_kcycle", "model_latency",
    "normal_timed", "normal_latency_min", "normal_latency_max",
    "rebuilt_timed", "rebuilt_latency_min", "rebuilt_latency_max", "clears",
    "errors_injected", "errors_counted", "errors",
]
LATENCY_FIELDS = {"normal_latency_min", "normal_latency_max", "rebuilt_latency_min", "rebuilt_latency_max"}
TEXT_FIELDS = {"test"}


class LogError(Exception):
    pass


def run_name(plusargs):
    """Log name of one bench run, as the Makefile writes it"""
    return re.sub(r" \+", ",", plusargs.strip()).lstrip("+")


def parse_log(path):
    if not os.path.isfile(path):
        raise LogError(f"{path}: no such log")
    summary = None
    verdict = None
    with open(path, errors="replace") as log:
        for line in log:
            if line.startswith("SUMMARY "):
                if summary is not None:
                    raise LogError(f"{path}: more than one SUMMARY line")
                summary = line.split()[1:]
            elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                verdict = line.split()[1]
    if summary is None:
        raise LogError(f"{path}: no SUMMARY line")
    if verdict is None:
        raise LogError(f"{path}: no BENCH verdict")

    figures = {}
    for item in summary:
        key, sep, value = item.partition("=")
        if not sep or key not in FIELDS or key in figures:
            raise LogError(f"{path}: unexpected item '{item}' in the SUMMARY line")
        if key in TEXT_FIELDS:
            figures[key] = value
        elif key in LATENCY_FIELDS and value == "none":
            figures[key] = None
        elif re.fullmatch(r"\d+", value):
            figures[key] = int(value)
        else:
            raise LogError(f"{path}: '{item}' is not a count")
    missing = [key for key in FIELDS if key not in figures]
    if missing:
        raise LogError(f"{path}: SUMMARY line lacks {', '.join(missing)}")
    for kind in ("normal", "rebuilt"):
        timed = figures[f"{kind}_timed"]
        bounds = (figures[f"{kind}_latency_min"], figures[f"{kind}_latency_max"])
        if (timed == 0) != (bounds == (None, None)) or (None in bounds and bounds != (None, None)):
            raise LogError(f"{path}: {kind} latency bounds disagree with {timed} timed reads")
    figures["verdict"] = verdict
    if verdict == "PASS" and figures["errors"] != 0:
        raise LogError(f"{path}: BENCH PASS with {figures['errors']} errors")
    return figures


PARTITION_COUNTS = re.compile(
    r"(?P<reads>\d+) reads \((?P<rebuilt>\d+) rebuilt, (?P<zeroed>\d+) zeroed, (?P<corrected>\d+) corrected, "
    r"(?P<uncorrectable>\d+) uncorrectable, (?P<poisoned>\d+) poisoned\), (?P<writes>\d+) writes "
    r"\((?P<write_errors>\d+) injected, (?P<maps>\d+) map entries\), (?P<updates>\d+) updates "
    r"\((?P<first>\d+) first, (?P<update_errors>\d+) injected\), (?P<flush_reads>\d+) flush reads "
    r"\((?P<zero>\d+) zero\), (?P<flush_writes>\d+) flush writes \((?P<parity_maps>\d+) parity maps, "
    r"(?P<parity_poisoned>\d+) poisoned\), accumulator (?P<acc_corrected>\d+) corrected and "
    r"(?P<acc_uncorrectable>\d+) uncorrectable, (?P<dropped>\d+) commands dropped in (?P<resets>\d+) resets$")
PARTITION_COMPARED = re.compile(r"(?P<compared>\d+) cycles compared, (?P<errors>\d+) errors$")


def parse_partition_log(path):
    """Counts of one partition-level bench run, from its closing lines"""
    if not os.path.isfile(path):
        raise LogError(f"{path}: no such log")
    figures = {}
    verdict = None
    with open(path, errors="replace") as log:
        for line in log:
            line = line.strip()
            for pattern in (PARTITION_COUNTS, PARTITION_COMPARED):
                match = pattern.search(line)
                if match:
                    if any(key in figures for key in match.groupdict()):
                        raise LogError(f"{path}: more than one line of counts")
                    figures.update({key: int(value) for key, value in match.groupdict().items()})
            if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                verdict = line.split()[1]
    if "reads" not in figures or "compared" not in figures:
        raise LogError(f"{path}: no line of counts")
    if verdict is None:
        raise LogError(f"{path}: no BENCH verdict")
    if verdict == "PASS" and figures["errors"] != 0:
        raise LogError(f"{path}: BENCH PASS with {figures['errors']} errors")
    figures["verdict"] = verdict
    return figures


def partition_cells(figures):
    if figures is None:
        return ["not run"] * 6
    return [
        figures["verdict"],
        str(figures["compared"]),
        f"{figures['reads']} ({figures['rebuilt']})",
        f"{figures['writes']} / {figures['updates']} / {figures['flush_writes']}",
        f"{figures['write_errors']} / {figures['update_errors']}",
        f"{figures['corrected']} / {figures['uncorrectable']} / {figures['acc_corrected']} / "
        f"{figures['acc_uncorrectable']}",
    ]


PARTITION_HEADERS = [
    "Result",
    "Cycles compared",
    "Reads (rebuilt)",
    "Writes / updates / flush writes",
    "Errors injected, memory / accumulator",
    "Flagged corrected / uncorrectable, read / accumulator",
]


def latency_text(figures, kind):
    low = figures[f"{kind}_latency_min"]
    high = figures[f"{kind}_latency_max"]
    if low is None:
        return "none"
    return str(low) if low == high else f"{low} to {high}"


def cells(figures):
    """Cells of one run in one simulation, or marked cells when it was not run"""
    if figures is None:
        return ["not run"] * 8
    timed = [kind for kind in ("normal", "rebuilt") if figures[f"{kind}_timed"] > 0]
    model = figures["model_latency"]
    if not timed:
        equal = "no idle reads"
    elif all(figures[f"{kind}_latency_min"] == model and figures[f"{kind}_latency_max"] == model for kind in timed):
        equal = f"yes ({model})"
    else:
        equal = f"no ({model})"
    return [
        figures["verdict"],
        f"{latency_text(figures, 'normal')} / {latency_text(figures, 'rebuilt')}",
        equal,
        f"{figures['write_beats_per_kcycle']} / {figures['read_beats_per_kcycle']}",
        f"{figures['packets']} / {figures['pages']} / {figures['stripes']}",
        f"{figures['rebuilt_pages']} / {figures['rebuilt_timed']}",
        str(figures["clears"]),
        f"{figures['errors_injected']} / {figures['errors_counted']}",
    ]


HEADERS = [
    "Result",
    "Idle read latency, normal / rebuilt (cycles)",
    "Equal to the model's",
    "Beats a kcycle, write / read",
    "Packets / pages / stripes",
    "Rebuilt reads, all / idle",
    "Counter clears",
    "Errors injected / counted",
]


def table(runs, rtl, gate, headers, run_cells):
    """One list-table of runs, with an RTL and a netlist column for each header"""
    lines = [".. list-table::", "   :header-rows: 1", ""]
    header = ["Run"]
    for name in headers:
        header += [f"{name}, RTL", f"{name}, netlist"]
    rows = [header]
    for run in runs:
        row = [f"``{run}``"]
        for rtl_cell, gate_cell in zip(run_cells(rtl[run]), run_cells(gate.get(run))):
            row += [rtl_cell, gate_cell]
        rows.append(row)
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=100, break_on_hyphens=False)


def bench_runs(design_file):
    with open(design_file) as design:
        return [run_name(args) for args in json.load(design)["bench"]["plusargs"]]


def read_logs(runs, pattern, parse=parse_log):
    return {run: parse(pattern.format(run=run)) for run in runs}


def commit_text():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "design.json", "designs"],
                             capture_output=True, text=True, check=True).stdout.split("\n")
    changed = sorted(line[3:] for line in changed if line.strip())
    if not changed:
        return f"commit {head}"
    return f"commit {head} with uncommitted changes to {', '.join(changed)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="build/bench/{run}.log",
                        help="RTL bench log of each run, {run} standing for its name (default %(default)s)")
    parser.add_argument("--gate-top", help="gate simulation log of each run of the top")
    parser.add_argument("--rtl-bank", default="build/signoff/ibw_bank/bench/run.{run}.log",
                        help="RTL log of each run of the partition-level bench (default %(default)s)")
    parser.add_argument("--gate-bank", help="gate simulation log of each run of the partition-level bench")
    parser.add_argument("--out", default="runs/bench_results.rst")
    args = parser.parse_args()

    try:
        top_runs = bench_runs("design.json")
        print(f"bench_results: ibw_top: {len(top_runs)} runs")
        top_rtl = read_logs(top_runs, args.rtl)
        top_gate = read_logs(top_runs, args.gate_top) if args.gate_top else {}
        bank_runs = bench_runs("designs/ibw_bank.json")
        print(f"bench_results: ibw_bank: {len(bank_runs)} runs")
        bank_rtl = read_logs(bank_runs, args.rtl_bank, parse_partition_log)
        bank_gate = read_logs(bank_runs, args.gate_bank, parse_partition_log) if args.gate_bank else {}
    except (LogError, OSError, KeyError, ValueError) as error:
        print(f"bench_results: FAIL: {error}", file=sys.stderr)
        return 1

    command = " ".join(["python3", "scripts/bench_results.py"] + sys.argv[1:])
    out = ["Bench results", "=============", ""]
    out += paragraph(
        "Each run of the top-level testbench checks the design against the reference model and ends with a "
        "``SUMMARY`` line of figures, and each run of the partition-level testbench ends with a line of counts. "
        "This page was generated from those lines by::")
    out += ["", f"    {command}", ""]
    out += paragraph(
        f"It read the bench logs of {commit_text()}. The RTL columns come from Verilator. The netlist columns "
        "come from the gate simulation logs given with ``--gate-top`` and ``--gate-bank``, and read \"not run\" "
        "where none were given.")
    out.append("")
    out += paragraph(
        "Idle read latency is counted from the accepting edge to the edge that launches the first beat, over "
        "the reads that found the read path idle in the runs with exact timing checks, and the model's figure "
        "is ``RD_LATENCY``. Rebuilt reads are the pages read back rebuilt, and the idle ones are those of them "
        "whose latency was timed on an idle read path. Counter clears are the acknowledged writes to a "
        "counter, each of which reads and clears it. Beat rates are the worst 1,000-cycle window over the "
        "workload run's subport counts, and the mean over the whole run elsewhere. Errors injected are the "
        "injections that landed on a stored word. Errors counted are the words that the design counted as "
        "corrected or uncorrectable, as read from its counters, which the bench compares with the model. A "
        "stored error is counted at each read of it.")
    out.append("")
    out += ["``ibw_top`` runs", "----------------", ""]
    if not args.gate_top:
        out += ["**Netlist columns: not run.** No gate simulation log was given for this level.", ""]
    out += table(top_runs, top_rtl, top_gate, HEADERS, cells)
    out.append("")
    out += ["``ibw_bank`` runs", "-----------------", ""]
    out += paragraph(
        "These are the runs of the partition-level testbench, the partition's design bench, which compares "
        "every output with its cycle model in every cycle once the first reset has acted. Each run ends with a "
        "line of counts, from which the columns come. Reads in parentheses are rebuilt reads. Flagged counts "
        "are the returns that the partition flagged, each one checked against the model.")
    out.append("")
    if not args.gate_bank:
        out += ["**Netlist columns: not run.** No gate simulation log was given for this level.", ""]
    out += table(bank_runs, bank_rtl, bank_gate, PARTITION_HEADERS, partition_cells)
    out.append("")
    with open(args.out, "w") as result:
        result.write("\n".join(out))
    print(f"bench_results: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
