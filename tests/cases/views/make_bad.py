#!/usr/bin/env python3
"""Copy of the hand-off views with the LEF 1.08 um taller, s_axis_tvalid moved to the east edge, M4 obstructed
over the whole die as the tool writes it, the first M6 obstruction removed, the SS
clock-to-output arc of m_axis_tdata[5] 50 ps slower and the FF early clock-to-output arc of m_axis_tdata[9]
50 ps faster."""

import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for name in ('mctf.lef', 'mctf_ss.lib', 'mctf_ff.lib', 'mctf_ss_min.lib', 'mctf_ff_min.lib'):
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

obstruction = re.search(r'\n\s*OBS\n(.*?)\n\s*END\n', lef, re.S)
if not obstruction:
    fail('no OBS in the LEF')
body = obstruction.group(1)
m4 = re.search(r'(LAYER M4 ;\n)(\s*)((?:\s*RECT [^;]*;\n)+)', body)
m6 = re.search(r'LAYER M6 ;\n\s*RECT [^;]*;\n', body)
if not m4 or not m6:
    fail('no M4 or M6 obstruction in the LEF')
rects = [[float(value) for value in rect.split()] for rect in re.findall(r'RECT ([^;]*);', m4.group(3))]
extent = ' '.join(f'{value:g}' for value in (min(r[0] for r in rects), min(r[1] for r in rects),
                                              max(r[2] for r in rects), max(r[3] for r in rects)))
body = body.replace(m4.group(0), f'{m4.group(1)}{m4.group(2)}RECT {extent} ;\n{m4.group(2)}{m4.group(3)}', 1)
body = body.replace(m6.group(0), 'LAYER M6 ;\n', 1)
lef = lef[:obstruction.start(1)] + body + lef[obstruction.end(1):]

(target / 'mctf.lef').write_text(lef)
print(f'LEF: height {height:g} -> {height + 1.08:g} um, s_axis_tvalid moved to x = {width - depth:g} to {width:g} um, '
      'M4 obstructed over the die, first M6 obstruction removed')

# Liberty
def shift_arc(name, port, delta):
    liberty = (target / name).read_text()
    pattern = r'pin\("' + re.escape(port) + r'"\) \{.*?timing_type : rising_edge;(.*?)\n      \}'
    arc = re.search(pattern, liberty, re.S)
    if not arc:
        fail(f'no clock-to-output arc on {port} in {name}')

    def shifted(match):
        values = ','.join(f'{float(value) + delta:.5f}' for value in match.group(2).split(','))
        return f'{match.group(1)}values("{values}")'

    body = re.sub(r'(cell_(?:rise|fall)\(template_1\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', shifted, arc.group(1))
    if body == arc.group(1):
        fail(f'no delay table changed on {port} in {name}')
    liberty = liberty[:arc.start(1)] + body + liberty[arc.end(1):]
    (target / name).write_text(liberty)
    print(f'{name}: clock-to-output of {port} {abs(delta):g} ps {"slower" if delta > 0 else "faster"}')


shift_arc('mctf_ss.lib', 'm_axis_tdata[5]', 50)
shift_arc('mctf_ff_min.lib', 'm_axis_tdata[9]', -50)
