import argparse
import os
import re
import sys

CHAIN_CLOCKS = ["core_clk"] * 11 + ["link0_clk", "link1_clk", "link2_clk", "link3_clk", "ring_clk"]
MAX_LENGTH = 700
SYNC_SCOPE = re.compile(r"(^|\.)u_[A-Za-z0-9_]*(sync|reset)[A-Za-z0-9_]*\.")


# LIBERTY
def read_liberty(path, cells):
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            window = re.split(r"\b(?:pin|bus)\s*\(", body[pin.end():pin.end() + 20000])[0]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", window)
            function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", window, re.M)
            if pin.group(2) not in pins:
                pins[pin.group(2)] = {
                    "direction": direction.group(1) if direction else "unknown",
                    "function": function.group(1).replace(" ", "").replace("(", "").replace(")", "") if function else None,
                }
        cells[name] = {
            "pins": pins,
            "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)),
            "clock_gate": "clock_gating_integrated_cell" in body,
        }


def cell_role(cell):
    # scan flop, buffer, inverter, clock gate or other
    pins = cell["pins"]
    if "SCD" in pins and "SCE" in pins and cell["sequential"]:
        return "scan_flop"
    if cell["clock_gate"]:
        return "clock_gate"
    if cell["sequential"]:
        return "flop"
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]]["function"]
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    return "other"


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|[(){},;.=]|\S")


def read_netlist(path, module):
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S))
    position = 0
    while not (tokens[position] == "module" and tokens[position + 1] == module):
        position += 1
        if position + 1 >= len(tokens):
            raise SystemExit(f"module {module} not found in {path}")
    ports = {}
    instances = {}
    aliases = []

    def net_name(index):
        name = tokens[index]
        if name.startswith("\\"):
            name = name[1:]
        if index + 1 < len(tokens) and tokens[index + 1].startswith("["):
            return name + tokens[index + 1].replace(" ", ""), index + 2
        return name, index + 1

    def expression(index):
        # one net, a constant or a concatenation, as a list of net names
        if tokens[index] == "{":
            nets = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                more, index = expression(index)
                nets.extend(more)
            return nets, index + 1
        if "'" in tokens[index]:
            return ["const:" + tokens[index]], index + 1
        name, index = net_name(index)
        return [name], index

    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position].startswith("["):
                high, low = (int(value) for value in tokens[position][1:-1].split(":"))
                width = (high, low)
                position += 1
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if keyword != "wire":
                        ports[name] = (keyword, width)
                position += 1
        elif keyword == "assign":
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            aliases.extend(zip(left, right))
        elif keyword == "module":
            while tokens[position] != ";":
                position += 1
        elif keyword != ";":
            cell = keyword
            name, position = net_name(position + 1)
            connections = {}
            position += 1
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        connections[pin] = []
                    else:
                        connections[pin], position = expression(position)
                    position += 1
                else:
                    position += 1
            instances[name] = (cell, connections)
            position += 1
            continue
        position += 1
    return ports, instances, aliases


class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.ports, self.instances, aliases = read_netlist(netlist, "malanga_tof")
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)
        self.drivers = {}
        self.loads = {}
        self.port_of = {}
        for port, (direction, width) in self.ports.items():
            bits = [port] if width is None else [f"{port}[{index}]" for index in range(min(width), max(width) + 1)]
            for bit in bits:
                net = self.find(bit)
                self.port_of.setdefault(net, []).append((direction, bit))
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
        self.unknown_cells = set()
        for name, (cell, connections) in self.instances.items():
            if cell not in cells:
                self.unknown_cells.add(cell)
                continue
            pins = cells[cell]["pins"]
            for pin, nets in connections.items():
                direction = pins.get(pin, {}).get("direction", "unknown")
                for net in nets:
                    net = self.find(net)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def role(self, instance):
        return cell_role(self.cells[self.instances[instance][0]])

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return self.find(nets[0]) if len(nets) == 1 else None

    def output_pin(self, instance):
        pins = self.cells[self.instances[instance][0]]["pins"]
        return [pin for pin, data in pins.items() if data["direction"] == "output"][0]

    def input_pin(self, instance):
        pins = self.cells[self.instances[instance][0]]["pins"]
        return [pin for pin, data in pins.items() if data["direction"] == "input"][0]

    def fanout(self, net, inverted=False, seen=None):
        # scan data pins and output ports reached through buffers and inverters
        seen = seen if seen is not None else set()
        if net in seen:
            return [], []
        seen.add(net)
        scan_inputs = []
        outputs = [(bit, inverted) for direction, bit in self.port_of.get(net, []) if direction == "output"]
        for instance, pin in self.loads.get(net, []):
            role = self.role(instance)
            if role == "scan_flop" and pin == "SCD":
                scan_inputs.append((instance, inverted))
            elif role in ("buffer", "inverter"):
                more_inputs, more_outputs = self.fanout(
                    self.net(instance, self.output_pin(instance)), inverted ^ (role == "inverter"), seen)
                scan_inputs.extend(more_inputs)
                outputs.extend(more_outputs)
        return scan_inputs, outputs

    def clock_root(self, instance):
        net = self.net(instance, "CLK")
        for _ in range(200):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return "undriven" if not drivers else "multiply driven"
            driver, pin = drivers[0]
            if driver == "port":
                return pin
            role = self.role(driver)
            if role in ("buffer", "inverter"):
                net = self.net(driver, self.input_pin(driver))
            elif role == "clock_gate":
                net = self.net(driver, "CLK")
            else:
                return f"logic ({self.instances[driver][0]} {driver})"
        return "loop"

    def source_flop(self, net):
        # the flop whose output reaches this net through buffers, if any
        for _ in range(200):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] == "port":
                return None
            driver = drivers[0][0]
            role = self.role(driver)
            if role in ("scan_flop", "flop"):
                return driver
            if role != "buffer":
                return None
            net = self.net(driver, self.input_pin(driver))
        return None

    def first_stage(self, flop, clocks):
        # A flop inside a synchroniser whose data does not come from a flop of the same synchroniser,
        # or any flop that captures a flop of another clock directly.
        source = self.source_flop(self.net(flop, "D"))
        if source is not None and self.clock_root(source) != clocks[flop]:
            return True
        scope = SYNC_SCOPE.search(flop)
        if scope is None:
            return False
        prefix = flop[:scope.end()]
        return source is None or not source.startswith(prefix)


def trace(args):
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    design = Design(args.netlist, cells)
    failures = []
    if design.unknown_cells:
        failures.append("cells without a Liberty model: " + " ".join(sorted(design.unknown_cells)))

    scan_flops = [name for name in design.instances
                  if design.instances[name][0] in cells and design.role(name) == "scan_flop"]
    plain_flops = [name for name in design.instances
                   if design.instances[name][0] in cells and design.role(name) == "flop"]
    clocks = {flop: design.clock_root(flop) for flop in scan_flops}

    chains = []
    on_chain = {}
    for chain, expected_clock in enumerate(CHAIN_CLOCKS):
        net = design.find(f"scan_in[{chain}]")
        inverted = False
        flops = []
        problem = None
        ending = None
        while problem is None and ending is None:
            scan_inputs, outputs = design.fanout(net, inverted)
            own_outputs = [output for output in outputs if output[0] == f"scan_out[{chain}]"]
            other_outputs = [output[0] for output in outputs if output[0].startswith("scan_out[") and output not in own_outputs]
            if other_outputs:
                problem = f"reaches {other_outputs[0]}"
            elif len(scan_inputs) > 1:
                problem = f"fans out to {len(scan_inputs)} scan inputs after {len(flops)} flops"
            elif scan_inputs and own_outputs:
                problem = f"reaches scan_out[{chain}] and a scan input after {len(flops)} flops"
            elif own_outputs:
                ending = own_outputs[0][1]
            elif not scan_inputs:
                problem = f"broken after {len(flops)} flops" + (f" ({flops[-1]})" if flops else "")
            else:
                flop, inverted = scan_inputs[0]
                if flop in on_chain:
                    problem = f"{flop} already on chain {on_chain[flop]}"
                    break
                on_chain[flop] = chain
                flops.append(flop)
                net = design.net(flop, "Q")
                if net is None:
                    problem = f"{flop} has no Q net"
        domains = sorted({clocks[flop] for flop in flops})
        if problem is None and not flops:
            problem = "no flops"
        if problem is None and domains != [expected_clock]:
            strays = [flop for flop in flops if clocks[flop] != expected_clock]
            problem = f"crosses into {','.join(d for d in domains if d != expected_clock)} ({strays[0]})"
        if problem is None and len(flops) > MAX_LENGTH:
            problem = f"longer than {MAX_LENGTH}"
        if problem is None and design.first_stage(flops[-1], clocks):
            problem = f"ends on a synchroniser first stage ({flops[-1]})"
        chains.append((chain, expected_clock, len(flops), int(bool(ending)), problem or "ok"))

    missing = [flop for flop in scan_flops if flop not in on_chain]
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")

    with open(os.path.join(args.work, "chains.tsv"), "w") as table:
        for chain, clock, length, inverted, result in chains:
            table.write(f"{chain}\t{clock}\t{length}\t{inverted}\t{result}\n")
        for failure in failures:
            table.write(f"design\t-\t-\t-\t{failure}\n")
    print(f"traced {len(scan_flops)} scan flops, {len(on_chain)} on chains")


def report(args):
    chains = [line.rstrip("\n").split("\t") for line in open(os.path.join(args.work, "chains.tsv"))]
    shifts = {}
    if os.path.exists(args.simulation):
        for line in open(args.simulation):
            fields = line.split()
            if len(fields) >= 4 and fields[:2] == ["SCAN", "chain"]:
                shifts[int(fields[2])] = fields[3:]

    passed = True
    lines = []
    for chain, clock, length, inverted, result in chains:
        if chain == "design":
            lines.append(f"  design: {result}")
            passed = False
            continue
        shift = shifts.get(int(chain))
        if shift is None:
            verdict = "no simulation result"
        elif shift[0] != "seen":
            verdict = "pattern never seen at scan_out"
        elif int(shift[1]) != int(length) or shift[2] != ("inverted" if inverted == "1" else "true"):
            verdict = f"pattern after {shift[1]} cycles ({shift[2]})"
        else:
            verdict = f"pattern after {shift[1]} cycles"
        good = result == "ok" and verdict == f"pattern after {length} cycles"
        passed &= good
        lines.append(f"  chain {int(chain):2d} {clock:10s} {int(length):4d} flops  "
                     f"trace {result}, shift {verdict}: {'pass' if good else 'FAIL'}")
    print("SCAN PASS" if passed else "SCAN FAIL")
    print("\n".join(lines))
    return 0 if passed else 1


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
trace_command = commands.add_parser("trace")
trace_command.add_argument("netlist")
trace_command.add_argument("work")
trace_command.add_argument("liberty", nargs="+")
report_command = commands.add_parser("report")
report_command.add_argument("work")
report_command.add_argument("simulation")
options = parser.parse_args()
if options.command == "trace":
    trace(options)
else:
    sys.exit(report(options))
