#!/usr/bin/env python3
# python3 tests/cases/clock_detour.py DEF BAD_DEF
# Writes the routed DEF with a Metal4 segment pair, 500 um out and back towards the die's middle,
# added to the first leaf net of the clock trees that has Metal4 wire, so that its routed length
# grows by 1 mm; the clock detour check must list that net.
import re
import sys

REACH = 500000  # database units, 500 um

layout, output = sys.argv[1:3]
die_middle = None
in_nets = False
statement = []
chosen = None


def detour(lines):
    """The statement's lines with the segment pair before its first NEW, or None."""
    text = " ".join(lines)
    if not re.match(r"\s*- clknet_leaf_\S+ ", text) or not re.search(r"\+ USE CLOCK\b", text):
        return None
    anchor = re.search(r"NEW Metal4 \( (\d+) (\d+)", text)
    first_new = next((i for i, line in enumerate(lines) if line.lstrip().startswith("NEW ")), None)
    if anchor is None or first_new is None:
        return None
    x, y = int(anchor.group(1)), int(anchor.group(2))
    end = y + REACH if y < die_middle else y - REACH
    pair = [f"      NEW Metal4 ( {x} {y} ) ( * {end} )\n", f"      NEW Metal4 ( {x} {end} ) ( * {y} )\n"]
    return lines[:first_new] + pair + lines[first_new:], text.split()[1], x, y


with open(layout) as source, open(output, "w") as target:
    for line in source:
        if line.startswith("DIEAREA"):
            corners = [int(value) for value in re.findall(r"-?\d+", line)]
            die_middle = (corners[1] + corners[3]) / 2
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if not in_nets or chosen is not None:
            target.write(line)
            continue
        if line.lstrip().startswith("- "):
            statement = []
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        result = detour(statement) if die_middle is not None else None
        if result:
            statement, chosen, x, y = result
        target.writelines(statement)
        statement = []
if chosen is None:
    sys.exit(f"{layout} has no clock tree leaf net with Metal4 wire")
print(f"detoured {chosen} by {2 * REACH / 1000:.0f} um of Metal4 at ({x / 1000}, {y / 1000}) um")
