#!/usr/bin/env python3
"""Clock trees stage by stage at a hot and a cold corner.

Reads two files of scripts/clock_stages.tcl (the same layout at two corners) and writes, for each clock: the sinks'
insertion and skew at both corners; the stages from the port to the earliest and the latest sink of each corner, with
each stage's cell, load, fanout, delay at both corners and the cold-to-hot ratio; the stages below the point where the
latest and the earliest paths part, with what each adds to the skew from the hot corner to the cold one; and the
cold-to-hot ratio of all stages by load.

usage: clock_stages.py HOT.tsv COLD.tsv [--title TEXT]
"""
import argparse
import sys

LOAD_BINS = [(0.0, 0.02), (0.02, 0.05), (0.05, 0.1), (0.1, 0.2), (0.2, 10.0)]


def fail(message):
    sys.exit(f"clock_stages: {message}")


def read(path):
    corner = None
    stages = {}
    sinks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "corner":
                corner = fields[1]
            elif fields[0] == "parasitics":
                pass
            elif fields[0] == "stage" and len(fields) == 11:
                _, clock, inst, cell, pin, arr_in, arr_out, load, fanout, parent, depth = fields
                stages[(clock, inst)] = dict(cell=cell, pin=pin, arr_in=float(arr_in), arr_out=float(arr_out),
                                             load=float(load), fanout=int(fanout), parent=parent, depth=int(depth))
            elif fields[0] == "sink" and len(fields) == 6:
                _, clock, pin, parent, arrival, depth = fields
                sinks.setdefault(clock, {})[pin] = dict(parent=parent, arrival=float(arrival), depth=int(depth))
            else:
                fail(f"{path}:{number}: line not understood: {line[:80]}")
    if corner is None or not stages or not sinks:
        fail(f"{path}: no corner, stages or sinks")
    return corner, stages, sinks


def chain(stages, clock, sink_parent):
    names = []
    name = sink_parent
    while name != "-":
        if (clock, name) not in stages:
            fail(f"{clock}: stage {name} missing")
        names.append(name)
        name = stages[(clock, name)]["parent"]
    return list(reversed(names))


def delay(stages, clock, name):
    stage = stages[(clock, name)]
    parent = stage["parent"]
    start = 0.0 if parent == "-" else stages[(clock, parent)]["arr_out"]
    return stage["arr_out"] - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("hot")
    parser.add_argument("cold")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    hot_corner, hot, hot_sinks = read(args.hot)
    cold_corner, cold, cold_sinks = read(args.cold)
    if set(hot) != set(cold) or set(hot_sinks) != set(cold_sinks):
        fail("the two files are not of the same tree")
    print(f"clock stages {args.title}: hot {hot_corner}, cold {cold_corner}; delays in ns, loads in pF")
    for clock in hot_sinks:
        hs, cs = hot_sinks[clock], cold_sinks[clock]
        if set(hs) != set(cs):
            fail(f"{clock}: sinks differ between the corners")
        print()
        print(f"== {clock}: {len(hs)} sinks")
        for label, sinks in ((hot_corner, hs), (cold_corner, cs)):
            values = [s["arrival"] for s in sinks.values()]
            print(f"   {label}: earliest {min(values):.3f} latest {max(values):.3f} mean {sum(values)/len(values):.3f}"
                  f" skew {max(values)-min(values):.3f}")
        picks = {}
        for label, sinks in ((f"earliest at {hot_corner}", hs), (f"latest at {hot_corner}", hs),
                             (f"earliest at {cold_corner}", cs), (f"latest at {cold_corner}", cs)):
            pick = (min if label.startswith("earliest") else max)(sinks, key=lambda p: sinks[p]["arrival"])
            picks.setdefault(pick, []).append(label)
        for pin, labels in picks.items():
            names = chain(hot, clock, hs[pin]["parent"])
            print(f"   -- {', '.join(labels)}: {pin}  {hs[pin]['arrival']:.3f} / {cs[pin]['arrival']:.3f}"
                  f" ratio {cs[pin]['arrival']/hs[pin]['arrival']:.3f}")
            print(f"      {'stage':58s} {'cell':30s} {'load':>6s} {'fo':>4s} {'hot':>6s} {'cold':>6s} {'ratio':>6s}")
            for name in names:
                stage = hot[(clock, name)]
                dh, dc = delay(hot, clock, name), delay(cold, clock, name)
                ratio = dc / dh if dh > 1e-6 else 0.0
                print(f"      {name[:58]:58s} {stage['cell'].replace('sky130_fd_sc_hd__', '')[:30]:30s}"
                      f" {stage['load']:6.3f} {stage['fanout']:4d} {dh:6.3f} {dc:6.3f} {ratio:6.3f}")
            wire_h = hs[pin]["arrival"] - hot[(clock, names[-1])]["arr_out"]
            wire_c = cs[pin]["arrival"] - cold[(clock, names[-1])]["arr_out"]
            print(f"      {'(wire to the sink)':58s} {'':30s} {'':6s} {'':4s} {wire_h:6.3f} {wire_c:6.3f}")
        # Where the latest and the earliest paths of the cold corner part, and what each branch adds when cold.
        early = min(cs, key=lambda p: cs[p]["arrival"])
        late = max(cs, key=lambda p: cs[p]["arrival"])
        early_chain = chain(hot, clock, hs[early]["parent"])
        late_chain = chain(hot, clock, hs[late]["parent"])
        common = 0
        while common < min(len(early_chain), len(late_chain)) and early_chain[common] == late_chain[common]:
            common += 1
        print(f"   -- the cold corner's latest and earliest paths share {common} stages; below them:")
        for label, names, pin in (("latest", late_chain, late), ("earliest", early_chain, early)):
            branch_h = hs[pin]["arrival"] - (hot[(clock, names[common - 1])]["arr_out"] if common else 0.0)
            branch_c = cs[pin]["arrival"] - (cold[(clock, names[common - 1])]["arr_out"] if common else 0.0)
            detail = ", ".join(
                f"{hot[(clock, n)]['cell'].replace('sky130_fd_sc_hd__', '')}@{hot[(clock, n)]['load']:.3f}"
                f"x{delay(cold, clock, n) / max(delay(hot, clock, n), 1e-6):.2f}" for n in names[common:])
            print(f"      {label:8s} branch {branch_h:.3f} hot, {branch_c:.3f} cold, ratio {branch_c/branch_h:.3f},"
                  f" adds {branch_c-branch_h:+.3f}: {detail}")
        # Ratio of every stage by load.
        print("   -- all stages by load: count, mean hot delay, delay-weighted cold-to-hot ratio")
        for low, high in LOAD_BINS:
            names = [n for (c, n), s in hot.items() if c == clock and low <= s["load"] < high]
            if not names:
                continue
            dh = sum(delay(hot, clock, n) for n in names)
            dc = sum(delay(cold, clock, n) for n in names)
            print(f"      {low:4.2f} to {min(high, 9.99):4.2f} pF: {len(names):5d} stages, mean {dh/len(names):.3f} ns,"
                  f" ratio {dc/dh:.3f}")


if __name__ == "__main__":
    main()
