#!/usr/bin/env python3
# Repair buffer census by net class, with power and net spans

import argparse
import re
import sys
from collections import defaultdict

REPAIR_NAME = re.compile(r"^(wire|load_slew|split|rebuffer|max_cap|max_length|fanout|repeater|buffer|thru_repeater_|fanout_root_)(\d+)$")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|clkinv|clknet)")
TRANSPARENT_CELL = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
CLASSES = ["through-bus", "scan enable", "resets", "high-fanout control", "data"]
FANOUT_LIMIT = 32


def fail(message):
    print(f"repair_buffers: error: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(part) for part in expression[1:-1].split(",") if part.strip()]
    return [plain(expression)] if expression else []


class Netlist:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)

    def add_port(self, direction, name, width):
        names = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[1], width[0] + 1)]
        target = self.inputs if direction == "input" else self.outputs
        target.update(names)


def read_statements(path):
    buffer = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            buffer.append(line)
            if line.endswith(";"):
                yield " ".join(buffer)[:-1].strip()
                buffer = []


def parse_verilog(path):
    netlist = Netlist()
    port_pattern = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")
    instance_pattern = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|[^)]*?)\s*\)")
    aliases = []
    for statement in read_statements(path):
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
            continue
        if keyword in ("input", "output", "inout"):
            match = port_pattern.match(" ".join(statement.split()))
            if not match:
                fail(f"unreadable port declaration: {statement[:80]}")
            width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
            netlist.add_port(match.group(1), plain(match.group(4)), width)
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((plain(left), plain(right)))
            continue
        match = instance_pattern.match(statement)
        if not match:
            fail(f"unreadable statement: {statement[:80]}")
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        netlist.cells[name] = cell
        pins = {}
        for pin, expression in pin_pattern.findall(body):
            nets = split_nets(expression)
            pins[pin] = nets
            for net in nets:
                if re.match(r"^\d+'b[01]$", net):
                    continue
                if pin in OUTPUT_PINS:
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))
        netlist.pins[name] = pins
    for left, right in aliases:
        netlist.loads[right].append((None, left))
    for port in netlist.inputs:
        netlist.driver.setdefault(port, (None, port))
    for port in netlist.outputs:
        netlist.loads[port].append((None, port))
    return netlist


def parse_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        wanted = ["internal_w", "switching_w", "leakage_w", "total_w"]
        if header[:2] != ["instance", "cell"] or any(name not in header for name in wanted):
            fail(f"{path}: unexpected header {header}")
        columns = [header.index(name) for name in wanted]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = tuple(float(fields[column]) for column in columns)
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unreadable line: {line.strip()[:80]}")
    return power


def parse_def(path):
    positions = {}
    scale = 1000.0
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    pin_name = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
    pin_place = re.compile(r"\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    current_pin = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
                if line.startswith("END PINS"):
                    break
            elif section == "components":
                match = component.match(line)
                if match:
                    positions[plain(match.group(1))] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
            elif section == "pins":
                match = pin_name.match(line)
                if match:
                    current_pin = plain(match.group(1))
                    continue
                match = pin_place.search(line)
                if match and current_pin:
                    positions[("port", current_pin)] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
                    current_pin = None
    return positions


def transparent(netlist, name):
    return name is not None and TRANSPARENT_CELL.match(netlist.cells[name]) and not CLOCK_TREE_NAME.match(name) \
        and "A" in netlist.pins[name] and "Y" in netlist.pins[name]


def output_net(netlist, name):
    return netlist.pins[name]["Y"][0]


def find_root(netlist, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver, pin = netlist.driver.get(net, (None, None))
        if driver is None or not transparent(netlist, driver):
            return net, driver, pin
        net = netlist.pins[driver]["A"][0]
    return net, None, None


def expand_tree(netlist, root_net, repair_set):
    nets, buffers, sinks = [], [], []
    depth = 0
    queue = [(root_net, 0)]
    seen = {root_net}
    while queue:
        net, level = queue.pop()
        nets.append(net)
        depth = max(depth, level)
        for name, pin in netlist.loads.get(net, []):
            if name is not None and pin == "A" and transparent(netlist, name):
                buffers.append(name)
                below = output_net(netlist, name)
                if below not in seen:
                    seen.add(below)
                    queue.append((below, level + (name in repair_set)))
            else:
                sinks.append((name, pin))
    return nets, buffers, sinks, depth


def in_thru(name):
    return name is not None and name.startswith("u_thru.")


def reset_name(name):
    return re.search(r"(^|_)(rst|reset)", name.rsplit(".", 1)[-1]) is not None


def classify(netlist, root_net, root_driver, root_pin, sinks):
    if root_driver is None and root_pin == "scan_en":
        return "scan enable"
    if root_driver is None and root_pin in ("rst_n", "hresetn"):
        return "resets"
    if root_driver is not None and (reset_name(root_driver) or reset_name(root_net)):
        return "resets"
    if root_driver is None and (root_pin or "").startswith("dl_in["):
        return "through-bus"
    if in_thru(root_driver):
        return "through-bus"
    for name, pin in sinks:
        if (in_thru(name) and pin == "D") or (name is None and pin.startswith("dl_out[")):
            return "through-bus"
    if len(sinks) > FANOUT_LIMIT:
        return "high-fanout control"
    return "data"


def span(positions, root_driver, root_pin, sinks):
    points = []
    if root_driver is not None:
        points.append(positions.get(root_driver))
    elif root_pin:
        points.append(positions.get(("port", root_pin)))
    for name, pin in sinks:
        points.append(positions.get(name) if name is not None else positions.get(("port", pin)))
    points = [point for point in points if point]
    if not points:
        return None
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def summary(values):
    if not values:
        return "-", "-"
    return f"{sum(values) / len(values):.1f}", f"{max(values):.1f}"


def main():
    parser = argparse.ArgumentParser(description="Classify repair buffers by the net they serve")
    parser.add_argument("netlist", help="Verilog netlist (final.v)")
    parser.add_argument("power", help="per-instance power table (instance, cell, ..., total_w)")
    parser.add_argument("--def", dest="def_file", help="placed DEF for net spans")
    parser.add_argument("--examples", type=int, default=3, help="example nets printed per class")
    parser.add_argument("--list", help="write one line per repair buffer to this TSV")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.power] + ([arguments.def_file] if arguments.def_file else []):
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")

    print(f"reading netlist {arguments.netlist}", flush=True)
    netlist = parse_verilog(arguments.netlist)
    print(f"  {len(netlist.cells)} instances, {len(netlist.driver)} driven nets", flush=True)

    print(f"reading power table {arguments.power}", flush=True)
    power = parse_power(arguments.power)
    print(f"  {len(power)} instances", flush=True)

    positions = {}
    if arguments.def_file:
        print(f"reading positions from {arguments.def_file}", flush=True)
        positions = parse_def(arguments.def_file)
        print(f"  {len(positions)} placed objects", flush=True)

    # Find the repair buffers
    repair = sorted(name for name in netlist.cells
                    if REPAIR_NAME.match(name) and TRANSPARENT_CELL.match(netlist.cells[name]))
    repair_set = set(repair)
    other = defaultdict(int)
    for name, cell in netlist.cells.items():
        if name not in repair_set and TRANSPARENT_CELL.match(cell):
            other[re.sub(r"\d+$", "", name) + "*" if re.search(r"[a-z]\d+$", name) else "other"] += 1
    print(f"found {len(repair)} repair buffers", flush=True)
    for prefix in sorted(set(REPAIR_NAME.match(name).group(1) for name in repair)):
        print(f"  {prefix}*: {sum(1 for name in repair if name.startswith(prefix))}")
    top_other = sorted(other.items(), key=lambda item: -item[1])[:8]
    print("  buffers and inverters not counted: " + ", ".join(f"{prefix} {count}" for prefix, count in top_other))

    # Trace every buffer to its original net
    print("tracing original nets", flush=True)
    trees = {}
    buffer_root = {}
    missing_power = []
    for name in repair:
        root_net, root_driver, root_pin = find_root(netlist, netlist.pins[name]["A"][0])
        if root_net not in trees:
            nets, buffers, sinks, depth = expand_tree(netlist, root_net, repair_set)
            net_class = classify(netlist, root_net, root_driver, root_pin, sinks)
            trees[root_net] = {"driver": root_driver, "pin": root_pin, "sinks": sinks, "class": net_class,
                               "buffers": [buffer for buffer in buffers if buffer in repair_set],
                               "nets": len(nets), "depth": depth, "span": span(positions, root_driver, root_pin, sinks)}
        buffer_root[name] = root_net
        if name not in power:
            missing_power.append(name)
    if not buffer_root:
        fail("no repair buffer was classified")
    if missing_power:
        print(f"  warning: {len(missing_power)} repair buffers have no power entry, e.g. {missing_power[0]}")

    # Count chains and tally per class
    rows = defaultdict(lambda: {"count": 0, "power": 0.0, "own": 0.0, "chain": 0, "prefix": defaultdict(int),
                                "cells": defaultdict(int), "nets": set()})
    listing = []
    for name in repair:
        tree = trees[buffer_root[name]]
        row = rows[tree["class"]]
        row["count"] += 1
        internal, _, leakage, total = power.get(name, (0.0, 0.0, 0.0, 0.0))
        row["power"] += total
        row["own"] += internal + leakage
        row["prefix"][REPAIR_NAME.match(name).group(1)] += 1
        row["cells"][netlist.cells[name].split("_ASAP7")[0]] += 1
        row["nets"].add(buffer_root[name])
        loads = netlist.loads.get(output_net(netlist, name), [])
        chained = bool(loads) and all(load in repair_set and pin == "A" for load, pin in loads)
        row["chain"] += chained
        listing.append((name, netlist.cells[name], tree["class"], buffer_root[name], len(tree["sinks"]),
                        tree["span"], power.get(name, (0.0,) * 4)[3], int(chained)))

    # Report per class
    total_count = sum(row["count"] for row in rows.values())
    total_power = sum(row["power"] for row in rows.values())
    print()
    print(f"{'class':<20} {'buffers':>7} {'chain':>6} {'mW':>7} {'int+lk':>7} {'uW/buf':>7} {'nets':>5} "
          f"{'fanout':>15} {'span um':>15} {'buf/net':>13} {'depth':>13}")
    print(f"{'':<20} {'':>7} {'':>6} {'':>7} {'mW':>7} {'':>7} {'':>5} {'mean':>7}{'max':>8} {'mean':>7}{'max':>8} "
          f"{'mean':>6}{'max':>7} {'mean':>6}{'max':>7}")
    for net_class in CLASSES:
        row = rows.get(net_class)
        if not row:
            print(f"{net_class:<20} {0:>7}")
            continue
        nets = [trees[net] for net in row["nets"]]
        fanout_mean, fanout_max = summary([len(tree["sinks"]) for tree in nets])
        span_mean, span_max = summary([tree["span"] for tree in nets if tree["span"] is not None])
        per_net_mean, per_net_max = summary([len(tree["buffers"]) for tree in nets])
        depth_mean, depth_max = summary([tree["depth"] for tree in nets])
        print(f"{net_class:<20} {row['count']:>7} {row['chain']:>6} {row['power'] * 1e3:>7.3f} {row['own'] * 1e3:>7.3f} "
              f"{row['power'] * 1e6 / row['count']:>7.2f} {len(nets):>5} {fanout_mean:>7}{fanout_max:>8} "
              f"{span_mean:>7}{span_max:>8} {per_net_mean:>6}{per_net_max:>7} {depth_mean:>6}{depth_max:>7}")
    print(f"{'total':<20} {total_count:>7} {sum(row['chain'] for row in rows.values()):>6} "
          f"{total_power * 1e3:>7.3f} {sum(row['own'] for row in rows.values()) * 1e3:>7.3f} "
          f"{total_power * 1e6 / total_count:>7.2f} {len(trees):>5}")

    # Show names, cells and example nets
    for net_class in CLASSES:
        row = rows.get(net_class)
        if not row:
            continue
        print(f"\n{net_class}")
        print("  names: " + ", ".join(f"{prefix}* {count}" for prefix, count in sorted(row["prefix"].items())))
        print("  cells: " + ", ".join(f"{cell} {count}" for cell, count in
                                      sorted(row["cells"].items(), key=lambda item: -item[1])))
        examples = sorted(row["nets"], key=lambda net: -len(trees[net]["buffers"]))[:arguments.examples]
        for net in examples:
            tree = trees[net]
            source = tree["driver"] or f"port {tree['pin']}"
            extent = f"{tree['span']:.1f} um" if tree["span"] is not None else "no span"
            print(f"  {net}: driver {source}, {len(tree['sinks'])} loads, {extent}, "
                  f"{len(tree['buffers'])} repair buffers, {tree['depth']} deep")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("buffer\tcell\tclass\toriginal_net\tfanout\tspan_um\ttotal_w\tchain\n")
            for name, cell, net_class, net, fanout, extent, watts, chained in listing:
                extent_text = f"{extent:.2f}" if extent is not None else ""
                handle.write(f"{name}\t{cell}\t{net_class}\t{net}\t{fanout}\t{extent_text}\t{watts:.4e}\t{chained}\n")
        print(f"\nwrote {arguments.list}")


if __name__ == "__main__":
    main()
