#!/usr/bin/env python3
# Spare cells of the routed database

import argparse
import collections
import csv
import math
import re
import sys
import time

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF)")
TIE_CLASSES = ("CORE TIELOW", "CORE TIEHIGH")
SHARE_RANGE = (1.0, 3.0)
ROTATED = ("E", "W", "FE", "FW")
LISTED_FAULTS = 20
HEADER = ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
          "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID")


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def quantity(number, noun, plural=None):
    return f"{number} {noun if number == 1 else plural or noun + 's'}"


# Settings

SETTINGS = ("spare_prefix", "spare_group", "spare_tie_master", "spare_pitch", "spare_max_distance")


def read_settings(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    values = {}
    number = 0
    while number < len(lines):
        text = lines[number].strip()
        number += 1
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(.+)", text)
        if not match:
            raise Failure(f"cannot parse line {number} of {path}: {text}")
        name, value = match.groups()
        start = number
        if value.startswith("{"):
            depth = value.count("{") - value.count("}")
            while depth > 0 and number < len(lines):
                value += "\n" + lines[number]
                depth += lines[number].count("{") - lines[number].count("}")
                number += 1
            value = value.strip()
            if depth != 0 or not value.endswith("}"):
                raise Failure(f"cannot parse the braces of {name} from line {start} of {path}")
            value = value[1:-1]
        elif len(value.split()) != 1:
            raise Failure(f"cannot parse line {number} of {path}: {text}")
        values[name] = value

    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise Failure(f"{path} does not set {', '.join(missing)}")

    fields = values["spare_group"].split()
    if not fields or len(fields) % 3:
        raise Failure(f"spare_group in {path} is not a list of kind, master and count")
    group = collections.OrderedDict()
    for kind, master, count in zip(fields[0::3], fields[1::3], fields[2::3]):
        if not count.isdigit() or int(count) < 1 or kind in group:
            raise Failure(f"cannot parse the entry {kind} {master} {count} of spare_group in {path}")
        group[kind] = (master, int(count))

    settings = {"prefix": values["spare_prefix"], "group": group, "tie_master": values["spare_tie_master"]}
    for key, name in (("pitch", "spare_pitch"), ("max_distance", "spare_max_distance")):
        try:
            settings[key] = float(values[name])
        except ValueError:
            raise Failure(f"{name} in {path} is not a number: {values[name]}")
        if settings[key] <= 0:
            raise Failure(f"{name} in {path} is not positive")
    return settings


# List of spares in use

def read_used(path):
    try:
        with open(path, newline="") as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the used list {path}: {error.strerror}")
    rows = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not rows:
        raise Failure(f"the used list {path} has no header line")

    header = next(csv.reader([rows[0][1]]))
    columns = [column.strip() for column in header]
    if "instance" not in columns:
        raise Failure(f"cannot parse line {rows[0][0]} of {path}, the header has no instance column: {rows[0][1]}")
    column = columns.index("instance")

    entries = []
    for number, line in rows[1:]:
        try:
            fields = next(csv.reader([line], strict=True))
        except csv.Error:
            fields = []
        if len(fields) != len(columns) or not fields[column].strip() or len(fields[column].split()) != 1:
            raise Failure(f"cannot parse line {number} of {path}: {line[:100]}")
        entries.append((number, fields[column].strip()))
    return entries


# LEF masters with their class, size and pin directions

def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        pin = None
        try:
            with open(path) as lef:
                for line in lef:
                    fields = line.split()
                    if not fields:
                        continue
                    keyword = fields[0]
                    if macro is None and site is None:
                        if keyword == "MACRO" and len(fields) == 2:
                            macro = {"class": "", "size": None, "pins": {}}
                            masters[fields[1]] = macro
                            name = fields[1]
                        elif keyword == "SITE" and len(fields) == 2:
                            site = fields[1]
                        continue
                    if site is not None:
                        if keyword == "SIZE":
                            sites[site] = (float(fields[1]), float(fields[3]))
                        elif keyword == "END" and fields[1:] == [site]:
                            site = None
                        continue
                    if keyword == "END" and fields[1:] == [name]:
                        macro = None
                        pin = None
                    elif pin is None:
                        if keyword == "CLASS":
                            macro["class"] = " ".join(field for field in fields[1:] if field != ";")
                        elif keyword == "SIZE":
                            macro["size"] = (float(fields[1]), float(fields[3]))
                        elif keyword == "PIN":
                            pin = fields[1]
                            macro["pins"][pin] = None
                    elif keyword == "DIRECTION":
                        macro["pins"][pin] = fields[1]
                    elif keyword == "END" and fields[1:] == [pin]:
                        pin = None
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        except (ValueError, IndexError):
            raise Failure(f"cannot parse a SIZE line of {path}")
        if macro is not None or site is not None:
            raise Failure(f"{path} ends inside a MACRO or SITE")
    return masters, sites


# DEF components, nets, ports and rows

def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "nets": {},
              "ports": {}, "declared": {}}
    try:
        layout = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with layout:
        ended = read_sections(design, layout, path)
    if not ended:
        raise Failure(f"{path} ends before END DESIGN")
    for keyword, count in (("UNITS", design["units"]), ("DIEAREA", design["die"]), ("ROW", design["rows"])):
        if not count:
            raise Failure(f"{path} has no {keyword}")
    for keyword, key in (("COMPONENTS", "components"), ("NETS", "nets"), ("PINS", "ports")):
        if keyword not in design["declared"]:
            raise Failure(f"{path} has no {keyword} section")
        if design["declared"][keyword] != len(design[key]):
            raise Failure(f"{path} declares {design['declared'][keyword]} {keyword} and holds {len(design[key])}")
    return design


def read_sections(design, layout, path):
    section = None
    statement = []
    net = None
    routes = False
    number = 0
    line = ""
    try:
        for number, line in enumerate(layout, 1):
            # Skip the wires of a net up to its end
            if routes:
                if not line.lstrip().startswith(("NEW ", "+ ")):
                    raise ValueError
                if ";" in line:
                    routes = False
                continue

            if section is None:
                fields = line.split()
                if not fields:
                    continue
                keyword = fields[0]
                if keyword == "UNITS":
                    design["units"] = int(fields[3])
                elif keyword == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif keyword == "ROW":
                    design["rows"].append(read_row(fields))
                elif keyword in ("COMPONENTS", "NETS", "PINS"):
                    section = keyword
                    design["declared"][keyword] = int(fields[1])
                elif len(fields) == 3 and fields[1].isdigit() and fields[2] == ";":
                    section = keyword
                elif fields == ["PROPERTYDEFINITIONS"]:
                    section = keyword
                elif fields == ["END", "DESIGN"]:
                    return True
                elif keyword not in HEADER:
                    raise ValueError
                continue

            if line.startswith("END ") and line.split()[1:] == [section]:
                if statement or net is not None:
                    raise Failure(f"{section} of {path} ends inside a statement at line {number}")
                section = None
                continue

            if section == "NETS":
                fields = line.split()
                if not fields:
                    continue
                index = 0
                if net is None:
                    if fields[0] != "-" or len(fields) < 2:
                        raise ValueError
                    net = fields[1]
                    design["nets"][net] = []
                    index = 2
                while index < len(fields):
                    if fields[index] == "(":
                        if fields[index + 3] != ")":
                            raise ValueError
                        design["nets"][net].append((fields[index + 1], fields[index + 2]))
                        index += 4
                    elif fields[index] == ";":
                        net = None
                        break
                    elif fields[index] == "+":
                        routes = fields[-1] != ";"
                        net = None
                        break
                    else:
                        raise ValueError
            elif section in ("COMPONENTS", "PINS"):
                fields = line.split()
                statement.extend(fields)
                if fields and fields[-1] == ";":
                    if section == "COMPONENTS":
                        read_component(design, statement)
                    else:
                        read_port(design, statement)
                    statement = []
    except (ValueError, IndexError):
        raise Failure(f"cannot parse line {number} of {path}: {line.strip()[:100]}")
    if section is not None:
        raise Failure(f"{path} ends inside {section}")
    return False


def read_row(fields):
    # ROW name site x y orient DO columns BY rows STEP dx dy ;
    return {"site": fields[2], "x": int(fields[3]), "y": int(fields[4]),
            "columns": int(fields[7]), "rows": int(fields[9]),
            "step_x": int(fields[11]), "step_y": int(fields[12])}


def read_component(design, fields):
    if fields[0] != "-" or len(fields) < 4:
        raise ValueError
    place = None
    for index, field in enumerate(fields):
        if field in ("PLACED", "FIXED", "COVER"):
            if fields[index + 1] != "(" or fields[index + 4] != ")":
                raise ValueError
            place = (int(fields[index + 2]), int(fields[index + 3]), fields[index + 5])
    design["components"][fields[1]] = (fields[2], place)


def read_port(design, fields):
    if fields[0] != "-" or len(fields) < 3:
        raise ValueError
    direction = "INPUT"
    if "DIRECTION" in fields:
        direction = fields[fields.index("DIRECTION") + 1]
    design["ports"][fields[1]] = direction


# Nearest target of each point, by buckets of points on a grid

def nearest(points, targets, size):
    """Distance to the nearest target and its index, for every point."""
    buckets = collections.defaultdict(list)
    for index, (x, y) in enumerate(points):
        buckets[(math.floor(x / size), math.floor(y / size))].append(index)
    found = [None] * len(points)
    for (column, row), members in buckets.items():
        x0 = column * size
        y0 = row * size
        x1 = x0 + size
        y1 = y0 + size

        # Keep the targets that can be nearest to some point of the bucket
        bound = min(max(abs(x - x0), abs(x - x1)) + max(abs(y - y0), abs(y - y1)) for x, y in targets)
        candidates = [(x, y, index) for index, (x, y) in enumerate(targets)
                      if max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1) <= bound]

        for member in members:
            px, py = points[member]
            found[member] = min((abs(px - x) + abs(py - y), index) for x, y, index in candidates)
    return found


# Design in microns, with every component classified

def classify(design, masters, settings):
    units = design["units"]
    prefix = settings["prefix"]
    cells = {}
    missing = sorted({master for master, _ in design["components"].values() if master not in masters})
    if missing:
        raise Failure(f"no LEF defines {', '.join(missing[:5])}")
    for name, (master, place) in design["components"].items():
        lef = masters[master]
        if lef["class"].startswith("BLOCK"):
            role = "macro"
        elif master.startswith(PHYSICAL):
            role = "physical"
        elif name.startswith(prefix):
            role = "spare"
        else:
            role = "standard"
        centre = None
        if place is not None and lef["size"] is not None:
            width, height = lef["size"]
            if place[2] in ROTATED:
                width, height = height, width
            centre = (place[0] / units + width / 2, place[1] / units + height / 2)
        cells[name] = {"master": master, "role": role, "centre": centre}
    return cells


def core_area(design, sites):
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise Failure(f"no LEF defines the site {row['site']}")
        width, height = sites[row["site"]]
        x = row["x"] / units
        y = row["y"] / units
        boxes.append((x, y, x + (row["columns"] - 1) * row["step_x"] / units + width,
                      y + (row["rows"] - 1) * row["step_y"] / units + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


class Spares:
    def __init__(self, arguments):
        self.arguments = arguments
        self.lines = []
        self.faults = []
        self.checks = 0

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def check(self, title, faults):
        self.checks += 1
        if not faults:
            self.say(f"check: pass  {title}")
            return
        for fault in faults[:LISTED_FAULTS]:
            self.say(f"check: FAIL  {fault}")
        if len(faults) > LISTED_FAULTS:
            self.say(f"check: FAIL  {len(faults) - LISTED_FAULTS} more faults of {title}")
        self.faults.append(title)

    def pin_name(self, cell, pin):
        return f"{unescape(cell)}/{unescape(pin)}"

    # Read the inputs

    def read(self):
        arguments = self.arguments
        started = time.monotonic()
        self.say(f"spares: reading {arguments.settings}")
        self.settings = read_settings(arguments.settings)
        group = self.settings["group"]
        self.say(f"spares: a group holds {sum(count for _, count in group.values())} cells of {len(group)} kinds "
                 f"and a {self.settings['tie_master']}, pitch {self.settings['pitch']:.1f} um, "
                 f"limit {self.settings['max_distance']:.1f} um")

        self.say(f"spares: reading the used list {arguments.used}")
        self.used_entries = read_used(arguments.used)
        self.say(f"spares: {quantity(len(self.used_entries), 'spare')} listed as used")

        self.say(f"spares: reading {len(arguments.lef)} LEF files")
        self.masters, self.sites = read_lef(arguments.lef)
        self.say(f"spares: {len(self.masters)} masters and {len(self.sites)} sites")

        self.say(f"spares: reading {arguments.def_file}")
        self.design = read_def(arguments.def_file)
        self.say(f"spares: {len(self.design['components'])} components, {len(self.design['nets'])} nets "
                 f"in {time.monotonic() - started:.1f} s")

        self.cells = classify(self.design, self.masters, self.settings)
        self.pin_net = {}
        for net, pins in self.design["nets"].items():
            for pin in pins:
                if pin[0] != "PIN" and pin[0] not in self.cells:
                    raise Failure(f"net {unescape(net)} names {unescape(pin[0])}, which is no component")
                if pin in self.pin_net:
                    raise Failure(f"{self.pin_name(*pin)} is on nets {unescape(self.pin_net[pin])} and {unescape(net)}")
                self.pin_net[pin] = net
        self.core = core_area(self.design, self.sites)

    def direction(self, cell, pin):
        if cell == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design["ports"].get(pin), "INOUT")
        master = self.cells[cell]["master"]
        pins = self.masters[master]["pins"]
        if unescape(pin) not in pins:
            raise Failure(f"{self.pin_name(cell, pin)} is on a net, but {master} has no pin {unescape(pin)}")
        return pins[unescape(pin)]

    def drivers(self, net):
        return [(cell, pin) for cell, pin in self.design["nets"][net]
                if self.direction(cell, pin) in ("OUTPUT", "INOUT")]

    def is_register(self, cell):
        return cell != "PIN" and REGISTER.match(self.cells[cell]["master"]) is not None

    def is_tie_net(self, net):
        drivers = self.drivers(net)
        return (len(drivers) == 1 and drivers[0][0] != "PIN"
                and self.masters[self.cells[drivers[0][0]]["master"]]["class"] in TIE_CLASSES)

    def signal_pins(self, name):
        pins = self.masters[self.cells[name]["master"]]["pins"]
        return ([(pin, "INPUT") for pin, direction in pins.items() if direction == "INPUT"]
                + [(pin, "OUTPUT") for pin, direction in pins.items() if direction == "OUTPUT"])

    def links(self, name):
        """Pins that take a spare into use: a gate or D input off its tie, an output with a load."""
        if self.kind_of[name] == "tie":
            return []
        flop = self.is_register(name)
        found = []
        for pin, direction in self.signal_pins(name):
            net = self.pin_net.get((name, pin))
            if net is None:
                continue
            if direction == "INPUT":
                if (not flop or pin == "D") and not self.is_tie_net(net):
                    found.append(f"{unescape(pin)}={unescape(net)}")
                continue

            # A flop's scan output keeps its own SI load, which is no use
            loads = [other for other in self.design["nets"][net] if other != (name, pin)]
            if flop:
                loads = [other for other in loads if not (other[1] == "SI" and self.is_register(other[0]))]
            if loads:
                found.append(f"{unescape(pin)}={unescape(net)}")
        return found

    def connections(self, name):
        fields = []
        for pin, direction in self.signal_pins(name):
            net = self.pin_net.get((name, pin))
            if net is None:
                text = "none" if direction == "INPUT" else "open"
            elif direction == "INPUT" and self.is_tie_net(net):
                text = f"{unescape(net)} (tie)"
            elif direction == "OUTPUT" and len(self.design["nets"][net]) == 1:
                text = f"{unescape(net)} (open)"
            else:
                text = unescape(net)
            fields.append(f"{unescape(pin)}={text}")
        return " ".join(fields)

    # Spares by kind and group

    def sort_groups(self):
        prefix = self.settings["prefix"]
        group = self.settings["group"]
        name_pattern = re.compile(re.escape(prefix) + r"g(\d+)_(.+)")
        self.groups = collections.defaultdict(lambda: collections.defaultdict(list))
        self.kind_of = {}
        faults = []
        for name, cell in self.cells.items():
            if not name.startswith(prefix):
                continue
            match = name_pattern.fullmatch(name)
            kind = index = None
            if match and match[2] == "tie":
                kind = "tie"
                master = self.settings["tie_master"]
            elif match:
                parts = re.fullmatch(r"(.+)_(\d+)", match[2])
                if parts and parts[1] in group:
                    kind, index = parts[1], int(parts[2])
                    master = group[kind][0]
            if kind is None:
                faults.append(f"{unescape(name)} has the spare prefix but names no group and kind")
                continue
            if cell["master"] != master:
                faults.append(f"{unescape(name)} is a {cell['master']}, but a spare {kind} is a {master}")
            if cell["centre"] is None:
                faults.append(f"{unescape(name)} is not placed")
                continue
            self.groups[match[1]][kind].append((index, name))
            self.kind_of[name] = kind
        if not self.groups:
            faults.append(f"no component has the prefix {prefix}")
        return faults

    def sort_used(self):
        names = {unescape(name): name for name in self.kind_of}
        self.used = {}
        faults = []
        for number, entry in self.used_entries:
            name = names.get(entry)
            if name is None:
                faults.append(f"line {number} of the used list names {entry}, which is no spare of the design")
            elif name in self.used:
                faults.append(f"line {number} of the used list names {entry} again, first on line {self.used[name]}")
            else:
                self.used[name] = number

        # Spares that are connected are out of reach for later changes, listed or not
        self.links_of = {name: self.links(name) for name in self.kind_of}
        self.busy = set(self.used) | {name for name, links in self.links_of.items() if links}
        return faults

    def report_used(self):
        self.say(f"spares: {quantity(len(self.used), 'used spare')}")
        if not self.used:
            return
        self.say(f"spares: {'spare':<20} {'kind':<8} connections")
        for name in sorted(self.used):
            self.say(f"spares: {unescape(name):<20} {self.kind_of[name]:<8} {self.connections(name)}")
        for name in sorted(self.used):
            if not self.links_of[name]:
                self.say(f"spares: note, {unescape(name)} is listed as used but is still tied and open")

    def report_kinds(self):
        group = self.settings["group"]
        counts = collections.Counter(self.kind_of.values())
        self.say(f"spares: {len(self.groups)} groups")
        self.say(f"spares: {'kind':<10} {'master':<24} {'count':>6} {'per group':>10}")
        rows = [(kind, master, count) for kind, (master, count) in group.items()]
        rows.append(("tie", self.settings["tie_master"], 1))
        for kind, master, per_group in rows:
            self.say(f"spares: {kind:<10} {master:<24} {counts[kind]:>6} {per_group:>10}")
        self.say(f"spares: {'total':<10} {'':<24} {sum(counts.values()):>6} {sum(row[2] for row in rows):>10}")

    def check_groups(self):
        group = self.settings["group"]
        faults = []
        for number, kinds in sorted(self.groups.items()):
            label = f"{self.settings['prefix']}g{number}"
            for kind, (_, count) in list(group.items()) + [("tie", (None, 1))]:
                members = kinds.get(kind, [])
                if len(members) != count:
                    faults.append(f"group {label} holds {len(members)} {kind}, not {count}")
                elif kind != "tie" and sorted(index for index, _ in members) != list(range(count)):
                    faults.append(f"group {label} numbers its {kind} cells "
                                  f"{', '.join(str(index) for index, _ in sorted(members))}")
        self.check(f"every group holds the kinds and counts of spare_group and one tie ({len(self.groups)} groups)",
                   faults)

    # Spares by tile of the plan's grid

    def report_tiles(self):
        pitch = self.settings["pitch"]
        x0, y0, x1, y1 = self.core
        columns = math.ceil((x1 - x0) / pitch)
        rows = math.ceil((y1 - y0) / pitch)
        tile_width = (x1 - x0) / columns
        tile_height = (y1 - y0) / rows
        tiles = collections.Counter()
        # Place a group by its tie cell, which is placed first and nearest its centre
        for kinds in self.groups.values():
            members = kinds.get("tie") or [member for members in kinds.values() for member in members]
            centres = [self.cells[name]["centre"] for _, name in members]
            x = sum(centre[0] for centre in centres) / len(centres)
            y = sum(centre[1] for centre in centres) / len(centres)
            column = min(columns - 1, max(0, int((x - x0) / tile_width)))
            row = min(rows - 1, max(0, int((y - y0) / tile_height)))
            tiles[(column, row)] += 1
        self.say(f"spares: core ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um, {columns} x {rows} tiles "
                 f"of {tile_width:.2f} x {tile_height:.2f} um")
        self.say("spares: groups by tile of their tie cell, north at the top")
        self.say("spares: row " + "".join(f"{column:>4}" for column in range(columns)))
        for row in reversed(range(rows)):
            self.say(f"spares: {row:>3} " + "".join(f"{tiles[(column, row)]:>4}" for column in range(columns)))

    def report_share(self):
        roles = collections.Counter(cell["role"] for cell in self.cells.values())
        self.share = 100.0 * roles["spare"] / roles["standard"] if roles["standard"] else 0.0
        self.say(f"spares: {roles['macro']} macros, {roles['physical']} filler, decap and tap cells, "
                 f"{roles['standard']} standard cells besides {roles['spare']} spares")
        self.say(f"spares: spare share {self.share:.2f}% of the standard cells")

    # Largest distance from a standard cell to the nearest spare of each kind

    def standard_cells(self):
        names = [name for name, cell in self.cells.items() if cell["role"] == "standard"]
        unplaced = [name for name in names if self.cells[name]["centre"] is None]
        if unplaced:
            raise Failure(f"{len(unplaced)} standard cells are not placed, such as {unescape(unplaced[0])}")
        if not names:
            raise Failure("the design holds no standard cells")
        return names, [self.cells[name]["centre"] for name in names]

    def report_distances(self):
        started = time.monotonic()
        names, points = self.standard_cells()
        bucket = self.settings["pitch"] / 4
        limit = self.settings["max_distance"]
        self.distances = {}
        self.say(f"spares: {'kind':<10} {'used':>5} {'largest (um)':>12} {'cells over':>10}  cell, nearest unused spare")
        with_used = []
        for kind in self.settings["group"]:
            members = sorted(name for name, spare_kind in self.kind_of.items() if spare_kind == kind)
            spares = [name for name in members if name not in self.busy]
            used = len(members) - len(spares)
            if used:
                found = nearest(points, [self.cells[name]["centre"] for name in members], bucket)
                with_used.append((kind, used, max(record[0] for record in found)))
            if not spares:
                self.distances[kind] = None
                self.say(f"spares: {kind:<10} {used:>5} {'none':>12} {len(points):>10}")
                continue
            targets = [self.cells[name]["centre"] for name in spares]
            found = nearest(points, targets, bucket)
            largest = max(range(len(points)), key=lambda index: found[index][0])
            distance, target = found[largest]
            over = sum(1 for record in found if record[0] > limit)
            self.distances[kind] = (distance, names[largest], spares[target])
            self.say(f"spares: {kind:<10} {used:>5} {distance:>12.2f} {over:>10}  "
                     f"{unescape(names[largest])}, {unescape(spares[target])}")
        self.with_used = {kind: (used, distance) for kind, used, distance in with_used}
        for kind, used, distance in with_used:
            self.say(f"spares: {kind} reaches {distance:.2f} um with {quantity(used, 'used spare')} counted")
        self.say(f"spares: distances of {len(points)} cells in {time.monotonic() - started:.1f} s")

    def check_distances(self):
        limit = self.settings["max_distance"]
        faults = []
        for kind, record in self.distances.items():
            used = ""
            if kind in self.with_used:
                used_spares, distance = self.with_used[kind]
                used = f" ({distance:.2f} um with {quantity(used_spares, 'used spare')} counted)"
            if record is None:
                faults.append(f"no unused spare {kind} stands in the design{used}")
            elif record[0] > limit:
                faults.append(f"the largest distance to an unused spare {kind} is {record[0]:.2f} um "
                              f"at {unescape(record[1])}, over the limit of {limit:.1f} um{used}")
        self.check(f"every standard cell is within {limit:.1f} um of an unused spare of each kind", faults)

    def check_share(self):
        low, high = SHARE_RANGE
        faults = []
        if not low <= self.share <= high:
            faults.append(f"the spare share is {self.share:.2f}%, outside {low:.0f}% to {high:.0f}%")
        self.check(f"the spare share {self.share:.2f}% is within {low:.0f}% to {high:.0f}%", faults)

    # Connections of the spares

    def check_inputs(self):
        faults = []
        tied = 0
        exempt = 0
        for name, kind in sorted(self.kind_of.items()):
            master = self.cells[name]["master"]
            flop = REGISTER.match(master) is not None
            for pin, direction in self.masters[master]["pins"].items():
                if direction != "INPUT":
                    continue
                net = self.pin_net.get((name, pin))
                if net is None:
                    faults.append(f"{self.pin_name(name, pin)} floats, it is on no net")
                    continue
                if flop and pin != "D":
                    continue
                drivers = self.drivers(net)
                if not drivers:
                    faults.append(f"{self.pin_name(name, pin)} floats on net {unescape(net)}, which has no driver")
                elif len(drivers) > 1:
                    faults.append(f"{self.pin_name(name, pin)} is on net {unescape(net)}, which has "
                                  f"{len(drivers)} drivers")
                elif name in self.used:
                    exempt += 1
                elif drivers[0][0] == "PIN":
                    faults.append(f"{self.pin_name(name, pin)} is on net {unescape(net)}, driven by "
                                  f"port {unescape(drivers[0][1])}, not by a tie cell")
                elif self.masters[self.cells[drivers[0][0]]["master"]]["class"] not in TIE_CLASSES:
                    faults.append(f"{self.pin_name(name, pin)} is on net {unescape(net)}, driven by "
                                  f"{self.pin_name(*drivers[0])}, not by a tie cell")
                else:
                    tied += 1
        title = f"every spare input is on a net, {tied} gate and D inputs tied by a tie cell"
        if self.used:
            title += f" and {exempt} of used spares exempt"
        self.check(title, faults)

    def check_outputs(self):
        faults = []
        open_pins = 0
        for name, kind in sorted(self.kind_of.items()):
            master = self.cells[name]["master"]
            if kind == "tie" or REGISTER.match(master) or name in self.used:
                continue
            for pin, direction in self.masters[master]["pins"].items():
                if direction != "OUTPUT":
                    continue
                net = self.pin_net.get((name, pin))
                others = len(self.design["nets"][net]) - 1 if net is not None else 0
                if others:
                    faults.append(f"{self.pin_name(name, pin)} drives net {unescape(net)}, which has {others} other pins")
                else:
                    open_pins += 1
        title = f"every spare gate output is open ({open_pins} outputs)"
        if self.used:
            title = f"every unused spare gate output is open ({open_pins} outputs)"
        self.check(title, faults)

    def check_used(self, list_faults):
        faults = [f"spare connected but not in the used list: {unescape(name)} ({' '.join(links)})"
                  for name, links in sorted(self.links_of.items()) if links and name not in self.used]
        self.check(f"every connected spare is in the used list ({quantity(len(self.used), 'used spare')})", faults)
        self.check(f"every entry of the used list names a spare of the design "
                   f"({quantity(len(self.used_entries), 'entry', 'entries')})", list_faults)

    def shares_register_pin(self, net, pin):
        prefix = self.settings["prefix"]
        return any(name == pin and self.is_register(cell) and not cell.startswith(prefix)
                   for cell, name in self.design["nets"][net])

    def check_flops(self):
        faults = []
        flops = [name for name in sorted(self.kind_of) if REGISTER.match(self.cells[name]["master"])]
        for name in flops:
            # Clock and scan enable of a register outside the spares
            for pin, role in (("CLK", "clocks"), ("SE", "enables the scan of")):
                net = self.pin_net.get((name, pin))
                if net is not None and not self.shares_register_pin(net, pin):
                    faults.append(f"{self.pin_name(name, pin)} is on net {unescape(net)}, which {role} no register "
                                  f"outside the spares")

            # Scan input from a register's QN
            net = self.pin_net.get((name, "SI"))
            if net is not None:
                drivers = self.drivers(net)
                if len(drivers) != 1 or not self.is_register(drivers[0][0]) or drivers[0][1] != "QN":
                    source = ", ".join(self.pin_name(*driver) for driver in drivers) or "nothing"
                    faults.append(f"{self.pin_name(name, 'SI')} is on net {unescape(net)}, driven by {source}, "
                                  f"not by a register's QN")

            # Scan output to exactly one scan input
            net = self.pin_net.get((name, "QN"))
            if net is None:
                faults.append(f"{self.pin_name(name, 'QN')} is on no net")
                continue
            scan_inputs = [pin for pin in self.design["nets"][net] if pin[1] == "SI" and self.is_register(pin[0])]
            if len(scan_inputs) != 1:
                faults.append(f"{self.pin_name(name, 'QN')} drives {len(scan_inputs)} SI pins on net {unescape(net)}, "
                              f"not one")
        self.check(f"every spare flop shares a register's clock and scan enable and sits in a scan chain "
                   f"({len(flops)} flops)", faults)

    def run(self):
        started = time.monotonic()
        self.read()

        self.say("spares: by kind")
        group_faults = self.sort_groups()
        list_faults = self.sort_used()
        self.report_kinds()
        self.report_used()
        self.report_tiles()
        self.report_share()

        self.say("spares: largest distance to the nearest spare of each kind")
        self.report_distances()

        self.check("every spare cell is named for its group and kind and has its kind's master", group_faults)
        self.check_groups()
        self.check_inputs()
        self.check_outputs()
        self.check_used(list_faults)
        self.check_flops()
        self.check_distances()
        self.check_share()
        self.say(f"spares: done in {time.monotonic() - started:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    spares = Spares(arguments)
    status = 0
    try:
        spares.run()
    except Failure as failure:
        spares.say(f"check: FAIL  {failure}")
        status = 1
    if spares.faults:
        spares.say(f"check: {len(spares.faults)} of {spares.checks} checks failed")
        status = 1
    elif not status:
        spares.say(f"check: all {spares.checks} checks passed")

    if arguments.report:
        try:
            with open(arguments.report, "w") as report:
                report.write("\n".join(spares.lines) + "\n")
        except OSError as error:
            print(f"check: FAIL  cannot write {arguments.report}: {error.strerror}")
            return 1
        print(f"check: wrote {arguments.report}")
    return status


if __name__ == "__main__":
    sys.exit(main())
