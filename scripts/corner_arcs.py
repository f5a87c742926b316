#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import statistics
import sys

import corner_table

PREFIX = "sky130_fd_sc_hd__"
SLEW = "input_net_transition"
LOAD = "total_output_net_capacitance"
CLOCK_SLEW = "related_pin_transition"
DATA_SLEW = "constrained_pin_transition"


# Common gates: cell, output, input
GATES = [
    ("nand2_1", "Y", "A"),
    ("nor2_1", "Y", "A"),
    ("inv_1", "Y", "A"),
    ("a21oi_1", "Y", "A1"),
    ("o21ai_0", "Y", "A1"),
]
GATE_LOAD = 0.009
GATE_SLEW = 0.3

# Setup checks: cell, data pin, clock pin
SETUP = [
    ("sdfxtp_1", "D", "CLK"),
    ("sdfrtp_1", "D", "CLK"),
    ("dfxtp_1", "D", "CLK"),
    ("sdlclkp_4", "GATE", "CLK"),
]
CONSTRAINT_SLEW = 0.3

# Clock cells: cell, output, input, load in pF
CLOCK_CELLS = [
    ("clkbuf_16", "X", "A", 0.04),
    ("clkbuf_16", "X", "A", 0.25),
    ("clkbuf_8", "X", "A", 0.25),
    ("mux2_2", "X", "A0", 0.25),
    ("sdlclkp_4", "GCLK", "CLK", 0.25),
]
CLOCK_SLEW_POINT = 0.2

# Short paths into the receive registers
SHORT_LOAD = 0.005
SHORT_SLEW = 0.1

# Chains of the common gates, each about as long as the worst setup path: stages, load a stage in pF
CHAINS = ((12, 0.030), (22, 0.015))

EDGES = {"rise": "rising", "fall": "falling"}

TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\\n|/\*.*?\*/)+)
  | (?P<open>(?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;"]*?)\s*;)
  | (?P<complex>(?P<call>\w+)\s*\((?P<arguments>(?:"[^"]*"|[^)"])*)\)\s*;)
""", re.S | re.X)


class CornerError(Exception):
    pass


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind, name):
        for group in self.groups:
            if group.kind == kind and group.name == name:
                return group
        return None


# LIBERTY PARSER
def parse_liberty(path):
    if not os.path.isfile(path):
        raise CornerError(f"no library {path}")
    with open(path) as source:
        text = source.read()
    stack = []
    root = None
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CornerError(f"{path}:{line}: cannot parse '{text[position:position + 60].splitlines()[0]}'")
        position = match.end()
        if match.group("open"):
            group = Group(match.group("group"), match.group("name").strip().strip('"'))
            if stack:
                stack[-1].groups.append(group)
            elif root is None:
                root = group
            else:
                raise CornerError(f"{path}: a second group after the library")
            stack.append(group)
        elif match.group("close"):
            if not stack:
                raise CornerError(f"{path}:{text.count(chr(10), 0, position) + 1}: unbalanced brace")
            stack.pop()
        elif match.group("simple") or match.group("complex"):
            if not stack:
                raise CornerError(f"{path}: attribute outside the library group")
            if match.group("simple"):
                stack[-1].attributes[match.group("key")] = match.group("value").strip('"')
            else:
                stack[-1].attributes[match.group("call")] = match.group("arguments")
    if stack or root is None or root.kind != "library":
        raise CornerError(f"{path}: no complete library group")
    return root


def numbers(argument):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", argument.replace('"', " "))]


# TABLES
class Table:
    def __init__(self, library, group, where):
        self.where = where
        template = library.templates.get(group.name)
        if template is None:
            raise CornerError(f"{where}: no template {group.name}")
        self.variables = [template.attributes[key] for key in ("variable_1", "variable_2")
                          if key in template.attributes]
        self.axes = []
        for index in range(1, len(self.variables) + 1):
            axis = numbers(group.attributes.get(f"index_{index}", ""))
            if len(axis) < 2 or axis != sorted(axis):
                raise CornerError(f"{where}: no usable index_{index}")
            self.axes.append(axis)
        if len(self.axes) != 2:
            raise CornerError(f"{where}: not a two-dimensional table")
        flat = numbers(group.attributes.get("values", ""))
        rows, columns = len(self.axes[0]), len(self.axes[1])
        if len(flat) != rows * columns:
            raise CornerError(f"{where}: {len(flat)} values for a {rows} x {columns} table")
        self.values = [flat[row * columns:(row + 1) * columns] for row in range(rows)]

    def position(self, axis, value, variable):
        # A point off the table is an error rather than an extrapolation, so every figure rests on the library's own
        # points.
        if value < axis[0] - 1e-9 or value > axis[-1] + 1e-9:
            raise CornerError(f"{self.where}: {variable} {value:g} is off the table ({axis[0]:g} to {axis[-1]:g})")
        for index in range(len(axis) - 2):
            if value <= axis[index + 1]:
                break
        else:
            index = len(axis) - 2
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    def lookup(self, point):
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise CornerError(f"{self.where}: no value for {missing[0]}")
        row, down = self.position(self.axes[0], point[self.variables[0]], self.variables[0])
        column, across = self.position(self.axes[1], point[self.variables[1]], self.variables[1])
        values = self.values
        return (values[row][column] * (1 - down) * (1 - across) + values[row][column + 1] * (1 - down) * across
                + values[row + 1][column] * down * (1 - across) + values[row + 1][column + 1] * down * across)

    def centre(self):
        return {variable: axis[len(axis) // 2] for variable, axis in zip(self.variables, self.axes)}


# LIBRARIES
class Library:
    def __init__(self, path):
        self.path = path
        self.root = parse_liberty(path)
        self.corner = self.root.name[len(PREFIX):] if self.root.name.startswith(PREFIX) else self.root.name
        self.templates = {group.name: group for group in self.root.children("lu_table_template")}
        self.cells = {group.name[len(PREFIX):]: group for group in self.root.children("cell")}

    def cell(self, name):
        if name not in self.cells:
            raise CornerError(f"{self.path}: no cell {name}")
        return self.cells[name]

    def table(self, cell, output, related, kind, timing_type=None):
        where = f"{self.corner} {cell} {related} to {output} {kind}"
        pin = self.cell(cell).child("pin", output)
        if pin is None:
            raise CornerError(f"{self.path}: no pin {output} on {cell}")
        for timing in pin.children("timing"):
            if timing.attributes.get("related_pin") != related or timing.attributes.get("when"):
                continue
            if timing_type and timing.attributes.get("timing_type") != timing_type:
                continue
            if timing.children(kind):
                return Table(self, timing.children(kind)[0], where)
        raise CornerError(f"{self.path}: no {kind} table for {cell} {related} to {output}")

    def sense(self, cell, output, related):
        pin = self.cell(cell).child("pin", output)
        for timing in pin.children("timing") if pin else []:
            if timing.attributes.get("related_pin") == related and not timing.attributes.get("when"):
                return timing.attributes.get("timing_sense", "")
        raise CornerError(f"{self.path}: no arc {cell} {related} to {output}")

    def arcs(self, kind):
        # An input that is not unate has a timing group for each sense. The first one listed stands for the arc.
        found = {}
        for cell_name, cell in self.cells.items():
            for pin in cell.children("pin"):
                for timing in pin.children("timing"):
                    tables = timing.children(kind)
                    if not tables:
                        continue
                    key = (cell_name, pin.name, timing.attributes.get("related_pin", ""),
                           timing.attributes.get("timing_type", "combinational"))
                    if key not in found:
                        found[key] = Table(self, tables[0], f"{self.corner} {' '.join(key)} {kind}")
        return found


def load(paths):
    if not paths:
        paths = [liberty for _, _, liberty in corner_table.corners()]
    libraries = {}
    for path in paths:
        library = Library(path)
        libraries[library.corner] = library
    return libraries


def temperature(corner):
    match = re.search(r"_(n?)(\d+)C_", corner)
    if not match:
        raise CornerError(f"no temperature in the corner name {corner}")
    return -int(match.group(2)) if match.group(1) else int(match.group(2))


def hot_and_cold(libraries, process):
    """The hottest and the coldest library of one process, as the corner table or the file names give them."""
    try:
        names = corner_table.names("slow" if process == "ss" else "fast")
    except SystemExit:
        names = [corner for corner in libraries if corner.startswith(process + "_")]
    names = [corner for corner in names if corner in libraries] if names else []
    if len(names) < 2:
        raise CornerError(f"need two {process} corners at different temperatures, have {', '.join(names) or 'none'}")
    names.sort(key=temperature)
    if temperature(names[0]) == temperature(names[-1]):
        raise CornerError(f"the {process} corners {', '.join(names)} share one temperature")
    return libraries[names[-1]], libraries[names[0]]


# FIGURES
def row(label, hot, cold):
    return (label, f"{hot:.3f} to {cold:.3f}", f"{100 * (cold / hot - 1):+.1f}%")


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[round(fraction * (len(ordered) - 1))]


def compare_arcs(first, second, kind):
    """Delay of every arc of the first corner against the second, at the centre of the second corner's table."""
    first_arcs = first.arcs(kind)
    second_arcs = second.arcs(kind)
    if set(first_arcs) != set(second_arcs):
        only = sorted(set(first_arcs) ^ set(second_arcs))[0]
        raise CornerError(f"{first.corner} and {second.corner} differ in their {kind} arcs ({' '.join(only)})")
    if not first_arcs:
        raise CornerError(f"no {kind} arcs in {first.path}")
    ratios = []
    for key, table in second_arcs.items():
        point = table.centre()
        ratios.append(first_arcs[key].lookup(point) / table.lookup(point))
    return ratios


def delay(library, cell, output, related, edge, slew, load):
    point = {SLEW: slew, LOAD: load}
    return (library.table(cell, output, related, f"cell_{edge}").lookup(point),
            library.table(cell, output, related, f"{edge}_transition").lookup(point))


def setup(library, cell, data, clock):
    point = {CLOCK_SLEW: CONSTRAINT_SLEW, DATA_SLEW: CONSTRAINT_SLEW}
    return max(library.table(cell, data, clock, kind, "setup_rising").lookup(point)
               for kind in ("rise_constraint", "fall_constraint"))


def hold(library, cell, data, clock):
    point = {CLOCK_SLEW: CONSTRAINT_SLEW, DATA_SLEW: SHORT_SLEW}
    return max(library.table(cell, data, clock, kind, "hold_rising").lookup(point)
               for kind in ("rise_constraint", "fall_constraint"))


def chain(library, length, load):
    """The later of both launch edges through the common gates in turn."""
    totals = []
    for launch in ("rise", "fall"):
        edge = launch
        slew = GATE_SLEW
        total = 0.0
        for cell, output, related in itertools.islice(itertools.cycle(GATES), length):
            sense = library.sense(cell, output, related)
            if sense == "negative_unate":
                edge = "fall" if edge == "rise" else "rise"
            elif sense != "positive_unate":
                raise CornerError(f"{cell} {related} to {output} is not unate")
            stage, slew = delay(library, cell, output, related, edge, slew, load)
            total += stage
        totals.append(total)
    return max(totals)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for fields in [header] + rows:
        lines.append("   * - " + "\n     - ".join(fields))
    return lines + [""]


def report(libraries):
    slow_hot, slow_cold = hot_and_cold(libraries, "ss")
    fast_hot, fast_cold = hot_and_cold(libraries, "ff")
    names = [os.path.basename(library.path) for library in (slow_hot, slow_cold, fast_cold, fast_hot)]
    lines = [f".. Generated by scripts/corner_arcs.py from {names[0]}, {names[1]},",
             f"   {names[2]} and {names[3]}; not edited by hand.", ""]

    # Every arc
    rows = []
    for first, second, edge in ((slow_cold, slow_hot, "rise"), (slow_cold, slow_hot, "fall"),
                                (fast_hot, fast_cold, "rise")):
        ratios = compare_arcs(first, second, f"cell_{edge}")
        faster = sum(1 for ratio in ratios if ratio < 1)
        rows.append((f"{corner_table.label(first.corner)} against {corner_table.label(second.corner)}, {EDGES[edge]}",
                     f"{100 * (statistics.median(ratios) - 1):+.1f}%",
                     f"{100 * (percentile(ratios, 0.9) - 1):+.1f}%",
                     f"{faster:,} of {len(ratios):,}"))
    lines += list_table("Cell delay of every arc, first corner against second, at the centre of the second's table",
                        ("corners and output edge", "median change", "90th percentile", "faster at the first corner"),
                        rows)

    # Single cells
    rows = []
    for cell, output, related in GATES:
        hot = delay(slow_hot, cell, output, related, "rise", GATE_SLEW, GATE_LOAD)[0]
        cold = delay(slow_cold, cell, output, related, "rise", GATE_SLEW, GATE_LOAD)[0]
        rows.append(row(f"``{cell}`` {related} rising, {GATE_LOAD * 1000:g} fF, {GATE_SLEW:g} ns", hot, cold))
    for cell, data, clock in SETUP:
        hot = setup(slow_hot, cell, data, clock)
        cold = setup(slow_cold, cell, data, clock)
        rows.append(row(f"``{cell}`` setup of {data}, {CONSTRAINT_SLEW:g} ns", hot, cold))
    for cell, output, related, load in CLOCK_CELLS:
        hot = delay(slow_hot, cell, output, related, "rise", CLOCK_SLEW_POINT, load)[0]
        cold = delay(slow_cold, cell, output, related, "rise", CLOCK_SLEW_POINT, load)[0]
        rows.append(row(f"``{cell}`` {related} rising, {load:g} pF, {CLOCK_SLEW_POINT:g} ns", hot, cold))
    hot = delay(slow_hot, "dlygate4sd1_1", "X", "A", "rise", SHORT_SLEW, SHORT_LOAD)[0]
    cold = delay(slow_cold, "dlygate4sd1_1", "X", "A", "rise", SHORT_SLEW, SHORT_LOAD)[0]
    rows.append(row(f"``dlygate4sd1_1`` rising, {SHORT_LOAD * 1000:g} fF, {SHORT_SLEW:g} ns", hot, cold))
    hot = hold(slow_hot, "sdfxtp_1", "D", "CLK")
    cold = hold(slow_cold, "sdfxtp_1", "D", "CLK")
    rows.append((f"``sdfxtp_1`` hold of D, clock {CONSTRAINT_SLEW:g} ns, data {SHORT_SLEW:g} ns",
                 f"{hot:.3f} to {cold:.3f}", f"{cold - hot:+.3f} ns"))
    for length, load in CHAINS:
        hot = chain(slow_hot, length, load)
        cold = chain(slow_cold, length, load)
        rows.append(row(f"{length} common gates in turn, {load * 1000:g} fF each, slews carried", hot, cold))
    hot = delay(fast_hot, "nand2_1", "Y", "A", "rise", SHORT_SLEW, SHORT_LOAD)[0]
    cold = delay(fast_cold, "nand2_1", "Y", "A", "rise", SHORT_SLEW, SHORT_LOAD)[0]
    rows.append(row(f"``nand2_1`` A rising at ff, {SHORT_LOAD * 1000:g} fF, {SHORT_SLEW:g} ns", hot, cold))
    lines += list_table("Cells at equal input slew and load, ss unless the row names ff (ns)",
                        ("cell and point", "100 C to -40 C", "change at -40 C"), rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare the cell libraries of the temperature range's corners.")
    parser.add_argument("liberty", nargs="*",
                        help="Liberty files of the four ss and ff corners (default: the corners of CORNER_TABLE)")
    args = parser.parse_args()
    try:
        lines = report(load(args.liberty))
    except CornerError as error:
        sys.exit(f"corner_arcs: {error}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
