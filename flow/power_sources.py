# Supply feed points for sign-off

import re
import sys

# The top's TopMetal2 straps cross the block east to west; each crossing with a TopMetal1 strap of the same net feeds it
FIRST = {"VDD": 50.0, "VSS": 150.0}
PITCH = 200.0
LAYER = "TopMetal1"

# Find the upright TopMetal1 straps of each supply net in the DEF
def straps(def_path):
    found = {net: [] for net in FIRST}
    net = None
    scale = 1000.0
    with open(def_path) as source:
        for line in source:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = float(units.group(1))
            start = re.match(r"\s*- (\w+) ", line)
            if start:
                net = start.group(1)
            wire = re.search(rf"{LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if wire and net in found:
                _, x0, y0, x1, y1 = (int(value) / scale for value in wire.groups())
                if x0 == x1:
                    found[net].append((x0, min(y0, y1), max(y0, y1)))
    return found

# Print the [power] sources of sign-off
def main():
    def_path = sys.argv[1]
    found = straps(def_path)
    print("[power]")
    for net, lines in found.items():
        if not lines:
            sys.exit(f"no {LAYER} straps of {net} in {def_path}")
        points = []
        for x, y0, y1 in sorted(lines):
            y = FIRST[net]
            while y <= y1:
                if y >= y0:
                    points.append(f'["{LAYER}", {x:.3f}, {y:.1f}]')
                y += PITCH
        print(f"# {len(points)} crossings of {len(lines)} straps")
        print(f"sources.{net} = [")
        for point in points:
            print(f"  {point},")
        print("]")

main()
