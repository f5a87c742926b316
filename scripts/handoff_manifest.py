#!/usr/bin/env python3
import argparse
import datetime
import fnmatch
import hashlib
import subprocess
import sys
from pathlib import Path

# Each file of the set: its name, what it is, its corner or mode, and the stage that made it. Every file in the
# folder must match exactly one line, and every line that is not optional must match a file.
CONTENTS = [
    ("{design}.gds", "layout of the routed block, SRAM macros merged", "-",
     "eco stage (flow/eco.tcl, logs/eco.log), streamed by scripts/merge_gds.py", False),
    ("{design}.v", "scan-inserted gate-level netlist, chains stitched, without fill, decap and tap cells", "-",
     "views, typical session (flow/views.tcl, logs/views_typical.log)", False),
    ("{design}_scan_chains.txt", "scan chains: ports, order, lockup latches and inversions, traced in the netlist",
     "shift", "scripts/scan_chains.py on {design}.v", False),
    ("{design}_func.sdc", "constraints, resolved as the top reads them", "functional",
     "views, typical session (flow/views.tcl, logs/views_typical.log)", False),
    ("{design}_shift.sdc", "constraints, resolved as the top reads them", "scan shift",
     "views, typical session (flow/views.tcl, logs/views_typical.log)", False),
    ("{design}.lef", "abstract: outline, pins and obstructions", "-",
     "views, typical session (flow/views.tcl, logs/views_typical.log)", False),
    ("{design}_slow_late.lib", "late timing model of the functional mode with the block's derates, for setup "
     "(paths through the SRAMs are estimates)", "ss 1.60 V 100 C",
     "views, slow late session (flow/views.tcl, logs/views_slow_late.log)", False),
    ("{design}_slow_early.lib", "early timing model of the functional mode with the block's derates, for hold "
     "(paths through the SRAMs are estimates)", "ss 1.60 V 100 C",
     "views, slow early session (flow/views.tcl, logs/views_slow_early.log)", False),
    ("{design}_typical_late.lib", "late timing model of the functional mode with the block's derates, for setup "
     "(paths through the SRAMs are estimates)", "tt 1.80 V 25 C",
     "views, typical late session (flow/views.tcl, logs/views_typical_late.log)", False),
    ("{design}_typical_early.lib", "early timing model of the functional mode with the block's derates, for hold "
     "(paths through the SRAMs are estimates)", "tt 1.80 V 25 C",
     "views, typical early session (flow/views.tcl, logs/views_typical_early.log)", False),
    ("{design}_fast_late.lib", "late timing model of the functional mode with the block's derates, for setup "
     "(paths through the SRAMs are estimates)", "ff 1.95 V -40 C",
     "views, fast late session (flow/views.tcl, logs/views_fast_late.log)", False),
    ("{design}_fast_early.lib", "early timing model of the functional mode with the block's derates, for hold "
     "(paths through the SRAMs are estimates)", "ff 1.95 V -40 C",
     "views, fast early session (flow/views.tcl, logs/views_fast_early.log)", False),
    ("{design}_slow.spef", "parasitics of the routed block, maximum RC", "ss",
     "views, slow session (flow/views.tcl, logs/views_slow.log)", False),
    ("{design}_typical.spef", "parasitics of the routed block, nominal RC", "tt",
     "views, typical session (flow/views.tcl, logs/views_typical.log)", False),
    ("{design}_fast.spef", "parasitics of the routed block, minimum RC", "ff",
     "views, fast session (flow/views.tcl, logs/views_fast.log)", False),
    ("{design}_hold_buffers*.txt", "hold-buffer breakdown by class, as a share of standard-cell area", "see file",
     "make hold-report on the final stage", False),
    ("{design}_hold_buffers*.csv", "hold buffers by class, as a table", "see file", "make hold-report on the final stage",
     True),
    ("{design}_pins.rst", "pins by edge with layer and position, as a reStructuredText table", "-",
     "make pin-table on the final stage (scripts/pin_table.py)", False),
    ("{design}_port_margins.rst", "worst setup and hold slack of each port group with its budget", "ss, tt, ff",
     "make port-report on the final stage (scripts/port_report.tcl)", False),
    ("integration_check.txt", "summary of the integration check of the abstract and timing models", "ss, tt, ff",
     "make integration-check", True),
]


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        sys.exit(f"handoff_manifest.py: git failed: {head.stderr.strip()} {status.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", default="MANIFEST.txt")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    # MATCH FILES
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != arguments.out
                   and not path.name.startswith("."))
    patterns = [(pattern.format(design=arguments.design), *rest) for pattern, *rest in CONTENTS]
    rows = []
    problems = []
    for path in files:
        matches = [entry for entry in patterns if fnmatch.fnmatchcase(path.name, entry[0])]
        if len(matches) != 1:
            problems.append(f"{path.name} matches {len(matches)} entries of the manifest table")
            continue
        _, what, corner, stage, _ = matches[0]
        rows.append((path.name, what, corner, stage, path.stat().st_size, digest(path)))
    for pattern, _, _, _, optional in patterns:
        if not optional and not any(fnmatch.fnmatchcase(path.name, pattern) for path in files):
            problems.append(f"no file for {pattern}")
    if problems:
        for problem in problems:
            print(f"MANIFEST FAIL: {problem}")
        sys.exit(1)

    # WRITE
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        f"{arguments.design} hand-off set",
        f"commit   {commit()}",
        f"build    {arguments.build}",
        f"written  {written}",
        "",
    ]
    for name, what, corner, stage, size, sha in rows:
        lines += [
            name,
            f"    what    {what}",
            f"    corner  {corner}",
            f"    made by {stage}",
            f"    size    {size} bytes, sha256 {sha}",
            "",
        ]
    (folder / arguments.out).write_text("\n".join(lines))
    print(f"{folder / arguments.out}: {len(rows)} files")


main()
