#!/usr/bin/env python3
# python3 tests/cases/wire_in_notch.py DEF BAD_DEF
# Writes the routed DEF with one short Metal3 segment added to the first signal net, at (4,000,
# 3,000) um inside the notch; the floorplan check must fail it.
import sys

layout, output = sys.argv[1:3]
added = False
in_nets = False
with open(layout) as source, open(output, "w") as target:
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        if in_nets and not added and line.lstrip().startswith("NEW Metal3 ("):
            target.write("      NEW Metal3 ( 4000000 3000000 ) ( 4000480 * )\n")
            added = True
        target.write(line)
if not added:
    sys.exit(f"{layout} has no routed Metal3 segment in its NETS")
print(f"wrote {output} with a Metal3 segment at (4000, 3000) um")
