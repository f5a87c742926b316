#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow and sign-off: LEF with a gate area on each input pin, Liberty with the library's default slew limit on the address and mask pins."""
import re
import sys
from pathlib import Path

GATE_AREA = "ANTENNAGATEAREA 0.06 ;"
PIN_SLEW_LIMIT = re.compile(r"^(\s*max_transition\s*:\s*)0\.04(\s*;)", re.M)
DEFAULT_SLEW_LIMIT = re.compile(r"^\s*default_max_transition\s*:\s*([0-9.]+)\s*;", re.M)


def copy_lef(source, target):
    text = source.read_text()
    pins = 0

    def add_gate_area(match):
        nonlocal pins
        pins += 1
        return match.group(0) + "\n" + match.group(1) + GATE_AREA

    # Each input pin gets the gate area on the line after its direction.
    text = re.sub(r"^(\s*)DIRECTION INPUT ;", add_gate_area, text, flags=re.M)
    if pins == 0:
        sys.exit(f"{source}: no input pin found")
    target.write_text(text)
    print(f"{target}: gate area on {pins} input pins")


def copy_liberty(source, target):
    # The pins' own 0.04 ns is the first point of the tables and no cell drives it over a macro's pin field; the
    # library's default of 0.5 ns takes its place.
    text = source.read_text()
    default = DEFAULT_SLEW_LIMIT.search(text)
    if not default:
        sys.exit(f"{source}: no default_max_transition found")
    text, limits = PIN_SLEW_LIMIT.subn(lambda match: match.group(1) + default.group(1) + match.group(2), text)
    if limits == 0:
        sys.exit(f"{source}: no 0.04 ns pin slew limit found")
    target.write_text(text)
    print(f"{target}: {limits} pin slew limits of 0.04 ns set to the library's {default.group(1)} ns")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("lef", "lib"):
        sys.exit("usage: macro_views.py lef|lib SOURCE TARGET")
    kind, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    target.parent.mkdir(parents=True, exist_ok=True)
    (copy_lef if kind == "lef" else copy_liberty)(source, target)


main()
