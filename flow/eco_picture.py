#!/usr/bin/env python3
# Placement of the ECO cells and used spares

import argparse
import csv
import math
import os
import re
import struct
import subprocess
import zlib

import numpy

FONT = "DejaVu-Sans-Condensed-Bold"
BACKGROUND = (255, 255, 255)
DIE_COLOUR = (0, 0, 0)
CORE_COLOUR = (150, 150, 150)
MACRO_FILL = (205, 205, 205)
MACRO_EDGE = (120, 120, 120)
NEW_COLOUR = (220, 20, 20)
REGISTER_COLOUR = (0, 150, 0)
JOINED_COLOUR = (20, 60, 220)
REMOVED_COLOUR = (255, 160, 0)
SWAPPED_COLOUR = (160, 0, 200)
SPARE_COLOUR = (245, 200, 130)
CELL_FILL = (240, 240, 240)
CELL_EDGE = (205, 205, 205)
JOINED_FILL = (185, 200, 245)
ZOOM_EDGE = (60, 60, 60)
NET_COLOURS = [(0, 150, 60), (200, 0, 200), (0, 150, 170), (150, 90, 0), (90, 90, 90), (240, 120, 0)]

# Prefix of every spare cell, as the spare stage names them
SPARE_PREFIX = "spare_"


def read_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = fields[1]
                    outputs.setdefault(master, set())
                elif fields[0] == "SIZE" and master:
                    sizes[master] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN" and master:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and master and pin and fields[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == master:
                    master = None
    return sizes, outputs


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path, wired=()):
    design = {"rows": [], "components": {}, "nets": [], "routes": {}}
    with open(path) as layout:
        section = None
        lines = []
        net = None
        for line in layout:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "UNITS":
                    design["units"] = float(fields[3])
                elif fields[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif fields[0] == "ROW":
                    design["rows"].append((float(fields[3]), float(fields[4]),
                                           int(fields[7]), float(fields[11])))
                elif fields[0] in ("COMPONENTS", "NETS"):
                    section = fields[0]
                    lines = []
                continue
            if fields[0] == "END" and fields[1] == section:
                if section == "COMPONENTS":
                    for statement in statements(lines):
                        read_component(design, statement)
                else:
                    for statement in statements(lines):
                        read_net(design, statement)
                section = None
                continue
            # Keep the connections of a net, and its routes only where it joins a wired cell
            if section == "NETS" and fields[0] == "-":
                net = {"name": unescape(fields[1]), "text": [], "wanted": None}
            if section == "NETS" and fields[0] in ("+", "NEW"):
                if fields[0] == "NEW" or fields[1] in ROUTE_KEYWORDS:
                    if net["wanted"] is None:
                        joined = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", " ".join(net["text"]).split(" + ")[0])
                        net["wanted"] = any(unescape(component) in wired for component in joined)
                    if net["wanted"]:
                        design["routes"].setdefault(net["name"], []).append(line.strip())
                if line.rstrip().endswith(";"):
                    lines.append(";")
                continue
            if section == "NETS" and net is not None:
                net["text"].append(line.strip())
            lines.append(line.strip())
    return design


def unescape(name):
    return name.replace("\\", "")


ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


# Wires of a net as (layer, start, end) and its vias as (name, point), in um
def read_route(net, lines, units):
    tokens = re.findall(r"[()]|[^\s()]+", " ".join(lines).rstrip(";"))
    wires = []
    vias = []
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in ("+", ";"):
            continue
        if token in ROUTE_KEYWORDS or token == "NEW":
            layer = tokens[index]
            last = None
            index += 1
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index:end]
            index = end + 1
            if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                raise SystemExit(f"pictures: cannot parse a point of net {net}: ( {' '.join(values)} )")
            point = tuple(float(last[axis] * units if value == "*" else value) / units
                          for axis, value in enumerate(values[:2]))
            if last is not None:
                wires.append((layer, last, point))
            last = point
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            last = tuple(float(last[axis] * units if value == "*" else value) / units
                         for axis, value in enumerate(values[:2]))
        elif token == "TAPER":
            continue
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 1
        elif last is not None and re.fullmatch(r"[A-Za-z]\w*", token):
            vias.append((token, last))
        else:
            raise SystemExit(f"pictures: cannot parse the route of net {net} at {token}")
    return wires, vias


def read_component(design, statement):
    match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
    if match:
        name, master, x, y, orient = match.groups()
        design["components"][unescape(name)] = (master, float(x), float(y), orient)


def read_net(design, statement):
    match = re.match(r"-\s+(\S+)", statement)
    if not match:
        return
    connections = statement.split(" + ")[0]
    pins = [(unescape(component), pin) for component, pin
            in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    design["nets"].append((unescape(match.group(1)), pins))


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def logic_cells(components):
    return {name: record for name, record in components.items() if not record[0].startswith(PHYSICAL)}


def read_used(path):
    try:
        with open(path, newline="") as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise SystemExit(f"pictures: cannot read the used list {path}: {error.strerror}")
    rows = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not rows:
        raise SystemExit(f"pictures: the used list {path} has no header line")
    columns = [column.strip() for column in next(csv.reader([rows[0][1]]))]
    if "instance" not in columns or "connections" not in columns:
        raise SystemExit(f"pictures: the header of {path} has no instance and connections columns")
    used = []
    for number, line in rows[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != len(columns):
            raise SystemExit(f"pictures: cannot parse line {number} of {path}: {line}")
        record = dict(zip(columns, fields))
        pins = {}
        for pair in record["connections"].split():
            pin, _, net = pair.partition("=")
            if not pin or not net:
                raise SystemExit(f"pictures: cannot parse the connection {pair} on line {number} of {path}")
            pins[pin] = net
        used.append((record["instance"].strip(), pins))
    if not used:
        raise SystemExit(f"pictures: the used list {path} names no spare")
    return used


class Panel:
    def __init__(self, pixels, window, left, top, scale):
        self.pixels = pixels
        self.window = window
        self.left = left
        self.top = top
        self.scale = scale
        self.height = round((window[3] - window[1]) * scale)
        self.width = round((window[2] - window[0]) * scale)

    def pixel(self, x, y):
        return (self.left + round((x - self.window[0]) * self.scale),
                self.top + self.height - round((y - self.window[1]) * self.scale))

    def clip(self, column, row):
        return (min(max(column, self.left), self.left + self.width),
                min(max(row, self.top), self.top + self.height))

    def box(self, x0, y0, x1, y1, fill=None, edge=None, thickness=1):
        left, bottom = self.clip(*self.pixel(x0, y0))
        right, top = self.clip(*self.pixel(x1, y1))
        if fill is not None:
            self.pixels[top:bottom + 1, left:right + 1] = fill
        if edge is not None:
            for step in range(thickness):
                self.pixels[top + step, left:right + 1] = edge
                self.pixels[bottom - step, left:right + 1] = edge
                self.pixels[top:bottom + 1, left + step] = edge
                self.pixels[top:bottom + 1, right - step] = edge

    def line(self, start, end, colour, width):
        (column0, row0), (column1, row1) = self.pixel(*start), self.pixel(*end)
        half = width // 2
        steps = max(abs(column1 - column0), abs(row1 - row0)) + 1
        for column, row in zip(numpy.linspace(column0, column1, steps).round().astype(int),
                               numpy.linspace(row0, row1, steps).round().astype(int)):
            column, row = self.clip(column, row)
            self.pixels[row - half:row - half + width, column - half:column - half + width] = colour

    def dot(self, x, y, colour, radius):
        column, row = self.clip(*self.pixel(x, y))
        self.pixels[max(row - radius, 0):row + radius + 1, max(column - radius, 0):column + radius + 1] = colour


def layer_width(layer, thin):
    match = re.fullmatch(r"M(\d+)", layer)
    number = int(match.group(1)) if match else 2
    return thin + (number - 2) // 2


def draw_used(options, sizes):
    used = read_used(options.used)
    used_names = [name for name, _ in used]
    design = read_def(options.def_file, set(used_names))
    units = design["units"]
    components = design["components"]
    base = read_def(options.base)
    missing = [name for name in used_names if name not in components]
    if missing:
        raise SystemExit(f"pictures: the used list names {', '.join(missing)}, not in {options.def_file}")

    # Count the cells that the change touched
    edited = logic_cells(components)
    before = logic_cells(base["components"])
    added = set(edited) - set(before)
    removed = set(before) - set(edited)
    moved = [name for name in set(edited) & set(before) if edited[name] != before[name]]
    print(f"pictures: against {options.base}, {len(added)} cells added, {len(removed)} removed, "
          f"{len(moved)} moved or given another master")

    # Find the nets of the used spares, in the order of the list
    pins_of = dict(design["nets"])
    on_spares = {}
    for net, pins in design["nets"]:
        for component, pin in pins:
            if component in used_names:
                on_spares[(component, pin)] = net
    listed = [(name, pin, net) for name, pins in used for pin, net in pins.items()]
    for name, pin, net in listed:
        if on_spares.get((name, pin)) != net:
            raise SystemExit(f"pictures: {name}/{pin} is on {on_spares.get((name, pin), 'no net')} "
                             f"in {options.def_file}, the used list gives {net}")
    unlisted = sorted(set(on_spares) - {(name, pin) for name, pin, _ in listed})
    if unlisted:
        raise SystemExit(f"pictures: {', '.join(f'{name}/{pin}' for name, pin in unlisted)} "
                         f"joined in {options.def_file} but missing from the used list")
    base_nets = {}
    for net, pins in base["nets"]:
        for component, pin in pins:
            if component in used_names:
                base_nets[(component, pin)] = net
    for name, pin, net in listed:
        print(f"pictures: {name}/{pin} on {net}, on {base_nets.get((name, pin), 'no net')} in the base")

    # Read the wires of each net
    nets = list(dict.fromkeys(net for _, _, net in listed))
    routes = {}
    for net in nets:
        if net not in design["routes"]:
            raise SystemExit(f"pictures: net {net} has no routed wire in {options.def_file}")
        wires, vias = read_route(net, design["routes"][net], units)
        routes[net] = (wires, vias)
        lengths = {}
        for layer, start, end in wires:
            lengths[layer] = lengths.get(layer, 0.0) + math.dist(start, end)
        print(f"pictures: {net} {sum(lengths.values()):.1f} um of wire, "
              + ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items())))
    colours = {net: NET_COLOURS[index % len(NET_COLOURS)] for index, net in enumerate(nets)}
    joined = sorted({component for net in nets for component, _ in pins_of[net]
                     if component in components and component not in used_names})
    spares = [name for name in components if name.startswith(SPARE_PREFIX) and name not in used_names]
    print(f"pictures: {len(used_names)} used spares, {len(spares)} other spare cells, {len(joined)} cells joined")

    def outline_of(name):
        master, x, y, orient = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units, y / units, x / units + width, y / units + height

    def centre(name):
        x0, y0, x1, y1 = outline_of(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    # Frame the zoom around the spares, their wires and the joined cells
    points = [point for net in nets for _, start, end in routes[net][0] for point in (start, end)]
    points += [centre(name) for name in used_names + joined]
    points = numpy.array(points)
    pad = 2.5
    zoom = [points[:, 0].min() - pad, points[:, 1].min() - pad, points[:, 0].max() + pad, points[:, 1].max() + pad]

    # Lay out the die panel, the zoom panel and the legend
    margin = 10
    size = options.size
    inner = options.width - 2 * margin
    die = [value / units for value in design["die"]]
    die_panel_height = round((die[3] - die[1]) * inner / (die[2] - die[0]))
    zoom_limit = 560
    zoom_scale = min(inner / (zoom[2] - zoom[0]), zoom_limit / (zoom[3] - zoom[1]))
    extra = (inner / zoom_scale - (zoom[2] - zoom[0])) / 2
    zoom = [zoom[0] - extra, zoom[1], zoom[2] + extra, zoom[3]]
    zoom_top = margin + die_panel_height + 2 * size + 12
    zoom_height = round((zoom[3] - zoom[1]) * zoom_scale)
    legend_top = zoom_top + zoom_height + 10
    legend_lines = 2 + math.ceil(len(nets) / 4)
    height = legend_top + legend_lines * (size + 8) + margin
    pixels = numpy.full((height, options.width, 3), BACKGROUND, dtype=numpy.uint8)
    whole = Panel(pixels, die, margin, margin, inner / (die[2] - die[0]))
    detail = Panel(pixels, zoom, margin, zoom_top, zoom_scale)

    # Draw the die, the core and the macros
    whole.box(*die, edge=DIE_COLOUR)
    rows = design["rows"]
    row_height = min((b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                      if b[1] > a[1]), default=0)
    whole.box(min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
              max(r[0] + r[2] * r[3] for r in rows) / units, (max(r[1] for r in rows) + row_height) / units,
              edge=CORE_COLOUR)
    macros = [name for name, record in components.items() if record[0].startswith("fake")]
    for name in macros:
        whole.box(*outline_of(name), fill=MACRO_FILL, edge=MACRO_EDGE)

    # Draw the spares, the joined cells and the wires on the die
    for name in spares:
        whole.dot(*centre(name), SPARE_COLOUR, 1)
    for name in joined:
        whole.dot(*centre(name), JOINED_COLOUR, 2)
    for net in nets:
        for _, start, end in routes[net][0]:
            whole.line(start, end, colours[net], 1)
    for name in used_names:
        whole.dot(*centre(name), NEW_COLOUR, 3)
    whole.box(*zoom, edge=ZOOM_EDGE)

    # Draw the cells of the zoom, then the wires from the top layer down
    def inside(name):
        x0, y0, x1, y1 = outline_of(name)
        return x1 > zoom[0] and x0 < zoom[2] and y1 > zoom[1] and y0 < zoom[3]

    for name in logic_cells(components):
        if name in used_names or name in joined or not inside(name):
            continue
        fill = SPARE_COLOUR if name.startswith(SPARE_PREFIX) else CELL_FILL
        detail.box(*outline_of(name), fill=fill, edge=CELL_EDGE)
    for name in joined:
        if inside(name):
            detail.box(*outline_of(name), fill=JOINED_FILL, edge=JOINED_COLOUR, thickness=2)
    for name in used_names:
        detail.box(*outline_of(name), fill=NEW_COLOUR, edge=NEW_COLOUR)
        for radius in (9, 10):
            detail.box(*[value + sign * radius / zoom_scale for value, sign
                         in zip(centre(name) * 2, (-1, -1, 1, 1))], edge=NEW_COLOUR)
    segments = [(layer, start, end, net) for net in nets for layer, start, end in routes[net][0]]
    for layer, start, end, net in sorted(segments, key=lambda segment: -layer_width(segment[0], 2)):
        detail.line(start, end, colours[net], layer_width(layer, 2))
    for net in nets:
        darker = tuple(value * 2 // 3 for value in colours[net])
        for _, point in routes[net][1]:
            detail.dot(*point, darker, 2)
    detail.box(*zoom, edge=ZOOM_EDGE)

    # Draw the legend marks
    def pins_text(net):
        return " ".join(pin if len(used_names) == 1 else f"{name}/{pin}"
                        for name, pin, listed_net in listed if listed_net == net)

    wire_lengths = {net: sum(math.dist(start, end) for _, start, end in routes[net][0]) for net in nets}
    entries = [(NEW_COLOUR, ", ".join(used_names) + " (used)"), (SPARE_COLOUR, f"{len(spares)} unused spares"),
               (JOINED_COLOUR, f"{len(joined)} cells joined")]
    entries += [(colours[net], f"{net} ({pins_text(net)}), {wire_lengths[net]:.1f} um") for net in nets]
    legend_rows = [entries[:3]] + [entries[start:start + 4] for start in range(3, len(entries), 4)]
    for number, row in enumerate(legend_rows):
        top = legend_top + number * (size + 8)
        for column, (colour, _) in enumerate(row):
            left = margin + column * inner // len(row)
            pixels[top + 2:top + 12, left:left + 10] = colour
    write_png(options.picture, pixels)

    # Write the labels and the legend
    command = ["convert", options.picture, "-font", FONT, "-pointsize", str(size)]
    zoom_width = zoom[2] - zoom[0]
    zoom_height_um = zoom[3] - zoom[1]
    command += ["-fill", "black", "-annotate", f"+{margin}+{zoom_top - 8}",
                f"Zoom, {zoom_width:.1f} x {zoom_height_um:.1f} um from ({zoom[0]:.1f}, {zoom[1]:.1f}) um, "
                "framed on the die above"]

    # Put each name at the first place beside its cell that no earlier name covers
    taken = []

    def place(name, text_size):
        column, row = detail.pixel(*centre(name))
        width = round(0.56 * text_size * len(name))
        for step in range(12):
            offset = 12 + (step // 4) * (text_size + 2)
            left = column + (14 if step % 2 == 0 else -14 - width)
            base = row - offset + text_size if step % 4 < 2 else row + offset
            box = (left, base - text_size, left + width, base + 2)
            if not any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                       for other in taken):
                break
        taken.append(box)
        return f"+{max(left, margin)}+{base}"

    command += ["-undercolor", "rgba(255,255,255,0.8)"]
    for name in used_names:
        command += ["-fill", "rgb(220,20,20)", "-annotate", place(name, size), name]
    command += ["-pointsize", str(size - 2)]
    for name in joined:
        if inside(name):
            command += ["-fill", "rgb(20,60,220)", "-annotate", place(name, size - 2), name]
    command += ["-pointsize", str(size), "-undercolor", "none"]
    for number, row in enumerate(legend_rows):
        top = legend_top + number * (size + 8) + 12
        for column, (_, text) in enumerate(row):
            command += ["-fill", "black", "-annotate", f"+{margin + column * inner // len(row) + 16}+{top}", text]
    command += ["-fill", "black", "-annotate", f"+{margin}+{legend_top + len(legend_rows) * (size + 8) + 12}",
                f"{len(macros)} macros in grey, die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um. "
                "Wires are wider on higher metal layers, vias are dark squares.",
                "-colors", "64", options.picture]
    subprocess.run(command, check=True)
    print(f"pictures: wrote {options.picture}, {options.width} x {height} pixels, "
          f"{os.path.getsize(options.picture) // 1024} KB")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--base", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--size", type=int, default=12)
    parser.add_argument("--labels", nargs="*", default=["credit", "ready_q", "port buffers"])
    parser.add_argument("--used")
    options = parser.parse_args()

    sizes, outputs = read_lef(options.lef)
    if options.used:
        draw_used(options, sizes)
        return
    design = read_def(options.def_file)
    units = design["units"]
    components = design["components"]
    base = read_def(options.base)["components"]

    # Cells that the edit added, removed or gave another master
    edited = logic_cells(components)
    before = logic_cells(base)
    added = set(edited) - set(before)
    removed = sorted(set(before) - set(edited))
    swapped = sorted(name for name in set(edited) & set(before) if edited[name][0] != before[name][0])

    def is_new(name):
        return name in added

    # Centre of each cell in um
    def centre(name, table=components):
        master, x, y, orient = table[name]
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    new_cells = sorted(name for name in components if is_new(name))
    register = [name for name in new_cells if "$_DFF" in name]
    if not new_cells:
        raise SystemExit(f"pictures: {options.def_file} holds no ECO cells")

    # Find the existing cells that each new cell drives or is driven by
    # A net that a new cell only reads also feeds other existing loads, which are not
    # counted as joined.
    links = set()
    port_loads = set()
    for net, pins in design["nets"]:
        if any(component == "PIN" for component, _ in pins):
            port_loads.update(component for component, _ in pins if component != "PIN")
        if not any(is_new(component) for component, _ in pins):
            continue
        drivers = [component for component, pin in pins
                   if component in components and pin in outputs.get(components[component][0], ())]
        if not drivers:
            continue
        driver = drivers[0]
        if is_new(driver):
            for component, _ in pins:
                if component in components and not is_new(component):
                    links.add((driver, component))
        else:
            for component, _ in pins:
                if is_new(component):
                    links.add((component, driver))
    joined = sorted({existing for _, existing in links})
    groups = {
        "credit": [name for name in joined if name.startswith("u_desc_queue.credit[")],
        "ready_q": [name for name in joined if name.startswith("u_ingress.ready_q")],
        "port buffers": [name for name in joined
                         if name in port_loads and components[name][0].startswith("BUF")],
    }

    # Report where the cells stand
    points = numpy.array([centre(name) for name in new_cells])
    low = points.min(axis=0)
    high = points.max(axis=0)
    distances = [math.dist(centre(new), centre(existing)) for new, existing in links]
    print(f"pictures: {len(new_cells)} new cells in x {low[0]:.1f} to {high[0]:.1f} um, "
          f"y {low[1]:.1f} to {high[1]:.1f} um, centre ({points[:, 0].mean():.1f}, {points[:, 1].mean():.1f}) um")
    print(f"pictures: {len(joined)} existing cells joined by {len(links)} links, "
          f"mean distance {numpy.mean(distances):.1f} um, median {numpy.median(distances):.1f} um, "
          f"largest {max(distances):.1f} um")
    for label, names in groups.items():
        if names:
            group = numpy.array([centre(name) for name in names])
            print(f"pictures: {label}: {len(names)} cells about ({group[:, 0].mean():.1f}, {group[:, 1].mean():.1f}) um")
    print(f"pictures: {len(removed)} cells removed, {len(swapped)} given another master, {len(register)} new registers")

    # Map the die to pixels, with a band below for the legend
    die = [value / units for value in design["die"]]
    margin = 10
    scale = (options.width - 2 * margin) / (die[2] - die[0])
    die_height = round((die[3] - die[1]) * scale)
    band = 3 * options.size + 16
    height = die_height + 2 * margin + band
    pixels = numpy.full((height, options.width, 3), BACKGROUND, dtype=numpy.uint8)

    def pixel(x, y):
        return (margin + round((x - die[0]) * scale), margin + die_height - round((y - die[1]) * scale))

    def outline(x0, y0, x1, y1, colour):
        left, bottom = pixel(x0, y0)
        right, top = pixel(x1, y1)
        pixels[top, left:right + 1] = colour
        pixels[bottom, left:right + 1] = colour
        pixels[top:bottom + 1, left] = colour
        pixels[top:bottom + 1, right] = colour

    def dot(x, y, colour, radius):
        column, row = pixel(x, y)
        pixels[max(row - radius, 0):row + radius + 1, max(column - radius, 0):column + radius + 1] = colour

    # Draw the die, the core and the macros
    outline(*die, DIE_COLOUR)
    rows = design["rows"]
    row_height = min((b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                      if b[1] > a[1]), default=0)
    core = [min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[0] + r[2] * r[3] for r in rows) / units, (max(r[1] for r in rows) + row_height) / units]
    outline(*core, CORE_COLOUR)
    macros = [name for name, record in components.items() if record[0].startswith("fake")]
    for name in macros:
        master, x, y, orient = components[name]
        width, macro_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, macro_height = macro_height, width
        left, bottom = pixel(x / units, y / units)
        right, top = pixel(x / units + width, y / units + macro_height)
        pixels[top:bottom + 1, left:right + 1] = MACRO_FILL
        outline(x / units, y / units, x / units + width, y / units + macro_height, MACRO_EDGE)

    # Draw the cells that they join, the removed and swapped cells, then the new cells and registers
    for name in joined:
        dot(*centre(name), JOINED_COLOUR, 2)
    for name in removed:
        dot(*centre(name, base), REMOVED_COLOUR, 1)
    for name in swapped:
        dot(*centre(name), SWAPPED_COLOUR, 2)
    for name in new_cells:
        dot(*centre(name), NEW_COLOUR, 1)
    if register:
        group = numpy.array([pixel(*centre(name)) for name in register])
        register_column, register_row = int(group[:, 0].mean()), int(group[:, 1].mean())
        column, row = register_column, register_row
        for radius in (7, 8):
            pixels[row - radius:row + radius + 1, column - radius] = REGISTER_COLOUR
            pixels[row - radius:row + radius + 1, column + radius] = REGISTER_COLOUR
            pixels[row - radius, column - radius:column + radius + 1] = REGISTER_COLOUR
            pixels[row + radius, column - radius:column + radius + 1] = REGISTER_COLOUR

    # Draw the legend marks
    legend_top = die_height + 2 * margin + 6
    marks = [(margin, NEW_COLOUR), (margin + 170, REMOVED_COLOUR), (margin + 340, SWAPPED_COLOUR),
             (margin + 560, JOINED_COLOUR)]
    for left, colour in marks:
        pixels[legend_top + 2:legend_top + 12, left:left + 10] = colour
    write_png(options.picture, pixels)

    # Write the labels and the legend
    size = options.size
    command = ["convert", options.picture, "-font", FONT, "-pointsize", str(size), "-fill", "black"]
    # Put each label beside its group, on the side given here, so that the labels
    # around the credit counter do not cover each other
    sides = {"credit": "below", "ready_q": "left", "port buffers": "right"}
    for label, names in groups.items():
        if not names or label not in options.labels:
            continue
        group = numpy.array([pixel(*centre(name)) for name in names])
        column = int(group[:, 0].mean())
        row = int(group[:, 1].mean()) + size // 3
        if sides[label] == "below":
            column = int(group[:, 0].min())
            row = int(group[:, 1].max()) + size + 4
        elif sides[label] == "left":
            column = int(group[:, 0].min()) - round(0.6 * size * len(label)) - 12
        else:
            column = int(group[:, 0].max()) + 8
        command += ["-fill", "rgb(20,60,220)", "-annotate", f"+{column}+{row}", label]
    if register:
        command += ["-fill", "rgb(0,120,0)", "-annotate", f"+{register_column + 10}+{register_row - 12}", f"{len(register)} new registers"]
    legend_row = legend_top + 12
    command += ["-fill", "black",
                "-annotate", f"+{margin + 16}+{legend_row}", f"{len(new_cells)} new cells",
                "-annotate", f"+{margin + 186}+{legend_row}", f"{len(removed)} removed",
                "-annotate", f"+{margin + 356}+{legend_row}", f"{len(swapped)} with another Vt",
                "-annotate", f"+{margin + 576}+{legend_row}", f"{len(joined)} existing cells joined",
                "-annotate", f"+{margin}+{legend_row + size + 6}",
                ("new registers in the green square, " if register else "")
                + f"{len(macros)} macros in grey, die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um",
                options.picture]
    subprocess.run(command, check=True)
    print(f"pictures: wrote {options.picture}, {options.width} x {height} pixels")


if __name__ == "__main__":
    main()
