#!/usr/bin/env python3
"""Register clock-pin power by unit and register group, with the workload's load and change rates.

Reads the per-register file of scripts/power_report.py (--registers-out) and writes one row a register group: the
unit, the group (the register's name with every index and the synthesis suffix taken off), its domain, registers,
how many sit behind a clock gate, clock-pin power, the mean load rate (share of cycles in which the register takes
a new value; 1 for one without an enable) and change rate (share of cycles in which Q changes), and, for a group
with no gate, what a gate would save net of its own cost: the clock-pin power of the cycles on which the group
changes on none, less the gate's own power. A group that loads on every cycle needs an enable from the RTL (the
condition under which its value changes), so the estimate takes its change rate as the enable's rate.

usage: register_groups.py REGISTERS.tsv [--gate-uw UW] [--top N] [--title TEXT]
"""
import argparse
import re
import sys
from collections import defaultdict

HEADER = ["register", "master", "domain", "behind_gate", "clock_pin_w", "clock_density", "d_density", "q_density",
          "load_rate"]
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDEX = re.compile(r"\[\d+\]")


def fail(message):
    sys.exit(f"register_groups: {message}")


def group_of(name):
    base = SUFFIX.sub("", name)
    parts = base.split(".")
    unit = ".".join(INDEX.sub("[*]", part) for part in parts[:-1]) or "(top)"
    return unit, INDEX.sub("[*]", parts[-1]), base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("registers")
    parser.add_argument("--gate-uw", type=float, default=2.3,
                        help="own power of one clock gate at the grade's clock, uW (default: the run's mean)")
    parser.add_argument("--top", type=int, default=40)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    with open(args.registers) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{args.registers}: header is not {' '.join(HEADER)}")
    groups = defaultdict(lambda: dict(count=0, gated=0, watts=0.0, load=[], change=[], domain=set(), words=set()))
    domain_rate = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{args.registers}:{number}: {len(fields)} fields")
        name, _, domain, behind, watts, clock_density, _, q_density, load = fields
        try:
            watts, clock_density, q_density = float(watts), float(clock_density), float(q_density)
        except ValueError:
            fail(f"{args.registers}:{number}: unparsed figures")
        domain_rate[domain] = max(domain_rate.get(domain, 0.0), clock_density)
        unit, group, base = group_of(name)
        entry = groups[(unit, group)]
        entry["count"] += 1
        entry["gated"] += behind == "1"
        entry["watts"] += watts
        entry["domain"].add(domain)
        word = re.sub(r"\[\d+\]$", "", base)
        entry["words"].add(word)
        entry["q"] = entry.get("q", []) + [q_density]
        entry.setdefault("word_q", {})[word] = max(entry.get("word_q", {}).get(word, 0.0), q_density)
        if load != "-":
            entry["load"].append(float(load))
    rows = []
    for (unit, group), entry in groups.items():
        domain = "/".join(sorted(entry["domain"]))
        rate = max(domain_rate[d] for d in entry["domain"])
        # A clock's density counts both edges of each cycle and a Q's each change, so a register that changes on
        # every cycle has half its clock's density.
        change = sum(min(1.0, 2.0 * q / rate) for q in entry["q"]) / entry["count"] if rate else 0.0
        # A word changes at least as often as its busiest bit (a counter's lowest bit changes on every count).
        word_change = (sum(min(1.0, 2.0 * q / rate) for q in entry["word_q"].values()) / len(entry["word_q"])
                       if rate else 0.0)
        load = sum(entry["load"]) / len(entry["load"]) if entry["load"] else None
        enable = load if load is not None and load < 0.95 else word_change
        saving_mw = entry["watts"] * 1e3 * (1.0 - enable) - len(entry["words"]) * args.gate_uw * 1e-3
        rows.append(dict(unit=unit, group=group, domain=domain, count=entry["count"], gated=entry["gated"],
                         words=len(entry["words"]), mw=entry["watts"] * 1e3, load=load, change=change,
                         enable=enable, saving=saving_mw if entry["gated"] < entry["count"] else None))
    total = sum(r["mw"] for r in rows)
    print(f"register clock-pin power by group {args.title}: {sum(r['count'] for r in rows)} registers,"
          f" {total:.3f} mW; gate cost {args.gate_uw:.1f} uW a word")
    print()
    print("units:")
    units = defaultdict(lambda: [0, 0, 0.0])
    for r in rows:
        units[r["unit"]][0] += r["count"]
        units[r["unit"]][1] += r["gated"]
        units[r["unit"]][2] += r["mw"]
    for unit, (count, gated, mw) in sorted(units.items(), key=lambda item: -item[1][2]):
        print(f"  {unit:50s} {count:6d} registers {gated:6d} behind a gate {mw:8.3f} mW")
    print()
    print(f"ungated groups by what a gate would save net of its cost (top {args.top}):")
    print(f"  {'unit':36s} {'group':26s} {'domain':9s} {'regs':>5s} {'words':>5s} {'mW':>7s} {'load':>6s}"
          f" {'change':>7s} {'enable':>7s} {'saves':>7s}")
    ungated = [r for r in rows if r["saving"] is not None]
    for r in sorted(ungated, key=lambda r: -r["saving"])[:args.top]:
        load = f"{r['load']:.3f}" if r["load"] is not None else "-"
        print(f"  {r['unit'][:36]:36s} {r['group'][:26]:26s} {r['domain']:9s} {r['count']:5d} {r['words']:5d}"
              f" {r['mw']:7.3f} {load:>6s} {r['change']:7.4f} {r['enable']:7.4f} {r['saving']:7.3f}")


if __name__ == "__main__":
    main()
