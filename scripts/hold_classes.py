#!/usr/bin/env python3
"""Sorts the hold cells that scripts/hold_cells.tcl lists into path classes, by the stage that added
them, the mode and corner where their path is tightest, and the kind of path. Prints a table in
reStructuredText."""
import argparse
import collections
import csv
import re
import sys

COLUMNS = ["cell", "master", "chain_end", "chain_length", "sink", "start", "end", "start_clock",
           "end_clock", "scene", "slack", "slow", "fast", "shift_slow", "shift_fast"]
MACRO = re.compile(r"u_macro/([AB])_(DIN|BM|ADDR|MEN|WEN|REN|BIST_\w+)\[?")
TIE = 0.002   # ns within which two modes time the same path


def window_class(row):
    """Paths between clk_core and clk_cfg, which the clock window of the constraints times, form
    classes of their own."""
    end = row["end"]
    if re.search(r"/(RESET_B|SET_B)$", end):
        return "clock window: reset catches"
    if re.search(r"/SCD$", end):
        return "clock window: scan links"
    if row["start_clock"] == "clk_cfg":
        return "clock window: register writes into the core"
    return "clock window: status into the register file"


def path_class(row):
    start, end = row["start"], row["end"]
    clocks = {row["start_clock"], row["end_clock"]}
    if clocks == {"clk_core", "clk_cfg"}:
        return window_class(row)
    macro = MACRO.search(end)
    if macro:
        kind = macro.group(2)
        if kind in ("MEN", "WEN", "REN"):
            kind = "enables"
        return f"macro {kind}"
    if re.search(r"/(RESET_B|SET_B)$", end):
        return "reset"
    if "/" not in start or "/" not in end:
        return "port"
    if re.search(r"/SCD$", end):
        return "scan shift Q to SI"
    if "tck" in clocks and len(clocks) > 1:
        return "tck crossing"
    return "register to register"


def mode_of(row):
    try:
        func = min(float(row["slow"]), float(row["fast"]))
    except ValueError:
        return "shift"
    try:
        shift = min(float(row["shift_slow"]), float(row["shift_fast"]))
    except ValueError:
        return "func"
    if abs(func - shift) <= TIE:
        return "both"
    return "func" if func < shift else "shift"


def corner_of(row):
    return "fast" if row["scene"].endswith("fast") else "slow"


def read_names(path):
    with open(path) as stream:
        return {line.split()[0] for line in stream if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="the list that scripts/hold_cells.tcl writes")
    parser.add_argument("--stage", nargs=2, action="append", default=[], metavar=("NAME", "FILE"),
                        help="a stage and the file of hold cell names in its database, in flow order")
    args = parser.parse_args()

    stages = [(name, read_names(path)) for name, path in args.stage]
    with open(args.cells, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or list(rows[0].keys()) != COLUMNS:
        sys.exit(f"FAIL hold classes: {args.cells} has no rows or other columns")

    counts = collections.Counter()
    ends = collections.defaultdict(set)
    for row in rows:
        if row["scene"] == "-":
            sys.exit(f"FAIL hold classes: {row['cell']} pads no timed path")
        stage = next((name for name, names in stages if row["cell"] in names), "routed")
        key = (path_class(row), mode_of(row), corner_of(row))
        counts[key + (stage,)] += 1
        ends[key].add(row["end"])

    stage_names = [name for name, _ in stages] + ["routed"]
    keys = sorted({key[:3] for key in counts}, key=lambda k: -sum(counts[k + (s,)] for s in stage_names))
    header = ["Path class", "Mode", "Corner", "Ends"] + stage_names + ["Cells"]
    table = []
    for key in keys:
        cells = [counts[key + (stage,)] for stage in stage_names]
        table.append(list(key) + [len(ends[key])] + cells + [sum(cells)])
    totals = [sum(column) for column in zip(*[line[3:] for line in table])]
    table.append(["Total", "", ""] + totals)
    widths = [max(len(str(line[i])) for line in table + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for line in table:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
