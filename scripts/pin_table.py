#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys

EDGES = ["west", "south", "east", "north"]
CORNER_PORTS = "core_clk axi_clk rmii_ref aon_clk scan_clk *_rst_n"


def fail(message):
    sys.exit(f"pin_table: {message}")


def transform(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


# DEF READING
def read_def(path):
    units = None
    die = None
    pins = []
    declared = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"DIEAREA is not a rectangle: {line.strip()}")
                die = numbers
            elif words[0] == "PINS":
                declared = int(words[1])
                pins = read_pins(file)
                break
    if units is None or die is None or declared is None:
        fail(f"{path} lacks UNITS, DIEAREA or PINS")
    if len(pins) != declared:
        fail(f"{path} declares {declared} pins and lists {len(pins)}")
    return units, die, pins


def read_pins(file):
    pins = []
    text = ""
    for line in file:
        if line.startswith("END PINS"):
            break
        text += line
    for entry in text.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry)
        if not name:
            fail(f"unparsed pin entry: {entry[:80]}")
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        pins.append({
            "name": name.group(1).replace("\\", ""),
            "special": "+ SPECIAL" in entry,
            "direction": direction.group(1).lower() if direction else "",
            "shapes": shapes,
            "places": place,
            "ports": max(1, len(re.findall(r"\+\s+PORT\b", entry))),
        })
    return pins


# EDGE AND POSITION
# A pin sits on the edge that its shapes touch, at the centre of their bounding box.
def locate(pin, units, die):
    if pin["ports"] != 1 or len(pin["places"]) != 1:
        fail(f"{pin['name']} has {pin['ports']} ports and {len(pin['places'])} placements")
    if not pin["shapes"]:
        fail(f"{pin['name']} has no shape")
    origin_x, origin_y, orientation = pin["places"][0]
    corners = []
    for _, *numbers in pin["shapes"]:
        x1, y1, x2, y2 = (int(value) for value in numbers)
        for x, y in ((x1, y1), (x2, y2)):
            dx, dy = transform(x, y, orientation)
            corners.append((int(origin_x) + dx, int(origin_y) + dy))
    low_x = min(x for x, _ in corners)
    high_x = max(x for x, _ in corners)
    low_y = min(y for _, y in corners)
    high_y = max(y for _, y in corners)
    touched = [edge for edge, touches in zip(EDGES, (low_x <= die[0], low_y <= die[1], high_x >= die[2], high_y >= die[3])) if touches]
    if len(touched) != 1:
        fail(f"{pin['name']} touches {len(touched)} die edges")
    edge = touched[0]
    if edge in ("west", "east"):
        position = (low_y + high_y) / 2 / units
    else:
        position = (low_x + high_x) / 2 / units
    layers = sorted({layer for layer, *_ in pin["shapes"]})
    return edge, position, layers


# PORTS AND BUSES
def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def group_pins(placed, corner_patterns):
    groups = {}
    for name, direction, edge, position, layers in placed:
        base, bit = split_name(name)
        side = "southwest corner" if any(fnmatch.fnmatchcase(name, pattern) for pattern in corner_patterns) else edge
        group = groups.setdefault((side, base), {"side": side, "name": base, "bits": {}, "direction": set(), "layers": set()})
        if bit in group["bits"]:
            fail(f"{name} is listed twice")
        group["bits"][bit] = position
        group["direction"].add(direction)
        group["layers"].update(layers)
    for group in groups.values():
        if None in group["bits"] and len(group["bits"]) > 1:
            fail(f"{group['name']} is both a port and a bus")
    return list(groups.values())


def pitch(bits):
    order = sorted(bits)
    if len(order) < 2:
        return ""
    steps = [bits[high] - bits[low] for low, high in zip(order, order[1:])]
    if max(steps) - min(steps) < 0.001 and steps[0] != 0:
        return f"{abs(steps[0]):.3f}"
    along = sorted(bits.values())
    return f"uneven, {min(high - low for low, high in zip(along, along[1:])):.3f} min"


# TABLE
def row(group):
    bits = group["bits"]
    positions = sorted(bits.values())
    name = group["name"]
    if None in bits:
        first = last = ""
        count = "1"
    else:
        name = f"{name}[{max(bits)}:{min(bits)}]"
        first = f"{bits[min(bits)]:.3f}"
        last = f"{bits[max(bits)]:.3f}"
        count = str(len(bits))
    return [group["side"], name, "/".join(sorted(group["direction"])), count, ", ".join(sorted(group["layers"])),
            f"{positions[0]:.3f}", f"{positions[-1]:.3f}", first, last, pitch(bits) if None not in bits else ""]


def simple_table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pins of a DEF by die edge, as a reStructuredText table.")
    parser.add_argument("def_file")
    parser.add_argument("--commit", help="commit the DEF was built from (default: the checkout's HEAD)")
    parser.add_argument("--corner-ports", default=CORNER_PORTS, help="ports listed as the southwest corner group")
    parser.add_argument("--corner-reach", type=float, default=200.0,
                        help="how far (um) from the southwest corner the corner group may lie")
    arguments = parser.parse_args()

    commit = arguments.commit or subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                                text=True, check=True).stdout.strip()
    units, die, pins = read_def(arguments.def_file)
    placed = []
    for pin in pins:
        if pin["special"]:
            continue
        edge, position, layers = locate(pin, units, die)
        placed.append((pin["name"], pin["direction"], edge, position, layers))
    if not placed:
        fail(f"no signal pin in {arguments.def_file}")

    # The corner group must be found, and lie on one edge next to the southwest corner.
    corner_patterns = arguments.corner_ports.split()
    corner = [(edge, position) for name, _, edge, position, _ in placed
              if any(fnmatch.fnmatchcase(name, pattern) for pattern in corner_patterns)]
    if not corner:
        fail(f"no pin matches the corner group {arguments.corner_ports}")
    corner_edges = {edge for edge, _ in corner}
    if len(corner_edges) != 1 or corner_edges & {"east", "north"}:
        fail(f"the corner group lies on {sorted(corner_edges)}")
    origin = die[1] if corner_edges == {"west"} else die[0]
    if max(position for _, position in corner) - origin / units > arguments.corner_reach:
        fail(f"the corner group reaches past {arguments.corner_reach} um from the southwest corner")

    groups = group_pins(placed, corner_patterns)
    sides = ["southwest corner"] + EDGES
    groups.sort(key=lambda group: (sides.index(group["side"]), min(group["bits"].values()), group["name"]))
    rows = []
    for side in sides:
        members = [row(group) for group in groups if group["side"] == side]
        if not members:
            members = [[side, "(none)"] + [""] * 8]
        for number, line in enumerate(members):
            if number:
                line[0] = ""
        rows.extend(members)

    header = ["Edge", "Port", "Dir", "Bits", "Layer", "From", "To", "First bit", "Last bit", "Pitch"]
    command = f"python3 scripts/pin_table.py {arguments.def_file} --commit {commit}"
    print(f".. Generated by scripts/pin_table.py from the final DEF of commit {commit}: {command}")
    print()
    print("Positions are pin centres in um, measured along y on the west and east edges and along x on the south and")
    print("north edges. Supply pins are left out.")
    print()
    print("\n".join(simple_table(header, rows)))


if __name__ == "__main__":
    main()
