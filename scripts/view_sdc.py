#!/usr/bin/env python3
"""Writes one SDC for the hand-off timing models: the mode's constraints with the files they source inlined, less the
lines that would enter the models' arcs but are the top's to set. set_driving_cell names slow-corner cells, and the top
applies its own set_timing_derate and set_clock_uncertainty once to every arc of the model. The port budgets stay,
because the model writer puts its own input delays in their place and the arcs come out the same."""
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
LEFT_OUT = ("set_driving_cell", "set_timing_derate", "set_clock_uncertainty")
COMMAND = re.compile(r"^\s*(" + "|".join(LEFT_OUT) + r")\b")


def inline(path, root, dropped):
    lines = []
    for line in Path(path).read_text().splitlines():
        match = SOURCE.match(line)
        command = COMMAND.match(line)
        if match and (root / match.group(1)).is_file() and not match.group(1).startswith("/"):
            lines.extend(inline(root / match.group(1), root, dropped))
        elif command:
            if line.rstrip().endswith("\\"):
                sys.exit(f"{path}: a {command.group(1)} line goes on to the next, which this script can't leave out")
            dropped.setdefault(command.group(1), []).append(line.strip())
        else:
            lines.append(line)
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: view_sdc.py MODE_SDC TARGET")
    dropped = {}
    lines = inline(Path(sys.argv[1]), Path.cwd(), dropped)
    missing = [command for command in LEFT_OUT if command not in dropped]
    if missing:
        sys.exit(f"{sys.argv[1]}: no {', '.join(missing)} line found")
    Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{len(dropped[command])} {command}" for command in LEFT_OUT)
    print(f"{sys.argv[2]}: left out {counts}")


main()
