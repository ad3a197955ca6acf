#!/usr/bin/env python3
"""Clock nets of a routed DEF, ranked by wire beyond their span.

Prints, for each net marked USE CLOCK, its routed wire length (the sum of its
wire segments) and the half-perimeter of its component origins, the worst
detours first: python3 scripts/clock_net_detours.py 6_final.def [COUNT].
It is a report for reading, not a check, and judges nothing."""

import re
import sys

path = sys.argv[1]
comp = {}
nets = []
sec = None
cur = None
with open(path) as f:
    for line in f:
        s = line.strip()
        if s.startswith('COMPONENTS'): sec = 'c'; continue
        if s.startswith('END COMPONENTS'): sec = None; continue
        if s.startswith('NETS'): sec = 'n'; continue
        if s.startswith('END NETS'): sec = None; continue
        if sec == 'c':
            m = re.match(r'- (\S+) \S+ .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', s)
            if m: comp[m.group(1)] = (int(m.group(2)), int(m.group(3)))
        elif sec == 'n':
            if s.startswith('- '):
                name = s.split()[1]
                pins = re.findall(r'\( (\S+) (\S+) \)', s)
                cur = {'name': name, 'pins': pins, 'clock': 'USE CLOCK' in s, 'len': 0, 'text': ''}
                nets.append(cur)
            if cur is not None:
                cur['text'] += ' ' + s
                if 'USE CLOCK' in s: cur['clock'] = True
out = []
for n in nets:
    if not n['clock']: continue
    t = n['text']
    # pins on the first line only; wire segments ( x y ) ( x y ) or ( * y )
    length = 0
    for seg in re.finditer(r'(?:ROUTED|NEW) (M\d) \( (-?\d+|\*) (-?\d+|\*)(?: \d+)? \) \( (-?\d+|\*) (-?\d+|\*)', t):
        x1, y1, x2, y2 = seg.group(2), seg.group(3), seg.group(4), seg.group(5)
        x2 = x1 if x2 == '*' else x2
        y2 = y1 if y2 == '*' else y2
        length += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    xs = []; ys = []
    for inst, pin in n['pins']:
        if inst in comp:
            xs.append(comp[inst][0]); ys.append(comp[inst][1])
    if len(xs) < 2: continue
    hpwl = (max(xs) - min(xs) + max(ys) - min(ys))
    out.append((length / 1000.0, hpwl / 1000.0, n['name']))
out.sort(key=lambda r: -(r[0] - r[1]))
for length, hpwl, name in out[:int(sys.argv[2]) if len(sys.argv) > 2 else 15]:
    print(f"{name:40s} routed {length:8.1f} um  span {hpwl:8.1f} um  ratio {length / max(hpwl, 1):5.2f}")
