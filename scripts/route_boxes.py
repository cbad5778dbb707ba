#!/usr/bin/env python3
"""Route boxes

Writes a boxes file for flow/image.py: the die and macros of a placement boxes file, then the
global-route guide of one net from each of one or two guide files, the first drawn as pins (red)
and the second as blockages (orange outline). Guide boxes on M1 to M3, the pin access, are left out.

usage: route_boxes.py PLACE_BOXES NET GUIDE [GUIDE2] > OUT
"""

import sys


def guide_boxes(path, net):
    boxes = []
    with open(path) as guides:
        name = None
        inside = False
        for line in guides:
            line = line.strip()
            if line == "(":
                inside = name == net
            elif line == ")":
                inside = False
            elif inside:
                x0, y0, x1, y1, layer = line.split()
                if layer not in ("M1", "M2", "M3"):
                    boxes.append((x0, y0, x1, y1))
            else:
                name = line
    if not boxes:
        sys.exit(f"route_boxes: net {net} not found in {path}")
    return boxes


place_boxes, net, *guides = sys.argv[1:]
with open(place_boxes) as place:
    for line in place:
        if line.split()[0] in ("die", "macro"):
            sys.stdout.write(line)
for kind, path in zip(("pin", "blockage"), guides):
    for box in guide_boxes(path, net):
        print(kind, *box)
    print(f"route_boxes: {net} from {path} drawn as {kind}", file=sys.stderr)
