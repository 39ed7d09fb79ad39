"""Early and late copies of the cell libraries and parasitics, for the views

write_timing_model leaves every set_timing_derate out of the arcs that it
writes. The timing sessions therefore read these copies as the min and max
libraries and parasitics of their corner, with the cell delay tables and the
wire resistances scaled by the derates of the mode's constraints.
"""

import fnmatch
import gzip
import os
import re
import sys

group_open = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
number = re.compile(r'-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?')
quoted = re.compile(r'"([^"]*)"')
arc_type = re.compile(r'^\s*timing_type\s*:\s*(\w+)')
# With scan_en held at 1, OpenSTA evaluates this condition of the clock gates'
# CLK to GCLK fall arc to 1 and so disables the unconditional arc beside it,
# the only one that carries the rise. Registers behind a clock gate then see
# no rising clock in shift. The copies drop the condition, as the sign-off
# libraries do.
gate_open = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')


def read_derates(name, side):
    # Copies without derates, for the flat reference of views-check
    if side == 'none':
        return {'*': 1.0}, 1.0
    cells = {}
    nets = None
    with open(name) as table:
        for line in table:
            if line.startswith('#') or not line.strip():
                continue
            entry_side, kind, pattern, factor = line.split()
            if entry_side != side:
                continue
            if kind == 'cell_delay':
                cells[pattern] = float(factor)
            elif kind == 'net_delay' and pattern == '*':
                nets = float(factor)
            else:
                sys.exit(f'{name}: no copy carries the derate {line.strip()}')
    if '*' not in cells or nets is None:
        sys.exit(f'{name}: no {side} cell and net derates for the whole design')
    return cells, nets


def open_text(name, mode):
    if name.endswith('.gz'):
        return gzip.open(name, mode + 't', compresslevel=1)
    return open(name, mode)


def cell_factor(cells, name):
    # A derate on named cells takes the place of the one on the whole design,
    # as in OpenSTA.
    for pattern, factor in cells.items():
        if pattern != '*' and fnmatch.fnmatchcase(name, pattern):
            return factor
    return cells['*']


def scale_values(line, factor):
    def scale_string(match):
        return '"' + number.sub(lambda value: f'{float(value.group()) * factor:.6g}', match.group(1)) + '"'
    return quoted.sub(scale_string, line)


def copy_liberty(cells, source_name, copy_name):
    depth = 0
    cell_depth = None
    table_depth = None
    timing_depth = None
    timing_type = None
    in_values = False
    factor = cells['*']
    tables = 0
    dropped = 0
    scaled = {}
    with open_text(source_name, 'r') as source, open_text(copy_name, 'w') as copy:
        for line in source:
            opened = group_open.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                if kind == 'cell' and cell_depth is None:
                    cell_depth = depth
                    factor = cell_factor(cells, name)
                elif kind in ('cell_rise', 'cell_fall') and table_depth is None:
                    table_depth = depth
                    tables += 1
                    scaled[factor] = scaled.get(factor, 0) + 1
                elif kind == 'timing' and timing_depth is None:
                    timing_depth = depth
                    timing_type = None
            if timing_depth is not None:
                typed = arc_type.match(line)
                if typed:
                    timing_type = typed.group(1)
                elif timing_type == 'combinational_fall' and gate_open.match(line):
                    line = ''
                    dropped += 1
            if table_depth is not None and re.match(r'^\s*values\s*\(', line):
                in_values = True
            if in_values:
                if factor != 1:
                    line = scale_values(line, factor)
                # The values end at the closing parenthesis, with or without
                # a semicolon (the register files have none).
                if ')' in quoted.sub('', line.split('values', 1)[-1]):
                    in_values = False
            depth += line.count('{') - line.count('}')
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None
            if table_depth is not None and depth <= table_depth:
                table_depth = None
                in_values = False
            if cell_depth is not None and depth <= cell_depth:
                cell_depth = None
                factor = cells['*']
            copy.write(line)
    if depth != 0 or tables == 0 or in_values:
        sys.exit(f'{source_name}: {tables} delay tables read, braces off by {depth}')
    counts = ', '.join(f'{count} by {factor}' for factor, count in sorted(scaled.items()))
    print(f'{copy_name}: delay tables scaled {counts}, {dropped} clock gate conditions dropped')


def copy_spef(factor, source_name, copy_name):
    section = None
    resistors = 0
    with open_text(source_name, 'r') as source, open_text(copy_name, 'w') as copy:
        for line in source:
            if line.startswith('*'):
                word = line.split(None, 1)[0]
                if word in ('*RES', '*CAP', '*CONN', '*END', '*D_NET'):
                    section = word
            elif section == '*RES' and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f'{source_name}: resistor line not read: {line.strip()}')
                fields[3] = f'{float(fields[3]) * factor:.6g}'
                line = ' '.join(fields) + '\n'
                resistors += 1
            copy.write(line)
    if resistors == 0:
        sys.exit(f'{source_name}: no resistor found')
    print(f'{copy_name}: {resistors} resistors scaled by {factor}')


usage = """usage:
  views_derate.py liberty DERATES early|late|none FOLDER LIBRARY...
  views_derate.py spef DERATES early|late SOURCE COPY"""


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in ('liberty', 'spef') or sys.argv[3] not in ('early', 'late', 'none'):
        sys.exit(usage)
    kind, derate_name, side = sys.argv[1:4]
    cells, nets = read_derates(derate_name, side)
    if kind == 'liberty':
        folder = sys.argv[4]
        os.makedirs(folder, exist_ok=True)
        for name in sys.argv[5:]:
            copy_liberty(cells, name, os.path.join(folder, os.path.basename(name)))
    else:
        if len(sys.argv) != 6:
            sys.exit(usage)
        copy_spef(nets, sys.argv[4], sys.argv[5])


main()
