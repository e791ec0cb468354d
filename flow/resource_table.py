#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# RELEASE 2.0
# Commit 63422db. The whole image is the release run's synthesis (stat.txt of make full). The units
# come from the synthesis below with the units kept, run on the tree of 63422db with Yosys 0.69.
# LUTs are LUT4 cells plus two for each CCU2C.
RELEASE = {
    'whole image': {'LUTs': 39100, 'flip-flops': 44242, 'EBRs': 147, 'multipliers': 96},
    'buf_ctl': {'LUTs': 5810, 'flip-flops': 3348, 'EBRs': 2, 'multipliers': 0},
    'precode array': {'LUTs': 16219, 'flip-flops': 23292, 'EBRs': 0, 'multipliers': 96},
    'link framers, four': {'LUTs': 2133, 'flip-flops': 1392, 'EBRs': 8, 'multipliers': 0},
}
UNITS = {'buf_ctl': ('buf_ctl$', 1), 'precode array': ('precode$', 1), 'link framers, four': ('link_framer$', 4)}
RESOURCES = ['LUTs', 'flip-flops', 'EBRs', 'multipliers']

# The run-time carrier keeps the buffer layouts and the array of release 2.0, so it may add no
# block RAM or multiplier.
NO_GROWTH = ['EBRs', 'multipliers']


# STATISTICS
# Local cell counts of each module, up to the hierarchy summary. Yosys prints a count before or
# after its cell type depending on the version.
def module_cells(path):
    modules = {}
    cells = None
    for line in path.read_text().split('=== design hierarchy ===')[0].splitlines():
        header = re.fullmatch(r'=== (\S+) ===', line.strip())
        if header:
            cells = modules.setdefault(header.group(1), {})
            continue
        count = re.fullmatch(r'\s+(\d+)\s+([A-Z][A-Z0-9_]*)\s*', line) or re.fullmatch(r'\s+([A-Z][A-Z0-9_]*)\s+(\d+)\s*', line)
        if count and cells is not None:
            number, kind = count.groups() if count.group(1).isdigit() else count.groups()[::-1]
            cells[kind] = cells.get(kind, 0) + int(number)
    return modules


def resources(cells):
    return {'LUTs': cells.get('LUT4', 0) + 2 * cells.get('CCU2C', 0), 'flip-flops': cells.get('TRELLIS_FF', 0),
            'EBRs': cells.get('DP16KD', 0) + cells.get('PDPW16KD', 0), 'multipliers': cells.get('MULT18X18D', 0)}


def figures(image, units, top):
    problems = []
    found = {}
    flat = module_cells(image)
    if not flat.get(top):
        problems.append(f'{image} gives no cell counts of {top}')
    else:
        found['whole image'] = resources(flat[top])

    kept = module_cells(units)
    for unit, (prefix, instances) in UNITS.items():
        names = [name for name in kept if name.startswith(prefix)]
        if len(names) != instances or not all(kept[name] for name in names):
            problems.append(f'{units} gives {len(names)} modules {prefix}..., {instances} expected')
            continue
        total = {resource: 0 for resource in RESOURCES}
        for name in names:
            for resource, value in resources(kept[name]).items():
                total[resource] += value
        found[unit] = total
    return found, problems


# TABLE
def change(before, after):
    if after == before:
        return '0'
    if before == 0:
        return f'{after - before:+,}'
    return f'{after - before:+,} ({100 * (after - before) / before:+.1f}%)'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--image', required=True, help='statistics of the flattened synthesis')
    parser.add_argument('--units', required=True, help='statistics of the synthesis with the units kept')
    parser.add_argument('--top', default='dlrp_top')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        found, problems = figures(Path(args.image), Path(args.units), args.top)
    except OSError as error:
        found, problems = {}, [str(error)]

    lines = ['Written by flow/resource_table.py from the synthesis statistics.', '',
             'Release 2.0 is commit 63422db. The whole image is the synthesis that place and route read. The units '
             'come from a second synthesis that keeps buf_ctl, the precode array and the four framers as modules of '
             'their own and flattens the rest. LUTs are LUT4 cells plus two for each CCU2C.', '',
             '| Unit | Resource | Release 2.0 | This run | Change |', '|---|---|---|---|---|']
    for unit, baseline in RELEASE.items():
        for resource in RESOURCES:
            if unit not in found:
                lines.append(f'| {unit} | {resource} | {baseline[resource]:,} | none | |')
                continue
            value = found[unit][resource]
            lines.append(f'| {unit} | {resource} | {baseline[resource]:,} | {value:,} | '
                         f'{change(baseline[resource], value)} |')
            if resource in NO_GROWTH and value > baseline[resource]:
                problems.append(f'{unit}: {value} {resource}, release 2.0 has {baseline[resource]}')
    lines.append('')
    lines += [f'FAIL: {problem}' for problem in problems]
    lines.append('PASS' if not problems else f'FAIL {len(problems)}')
    Path(args.out).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
