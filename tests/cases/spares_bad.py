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
parser.add_argument("--used", required=True)
arguments = parser.parse_args()
out_dir = pathlib.Path(arguments.out_dir)
out_dir.mkdir(parents=True, exist_ok=True)

try:
    spares = check_spares.Spares(arguments)
    spares.read()
    faults = spares.sort_groups()
    if not faults:
        faults = spares.sort_used()
except check_spares.Failure as failure:
    sys.exit(f"spares_bad: cannot read the good database: {failure}")
if faults:
    sys.exit(f"spares_bad: the spares of {arguments.def_file} cannot be sorted: {faults[0]}")
unlisted = sorted(name for name in spares.busy if name not in spares.used)
if unlisted:
    sys.exit(f"spares_bad: {unescape(unlisted[0])} is connected in {arguments.def_file} but not in {arguments.used}")
nets = spares.design["nets"]
groups = sorted(spares.groups)
print(f"spares_bad: {len(groups)} groups and {len(spares.used)} used spares in {arguments.def_file}")


def fail(message):
    sys.exit(f"spares_bad: {message}")


# Tied inputs of the spare gates, by group in the order of spare_group
def tied_inputs(group):
    pins = []
    for kind, members in spares.groups[group].items():
        for _, name in sorted(members):
            master = spares.cells[name]["master"]
            if kind == "tie" or check_spares.REGISTER.match(master) or name in spares.busy:
                continue
            for pin, direction in spares.masters[master]["pins"].items():
                net = spares.pin_net.get((name, pin))
                if direction == "INPUT" and net is not None and net.startswith(spares.settings["prefix"]):
                    pins.append((name, pin, net))
    return pins


def nearby_signal(cell):
    """Output net of the nearest standard cell that is not a tie cell, with its driver."""
    x, y = spares.cells[cell]["centre"]
    for distance, name in sorted((abs(record["centre"][0] - x) + abs(record["centre"][1] - y), name)
                                 for name, record in spares.cells.items() if record["role"] == "standard"):
        master = spares.masters[spares.cells[name]["master"]]
        if master["class"] in check_spares.TIE_CLASSES:
            continue
        outputs = [(output, spares.pin_net.get((name, output))) for output, direction in master["pins"].items()
                   if direction == "OUTPUT"]
        outputs = [(output, net) for output, net in outputs if net is not None and len(spares.drivers(net)) == 1]
        if outputs:
            return name, outputs[0][0], outputs[0][1]
    fail("no standard cell drives a net")


def write_used(name, added=()):
    """Used list of a case: the good database's own list and the spares that the case adds."""
    rows = [(spare, spares.connections(spare)) for spare in sorted(spares.used)] + list(added)
    with open(out_dir / f"{name}.csv", "w") as listing:
        listing.write(f"# Spare cells used in {name}.def\n")
        listing.write("instance,kind,master,x_um,y_um,connections\n")
        for spare, connections in rows:
            x, y = spares.cells[spare]["centre"]
            listing.write(f"{unescape(spare)},{spares.kind_of[spare]},{spares.cells[spare]['master']},"
                          f"{x:.3f},{y:.3f},{connections}\n")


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
    def __init__(self, drop_pins=(), add_pins=(), drop_cells=(), drop_nets=(), marker=None):
        self.drop_pins = [(cell, connection(cell, pin)) for cell, pin in drop_pins]
        self.add_pins = {}
        for net, cell, pin in add_pins:
            self.add_pins.setdefault(net, []).append((cell, pin))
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
        if fields and fields[0] == "-" and fields[1] in self.add_pins:
            head = re.match(r"\s*- \S+", line).group(0)
            added = self.add_pins[fields[1]]
            line = head + "".join(f" ( {cell} {pin} )" for cell, pin in added) + line[len(head):]
            self.changes += len(added)
        return [line]


expected = []

# Floating gate input
group = groups[len(groups) // 2]
cell, pin, tie_net = tied_inputs(group)[0]
print(f"spares_bad: floating.def takes {unescape(cell)}/{pin} off {unescape(tie_net)}")
edit = Edit(drop_pins=[(cell, pin)])
copy_def("floating", edit)
write_used("floating")
if edit.changes != 1:
    fail(f"floating.def made {edit.changes} changes, not one")
expected.append(("floating", f"{unescape(cell)}/{pin} floats, it is on no net", ""))

# Gate input on a real signal
group = groups[len(groups) // 4]
cell, pin, tie_net = tied_inputs(group)[-1]
driver, output, net = nearby_signal(cell)
print(f"spares_bad: tied_to_signal.def moves {unescape(cell)}/{pin} from {unescape(tie_net)} "
      f"to {unescape(net)}, driven by {unescape(driver)}/{output}")
edit = Edit(drop_pins=[(cell, pin)], add_pins=[(net, cell, pin)])
copy_def("tied_to_signal", edit)
write_used("tied_to_signal")
if edit.changes != 2:
    fail(f"tied_to_signal.def made {edit.changes} changes, not two")
expected.append(("tied_to_signal", f"{unescape(cell)}/{pin} is on net {unescape(net)}, driven by "
                                   f"{unescape(driver)}/{output}, not by a tie cell", ""))

# One group removed
# Each cell whose nearest spare of a kind belongs to a group moves to the nearest spare
# of another group when that group goes. The group chosen is the one whose removal
# raises a largest distance the most. It must take that distance past the good
# database's own largest as well as over the limit, so that the message that the check
# must give names a cell and a distance that the good database does not have. Spares in
# use count for neither, and a group that holds one is kept.
names, points = spares.standard_cells()
group_of = {name: number for number, kinds in spares.groups.items() for members in kinds.values()
            for _, name in members}
busy_groups = {group_of[name] for name in spares.busy}
bucket = spares.settings["pitch"] / 4
limit = spares.settings["max_distance"]
best = None
for kind in spares.settings["group"]:
    members = sorted(name for name, spare_kind in spares.kind_of.items()
                     if spare_kind == kind and name not in spares.busy)
    targets = [spares.cells[name]["centre"] for name in members]
    found = check_spares.nearest(points, targets, bucket)
    largest = max(record[0] for record in found)
    affected = {}
    for index, (_, target) in enumerate(found):
        affected.setdefault(group_of[members[target]], []).append(index)
    for number, indices in affected.items():
        others = [(target, name) for target, name in zip(targets, members) if group_of[name] != number]
        if not others or number in busy_groups:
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
members = sorted(name for name in spares.kind_of
                 if spares.kind_of[name] == kind and name not in removed and name not in spares.busy)
found = check_spares.nearest(points, [spares.cells[name]["centre"] for name in members], bucket)
index = max(range(len(points)), key=lambda index: found[index][0])
distance = found[index][0]
label = f"{spares.settings['prefix']}g{number}"
print(f"spares_bad: removed_group.def drops the {len(removed)} cells and {len(emptied)} nets of group "
      f"{label}, so the largest distance to an unused spare {kind} grows "
      f"from {largest:.2f} to {distance:.2f} um at {unescape(names[index])}")
edit = Edit(drop_cells=removed, drop_nets=emptied, marker=label + "_")
copy_def("removed_group", edit)
write_used("removed_group")
connections = sum(1 for net, pins in nets.items() if net not in emptied for pin in pins if pin[0] in removed)
if edit.changes != len(removed) + len(emptied) + connections:
    fail(f"removed_group.def made {edit.changes} changes, not {len(removed) + len(emptied) + connections}")
expected.append(("removed_group", f"the largest distance to an unused spare {kind} is {distance:.2f} um "
                                  f"at {unescape(names[index])}, over the limit of {limit:.1f} um", ""))

# Two spares on real signals, one of them listed
# The listed spare must pass, so its name must appear in no failure of the check.
listed, listed_pin, _ = tied_inputs(groups[len(groups) // 8])[0]
cell, pin, tie_net = tied_inputs(groups[(3 * len(groups)) // 4])[0]
listed_signal = nearby_signal(listed)
driver, output, net = nearby_signal(cell)
print(f"spares_bad: unlisted.def moves {unescape(listed)}/{listed_pin} onto {unescape(listed_signal[2])} "
      f"and lists it, and moves {unescape(cell)}/{pin} from {unescape(tie_net)} onto {unescape(net)} "
      f"and leaves it out of the list")
edit = Edit(drop_pins=[(listed, listed_pin), (cell, pin)],
            add_pins=[(listed_signal[2], listed, listed_pin), (net, cell, pin)])
copy_def("unlisted", edit)
write_used("unlisted", [(listed, f"{unescape(listed_pin)}={unescape(listed_signal[2])}")])
if edit.changes != 4:
    fail(f"unlisted.def made {edit.changes} changes, not four")
expected.append(("unlisted", f"spare connected but not in the used list: {unescape(cell)} "
                             f"({unescape(pin)}={unescape(net)})", unescape(listed)))

# Expected messages, one case a line, with the listed spare that must not fail
with open(out_dir / "expected.txt", "w") as listing:
    for name, message, listed in expected:
        listing.write(f"{name}|{message}|{listed}\n")
print(f"spares_bad: wrote {len(expected)} cases and their messages to {out_dir / 'expected.txt'}")
