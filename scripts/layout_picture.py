# Layout picture by unit

import collections
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

GENERATOR = "scripts/layout_picture.py"
CHANGE_NET_PREFIX = "clip_"

# Units in data-flow order: legend label, colour
UNITS = [
    ("tx_ingress", "Tx ingress", 0xe6194b),
    ("serial", "Serializer", 0xf58231),
    ("nco", "NCO and rotator", 0xd4b000),
    ("expand", "Expansion", 0x9ccc2a),
    ("halfband", "Half-band", 0x3cb44b),
    ("delay", "Delay", 0x42d4f4),
    ("fir", "FIR", 0x4363d8),
    ("rx", "Rx", 0x911eb4),
    ("window", "Windows", 0xf032e6),
    ("adapt", "Adaptation", 0x469990),
    ("ahb", "AHB and handshake", 0x9a6324),
    ("thru1", "Through-bus stage 1", 0x800000),
    ("thru2", "Through-bus stage 2", 0x000075),
    ("clock", "Clock and reset", 0x000000),
]
FLOW_CLASSES = [
    ("clock_tree", "Clock tree", 0x8c8c8c),
    ("flow", "Flow buffers and ties", 0xc8c8c8),
    ("spare", "Spare cells and their ties", 0xff0000),
]

# Hierarchy prefix of a flat instance name to unit
PREFIXES = {
    "u_tx_ingress.": "tx_ingress",
    "u_serial.": "serial",
    "u_nco.": "nco",
    "u_expand.": "expand",
    "u_halfband.": "halfband",
    "u_delay.": "delay",
    "u_fir.": "fir",
    "u_rx.": "rx",
    "u_window.": "window",
    "u_adapt.": "adapt",
    "u_ahb.": "ahb",
    "u_cfg_cdc.": "ahb",
    "u_thru.stage1": "thru1",
    "u_thru.stage2": "thru2",
    "u_clkgen.": "clock",
    "u_rstgen.": "clock",
}

# Names the flow gives to the cells it adds
CLOCK_TREE_NAMES = re.compile(r"^clkbuf_\w+$|^clk_core_root_\w$|^clk_(core|half|quarter)_(far|east|north)_\w+$|_clock_buffer$|"
                              r"^clk_(core|half|quarter)_(drive|balance_\d+)$")
FLOW_NAMES = re.compile(r"^(hold|load_slew|max_length|wire|rebuffer|split|clone|input|output|"
                        r"scan_en_buffer|scan_out_buffer_|scan_out_gate_|test_mode_buffer)\d*$")
SYNTH_NAMES = re.compile(r"^_\d+_$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TIE_CELLS = re.compile(r"^TIE(HI|LO)")

# Pins that carry no data, so they say nothing about the unit of a driver
TRACE_SKIP_PINS = {"CLK", "clk", "SE", "SI"}

# Pin groups on the die edge: legend label, colour, name pattern
PIN_GROUPS = [
    ("Tx tap", 0xe6194b, r"^tx_"),
    ("Rx in and out", 0x911eb4, r"^rx_"),
    ("Decode return", 0xf032e6, r"^dec_"),
    ("AHB", 0x9a6324, r"^h"),
    ("Through-bus in", 0x800000, r"^dl_in"),
    ("Through-bus out", 0x000075, r"^dl_out"),
    ("Clock, reset, test, scan", 0x000000, r"^(clk_|rst_n|align_pulse|test_mode|scan_)"),
]

# Macro labels, from the instance name
MACRO_ROLES = [
    (re.compile(r"^u_window\.g_buffer\\\[(\d)\\\]\.g_parity\\\[(\d)\\\]\.u_basis\.u_macro$"), "BASIS"),
    (re.compile(r"^u_window\.g_buffer\\\[(\d)\\\]\.g_parity\\\[(\d)\\\]\.u_output\.u_macro$"), "OUTPUT"),
    (re.compile(r"^u_delay\.g_antenna\\\[(\d)\\\]\.u_rf\.u_macro$"), "DELAY"),
]


def fail(message):
    print(f"layout_picture: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(lef_dir):
    masters = {}
    sites = {}
    try:
        names = sorted(name for name in os.listdir(lef_dir) if name.endswith(".lef"))
    except OSError as error:
        fail(f"cannot list LEF directory {lef_dir}: {error}")
    if not names:
        fail(f"no LEF files in {lef_dir}")
    for name in names:
        macro = site = pin = None
        with open(os.path.join(lef_dir, name)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": "", "pins": {}}
                    masters[words[1]] = macro
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if pin is None and macro is not None:
                        macro["size"] = size
                    elif site is not None:
                        sites[site] = size
                elif words[0] == "CLASS" and macro is not None and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif site is not None and words[1] == site:
                        site = None
                    elif macro is not None and words[1] in masters and masters[words[1]] is macro:
                        macro = None
    return masters, sites


def def_statements(lines, start, stop):
    # Join each DEF statement of a section into one string
    parts = []
    for line in lines[start:stop]:
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []


def section(lines, keyword):
    begin = end = None
    for number, line in enumerate(lines):
        if begin is None and line.startswith(keyword + " "):
            begin = number + 1
        elif begin is not None and line.startswith("END " + keyword):
            end = number
            break
    if begin is None or end is None:
        fail(f"no complete {keyword} section")
    return begin, end


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    layout = {"design": None, "scale": None, "die": None, "rows": [], "change_nets": []}
    for line in lines[:20000]:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            layout["design"] = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout["scale"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] == "COMPONENTS":
            break
    if None in (layout["design"], layout["scale"], layout["die"]) or not layout["rows"]:
        fail(f"{path} lacks DESIGN, UNITS, DIEAREA or ROW lines")

    # Read placed components
    components = []
    begin, end = section(lines, "COMPONENTS")
    placement = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for statement in def_statements(lines, begin, end):
        words = statement.split()
        if words[0] != "-":
            fail(f"bad component statement: {statement[:80]}")
        found = placement.search(statement)
        if not found:
            fail(f"component {words[1]} is not placed")
        components.append((words[1], words[2], int(found.group(2)), int(found.group(3)), found.group(4)))

    # Read signal pins
    pins = []
    begin, end = section(lines, "PINS")
    for statement in def_statements(lines, begin, end):
        words = statement.split()
        if "POWER" in words or "GROUND" in words:
            continue
        found = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not found:
            fail(f"pin {words[1]} is not placed")
        pins.append((words[1], int(found.group(2)), int(found.group(3))))

    # Read net connections, skipping the routing
    nets = []
    begin, end = section(lines, "NETS")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    connections = None
    for line in lines[begin:end]:
        text = line.strip()
        if text.startswith("- "):
            connections = []
            nets.append(connections)
            # Keep the nets of the clip flag change, which the picture draws
            if text.split()[1].startswith(CHANGE_NET_PREFIX):
                layout["change_nets"].append(connections)
            text = text[2:].split(None, 1)[1] if len(text.split()) > 2 else ""
        if connections is None:
            continue
        head = text.split("+", 1)[0] if not text.startswith("NEW") else ""
        connections.extend(connection.findall(head))
        if "+" in text or text.startswith("NEW"):
            connections = None
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return layout, components, pins, nets


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def name_class(name, master):
    if name.startswith("spare_"):
        return "spare"
    if CLOCK_TREE_NAMES.search(name):
        return "clock_tree"
    if FLOW_NAMES.match(name) or TIE_CELLS.match(master):
        return "flow"
    for prefix, unit in PREFIXES.items():
        if name.startswith(prefix):
            return unit
    if name.startswith("u_"):
        fail(f"unknown unit prefix in instance {name}")
    if SYNTH_NAMES.match(name):
        return None
    fail(f"instance {name} ({master}) matches no class")


def trace_units(classes, nets, masters, kinds):
    # Give each synthesized cell the unit of the registers it feeds, nearest first,
    # then the unit of its drivers for logic that feeds no register
    drivers = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for index, connections in enumerate(nets):
        for instance, pin in connections:
            if instance == "PIN" or instance not in kinds:
                continue
            info = masters[kinds[instance]]["pins"].get(pin)
            if info is None or info["use"] in ("POWER", "GROUND") or pin in TRACE_SKIP_PINS:
                continue
            if info["direction"] == "OUTPUT":
                drivers[index].append(instance)
            elif info["direction"] == "INPUT":
                sinks[index].append(instance)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for index, members in sinks.items():
        for instance in members:
            inputs[instance].append(index)
    for index, members in drivers.items():
        for instance in members:
            outputs[instance].append(index)

    order = {key: number for number, (key, _, _) in enumerate(UNITS)}
    trace = {name: unit for name, unit in classes.items() if unit in order}
    passable = {name for name, unit in classes.items() if unit is None or unit == "flow"}

    # Keep the inverter on a flop's QN output with the flop, because the flop mapping
    # put it in the flop's own module, and look through the buffers the flow added
    def source_unit(net):
        for _ in range(32):
            feeding = drivers[net]
            if len(feeding) != 1:
                return None
            if feeding[0] in trace:
                return trace[feeding[0]]
            if classes.get(feeding[0]) != "flow" or len(inputs[feeding[0]]) != 1:
                return None
            net = inputs[feeding[0]][0]
        return None

    for name, unit in classes.items():
        if unit is None and len(inputs[name]) == 1:
            found = source_unit(inputs[name][0])
            if found is not None:
                trace[name] = found

    for step in ("backward", "forward"):
        frontier = list(trace)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for instance in frontier:
                nets_here = inputs[instance] if step == "backward" else outputs[instance]
                neighbours = drivers if step == "backward" else sinks
                for index in nets_here:
                    for other in neighbours[index]:
                        if other in passable and other not in trace:
                            votes[other][trace[instance]] += 1
            frontier = []
            for instance, counter in votes.items():
                trace[instance] = max(counter, key=lambda unit: (counter[unit], -order[unit]))
                frontier.append(instance)
    return trace


def text_region(generator, text, scale_dbu, height_px, pixel):
    magnification = height_px * pixel * scale_dbu / generator.dheight()
    return generator.text(text.upper(), scale_dbu, magnification)


def add_text_chunk(path, key, value):
    with open(path, "rb") as handle:
        data = handle.read()
    # Insert the chunk ahead of the closing IEND chunk, which is 12 bytes long
    end = len(data) - 12
    if not data.startswith(b"\x89PNG") or data[end + 4:end + 8] != b"IEND":
        fail(f"{path} is not a PNG")
    body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xffffffff)
    with open(path, "wb") as handle:
        handle.write(data[:end] + chunk + data[end:])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py LAYOUT.def OUT.png")
    source, picture = sys.argv[1], sys.argv[2]
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

    # Read the kit LEFs and the design
    print(f"layout_picture: reading LEFs in {lef_dir}")
    masters, sites = read_lefs(lef_dir)
    print(f"layout_picture: reading {source}")
    layout, components, pins, nets = read_def(source)
    scale = layout["scale"]
    print(f"layout_picture: {layout['design']}, {len(components)} components, {len(pins)} signal pins, "
          f"{len(nets)} nets")

    # Sort cells by name
    classes = {}
    kinds = {}
    boxes = {}
    macros = []
    skipped = 0
    for name, master, x, y, orient in components:
        if master not in masters or masters[master]["size"] is None:
            fail(f"no LEF macro with a SIZE for {master} ({name})")
        if PHYSICAL_ONLY.match(master):
            skipped += 1
            continue
        width, height = (round(value * scale) for value in masters[master]["size"])
        box = placed_box(x, y, orient, width, height)
        kinds[name] = master
        if masters[master]["class"] == "BLOCK":
            macros.append((name, master, box))
        else:
            boxes[name] = box
        classes[name] = name_class(name, master)
    named = sum(1 for unit in classes.values() if unit is not None)
    print(f"layout_picture: {skipped} filler, decap and tap cells left out, {len(macros)} macros, "
          f"{named} cells classed by name")

    # Class the synthesized cells through the netlist
    trace = trace_units(classes, nets, masters, kinds)
    unresolved = [name for name, unit in classes.items() if unit is None and name not in trace]
    if unresolved:
        fail(f"{len(unresolved)} cells reach no unit through the netlist, first {unresolved[0]}")
    by_netlist = collections.Counter()
    for name, unit in classes.items():
        if unit is None:
            classes[name] = trace[name]
            by_netlist[trace[name]] += 1
    if len(macros) != 10:
        fail(f"expected 10 macros, found {len(macros)}")

    # Report the count of each class
    counts = collections.Counter(classes[name] for name in boxes)
    print(f"layout_picture: {'class':<40} {'cells':>7} {'by netlist':>11}")
    for key, label, _ in UNITS + FLOW_CLASSES:
        print(f"layout_picture: {label:<40} {counts[key]:>7} {by_netlist[key]:>11}")
    print(f"layout_picture: {'total':<40} {sum(counts.values()):>7} {sum(by_netlist.values()):>11}")

    # Lay out the canvas in pixels: title, die, legend to the east, caption
    die_left, die_bottom, die_right, die_top = layout["die"]
    die_px = 800
    pixel = (die_right - die_left) / die_px
    margin, title_px, caption_px, legend_px = 18, 34, 22, 360
    die_height_px = round((die_top - die_bottom) / pixel)
    width_px = margin + die_px + margin + legend_px
    height_px = title_px + margin + die_height_px + margin + caption_px
    origin_x = die_left - margin * pixel
    origin_y = die_bottom - (margin + caption_px) * pixel

    def at(x_px, y_px):
        # Convert canvas pixels from the top left to DEF units
        return round(origin_x + x_px * pixel), round(origin_y + (height_px - y_px) * pixel)

    sketch = db.Layout()
    sketch.dbu = 1.0 / scale
    canvas = sketch.create_cell(layout["design"])
    generator = db.TextGenerator.default_generator()
    styles = []

    def layer(colour):
        index = sketch.layer(len(styles) + 1, 0)
        styles.append((index, colour))
        return canvas.shapes(index)

    def outline(box, width_px):
        inner = box.enlarged(-round(width_px * pixel), -round(width_px * pixel))
        return db.Region(box) - db.Region(inner)

    def write(shapes, text, x_px, y_px, size_px):
        # Place text with its bottom left at a canvas pixel
        x, y = at(x_px, y_px)
        shapes.insert(text_region(generator, text, sketch.dbu, size_px, pixel).moved(db.Vector(x, y)))

    # Draw die and core outlines
    if layout["rows"][0][0] not in sites:
        fail(f"no LEF site {layout['rows'][0][0]}")
    site_height = sites[layout["rows"][0][0]][1]
    core = db.Box()
    for site, x, y, count, step in layout["rows"]:
        core += db.Box(x, y, x + count * step, y + round(site_height * scale))
    layer(0x000000).insert(outline(db.Box(die_left, die_bottom, die_right, die_top), 2))
    layer(0xa0a0a0).insert(outline(core, 1))

    # Draw standard cells by class
    cell_layers = {}
    for key, _, colour in FLOW_CLASSES[::-1] + UNITS:
        cell_layers[key] = layer(colour)
    for name, box in boxes.items():
        cell_layers[classes[name]].insert(box)

    # Mark each spare cluster, which is too small to see at this scale
    clusters = collections.defaultdict(db.Box)
    for name, box in boxes.items():
        if classes[name] == "spare":
            clusters[name.split("_")[1]] += box
    cluster_fill = layer(0xff0000)
    used_fill = layer(0x00b0f0)
    cluster_ring = layer(0x000000)
    used_clusters = {name.split("_")[1] for net in layout["change_nets"] for name, _ in net
                     if name.startswith("spare_")}
    for cluster, box in clusters.items():
        mark = box.enlarged(round(3 * pixel), round(3 * pixel))
        (used_fill if cluster in used_clusters else cluster_fill).insert(mark)
        cluster_ring.insert(outline(mark, 1))

    # Draw each net of the change from its pins to their centre
    change_lines = layer(0x0050a0)
    for net in layout["change_nets"]:
        centres = [boxes[name].center() for name, _ in net if name in boxes]
        if len(centres) < 2:
            continue
        middle = db.Point(sum(point.x for point in centres) // len(centres),
                          sum(point.y for point in centres) // len(centres))
        for point in centres:
            change_lines.insert(db.Path([point, middle], round(1.5 * pixel)))

    # Draw macros with their labels
    macro_shapes = layer(0x202020)
    macro_text = layer(0x202020)
    for name, master, box in macros:
        macro_shapes.insert(outline(box, 2))
        label = None
        for pattern, role in MACRO_ROLES:
            found = pattern.match(name)
            if found and role == "DELAY":
                label = [f"DELAY A{found.group(1)}"]
            elif found:
                label = [role, ("PING", "PONG")[int(found.group(1))], ("EVEN", "ODD")[int(found.group(2))]]
        if label is None:
            fail(f"macro {name} ({master}) has no known role")
        size_px = 11
        if box.width() < box.height() and len(label) == 1:
            # Turn the label to run up a narrow macro
            region = text_region(generator, label[0], sketch.dbu, size_px, pixel)
            region.transform(db.Trans(1, False, 0, 0))
            region.move(box.center() - region.bbox().center())
            macro_text.insert(region)
            continue
        line_px = size_px + 5
        top = box.center().y + (len(label) * line_px - 5) * pixel / 2
        for number, line in enumerate(label):
            region = text_region(generator, line, sketch.dbu, size_px, pixel)
            bottom = top - (number * line_px + size_px) * pixel
            region.move(db.Vector(round(box.center().x - region.bbox().center().x), round(bottom)))
            macro_text.insert(region)

    # Draw pin marks just outside the die edge
    pin_layers = [layer(colour) for _, colour, _ in PIN_GROUPS]
    mark_long, mark_wide = round(7 * pixel), round(1.5 * pixel)
    for name, x, y in pins:
        group = next((number for number, (_, _, pattern) in enumerate(PIN_GROUPS)
                      if re.match(pattern, name)), None)
        if group is None:
            fail(f"pin {name} belongs to no interface group")
        if x <= die_left + 1000:
            mark = db.Box(die_left - mark_long, y - mark_wide, die_left, y + mark_wide)
        elif x >= die_right - 1000:
            mark = db.Box(die_right, y - mark_wide, die_right + mark_long, y + mark_wide)
        elif y <= die_bottom + 1000:
            mark = db.Box(x - mark_wide, die_bottom - mark_long, x + mark_wide, die_bottom)
        else:
            mark = db.Box(x - mark_wide, die_top, x + mark_wide, die_top + mark_long)
        pin_layers[group].insert(mark)

    # Write title, legend and caption
    ink = layer(0x000000)
    micron = 1.0 / scale
    write(ink, f"{layout['design']} placed cells by unit, die {(die_right - die_left) * micron:.3f} x "
          f"{(die_top - die_bottom) * micron:.3f} um", margin, 26, 15)
    legend_x = margin + die_px + margin + 6
    row_y = title_px + margin + 8
    write(ink, "Standard cells", legend_x, row_y, 11)
    row_y += 20
    for key, label, _ in UNITS + FLOW_CLASSES:
        left, bottom = at(legend_x, row_y + 1)
        right, top = at(legend_x + 16, row_y - 11)
        cell_layers[key].insert(db.Box(left, bottom, right, top))
        write(ink, label, legend_x + 24, row_y, 10)
        count_text = str(counts[key])
        write(ink, count_text, legend_x + legend_px - 34 - 7 * len(count_text), row_y, 10)
        row_y += 16

    def notes(lines, row_y):
        for text in lines:
            write(ink, text, legend_x, row_y, 9)
            row_y += 14
        return row_y + 8

    row_y = notes(("Clock tree = CTS buffers, root inverters,", "   far-leaf branch, macro clock buffers",
                   "Flow buffers = hold, repair, I/O and scan", "   buffers, scan output gates, tie cells",
                   f"Spare cells = {len(clusters)} clusters, red squares"), row_y)
    if used_clusters:
        row_y = notes((f"Clip flag change = {len(used_clusters)} clusters in use, blue",
                       f"   squares, and its {len(layout['change_nets'])} nets, blue lines"), row_y)
    write(ink, "Macros", legend_x, row_y, 11)
    row_y += 19
    row_y = notes(("BASIS = basis window SRAM 256x128,", "   written by windows, read by adaptation",
                   "OUTPUT = output window SRAM 256x64,", "   Rx output and decode return",
                   "DELAY A0, A1 = delay register file 64x64", "   per antenna, feeds the FIR"), row_y)
    write(ink, "Pins", legend_x, row_y, 11)
    row_y += 19
    for number, (label, _, _) in enumerate(PIN_GROUPS):
        column = legend_x + (number % 2) * 170
        left, bottom = at(column + 4, row_y + 1)
        right, top = at(column + 8, row_y - 10)
        pin_layers[number].insert(db.Box(left, bottom, right, top))
        write(ink, label, column + 16, row_y, 9)
        if number % 2 or number == len(PIN_GROUPS) - 1:
            row_y += 15
    write(ink, f"Generated by {GENERATOR} from {os.path.basename(source)}. Logic without a unit name "
          f"takes the unit of the registers it feeds.", margin, height_px - 7, 9)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(sketch, False)
    for index, colour in styles:
        properties = lay.LayerProperties()
        properties.source = f"{sketch.get_info(index).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    left, bottom = at(0, height_px)
    right, top = at(width_px, 0)
    target = db.DBox(left * micron, bottom * micron, right * micron, top * micron)
    view.save_image_with_options(picture, width_px, height_px, 0, 2, 0, target, False)
    if not os.path.isfile(picture):
        fail(f"no image written to {picture}")
    add_text_chunk(picture, "Software", GENERATOR)
    add_text_chunk(picture, "Source", f"{os.path.basename(source)} of {layout['design']}")
    print(f"layout_picture: wrote {picture}, {width_px} x {height_px} px, "
          f"{os.path.getsize(picture) // 1024} kB")


if __name__ == "__main__":
    main()
