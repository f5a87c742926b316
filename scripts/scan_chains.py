#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_\d+$")
LATCH = re.compile(r"__dl[xr][tb][np]_\d+$")
# Spare flops are tied off outside the chains until a metal-only change uses them. The name is anchored at the start,
# since the RTL has registers called spare_cell.
SPARE = re.compile(r"spare_\d+_\d+_")


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    directions[macro][pin] = "input"
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not directions:
        fail("no cell found in the LEF files")
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = split_statements(text)
    ports = {}
    instances = []
    aliases = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if match:
            direction, high, low, names = match.groups()
            for name in names.split(","):
                name = net_name(name)
                if high is None:
                    ports[name] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{index}]"] = direction
            continue
        if statement.startswith(("module", "endmodule", "wire", "reg", "supply")):
            continue
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if match:
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"can't parse the statement '{statement[:120]}'")
        master, name, body = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = re.findall(r"\\\S+\s|[^,\s{}]+", net)
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
                continue
            net = net_name(net)
            if net:
                connections[pin] = net
        instances.append((master, net_name(name), connections))
    if not instances:
        fail(f"no instance in {path}")
    return ports, instances, aliases


def split_statements(text):
    # Escaped names may hold ';', so a statement ends only at a ';' outside one.
    statements = []
    start = 0
    index = 0
    length = len(text)
    while index < length:
        character = text[index]
        if character == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if character == ";":
            statements.append(text[start:index])
            start = index + 1
        index += 1
    statements.append(text[start:])
    return statements


def write_description(path, netlist_path, chains):
    with open(path, "w") as description:
        description.write(f"# scan chains of {netlist_path}, from scan_in to scan_out\n")
        description.write("# inverted: 1 where the bit held there is the complement of the bit shifted in\n")
        for chain in chains:
            registers = sum(1 for kind, _, _, _ in chain["elements"] if kind == "flop")
            latches = len(chain["elements"]) - registers
            description.write(f"\nchain {chain['index']}  scan_in {chain['start']}  scan_out {chain['end']}  "
                              f"registers {registers}  lockup_latches {latches}  inverted_at_out {chain['inverted']}\n")
            description.write(f"{'position':>8}  {'kind':<6}  {'inverted':>8}  {'cell':<32}  instance\n")
            position = 0
            for kind, name, master, inverted in chain["elements"]:
                label = "lockup" if kind == "latch" else "flop"
                description.write(f"{position:>8}  {label:<6}  {inverted:>8}  {master:<32}  {name}\n")
                position += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("chains", type=int)
    parser.add_argument("plusargs")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--description", help="also write each chain's order, lockup latches and ports to this file")
    arguments = parser.parse_args()
    netlist_path, report_path, chain_count, plusargs_path = (arguments.netlist, arguments.report, arguments.chains,
                                                             arguments.plusargs)
    directions = read_lef_pins(arguments.lef)
    ports, instances, aliases = read_netlist(netlist_path)

    # CONNECTIVITY
    alias = {}
    for left, right in aliases:
        alias[left] = right

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    drivers = {}
    loads = {}
    masters = {}
    pins = {}
    for master, name, connections in instances:
        if master not in directions:
            fail(f"{name}: cell {master} is in no LEF")
        masters[name] = master
        pins[name] = {}
        for pin, net in connections.items():
            if re.match(r"\d+'[bh]", net):
                continue
            net = resolve(net)
            pins[name][pin] = net
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{name}: cell {master} has no pin {pin}")
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    output_ports = {}
    for left, right in aliases:
        if ports.get(left) == "output":
            output_ports.setdefault(resolve(right), []).append(left)
    for port, direction in ports.items():
        if direction == "output":
            output_ports.setdefault(port, []).append(port)

    scan_flops = sorted(name for name, master in masters.items() if "SCD" in directions[master] and not SPARE.match(name))
    if not scan_flops:
        fail("no scan flop in the netlist")

    def successors(net):
        # Every chain element or scan_out reached from a net through buffers and inverters, with the inversion.
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            current, inverted = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for port in output_ports.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for name, pin in loads.get(current, []):
                master = masters[name]
                if pin == "SCD":
                    found.append(("flop", name, inverted))
                elif LATCH.search(master) and pin == "D":
                    found.append(("latch", name, inverted))
                elif BUFFER.search(master) and "X" in pins[name]:
                    stack.append((pins[name]["X"], inverted))
                elif INVERTER.search(master) and "Y" in pins[name]:
                    stack.append((pins[name]["Y"], 1 - inverted))
        return found

    def from_scan_enable(net):
        seen = set()
        inverted = 0
        while net not in seen:
            seen.add(net)
            if net == "scan_en":
                return inverted == 0
            driver = drivers.get(net)
            if driver is None:
                return False
            master = masters[driver[0]]
            if INVERTER.search(master):
                inverted ^= 1
            elif not BUFFER.search(master):
                return False
            net = pins[driver[0]].get("A")
        return False

    # TRACE
    chains = []
    traced = []
    on_chain = {}
    problems = []
    for chain in range(chain_count):
        start = f"scan_in[{chain}]"
        if ports.get(start) != "input":
            fail(f"the netlist has no input port {start}")
        net = resolve(start)
        members = []
        elements = []
        latches = 0
        inverted = 0
        end = None
        while True:
            found = successors(net)
            if len(found) != 1:
                where = members[-1] if members else start
                what = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                problems.append(f"chain {chain} is broken after {where}: it reaches {what}")
                break
            kind, name, flip = found[0]
            inverted ^= flip
            if kind == "port":
                end = name
                break
            if kind == "latch":
                latches += 1
                elements.append(("latch", name, masters[name], inverted))
                net = pins[name].get("Q")
                continue
            if name in on_chain:
                problems.append(f"chain {chain} runs into {name}, already on chain {on_chain[name]}")
                break
            on_chain[name] = chain
            members.append(name)
            elements.append(("flop", name, masters[name], inverted))
            if not from_scan_enable(pins[name].get("SCE", "")):
                problems.append(f"chain {chain}: SCE of {name} does not come from scan_en")
            net = pins[name].get("Q")
            if net is None:
                problems.append(f"chain {chain}: {name} has no Q")
                break
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        chains.append((len(members), latches, inverted))
        traced.append({"index": chain, "start": start, "end": end or "-", "elements": elements, "inverted": inverted})

    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")

    # FLOW REPORT
    reported = {}
    with open(report_path) as report:
        for line in report:
            match = re.match(r"chain\s+(\d+)\s+registers\s+(\d+)", line)
            if match:
                reported[int(match.group(1))] = int(match.group(2))
    if sorted(reported) != list(range(chain_count)):
        problems.append(f"the flow's report lists chains {sorted(reported)}, not 0 to {chain_count - 1}")

    print(f"{'chain':>5} {'length':>7} {'lockups':>7} {'inverted':>8} {'reported':>8}")
    for chain, (length, latches, inverted) in enumerate(chains):
        expected = reported.get(chain)
        print(f"{chain:>5} {length:>7} {latches:>7} {inverted:>8} {expected if expected is not None else '-':>8}")
        if expected is not None and abs(length - expected) > 1:
            problems.append(f"chain {chain} has {length} registers, the flow reported {expected}")
    print(f"{len(scan_flops)} scan flops, {sum(length for length, _, _ in chains)} on chains")

    with open(plusargs_path, "w") as plusargs:
        for chain, (length, _, inverted) in enumerate(chains):
            plusargs.write(f"+chain_length_{chain}={length}\n+chain_inverted_{chain}={inverted}\n")

    if arguments.description:
        write_description(arguments.description, netlist_path, traced)

    if problems:
        for problem in problems[:20]:
            print(f"SCAN FAIL: {problem}")
        if len(problems) > 20:
            print(f"SCAN FAIL: {len(problems) - 20} more problems")
        sys.exit(1)
    print(f"SCAN CHAINS PASS: {chain_count} chains traced")


if __name__ == "__main__":
    main()
