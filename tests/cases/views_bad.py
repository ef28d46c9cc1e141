#!/usr/bin/env python3
# Broken abstracts for the views check

import pathlib
import re
import shutil
import subprocess
import sys

views = pathlib.Path(sys.argv[1])
die_def = sys.argv[2]
out_dir = pathlib.Path(sys.argv[3])
lef_name = "oakham_encap.lef"
renamed_port = "s_axis_tvalid"


def run_check(folder):
    result = subprocess.run([sys.executable, "scripts/check_views.py", str(folder), die_def],
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if re.match(r"check_views: (FAULT|FAIL|PASS)", line):
            print(f"  {line}")
    return result.returncode, result.stdout


def make_copy(name, edit):
    """Link every view but the LEF into a new folder, and write an edited LEF there."""
    folder = out_dir / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for view in views.iterdir():
        if view.is_file() and view.name != lef_name:
            (folder / view.name).symlink_to(view.resolve())
    text = (views / lef_name).read_text()
    edited = edit(text)
    if edited == text:
        sys.exit(f"views_bad: the edit for {name} changed nothing")
    (folder / lef_name).write_text(edited)
    return folder


# Pass the good views first, so that a fault of the copies is not taken for a caught one
print(f"views_bad: checking the good views in {views}")
status, _ = run_check(views)
if status != 0:
    sys.exit("views_bad: the check fails on the good views, so the bad cases prove nothing")

# Rename one port in the abstract
def rename(text):
    return re.sub(rf"^(\s*(?:PIN|END) ){renamed_port}\s*$", rf"\g<1>{renamed_port}_x", text, flags=re.M)

# Widen the abstract by one site
def widen(text):
    size = re.search(r"SIZE (\S+) BY", text)
    return text.replace(size[0], f"SIZE {float(size[1]) + 0.054:.3f} BY", 1)

cases = [("renamed_port", rename, f"port {renamed_port}"), ("wrong_size", widen, "SIZE")]
missed = 0
for name, edit, expected in cases:
    folder = make_copy(name, edit)
    print(f"views_bad: {name} in {folder}")
    status, output = run_check(folder)
    if status != 0 and expected in output:
        print(f"views_bad: {name} failed as it must")
    else:
        print(f"views_bad: {name} was not caught (exit {status})")
        missed += 1

if missed:
    sys.exit(f"views_bad: FAIL, {missed} of {len(cases)} bad cases passed the check")
print(f"views_bad: PASS, the check failed on all {len(cases)} bad cases")
