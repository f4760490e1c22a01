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
    # A pad is drawn as several strips: take the rectangle around all of them
    layer = re.search(r"LAYER (\S+) ;", body).group(1)
    rects = [[float(value) for value in found.split()] for found in re.findall(r"RECT\s+([-0-9. ]+);", body)]
    box = [min(rect[0] for rect in rects), min(rect[1] for rect in rects),
           max(rect[2] for rect in rects), max(rect[3] for rect in rects)]
    pads[match.group(1)] = (layer, box)
if len(pads) == 0:
    print(f"handoff_pad_currents: FAIL no supply pins in {arguments.lef}")
    sys.exit(1)

# Sum the current of every resistor that leaves a feed point
# The analysis holds each net at its feed boxes, one inside each pad, which its own script
# lists in database units. No current passes through a feed box, so a resistor with one
# node in it and the other outside carries current into the grid. A bar runs through each
# pad, so the pad's whole rectangle would also count current on its way to another pad.
currents = {name: 0.0 for name in pads}
for net in ("VDD", "VSS"):
    path = os.path.join(arguments.ir, f"{net}.current.csv")
    script = os.path.join(arguments.ir, f"{net}.tcl")
    for needed in (path, script):
        if not os.path.isfile(needed):
            print(f"handoff_pad_currents: FAIL missing {needed}")
            sys.exit(1)
    line = re.search(r"^set ::so::sources (.*)$", open(script).read(), re.M)
    feeds = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', line.group(1) if line else "")
    if not feeds:
        print(f"handoff_pad_currents: FAIL no feed boxes in {script}")
        sys.exit(1)
    mine = {name: pad for name, pad in pads.items() if name.startswith(net + "_")}
    boxes = []
    for layer, *corners in feeds:
        x0, y0, x1, y1 = (int(value) / 1000.0 for value in corners)
        owner = [name for name, (pad_layer, (px0, py0, px1, py1)) in mine.items()
                 if pad_layer == layer and px0 <= x0 and x1 <= px1 and py0 <= y0 and y1 <= py1]
        if len(owner) != 1:
            print(f"handoff_pad_currents: FAIL feed box {layer} {x0} {y0} {x1} {y1} lies in {len(owner)} pads of {net}")
            sys.exit(1)
        boxes.append((owner[0], layer, (x0, y0, x1, y1)))
    with open(path) as handle:
        rows = csv.reader(handle)
        next(rows)
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            for name, layer, (bx0, by0, bx1, by1) in boxes:
                inside0 = layer0 == layer and bx0 <= float(x0) <= bx1 and by0 <= float(y0) <= by1
                inside1 = layer1 == layer and bx0 <= float(x1) <= bx1 and by0 <= float(y1) <= by1
                if inside0 != inside1:
                    currents[name] += abs(float(current))

# Print the table
print(f"handoff_pad_currents: {arguments.ir}, pads of {arguments.lef}")
print(f"{'pad':10s} {'x (um)':>21s} {'y (um)':>19s} {'mA':>8s} {f'mA x {arguments.scale:g}':>10s}")
for name in sorted(pads, key=lambda name: (name[4], name[5:], name[:3])):
    layer, (x0, y0, x1, y1) = pads[name]
    milliamps = currents[name] * 1e3
    print(f"{name:10s} {x0:9.2f} to {x1:9.2f} {y0:8.2f} to {y1:8.2f} {milliamps:8.1f} {milliamps * arguments.scale:10.1f}")
# Compare each net's pad currents with the analysis' own total power over its supply
# The pads must carry the whole current, within 1%.
failed = False
for net in ("VDD", "VSS"):
    total = sum(value for name, value in currents.items() if name.startswith(net + "_")) * 1e3
    print(f"{net} total {total:.1f} mA, {total * arguments.scale:.1f} mA at {arguments.scale:g} times")
    # The ground net's analysis states 0 V, so both nets take the supply from VDD's
    log = os.path.join(arguments.ir, f"{net}.log")
    text = open(log).read() if os.path.isfile(log) else ""
    supply_log = os.path.join(arguments.ir, "VDD.log")
    supply_text = open(supply_log).read() if os.path.isfile(supply_log) else ""
    power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    volts = re.search(r"^Supply voltage\s*:\s*(\S+) V", supply_text, re.M)
    if volts and float(volts.group(1)) <= 0:
        volts = None
    if not power or not volts:
        print(f"handoff_pad_currents: FAIL no total power or supply in {log}")
        failed = True
        continue
    expected = float(power.group(1)) / float(volts.group(1)) * 1e3
    verdict = "pass" if abs(total - expected) <= 0.01 * expected else "FAIL"
    failed = failed or verdict != "pass"
    print(f"handoff_pad_currents: {verdict} {net}, the pads carry {total:.1f} mA of the {expected:.1f} mA "
          f"that {float(power.group(1)) * 1e3:.2f} mW at {float(volts.group(1)):g} V draws (within 1%)")
if failed:
    sys.exit(1)
