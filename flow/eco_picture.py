#!/usr/bin/env python3
# Placement of the functional ECO cells

import argparse
import math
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


def read_def(path):
    design = {"rows": [], "components": {}, "nets": []}
    with open(path) as layout:
        section = None
        lines = []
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
            # Keep only the connections of a net, not its routes
            if section == "NETS" and fields[0] in ("+", "NEW"):
                if line.rstrip().endswith(";"):
                    lines.append(";")
                continue
            lines.append(line.strip())
    return design


def unescape(name):
    return name.replace("\\", "")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--base", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--size", type=int, default=12)
    parser.add_argument("--labels", nargs="*", default=["credit", "ready_q", "port buffers"])
    options = parser.parse_args()

    sizes, outputs = read_lef(options.lef)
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
