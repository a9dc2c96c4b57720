#!/usr/bin/env python3
"""Copy of the hand-off views with the LEF 1.08 um taller, s_axis_tvalid moved to the east edge and the SS
clock-to-output arc of m_axis_tdata[5] 50 ps slower."""

import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for name in ('mctf.lef', 'mctf_ss.lib', 'mctf_ff.lib'):
    shutil.copy(source / name, target / name)


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


# LEF
lef = (target / 'mctf.lef').read_text()
size = re.search(r'SIZE (\S+) BY (\S+) ;', lef)
if not size:
    fail('no SIZE in the LEF')
width, height = float(size.group(1)), float(size.group(2))
lef = lef.replace(size.group(0), f'SIZE {size.group(1)} BY {height + 1.08:g} ;', 1)

pin = re.search(r'(PIN s_axis_tvalid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)', lef, re.S)
if not pin or float(pin.group(2)) != 0.0:
    fail('s_axis_tvalid is not a west-edge pin in the LEF')
depth = float(pin.group(4)) - float(pin.group(2))
moved = f'{pin.group(1)}{width - depth:g} {pin.group(3)} {width:g} {pin.group(5)}{pin.group(6)}'
lef = lef[:pin.start()] + moved + lef[pin.end():]
(target / 'mctf.lef').write_text(lef)
print(f'LEF: height {height:g} -> {height + 1.08:g} um, s_axis_tvalid moved to x = {width - depth:g} to {width:g} um')

# Liberty
liberty = (target / 'mctf_ss.lib').read_text()
arc = re.search(r'pin\("m_axis_tdata\[5\]"\) \{.*?timing_type : rising_edge;(.*?)\n      \}', liberty, re.S)
if not arc:
    fail('no clock-to-output arc on m_axis_tdata[5] in mctf_ss.lib')


def slower(match):
    values = ','.join(f'{float(value) + 50:.5f}' for value in match.group(2).split(','))
    return f'{match.group(1)}values("{values}")'


body = re.sub(r'(cell_(?:rise|fall)\(template_1\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', slower, arc.group(1))
if body == arc.group(1):
    fail('no delay table changed on m_axis_tdata[5]')
liberty = liberty[:arc.start(1)] + body + liberty[arc.end(1):]
(target / 'mctf_ss.lib').write_text(liberty)
print('mctf_ss.lib: clock-to-output of m_axis_tdata[5] 50 ps slower')
