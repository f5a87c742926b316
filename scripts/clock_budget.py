#!/usr/bin/env python3
"""Stage-by-stage clock insertion budget at one corner, from the cells' Liberty tables and the wire's RC.

Writes the reStructuredText table that the specification's clocking section carries (generated, not edited by hand).
usage: clock_budget.py LIBERTY SETRC_TCL [--spacing UM] [--layer met4]
"""
import argparse
import math
import re
import sys

CELLS = [
    "sky130_fd_sc_hd__clkbuf_16",
    "sky130_fd_sc_hd__clkbuf_8",
    "sky130_fd_sc_hd__clkbuf_4",
    "sky130_fd_sc_hd__mux2_2",
    "sky130_fd_sc_hd__mux2_4",
    "sky130_fd_sc_hd__sdlclkp_2",
    "sky130_fd_sc_hd__sdlclkp_4",
    "sky130_fd_sc_hd__dfrtp_1",
]

# Register clock pin load and SRAM clock pin load, pF.
SRAM_CLOCK_PIN = 0.0035


def read_cells(path, names):
    """Pin capacitances and the rising delay and transition tables of each named cell."""
    text = open(path).read()
    cells = {}
    for name in names:
        start = text.find('cell ("%s")' % name)
        if start < 0:
            sys.exit("%s: no cell %s" % (path, name))
        depth = 0
        end = text.index("{", start)
        for index in range(end, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index
                    break
        body = text[start:end]
        cell = {"pins": {}, "arcs": {}}
        for pin in re.finditer(r'\n\s*pin \("(\w+)"\) \{', body):
            chunk = body[pin.end():pin.end() + 400]
            cap = re.search(r"\bcapacitance : ([0-9.]+)", chunk)
            if cap:
                cell["pins"][pin.group(1)] = float(cap.group(1))
        for timing in re.finditer(r'related_pin : "(\w+)"', body):
            block_start = body.rfind("timing ()", 0, timing.start())
            block = body[block_start:body.find("timing_type", timing.start()) + 200]
            arc = {}
            for kind in ("cell_rise", "rise_transition"):
                table = re.search(kind + r' \("\w+"\) \{\s*index_1\("([^"]+)"\);\s*index_2\("([^"]+)"\);\s*values\((.*?)\);',
                                  block, re.S)
                if table:
                    index_1 = [float(value) for value in table.group(1).split(",")]
                    index_2 = [float(value) for value in table.group(2).split(",")]
                    rows = re.findall(r'"([^"]+)"', table.group(3))
                    arc[kind] = (index_1, index_2, [[float(value) for value in row.split(",")] for row in rows])
            if len(arc) == 2:
                cell["arcs"].setdefault(timing.group(1), arc)
        cells[name] = cell
    return cells


def lookup(table, slew, load):
    index_1, index_2, values = table

    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return len(axis) - 2

    row = bracket(index_1, slew)
    column = bracket(index_2, load)
    x0, x1 = index_1[row], index_1[row + 1]
    y0, y1 = index_2[column], index_2[column + 1]
    tx = (slew - x0) / (x1 - x0)
    ty = (load - y0) / (y1 - y0)
    v00, v01 = values[row][column], values[row][column + 1]
    v10, v11 = values[row + 1][column], values[row + 1][column + 1]
    return (v00 * (1 - tx) * (1 - ty) + v01 * (1 - tx) * ty + v10 * tx * (1 - ty) + v11 * tx * ty)


def read_wire(path, layer):
    text = open(path).read()
    match = re.search(r"set_layer_rc -layer %s -capacitance ([0-9.eE+-]+) -resistance ([0-9.eE+-]+)" % layer, text)
    if not match:
        sys.exit("%s: no RC for %s" % (path, layer))
    # pF/um and kohm/um
    return float(match.group(1)), float(match.group(2))


class Stage:
    def __init__(self, name, cell, pin, wire_um, fanout_pin, fanout):
        self.name = name
        self.cell = cell
        self.pin = pin
        self.wire_um = wire_um
        self.fanout_pin = fanout_pin
        self.fanout = fanout


def walk(cells, wire, stages, start_slew):
    cap_per_um, res_per_um = wire
    slew = start_slew
    total = 0.0
    rows = []
    for stage in stages:
        cell = cells[stage.cell]
        arc = cell["arcs"][stage.pin]
        load_cell, load_pin = stage.fanout_pin
        pin_cap = cells[load_cell]["pins"][load_pin] if load_cell in cells else load_pin
        wire_cap = cap_per_um * stage.wire_um
        load = wire_cap + stage.fanout * pin_cap
        delay = lookup(arc["cell_rise"], slew, load)
        out_slew = lookup(arc["rise_transition"], slew, load)
        # Elmore delay of the wire to its far end, and the slew it adds there.
        elmore = res_per_um * stage.wire_um * (wire_cap / 2 + stage.fanout * pin_cap)
        far_slew = math.sqrt(out_slew ** 2 + (math.log(9) * elmore) ** 2)
        total += delay + elmore
        rows.append((stage.name, stage.cell.replace("sky130_fd_sc_hd__", ""), stage.wire_um, stage.fanout, load,
                     delay + elmore, far_slew, total))
        slew = far_slew
    return rows


def budget(cells, wire, distance, spacing, gated, macro):
    """Stages from the clock pin to the farthest sink at a Manhattan distance from the corner."""
    leaf_reach = 150.0
    local_reach = 400.0
    trunk_length = max(distance - local_reach - leaf_reach, 0.0)
    trunk_stages = max(1, math.ceil(trunk_length / spacing))
    hop = trunk_length / trunk_stages
    stages = [
        Stage("pin buffer", "sky130_fd_sc_hd__clkbuf_16", "A", 20, ("sky130_fd_sc_hd__mux2_2", "A0"), 1),
        Stage("clock mux", "sky130_fd_sc_hd__mux2_2", "A0", 30, ("sky130_fd_sc_hd__clkbuf_16", "A"), 2),
    ]
    for index in range(trunk_stages):
        stages.append(Stage("trunk %d (%.0f um)" % (index + 1, hop), "sky130_fd_sc_hd__clkbuf_16", "A", hop,
                            ("sky130_fd_sc_hd__clkbuf_16", "A"), 1))
    if macro and gated:
        stages.append(Stage("tap to SRAM clock gate", "sky130_fd_sc_hd__clkbuf_16", "A", local_reach,
                            ("sky130_fd_sc_hd__sdlclkp_4", "CLK"), 1))
        stages.append(Stage("SRAM clock gate", "sky130_fd_sc_hd__sdlclkp_4", "CLK", 60,
                            ("sram", SRAM_CLOCK_PIN), 2))
        return stages
    if macro:
        stages.append(Stage("tap to SRAM clock pin", "sky130_fd_sc_hd__clkbuf_16", "A", local_reach,
                            ("sky130_fd_sc_hd__clkbuf_16", "A"), 1))
        stages.append(Stage("SRAM pin buffer", "sky130_fd_sc_hd__clkbuf_16", "A", 60,
                            ("sram", SRAM_CLOCK_PIN), 1))
        return stages
    stages.append(Stage("tap, local tree", "sky130_fd_sc_hd__clkbuf_16", "A", local_reach,
                        ("sky130_fd_sc_hd__clkbuf_8", "A"), 6))
    if gated:
        stages.append(Stage("branch to clock gates", "sky130_fd_sc_hd__clkbuf_8", "A", leaf_reach,
                            ("sky130_fd_sc_hd__sdlclkp_4", "CLK"), 4))
        stages.append(Stage("clock gate, 24 registers", "sky130_fd_sc_hd__sdlclkp_4", "CLK", leaf_reach,
                            ("sky130_fd_sc_hd__dfrtp_1", "CLK"), 24))
    else:
        stages.append(Stage("leaf, 30 registers", "sky130_fd_sc_hd__clkbuf_8", "A", leaf_reach,
                            ("sky130_fd_sc_hd__dfrtp_1", "CLK"), 30))
    return stages


def print_table(title, header, rows):
    print(".. list-table:: %s" % title)
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print("   * - " + "\n     - ".join(row))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("setrc")
    parser.add_argument("--layer", default="met4")
    parser.add_argument("--spacing", type=float, default=1500.0)
    parser.add_argument("--sink", action="append", default=[],
                        help="LABEL:DISTANCE_UM[:gated|:macro|:gated_macro], the farthest sink of a domain from the corner")
    parser.add_argument("--input-slew", type=float, default=0.1)
    args = parser.parse_args()

    cells = read_cells(args.liberty, CELLS)
    wire = read_wire(args.setrc, args.layer)
    print(".. Generated by scripts/clock_budget.py from %s and %s; not edited by hand." %
          (args.liberty.split("/")[-1], args.setrc.split("/")[-1]))
    print()
    summary = []
    for index, sink in enumerate(args.sink):
        fields = sink.split(":")
        label, distance = fields[0], float(fields[1])
        kind = fields[2] if len(fields) > 2 else ""
        rows = walk(cells, wire, budget(cells, wire, distance, args.spacing, kind in ("gated", "gated_macro"),
                                        kind in ("macro", "gated_macro")),
                    args.input_slew)
        if index == 0:
            print_table("%s, %.0f um from the corner, stage by stage at ss (ns)" % (label, distance),
                        ("stage", "cell", "wire (um)", "fanout", "load (pF)", "delay", "slew", "total"),
                        [(name, cell, "%.0f" % wire_um, "%d" % fanout, "%.3f" % load, "%.3f" % delay,
                          "%.3f" % slew, "%.3f" % total)
                         for name, cell, wire_um, fanout, load, delay, slew, total in rows])
        stages = len(rows)
        summary.append((label, "%.0f" % distance, "%d" % stages, "%.2f" % rows[-1][-1]))
    print_table("Floor of each domain's farthest sink at ss (ns)", ("sink", "distance (um)", "stages", "insertion"),
                summary)


if __name__ == "__main__":
    main()
