#!/usr/bin/env python3
import re
import sys

import corner_table

DOMAINS = ["core_clk", "axi_clk", "rmii_ref", "aon_clk"]


def target(specification, row):
    # The first figure of the targets table's row, such as '0.6 ns in each domain, every corner'.
    match = re.search(r"\* - " + re.escape(row) + r"\s*\n\s+- (?:[^\d\n]*?)(\d+(?:\.\d+)?) ns", specification)
    if not match:
        sys.exit(f"CLOCK FAIL: can't find the target '{row}' in the specification")
    return float(match.group(1))


def main():
    if len(sys.argv) < 3:
        sys.exit("CLOCK FAIL: usage: clock_targets.py SPECIFICATION FIGURES...")
    with open(sys.argv[1]) as document:
        specification = document.read()
    skew_limit = target(specification, "clock skew")
    insertion_limit = target(specification, "clock insertion")
    pair_limit = target(specification, "``core_clk`` against ``axi_clk`` insertion")
    corners = corner_table.names()

    misses = []
    print(f"targets: skew {skew_limit} ns, insertion {insertion_limit} ns, core_clk against axi_clk {pair_limit} ns")
    print(f"{'corner':<10} {'clock':<9} {'sinks':>6} {'min':>7} {'max':>7} {'mean':>7} {'skew':>7}")
    timed = {}
    for path in sys.argv[2:]:
        try:
            with open(path) as figures_file:
                text = figures_file.read()
        except OSError:
            misses.append(f"{path} was not written")
            continue
        corner_match = re.search(r"^corner (\S+)$", text, re.M)
        if not corner_match or corner_match.group(1) not in corners:
            misses.append(f"{path} names no corner of the table ({' '.join(corners)})")
            continue
        corner = corner_match.group(1)
        label = corner_table.label(corner)
        if corner in timed:
            misses.append(f"{label}: figures in both {timed[corner]['path']} and {path}")
            continue
        parasitics = re.search(r"^parasitics (.*)$", text, re.M)
        figures = {}
        for match in re.finditer(r"^clock (\S+) sinks (\d+) min (\S+) max (\S+) mean (\S+) skew (\S+)$", text, re.M):
            figures[match.group(1)] = [int(match.group(2))] + [float(value) for value in match.groups()[2:]]
        timed[corner] = {"path": path, "figures": figures}
        for domain in DOMAINS:
            if domain not in figures:
                misses.append(f"{label}: no figures for {domain}")
                continue
            sinks, earliest, latest, mean, skew = figures[domain]
            print(f"{label:<10} {domain:<9} {sinks:>6} {earliest:>7.3f} {latest:>7.3f} {mean:>7.3f} {skew:>7.3f}")
            if skew > skew_limit:
                misses.append(f"{label}: {domain} skew {skew:.3f} ns is over {skew_limit} ns")
            if latest > insertion_limit:
                misses.append(f"{label}: {domain} insertion {latest:.3f} ns is over {insertion_limit} ns")
        if "core_clk" in figures and "axi_clk" in figures:
            difference = abs(figures["core_clk"][2] - figures["axi_clk"][2])
            timed[corner]["pair"] = difference
            print(f"{label:<10} core_clk against axi_clk insertion, latest sinks: {difference:.3f} ns")
            if difference > pair_limit:
                misses.append(f"{label}: core_clk and axi_clk insertion differ by {difference:.3f} ns at their latest sinks, over {pair_limit} ns")
        if parasitics:
            print(f"{label:<10} parasitics {parasitics.group(1)}")
        if not parasitics or not parasitics.group(1).startswith("extracted"):
            misses.append(f"{label}: the figures do not rest on an extraction")
    for corner in corners:
        if corner not in timed:
            misses.append(f"{corner_table.label(corner)}: no figures for this corner of the table")

    # CORNERS SIDE BY SIDE
    print()
    print(f"{'ns':<32}" + "".join(f"{corner_table.label(corner):>10}" for corner in corners))
    rows = [(f"{domain} insertion, latest sink", domain, 2) for domain in DOMAINS]
    rows += [(f"{domain} skew", domain, 4) for domain in DOMAINS]
    for title, domain, index in rows:
        cells = []
        for corner in corners:
            figures = timed.get(corner, {}).get("figures", {})
            cells.append(f"{figures[domain][index]:>10.3f}" if domain in figures else f"{'-':>10}")
        print(f"{title:<32}" + "".join(cells))
    cells = [f"{timed[corner]['pair']:>10.3f}" if "pair" in timed.get(corner, {}) else f"{'-':>10}" for corner in corners]
    print(f"{'core_clk against axi_clk, latest':<32}" + "".join(cells))
    print()

    for miss in misses:
        print(f"CLOCK FAIL: {miss}")
    if misses:
        sys.exit(1)
    print("CLOCK REPORT PASS")


if __name__ == "__main__":
    main()
