"""Print the top's bump feed points for the sign-off configuration.

Bumps stand on a 50 um grid for each rail, VDD and VSS offset by 25 um, over
the M9 straps of the top's power grid. A bump pad is 16 um across, so each
bump feeds its strap at three points 6 um apart.
"""
import sys

width, height = float(sys.argv[1]), float(sys.argv[2])
pitch, pad_reach, strap_offset = 50.0, 6.0, 12.5
edge = 8.0

# pdngen centres the first strap on the offset and gives it to VSS, the
# next to VDD
for rail, shift in (("VDD", 25.0), ("VSS", 0.0)):
    points = []
    x = strap_offset + shift
    while x < width - edge:
        y = strap_offset + shift
        while y < height - edge:
            for step in (-pad_reach, 0.0, pad_reach):
                points.append(f'["M9", {x:.2f}, {y + step:.2f}]')
            y += pitch
        x += pitch
    print(f"sources.{rail} = [")
    for index in range(0, len(points), 4):
        print("  " + ", ".join(points[index:index + 4]) + ",")
    print("]")
