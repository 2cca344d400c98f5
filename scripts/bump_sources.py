#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--core-x", type=float, default=1.08)
parser.add_argument("--offset", type=float, default=5.0)
parser.add_argument("--width", type=float, default=1.9)
parser.add_argument("--spacing", type=float, default=0.6)
parser.add_argument("--pitch", type=float, default=5.0)
parser.add_argument("--die-x", type=float, default=241.758)
parser.add_argument("--die-y", type=float, default=383.778)
args = parser.parse_args()

# BUMP ARRAY
# 16 um pads at 50 um per rail in a checkerboard. Each pad feeds the M9 straps of its rail
# that lie wholly under it, at three points along each strap.
pad = 16.0
pad_origin = {"VDD": (23.08, 16.6), "VSS": (51.08, 41.6)}

# M9 STRAPS
# pdngen puts the first strap's centre at the offset from the core edge, VSS first.
first_centre = {
    "VSS": args.core_x + args.offset,
    "VDD": args.core_x + args.offset + args.width + args.spacing,
}

print("[power]")
for net in ("VDD", "VSS"):
    points = []
    x0, y0 = pad_origin[net]
    x = x0
    while x + pad / 2 <= args.die_x:
        y = y0
        while y + pad / 2 <= args.die_y:
            strap = first_centre[net]
            while strap < x + pad / 2:
                if strap - args.width / 2 >= x - pad / 2 and strap + args.width / 2 <= x + pad / 2:
                    for step in (-6.0, 0.0, 6.0):
                        points.append(f'["M9", {strap:.2f}, {y + step:.1f}]')
                strap += args.pitch
            y += 50.0
        x += 50.0
    print(f"sources.{net} = [")
    for start in range(0, len(points), 5):
        line = ", ".join(points[start:start + 5])
        print(f"  {line}{',' if start + 5 < len(points) else ''}")
    print("]")
