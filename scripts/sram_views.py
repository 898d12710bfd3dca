#!/usr/bin/env python3
"""Slow or fast Liberty view of an SRAM macro, derived from its typical view
with the factors of sram_corners.py.

    sram_views.py TYPICAL_LIB CORNER FACTORS OUT [--flow]

Delays and output transitions take the corner's factor. The setup and
minimum pulse-width figures take the late factor at the slow corner and stay
typical at the fast one. A negative hold figure becomes zero at both, since
the kit's views give it flat at every corner, and a positive one stops the
script. Internal power scales with the square of the supply, as in the
sibling macro's voltage views; leakage stays typical. --flow writes the
flow's copy, whose address and mask pins take the view's 0.5 ns default
transition limit in place of 0.04 ns.

With --characterized, a file of one figure set for all macros (release 1.3)
sets the hold time and raises the read delay to its lower bound. A file of
figures per macro (its lines start with the macro's name, as collect.py
writes them) gives each macro its own: the hold time, the read delay from
the falling clock edge and the release of the read data after the rising
edge, the last as a second arc on each read-data pin, both in tables over
the simulated clock transitions and the view's loads.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_arcs import NUMBER, TOKEN  # noqa: E402

CORNERS = {
    'ss_100C_1v60': {'voltage': 1.60, 'temperature': 100.0, 'role': 'slow'},
    'tt_025C_1v80': {'voltage': 1.80, 'temperature': 25.0, 'role': 'typical'},
    'ff_n40C_1v95': {'voltage': 1.95, 'temperature': -40.0, 'role': 'fast'},
}
DELAY_TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition')
HOLD_FLOOR = 0.0
HOLD_MARGIN = 1.2
TYPICAL_VOLTS = 1.8


def read_factors(path, corner):
    if CORNERS[corner]['role'] == 'typical':
        return 1.0
    factors = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and not line.startswith('#'):
            factors[(fields[0], fields[1])] = float(fields[2])
    if (corner, 'delay') not in factors:
        raise SystemExit(f'sram_views: no delay factor for {corner} in {path}')
    return factors[(corner, 'delay')]


def read_hold(path, corner):
    """The characterized hold time at the corner, the later of rising and
    falling data, with HOLD_MARGIN for the wiring that the netlist lacks"""
    holds = []
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and fields[0] == corner and fields[1] == 'hold':
            holds.append(float(fields[3]))
    if len(holds) != 2:
        raise SystemExit(f'sram_views: {len(holds)} hold figures for {corner} in {path}, 2 expected')
    return max(holds) * HOLD_MARGIN


def scale(values_text, function):
    return NUMBER.sub(lambda number: f'{function(float(number.group(0))):.4f}', values_text)


def read_lower_bound(path, corner):
    """The characterized lower bound of the read delay at the corner"""
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and fields[0] == corner and fields[1] == 'wordline_enable':
            return float(fields[3])
    raise SystemExit(f'sram_views: no wordline_enable figure for {corner} in {path}')


def middle_read_delay(text):
    """The kit's read delay at the middle load of the first read-data arc"""
    found = re.search(r'timing_type\s*:\s*falling_edge;\s*cell_rise\(\w+\)\s*\{\s*values\(([^)]*)\)', text)
    if not found:
        raise SystemExit('sram_views: no read-data arc from the falling clock edge')
    numbers = [float(number) for number in NUMBER.findall(found.group(1))]
    return numbers[len(numbers) // 2]


def derive(text, corner, factor, hold_time, read_scale=1.0):
    slow = CORNERS[corner]['role'] == 'slow'
    def hold(value):
        if value > 0:
            raise SystemExit(f'sram_views: positive hold figure {value} in the typical view, no rule for it')
        return max(value, HOLD_FLOOR) if hold_time is None else hold_time

    supply = (CORNERS[corner]['voltage'] / TYPICAL_VOLTS) ** 2
    rules = {
        'delay': lambda value: value * factor,
        'read': lambda value: value * factor * read_scale,
        'setup': (lambda value: value * factor) if slow else None,
        'pulse': (lambda value: value * factor) if slow else None,
        'hold': hold,
        'power': lambda value: value * supply,
    }
    stack = []
    edits = []
    counts = {name: 0 for name in rules}
    for match in TOKEN.finditer(text):
        group, argument, name, value, numbers = match.groups()
        if group:
            stack.append([group, {}])
        elif match.group(0) == '}':
            stack.pop()
        elif name and stack:
            stack[-1][1][name] = value.strip().strip('"')
        elif numbers is not None:
            edits.append((match.start(5), match.end(5), list(stack)))

    output = []
    position = 0
    for start, end, groups in edits:
        table = groups[-1][0]
        timing = next((fields for group, fields in reversed(groups) if group == 'timing'), None)
        kind = None
        if any(group == 'internal_power' for group, fields in groups):
            kind = 'power'
        elif timing is not None:
            timing_type = timing.get('timing_type', '')
            if timing_type in ('rising_edge', 'falling_edge') and table in ('cell_rise', 'cell_fall'):
                kind = 'read'
            elif timing_type in ('rising_edge', 'falling_edge') and table in DELAY_TABLES:
                kind = 'delay'
            elif timing_type.startswith('setup_'):
                kind = 'setup'
            elif timing_type.startswith('hold_'):
                kind = 'hold'
            elif timing_type in ('min_pulse_width', 'minimum_period'):
                kind = 'pulse'
            elif table in DELAY_TABLES or table.endswith('_constraint'):
                raise SystemExit(f'sram_views: timing type {timing_type!r} has no rule')
        output.append(text[position:start])
        if kind and rules[kind]:
            output.append(scale(text[start:end], rules[kind]))
            counts[kind] += 1
        else:
            output.append(text[start:end])
        position = end
    output.append(text[position:])
    return ''.join(output), counts


# Per-macro figures (collect.py): clock transitions of the simulated points
SIM_SLEWS = (0.04, 0.15, 0.30)
SIM_MIDDLE = 1
TEMPLATE = 'SRAM_CLOCK_LOAD'


def read_macro_figures(path, macro, corner):
    """{(quantity, edge): [values]} of one macro at one corner, or None if the
    file holds no per-macro figures"""
    figures = {}
    per_macro = False
    for line in open(path):
        fields = line.split('#')[0].split()
        if not fields or line.startswith('#'):
            continue
        if fields[0].startswith('sky130_sram_'):
            per_macro = True
            if fields[0] == macro and fields[1] == corner:
                figures[(fields[2], fields[3])] = [float(value) for value in fields[4:]]
    if not per_macro:
        return None
    needed = [('hold_bare', 'rise'), ('hold_bare', 'fall'), ('hold_wired', 'rise'), ('hold_wired', 'fall'),
              ('clk_buf', 'rise'), ('clk_buf', 'fall'), ('wordline_enable', 'rise'), ('read_margin', 'any')]
    for port in (0, 1):
        needed += [(f'read{port}', 'rise'), (f'read{port}', 'fall'), (f'release{port}', 'any'),
                   (f'transition{port}', 'rise'), (f'transition{port}', 'fall')]
    missing = [key for key in needed if key not in figures]
    if missing:
        raise SystemExit(f'sram_views: no {" ".join("/".join(key) for key in missing)} for {macro} at {corner} in {path}')
    return figures


def characterized_hold(figures):
    """The later of the wired simulation and the bare one with HOLD_MARGIN, over both data edges"""
    bare = max(figures[('hold_bare', edge)][0] for edge in ('rise', 'fall'))
    wired = max(figures[('hold_wired', edge)][0] for edge in ('rise', 'fall'))
    return max(bare * HOLD_MARGIN, wired), bare, wired


def clock_table(middle_by_load, shift_by_slew):
    """Rows over SIM_SLEWS, columns over the view's loads"""
    rows = []
    for shift in shift_by_slew:
        rows.append(', '.join(f'{value + shift:.4f}' for value in middle_by_load))
    return ',\\\n                   '.join(f'"{row}"' for row in rows)


def read_arcs(figures, port, lower_bound):
    """The read arc from the falling edge and the release arc from the rising edge"""
    rise_shift = [value - figures[('clk_buf', 'rise')][SIM_MIDDLE] for value in figures[('clk_buf', 'rise')]]
    fall_shift = [value - figures[('clk_buf', 'fall')][SIM_MIDDLE] for value in figures[('clk_buf', 'fall')]]
    margin = figures[('read_margin', 'any')][0]
    def read(edge):
        return [max(value * margin, lower_bound) for value in figures[(f'read{port}', edge)]]
    release = figures[(f'release{port}', 'any')]
    groups = []
    for timing_type, shift, rise, fall in (('falling_edge', fall_shift, read('rise'), read('fall')),
                                          ('rising_edge', rise_shift, release, release)):
        tables = [('cell_rise', rise), ('cell_fall', fall),
                  ('rise_transition', figures[(f'transition{port}', 'rise')]),
                  ('fall_transition', figures[(f'transition{port}', 'fall')])]
        body = ''.join(f"""
            {name}({TEMPLATE}) {{
            values({clock_table(values, shift if name.startswith('cell') else [0.0] * len(SIM_SLEWS))});
            }}""" for name, values in tables)
        groups.append(f"""timing(){{
            timing_sense : non_unate;
            related_pin : "clk{port}";
            timing_type : {timing_type};{body}
        }}""")
    return '\n        '.join(groups)


def replace_read_arcs(text, figures, lower_bound):
    """Every read-data pin's timing group swapped for the characterized arcs, and their template"""
    for port in (0, 1):
        start = text.find(f'pin(dout{port}[')
        if start < 0:
            raise SystemExit(f'sram_views: no pin dout{port}')
        begin = text.index('timing()', start)
        depth, position = 0, text.index('{', begin)
        while True:
            character = text[position]
            depth += character == '{'
            depth -= character == '}'
            position += 1
            if depth == 0:
                break
        if text.count('timing()', start, text.index('}', position) + 1) > 1:
            raise SystemExit(f'sram_views: more than one timing group on dout{port}')
        text = text[:begin] + read_arcs(figures, port, lower_bound) + text[position:]
    loads = re.search(r'lu_table_template\(CELL_TABLE\)\{.*?index_2\(("[^"]*")\);', text, re.S)
    if not loads:
        raise SystemExit('sram_views: no CELL_TABLE template with loads')
    template = (f'lu_table_template({TEMPLATE}){{\n'
                f'        variable_1 : input_net_transition;\n'
                f'        variable_2 : total_output_net_capacitance;\n'
                f'        index_1("{", ".join(f"{slew:g}" for slew in SIM_SLEWS)}");\n'
                f'        index_2({loads.group(1)});\n'
                f'    }}\n\n    ')
    at = text.index('lu_table_template(CELL_TABLE)')
    return text[:at] + template + text[at:]


def corner_text(args, text):
    """Library name, operating point and supply of the corner, and the flow's transition limit"""
    corner = CORNERS[args.corner]
    text, renamed = re.subn(r'^library\s*\(\s*(\S+?)_TT_1p8V_25C_lib\s*\)',
                            lambda match: f'library ({match.group(1)}_{args.corner}_lib)', text, count=1, flags=re.M)
    text, named = re.subn(r'operating_conditions\s*\(\s*OC\s*\)', f'operating_conditions ("{args.corner}")', text, count=1)
    text, chosen = re.subn(r'default_operating_conditions\s*:\s*OC\s*;', f'default_operating_conditions : "{args.corner}";', text, count=1)
    if named != 1 or chosen != 1:
        raise SystemExit(f'sram_views: no operating conditions OC in {args.typical}')
    replacements = [
        (r'(\bvoltage\s*:\s*)[0-9.]+', corner['voltage']),
        (r'(\btemperature\s*:\s*)-?[0-9.]+', corner['temperature']),
        (r'(\bnom_voltage\s*:\s*)[0-9.]+', corner['voltage']),
        (r'(\bnom_temperature\s*:\s*)-?[0-9.]+', corner['temperature']),
        (r'(voltage_map\s*\(\s*\w+\s*,\s*)1\.8\b', corner['voltage']),
    ]
    for pattern, number in replacements:
        text, count = re.subn(pattern, lambda match: f'{match.group(1)}{number:g}', text, count=1)
        if count != 1:
            raise SystemExit(f'sram_views: no match for {pattern} in {args.typical}')
    if renamed != 1:
        raise SystemExit(f'sram_views: no typical library name in {args.typical}')
    if args.flow:
        text = re.sub(r'^(\s*max_transition\s*:\s*)0\.04(\s*;)', r'\g<1>0.5\g<2>', text, flags=re.M)

    return text


def main_characterized(args, text, factor, macro, figures):
    corner = CORNERS[args.corner]
    hold_time, bare, wired = characterized_hold(figures)
    lower_bound = figures[('wordline_enable', 'rise')][0]
    text, counts = derive(text, args.corner, factor, hold_time)
    if counts['read'] != 4 or counts['delay'] != 4 or counts['hold'] == 0 or not counts['setup'] and corner['role'] == 'slow':
        raise SystemExit(f'sram_views: nothing scaled in {args.typical}: {counts}')
    text = replace_read_arcs(text, figures, lower_bound)
    text = corner_text(args, text)
    supply = (corner['voltage'] / TYPICAL_VOLTS) ** 2
    hold_rule = ('the simulation with the wiring estimate' if wired >= bare * HOLD_MARGIN
                 else f'the bare simulation x{HOLD_MARGIN:g}, which covers the wiring estimate ({wired:.3f} ns)')
    header = (f'/* Derived view of {macro} at {args.corner}, generated by scripts/sram_views.py from the kit\'s typical\n'
              f'   view {os.path.basename(args.typical)} and the macro\'s own transistor-level figures in\n'
              f'   {os.path.relpath(args.characterized)}: hold {hold_time:.3f} ns at every input ({hold_rule});\n'
              f'   read data from the falling clock edge at the bare simulation x{figures[("read_margin", "any")][0]:.2f} (the largest\n'
              f'   wired/bare ratio), at least the wordline-enable time {lower_bound:.3f} ns; the read data\'s release after\n'
              f'   the rising edge as a rising_edge arc at the bare simulation, the earliest change of any output; both in tables over\n'
              f'   clock transitions {", ".join(f"{slew:g}" for slew in SIM_SLEWS)} ns (the simulated points) and the view\'s loads;\n'
              f'   setup and pulse width {"x%.2f (an estimate: the kit gives them flat)" % factor if corner["role"] == "slow" else "as typical"};\n'
              f'   internal power x{supply:.3f}, leakage as typical. */\n')
    with open(args.out, 'w') as out:
        out.write(header + text)
    print(f'sram_views: {os.path.basename(args.out)} at {args.corner}, hold {hold_time:.3f} ns, '
          f'release {min(figures[("release0", "any")]):.3f} ns, tables '
          + ', '.join(f'{name} {count}' for name, count in counts.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('typical')
    parser.add_argument('corner', choices=sorted(CORNERS))
    parser.add_argument('factors')
    parser.add_argument('out')
    parser.add_argument('--flow', action='store_true')
    parser.add_argument('--characterized', help='hold times by corner from the transistor-level characterization')
    args = parser.parse_args()

    text = open(args.typical).read()
    factor = read_factors(args.factors, args.corner)
    macro = re.sub(r'_TT_1p8V_25C\.lib$', '', os.path.basename(args.typical))
    figures = read_macro_figures(args.characterized, macro, args.corner) if args.characterized else None
    if figures is not None:
        return main_characterized(args, text, factor, macro, figures)
    hold_time = read_hold(args.characterized, args.corner) if args.characterized else None
    # The read delay at the middle load is at least the characterized lower bound
    read_scale = 1.0
    if args.characterized:
        read_scale = max(1.0, read_lower_bound(args.characterized, args.corner) / (middle_read_delay(text) * factor))
    text, counts = derive(text, args.corner, factor, hold_time, read_scale)

    supply = (CORNERS[args.corner]['voltage'] / TYPICAL_VOLTS) ** 2
    if counts['read'] != 4 or counts['delay'] != 4 or counts['hold'] == 0 or not counts['setup'] and CORNERS[args.corner]['role'] == 'slow':
        raise SystemExit(f'sram_views: nothing scaled in {args.typical}: {counts}')

    text = corner_text(args, text)
    corner = CORNERS[args.corner]

    hold_rule = (f'hold {hold_time:.3f} ns (characterized, x{HOLD_MARGIN:g})' if hold_time is not None
                 else f'negative hold taken as {HOLD_FLOOR:g}')
    header = (f'/* Derived view at {args.corner}, generated by scripts/sram_views.py from the kit\'s typical view\n'
              f'   {os.path.basename(args.typical)}: read delays x{factor * read_scale:.2f}'
              + (f' (raised to the characterized lower bound at the middle load)' if read_scale != 1.0 else '')
              + f', output transitions x{factor:.2f}, '
              f'setup and pulse width {"x%.2f (an estimate: the kit gives them flat)" % factor if corner["role"] == "slow" else "as typical"}, '
              f'{hold_rule}, internal power x{supply:.3f}, leakage as typical.\n'
              + '   Not a characterization of the delays. */\n')
    with open(args.out, 'w') as out:
        out.write(header + text)
    print(f'sram_views: {os.path.basename(args.out)} at {args.corner}, factor {factor:.2f}, tables '
          + ', '.join(f'{name} {count}' for name, count in counts.items()))


if __name__ == '__main__':
    main()
