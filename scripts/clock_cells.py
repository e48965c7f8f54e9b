#!/usr/bin/env python3
"""Output slew and delay of the kit's clock gates and clock buffers at SS for
the loads of the clock plan, from the Liberty tables."""
import argparse
import gzip
import math
import re
from pathlib import Path

NLDM = 'lib/NLDM'
INPUT_SLEW_PS = 40.0
WIRE_FF_PER_UM = 0.176   # M6 in the platform's RC table
REGISTER = 'SDFHx1_ASAP7_75t_L'
GATES = ['ICGx4_ASAP7_75t_R', 'ICGx4_ASAP7_75t_L', 'ICGx5_ASAP7_75t_L', 'ICGx5p33DC_ASAP7_75t_L',
         'ICGx6p67DC_ASAP7_75t_L', 'ICGx8DC_ASAP7_75t_L', 'ICGx8DC_ASAP7_75t_SL']
BUFFERS = ['BUFx12f_ASAP7_75t_SL', 'BUFx16f_ASAP7_75t_SL', 'BUFx24_ASAP7_75t_SL', 'BUFx24_ASAP7_75t_L']
VT_NAME = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}


def read_text(path):
    opener = gzip.open if path.suffix == '.gz' else open
    with opener(path, 'rt') as handle:
        return handle.read()


def group(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
        index += 1
    return text[start:index]


def cell_group(text, name):
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
    if not match:
        raise SystemExit(f'{name} is not in the library')
    return group(text, match.end())


def pin_group(cell, name):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), cell)
    return group(cell, match.end())


def table(text, name):
    match = re.search(name + r'\s*\(\s*\w+\s*\)\s*\{(.*?)\}', text, re.S)
    if not match:
        return None
    body = match.group(1)
    first = [float(x) for x in re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1).split(',')]
    second = [float(x) for x in re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1).split(',')]
    rows = [[float(x) for x in row.split(',')]
            for row in re.findall(r'"([^"]*)"', re.search(r'values\s*\((.*?)\)\s*;', body, re.S).group(1))]
    return first, second, rows


def lookup(entry, slew, load):
    first, second, rows = entry

    def segment(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2
    i = segment(first, slew)
    j = segment(second, load)
    u = (slew - first[i]) / (first[i + 1] - first[i])
    v = (load - second[j]) / (second[j + 1] - second[j])
    return ((1 - u) * (1 - v) * rows[i][j] + (1 - u) * v * rows[i][j + 1]
            + u * (1 - v) * rows[i + 1][j] + u * v * rows[i + 1][j + 1])


def arcs(pin, kind):
    found = []
    for match in re.finditer(r'timing\s*\(\s*\)\s*\{', pin):
        entry = table(group(pin, match.end()), kind)
        if entry:
            found.append(entry)
    return found


def library(platform, name):
    vt = name.rsplit('_', 1)[1]
    family = 'SEQ' if name.startswith(('ICG', 'SDF')) else 'INVBUF'
    stamp = '220123' if family == 'SEQ' else '220122'
    folder = Path(platform) / NLDM
    matches = sorted(folder.glob(f'asap7sc7p5t_{family}_{VT_NAME[vt]}_SS_nldm_{stamp}.lib*'))
    if not matches:
        raise SystemExit(f'no SS library for {name} in {folder}')
    return read_text(matches[0])


def capacitance(pin):
    return float(re.search(r'\bcapacitance\s*:\s*([\d.]+)', pin).group(1))


def figures(platform, name, load):
    cell = cell_group(library(platform, name), name)
    output = pin_group(cell, 'GCLK' if name.startswith('ICG') else 'Y')
    slew = max(lookup(entry, INPUT_SLEW_PS, load)
               for entry in arcs(output, 'rise_transition') + arcs(output, 'fall_transition'))
    delay = max(lookup(entry, INPUT_SLEW_PS, load)
                for entry in arcs(output, 'cell_rise') + arcs(output, 'cell_fall'))
    return capacitance(pin_group(cell, 'CLK' if name.startswith('ICG') else 'A')), slew, delay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--platform', required=True, help='the ASAP7 platform folder of the flow')
    parser.add_argument('--diameter', type=float, default=20.0, help='cluster span in um')
    parser.add_argument('--late-derate', type=float, default=1.11, help="the grade's late cell derate at SS")
    args = parser.parse_args()

    register = pin_group(cell_group(library(args.platform, REGISTER), REGISTER), 'CLK')
    register_pin = capacitance(register)
    print(f'Input slew {INPUT_SLEW_PS:.0f} ps, {REGISTER} clock pin {register_pin:.2f} fF, '
          f'cluster wire at {WIRE_FF_PER_UM} fF/um over {args.diameter:.0f} um, '
          f'delay with the late derate {args.late_derate}')
    print(f'{"Gate":24s} {"CLK fF":>6s}  ' + '  '.join(f'{n:>2d} sinks: slew/delay' for n in (8, 12, 16, 24)))
    for name in GATES:
        cells = []
        for sinks in (8, 12, 16, 24):
            wire = WIRE_FF_PER_UM * 2 * args.diameter * math.sqrt(sinks / 2)
            pin, slew, delay = figures(args.platform, name, sinks * register_pin + wire)
            cells.append(f'{sinks * register_pin + wire:5.1f} fF {slew:3.0f}/{delay * args.late_derate:3.0f} ps')
        print(f'{name:24s} {pin:6.2f}  ' + '  '.join(cells))
    print(f'{"Buffer":24s} {"A fF":>6s}  ' + '  '.join(f'{load:>5d} fF: slew/delay  ' for load in (20, 30, 40, 50)))
    for name in BUFFERS:
        cells = []
        for load in (20, 30, 40, 50):
            pin, slew, delay = figures(args.platform, name, load)
            cells.append(f'         {slew:3.0f}/{delay * args.late_derate:3.0f} ps')
        print(f'{name:24s} {pin:6.2f}  ' + '  '.join(cells))


if __name__ == '__main__':
    main()
