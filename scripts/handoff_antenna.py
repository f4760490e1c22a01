# Antenna figures of an abstract's pins

import os
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["HANDOFF_ODB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
lef_path = os.environ["HANDOFF_LEF"]


def wire_areas(net):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            areas[layer] = areas.get(layer, 0.0) + box.getDX() * box.getDY() / dbu / dbu
    return areas


# Sum each signal pin's gate and diffusion areas and the metal inside the block
figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    gate = 0.0
    diffusion = 0.0
    if net is not None:
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            diffusion += sum(area for area, layer in mterm.getDiffArea())
            model = mterm.getDefaultAntennaModel()
            if model is not None and iterm.isInputSignal():
                gate += sum(area for area, layer in model.getGateArea())
    figures[bterm.getName()] = (gate, diffusion, wire_areas(net) if net is not None else {})

# Add the figures to every signal pin, after its USE line
with open(lef_path) as handle:
    lines = handle.read().split("\n")
written = []
pin = None
unmatched = set(figures)
for line in lines:
    written.append(line)
    match = re.match(r"^  PIN (\S+)$", line)
    if match:
        pin = match.group(1)
        continue
    if pin in figures and re.match(r"^    USE SIGNAL ;$", line):
        gate, diffusion, areas = figures[pin]
        for layer in sorted(areas):
            written.append(f"    ANTENNAPARTIALMETALAREA {areas[layer]:.4f} LAYER {layer} ;")
        if diffusion > 0:
            written.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        if gate > 0:
            written.append("    ANTENNAMODEL OXIDE1 ;")
            written.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
        unmatched.discard(pin)
        pin = None

if unmatched:
    print(f"handoff_antenna: FAIL {len(unmatched)} signal pins not found in {lef_path}: {sorted(unmatched)[:5]}")
    sys.exit(1)

with open(lef_path, "w") as handle:
    handle.write("\n".join(written))

inputs = [name for name in figures if block.findBTerm(name).getIoType() == "INPUT"]
bare = sorted(name for name in inputs if figures[name][0] == 0 and figures[name][1] == 0)
diodes = sorted(name for name in inputs if figures[name][1] > 0)
print(f"handoff_antenna: {block.getName()}, {len(figures)} signal pins, {len(inputs)} inputs, "
      f"{len(diodes)} inputs with a diode, {len(bare)} inputs with neither gate nor diode")
if bare:
    print(f"handoff_antenna: inputs with neither gate nor diode: {' '.join(bare)}")
largest = max(inputs, key=lambda name: figures[name][0], default=None)
if largest:
    print(f"handoff_antenna: largest gate area {figures[largest][0]:.4f} um2 at {largest}")
