#!/usr/bin/env python3
"""Writes the SDC for the hand-off timing models and, beside it, the block's derates and driving cells for the late
and early sessions. The model SDC is the mode's constraints with the files they source inlined, less the lines that
would enter the models' arcs but are the top's to set or come in separately: set_driving_cell names slow-corner cells
and would count into every arc, the top's clocks carry the top's set_clock_uncertainty, and set_timing_derate goes to
the derate file, which the late and early sessions read after the model SDC. The port budgets stay, because the
model writer puts its own input delays in their place and the arcs come out the same."""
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


def covers(line, bound, kind):
    words = line.split()
    if "[" in line or bound not in words:
        return False
    return kind in words or ("-cell_delay" not in words and "-net_delay" not in words)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: view_sdc.py MODE_SDC TARGET")
    dropped = {}
    lines = inline(Path(sys.argv[1]), Path.cwd(), dropped)
    missing = [command for command in LEFT_OUT if command not in dropped]
    if missing:
        sys.exit(f"{sys.argv[1]}: no {', '.join(missing)} line found")

    # The design-wide derates must scale cells and nets both ways, so that the models hold the block's OCV.
    derates = dropped["set_timing_derate"]
    for bound in ("-early", "-late"):
        for kind in ("-cell_delay", "-net_delay"):
            if not any(covers(line, bound, kind) for line in derates):
                sys.exit(f"{sys.argv[1]}: no design-wide set_timing_derate {bound} {kind}")

    target = Path(sys.argv[2])
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines) + "\n")
    derate_file = target.with_name(target.stem + "_derates.sdc")
    derate_file.write_text("\n".join(derates) + "\n")
    driver_file = target.with_name(target.stem + "_drivers.sdc")
    driver_file.write_text("\n".join(dropped["set_driving_cell"]) + "\n")
    counts = ", ".join(f"{len(dropped[command])} {command}" for command in LEFT_OUT)
    print(f"{target}: left out {counts}, the derates and driving cells written beside it")


main()
