#!/usr/bin/env python3
import argparse
import csv
import json
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL_CELL = re.compile(r"__(tapvpwrvgnd|decap|fill|diode)_\d+$")
DELAY_CELL = re.compile(r"__(dlygate|clkdlybuf)\w*_\d+$")
MUX_CELL = re.compile(r"__mux2_\d+$")
HOLD_NAME = re.compile(r"hold\d+$")
SPARE_NAME = re.compile(r"spare_\d+_\d+_\w+$")
ROOT_NAME = re.compile(r"_(balance|pin_buffer|root_buffer)\d*$")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
SUM_LIMIT_MW = 0.01
SESSION_LIMIT = 0.005     # share of the registers' power by which the session may differ from instances.tsv
GATED_SHARE = 0.9999      # the activity file gives six digits, so an ungated clock pin may differ in the last one

ROLES = {"tree": "tree buffers and inverters", "gate": "clock gates", "root": "clock mux and balance buffers"}
METHOD = ("Register clock-pin power is each register's power in an OpenSTA session on the run's database, "
          "Liberty, extraction and activity with every other pin of the register held at its duty and no "
          "toggles. Register data power is the register's power in instances.tsv less that figure.")


def fail(message):
    sys.exit(f"power_report: {message}")


def milliwatts(watts):
    return watts * 1e3


# LIBERTY
def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*"?([^";]*)"?\s*;|(\})')
    stack = []
    cell = pin = None
    for match in token.finditer(text):
        if match.group(1):
            group = match.group(1)
            argument = match.group(2).split(",")[0].strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = cells.setdefault(argument, {"kind": "logic", "pins": {}})
            elif group in ("pin", "bus") and cell is not None and stack[-2] == "cell":
                pin = cell["pins"].setdefault(argument.split("[")[0], {})
            elif group in ("ff", "latch", "ff_bank", "latch_bank") and cell is not None:
                cell["kind"] = "register"
        elif match.group(3):
            key, value = match.group(3), match.group(4).strip()
            if cell is not None and key == "clock_gating_integrated_cell":
                cell["kind"] = "clock_gate"
            elif pin is not None and stack[-1] in ("pin", "bus"):
                if key in ("direction", "clock", "clock_gate_clock_pin", "function"):
                    pin[key] = value
        else:
            if not stack:
                fail(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "cell":
                cell = None
            elif group in ("pin", "bus") and len(stack) == 2:
                pin = None
    if stack:
        fail(f"{path}: unbalanced braces")


def pin_info(cells, master, pin):
    info = cells[master]["pins"].get(pin.split("[")[0])
    if info is None or "direction" not in info:
        fail(f"{master} has no pin {pin} in its Liberty")
    return info


def outputs(cells, master):
    return [name for name, info in cells[master]["pins"].items() if info.get("direction") == "output"]


def is_repeater(cells, master):
    pins = cells[master]["pins"]
    inputs = [name for name, info in pins.items() if info.get("direction") == "input"]
    drivers = outputs(cells, master)
    if cells[master]["kind"] != "logic" or len(inputs) != 1 or len(drivers) != 1:
        return False
    function = re.sub(r"[()\s]", "", pins[drivers[0]].get("function", ""))
    return function in (inputs[0], "!" + inputs[0])


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+\S+\s*\(.*?\);", text, re.S)
    if module is None:
        fail(f"{path}: no module header")
    instance = re.compile(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    instances = {}
    aliases = {}
    for statement in re.split(r";\s*\n", text[module.end():]):
        statement = statement.strip()
        if not statement or statement == "endmodule" or statement.split()[0] in ("wire", "input", "output"):
            continue
        if statement.startswith("assign "):
            sides = re.fullmatch(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)", statement)
            if sides is None:
                fail(f"{path}: unparsed statement: {statement[:80]}")
            aliases[plain(sides.group(1))] = plain(sides.group(2))
            continue
        match = instance.fullmatch(statement)
        if match is None:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        if connection.sub("", body).replace(",", "").strip():
            fail(f"{path}: unparsed connection of {plain(name)}")
        pins = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                bits = [plain(part) for part in net[1:-1].split(",")]
                for number, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - number}]"] = bit
            elif net:
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    for master, pins in instances.values():
        for pin, net in pins.items():
            while net in aliases:
                net = aliases[net]
            pins[pin] = net
    return instances


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# ACTIVITY
def read_activity(path):
    activity = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if match is None:
                fail(f"{path}:{number}: unparsed activity line")
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed activity figures")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def pin_activity(activity, name):
    if name not in activity:
        fail(f"no activity for {name}")
    return activity[name]


# INSTANCE POWER
def read_instances(path):
    rows = {}
    with open(path) as file:
        lines = file.read().split("\n")
    if lines[0].split("\t") != HEADER:
        fail(f"{path}: the header is not {' '.join(HEADER)}")
    if lines[-1] != "":
        fail(f"{path}: the last line is cut off")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields instead of {len(HEADER)}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed power figures")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
            fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        if fields[0] in rows:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    return rows


# CONFIGURATION
def read_config(path):
    tables = []
    pending = [Path(path)]
    while pending:
        file = pending.pop()
        with open(file, "rb") as handle:
            table = tomllib.load(handle)
        tables.append(table)
        included = table.get("include", [])
        pending.extend(Path(name) for name in ([included] if isinstance(included, str) else included))
    modes = [mode["name"] for table in tables for mode in table.get("mode", [])]
    power_mode = next((table["power"]["mode"] for table in tables if "mode" in table.get("power", {})), None)
    power_mode = power_mode or (modes[0] if modes else None)
    macro_power = {}
    clocks = []
    for table in tables:
        macro_power.update(table.get("power", {}).get("macro_mw", {}))
        for clock in table.get("timing", {}).get("clock", []):
            for name in clock["name"]:
                clocks.append((name, power_mode in clock.get("modes", [power_mode])))
    if not clocks:
        fail(f"{path} and its includes name no clock")
    # The clocks of the power mode claim the tree first, and the others stop where they meet it (scan_clk at the
    # clock muxes).
    clocks.sort(key=lambda clock: not clock[1])
    return macro_power, clocks, power_mode


# CLOCK NETWORK
def trace_clocks(instances, cells, clocks):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        if PHYSICAL_CELL.search(master):
            continue
        for pin, net in pins.items():
            if pin_info(cells, master, pin)["direction"] == "input":
                loads[net].append((name, pin))
    network = {}
    sinks = {}
    for clock, functional in clocks:
        queue = [(clock, False)]
        while queue:
            net, gated = queue.pop()
            for name, pin in loads[net]:
                master, pins = instances[name]
                cell = cells[master]
                info = pin_info(cells, master, pin)
                if info.get("clock") == "true" and cell["kind"] != "clock_gate":
                    if (name, pin) in sinks:
                        fail(f"{name}/{pin} is reached from {sinks[name, pin][0]} and {clock}")
                    sinks[name, pin] = (clock, gated)
                    continue
                if name in network:
                    if functional:
                        fail(f"{name} is reached from {network[name][0]} and {clock}")
                    continue
                if cell["kind"] == "clock_gate" and info.get("clock_gate_clock_pin") == "true":
                    role = "gate"
                elif MUX_CELL.search(master) and pin in ("A0", "A1"):
                    role = "root"
                elif is_repeater(cells, master):
                    role = "root" if ROOT_NAME.search(name) else "tree"
                else:
                    fail(f"{clock} reaches {name}/{pin} ({master}), which is neither a clock pin nor a clock cell")
                network[name] = (clock, role)
                for driver in outputs(cells, master):
                    if driver in pins:
                        queue.append((pins[driver], gated or role == "gate"))
    return network, sinks


# REGISTER SPLIT
SESSION = """\
foreach library {{{libraries}}} {{
    read_liberty $library
}}
read_db {{{database}}}
read_spef {{{parasitics}}}
# The activity file keeps its figures in the namespace of the sign-off command.
namespace eval ::so {{}}
source {{{activity}}}

# REGISTERS
set file [open {{{registers}}}]
while {{[gets $file line] >= 0}} {{
    lassign [split $line \\t] name pin
    set clock_pin($name) $pin
}}
close $file
set registers {{}}
foreach instance [sta::network_leaf_instances] {{
    set name [string map {{\\\\ {{}}}} [get_full_name $instance]]
    if {{[info exists clock_pin($name)]}} {{
        lappend registers $name $instance
    }}
}}

# AS ANNOTATED
foreach {{name instance}} $registers {{
    set annotated($name) [lrange [sta::instance_power $instance [sta::cmd_scene]] 0 1]
}}

# CLOCK PIN ALONE
# Every pin is read before any is set, because after a change of activity the next read propagates the whole
# design again.
set quiet {{}}
foreach {{name instance}} $registers {{
    foreach pin [get_pins -of_objects $instance] {{
        if {{[get_property $pin lib_pin_name] ne $clock_pin($name) && [$pin net] ne "NULL"}} {{
            lappend quiet $pin [lindex [get_property $pin activity] 1]
        }}
    }}
}}
foreach {{pin duty}} $quiet {{
    sta::set_power_pin_activity $pin 0 $duty
}}
set table [open {{{table}}} w]
foreach {{name instance}} $registers {{
    set alone [lrange [sta::instance_power $instance [sta::cmd_scene]] 0 1]
    puts $table [join [list $name {{*}}$annotated($name) {{*}}$alone] \\t]
}}
close $table
puts "POWER SPLIT [expr {{[llength $registers] / 2}}] registers"
"""


def split_registers(arguments, registers, corner):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    run = Path(arguments.run)
    libraries = [Path(arguments.cell_liberty_dir) / f"sky130_fd_sc_hd__{corner}.lib"] + arguments.macro_liberty
    inputs = {"database": run / "layout" / "final.odb", "parasitics": run / "parasitics" / f"{corner}.spef",
              "activity": run / "activity" / "activity.tcl"}
    for path in libraries + list(inputs.values()):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    with open(work / "registers.tsv", "w") as file:
        for name, pin in registers.items():
            file.write(f"{name}\t{pin}\n")
    script = SESSION.format(libraries="} {".join(str(Path(path).resolve()) for path in libraries),
                            registers=(work / "registers.tsv").resolve(), table=(work / "split.tsv").resolve(),
                            **{key: path.resolve() for key, path in inputs.items()})
    (work / "split.tcl").write_text(script)
    (work / "split.tsv").unlink(missing_ok=True)
    with open(work / "split.log", "w") as log:
        result = subprocess.run(arguments.openroad.split() + [str(work / "split.tcl")], stdout=log,
                                stderr=subprocess.STDOUT)
    text = (work / "split.log").read_text()
    if result.returncode or f"POWER SPLIT {len(registers)} registers" not in text:
        print("\n".join(text.splitlines()[-20:]), file=sys.stderr)
        fail(f"the register session failed, see {work / 'split.log'}")
    split = {}
    for line in (work / "split.tsv").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"unparsed line in {work / 'split.tsv'}: {line[:80]}")
        split[fields[0]] = tuple(float(value) for value in fields[1:])
    if set(split) != set(registers):
        fail(f"the register session gave {len(split)} registers of {len(registers)}")
    return split


# REGISTERS ONE BY ONE
def write_registers(path, instances, cells, registers, register_domain, split, activity):
    """Each register's clock-pin power with its toggle densities. The load rate is the share of cycles in which a
    multiplexer that feeds the register's D from its own Q selects the new value; a register without one loads on
    every cycle, and '-' marks one whose D comes from other logic."""
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in cells:
            continue
        for pin, net in pins.items():
            if pin_info(cells, master, pin)["direction"] == "output":
                drivers[net] = (name, master, pins)
    with open(path, "w") as file:
        file.write("register\tmaster\tdomain\tbehind_gate\tclock_pin_w\tclock_density\td_density\tq_density\tload_rate\n")
        for name, clock_pin in sorted(registers.items()):
            master, pins = instances[name]
            domain, structural = register_domain[name]
            clock_w = split[name][2] + split[name][3]
            clock_density = pin_activity(activity, f"{name}.{clock_pin}")[0]
            q_pin = "Q" if "Q" in pins else ("Q_N" if "Q_N" in pins else None)
            q_density = pin_activity(activity, f"{name}.{q_pin}")[0] if q_pin and f"{name}.{q_pin}" in activity else -1.0
            d_density = pin_activity(activity, f"{name}.D")[0] if f"{name}.D" in activity else -1.0
            load = "-"
            if "D" in pins and "$_DFF_" in name:
                load = "1.000000"
            elif "D" in pins and q_pin and pins["D"] in drivers:
                driver, driver_master, driver_pins = drivers[pins["D"]]
                if MUX_CELL.search(driver_master) and "S" in driver_pins:
                    duty = pin_activity(activity, f"{driver}.S")[1]
                    if driver_pins.get("A0") == pins[q_pin]:
                        load = f"{duty:.6f}"
                    elif driver_pins.get("A1") == pins[q_pin]:
                        load = f"{1.0 - duty:.6f}"
            file.write(f"{name}\t{master}\t{domain}\t{int(bool(structural))}\t{clock_w:.6e}\t{clock_density:.6g}\t"
                       f"{d_density:.6g}\t{q_density:.6g}\t{load}\n")


# TABLES
def simple_table(header, rows, right):
    texts = [[str(value) for value in line] for line in rows]
    widths = [max(len(line[column]) for line in [header] + texts) for column in range(len(header))]

    def line(values):
        cells = [value.rjust(width) if column in right else value.ljust(width)
                 for column, (value, width) in enumerate(zip(values, widths))]
        return "  ".join(cells).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return [rule, line(header), rule] + [line(values) for values in texts] + [rule]


def write_csv(path, header, rows):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run's workload by class.")
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the clocks and macro power")
    parser.add_argument("--cell-liberty-dir", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--openroad", required=True, help="command that runs a Tcl file in OpenROAD")
    parser.add_argument("--work", required=True, help="folder for the register session")
    parser.add_argument("--out", required=True, help="folder for power_breakdown.*")
    parser.add_argument("--registers-out", help="file for one line a register: its domain, gating, clock-pin power, "
                        "clock, D and Q toggle densities and, where a feedback multiplexer holds it, its load rate")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    # RUN
    report_path = run / "report.json"
    if not report_path.is_file():
        fail(f"{run} is not a sign-off output folder: no report.json")
    report = json.loads(report_path.read_text())
    power_check = report.get("checks", {}).get("power")
    if power_check is None or "power_mw" not in report.get("figures", {}):
        fail(f"{report_path} has no power check")
    if power_check["status"] != "pass":
        fail(f"the power check of {run} did not pass ({power_check['status']})")
    total_text = " ".join(item["text"] for item in power_check["items"] if item["name"] == "total")
    corner = re.search(r"corner (\S+)", total_text)
    if corner is None:
        fail(f"{report_path} does not name the power check's corner")
    corner = corner.group(1)
    power_mw = report["figures"]["power_mw"]
    workload = re.search(r"on the run (.+?), mode", total_text)
    workload = workload.group(1) if workload else "?"

    macro_power, clocks, power_mode = read_config(arguments.config)
    cells = {}
    read_liberty(Path(arguments.cell_liberty_dir) / f"sky130_fd_sc_hd__{corner}.lib", cells)
    standard = set(cells)
    for path in arguments.macro_liberty:
        read_liberty(path, cells)
    macros = set(cells) - standard

    instances = read_netlist(run / "layout" / "final.v")
    rows = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")

    # NETLIST AGAINST THE TABLE
    for name, (master, _) in instances.items():
        if name not in rows:
            fail(f"{name} ({master}) of the netlist is missing from instances.tsv")
        if rows[name][0] != master:
            fail(f"{name} is {master} in the netlist and {rows[name][0]} in instances.tsv")
    for name, (master, *_) in rows.items():
        if name not in instances and not PHYSICAL_CELL.search(master):
            fail(f"{name} ({master}) of instances.tsv is not in the netlist")
        if master not in cells and not PHYSICAL_CELL.search(master):
            fail(f"{master} of {name} is in no Liberty that was read")

    network, sinks = trace_clocks(instances, cells, clocks)
    registers = {}
    register_domain = {}
    for name, (master, pins) in instances.items():
        if master in cells and cells[master]["kind"] == "register":
            clock_pins = [pin for pin in pins if pin_info(cells, master, pin).get("clock") == "true"]
            reached = len(clock_pins) == 1 and (name, clock_pins[0]) in sinks
            if not reached and SPARE_NAME.match(name):
                continue
            if not reached:
                fail(f"register {name} has no clock pin that a clock reaches")
            registers[name] = clock_pins[0]
            register_domain[name] = sinks[name, clock_pins[0]]
    split = split_registers(arguments, registers, corner)

    # SESSION AGAINST THE TABLE
    session_mw = milliwatts(sum(values[0] + values[1] for values in split.values()))
    table_mw = milliwatts(sum(rows[name][1] + rows[name][2] for name in registers))
    if abs(session_mw - table_mw) > SESSION_LIMIT * table_mw:
        fail(f"the session gives the registers {session_mw:.3f} mW against {table_mw:.3f} mW in instances.tsv")

    # CLASSES
    power = defaultdict(float)
    count = defaultdict(int)

    def add(key, watts, cells_added=1):
        power[key] += milliwatts(watts)
        count[key] += cells_added

    domain_power = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for name, (master, internal, switching, leakage) in rows.items():
        dynamic = internal + switching
        add(("leakage", "all cells"), leakage)
        if PHYSICAL_CELL.search(master):
            add(("physical cells", "tap, decap, fill and diode"), dynamic)
        elif master in macros:
            add(("SRAM", name), dynamic)
            power["SRAM", name] += macro_power.get(master, 0.0)
        elif name in network:
            domain, role = network[name]
            add(("clock network", f"{domain} {ROLES[role]}"), dynamic)
        elif name in registers:
            domain, structural = register_domain[name]
            clock_part = split[name][2] + split[name][3]
            add(("register clock pins", domain), clock_part)
            add(("register data", "all domains"), dynamic - clock_part)
            density = pin_activity(activity, f"{name}.{registers[name]}")[0]
            gated = density < GATED_SHARE * pin_activity(activity, domain)[0]
            figures = domain_power[domain]
            figures[0] += 1
            figures[1] += structural
            figures[2] += gated
            figures[3] += milliwatts(dynamic)
            figures[4] += milliwatts(dynamic) if gated else 0.0
        elif SPARE_NAME.match(name):
            add(("spare cells", "unused groups for metal-only changes"), dynamic)
        elif cells[master]["kind"] != "logic":
            fail(f"{name} ({master}) is a clock gate that no clock reaches")
        elif HOLD_NAME.match(name) or DELAY_CELL.search(master):
            add(("hold and delay cells", "hold repair buffers and delay cells"), dynamic)
        elif is_repeater(cells, master):
            add(("combinational logic", "buffers and inverters"), dynamic)
        else:
            add(("combinational logic", "gates"), dynamic)

    if arguments.registers_out:
        write_registers(arguments.registers_out, instances, cells, registers, register_domain, split, activity)

    order = [("clock network", f"{clock} {ROLES[role]}") for clock, _ in clocks for role in ROLES]
    order += [("register clock pins", clock) for clock, _ in clocks] + [("register data", "all domains")]
    order += sorted(key for key in power if key[0] == "SRAM")
    order += [("combinational logic", "gates"), ("combinational logic", "buffers and inverters"),
              ("hold and delay cells", "hold repair buffers and delay cells"),
              ("spare cells", "unused groups for metal-only changes"), ("leakage", "all cells"),
              ("physical cells", "tap, decap, fill and diode")]
    missing = set(power) - set(order)
    if missing:
        fail(f"classes left out of the table: {sorted(missing)}")
    total_mw = sum(power.values())
    difference = total_mw - power_mw

    detail = [(group, item, count[group, item], f"{power[group, item]:.3f}",
               f"{100 * power[group, item] / power_mw:.1f}") for group, item in order if count[group, item]]
    summary = []
    for group in dict.fromkeys(group for group, item in order if count[group, item]):
        group_mw = sum(value for key, value in power.items() if key[0] == group)
        summary.append((group, f"{group_mw:.3f}", f"{100 * group_mw / power_mw:.1f}"))

    # SRAM ACCESS
    access = []
    for name in sorted(name for name, row in rows.items() if row[0] in macros):
        master = rows[name][0]
        ports = []
        for port in (0, 1):
            if f"csb{port}" not in cells[master]["pins"]:
                continue
            selected = 1 - pin_activity(activity, f"{name}.csb{port}")[1]
            kind = "read"
            if f"web{port}" in cells[master]["pins"]:
                density, duty = pin_activity(activity, f"{name}.web{port}")
                kind = {(0, 0): "write", (0, 1): "read"}.get((density, duty), "read or write")
            ports += [kind, f"{100 * selected:.1f}"]
        liberty_mw = power["SRAM", name] - macro_power.get(master, 0.0)
        access.append((name, f"{liberty_mw:.3f}", f"{macro_power.get(master, 0.0):.3f}", *ports))

    gating = []
    for clock, _ in clocks:
        registers_in, behind, gated, dynamic, gated_power = domain_power[clock]
        share = f"{100 * gated / registers_in:.1f}" if registers_in else "-"
        gating.append((clock, registers_in, behind, gated, share, f"{dynamic:.3f}", f"{gated_power:.3f}"))

    # OUTPUT
    detail_header = ["Class", "Item", "Cells", "mW", "Share %"]
    summary_header = ["Class", "mW", "Share %"]
    access_header = ["SRAM", "Liberty mW", "Fixed mW", "Port 0", "Cycles %", "Port 1", "Cycles %"]
    gating_header = ["Domain", "Registers", "Behind a gate", "Gated in the run", "Gated %", "Register mW", "Gated mW"]
    lines = [f".. Generated by scripts/power_report.py from the sign-off run in {run}.", "",
             f"Workload {workload}, mode {power_mode}, corner {corner}: {power_mw:.3f} mW in the sign-off report.", ""]
    lines += simple_table(summary_header, summary, {1, 2}) + [""]
    lines += simple_table(detail_header, detail, {2, 3, 4}) + [""]
    lines += [f"Classes add up to {total_mw:.3f} mW, {difference:+.4f} mW from the report's power_mw.", ""]
    lines += [f"Registers: {session_mw:.3f} mW in the session, {table_mw:.3f} mW in instances.tsv. {METHOD}", ""]
    lines += ["Every class holds internal and switching power, and the leakage of all cells is one row. Tree buffers "
              "and inverters carry the switching of the clock wires and of the sink pins they drive. An SRAM holds "
              "its Liberty power (clock pins and read data wires) and the fixed figure of the limits.", ""]
    lines += ["SRAM cycles are the share of the run with the port's chip select low. A port writes when its write "
              "enable stays low and reads when it stays high.", ""]
    lines += simple_table(access_header, access, {1, 2, 4, 6}) + [""]
    lines += ["A register is gated in the run when its clock pin toggles less often than its domain clock. Behind a "
              "gate counts the registers with a clock gate in their clock path in the netlist.", ""]
    lines += simple_table(gating_header, gating, {1, 2, 3, 4, 5, 6})
    text = "\n".join(lines) + "\n"
    print(text, end="")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "power_breakdown.rst").write_text(text)
    write_csv(out / "power_breakdown.csv", detail_header,
              detail + [("total", "", len(rows), f"{total_mw:.3f}", f"{100 * total_mw / power_mw:.1f}")])
    write_csv(out / "power_breakdown_sram.csv", access_header, access)
    write_csv(out / "power_breakdown_gating.csv", gating_header, gating)
    print(f"written: {out}/power_breakdown.rst, .csv, _sram.csv, _gating.csv")

    if abs(difference) > SUM_LIMIT_MW:
        fail(f"the classes add up to {total_mw:.3f} mW against power_mw {power_mw:.3f} mW")
    print(f"POWER REPORT PASS: {total_mw:.3f} mW in classes, {difference:+.4f} mW from power_mw")


if __name__ == "__main__":
    main()
