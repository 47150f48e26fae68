"""Feed points of the top's bump array on its M9 straps, for the sign-off power sources."""
import re
import sys

BUMP_PITCH = 32.4      # um, each rail
PAD_WIDTH = 16.0       # um
EDGE = 2.0             # um from a pad to the die edge, at least
POINT_STEP = 2.0       # um along a strap

def_path, out_path = sys.argv[1], sys.argv[2]
text = open(def_path).read()
die = re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text)
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
die_width = int(die.group(3)) / units
die_height = int(die.group(4)) / units
special = text[text.index('\nSPECIALNETS'):text.index('END SPECIALNETS')]

# M9 STRAPS
# Each strap as (x of its centre, half width, low y, high y)
straps = {}
for block in re.split(r'\n *- ', special)[1:]:
    net = block.split()[0]
    for width, x0, y0, x1, y1 in re.findall(r'M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)', block):
        if x0 == x1:
            straps.setdefault(net, []).append((int(x0) / units, int(width) / units / 2, int(y0) / units, int(y1) / units))

# BUMPS
# The VDD array is centred on the spine and starts at the north edge, and
# the VSS bumps sit half a pitch to the right of and below the VDD ones, so
# the two rails form a checkerboard and the drain's SRAMs, the densest load,
# have bumps of both rails within 20 um. A bump feeds every strap of its
# rail that lies under its pad, at points one strap width apart along each.
half = PAD_WIDTH / 2

def centres(first, step, low, high):
    while first - step - half >= low:
        first -= step
    found = []
    while first + half <= high:
        found.append(first)
        first += step
    return found

lines = ['# Written by flow/scu/bump_sources.py from the routed DEF of the top', '', '[power]']
for index, net in enumerate(['VDD', 'VSS']):
    columns = centres(die_width / 2 + index * BUMP_PITCH / 2, BUMP_PITCH, EDGE, die_width - EDGE)
    rows = centres(die_height - EDGE - half - index * BUMP_PITCH / 2, BUMP_PITCH, EDGE, die_height - EDGE)
    points = []
    for y in rows:
        for x in columns:
            for centre, half_width, low, high in straps[net]:
                if x - half <= centre - half_width and centre + half_width <= x + half:
                    step = y - half + POINT_STEP / 2
                    while step < y + half:
                        if low <= step <= high:
                            points.append((centre, step))
                        step += POINT_STEP
    if not points:
        sys.exit('bump_sources: no %s strap under any bump' % net)
    print('%s: %d by %d bumps, %d feed points' % (net, len(columns), len(rows), len(points)))
    lines.append('sources.%s = [%s]' % (net, ', '.join('["M9", %.3f, %.3f]' % point for point in points)))

open(out_path, 'w').write('\n'.join(lines) + '\n')
