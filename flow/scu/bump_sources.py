"""Feed points of the top's bump array on its M9 straps, for the sign-off power sources."""
import re
import sys

BUMP_PITCH = 43.2      # um, each rail
PAD_WIDTH = 16.0       # um
POINT_OFFSETS = (-6.0, -2.0, 2.0, 6.0)

def_path, out_path = sys.argv[1], sys.argv[2]
text = open(def_path).read()
special = text[text.index('\nSPECIALNETS'):text.index('END SPECIALNETS')]

straps = {}
for block in re.split(r'\n *- ', special)[1:]:
    net = block.split()[0]
    for x0, y0, x1, y1 in re.findall(r'M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)', block):
        if x0 == x1:
            straps.setdefault(net, []).append((int(x0) / 1000, int(y0) / 1000, int(y1) / 1000))

lines = ['# Written by flow/scu/bump_sources.py from the routed DEF of the top', '', '[power]']
for index, net in enumerate(['VDD', 'VSS']):
    points = []
    for column, (x, low, high) in enumerate(sorted(straps[net])):
        # VSS takes the straps between the VDD ones and sits half a pitch up,
        # so the two rails' bumps form a checkerboard
        if column % 2 != index:
            continue
        y = low + PAD_WIDTH / 2 + index * BUMP_PITCH / 2
        while y + PAD_WIDTH / 2 <= high:
            points.extend((x, y + offset) for offset in POINT_OFFSETS)
            y += BUMP_PITCH
    lines.append('sources.%s = [%s]' % (net, ', '.join('["M9", %.3f, %.3f]' % point for point in points)))

open(out_path, 'w').write('\n'.join(lines) + '\n')
