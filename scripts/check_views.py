#!/usr/bin/env python3
# Hand-off views agree with each other

import pathlib
import re
import sys

DESIGN = "oakham_encap"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "scan_shift")

# Supply and temperature of each ASAP7 corner
CORNER_CONDITIONS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}

SUPPLIES = {"VDD": "power", "VSS": "ground"}

faults = []


def fault(message):
    faults.append(message)
    print(f"check_views: FAULT {message}")


def bit_name(base, index):
    return base if index is None else f"{base}[{index}]"


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def describe(ports):
    """Port bits and ports, for the progress lines."""
    widths = {}
    for name in ports:
        base, _ = split_bit(name)
        widths[base] = widths.get(base, 0) + 1
    return f"{len(ports)} port bits in {len(widths)} ports"


def read_lef(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO {DESIGN}\s*$(.*?)^END {DESIGN}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {DESIGN}")
    body = macro[1]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError("no SIZE")
    ports = {}
    supplies = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin[1], pin[2]
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        use = use[1].lower() if use else "signal"
        if use in ("power", "ground"):
            supplies[name] = use
            continue
        if not direction:
            raise ValueError(f"pin {name} has no DIRECTION")
        ports[name] = direction[1].lower()
    return (float(size[1]), float(size[2])), ports, supplies


def read_def_die(path):
    units = None
    with path.open() as lines:
        for line in lines:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match[1])
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    raise ValueError("DIEAREA before UNITS")
                x_low, y_low, x_high, y_high = (int(value) for value in match.groups())
                return (x_high - x_low) / units, (y_high - y_low) / units
            if line.startswith(("COMPONENTS", "PINS")):
                break
    raise ValueError("no DIEAREA")


def read_verilog(path):
    ports = {}
    header = None
    with path.open() as lines:
        for line in lines:
            if header is None:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    header = match[1]
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if match:
                direction, high, low, base = match.groups()
                if high is None:
                    ports[base] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for index in range(int(low), int(high) + step, step):
                        ports[bit_name(base, index)] = direction
                continue
            if re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
                break
    if header != DESIGN:
        raise ValueError(f"module {header}, not {DESIGN}")
    if not ports:
        raise ValueError("no port declarations")
    return ports


def read_liberty(path):
    """Library name, nominal voltage and temperature, ports and supply pins of the cell."""
    text = path.read_text()
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", text, re.M)
    if not (library and voltage and temperature):
        raise ValueError("no library name, nom_voltage or nom_temperature")
    bus_types = {}
    for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        fields = dict(re.findall(r"(\w+)\s*:\s*(\w+)\s*;", match[2]))
        if "bit_from" in fields and "bit_to" in fields:
            bus_types[match[1]] = (int(fields["bit_from"]), int(fields["bit_to"]))
    cell = re.search(rf"^\s*cell\s*\(\s*\"?{DESIGN}\"?\s*\)\s*\{{", text, re.M)
    if not cell:
        raise ValueError(f"no cell {DESIGN}")

    # Walk the groups of the cell by depth
    ports = {}
    supplies = {}
    stack = []
    group = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|\}|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")
    for match in group.finditer(text, cell.end()):
        if match[1]:
            stack.append({"kind": match[1], "name": match[2], "fields": {}})
            continue
        if match[3]:
            if stack:
                stack[-1]["fields"][match[3]] = match[4].strip()
            continue
        if not stack:
            break
        closed = stack.pop()
        fields = closed["fields"]
        if len(stack) == 0 and closed["kind"] == "pg_pin":
            supplies[closed["name"]] = fields.get("pg_type", "").replace("primary_", "")
        elif len(stack) == 0 and closed["kind"] == "pin":
            ports[closed["name"]] = fields.get("direction", "")
        elif len(stack) == 0 and closed["kind"] == "bus":
            if fields.get("bus_type") not in bus_types:
                raise ValueError(f"bus {closed['name']} has no bus type with a bit range")
            first, last = bus_types[fields["bus_type"]]
            step = 1 if last >= first else -1
            for index in range(first, last + step, step):
                ports[bit_name(closed["name"], index)] = fields.get("direction", "")
    if stack:
        raise ValueError(f"cell {DESIGN} is not closed")
    return library[1], float(voltage[1]), float(temperature[1]), ports, supplies


def read_spef(path, wanted):
    """Design name and the wanted ports that a *D_NET connects.

    A port's net may carry another name (scan_out[0] is driven by scan_out_gated_0),
    so the ports are found in the *P lines of each net's connections.
    """
    design = None
    name_map = {}
    found = set()
    section = None
    with path.open() as lines:
        for line in lines:
            if line.startswith("*D_NET "):
                section = "net"
            elif line.startswith("*P ") and section == "net":
                port = line.split()[1]
                port = name_map.get(port, port).replace("\\", "")
                if port in wanted:
                    found.add(port)
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = None
            elif section == "map" and line.startswith("*"):
                parts = line.split()
                if len(parts) == 2:
                    name_map[parts[0]] = parts[1]
    return design, found


def compare(reference_name, reference, other_name, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    for name in missing[:10]:
        fault(f"{other_name} lacks port {name} of {reference_name}")
    for name in extra[:10]:
        fault(f"{other_name} has port {name}, which {reference_name} lacks")
    for name in turned[:10]:
        fault(f"port {name} is {reference[name]} in {reference_name} and {other[name]} in {other_name}")
    left = max(0, len(missing) - 10) + max(0, len(extra) - 10) + max(0, len(turned) - 10)
    if left:
        fault(f"{left} more port differences between {reference_name} and {other_name}")
    if not (missing or extra or turned):
        print(f"check_views: {other_name} has the ports of {reference_name}")


def load(label, reader, *arguments):
    try:
        return reader(*arguments)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        fault(f"{label} is unreadable: {error}")
        return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_views.py VIEWS_FOLDER A0_DEF")
    views = pathlib.Path(sys.argv[1])
    die_def = pathlib.Path(sys.argv[2])
    print(f"check_views: views in {views}, die of {die_def}")

    # List the expected files
    names = [f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_power.v", f"{DESIGN}.gds"]
    names += [f"{DESIGN}_{corner}.lib" for corner in CORNERS]
    names += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    names += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    names += ["spare_cells.csv"]
    for name in names:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            fault(f"{name} is missing or empty")
    if faults:
        return finish()

    # Read the abstract and the die
    lef = load("the LEF", read_lef, views / f"{DESIGN}.lef")
    die = load("the A0 DEF", read_def_die, die_def)
    if lef:
        size, lef_ports, lef_supplies = lef
        print(f"check_views: LEF SIZE {size[0]:.3f} by {size[1]:.3f} um, {describe(lef_ports)}")
        if die:
            print(f"check_views: A0 die {die[0]:.3f} by {die[1]:.3f} um")
            if any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
                fault(f"LEF SIZE {size[0]} by {size[1]} is not the A0 die {die[0]} by {die[1]}")
        if lef_supplies != SUPPLIES:
            fault(f"LEF supply pins are {lef_supplies}, not {SUPPLIES}")

    # Compare the netlists with the abstract
    netlist = load("the netlist", read_verilog, views / f"{DESIGN}.v")
    power_netlist = load("the netlist with supplies", read_verilog, views / f"{DESIGN}_power.v")
    if netlist:
        print(f"check_views: netlist has {describe(netlist)}")
    if lef and netlist:
        compare("the LEF", lef_ports, "the netlist", netlist)
    if lef and power_netlist:
        signals = {name: direction for name, direction in power_netlist.items() if name not in SUPPLIES}
        compare("the LEF", lef_ports, "the netlist with supplies", signals)
        for name in SUPPLIES:
            if power_netlist.get(name) != "inout":
                fault(f"the netlist with supplies has no inout {name}")

    # Compare each corner's model with the abstract
    for corner in CORNERS:
        label = f"the {corner} Liberty"
        liberty = load(label, read_liberty, views / f"{DESIGN}_{corner}.lib")
        if not liberty:
            continue
        library, voltage, temperature, ports, supplies = liberty
        print(f"check_views: {corner} Liberty {library} at {voltage} V, {temperature} C, {describe(ports)}")
        if library != f"{DESIGN}_{corner}":
            fault(f"{label} is named {library}")
        expected_voltage, expected_temperature = CORNER_CONDITIONS[corner]
        if abs(voltage - expected_voltage) > 0.001 or abs(temperature - expected_temperature) > 0.1:
            fault(f"{label} is at {voltage} V, {temperature} C, not {expected_voltage} V, {expected_temperature} C")
        if supplies != SUPPLIES:
            fault(f"{label} supply pins are {supplies}, not {SUPPLIES}")
        if lef:
            compare("the LEF", lef_ports, label, ports)

    # Find the net of every port in each SPEF
    if netlist:
        for corner in CORNERS:
            label = f"the {corner} SPEF"
            spef = load(label, read_spef, views / f"{DESIGN}_{corner}.spef", set(netlist))
            if not spef:
                continue
            design, found = spef
            print(f"check_views: {corner} SPEF of {design}, {len(found)} of {len(netlist)} ports on its nets")
            if design != DESIGN:
                fault(f"{label} names the design {design}")
            for name in sorted(set(netlist) - found)[:10]:
                fault(f"{label} has no *D_NET that connects port {name}")

    # Look for both clocks in each mode
    for mode in MODES:
        text = load(f"the {mode} SDC", pathlib.Path.read_text, views / f"{DESIGN}_{mode}.sdc")
        if text is None:
            continue
        for clock, port in (("core_clk", "clk"), ("lite_clk", "s_axil_aclk")):
            if not re.search(rf"create_clock -name {clock} .*get_ports \{{?{port}\}}?\]", text):
                fault(f"the {mode} SDC does not create {clock} on {port}")
    return finish()


def finish():
    if faults:
        print(f"check_views: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
