#!/usr/bin/env python3
"""Copies the wiring of named nets from a routed DEF into another DEF of the same design."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"def_splice: {message}")


def sections(lines):
    """Start and end line of each section, by its keyword."""
    found = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS) \d+ ;", line)
        if match:
            found[match.group(1)] = [number, None]
        match = re.match(r"^END (VIAS|NETS|SPECIALNETS)\s*$", line)
        if match and match.group(1) in found:
            found[match.group(1)][1] = number
    for name in ("VIAS", "NETS"):
        if name not in found or found[name][1] is None:
            fail(f"no whole {name} section")
    return found


def net_blocks(lines, start, end):
    """Each net's lines in the NETS section, by its name."""
    blocks = {}
    name = None
    for number in range(start + 1, end):
        line = lines[number]
        match = re.match(r"^\s*- (\S+)", line)
        if name is None:
            if not match:
                fail(f"line {number + 1} is not the start of a net: {line.strip()}")
            name = match.group(1)
            first = number
        if line.rstrip().endswith(";"):
            blocks[name] = (first, number)
            name = None
    if name is not None:
        fail(f"net {name} is not closed")
    return blocks


parser = argparse.ArgumentParser()
parser.add_argument("target", help="DEF whose nets are replaced")
parser.add_argument("routed", help="DEF that holds the new wiring")
parser.add_argument("nets", help="file with one net name a line, as the database gives it")
parser.add_argument("output")
args = parser.parse_args()

with open(args.target) as handle:
    target = handle.readlines()
with open(args.routed) as handle:
    routed = handle.readlines()
with open(args.nets) as handle:
    names = [line.strip() for line in handle if line.strip()]

target_sections = sections(target)
routed_sections = sections(routed)
target_vias = target[target_sections["VIAS"][0]:target_sections["VIAS"][1] + 1]
routed_vias = routed[routed_sections["VIAS"][0]:routed_sections["VIAS"][1] + 1]
if target_vias != routed_vias:
    fail("the two DEFs define different vias")

target_blocks = net_blocks(target, *target_sections["NETS"])
routed_blocks = net_blocks(routed, *routed_sections["NETS"])

# DEF escapes brackets in names that the database keeps plain.
replacements = {}
for name in names:
    escaped = re.sub(r"([\[\]])", r"\\\1", name) if name not in target_blocks else name
    if escaped not in target_blocks:
        fail(f"net {name} is not in {args.target}")
    if escaped not in routed_blocks:
        fail(f"net {name} is not in {args.routed}")
    first, last = routed_blocks[escaped]
    block = routed[first:last + 1]
    pins = len(re.findall(r"\( \S+ \S+ \)", "".join(block).split("+")[0]))
    if pins > 1 and not any("ROUTED" in line for line in block):
        fail(f"net {name} has {pins} pins and no wiring in {args.routed}")
    replacements[target_blocks[escaped][0]] = (target_blocks[escaped][1], block)

output = []
number = 0
while number < len(target):
    if number in replacements:
        last, block = replacements[number]
        output.extend(block)
        number = last + 1
    else:
        output.append(target[number])
        number += 1

with open(args.output, "w") as handle:
    handle.writelines(output)
print(f"def_splice: wiring of {len(replacements)} nets copied into {args.output}")
