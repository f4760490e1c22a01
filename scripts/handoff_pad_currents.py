# Landing pad currents from an IR analysis

import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the top's abstract, for the pad rectangles")
parser.add_argument("--ir", required=True, help="the sign-off's ir folder with NET.current.csv")
parser.add_argument("--scale", type=float, default=1.25)
arguments = parser.parse_args()

# Read the pads, the supply pins of the abstract
pads = {}
text = open(arguments.lef).read()
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
    body = match.group(2)
    use = re.search(r"USE (POWER|GROUND)", body)
    if not use:
        continue
    layer = re.search(r"LAYER (\S+) ;", body).group(1)
    box = [float(value) for value in re.search(r"RECT\s+([-0-9. ]+);", body).group(1).split()]
    pads[match.group(1)] = (layer, box)
if len(pads) == 0:
    print(f"handoff_pad_currents: FAIL no supply pins in {arguments.lef}")
    sys.exit(1)

# Sum the current of every resistor that leaves a pad
# A resistor with one node on the pad and the other off it carries current into the grid.
currents = {name: 0.0 for name in pads}
for net in ("VDD", "VSS"):
    path = os.path.join(arguments.ir, f"{net}.current.csv")
    if not os.path.isfile(path):
        print(f"handoff_pad_currents: FAIL missing {path}")
        sys.exit(1)
    mine = {name: pad for name, pad in pads.items() if name.startswith(net + "_")}
    with open(path) as handle:
        rows = csv.reader(handle)
        next(rows)
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            for name, (layer, (px0, py0, px1, py1)) in mine.items():
                inside0 = layer0 == layer and px0 <= float(x0) <= px1 and py0 <= float(y0) <= py1
                inside1 = layer1 == layer and px0 <= float(x1) <= px1 and py0 <= float(y1) <= py1
                if inside0 != inside1:
                    currents[name] += abs(float(current))

# Print the table
print(f"handoff_pad_currents: {arguments.ir}, pads of {arguments.lef}")
print(f"{'pad':10s} {'x (um)':>21s} {'y (um)':>19s} {'mA':>8s} {f'mA x {arguments.scale:g}':>10s}")
for name in sorted(pads, key=lambda name: (name[4], name[5:], name[:3])):
    layer, (x0, y0, x1, y1) = pads[name]
    milliamps = currents[name] * 1e3
    print(f"{name:10s} {x0:9.2f} to {x1:9.2f} {y0:8.2f} to {y1:8.2f} {milliamps:8.1f} {milliamps * arguments.scale:10.1f}")
for net in ("VDD", "VSS"):
    total = sum(value for name, value in currents.items() if name.startswith(net + "_")) * 1e3
    print(f"{net} total {total:.1f} mA, {total * arguments.scale:.1f} mA at {arguments.scale:g} times")
