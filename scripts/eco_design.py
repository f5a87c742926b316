#!/usr/bin/env python3
"""Writes the design file of the ECO: design.json with each patched file replaced by its patched copy."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("source_dir", help="folder that holds the patched copies under their own paths")
parser.add_argument("output")
parser.add_argument("patched", nargs="+", help="paths, as design.json gives them, of the files that the patches change")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

used = set()


def patched(path):
    if path in args.patched:
        used.add(path)
        copy = os.path.join(args.source_dir, path)
        if not os.path.isfile(copy):
            sys.exit(f"eco_design: no patched copy {copy}")
        return copy
    return path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
missing = sorted(set(args.patched) - used)
if missing:
    sys.exit(f"eco_design: patched files not in the design: {' '.join(missing)}")

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
