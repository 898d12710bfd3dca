#!/usr/bin/env python3
"""Corner factors for the SRAM macros, whose Liberty is a typical view only.

The kit holds one macro of the same memory compiler with views at several
corners (sram_1rw1r_32_256_8_sky130). We print its ratios to its typical
view by arc, the standard cells' own ratios for the same steps, and the
late and early factors that the derived views of our macros take.

    sram_corners.py [--factors FILE]
"""

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_arcs  # noqa: E402

KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'sky130A', 'libs.ref')
SIBLING = 'sram_1rw1r_32_256_8_sky130'
SIBLING_LIB = os.path.join(KIT, 'sky130_sram_macros', 'lib', SIBLING + '_{}.lib')
CELL_LIB = os.path.join(KIT, 'sky130_fd_sc_hd', 'lib', 'sky130_fd_sc_hd__{}.lib')

TYPICAL = 'TT_1p8V_25C'
SIBLING_VIEWS = {
    'process slow': 'SS_1p8V_25C',
    'process fast': 'FF_1p8V_25C',
    '1.70 V': 'TT_1p7V_25C',
    '1.90 V': 'TT_1p9V_25C',
    '0 C': 'TT_1p8V_0C',
    '100 C': 'TT_1p8V_100C',
}

# Arc classes of the macro's views, by timing type and table
CLASSES = {
    'clock to output': lambda arc, table: arc.startswith(('falling_edge/', 'rising_edge/')) and table in ('cell_rise', 'cell_fall'),
    'output transition': lambda arc, table: arc.startswith(('falling_edge/', 'rising_edge/')) and table.endswith('_transition'),
    'setup': lambda arc, table: arc.startswith('setup_'),
    'hold': lambda arc, table: arc.startswith('hold_'),
    'min pulse width': lambda arc, table: arc.startswith('min_pulse_width/'),
    'minimum period': lambda arc, table: arc.startswith('minimum_period/'),
    'internal power': lambda arc, table: arc.startswith('power/'),
}

# Corners of the sign-off and the standard-cell views for each step
LATE_CORNER = 'ss_100C_1v60'
EARLY_CORNER = 'ff_n40C_1v95'
LATE_VOLTS = 1.60
EARLY_VOLTS = 1.95
CELL_STEPS = {
    'tt 25 C to 100 C at 1.80 V': ('tt_025C_1v80', 'tt_100C_1v80'),
    'ff 100 C to -40 C at 1.95 V': ('ff_100C_1v95', 'ff_n40C_1v95'),
    'tt 25 C to ss 100 C 1.60 V': ('tt_025C_1v80', 'ss_100C_1v60'),
    'tt 25 C to ff -40 C 1.95 V': ('tt_025C_1v80', 'ff_n40C_1v95'),
}

# The sibling's temperature views are judged against the standard cells'
# own spread for the same step
TEMPERATURE_STEP = 'tt 25 C to 100 C at 1.80 V'
TOLERANCE = 0.10


def ratios(reference, other):
    """Ratios by arc class, over every table entry of every pin"""
    found = {name: [] for name in CLASSES}
    for key, values in reference.items():
        cell, pin, arc, table = key
        for name, test in CLASSES.items():
            if not test(arc, table):
                continue
            if key not in other:
                raise SystemExit(f'sram_corners: {key} missing from a corner view')
            for typical, corner in zip(values, other[key]):
                if typical != 0:
                    found[name].append(corner / typical)
    return found


def cell_ratios(first, second):
    """Ratios of the middle entry of each standard-cell delay table"""
    result = []
    for key, values in first.items():
        if key[3] not in ('cell_rise', 'cell_fall') or key not in second:
            continue
        middle = len(values) // 2
        other = second[key]
        if len(other) == len(values) and values[middle] > 0:
            result.append(other[middle] / values[middle])
    if len(result) < 1000:
        raise SystemExit(f'sram_corners: only {len(result)} standard-cell arcs compared')
    return sorted(result)


def percentile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def quadratic(points, volts):
    """Value at volts of the parabola through three (volts, ratio) points"""
    (x0, y0), (x1, y1), (x2, y2) = points
    return (y0 * (volts - x1) * (volts - x2) / ((x0 - x1) * (x0 - x2))
            + y1 * (volts - x0) * (volts - x2) / ((x1 - x0) * (x1 - x2))
            + y2 * (volts - x0) * (volts - x1) / ((x2 - x0) * (x2 - x1)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--factors', help='write the derived factors here')
    args = parser.parse_args()

    typical, attributes = liberty_arcs.read(SIBLING_LIB.format(TYPICAL))
    leakage = {TYPICAL: float(attributes[SIBLING]['cell_leakage_power'])}
    spread = {}
    print(f'Ratios of {SIBLING} to its {TYPICAL} view (lowest to highest over every table entry)')
    print(f"{'arc':20s}" + ''.join(f'{step:>16s}' for step in SIBLING_VIEWS))
    by_view = {}
    for step, view in SIBLING_VIEWS.items():
        tables, view_attributes = liberty_arcs.read(SIBLING_LIB.format(view))
        by_view[step] = ratios(typical, tables)
        leakage[view] = float(view_attributes[SIBLING]['cell_leakage_power'])
    for name in CLASSES:
        row = f'{name:20s}'
        for step in SIBLING_VIEWS:
            values = by_view[step][name]
            if not values:
                raise SystemExit(f'sram_corners: no {name} arcs in the {step} view')
            low, high = min(values), max(values)
            spread[(step, name)] = (low, high)
            row += f'{low:8.3f}-{high:.3f}' if high - low > 0.0005 else f'{low:16.3f}'
        print(row)
    print(f"{'leakage':20s}" + ''.join(f'{leakage[view] / leakage[TYPICAL]:16.3f}' for view in SIBLING_VIEWS.values()))
    print()

    print('Ratios of the standard cells\' delay arcs (middle table entry)')
    print(f"{'step':32s}{'arcs':>7s}{'p10':>8s}{'median':>8s}{'p90':>8s}{'max':>8s}")
    cells = {}
    loaded = {}
    for step, (first, second) in CELL_STEPS.items():
        for corner in (first, second):
            if corner not in loaded:
                loaded[corner] = liberty_arcs.read(CELL_LIB.format(corner))[0]
        values = cell_ratios(loaded[first], loaded[second])
        cells[step] = values
        print(f'{step:32s}{len(values):7d}{percentile(values, 0.1):8.3f}{statistics.median(values):8.3f}'
              f'{percentile(values, 0.9):8.3f}{max(values):8.3f}')
    print()

    # Process and voltage from the sibling, at their worst table entry
    clock_to_output = 'clock to output'
    process_late = spread[('process slow', clock_to_output)][1]
    process_early = spread[('process fast', clock_to_output)][0]
    volts_late = quadratic([(1.70, spread[('1.70 V', clock_to_output)][1]), (1.80, 1.0),
                            (1.90, spread[('1.90 V', clock_to_output)][1])], LATE_VOLTS)
    volts_early = quadratic([(1.70, spread[('1.70 V', clock_to_output)][0]), (1.80, 1.0),
                             (1.90, spread[('1.90 V', clock_to_output)][0])], EARLY_VOLTS)

    # Temperature: a sibling view is taken where its ratio lies within
    # TOLERANCE of the standard cells' whole spread for the same step
    def within(view, cell_values):
        return min(cell_values) * (1.0 - TOLERANCE) <= view[0] and view[1] <= max(cell_values) * (1.0 + TOLERANCE)

    hot = spread[('100 C', clock_to_output)]
    cell_hot = cells[TEMPERATURE_STEP]
    hot_taken = within(hot, cell_hot)
    print(f'100 C view: clock to output x{hot[0]:.3f} to x{hot[1]:.3f}, standard cells x{min(cell_hot):.3f} '
          f'to x{max(cell_hot):.3f} for the same step: {"taken" if hot_taken else "not credible, not used"}')
    temperature_late = hot[1] if hot_taken else percentile(cell_hot, 0.9)

    # Early temperature, from the fast cells' -40 C to 100 C ratio of each
    # arc with delay taken as linear in temperature: 25 C to 0 C to judge the
    # sibling's 0 C view, 25 C to -40 C for the factor. A 0 C view that is
    # taken is carried on to -40 C as a ratio per degree.
    def cold(ratio, degrees):
        return (ratio + (1.0 - ratio) * (65.0 - degrees) / 140.0) / (ratio + (1.0 - ratio) * 65.0 / 140.0)

    fast_steps = cells['ff 100 C to -40 C at 1.95 V']
    cool = spread[('0 C', clock_to_output)]
    cell_cool = sorted(cold(ratio, 25.0) for ratio in fast_steps)
    cool_taken = within(cool, cell_cool)
    print(f'0 C view: clock to output x{cool[0]:.3f} to x{cool[1]:.3f}, standard cells x{cell_cool[0]:.3f} '
          f'to x{cell_cool[-1]:.3f} for 25 C to 0 C: {"taken" if cool_taken else "not credible, not used"}')
    temperature_early = percentile(sorted(cold(ratio, 65.0) for ratio in fast_steps), 0.1)
    if cool_taken:
        temperature_early = min(temperature_early, cool[0] ** (65.0 / 25.0))

    # The cells' whole-corner ratio at its 90th and 10th percentiles bounds
    # the sibling's product, whose process and voltage terms are single
    # scale factors of its characterizer
    sibling_late = process_late * volts_late * temperature_late
    sibling_early = process_early * volts_early * temperature_early
    cells_late = percentile(cells['tt 25 C to ss 100 C 1.60 V'], 0.9)
    cells_early = percentile(cells['tt 25 C to ff -40 C 1.95 V'], 0.1)
    late = max(sibling_late, cells_late)
    early = min(sibling_early, cells_early)
    late = int(late * 100 + 0.999) / 100
    early = int(early * 100) / 100

    print()
    print(f"{'term':44s}{LATE_CORNER:>14s}{EARLY_CORNER:>14s}")
    print(f"{'process (sibling, SS or FF at 1.80 V 25 C)':44s}{process_late:14.3f}{process_early:14.3f}")
    print(f"{'voltage (sibling, parabola through 1.7-1.9 V)':44s}{volts_late:14.3f}{volts_early:14.3f}")
    print(f"{'temperature (sibling or standard cells)':44s}{temperature_late:14.3f}{temperature_early:14.3f}")
    print(f"{'product from the sibling':44s}{sibling_late:14.3f}{sibling_early:14.3f}")
    print(f"{'standard cells, whole corner (p90 and p10)':44s}{cells_late:14.3f}{cells_early:14.3f}")
    print(f"{'factor (larger late, smaller early)':44s}{late:14.2f}{early:14.2f}")

    # The sibling's setup, hold and pulse-width figures stay flat across its
    # views, so they take margins of their own (see the derived views)
    flat = [name for name in ('setup', 'hold', 'min pulse width')
            if all(spread[(step, name)] == (1.0, 1.0) for step in SIBLING_VIEWS)]
    print(f"flat in every sibling view: {', '.join(flat) if flat else 'none'}")

    if args.factors:
        with open(args.factors, 'w') as out:
            out.write(f'# written by scripts/sram_corners.py\n')
            out.write(f'{LATE_CORNER} delay {late:.2f}\n')
            out.write(f'{EARLY_CORNER} delay {early:.2f}\n')
            # the sibling's 100 C view taken as true, against the late factor
            out.write(f'hot_view scale {process_late * volts_late * hot[1] / late:.3f}\n')


if __name__ == '__main__':
    main()
