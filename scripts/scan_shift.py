# Scan chain trace for the shift simulation
import argparse
import os
import re
import sys
import traceback
from collections import deque

KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed"}
SUPPLY_PINS = {"VDD", "VSS", "VPWR", "VGND", "VNW", "VPW", "VBP", "VBN"}

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S"
)


class Failure(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


def plain(net):
    return net[1:] if net.startswith("\\") else net


# Cell library

class Cell:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.assigns = []
        self.clocked = []
        self.kind = None
        self.invert = False
        self.edge = None
        self.chain_output = None


def read_cells(path):
    cells = {}
    cell = None
    with open(path) as handle:
        text = handle.read()
    lines = iter(text.splitlines())
    for line in lines:
        line = line.strip()
        found = re.match(r"module\s+(\S+?)\s*\((.*)\)\s*;", line)
        if found:
            cell = Cell(found.group(1))
            cell.ports = [port.strip() for port in found.group(2).split(",") if port.strip()]
            continue
        if cell is None:
            continue
        if line == "endmodule":
            cells[cell.name] = cell
            cell = None
            continue
        found = re.match(r"(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", line)
        if found:
            cell.direction[found.group(2)] = found.group(1)
            continue
        found = re.match(r"assign\s+(\S+)\s*=\s*(.+);", line)
        if found:
            cell.assigns.append((found.group(1), found.group(2)))
            continue
        found = re.match(r"always\s*@\((posedge|negedge)\s+(\w+)\)", line)
        if found:
            target = re.match(r"(\w+)\s*<=\s*(\w+)\s*;", next(lines).strip())
            if not target:
                raise Failure(f"{path}: unexpected flop body in {cell.name}")
            cell.clocked.append((found.group(1), found.group(2), target.group(1), target.group(2)))
            continue
        if line.startswith("always"):
            cell.clocked.append(("level", None, None, None))
    return cells


def python_expression(expression):
    expression = re.sub(r"1'h([01])", r"\1", expression)
    expression = re.sub(r"(\S+)\s*\?\s*(\S+)\s*:\s*(\S+)", r"(\2 if \1 else \3)", expression)
    if not re.fullmatch(r"[\w\s~&|^()]+", expression):
        return None
    return expression


def evaluate(cell, inputs, state=None):
    values = dict(inputs)
    if state:
        values.update(state)
    for _ in range(len(cell.assigns) + 1):
        changed = False
        for target, expression in cell.assigns:
            code = python_expression(expression)
            if code is None:
                return None
            try:
                value = eval(code, {}, values) & 1
            except NameError:
                continue
            if values.get(target) != value:
                values[target] = value
                changed = True
        if not changed:
            break
    return values


def classify(cell):
    inputs = [port for port in cell.ports if cell.direction.get(port) == "input"]
    outputs = [port for port in cell.ports if cell.direction.get(port) == "output"]
    if cell.clocked:
        if any(edge == "level" for edge, _, _, _ in cell.clocked):
            cell.kind = "latch"
            return
        cell.kind = "flop"
        cell.edge = cell.clocked[0][0]
        if not {"SI", "SE"} <= set(inputs) or len(outputs) != 1:
            return
        # Find the SI to output polarity with the scan enable high
        results = []
        for bit in (0, 1):
            values = evaluate(cell, {"SI": bit, "SE": 1, "D": 1 - bit, cell.clocked[0][1]: 0})
            if values is None:
                return
            state = {register: values.get(source) for _, _, register, source in cell.clocked}
            if None in state.values():
                return
            values = evaluate(cell, {"SI": bit, "SE": 1, "D": 1 - bit}, state)
            results.append(values.get(outputs[0]))
        if results == [0, 1]:
            cell.kind, cell.invert = "scan", False
        elif results == [1, 0]:
            cell.kind, cell.invert = "scan", True
        cell.chain_output = outputs[0]
        return
    if len(outputs) != 1 or len(inputs) not in (1, 2):
        return
    table = []
    for code in range(1 << len(inputs)):
        values = evaluate(cell, {port: (code >> place) & 1 for place, port in enumerate(inputs)})
        if values is None or outputs[0] not in values:
            return
        table.append(values[outputs[0]])
    if table == [0, 1]:
        cell.kind = "buffer"
    elif table == [1, 0]:
        cell.kind, cell.invert = "buffer", True
    elif table == [0, 0, 0, 1]:
        cell.kind = "and2"


def read_model_ports(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    models = {}
    for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        cell = Cell(found.group(1))
        cell.kind = "model"
        declaration = r"\b(input|output|inout)\s+(?:(?:wire|reg|logic)\s+)?(?:\[[^\]]*\]\s*)?" \
                      r"(\w+(?:\s*,\s*(?!input\b|output\b|inout\b)\w+)*)"
        for port in re.finditer(declaration, found.group(2)):
            for name in re.split(r"\s*,\s*", port.group(2)):
                if name not in KEYWORDS:
                    cell.direction[name] = port.group(1)
                    cell.ports.append(name)
        models[cell.name] = cell
    return models


# Netlist

def expand(netlist, name, selection):
    if selection is None:
        selection = netlist.widths.get(name)
    if selection is None:
        return [name]
    high, low = selection
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.text = re.sub(r"/\*.*?\*/", lambda found: re.sub(r"\S", " ", found.group(0)), self.text, flags=re.S)
        self.text = re.sub(r"(?<!\\)//[^\n]*", "", self.text)
        matches = list(TOKEN.finditer(self.text))
        self.tokens = [found.group(0) for found in matches]
        self.places = [found.start() for found in matches]
        self.index = 0

    def line(self):
        place = self.places[min(self.index, len(self.places) - 1)] if self.places else 0
        return self.text.count("\n", 0, place) + 1

    def fail(self, message):
        raise Failure(f"{self.path}:{self.line()}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if not (token.startswith("\\") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token)):
            self.fail(f"expected a name, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def declared_names(self, netlist):
        # Read a declaration's range and names up to its semicolon
        selection = self.range()
        names = []
        while True:
            name = self.identifier()
            if selection is not None:
                netlist.widths[name] = selection
            names.append(name)
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")
        return names

    def expression(self, netlist):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take("{")
            nets = self.expression(netlist)
            while self.peek() == ",":
                self.take(",")
                nets += self.expression(netlist)
            self.take("}")
            return nets
        if "'" in token:
            self.take()
            return [None]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return expand(netlist, name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return expand(netlist, name, None)

    def parse(self):
        netlist = Netlist()
        self.take("module")
        netlist.top = self.identifier()
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout"):
                self.take()
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                for name in self.declared_names(netlist):
                    netlist.ports[name] = token
            elif token in ("wire", "tri", "supply0", "supply1"):
                self.take()
                self.declared_names(netlist)
            elif token == "assign":
                self.take()
                target = self.expression(netlist)
                self.take("=")
                source = self.expression(netlist)
                self.take(";")
                if len(target) != len(source):
                    self.fail("assign of unequal widths")
                netlist.assigns += list(zip(target, source))
            elif token is not None and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
                master = self.take()
                if self.peek() == "#":
                    self.fail("parameterized instance")
                name = self.identifier()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    if self.peek() != ".":
                        self.fail(f"connection by position on {plain(name)}")
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    connections[pin] = self.expression(netlist)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                netlist.instances.append((master, name, connections))
            else:
                self.fail(f"unparsed statement at '{token}'")
        if self.peek() is not None:
            self.fail("more than one module, the netlist is not flat")
        return netlist


# Connectivity

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.pins = []
        for name, direction in netlist.ports.items():
            for bit in expand(netlist, name, None):
                if direction == "input":
                    self.drive(bit, ("port", name, bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", name, bit))
        for index, (master, name, connections) in enumerate(netlist.instances):
            cell = cells.get(master)
            pins = {}
            for pin, nets in connections.items():
                direction = cell.direction.get(pin) if cell else None
                if cell is not None and direction is None:
                    raise Failure(f"{master} {plain(name)} has no pin {pin} in its model")
                for offset, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - offset}]"
                    pins[key] = net
                    if net is None:
                        continue
                    if direction == "output":
                        self.drive(net, ("cell", index, key))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append(("cell", index, key))
            self.pins.append(pins)
        for number, (target, source) in enumerate(netlist.assigns):
            self.pins.append({"A": source, "Y": target})
            index = len(netlist.instances) + number
            if source is not None:
                self.loads.setdefault(source, []).append(("cell", index, "A"))
            self.drive(target, ("cell", index, "Y"))

    def drive(self, net, who):
        if net in self.driver:
            self.driver[net] = ("multiple",)
        else:
            self.driver[net] = who

    def master(self, index):
        if index >= len(self.netlist.instances):
            return None
        return self.netlist.instances[index][0]

    def name(self, index):
        if index >= len(self.netlist.instances):
            return f"assign {plain(self.pins[index]['Y'])}"
        return plain(self.netlist.instances[index][1])

    def cell(self, index):
        master = self.master(index)
        if master is None:
            assign = Cell("assign")
            assign.kind = "buffer"
            return assign
        return self.cells.get(master)

    def buffer_pins(self, index):
        cell = self.cell(index)
        if cell.name == "assign":
            return "A", "Y", False
        inputs = [port for port in cell.ports if cell.direction.get(port) == "input"]
        outputs = [port for port in cell.ports if cell.direction.get(port) == "output"]
        return inputs[0], outputs[0], cell.invert

    def back(self, net):
        # Walk back through buffers and inverters to the first other driver
        inversions = 0
        for _ in range(1000):
            who = self.driver.get(net)
            if who is None or who[0] != "cell":
                return who, inversions, net
            cell = self.cell(who[1])
            if cell is None or cell.kind != "buffer":
                return who, inversions, net
            source, _, invert = self.buffer_pins(who[1])
            inversions += invert
            net = self.pins[who[1]].get(source)
            if net is None:
                return None, inversions, net
        raise Failure(f"buffer loop behind net {plain(net)}")

    def forward(self, net):
        # Collect the loads reached through buffers and inverters, with their inversions
        reached = []
        queue = deque([(net, 0, 0)])
        seen = {net}
        while queue:
            net, inversions, depth = queue.popleft()
            for load in self.loads.get(net, []):
                if load[0] == "cell":
                    cell = self.cell(load[1])
                    if cell is not None and cell.kind == "buffer":
                        _, output, invert = self.buffer_pins(load[1])
                        following = self.pins[load[1]].get(output)
                        if following is not None and following not in seen:
                            seen.add(following)
                            queue.append((following, inversions + invert, depth + 1))
                        continue
                reached.append((load, inversions, depth))
        return reached


# Chains

def describe(graph, who):
    if who is None:
        return "nothing"
    if who[0] == "port":
        return f"port {who[2]}"
    if who[0] == "multiple":
        return "more than one driver"
    return f"{graph.master(who[1]) or 'assign'} {graph.name(who[1])} pin {who[2]}"


def output_gate(graph, index, test_port):
    port = f"scan_out[{index}]"
    who, inversions, _ = graph.back(port)
    if who is None or who[0] != "cell" or graph.cell(who[1]) is None or graph.cell(who[1]).kind != "and2":
        raise Failure(f"chain {index}: {port} is driven by {describe(graph, who)}, not by an AND gate")
    gate = who[1]
    cell = graph.cell(gate)
    inputs = [port for port in cell.ports if cell.direction.get(port) == "input"]
    data = []
    for pin in inputs:
        source, enable_inversions, _ = graph.back(graph.pins[gate].get(pin))
        if source is not None and source[0] == "port" and source[2] == test_port and enable_inversions % 2 == 0:
            continue
        data.append(pin)
    if len(data) != 1:
        raise Failure(f"chain {index}: gate {graph.name(gate)} on {port} is not enabled by {test_port}")
    return gate, data[0], inversions


def trace(graph, index, owner):
    port = f"scan_in[{index}]"
    gate, data_pin, inversions = output_gate(graph, index, "test_mode")
    if graph.driver.get(port, (None,))[0] != "port":
        raise Failure(f"chain {index}: {port} is not an input port")
    flops = []
    buffers = 0
    net = port
    previous = port
    while True:
        stops = []
        if graph.driver.get(net, (None,))[0] == "multiple":
            raise Failure(f"chain {index}: net {plain(net)} after {previous} has more than one driver")
        for load, through, depth in graph.forward(net):
            if load[0] != "cell":
                continue
            cell = graph.cell(load[1])
            if load[1] == gate and load[2] == data_pin:
                stops.append((load, through, depth))
            elif cell is not None and cell.kind == "scan" and load[2] == "SI":
                stops.append((load, through, depth))
        if not stops:
            raise Failure(f"chain {index} broken after {previous} (stage {len(flops)}): no SI pin or scan_out gate follows")
        if len(stops) > 1:
            names = ", ".join(graph.name(load[1]) for load, _, _ in stops[:4])
            raise Failure(f"chain {index} forks after {previous} (stage {len(flops)}) to {names}")
        (load, through, depth), = stops
        inversions += through
        buffers += depth
        if load[1] == gate:
            break
        flop = load[1]
        if flop in owner:
            where = "twice on" if owner[flop] == index else f"on chain {owner[flop]} and"
            raise Failure(f"flop {graph.name(flop)} is {where} chain {index}")
        cell = graph.cell(flop)
        if cell.edge != "posedge":
            raise Failure(f"chain {index}: {graph.name(flop)} is a falling-edge flop, which the shift check does not handle")
        owner[flop] = index
        flops.append(flop)
        inversions += cell.invert
        net = graph.pins[flop].get(cell.chain_output)
        previous = graph.name(flop)
        if net is None:
            raise Failure(f"chain {index} broken at {previous}: {cell.chain_output} is unconnected")
    if not flops:
        raise Failure(f"chain {index} is empty")
    return flops, inversions, buffers


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
                raise Failure(f"{path}: unparsed line '{line.strip()}'")
            chains[int(words[0])] = (int(words[2]), words[3].replace("\\", ""), words[4].replace("\\", ""))
    return chains


# Simulation inputs

CLOCK_GATE_MODEL = "tb/models/ICGx2_ASAP7_75t_L.v"


def clock_gate(name):
    # Reuse the bench's ICGx2 model under another size's name
    with open(CLOCK_GATE_MODEL) as handle:
        text = handle.read()
    return re.sub(r"\bmodule\s+ICGx2_ASAP7_75t_L\b", f"module {name}", text)


def write_stubs(path, netlist, cells):
    masters = {}
    for master, name, connections in netlist.instances:
        masters.setdefault(master, set()).update(connections)
    text = ["// Physical-only cells and clock gates, written by scripts/scan_shift.py", ""]
    empty = []
    for master in sorted(masters):
        if master in cells:
            continue
        pins = masters[master]
        if re.match(r"ICGx\w+_ASAP7_75t_\w+$", master) and pins <= {"CLK", "ENA", "SE", "GCLK"}:
            text.append(clock_gate(master))
        elif pins <= SUPPLY_PINS:
            ports = f" ({', '.join(sorted(pins))})" if pins else ""
            text.append(f"module {master}{ports};")
            for pin in sorted(pins):
                text.append(f"  inout {pin};")
            text.append("endmodule")
            text.append("")
            empty.append(master)
        else:
            raise Failure(f"no simulation model for {master} (pins {', '.join(sorted(pins))})")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return empty


def write_instance(path, netlist, chains):
    driven = {"clk_core", "hclk", "rst_n", "hresetn", "test_mode", "scan_en", "scan_in"}
    lines = [f"// Device under test, written by scripts/scan_shift.py", "", f"{netlist.top} dut ("]
    connections = []
    for name, direction in netlist.ports.items():
        if name == "scan_out":
            connections.append(f"  .{name}(scan_out)")
        elif name in driven:
            connections.append(f"  .{name}({name})")
        elif direction == "input":
            connections.append(f"  .{name}('0)")
        else:
            connections.append(f"  .{name}()")
    missing = (driven | {"scan_out"}) - set(netlist.ports)
    if missing:
        raise Failure(f"netlist has no port {', '.join(sorted(missing))}")
    for name in ("scan_in", "scan_out"):
        high, low = netlist.widths.get(name, (0, 0))
        if abs(high - low) + 1 != chains:
            raise Failure(f"{name} is {abs(high - low) + 1} bits wide, expected {chains}")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--report")
    options = parser.parse_args()

    try:
        say(f"reading cell functions from {options.cells}")
        cells = read_cells(options.cells)
        for cell in cells.values():
            classify(cell)
        for path in options.models:
            cells.update(read_model_ports(path))

        say(f"reading {options.netlist}")
        netlist = Parser(options.netlist).parse()
        say(f"{len(netlist.instances)} instances, {len(netlist.ports)} ports in {netlist.top}")
        os.makedirs(options.out, exist_ok=True)
        write_instance(os.path.join(options.out, "scan_shift_dut.svh"), netlist, options.chains)
        graph = Graph(netlist, cells)

        # Trace every chain from its scan input
        owner = {}
        chains = []
        for index in range(options.chains):
            flops, inversions, buffers = trace(graph, index, owner)
            chains.append((flops, inversions))
            state = "inverting" if inversions % 2 else "non-inverting"
            say(f"chain {index:2d} {len(flops):5d} flops, inversions {inversions} ({state}), buffering cells {buffers}, "
                f"{graph.name(flops[0])} to {graph.name(flops[-1])}")

        # Check that every flop is on a chain, apart from the spare flops whose clock is still tied off
        loose = []
        spares = 0
        for index, (master, name, _) in enumerate(netlist.instances):
            cell = cells.get(master)
            if cell is not None and cell.kind in ("scan", "flop", "latch") and index not in owner:
                clock = plain(graph.pins[index].get("CLK") or "")
                if plain(name).startswith("spare_") and re.match(r"^spare_\d+_low_\d+$", clock):
                    spares += 1
                else:
                    loose.append(f"{plain(name)} ({master})")
        if loose:
            raise Failure(f"{len(loose)} flops or latches are on no chain: {', '.join(loose[:5])}")
        total = sum(len(flops) for flops, _ in chains)
        say(f"traced {len(chains)} chains, {total} flops, every flop on one chain but {spares} spare flops")

        # Compare with the flow's own chain report
        if options.report and os.path.exists(options.report):
            report = read_report(options.report)
            differences = []
            for index, (flops, _) in enumerate(chains):
                mine = (len(flops), graph.name(flops[0]), graph.name(flops[-1]))
                if report.get(index) != mine:
                    differences.append(index)
            if differences or len(report) != len(chains):
                say(f"note: {options.report} differs on chains {differences or 'count'}, so it may be stale")
            else:
                say(f"lengths and end flops agree with {options.report}")

        empty = write_stubs(os.path.join(options.out, "stubs.v"), netlist, cells)
        if empty:
            say(f"physical-only cells left empty: {', '.join(empty)}")
        with open(os.path.join(options.out, "chains.txt"), "w") as handle:
            for index, (flops, inversions) in enumerate(chains):
                handle.write(f"{index} {len(flops)} {inversions % 2}\n")
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    except Exception as error:
        traceback.print_exc()
        say(f"FAIL chain trace stopped on {type(error).__name__}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
