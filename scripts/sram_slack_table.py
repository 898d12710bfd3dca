#!/usr/bin/env python3
"""Old against new SRAM slack, from three folders of sram_slack logs.

    sram_slack_table.py OLD_DIR START_DIR NEW_DIR

OLD_DIR holds the start layout timed with its own SRAM views, START_DIR the
same layout with the release's views, and NEW_DIR the release's layout with
its views. START_DIR '-' is for a revision that keeps the start layout: its
own logs are then the start layout with its views. For each SRAM, the worst
slack over the modes and corners of each kind of path in all three, the
hold slack of the read data against the
release arc of the rising clock edge ('no arc' where the views have none),
the clock-to-output that the release's worst read path could still take at
ss (its slack over the cells' 1.05 late derate),
and its worst read slack with the sibling macro's 100 C figures taken as
true.
"""

import glob
import os
import re
import sys

LINE = re.compile(r'^sram_slack: (\S+)\s+(\S+)\s+(\S+)\s+in_setup\s+(\S+)\s+in_hold\s+(\S+)\s+read_setup\s+(\S+)'
                  r'\s+read_hold\s+(\S+)\s+failing_reads\s+(\d+)\s+worst_read\s+\S+\s+release_hold\s+(\S+)')
KINDS = ('in_setup', 'in_hold', 'read_setup', 'read_hold')
LATE_DERATE = 1.05


def read(folder, pattern):
    results = {}
    logs = sorted(glob.glob(os.path.join(folder, pattern)))
    if not logs:
        raise SystemExit(f'sram_slack_table: no logs {pattern} in {folder}')
    for log in logs:
        text = open(log).read()
        if 'sram_slack: done' not in text:
            raise SystemExit(f'sram_slack_table: {log} did not finish')
        for line in text.splitlines():
            match = LINE.match(line)
            if match:
                mode, corner, sram = match.group(1, 2, 3)
                values = dict(zip(KINDS, map(float, match.group(4, 5, 6, 7))))
                values['failing'] = int(match.group(8))
                values['release_hold'] = None if match.group(9) == 'none' else float(match.group(9))
                results[(mode, corner, sram)] = values
    return results


def worst(results, sram, kind, corners=None):
    rows = [(values[kind], mode, corner) for (mode, corner, name), values in results.items()
            if name == sram and (corners is None or corner in corners)]
    if not rows:
        raise SystemExit(f'sram_slack_table: no {kind} for {sram}')
    if kind == 'release_hold':
        timed = [row for row in rows if row[0] is not None]
        if timed and len(timed) != len(rows):
            raise SystemExit(f'sram_slack_table: release hold of {sram} timed in some runs only')
        return min(timed) if timed else None
    return min(rows)


def place(mode, corner):
    return f'({dict(hprf="H", bprf="B", scan_shift="S")[mode]} {corner.split("_")[0]})'


def main():
    old_dir, start_dir, new_dir = sys.argv[1:4]
    old = read(old_dir, '[a-z]*.[a-z]*_*.log')
    new = read(new_dir, '[a-z]*.[a-z]*_*.log')
    # '-': the release keeps the start layout, which its own logs time
    start = new if start_dir == '-' else read(start_dir, '[a-z]*.[a-z]*_*.log')
    sets = (old, new) if start_dir == '-' else (old, start, new)
    hot = read(new_dir, 'hot.*.log')
    if not set(old) == set(start) == set(new):
        raise SystemExit('sram_slack_table: the logs cover different modes, corners or SRAMs')
    srams = sorted({sram for _, _, sram in new})
    modes = sorted({mode for mode, _, _ in new})
    corners = sorted({corner for _, corner, _ in new})
    columns = ('start layout with its views / the same layout with the new views' if start_dir == '-' else
               'start layout with its views / start layout with the new views / new layout')
    print(f'Worst slack in ns over {", ".join(modes)} at {", ".join(corners)}: {columns}, '
          'each with its mode (H hprf, B bprf, S scan_shift) and corner')
    print()
    header = ['SRAM', 'setup into pins', 'hold into pins', 'read setup', 'read hold', 'read hold against the release',
              'read room at ss', '100 C figures']
    rows = []
    for sram in srams:
        row = [sram]
        for kind in KINDS + ('release_hold',):
            cells = []
            for runs in sets:
                found = worst(runs, sram, kind)
                cells.append('no arc' if found is None else f'{found[0]:.3f} {place(found[1], found[2])}')
            row.append(' / '.join(cells))
        room = worst(new, sram, 'read_setup', ['ss_100C_1v60'])[0] / LATE_DERATE
        row.append(f'{room:.2f}')
        slack_hot, mode, _ = worst(hot, sram, 'read_setup')
        failing = max(values['failing'] for (_, _, name), values in hot.items() if name == sram)
        row.append(f'{slack_hot:.3f} ({failing} failing)' if slack_hot < 0 else f'{slack_hot:.3f}')
        rows.append(row)
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print('  '.join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)


if __name__ == '__main__':
    main()
