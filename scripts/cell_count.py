#!/usr/bin/env python3
"""Cell counts of a gate netlist: all cells, registers, clock gates, macros and the largest kinds."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(?:#\(.*?\)\s*)?\\?[\w$\[\].\\/]+\s*\(", re.M)


kinds = collections.Counter(match.group(1) for match in INSTANCE.finditer(open(sys.argv[1]).read()))
macros = sum(count for kind, count in kinds.items() if kind.startswith("sky130_sram"))
cells = sum(kinds.values()) - macros
registers = sum(count for kind, count in kinds.items() if re.search(r"__s?df|__s?edf", kind))
clock_gates = sum(count for kind, count in kinds.items() if "clkp" in kind)
print(f"cells {cells}")
print(f"registers {registers}")
print(f"clock_gates {clock_gates}")
print(f"macros {macros}")
for kind, count in kinds.most_common(12):
    print(f"  {kind} {count}")
