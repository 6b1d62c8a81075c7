#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\S+)\s+(\d+)\s+(\S+) \.\. (\S+)$")
CASE_LINE = re.compile(r"^set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([\w$]+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
RESET = re.compile(r"^rst\w*_n$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
FAULTS = ("skip_flop", "tie_scd", "wrong_length", "bad_report")
TRACE_STEPS = 20000


class CheckError(Exception):
    pass


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line.strip())
        if not match:
            raise CheckError(f"{path} line {number} does not parse: {line.strip()!r}")
        scan_in, scan_out, clock, length, first, last = match.groups()
        if bit_index(scan_in) != bit_index(scan_out):
            raise CheckError(f"{path} line {number} pairs {scan_in} with {scan_out}")
        chains.append({"scan_in": scan_in, "scan_out": scan_out, "clock": clock, "length": int(length),
                       "first": first.replace("\\", ""), "last": last.replace("\\", "")})
    if not chains:
        raise CheckError(f"{path} lists no chains")
    for key in ("scan_in", "scan_out"):
        names = [chain[key] for chain in chains]
        if len(set(names)) != len(names):
            raise CheckError(f"{path} names a {key} port twice")
    return chains


def bit_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, cell, name, span):
        self.cell = cell
        self.name = name
        self.span = span
        self.pins = {}


def net_name(text):
    text = text.strip()
    return text if text.startswith("\\") else re.sub(r"\s+", "", text)


def expand(text, ranges):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{") and text.endswith("}"):
        bits = []
        for item in text[1:-1].split(","):
            bits.extend(expand(item, ranges))
        return bits
    part = re.match(r"^([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", text)
    if part:
        name, high, low = part.group(1), int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    if re.match(r"^[A-Za-z_][\w$]*$", text) and text in ranges:
        high, low = ranges[text]
        step = -1 if high >= low else 1
        return [f"{text}[{i}]" for i in range(high, low + step, step)]
    return [net_name(text)]


def parse_netlist(path):
    text = Path(path).read_text()
    modules = {}
    for body in re.finditer(r"^\s*module\b.*?^\s*endmodule\b", text, re.S | re.M):
        start = body.start()
        module = None
        position = 0
        for statement in body.group(0).split(";"):
            span = (start + position, start + position + len(statement))
            position += len(statement) + 1
            statement = re.sub(r"(?m)^\s*//.*$", "", statement).strip()
            if not statement or statement.startswith("endmodule"):
                continue
            if module is None:
                header = re.match(r"^module\s+(\w+)\s*\((.*)\)$", statement, re.S)
                if not header:
                    raise CheckError(f"{path}: module header does not parse near byte {span[0]}")
                module = Module(header.group(1))
                module.ports = [port.strip() for port in header.group(2).split(",") if port.strip()]
                modules[module.name] = module
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = net_name(name)
                    if high is not None:
                        module.ranges[name] = (int(high), int(low))
                    if kind != "wire":
                        module.directions[name] = kind
                continue
            if statement.startswith("assign"):
                assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                if not assignment:
                    raise CheckError(f"{path}: assignment does not parse near byte {span[0]}")
                left = expand(assignment.group(1), module.ranges)
                right = expand(assignment.group(2), module.ranges)
                if len(left) != len(right):
                    raise CheckError(f"{path}: assignment widths differ near byte {span[0]}")
                module.assigns.extend(zip(left, right))
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise CheckError(f"{path}: statement does not parse near byte {span[0]}: {statement[:80]!r}")
            instance = Instance(match.group(1), net_name(match.group(2)).lstrip("\\"), span)
            for pin, connection in PIN.findall(match.group(3)):
                instance.pins[pin] = expand(connection, module.ranges)
            module.instances[instance.name] = instance
    if not modules:
        raise CheckError(f"{path} holds no module")
    return text, modules


def cell_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for body in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", text, re.S | re.M):
            pins = {}
            direction = None
            for token in re.findall(r"\[[^\]]*\]|[\w$]+|[;(),]", body.group(2)):
                if token in ("input", "output", "inout"):
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif direction and re.match(r"^[A-Za-z_]", token) and token not in ("wire", "reg", "logic", "signed"):
                    pins[token] = direction
            directions[body.group(1)] = pins
    return directions


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{i}]" for i in range(high, low + step, step)]
    return [port]


class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.loads = {}
        self.drivers = {}
        for port, kind in module.directions.items():
            for bit in port_bits(module, port):
                if kind == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left))
            self.drivers[left] = ("assign", right)
        for instance in module.instances.values():
            if instance.cell not in directions:
                raise CheckError(f"no model gives the pins of {instance.cell} (instance {instance.name})")
            pins = directions[instance.cell]
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
                for name, bit in zip(names, bits):
                    kind = pins.get(pin)
                    if kind is None:
                        raise CheckError(f"{instance.cell} has no pin {pin} (instance {instance.name})")
                    if kind == "output":
                        self.drivers[bit] = (instance, name)
                    else:
                        self.loads.setdefault(bit, []).append((instance, name))

    def pin_net(self, instance, name):
        base = re.sub(r"\[\d+\]$", "", name)
        bits = instance.pins.get(base, [])
        if base == name:
            return bits[0] if len(bits) == 1 else None
        index = bit_index(name)
        if index >= len(bits):
            return None
        return bits[len(bits) - 1 - index]

    # Next points on a chain: scan register inputs, partition scan inputs and scan output ports, through
    # buffers, inverters and assignments. Functional loads of a register's output, functional output ports
    # among them, end the search.
    def successors(self, net, partition):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inversions))
                elif instance == "assign":
                    stack.append((pin, inversions))
                elif BUFFER.match(instance.cell) and pin == "A":
                    stack.append((self.pin_net(instance, "X"), inversions))
                elif INVERTER.match(instance.cell) and pin == "A":
                    stack.append((self.pin_net(instance, "Y"), inversions + 1))
                elif pin == "SCD" and "SCE" in instance.pins:
                    found.append((instance, pin, inversions))
                elif instance.cell == partition and pin.startswith("scan_in["):
                    found.append((instance, pin, inversions))
        return found

    # First driver behind buffers, inverters and assignments
    def source(self, net):
        for _ in range(TRACE_STEPS):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "port":
                return driver
            if instance == "assign":
                net = pin
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = self.pin_net(instance, "A")
            else:
                return driver
        return None

    def source_port(self, net):
        driver = self.source(net)
        return driver[1] if driver and driver[0] == "port" else None


# A report from another run can give the same lengths as the netlist's, so each chain's ends are looked up
# in the netlist and compared with the report's first and last registers
def check_chain_ends(connectivity, chains, report, netlist):
    for chain in chains:
        found = connectivity.successors(chain["scan_in"], "nsu_partition")
        names = [point[0].name for point in found if point[0] != "port"]
        if names != [chain["first"]]:
            raise CheckError(f"{chain['scan_in']} leads to {', '.join(names) or 'no register'} in {netlist}, while "
                             f"{report} starts the chain at {chain['first']}: the report is not from this netlist's run")
        driver = connectivity.source(chain["scan_out"])
        last = driver[0].name if driver and driver[0] != "port" else "no register"
        if last != chain["last"]:
            raise CheckError(f"{chain['scan_out']} is driven by {last} in {netlist}, while {report} ends the chain "
                             f"at {chain['last']}: the report is not from this netlist's run")


# TOP CHAINS
# Chains 0 to 11 pass through the partition copies and are missing from the top's report. Each is traced on
# the top's nets from its scan_in port, through buffers and inverters, into a partition's scan_in pin and
# on from that copy's scan_out pin to a scan_out port. Its expected length is the partition's report length
# for that pin plus every scan register met on the top's nets along the way (none when the top adds only
# port buffers). Chains on the top's own registers take their length from the top's report.
def top_chains(connectivity, module, top_report, partition_report):
    partition_lengths = {chain["scan_in"]: chain for chain in partition_report}
    listed = {chain["scan_in"]: chain for chain in top_report}
    chains = []
    for scan_in in sorted(port_bits(module, "scan_in"), key=bit_index):
        if scan_in in listed:
            chain = dict(listed[scan_in])
            chain["expected"] = chain["length"]
            chain["origin"] = "top report"
            chains.append(chain)
            continue
        net = scan_in
        registers = 0
        inversions = 0
        passed = []
        length = 0
        clock = None
        for _ in range(TRACE_STEPS):
            found = connectivity.successors(net, "nsu_partition")
            if len(found) != 1:
                names = ", ".join(f"{point[0].name if hasattr(point[0], 'name') else point[0]}/{point[1]}"
                                  for point in found) or "nothing"
                raise CheckError(f"top chain from {scan_in}: net {net} leads to {len(found)} chain points ({names})")
            instance, pin, steps = found[0]
            inversions += steps
            if instance == "port":
                if pin != f"scan_out[{bit_index(scan_in)}]":
                    raise CheckError(f"top chain from {scan_in} ends on port {pin}")
                break
            if instance.cell == "nsu_partition":
                partition_in = pin
                if partition_in not in partition_lengths:
                    raise CheckError(f"top chain from {scan_in} enters {instance.name}/{pin}, which the partition's report does not list")
                copy = re.match(r"^u_partition(\d+)$", instance.name)
                if not copy or bit_index(scan_in) != 3 * int(copy.group(1)) + bit_index(partition_in):
                    raise CheckError(f"{scan_in} enters {instance.name}/{partition_in}, while partition p holds top "
                                     f"chains 3p to 3p + 2 through its scan_in[2:0]")
                inner = partition_lengths[partition_in]
                length += inner["length"]
                passed.append(f"{instance.name} {partition_in}")
                clock_net = connectivity.pin_net(instance, inner["clock"])
                clock = connectivity.source_port(clock_net) if clock_net else None
                if clock is None:
                    raise CheckError(f"{instance.name}/{inner['clock']} is reached from no top clock port through buffers")
                net = connectivity.pin_net(instance, inner["scan_out"])
                if net is None:
                    raise CheckError(f"{instance.name}/{inner['scan_out']} is not connected")
            else:
                registers += 1
                net = connectivity.pin_net(instance, "Q")
                if net is None:
                    raise CheckError(f"scan register {instance.name} on the chain from {scan_in} has no Q net")
        else:
            raise CheckError(f"top chain from {scan_in} does not end within {TRACE_STEPS} steps")
        if not passed:
            raise CheckError(f"{scan_in} is on no chain of the top's report and passes no partition")
        # Each partition chain has a top port of its own, so no top register may stand on it
        if registers:
            raise CheckError(f"top chain from {scan_in} meets {registers} scan registers on the top's nets, "
                             f"while a partition chain holds none")
        if inversions % 2:
            raise CheckError(f"top chain from {scan_in} passes an odd number of inverters on the top's nets")
        chains.append({"scan_in": scan_in, "scan_out": pin, "clock": clock, "length": length + registers,
                       "expected": length,
                       "origin": f"partition report ({' and '.join(passed)})",
                       "first": "", "last": ""})
    outputs = [chain["scan_out"] for chain in chains]
    if len(set(outputs)) != len(outputs):
        raise CheckError("two top chains end on one scan_out port")
    for chain in sorted(chains, key=lambda chain: bit_index(chain["scan_in"])):
        print(f"{chain['scan_in']} expects {chain['expected']} registers from the {chain['origin']}")
    return chains


# FAULTS
def find_instance(module, name):
    instance = module.instances.get(name)
    if instance is None:
        raise CheckError(f"fault: register {name} from the report is not in the netlist")
    return instance


def connection_text(net):
    return f"{net} " if net.startswith("\\") else net


def reconnect(text, instance, pin, net):
    start, end = instance.span
    statement = text[start:end]
    replacement = f".{pin}({connection_text(net)})"
    changed, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda _: replacement, statement)
    if count != 1:
        raise CheckError(f"fault: pin {pin} of {instance.name} is not connected once")
    return text[:start] + changed + text[end:]


def apply_netlist_fault(fault, text, module, connectivity, chain, out):
    first = find_instance(module, chain["first"])
    found = connectivity.successors(connectivity.pin_net(first, "Q"), "nsu_partition")
    following = [point[0] for point in found if point[0] != "port" and "SCE" in point[0].pins]
    if len(following) != 1:
        raise CheckError(f"fault: {first.name} feeds {len(following)} scan registers")
    target = following[0]
    if fault == "skip_flop":
        net = connectivity.pin_net(first, "SCD")
        print(f"fault skip_flop: {target.name}/SCD now takes {net}, the input of {first.name}, "
              f"so chain {chain['scan_in']} is one register short")
    else:
        net = "1'b0"
        print(f"fault tie_scd: {target.name}/SCD is tied low on chain {chain['scan_in']}")
    path = out / "netlist_fault.v"
    path.write_text(reconnect(text, target, "SCD", net))
    return path


def apply_report_fault(fault, path, out):
    lines = Path(path).read_text().splitlines()
    copy = out / f"fault_{Path(path).name}"
    if fault == "wrong_length":
        match = CHAIN_LINE.match(lines[0].strip())
        if not match:
            raise CheckError(f"{path} line 1 does not parse: {lines[0]!r}")
        length = int(match.group(4))
        lines[0] = re.sub(rf"(\s){length}(\s)", rf"\g<1>{length + 1:>{len(match.group(4))}}\g<2>", lines[0], count=1)
        print(f"fault wrong_length: {match.group(1)} is given {length + 1} registers in {copy}")
    else:
        lines.append("scan_in[3]   scan_out[3]  clk       twelve  first .. last")
        print(f"fault bad_report: an unparsable line is added to {copy}")
    copy.write_text("\n".join(lines) + "\n")
    return copy


# SRAM outputs change at random on every clock edge, so that any path from them into a chain is seen
def write_sram_models(names, kit, out):
    path = out / "sram_models.v"
    lines = []
    for name in sorted(names):
        source = Path(kit) / f"{name}.v"
        if not source.exists():
            raise CheckError(f"no kit model {source} for {name}")
        body = re.search(rf"^\s*module\s+{name}\b(.*?)^\s*endmodule", source.read_text(), re.S | re.M)
        if not body:
            raise CheckError(f"{source} has no module {name}")
        declarations = re.findall(r"^\s*(input|output)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*;", body.group(1), re.M)
        ports = [declaration[4] for declaration in declarations]
        clocks = [port for kind, _, _, _, port in declarations if kind == "input" and port.endswith("_CLK")]
        if not clocks:
            raise CheckError(f"{source}: no clock input found")
        lines.append(f"module {name} ({', '.join(ports)});")
        for kind, bus, high, low, port in declarations:
            if kind == "input":
                lines.append(f"    input {bus} {port};")
                continue
            width = int(high) - int(low) + 1 if bus else 1
            words = ", ".join(["$urandom"] * ((width + 31) // 32))
            lines.append(f"    output {bus} {port};")
            lines.append(f"    reg {bus} {port};")
            lines.append(f"    always @({' or '.join(f'posedge {clock}' for clock in clocks)})")
            lines.append(f"        {port} <= {width}'({{{words}}});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))
    return path


# BENCH
def read_held_ports(path):
    held = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line.startswith("set_case_analysis"):
            continue
        match = CASE_LINE.match(line)
        if not match:
            raise CheckError(f"{path} line {number} does not parse: {line!r}")
        held[match.group(2)] = int(match.group(1))
    if not held:
        raise CheckError(f"{path} holds no port by case analysis")
    return held


def write_bench(module, chains, held, cycles, out):
    clocks = sorted({chain["clock"] for chain in chains}, key=lambda name: (name != "clk", name))
    if len(clocks) > 3:
        raise CheckError(f"the bench phases at most three clocks, the chains use {len(clocks)}")
    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    for port in module.ports:
        if port not in module.directions:
            raise CheckError(f"port {port} of {module.name} has no direction")
        if module.directions[port] == "inout":
            raise CheckError(f"port {port} of {module.name} is an inout")
    for name in list(held) + clocks:
        if name not in inputs:
            raise CheckError(f"{name} is no input of {module.name}")
    resets = [port for port in inputs if RESET.match(port)]
    if not resets:
        raise CheckError(f"{module.name} has no reset input (rst*_n)")
    chain_inputs = {chain["scan_in"] for chain in chains}
    chain_outputs = {chain["scan_out"] for chain in chains}
    for bit in port_bits(module, "scan_in"):
        if bit not in chain_inputs:
            raise CheckError(f"{bit} is on no chain")
    for bit in port_bits(module, "scan_out"):
        if bit not in chain_outputs:
            raise CheckError(f"{bit} ends no chain")
    randomized = [port for port in inputs if port not in held and port not in clocks and port not in resets
                  and port != "scan_in"]

    def declaration(port):
        if port in module.ranges:
            return f"[{module.ranges[port][0]}:{module.ranges[port][1]}] {port}"
        return port

    lines = ["// Generated by scripts/scan_flush.py", "`timescale 1ns/1ps", "module scan_flush_tb;", ""]
    lines.append(f"    localparam int CYCLES = {cycles};")
    lines.append(f"    localparam int CHAINS = {len(chains)};")
    lines.append("")
    for port in module.ports:
        kind = "logic" if module.directions[port] == "input" else "wire"
        lines.append(f"    {kind} {declaration(port)};")
    lines.append("    bit stimulus [CHAINS][CYCLES];")
    lines.append("    bit observed [CHAINS][CYCLES];")
    lines.append("    int trace;")
    lines.append("")
    lines.append(f"    {module.name} dut (")
    lines.append(",\n".join(f"        .{port}({port})" for port in module.ports))
    lines.append("    );")
    lines.append("")
    lines.append("    initial begin")
    for port in clocks:
        lines.append(f"        {port} = 1'b0;")
    for port, value in held.items():
        lines.append(f"        {port} = 1'b{value};")
    for port in resets:
        lines.append(f"        {port} = 1'b1;")
    lines.append("        scan_in = '0;")
    lines.append("        for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    for index, chain in enumerate(chains):
        lines.append(f"            stimulus[{index}][cycle] = 1'($urandom);")
        lines.append(f"            observed[{index}][cycle] = {chain['scan_out']};")
        lines.append(f"            {chain['scan_in']} = stimulus[{index}][cycle];")
    for port in randomized:
        width = module.ranges[port][0] - module.ranges[port][1] + 1 if port in module.ranges else 1
        words = ", ".join(["$urandom"] * ((width + 31) // 32))
        lines.append(f"            {port} = {width}'({{{words}}});")

    # Every clock rises and falls once in a 40 ns cycle, each at its own time, while samples and new
    # scan inputs are taken with all clocks low
    events = []
    for index, clock in enumerate(clocks):
        events.append((10 + 5 * index, f"{clock} = 1'b1;"))
        events.append((25 + 5 * index, f"{clock} = 1'b0;"))
    now = 0
    for time, action in sorted(events):
        lines.append(f"            #{time - now} {action}")
        now = time
    lines.append(f"            #{40 - now};")
    lines.append("        end")
    lines.append(f"        trace = $fopen(\"{out / 'trace.txt'}\", \"w\");")
    lines.append("        for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("            $fwrite(trace, \"%0d \", chain);")
    lines.append("            for (int cycle = 0; cycle < CYCLES; cycle++) $fwrite(trace, \"%0d\", stimulus[chain][cycle]);")
    lines.append("            $fwrite(trace, \" \");")
    lines.append("            for (int cycle = 0; cycle < CYCLES; cycle++) $fwrite(trace, \"%0d\", observed[chain][cycle]);")
    lines.append("            $fwrite(trace, \"\\n\");")
    lines.append("        end")
    lines.append("        $fclose(trace);")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    path = out / "scan_flush_tb.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def prepare(arguments):
    out = Path(arguments.out).resolve()
    level = arguments.level
    fault = arguments.fault
    if fault and fault not in FAULTS:
        raise CheckError(f"unknown fault {fault}, expected one of {', '.join(FAULTS)}")

    partition_report = arguments.partition_chains
    top_report = arguments.top_chains
    own_report = partition_report if level == "partition" else top_report
    if fault in ("wrong_length", "bad_report"):
        own_report = apply_report_fault(fault, own_report, out)
        if level == "partition":
            partition_report = own_report
        else:
            top_report = own_report
    partition_chains = read_chains(partition_report)
    top_chain_list = read_chains(top_report) if level == "top" else []

    cell_files = [Path(path) for path in arguments.cells]
    directions = cell_directions(cell_files)
    text, modules = parse_netlist(arguments.netlist)
    design = "nsu_partition" if level == "partition" else "nsu_top"
    if design not in modules:
        raise CheckError(f"{arguments.netlist} has no module {design}")
    netlist_files = [Path(arguments.netlist)]
    if level == "top":
        _, partition_modules = parse_netlist(arguments.partition_netlist)
        if "nsu_partition" not in partition_modules:
            raise CheckError(f"{arguments.partition_netlist} has no module nsu_partition")
        if "nsu_partition" in modules:
            raise CheckError(f"{arguments.netlist} defines nsu_partition itself")
        modules.update(partition_modules)
        netlist_files.append(Path(arguments.partition_netlist))
    module = modules[design]
    srams = {instance.cell for name in modules for instance in modules[name].instances.values()
             if instance.cell.startswith("RM_IHPSG13_")}
    sram_file = write_sram_models(srams, arguments.srams, out) if srams else None
    if sram_file:
        directions.update(cell_directions([sram_file]))
    partition_module = modules["nsu_partition"]
    directions["nsu_partition"] = dict(partition_module.directions)
    connectivity = Connectivity(module, directions)
    partition_netlist = arguments.netlist if level == "partition" else arguments.partition_netlist
    partition_connectivity = connectivity if level == "partition" else Connectivity(partition_module, directions)
    check_chain_ends(partition_connectivity, partition_chains, partition_report, partition_netlist)
    if level == "top":
        check_chain_ends(connectivity, top_chain_list, top_report, arguments.netlist)

    if level == "partition":
        chains = []
        for chain in partition_chains:
            chain = dict(chain)
            chain["expected"] = chain["length"]
            chain["origin"] = "partition report"
            chains.append(chain)
    else:
        chains = top_chains(connectivity, module, top_chain_list, partition_chains)

    if fault in ("skip_flop", "tie_scd"):
        listed = partition_chains if level == "partition" else top_chain_list
        netlist_files[0] = apply_netlist_fault(fault, text, module, connectivity, listed[0], out)

    longest = max(chain["expected"] for chain in chains)
    # Fill the longest chain, then flush it out entirely, with a margin that gives a measured delay on
    # every chain at least 64 compared bits
    cycles = 2 * longest + 64
    held = read_held_ports(arguments.case_sdc)
    bench = write_bench(module, chains, held, cycles, out)
    files = [str(path) for path in cell_files + ([sram_file] if sram_file else []) + netlist_files + [bench]]
    (out / "files.txt").write_text("\n".join(files) + "\n")
    (out / "chains.json").write_text(json.dumps({"cycles": cycles, "chains": chains}, indent=1) + "\n")
    print(f"{len(chains)} chains, longest {longest} registers, {cycles} shift cycles on {', '.join(sorted({chain['clock'] for chain in chains}))}")


# JUDGEMENT
def measured_delay(stimulus, observed, minimum):
    cycles = len(stimulus)
    for delay in range(0, cycles - minimum + 1):
        if observed[delay:] == stimulus[:cycles - delay]:
            return delay
    return None


def judge(arguments):
    out = Path(arguments.out)
    setup = json.loads((out / "chains.json").read_text())
    chains = setup["chains"]
    cycles = setup["cycles"]
    traces = {}
    for line in (out / "trace.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            raise CheckError(f"trace line does not parse: {line[:60]!r}")
        traces[int(fields[0])] = (fields[1], fields[2])
    lines = [f"{'scan_in':<12} {'scan_out':<12} {'clock':<8} {'expected':>8} {'measured':>8}  result"]
    missed = []
    for index, chain in enumerate(chains):
        if index not in traces:
            raise CheckError(f"the trace has no line for {chain['scan_in']}")
        stimulus, observed = traces[index]
        if len(stimulus) != cycles or len(observed) != cycles:
            raise CheckError(f"the trace of {chain['scan_in']} has {len(observed)} cycles, not {cycles}")
        delay = measured_delay(stimulus, observed, 64)
        result = "pass" if delay == chain["expected"] else "miss"
        if result == "miss":
            missed.append(chain["scan_in"])
        shown = "none" if delay is None else str(delay)
        lines.append(f"{chain['scan_in']:<12} {chain['scan_out']:<12} {chain['clock']:<8} {chain['expected']:>8} {shown:>8}  {result}")
    lines.append(f"{len(chains) - len(missed)} chains pass, {len(missed)} miss")
    (out / "scan_check.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missed:
        message = f"{len(missed)} of {len(chains)} chains miss ({', '.join(missed)})"
        if any(line.split()[4] == "none" for line in lines[1:-1]):
            message += (f". A measured delay of none means that no delay from 0 to {cycles - 64} cycles reproduces "
                        f"the scan_in sequence at scan_out")
        raise CheckError(message)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", choices=("partition", "top"), required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--partition-netlist")
    setup.add_argument("--partition-chains", required=True)
    setup.add_argument("--top-chains")
    setup.add_argument("--case-sdc", required=True)
    setup.add_argument("--cells", nargs="+", required=True)
    setup.add_argument("--srams", required=True)
    setup.add_argument("--fault")
    check = commands.add_parser("judge")
    check.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
        else:
            judge(arguments)
    except (CheckError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
