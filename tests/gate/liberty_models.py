#!/usr/bin/env python3
"""Verilog models of the standard cells used by a gate netlist, built from Liberty functions."""

import argparse
import gzip
import re
import sys

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?')
MODULE = re.compile(r'^\s*module\s+([A-Za-z_]\w*)', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule', 'supply0', 'supply1'}


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def read_liberty(paths, wanted):
    """Pins, flops and latches of the wanted cells, first definition wins."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        for line in read_text(path).splitlines():
            opened = GROUP_OPEN.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).replace('"', '').strip()
                if kind == 'cell':
                    cell = None
                    if name in wanted and name not in cells:
                        cell = {'name': name, 'pins': {}, 'ff': None, 'latch': None, 'statetable': False}
                        cells[name] = cell
                elif cell is not None:
                    if kind in ('pin', 'bus') and stack and stack[-1][0] == 'cell':
                        cell['pins'][name] = {'bus': kind == 'bus'}
                    elif kind in ('ff', 'latch'):
                        cell[kind] = {'vars': [part.strip() for part in name.split(',')]}
                    elif kind == 'statetable':
                        cell['statetable'] = True
                stack.append((kind, name))
            elif cell is not None and stack:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    kind, name = stack[-1]
                    key, value = attribute.group(1), attribute.group(2)
                    if kind in ('pin', 'bus') and len(stack) >= 2 and stack[-2][0] == 'cell':
                        if key in ('direction', 'function', 'state_function'):
                            cell['pins'][name][key] = value
                    elif kind in ('ff', 'latch') and stack[-2][0] == 'cell':
                        cell[kind][key] = value
            for _ in range(line.count('{') - (1 if opened else 0)):
                stack.append(('', ''))
            for _ in range(line.count('}')):
                if stack:
                    kind, _name = stack.pop()
                    if kind == 'cell':
                        cell = None
    return cells


def verilog_expression(text):
    """Liberty boolean function to a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']|\S", text)
    out = []
    previous_operand = False
    for token in tokens:
        operand_start = token == '(' or token == '!' or re.fullmatch(r'[A-Za-z_]\w*|[01]', token)
        if previous_operand and operand_start:
            out.append('&')
        if token == '!':
            out.append('~')
        elif token in ('*', '&'):
            out.append('&')
        elif token in ('+', '|'):
            out.append('|')
        elif token == '^':
            out.append('^')
        elif token in ('(', ')'):
            out.append(token)
        elif token in ('0', '1'):
            out.append("1'b" + token)
        elif re.fullmatch(r'[A-Za-z_]\w*', token):
            out.append(token)
        else:
            raise ValueError(f'unsupported token {token!r} in function "{text}"')
        previous_operand = token == ')' or re.fullmatch(r'[A-Za-z_]\w*|[01]', token) is not None
    text = ' '.join(out)
    return re.sub(r'([~(]) ', r'\1', text).replace(' )', ')')


def cell_model(cell):
    name = cell['name']
    pins = cell['pins']
    if cell['statetable'] or cell['latch']:
        raise ValueError(f'{name}: latch or state table, needs a hand model')
    if any(pin['bus'] for pin in pins.values()):
        raise ValueError(f'{name}: bus pins, needs a hand model')

    inputs = sorted(pin for pin, data in pins.items() if data.get('direction') == 'input')
    outputs = sorted(pin for pin, data in pins.items() if data.get('direction') == 'output')
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f'  input {pin};' for pin in inputs]
    lines += [f'  output {pin};' for pin in outputs]

    flop = cell['ff']
    if flop:
        if 'clear' in flop or 'preset' in flop:
            raise ValueError(f'{name}: asynchronous clear or preset, needs a hand model')
        clock = flop['clocked_on'].strip()
        edge = 'posedge'
        if re.fullmatch(r'!\s*\w+', clock):
            edge, clock = 'negedge', clock.lstrip('!').strip()
        if not re.fullmatch(r'\w+', clock):
            raise ValueError(f'{name}: clock "{flop["clocked_on"]}" is not a single pin')
        state, inverse = flop['vars']
        lines.append(f'  reg {state};')
        if any(re.search(rf'\b{inverse}\b', pins[pin].get('function', '')) for pin in outputs):
            lines.append(f'  wire {inverse} = ~{state};')
        lines.append(f'  always @({edge} {clock}) {state} <= {verilog_expression(flop["next_state"])};')

    for pin in outputs:
        function = pins[pin].get('function')
        if function is None:
            raise ValueError(f'{name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {verilog_expression(function)};')
    lines.append('endmodule')
    return '\n'.join(lines)


def netlist_masters(paths):
    """Masters instantiated in the netlists, and those only ever placed without pins."""
    masters = {}
    defined = set()
    for path in paths:
        text = read_text(path)
        defined.update(MODULE.findall(text))
        for line in text.splitlines():
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            masters[match.group(1)] = masters.get(match.group(1), True) and match.group(3) is not None
    return {master: empty for master, empty in masters.items() if master not in defined}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--have', nargs='*', default=[], help='files whose modules are not generated')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    handmade = set()
    for path in args.have:
        handmade.update(MODULE.findall(read_text(path)))
    masters = netlist_masters(args.netlist)
    wanted = set(masters) - handmade
    cells = read_liberty(args.liberty, wanted)

    models = []
    errors = []
    empty = 0
    for master in sorted(wanted):
        if master in cells:
            try:
                models.append(cell_model(cells[master]))
            except ValueError as error:
                errors.append(str(error))
        elif masters[master]:
            models.append(f'module {master};\nendmodule')
            empty += 1
        else:
            errors.append(f'{master}: not in the Liberty files and no hand model')
    for error in errors:
        print(f'FAIL cell model {error}')
    if errors:
        return 1

    with open(args.output, 'w') as handle:
        handle.write('\n\n'.join(models) + '\n')
    print(f'cell models: {len(models) - empty} from Liberty, {empty} without pins, '
          f'{len(set(masters) & handmade)} hand models')
    return 0


if __name__ == '__main__':
    sys.exit(main())
