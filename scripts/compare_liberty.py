#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import glob
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model", help="the block's timing model")
parser.add_argument("port_timing", help="the block's own timing at its ports, from scripts/port_timing.tcl")
parser.add_argument("--tolerance-ps", type=float, default=20.0)
parser.add_argument("--groups", nargs="*", default=["s_axis_*", "sym_*", "cfg_*"],
                    help="port patterns of which some arc must be compared")
parser.add_argument("--listed", nargs="*", default=[],
                    help="arcs ('PORT CLOCK ARC') whose difference is printed but does not fail")
parser.add_argument("--ports", nargs="*", default=[],
                    help="port names: compare only these ports' arcs, and print each difference")
parser.add_argument("--largest-transition", action="store_true",
                    help="print the largest constrained-pin transition of the model's check tables and stop")
arguments = parser.parse_args()


# LIBERTY
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]\']+|[(){}:;,]')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        yield match.group(0)


def parse(text):
    stream = list(tokens(text))
    position = 0

    def statement(parent):
        nonlocal position
        name = stream[position]
        position += 1
        if stream[position] == ":":
            value = stream[position + 1]
            parent.attributes[name] = value.strip('"')
            position += 2
            if position < len(stream) and stream[position] == ";":
                position += 1
            return
        if stream[position] != "(":
            sys.exit(f"compare: cannot read the model near '{name} {stream[position]}'")
        position += 1
        values = []
        while stream[position] != ")":
            if stream[position] != ",":
                values.append(stream[position].strip('"'))
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            position += 1
            group = Group(name, values)
            while stream[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            parent.attributes[name] = values
            if position < len(stream) and stream[position] == ";":
                position += 1

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0]) if group.names else None
        self.variables = []
        self.indices = []
        for axis in ("1", "2"):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            index = group.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0]))
        rows = [numbers(row) for row in group.attributes["values"]]
        self.values = rows if len(self.variables) == 2 else [sum(rows, [])]
        if not self.variables:
            self.values = [[self.values[0][0]]]

    # The table's value at the point, interpolated or extrapolated linearly along each axis
    def at(self, point):
        def weights(index, value):
            if len(index) == 1:
                return [(0, 1.0)]
            upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
            fraction = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
            return [(upper - 1, 1 - fraction), (upper, fraction)]

        if not self.variables:
            return self.values[0][0]
        first = weights(self.indices[0], point[self.variables[0]])
        if len(self.variables) == 1:
            return sum(weight * self.values[0][i] for i, weight in first)
        second = weights(self.indices[1], point[self.variables[1]])
        return sum(w1 * w2 * self.values[i][j] for i, w1 in first for j, w2 in second)


# MODEL ARCS
# Checks give setup and hold times against the clock; edges and combinational arcs give the late
# time in their group without a condition and the early time in the group with sdf_cond. The checks
# carry the block's derates, while the delays are left for the chip to derate like any cell's, so
# the delays are derated here as the block's own timing is.
CHECKS = {"setup_rising": "setup_rising", "setup_falling": "setup_falling",
          "hold_rising": "hold_rising", "hold_falling": "hold_falling",
          "recovery_rising": "setup_rising", "recovery_falling": "setup_falling",
          "removal_rising": "hold_rising", "removal_falling": "hold_falling"}
DELAYS = ("rising_edge", "falling_edge", "combinational")
CLOCK_ONLY = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")

library = parse(open(arguments.model).read()).groups[0]
templates = {group.names[0]: group for group in library.find("lu_table_template")}
if arguments.largest_transition:
    indices = [numbers(template.attributes[f"index_{axis}"][0]) for template in templates.values()
               for axis in ("1", "2")
               if template.attributes.get(f"variable_{axis}") == "constrained_pin_transition"]
    if not indices:
        sys.exit(f"compare: {arguments.model} has no table over the constrained pin's transition")
    print(max(max(index) for index in indices))
    sys.exit(0)
cells = library.find("cell")
if len(cells) != 1:
    sys.exit(f"compare: {arguments.model} holds {len(cells)} cells, not one")

header = open(arguments.port_timing).readline()
context = re.search(r"output load (\S+) pF, derate early (\S+) late (\S+),", header)
if not context:
    sys.exit(f"compare: no load and derates in the first line of {arguments.port_timing}")
load, early, late = map(float, context.groups())

pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
model = {}
for pin in pins:
    port = pin.names[0]
    pin_load = load + float(pin.attributes.get("capacitance", 0.0))
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": pin_load}
    for timing in pin.find("timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        clock = timing.attributes.get("related_pin")
        if kind in CLOCK_ONLY:
            continue
        if kind in CHECKS:
            tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            arc = CHECKS[kind]
        elif kind in DELAYS:
            tables = {"rise": "cell_rise", "fall": "cell_fall"}
            arc = kind + ("_min" if "sdf_cond" in timing.attributes else "_max")
            derate = early if arc.endswith("_min") else late
        else:
            sys.exit(f"compare: pin {port} has an arc of type {kind}, which the comparison does not know")
        for transition, table_kind in tables.items():
            for table in timing.find(table_kind):
                key = (port, clock, arc, transition)
                if key in model:
                    sys.exit(f"compare: the model gives {' '.join(key)} twice")
                model[key] = Table(table, templates).at(point) * (1.0 if kind in CHECKS else derate)

# BLOCK ARCS
block = {}
for line in open(arguments.port_timing):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 5:
        sys.exit(f"compare: unparsed line in {arguments.port_timing}: {line.strip()}")
    block[tuple(fields[:4])] = float(fields[4])
if not block:
    sys.exit(f"compare: {arguments.port_timing} holds no arcs")

# COMPARISON
if arguments.ports:
    model = {key: value for key, value in model.items() if key[0] in arguments.ports}
    block = {key: value for key, value in block.items() if key[0] in arguments.ports}
    arguments.groups = [glob.escape(port) for port in arguments.ports]
failures = []
largest = None
for key in sorted(set(model) | set(block)):
    name = " ".join(key)
    if " ".join(key[:3]) in arguments.listed:
        if key in model and key in block:
            print(f"LISTED {name}: model {model[key]:.4f} ns, block {block[key]:.4f} ns, "
                  f"difference {(model[key] - block[key]) * 1000:+.1f} ps")
        else:
            failures.append(f"FAIL {name}: listed, but not found on both sides")
        continue
    if key not in model:
        failures.append(f"FAIL {name}: the block has {block[key]:.4f} ns, the model no arc")
        continue
    if key not in block:
        failures.append(f"FAIL {name}: the model has {model[key]:.4f} ns, the block no path")
        continue
    difference = (model[key] - block[key]) * 1000
    if arguments.ports:
        print(f"{name}: model {model[key]:.5f} ns, block {block[key]:.5f} ns, difference {difference:+.2f} ps")
    if largest is None or abs(difference) > abs(largest[1]):
        largest = (key, difference)
    if abs(difference) > arguments.tolerance_ps:
        failures.append(f"FAIL {name}: model {model[key]:.4f} ns, block {block[key]:.4f} ns, "
                        f"difference {difference:+.1f} ps")
for pattern in arguments.groups:
    if not any(fnmatch.fnmatch(port, pattern) for port, *rest in set(model) & set(block)):
        failures.append(f"FAIL group {pattern}: no arc of these ports is in both the model and the block")

for failure in failures:
    print(failure)
if largest is None:
    sys.exit(f"compare: no arc outside the listed ones is in both {arguments.model} and the block")
port, clock, arc, transition = largest[0]
print(f"{arguments.model}: {len(set(model) & set(block))} arcs compared, largest unlisted difference "
      f"{largest[1]:+.1f} ps at {port} {arc} ({transition}) against {clock}, tolerance "
      f"{arguments.tolerance_ps:g} ps: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
