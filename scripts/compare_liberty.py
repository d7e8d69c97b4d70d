#!/usr/bin/env python3
"""Largest change between two timing views of a block, arc by arc."""

import argparse
import re
import sys


def table_axes(text):
    """Index lists of every table template, by template name."""
    axes = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        indices = re.findall(r'index_(\d)\("([^"]*)"\)', match.group(2))
        axes[match.group(1)] = tuple(tuple(float(v) for v in values.split(',')) for _, values in indices)
    return axes


def blocks(text, keyword):
    """(argument, body) of each group that opens with keyword, braces matched."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth = 1
        index = match.end()
        while depth:
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def read_view(path):
    """Pin attributes and timing tables of a Liberty view."""
    text = open(path).read()
    axes = table_axes(text)
    cell = next(blocks(text, 'cell'))[1]
    attributes = {}
    tables = {}
    for pin, body in blocks(cell, 'pin'):
        timing_start = body.find('timing()')
        head = body if timing_start < 0 else body[:timing_start]
        for name, value in re.findall(r'^\s*(capacitance|max_transition|max_capacitance)\s*:\s*([-0-9.eE]+)\s*;', head, re.M):
            attributes[(pin, name)] = float(value)
        seen = {}
        for _, timing in blocks(body, 'timing'):
            fields = dict(re.findall(r'^\s*(related_pin|timing_type|timing_sense|sdf_cond)\s*:\s*"?([^";]*)"?\s*;', timing, re.M))
            arc = (pin, fields.get('related_pin', ''), fields.get('timing_type', 'combinational'),
                   fields.get('timing_sense', ''), fields.get('sdf_cond', ''))
            seen[arc] = seen.get(arc, 0) + 1
            for kind in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition',
                         'rise_constraint', 'fall_constraint'):
                for template, table in blocks(timing, kind):
                    values = re.search(r'values\((.*?)\)\s*;', table, re.S).group(1)
                    numbers = [float(v) for v in re.findall(r'[-0-9.eE]+', values.replace('"', ' ').replace('\\', ' '))]
                    own = re.findall(r'index_(\d)\("([^"]*)"\)', table)
                    index = tuple(tuple(float(v) for v in values.split(',')) for _, values in own) or axes.get(template, ())
                    tables[arc + (seen[arc], kind)] = (index, numbers)
    return attributes, tables


def describe(key):
    pin, related, timing_type, sense, condition, occurrence, kind = key
    text = f'{related} to {pin}' if related else pin
    return f'{text} {timing_type} {kind}' + (f' ({condition})' if condition else '')


def compare(before_path, after_path, clock):
    before_attributes, before_tables = read_view(before_path)
    after_attributes, after_tables = read_view(after_path)
    rows = []
    only = sorted(set(before_tables) ^ set(after_tables))
    reindexed = []
    index_shift = (0.0, None)
    for key in sorted(set(before_tables) & set(after_tables)):
        (index_before, values_before), (index_after, values_after) = before_tables[key], after_tables[key]
        shape_before = [len(axis) for axis in index_before]
        shape_after = [len(axis) for axis in index_after]
        if shape_before != shape_after or len(values_before) != len(values_after):
            reindexed.append(key)
            continue
        # Indices follow the slews of the view, so they may move by a fraction of a picosecond.
        shift = max((abs(a - b) for axis_before, axis_after in zip(index_before, index_after)
                     for a, b in zip(axis_before, axis_after)), default=0.0)
        if shift > index_shift[0]:
            index_shift = (shift, key)
        change = max((abs(a - b) for a, b in zip(values_before, values_after)), default=0.0)
        largest = max((abs(b) for b in values_before), default=0.0)
        rows.append((change, change / largest if largest else 0.0, key))
    attribute_rows = []
    for key in sorted(set(before_attributes) & set(after_attributes)):
        attribute_rows.append((abs(after_attributes[key] - before_attributes[key]), key,
                               before_attributes[key], after_attributes[key]))
    clock_rows = [row for row in rows if row[2][0] == clock]
    return rows, attribute_rows, clock_rows, only, reindexed, index_shift, before_tables, after_tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--clock', default='link_clk')
    parser.add_argument('--top', type=int, default=5, help='largest changes listed')
    options = parser.parse_args()

    rows, attribute_rows, clock_rows, only, reindexed, index_shift, before_tables, after_tables = \
        compare(options.before, options.after, options.clock)
    rows.sort(key=lambda row: -row[0])
    changed = sum(1 for row in rows if row[0] > 0)
    print(f'{options.before} against {options.after}')
    print(f'arcs compared: {len(rows)}, changed: {changed}, in one view only: {len(only)}, '
          f'with other table sizes: {len(reindexed)}')
    if index_shift[1]:
        print(f'largest shift of a table index: {index_shift[0]:.4f}, {describe(index_shift[1])}')
    for key in only[:10]:
        print(f'  in one view only: {describe(key)}')
    for key in reindexed[:10]:
        print(f'  other table size: {describe(key)}')
    print(f'largest changes (ps, or fF for capacitance):')
    for change, share, key in rows[:options.top]:
        print(f'  {change:8.4f}  {100 * share:7.4f}%  {describe(key)}')
    attribute_rows.sort(key=lambda row: -row[0])
    for change, (pin, name), before, after in attribute_rows[:3]:
        print(f'  {change:8.4f}  {pin} {name}: {before} to {after}')
    print(f'clock figures of {options.clock}:')
    for change, share, key in sorted(clock_rows, key=lambda row: describe(row[2])):
        first_before = before_tables[key][1][0]
        first_after = after_tables[key][1][0]
        print(f'  {describe(key)}: {first_before:.2f} to {first_after:.2f} at the first index, '
              f'largest change {change:.4f}')
    for change, (pin, name), before, after in attribute_rows:
        if pin == options.clock:
            print(f'  {name}: {before} to {after}')
    return 0 if not only and not reindexed else 1


if __name__ == '__main__':
    sys.exit(main())
