#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import Counter

# Names anchored at the start: the RTL has registers called spare_cell inside the ingress ports.
SPARE = re.compile(r"spare_(\d+)_(\d+)_(tie|[a-z]+\d+)$")
DECAP = re.compile(r"__decap_\d+$")


def fail(message):
    sys.exit(f"spare_table: {message}")


# LEF READING
def read_lef(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "pins": {}}
                    cells[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macro["width"] = float(words[1])
                    macro["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = {"direction": "input", "use": "signal"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1].lower()
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in macro["pins"]:
                        pin = None
                    elif words[1] in cells and cells[words[1]] is macro:
                        macro = None
    if not cells:
        fail("no cell in the LEF files")
    return cells


# DEF READING
# Components with their places, and the pins of every net; the routing of a net is skipped.
def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    entry = ""
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    entry = ""
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                entry = line
            elif entry:
                entry += line
            if not entry:
                continue
            if section == "NETS" and (words[0] in ("+", "NEW") or ";" in line):
                add_net(nets, entry)
                entry = ""
            elif section == "COMPONENTS" and ";" in line:
                add_component(components, entry)
                entry = ""
    if units is None or not components:
        fail(f"{path} lacks UNITS or COMPONENTS")
    return units, components, nets


def add_component(components, entry):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
    if not match:
        fail(f"unparsed component: {entry[:80]}")
    name = match.group(1).replace("\\", "")
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
    components[name] = {
        "master": match.group(2),
        "status": place.group(1) if place else "UNPLACED",
        "x": int(place.group(2)) if place else None,
        "y": int(place.group(3)) if place else None,
    }


def add_net(nets, entry):
    head = re.split(r"\s\+\s|;", entry, maxsplit=1)[0]
    match = re.match(r"\s*-\s+(\S+)(.*)$", head, re.S)
    if not match:
        fail(f"unparsed net: {entry[:80]}")
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    nets[match.group(1).replace("\\", "")] = pins


# GROUPS
def check_groups(components, nets, cells):
    groups = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault((int(match.group(1)), int(match.group(2))), {})[match.group(3)] = name
    if not groups:
        fail("no spare group in the DEF")

    problems = []
    contents = Counter(tuple(sorted((function, components[name]["master"]) for function, name in members.items()))
                       for members in groups.values())
    usual = contents.most_common(1)[0][0]
    on_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            on_net[(inst, pin)] = net
    for (row, column), members in sorted(groups.items()):
        prefix = f"spare_{row}_{column}"
        if tuple(sorted((function, components[name]["master"]) for function, name in members.items())) != usual:
            problems.append(f"{prefix} holds {', '.join(sorted(members))}, unlike the other groups")
        if "tie" not in members:
            problems.append(f"{prefix} has no tie cell")
        tie_nets = {f"{prefix}_low", f"{prefix}_high"}
        for net in tie_nets:
            for inst, _ in nets.get(net, []):
                if inst not in members.values():
                    problems.append(f"{net} reaches {inst}, outside its group")
        for function, name in members.items():
            component = components[name]
            cell = cells.get(component["master"])
            if cell is None:
                problems.append(f"{name}: cell {component['master']} is in no LEF")
                continue
            if component["status"] != "FIXED":
                problems.append(f"{name} is {component['status']}, not fixed")
            for pin, properties in cell["pins"].items():
                if properties["use"] in ("power", "ground"):
                    continue
                net = on_net.get((name, pin))
                if properties["direction"] == "output" and function == "tie":
                    wanted = {"LO": f"{prefix}_low", "HI": f"{prefix}_high"}.get(pin)
                    if net != wanted:
                        problems.append(f"{name}/{pin} is on {net or 'no net'}, not on {wanted}")
                elif properties["direction"] == "output":
                    if net is not None:
                        problems.append(f"{name}/{pin} drives {net}")
                elif net not in tie_nets:
                    problems.append(f"{name}/{pin} is on {net or 'no net'}, not on its group's tie")
    if problems:
        for problem in problems[:20]:
            print(f"spare_table: {problem}", file=sys.stderr)
        fail(f"{len(problems)} problems in {len(groups)} spare groups")
    return groups, usual


# REACH
# For every logic cell, the distance from its centre to the nearest group's centre.
def reach(components, cells, groups, units):
    centres = []
    for members in groups.values():
        boxes = [box(components[name], cells, units) for name in members.values()]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    farthest = 0.0
    wire = 0.0
    for name, component in components.items():
        cell = cells.get(component["master"])
        if cell is None:
            fail(f"{name}: cell {component['master']} is in no LEF")
        if SPARE.match(name) or cell["class"] != "CORE" or DECAP.search(component["master"]) or component["x"] is None:
            continue
        x1, y1, x2, y2 = box(component, cells, units)
        x = (x1 + x2) / 2
        y = (y1 + y2) / 2
        farthest = max(farthest, min(max(abs(x - gx), abs(y - gy)) for gx, gy in centres))
        wire = max(wire, min(abs(x - gx) + abs(y - gy) for gx, gy in centres))
    return farthest, wire


def box(component, cells, units):
    cell = cells[component["master"]]
    x = component["x"] / units
    y = component["y"] / units
    return x, y, x + cell["width"], y + cell["height"]


# TABLE
def simple_table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Spare-cell groups of a DEF with their positions, as a reStructuredText table.")
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--commit", help="commit the DEF was built from (default: the checkout's HEAD)")
    arguments = parser.parse_args()

    commit = arguments.commit or subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                                text=True, check=True).stdout.strip()
    cells = read_lef(arguments.lef)
    units, components, nets = read_def(arguments.def_file)
    groups, contents = check_groups(components, nets, cells)
    farthest, wire = reach(components, cells, groups, units)

    rows = []
    area = 0.0
    for (row, column), members in sorted(groups.items()):
        boxes = [box(components[name], cells, units) for name in members.values()]
        area += sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        rows.append([f"spare_{row}_{column}", str(row), str(column), f"{min(b[0] for b in boxes):.2f}",
                     f"{max(b[2] for b in boxes):.2f}", f"{min(b[1] for b in boxes):.2f}"])
    kinds = Counter(master.replace("sky130_fd_sc_hd__", "") for _, master in contents)
    print(f".. Generated by scripts/spare_table.py (make spare-table) from {arguments.def_file} of commit {commit}.")
    print()
    print(f"The layout holds {len(groups)} spare groups ({len(groups) * len(contents)} cells, {area:.1f} um2). Each group "
          f"lies in one row and holds {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}. Every input is "
          "tied to the group's conb_1 and every output is left unconnected. Instances are "
          "named spare_<row>_<column>_<function><n>, the tie spare_<row>_<column>_tie and its nets "
          "spare_<row>_<column>_low and spare_<row>_<column>_high.")
    print()
    print(f"No logic cell's centre lies more than {farthest:.0f} um in x or y, or {wire:.0f} um in x plus y, from a "
          "group's centre. Positions are in um: the west and east ends of the group and the bottom of its row.")
    print()
    print("\n".join(simple_table(["Group", "Row", "Column", "West", "East", "Bottom"], rows)))


if __name__ == "__main__":
    main()
