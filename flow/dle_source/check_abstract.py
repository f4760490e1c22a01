# Antenna areas of the partition abstract

import os
import sys

import odb
from openroad import Tech

technology_lef = os.environ["CHECK_TECH_LEF"]
abstract_lef = os.environ["CHECK_LEF"]

# Read the abstract back with the kit's technology
tech = Tech()
tech.readLef(technology_lef)
tech.readLef(abstract_lef)
master = tech.getDB().findMaster("dle_source")
if master is None:
    print(f"check abstract: FAIL, no dle_source in {abstract_lef}")
    sys.exit(1)


def areas(entries):
    return [(area, layer.getName() if layer else None) for area, layer in entries]


# Check every signal pin
failures = 0
inputs = 0
outputs = 0
for pin in master.getMTerms():
    if pin.getSigType() != "SIGNAL":
        continue
    diffusion = areas(pin.getDiffArea())
    gates = []
    if pin.hasDefaultAntennaModel():
        gates = areas(pin.getDefaultAntennaModel().getGateArea())
    if pin.getIoType() == "INPUT":
        inputs += 1
        wanted = {"ANTENNAGATEAREA": gates, "ANTENNADIFFAREA": diffusion}
    else:
        outputs += 1
        wanted = {"ANTENNADIFFAREA": diffusion}
    for name, entries in wanted.items():
        if not entries or any(area <= 0 or layer is None for area, layer in entries):
            failures += 1
            if failures <= 10:
                print(f"check abstract: {pin.getName()} has no {name} on a named layer: {entries}")

# Report
print(f"check abstract: {inputs} inputs and {outputs} outputs read from {abstract_lef}")
if failures:
    print(f"check abstract: FAIL, {failures} antenna areas missing")
    sys.exit(1)
print("check abstract: pass, every input has its gate and diode areas and every output its driver's")
