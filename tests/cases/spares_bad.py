#!/usr/bin/env python3
# Broken spare cells for the spare check

import argparse
import pathlib
import re
import sys

# Read the database with the check's own parser, so that both see the same cells
# No bytecode is written, to keep scripts/ free of a cache folder.
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import check_spares
from check_spares import unescape

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out_dir")
parser.add_argument("--settings", required=True)
parser.add_argument("--lef", nargs="+", required=True)
arguments = parser.parse_args()
out_dir = pathlib.Path(arguments.out_dir)
out_dir.mkdir(parents=True, exist_ok=True)

try:
    spares = check_spares.Spares(arguments)
    spares.read()
    faults = spares.sort_groups()
except check_spares.Failure as failure:
    sys.exit(f"spares_bad: cannot read the good database: {failure}")
if faults:
    sys.exit(f"spares_bad: the spares of {arguments.def_file} cannot be sorted into groups: {faults[0]}")
nets = spares.design["nets"]
groups = sorted(spares.groups)
print(f"spares_bad: {len(groups)} groups in {arguments.def_file}")


def fail(message):
    sys.exit(f"spares_bad: {message}")


# Tied inputs of the spare gates, by group in the order of spare_group
def tied_inputs(group):
    pins = []
    for kind, members in spares.groups[group].items():
        for _, name in sorted(members):
            master = spares.cells[name]["master"]
            if kind == "tie" or check_spares.REGISTER.match(master):
                continue
            for pin, direction in spares.masters[master]["pins"].items():
                net = spares.pin_net.get((name, pin))
                if direction == "INPUT" and net is not None and net.startswith(spares.settings["prefix"]):
                    pins.append((name, pin, net))
    return pins


def copy_def(name, edit):
    """Stream the DEF through edit(section, line), which gives the lines to write."""
    target = out_dir / f"{name}.def"
    section = None
    with open(arguments.def_file) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                writer.write("".join(edit(section + " header", line)))
                continue
            if line.startswith("END "):
                section = None
            writer.write("".join(edit(section, line)) if section else line)
    return target


def connection(cell, pin):
    return re.compile(r" ?\( " + re.escape(cell) + " " + re.escape(pin) + r" \)")


class Edit:
    def __init__(self, drop_pins=(), add_pin=None, drop_cells=(), drop_nets=(), marker=None):
        self.drop_pins = [(cell, connection(cell, pin)) for cell, pin in drop_pins]
        self.add_pin = add_pin
        self.drop_cells = set(drop_cells)
        self.drop_nets = set(drop_nets)
        self.marker = marker
        self.cell_pattern = None
        if self.drop_cells:
            names = "|".join(re.escape(cell) for cell in sorted(self.drop_cells))
            self.cell_pattern = re.compile(r" ?\( (?:" + names + r") \S+ \)")
        self.dropping = False
        self.changes = 0

    def __call__(self, section, line):
        if section == "COMPONENTS header" and self.drop_cells:
            count = int(line.split()[1]) - len(self.drop_cells)
            return [f"COMPONENTS {count} ;\n"]
        if section == "NETS header" and self.drop_nets:
            count = int(line.split()[1]) - len(self.drop_nets)
            return [f"NETS {count} ;\n"]
        if section not in ("COMPONENTS", "NETS"):
            return [line]

        # Drop whole statements
        fields = line.split(maxsplit=2)
        if fields and fields[0] == "-":
            dropped = self.drop_cells if section == "COMPONENTS" else self.drop_nets
            self.dropping = fields[1] in dropped
            self.changes += self.dropping
        if self.dropping:
            if ";" in line:
                self.dropping = False
            return []
        if section != "NETS":
            return [line]

        # Take pins off their nets and put one on another
        for cell, pattern in self.drop_pins:
            if cell in line:
                line, count = pattern.subn("", line)
                self.changes += count
        if self.cell_pattern is not None and self.marker in line:
            line, count = self.cell_pattern.subn("", line)
            self.changes += count
        if self.add_pin and fields and fields[0] == "-" and fields[1] == self.add_pin[0]:
            head = re.match(r"\s*- \S+", line).group(0)
            line = head + f" ( {self.add_pin[1]} {self.add_pin[2]} )" + line[len(head):]
            self.changes += 1
        return [line]


expected = []

# Floating gate input
group = groups[len(groups) // 2]
cell, pin, tie_net = tied_inputs(group)[0]
print(f"spares_bad: floating.def takes {unescape(cell)}/{pin} off {unescape(tie_net)}")
edit = Edit(drop_pins=[(cell, pin)])
copy_def("floating", edit)
if edit.changes != 1:
    fail(f"floating.def made {edit.changes} changes, not one")
expected.append(("floating", f"{unescape(cell)}/{pin} floats, it is on no net"))

# Gate input on a real signal
# The net is the output of the nearest standard cell that is not a tie cell.
group = groups[len(groups) // 4]
cell, pin, tie_net = tied_inputs(group)[-1]
x, y = spares.cells[cell]["centre"]
signal = None
for distance, name in sorted((abs(record["centre"][0] - x) + abs(record["centre"][1] - y), name)
                             for name, record in spares.cells.items() if record["role"] == "standard"):
    master = spares.masters[spares.cells[name]["master"]]
    if master["class"] in check_spares.TIE_CLASSES:
        continue
    outputs = [(output, spares.pin_net.get((name, output))) for output, direction in master["pins"].items()
               if direction == "OUTPUT"]
    outputs = [(output, net) for output, net in outputs if net is not None and len(spares.drivers(net)) == 1]
    if outputs:
        signal = (name, outputs[0][0], outputs[0][1])
        break
if signal is None:
    fail("no standard cell drives a net")
driver, output, net = signal
print(f"spares_bad: tied_to_signal.def moves {unescape(cell)}/{pin} from {unescape(tie_net)} "
      f"to {unescape(net)}, driven by {unescape(driver)}/{output}")
edit = Edit(drop_pins=[(cell, pin)], add_pin=(net, cell, pin))
copy_def("tied_to_signal", edit)
if edit.changes != 2:
    fail(f"tied_to_signal.def made {edit.changes} changes, not two")
expected.append(("tied_to_signal", f"{unescape(cell)}/{pin} is on net {unescape(net)}, driven by "
                                   f"{unescape(driver)}/{output}, not by a tie cell"))

# One group removed
# Each cell whose nearest spare of a kind belongs to a group moves to the nearest spare
# of another group when that group goes. The group chosen is the one whose removal
# raises a largest distance the most. It must take that distance past the good
# database's own largest as well as over the limit, so that the message that the check
# must give names a cell and a distance that the good database does not have.
names, points = spares.standard_cells()
group_of = {name: number for number, kinds in spares.groups.items() for members in kinds.values()
            for _, name in members}
bucket = spares.settings["pitch"] / 4
limit = spares.settings["max_distance"]
best = None
for kind in spares.settings["group"]:
    members = sorted(name for name, spare_kind in spares.kind_of.items() if spare_kind == kind)
    targets = [spares.cells[name]["centre"] for name in members]
    found = check_spares.nearest(points, targets, bucket)
    largest = max(record[0] for record in found)
    affected = {}
    for index, (_, target) in enumerate(found):
        affected.setdefault(group_of[members[target]], []).append(index)
    for number, indices in affected.items():
        others = [(target, name) for target, name in zip(targets, members) if group_of[name] != number]
        if not others:
            continue
        moved = check_spares.nearest([points[index] for index in indices], [target for target, _ in others], bucket)
        grown = max(record[0] for record in moved)
        if grown > max(largest, limit) and (best is None or grown - largest > best[0]):
            best = (grown - largest, number, kind, largest)
if best is None:
    fail("no group's removal takes a distance over the limit and past its largest")
_, number, kind, largest = best
removed = {name for members in spares.groups[number].values() for _, name in members}
emptied = {net for net, pins in nets.items() if pins and all(pin[0] in removed for pin in pins)}

# Predict the check's message on the copy
members = sorted(name for name in spares.kind_of if spares.kind_of[name] == kind and name not in removed)
found = check_spares.nearest(points, [spares.cells[name]["centre"] for name in members], bucket)
index = max(range(len(points)), key=lambda index: found[index][0])
distance = found[index][0]
label = f"{spares.settings['prefix']}g{number}"
print(f"spares_bad: removed_group.def drops the {len(removed)} cells and {len(emptied)} nets of group "
      f"{label}, so the largest distance to a spare {kind} grows "
      f"from {largest:.2f} to {distance:.2f} um at {unescape(names[index])}")
edit = Edit(drop_cells=removed, drop_nets=emptied, marker=label + "_")
copy_def("removed_group", edit)
connections = sum(1 for net, pins in nets.items() if net not in emptied for pin in pins if pin[0] in removed)
if edit.changes != len(removed) + len(emptied) + connections:
    fail(f"removed_group.def made {edit.changes} changes, not {len(removed) + len(emptied) + connections}")
expected.append(("removed_group", f"the largest distance to a spare {kind} is {distance:.2f} um "
                                  f"at {unescape(names[index])}, over the limit of {limit:.1f} um"))

# Expected messages, one case a line
with open(out_dir / "expected.txt", "w") as listing:
    for name, message in expected:
        listing.write(f"{name}|{message}\n")
print(f"spares_bad: wrote {len(expected)} cases and their messages to {out_dir / 'expected.txt'}")
