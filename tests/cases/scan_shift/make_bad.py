#!/usr/bin/env python3
"""Copy of a netlist with the SI pins of two clk scan flops swapped and one pclk scan flop's SE tied low."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
blocks = list(re.finditer(r'^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S))


def pin(block, name):
    found = re.search(rf'\.{name}\(([^()]*)\)', block.group(2))
    return found.group(1).strip() if found else None


core = [block for block in blocks if pin(block, 'CLK') and 'pclk' not in pin(block, 'CLK') and pin(block, 'SI')]
apb = [block for block in blocks if pin(block, 'CLK') and 'pclk' in pin(block, 'CLK') and pin(block, 'SE')]
if len(core) < 2 or not apb:
    print(f'FAIL no scan flops to change in {source}')
    sys.exit(1)

edits = {
    core[0]: ('SI', pin(core[1], 'SI')),
    core[1]: ('SI', pin(core[0], 'SI')),
    apb[0]: ('SE', "1'b0"),
}
pieces = []
last = 0
for block in sorted(edits, key=lambda block: block.start()):
    name, value = edits[block]
    body = re.sub(rf'\.{name}\([^()]*\)', lambda _: f'.{name}({value})', block.group(0), count=1)
    pieces += [text[last:block.start()], body]
    last = block.end()
    print(f'{block.group(1)}: {name} now {value}')
pieces.append(text[last:])
open(target, 'w').write(''.join(pieces))
