"""Timing and power tables of a Liberty file, keyed by pin, arc and table."""

import re

TOKEN = re.compile(r'([A-Za-z_][A-Za-z_0-9]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_][A-Za-z_0-9]*)\s*:\s*([^;\n]*);'
                   r'|values\s*\(((?:[^)"]|"[^"]*")*)\)\s*;|/\*.*?\*/', re.S)
NUMBER = re.compile(r'-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?')


def read(path):
    """Every values table as {(cell, pin, arc, table): [numbers]} and each
    cell's attributes as {cell: {name: value}}.

    arc is timing_type/related_pin (then timing_sense and when, if
    given) for a timing group, 'power/related_pin'
    for internal power and '' for a table outside both. A bus's member pins
    share the bus's tables, so only the first is kept."""
    text = open(path).read()
    stack = []
    found = []
    tables = {}
    attributes = {}
    for match in TOKEN.finditer(text):
        group, argument, name, value, numbers = match.groups()
        if group:
            stack.append([group, argument.strip().strip('"'), {}])
        elif match.group(0) == '}':
            if not stack:
                raise ValueError(f'{path}: unbalanced braces')
            stack.pop()
        elif name:
            if stack:
                stack[-1][2][name] = value.strip().strip('"')
                if stack[-1][0] == 'cell':
                    attributes.setdefault(stack[-1][1], {})[name] = value.strip().strip('"')
        elif numbers is not None:
            # a group's attributes may follow its tables, so keys are made at the end
            found.append((list(stack), [float(n) for n in NUMBER.findall(numbers)]))
    if stack:
        raise ValueError(f'{path}: unbalanced braces')
    for groups, values in found:
        tables.setdefault(key(groups), values)
    return tables, attributes


def key(stack):
    cell = pin = arc = table = ''
    for group, argument, fields in stack:
        if group == 'cell':
            cell = argument
        elif group in ('pin', 'bus'):
            pin = pin or re.sub(r'\[.*', '', argument)
        elif group == 'timing':
            arc = '/'.join(fields.get(name, '') for name in ('timing_type', 'related_pin', 'timing_sense', 'when')).rstrip('/')
        elif group == 'internal_power':
            arc = f"power/{fields.get('related_pin', '')}"
        elif group == 'leakage_power':
            arc = 'leakage'
        table = group
    return cell, pin, arc, table
