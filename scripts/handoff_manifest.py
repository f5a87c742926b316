#!/usr/bin/env python3
import argparse
import datetime
import fnmatch
import hashlib
import re
import subprocess
import sys
from pathlib import Path

# The corner table is imported without writing bytecode, which would leave scripts/__pycache__ in the work tree.
sys.dont_write_bytecode = True
import corner_table  # noqa: E402

GRADE_NAMES = {"75": "75 MHz", "83": "83.3 MHz"}
OUTLINES = {"full": "full, release 2.1's outline", "compact": "compact, the derivative's outline"}

# The paths that the work tree may hold apart from the commit: the run table and records, the build folder, and the
# bytecode that the checks' Python scripts leave when they import the corner table.
MAY_DIFFER = ("runs/",)
MAY_BE_UNTRACKED = ("build/", "runs/", "scripts/__pycache__/")


# Each file of the set: its name, what it is, its corner or mode, the stage that made it, and whether it may be
# absent. Every file in the folder must match exactly one line, and every line that is not optional a file.
def contents(design, grades, model_grade):
    corners = corner_table.names()
    typical = corner_table.names("typical")
    if not typical:
        sys.exit("MANIFEST FAIL: the corner table has no typical corner, whose views session writes the abstract, "
                 "netlist and constraints")
    typical_session = f"views, {typical[0]} session (flow/views.tcl, logs/views_{typical[0]}.log)"
    labels = ", ".join(corner_table.label(corner) for corner in corners)
    rows = [
        (f"{design}.gds", "layout of the routed block, SRAM macros merged", "-",
         "scripts/merge_gds.py (make gds) from final/esw.def, which the final stage writes (flow/eco.tcl, "
         "logs/eco.log)", False),
        (f"{design}.v", "scan-inserted gate-level netlist, chains stitched, without fill, decap and tap cells", "-",
         typical_session, False),
        (f"{design}_scan_chains.txt", "scan chains: ports, order, lockup latches and inversions, traced in the netlist",
         "shift", f"scripts/scan_chains.py on {design}.v of this set, with the stitching stage's "
         "reports/scan_chains.txt (flow/scan_stitch.tcl)", False),
    ]
    for grade in grades:
        rows.append((f"{design}_func_{grade}.sdc", f"constraints of the {GRADE_NAMES.get(grade, grade)} grade, "
                     "resolved as the top reads them", f"functional, speed grade {grade}",
                     f"views, {typical[0]} session read with SPEED_GRADE={grade} (flow/views.tcl, "
                     f"logs/views_{typical[0]}.log)",
                     False))
    rows += [
        (f"{design}_shift.sdc", "constraints, resolved as the top reads them, the same at every grade", "scan shift",
         typical_session, False),
        (f"{design}.lef", "abstract: outline, pins and obstructions", "-", typical_session, False),
    ]
    for corner in corners:
        for bound, use in (("late", "setup"), ("early", "hold")):
            rows.append((f"{design}_{corner}_{bound}.lib",
                         f"{bound} timing model of the functional mode with the block's derates, for {use} at every "
                         f"grade, written under the constraints of grade {model_grade} (paths through the SRAMs are "
                         "estimates)", corner_table.condition(corner),
                         f"views, {corner} {bound} session (flow/views.tcl, logs/views_{corner}_{bound}.log)", False))
    for corner in corners:
        rc = corner_table.RC_WORDS[corner_table.role(corner)]
        rows.append((f"{design}_{corner}.spef", f"parasitics of the routed block, {rc} RC",
                     corner_table.condition(corner),
                     f"views, {corner} session (flow/views.tcl, logs/views_{corner}.log)", False))
    every_grade = ", ".join(grades)
    rows += [
        (f"{design}_hold_buffers*.txt", "hold-buffer breakdown by class, as a share of standard-cell area", "see file",
         "make hold-report on the final stage and its extraction (scripts/hold_report.tcl), run by make handoff-hold",
         False),
        (f"{design}_hold_buffers*.csv", "hold buffers by class, as a table", "see file",
         "make hold-report on the final stage and its extraction (scripts/hold_report.tcl), run by make handoff-hold",
         True),
        (f"{design}_pins.rst", "pins by edge with layer and position, as a reStructuredText table", "-",
         "make pin-table on final/esw.def (scripts/pin_table.py)", False),
        (f"{design}_port_margins.rst", "worst setup and hold slack of each port group with its budget",
         f"{labels}; functional at grades {every_grade}, shift",
         "make port-report on the final stage and its extraction (scripts/port_report.tcl)", False),
    ]
    for grade in grades:
        rows.append((f"integration_check_{grade}.txt", "summary of the integration check of the abstract and timing "
                     f"models against flat timing, with the constraints of grade {grade}", labels,
                     f"make integration-check-{grade} (scripts/integration_check.tcl, scripts/integration_flat.tcl)",
                     False))
    return rows


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"MANIFEST FAIL: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# The set names its commit only when the work tree holds nothing else outside runs/ and build/.
def commit():
    head = git("rev-parse", "HEAD").strip()
    entries = git("status", "--porcelain=v1", "-z", "--untracked-files=all", "--ignored").split("\0")
    foreign = []
    recorded = []
    at = 0
    while at < len(entries):
        entry = entries[at]
        at += 1
        if not entry:
            continue
        state, path = entry[:2], entry[3:]
        if state[0] in "RC":
            at += 1
        allowed = MAY_BE_UNTRACKED if state in ("??", "!!") else MAY_DIFFER
        if path.startswith(allowed) or path.rstrip("/") + "/" in allowed:
            if path.startswith(MAY_DIFFER):
                recorded.append(path)
            continue
        kind = {"??": "untracked", "!!": "untracked, ignored"}.get(state, f"differs from {head[:12]} ({state.strip()})")
        foreign.append(f"{path}: {kind}")
    if foreign:
        for line in foreign[:20]:
            print(f"MANIFEST FAIL: {line}")
        if len(foreign) > 20:
            print(f"MANIFEST FAIL: {len(foreign) - 20} more paths")
        sys.exit(f"MANIFEST FAIL: the work tree is not commit {head[:12]} outside runs/ and build/, so the set would "
                 "name a commit it was not built from. Commit or remove the paths above and run make handoff again.")
    return head, recorded


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def model_grade(path):
    with open(path) as model:
        first = model.readline()
    match = re.match(r"^/\* flow/views\.tcl, .* functional constraints of speed grade (\w+) \*/$", first.strip())
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--outline", required=True, choices=sorted(OUTLINES))
    parser.add_argument("--build", required=True)
    parser.add_argument("--grades", nargs="+", required=True)
    parser.add_argument("--flow-grade", required=True)
    parser.add_argument("--out", default="MANIFEST.txt")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    head, recorded = commit()

    # MATCH FILES
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != arguments.out
                   and not path.name.startswith("."))
    patterns = contents(arguments.design, arguments.grades, arguments.flow_grade)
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

    # The integration check names the commit that it ran on, which must be this one: a commit made while the set was
    # built would otherwise pass unseen.
    for grade in arguments.grades:
        summary = folder / f"integration_check_{grade}.txt"
        if summary.is_file():
            first = summary.read_text().split("\n", 1)[0]
            match = re.search(r", commit (\w+)$", first)
            if not match or not head.startswith(match.group(1)):
                problems.append(f"{summary.name} was written at commit {match.group(1) if match else 'unknown'}, "
                                f"not {head[:12]}")
            match = re.search(r", outline (\w+),", first)
            if not match or match.group(1) != arguments.outline:
                problems.append(f"{summary.name} was written for the {match.group(1) if match else 'unknown'} outline, "
                                f"not the {arguments.outline}")

    # MODEL GRADE
    # Each model's first line names the grade whose constraints its session read, which the table states.
    for path in files:
        if path.suffix == ".lib":
            grade = model_grade(path)
            if grade != arguments.flow_grade:
                problems.append(f"{path.name} was written under grade {grade or 'unknown'}, not the flow's "
                                f"{arguments.flow_grade}")
    if problems:
        for problem in problems:
            print(f"MANIFEST FAIL: {problem}")
        sys.exit(1)

    # WRITE
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        f"{arguments.design} hand-off set",
        f"commit   {head}",
        f"outline  {OUTLINES[arguments.outline]}",
        f"build    {arguments.build}",
        f"grades   {', '.join(GRADE_NAMES.get(grade, grade) for grade in arguments.grades)}; models written under "
        f"grade {arguments.flow_grade}",
        f"written  {written}",
    ]
    if recorded:
        files_text = "1 file" if len(recorded) == 1 else f"{len(recorded)} files"
        lines.append(f"runs/    {files_text} of the run table and records differ from the commit")
    lines.append("")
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
    print(f"{folder / arguments.out}: {len(rows)} files, commit {head}")


main()
