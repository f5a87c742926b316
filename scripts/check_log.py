#!/usr/bin/env python3
"""Reads the log of the flow's checks. Every line must be one the script knows, each check must have passed, and
anything else fails the run."""
import re
import sys

CHECKS = {"setup", "macros", "supply_pins", "grid_VDD", "grid_VSS", "utilization", "macro_orientation", "pin_sides", "chains"}

KNOWN = [
    r"^generated-by: ",
    r"^read \S+ (sha256=\S+ )?generated-by: ",
    r"^wrote \S+ sha256=\S+ generated-by: ",
    r"^\[INFO [A-Z]+-\d+\] ",
    r"^CHECK \w+ (PASS|FAIL)$",
    r"^FINDING \w+: ",
    r"^scan: \d+ chains of [\d ]+ registers, \d+ scan registers$",
    r"^\s*$",
]
# Messages that are known and harmless here, with the reason.
HARMLESS = {
    # The macros' LEF has no site; they are placed by coordinates.
    r"^\[WARNING ODB-0220\] ": "macro LEF without a site",
}


def main():
    verdicts = {}
    unknown = []
    for number, line in enumerate(open(sys.argv[1], errors="replace"), 1):
        line = line.rstrip("\n")
        match = re.match(r"^CHECK (\w+) (PASS|FAIL)$", line)
        if match:
            verdicts[match.group(1)] = match.group(2)
        if any(re.search(pattern, line) for pattern in KNOWN):
            continue
        if any(re.search(pattern, line) for pattern in HARMLESS):
            continue
        unknown.append(f"{number}: {line}")

    failed = False
    for line in unknown:
        print(f"unparsed: {line}")
        failed = True
    for check in sorted(CHECKS):
        verdict = verdicts.get(check, "MISSING")
        print(f"{check}: {verdict}")
        failed |= verdict != "PASS"
    for check in sorted(set(verdicts) - CHECKS):
        print(f"unexpected check: {check}")
        failed = True
    print("checks FAIL" if failed else "checks PASS")
    sys.exit(1 if failed else 0)


main()
