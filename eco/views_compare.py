#!/usr/bin/env python3
"""Compare a level's timing view from its ECO layout with the one from its base layout.

Usage: eco/views_compare.py BASE.lib ECO.lib

Walks the cell's groups of both files in step and compares every values() table: pins, timing
groups, arcs and table names must come in the same order, since an ECO changes no port. Prints the
number of tables compared, the largest difference (in the files' time unit) with the table it lies
in, the tables whose index sizes differ (not compared, listed), and each file's minimum_period.
Exits 1 when the two files' group structure differs or a file cannot be read, so that a view that
cannot be compared is never taken as equal.
"""
import re
import sys

TOKEN = re.compile(r'(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{|(\w+)\s*:\s*"?([^";]*)"?\s*;|values\(\s*((?:"[^"]*"\s*,?\s*\\?\s*)+)\)|\}')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE]-?\d+)?')


def tables(path):
    """The cell's values() tables, each with the path of groups that holds it."""
    text = open(path).read()
    start = text.find('cell (')
    if start < 0:
        start = text.find('cell(')
    if start < 0:
        raise ValueError(f'{path}: no cell group')
    stack = []
    out = []
    attributes = {}
    min_period = None
    for match in TOKEN.finditer(text, start):
        group, name, key, value, numbers = match.groups()
        if group:
            stack.append(f'{group}({name})')
            attributes = {}
        elif key:
            attributes[key] = value
            stack_key = '/'.join(stack)
            if key in ('related_pin', 'timing_type'):
                stack[-1] = stack[-1] + f'[{key}={value}]'
        elif numbers is not None:
            values = [float(v) for v in NUMBER.findall(numbers)]
            where = '/'.join(re.sub(r'\(template_\d+\)', '', level) for level in stack)
            if 'minimum_period' in where:
                min_period = values[0]
            out.append((where, values))
        else:
            if stack:
                stack.pop()
    return out, min_period


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    try:
        base, base_period = tables(sys.argv[1])
        eco, eco_period = tables(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f'views: {error}')
        return 1
    if [where for where, _ in base] != [where for where, _ in eco]:
        for (a, _), (b, _) in zip(base, eco):
            if a != b:
                print(f'views: group structure differs: {a} against {b}')
                break
        else:
            print(f'views: {len(base)} tables against {len(eco)}')
        return 1
    largest = 0.0
    largest_where = '-'
    resized = []
    compared = 0
    for (where, a), (_, b) in zip(base, eco):
        if 'minimum_period' in where:
            continue
        if len(a) != len(b):
            resized.append(f'{where} ({len(a)} against {len(b)} values)')
            continue
        compared += 1
        for x, y in zip(a, b):
            if abs(x - y) > largest:
                largest = abs(x - y)
                largest_where = where
    print(f'views: {compared} tables compared, largest difference {largest:.3f} in {largest_where}')
    for where in resized:
        print(f'views: index size differs, not compared: {where}')
    print(f'views: minimum_period {base_period} against {eco_period}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
