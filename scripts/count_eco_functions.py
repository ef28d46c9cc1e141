#!/usr/bin/env python3
"""Cell functions that ECOs added or resized, from the DEFs before and after each."""
import argparse
import collections
import gzip
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)')
MASTER = re.compile(r'^(.+?)x(p?[0-9][0-9p]*f?)_ASAP7_75t_(SL|L|R)$')
PHYSICAL = ('FILLER', 'DECAP', 'TAPCELL')


def read_components(path):
    opener = gzip.open if path.endswith('.gz') else open
    cells = {}
    inside = False
    try:
        with opener(path, 'rt') as handle:
            for line in handle:
                if line.startswith('COMPONENTS'):
                    inside = True
                    continue
                if line.startswith('END COMPONENTS'):
                    break
                if inside:
                    match = COMPONENT.match(line)
                    if match:
                        cells[match.group(1)] = match.group(2)
    except OSError as error:
        sys.exit(f'count: cannot read {path}: {error}')
    if not cells:
        sys.exit(f'count: no components in {path}')
    return cells


def function_of(master):
    match = MASTER.match(master)
    if not match:
        return master
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('steps', nargs='+', help='LABEL=BEFORE.def,AFTER.def')
    args = parser.parse_args()

    totals = collections.Counter()
    for step in args.steps:
        label, _, files = step.partition('=')
        before_path, _, after_path = files.partition(',')
        if not after_path:
            sys.exit(f'count: {step} is not LABEL=BEFORE,AFTER')
        print(f'count: {label}: reading {before_path} and {after_path}')
        before = read_components(before_path)
        after = read_components(after_path)

        # Tally new cells and cells with another master by function
        used = collections.Counter()
        added = resized = 0
        for name, master in after.items():
            if master.startswith(PHYSICAL):
                continue
            if name not in before:
                added += 1
            elif before[name] != master:
                resized += 1
            else:
                continue
            used[function_of(master)] += 1
        print(f'count: {label}: {added} added, {resized} with another master')
        for function, count in sorted(used.items(), key=lambda item: (-item[1], item[0])):
            print(f'  {function:10s} {count:6d}')
        totals.update(used)

    print('count: all steps')
    for function, count in sorted(totals.items(), key=lambda item: (-item[1], item[0])):
        print(f'  {function:10s} {count:6d}')


if __name__ == '__main__':
    main()
