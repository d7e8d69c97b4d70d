#!/usr/bin/env python3
"""Release 1.2's ECO on the routed partition, before and after."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_liberty import compare  # noqa: E402


def lef_cells(paths):
    """Size in um and class of every macro of the LEF files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.S | re.M):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            kind = re.search(r'CLASS\s+([^;]+);', match.group(2))
            cells[match.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1).strip())
    return cells


def def_sections(path):
    """Components by name with master and place, and nets by name with their text."""
    text = open(path).read()
    sections = {}
    for name in ('COMPONENTS', 'NETS', 'SPECIALNETS', 'PINS'):
        body = re.search(r'^%s \d+ ;\n(.*?)^END %s' % (name, name), text, re.S | re.M).group(1)
        entries = {}
        for entry in body.split(';\n'):
            entry = entry.strip()
            if entry.startswith('-'):
                entries[entry.split()[1]] = entry
        sections[name] = entries
    sections['header'] = text[:text.index('COMPONENTS')]
    return sections


def component(entry):
    words = entry.split()
    return words[2], ' '.join(words[3:])


def cell_totals(components, cells):
    """Standard cells other than fill: count and area."""
    count = 0
    area = 0.0
    for entry in components.values():
        master = component(entry)[0]
        size, kind = cells[master]
        if kind.startswith('CORE') and kind not in ('CORE SPACER', 'CORE WELLTAP'):
            count += 1
            area += size
    return count, area


def timing_runs(folder, layout):
    """Worst setup and hold, and the worst paths through the ECO's cells, by mode and corner."""
    runs = {}
    through = {}
    for name in sorted(os.listdir(folder)):
        match = re.match(r'%s_(\w+)_(slow|typical|fast)\.log$' % layout, name)
        if not match:
            continue
        text = open(os.path.join(folder, name)).read()
        found = re.search(r'^layout_timing: \S+ \S+ setup (\S+) ps hold (\S+) ps', text, re.M)
        if not found:
            raise SystemExit(f'eco_report: no result in {name}')
        runs[(match.group(1), match.group(2))] = (float(found.group(1)), float(found.group(2)))
        for kind, slack, start, end in re.findall(
                r'^layout_timing: through .* (setup|hold) (\S+) ps from (\S+) to (\S+)$', text, re.M):
            through[(match.group(1), match.group(2), kind)] = (float(slack), start, end)
    return runs, through


CORNERS = (('SS', 'slow'), ('TT', 'typical'), ('FF', 'fast'))


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before-def', required=True)
    parser.add_argument('--after-def', required=True)
    parser.add_argument('--lefs', required=True, nargs='+')
    parser.add_argument('--edit-report', required=True)
    parser.add_argument('--timing', required=True)
    parser.add_argument('--signoff', help="release 1.1's sign-off report.json of the partition")
    parser.add_argument('--views-before', required=True)
    parser.add_argument('--views-after', required=True)
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    cells = lef_cells(options.lefs)
    before = def_sections(options.before_def)
    after = def_sections(options.after_def)
    out = []

    # Cells and nets
    fill = {name for name, (size, kind) in cells.items() if kind == 'CORE SPACER'}
    added = sorted(name for name in after['COMPONENTS'] if name not in before['COMPONENTS'])
    removed = sorted(name for name in before['COMPONENTS'] if name not in after['COMPONENTS'])
    common = [name for name in before['COMPONENTS'] if name in after['COMPONENTS']]
    resized = sorted(name for name in common
                     if component(before['COMPONENTS'][name])[0] != component(after['COMPONENTS'][name])[0])
    moved = sorted(name for name in common
                   if component(before['COMPONENTS'][name])[1] != component(after['COMPONENTS'][name])[1])
    cells_added = [name for name in added if component(after['COMPONENTS'][name])[0] not in fill]
    cells_removed = [name for name in removed if component(before['COMPONENTS'][name])[0] not in fill]
    fill_added = len(added) - len(cells_added)
    fill_removed = len(removed) - len(cells_removed)
    nets_new = sorted(name for name in after['NETS'] if name not in before['NETS'])
    nets_gone = sorted(name for name in before['NETS'] if name not in after['NETS'])
    nets_changed = sorted(name for name in before['NETS']
                          if name in after['NETS'] and before['NETS'][name] != after['NETS'][name])
    supply_changed = sorted(name for name in before['SPECIALNETS']
                            if before['SPECIALNETS'][name] != after['SPECIALNETS'].get(name))
    pins_changed = sorted(name for name in before['PINS'] if before['PINS'][name] != after['PINS'].get(name))
    count_before, area_before = cell_totals(before['COMPONENTS'], cells)
    count_after, area_after = cell_totals(after['COMPONENTS'], cells)

    out.append('Release 1.2 ECO of rll_link, before and after')
    out.append('=' * len(out[-1]))
    out.append('')
    out.append(f'Before: ``{options.before_def}`` (release 1.1). After: ``{options.after_def}``.')
    out.append('')
    def names(items):
        return ', '.join(f'``{item}``' for item in items) if items else 'none'
    rows = [
        ['cells added', len(cells_added), names(f'{name} ({component(after["COMPONENTS"][name])[0]})'
                                                for name in cells_added)],
        ['cells removed', len(cells_removed), names(cells_removed)],
        ['cells resized', len(resized), names(resized)],
        ['start cells moved', len(moved), names(moved[:10])],
        ['fill cells removed / added', f'{fill_removed} / {fill_added}', 'where the new cells stand'],
        ['nets added', len(nets_new), names(nets_new)],
        ['nets removed', len(nets_gone), names(nets_gone)],
        ['nets routed again', len(nets_changed) + len(nets_new), names(nets_changed + nets_new)],
        ['supply nets changed', len(supply_changed), names(supply_changed)],
        ['pins changed', len(pins_changed), names(pins_changed)],
        ['standard cells without fill and taps', f'{count_before} / {count_after}', 'before / after'],
        ['their area', f'{area_before:.3f} / {area_after:.3f} um2', f'{area_after - area_before:+.3f} um2'],
    ]
    out.append(table(['item', 'count', 'cells or nets'], [[str(cell) for cell in row] for row in rows]))
    out.append('')
    out.append('The stage itself reports:')
    out.append('')
    out.extend('   ' + line for line in open(options.edit_report).read().strip().split('\n'))
    out.append('')

    # Timing
    signoff = {}
    if options.signoff and os.path.exists(options.signoff):
        signoff = json.load(open(options.signoff))['figures']
    runs_before, _ = timing_runs(options.timing, 'before')
    runs_after, through = timing_runs(options.timing, 'after')
    out.append('Worst slack in ps, mode by mode. Sign-off is release 1.1\'s sign-off run on its own')
    out.append('extraction. OpenSTA is the same timer in OpenROAD on the OpenRCX extraction of the')
    out.append('flow (``scripts/extract_rcx.tcl``), one corner and mode a session, on release 1.1\'s')
    out.append('layout and on the ECO\'d one.')
    out.append('')
    rows = []
    for mode in ('func', 'shift'):
        for corner, name in CORNERS:
            for kind, index in (('setup', 0), ('hold', 1)):
                figure = signoff.get(f'{kind}_slack_{mode}_{corner}_ns')
                rows.append([mode, corner, kind,
                             f'{1000 * figure:+.1f}' if figure is not None else 'not available',
                             f'{runs_before[(mode, name)][index]:+.1f}' if (mode, name) in runs_before else 'not run',
                             f'{runs_after[(mode, name)][index]:+.1f}' if (mode, name) in runs_after else 'not run'])
    out.append(table(['mode', 'corner', 'check', '1.1 sign-off', '1.1 OpenSTA', 'ECO OpenSTA'], rows))
    out.append('')
    out.append('Worst path through the new cells (ECO, OpenSTA on OpenRCX):')
    out.append('')
    rows = []
    for mode in ('func', 'shift'):
        for corner, name in CORNERS:
            for kind in ('setup', 'hold'):
                if (mode, name, kind) in through:
                    slack, start, end = through[(mode, name, kind)]
                    rows.append([mode, corner, kind, f'{slack:+.1f}', start, end])
    out.append(table(['mode', 'corner', 'check', 'slack', 'from', 'to'], rows))
    out.append('')

    # Power
    power = signoff.get('power_mw')
    out.append(table(['power on the workload', 'release 1.1 (sign-off)', 'ECO'],
                     [['total', f'{power:.2f} mW' if power is not None else 'not available',
                       'from the sign-off run of the ECO\'d layout']]))
    out.append('')

    # Views
    lef_before = open(os.path.join(options.views_before, 'rll_link.lef')).read()
    lef_after = open(os.path.join(options.views_after, 'rll_link.lef')).read()
    out.append(f'LEF abstract: {"equal to release 1.1" if lef_before == lef_after else "DIFFERS from release 1.1"}.')
    out.append('')
    rows = []
    clock_rows = []
    for corner, name in CORNERS:
        result = compare(os.path.join(options.views_before, f'rll_link_{name}.lib'),
                         os.path.join(options.views_after, f'rll_link_{name}.lib'), 'link_clk')
        arcs, attributes, clock, only, reindexed, shift, tables_before, tables_after = result
        worst = max(arcs, key=lambda row: row[0])
        rows.append([corner, len(arcs), sum(1 for row in arcs if row[0] > 0), len(only) + len(reindexed),
                     f'{worst[0]:.3f}', f'{worst[2][1]} to {worst[2][0]} {worst[2][2]} {worst[2][6]}'])
        for change, share, key in sorted(clock, key=lambda row: (row[2][2], row[2][6])):
            clock_rows.append([corner, f'{key[2]} {key[6]}', f'{tables_before[key][1][0]:.2f}',
                               f'{tables_after[key][1][0]:.2f}', f'{change:.3f}'])
        for change, (pin, attribute), value_before, value_after in attributes:
            if pin == 'link_clk' and attribute == 'capacitance':
                clock_rows.append([corner, 'link_clk capacitance (fF)', f'{value_before:.4f}',
                                   f'{value_after:.4f}', f'{change:.4f}'])
    out.append('Timing views, arc by arc (tables in ps):')
    out.append('')
    out.append(table(['corner', 'arcs', 'changed', 'unmatched', 'largest change', 'arc'], rows))
    out.append('')
    out.append('Clock figures of the views (first table entry, largest change over the table):')
    out.append('')
    out.append(table(['corner', 'figure', '1.1', 'ECO', 'largest change'], clock_rows))
    out.append('')

    with open(options.out, 'w') as channel:
        channel.write('\n'.join(out))
    print('\n'.join(out))
    if moved or lef_before != lef_after:
        print('eco_report: start cells moved, or the LEF changed')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
