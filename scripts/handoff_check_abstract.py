# Hand-off abstract and timing views read back

import os
import re

import openroad

failures = 0
level = os.environ["CHECK_LEVEL"]


def verdict(ok, name, detail):
    global failures
    if ok:
        print(f"handoff_check: pass {name} ({detail})")
    else:
        failures += 1
        print(f"handoff_check: FAIL {name} ({detail})")


def finish():
    print(f"handoff_check: {failures} failed", flush=True)
    os._exit(1 if failures else 0)


def area(box):
    return box.getDX() * box.getDY()


def overlap(first, second):
    return (min(first.xMax(), second.xMax()) > max(first.xMin(), second.xMin())
            and min(first.yMax(), second.yMax()) > max(first.yMin(), second.yMin()))


# Read the kit's technology and the abstract
tech = openroad.Tech()
design = openroad.Design(tech)
tech.readLef(os.environ["CHECK_TECH_LEF"])
tech.readLef(os.environ["CHECK_LEF"])
database = tech.getDB()
masters = [master for lib in database.getLibs() for master in lib.getMasters()]
verdict(len(masters) == 1 and masters[0].getName() == level, "lef/macro",
        ", ".join(f"{master.getName()} {master.getType()}" for master in masters) or "no macro")
if len(masters) != 1:
    finish()
master = masters[0]
dbu = database.getTech().getDbUnitsPerMicron()
width = master.getWidth() / dbu
height = master.getHeight() / dbu
verdict(master.getType() == "BLOCK" and width > 0 and height > 0, "lef/size", f"{master.getType()} {width:.2f} x {height:.2f} um")

# Sort the pins
supplies = {}
signals = {}
for mterm in master.getMTerms():
    boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    if mterm.getSigType() in ("POWER", "GROUND"):
        supplies[mterm.getName()] = (mterm.getSigType(), boxes)
    else:
        signals[mterm.getName()] = (mterm, boxes)
shapeless = sorted(name for name, (mterm, boxes) in signals.items() if not boxes)
verdict(not shapeless, "lef/pins", f"{len(signals)} signal pins, {len(shapeless)} without a shape")
powers = sorted(name for name, (kind, boxes) in supplies.items() if kind == "POWER")
grounds = sorted(name for name, (kind, boxes) in supplies.items() if kind == "GROUND")
verdict(powers and grounds and all(boxes for kind, boxes in supplies.values()), "lef/supply_pins",
        f"power {' '.join(powers) or 'none'}, ground {' '.join(grounds) or 'none'}")

# Hold the top's supply pins to the ten landing pads, with TopMetal1 obstructed elsewhere
obstructions = list(master.getObstructions())
if "CHECK_PADS" in os.environ:
    expected = sorted(f"{net}_{tap}" for net in ("VDD", "VSS") for tap in os.environ["CHECK_PADS"].split())
    pads = [box for kind, boxes in supplies.values() for box in boxes]
    shapes = sorted({(box.getTechLayer().getName(), box.getDX() / dbu, box.getDY() / dbu) for box in pads})
    verdict(sorted(supplies) == expected and all(layer == "TopMetal1" for layer, _, _ in shapes),
            "lef/pads", f"{len(supplies)} supply pins, {len(pads)} shapes: "
            + ", ".join(f"{layer} {dx:g} x {dy:g} um" for layer, dx, dy in shapes))
    top_metal = [box for box in obstructions if box.getTechLayer() and box.getTechLayer().getName() == "TopMetal1"]
    covered = sum(area(box) for box in top_metal)
    open_area = master.getWidth() * master.getHeight() - covered
    on_pads = sum(1 for box in top_metal for pad in pads if overlap(box, pad))
    verdict(on_pads == 0 and open_area == sum(area(pad) for pad in pads), "lef/top_metal1",
            f"{len(top_metal)} obstructions, {open_area / dbu / dbu:.0f} um2 open, {on_pads} on a pad")

# Check that TopMetal2 is left to the chip
upper = [box for box in obstructions if box.getTechLayer() and box.getTechLayer().getName() in ("TopVia2", "TopMetal2")]
upper += [box for kind, boxes in supplies.values() for box in boxes if box.getTechLayer().getName() == "TopMetal2"]
upper += [box for mterm, boxes in signals.values() for box in boxes if box.getTechLayer().getName() == "TopMetal2"]
layers = sorted({box.getTechLayer().getName() for box in obstructions if box.getTechLayer()})
verdict(obstructions and not upper, "lef/obstructions", f"{len(obstructions)} on {' '.join(layers)}, {len(upper)} on TopMetal2")

# Read the antenna figures of every signal pin
# A pin with no metal, gate or diode behind it is connected to nothing inside, and is listed.
# The reader keeps no partial metal area, so that figure is taken from the text.
lef_text = open(os.environ["CHECK_LEF"]).read()
wired = set(re.findall(r"^  PIN (\S+)\n(?:    (?!PORT).*\n)*?    ANTENNAPARTIALMETALAREA", lef_text, re.M))
unconnected = []
outputs_bare = []
inputs_bare = []
for name, (mterm, boxes) in sorted(signals.items()):
    diffusion = sum(value for value, layer in mterm.getDiffArea())
    model = mterm.getDefaultAntennaModel()
    gate = sum(value for value, layer in model.getGateArea()) if model else 0.0
    if name not in wired and gate == 0 and diffusion == 0:
        unconnected.append(name)
    elif mterm.getIoType() == "OUTPUT" and diffusion == 0:
        outputs_bare.append(name)
    elif mterm.getIoType() == "INPUT" and gate == 0 and diffusion == 0:
        inputs_bare.append(name)
verdict(not outputs_bare and not inputs_bare and len(unconnected) < len(signals), "lef/antenna",
        f"{len(outputs_bare)} outputs without diffusion, {len(inputs_bare)} wired inputs without gate or diode, "
        f"{len(unconnected)} pins connected to nothing inside{': ' + ' '.join(unconnected) if unconnected else ''}")

# Read each corner's Liberty and compare its pins with the abstract
corners = dict(item.split("=", 1) for item in os.environ["CHECK_LIBERTY"].split())
expected_pvt = {"slow": (1.08, 125.0), "typ": (1.2, 25.0), "fast": (1.32, -40.0)}
bodies = {}
for corner, path in corners.items():
    text = open(path).read()
    header = re.search(r"library\s*\(\s*\"?(\w+)\"?\s*\)", text)
    library = header.group(1) if header else "?"
    tech.readLiberty(path)
    listed = design.evalTclString(f"join [lmap pin [get_lib_pins {library}/{level}/*] {{get_name $pin}}] \\n").split()
    pins = {pin for pin in listed if not any(other.startswith(pin + "[") for other in listed)}
    ground_pins = set(re.findall(r"pg_pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text))
    supply_as_signal = sorted(pins & set(supplies))
    missing = sorted(set(signals) - pins)
    extra = sorted(pins - set(signals) - set(supplies))
    verdict(listed and not missing and not extra, f"liberty/{corner}/pins",
            f"{library}, {len(pins)} pins, {len(missing)} missing, {len(extra)} not in the abstract, "
            f"{len(ground_pins)} supply pins")
    if supply_as_signal:
        print(f"handoff_check: note liberty/{corner} lists the supply pins {' '.join(supply_as_signal)} as signal pins")
    voltage = float(re.search(r"nom_voltage\s*:\s*([-0-9.]+)", text).group(1))
    temperature = float(re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text).group(1))
    verdict((voltage, temperature) == expected_pvt[corner], f"liberty/{corner}/conditions", f"{voltage} V, {temperature} C")
    bodies[corner] = [float(value) for block in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\(\"([^\"]+)\"", text)
                      for value in block.split(",")]

# Check that the corners differ, since a view written with several corners loaded repeats one
# corner's arcs
means = {corner: sum(values) / len(values) for corner, values in bodies.items() if values}
order = [corner for corner in ("slow", "typ", "fast") if corner in means]
verdict(len(order) == 3 and means["slow"] > means["typ"] > means["fast"], "liberty/corners",
        ", ".join(f"{corner} mean output delay {means[corner]:.4f} ns" for corner in order))

finish()
