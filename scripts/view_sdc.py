#!/usr/bin/env python3
"""Writes one SDC for the hand-off views: the mode's constraints with the files they source inlined, less the
set_driving_cell lines, whose slow-corner cells would enter every arc of the timing models."""
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
DRIVING_CELL = re.compile(r"^\s*set_driving_cell\b")


def inline(path, root, dropped):
    lines = []
    for line in Path(path).read_text().splitlines():
        match = SOURCE.match(line)
        if match and (root / match.group(1)).is_file() and not match.group(1).startswith("/"):
            lines.extend(inline(root / match.group(1), root, dropped))
        elif DRIVING_CELL.match(line):
            dropped.append(line.strip())
        else:
            lines.append(line)
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: view_sdc.py MODE_SDC TARGET")
    dropped = []
    lines = inline(Path(sys.argv[1]), Path.cwd(), dropped)
    if not dropped:
        sys.exit(f"{sys.argv[1]}: no set_driving_cell line found")
    Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    print(f"{sys.argv[2]}: {len(dropped)} set_driving_cell lines left out")


main()
