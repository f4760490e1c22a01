# Hand-off GDS read back

import os
import sys

import klayout.db as kdb

failures = 0
level = os.environ["CHECK_LEVEL"]


def verdict(ok, name, detail):
    global failures
    if ok:
        print(f"handoff_check: pass {name} ({detail})")
    else:
        failures += 1
        print(f"handoff_check: FAIL {name} ({detail})")


def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


# Read the layout
path = os.environ["CHECK_GDS"]
layout = kdb.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [level], "gds/top_cell", f"{' '.join(tops)} in {os.path.basename(path)}")
if tops != [level]:
    print(f"handoff_check: {failures} failed")
    sys.exit(1)
top = layout.top_cell()

# Hold the outline to the abstract's
box = top.dbbox()
width = float(os.environ["CHECK_WIDTH"])
height = float(os.environ["CHECK_HEIGHT"])
verdict(abs(box.left) < 0.01 and abs(box.bottom) < 0.01 and abs(box.width() - width) < 0.01 and abs(box.height() - height) < 0.01,
        "gds/outline", f"{box.left:.2f} {box.bottom:.2f} {box.width():.2f} x {box.height():.2f} um, abstract {width:.2f} x {height:.2f} um")

# Find placed cells that hold nothing, as a macro whose layout was not merged would
# Only the cells that the netlists place are judged: the kit's SRAM layouts hold empty
# cells of their own.
placed = {instance.cell_index for instance in top.each_inst()}
if os.environ.get("CHECK_PARTITION") and layout.cell(os.environ["CHECK_PARTITION"]):
    placed |= {instance.cell_index for instance in layout.cell(os.environ["CHECK_PARTITION"]).each_inst()}
empty = sorted(layout.cell(index).name for index in placed if layout.cell(index).bbox().empty())
verdict(placed and not empty, "gds/cells", f"{len(placed)} placed cells, {len(empty)} empty{': ' + ' '.join(empty[:5]) if empty else ''}")

# Compare the partition in the top with the partition's own layout
if "CHECK_PARTITION_GDS" in os.environ:
    partition = os.environ["CHECK_PARTITION"]
    _, children = contents(layout, top)
    count = children.get(partition, 0)
    verdict(count == int(os.environ["CHECK_PARTITION_COUNT"]), "gds/partitions", f"{count} instances of {partition}")
    own = kdb.Layout()
    own.read(os.environ["CHECK_PARTITION_GDS"])
    inside = layout.cell(partition)
    alone = own.cell(partition)
    same = inside is not None and alone is not None and contents(layout, inside) == contents(own, alone)
    same = same and inside.dbbox() == alone.dbbox()
    verdict(same, "gds/partition_layout", f"{partition} in the top against {os.path.basename(os.environ['CHECK_PARTITION_GDS'])}: "
            f"{'same' if same else 'different'} outline, shapes by layer and instances by cell")

print(f"handoff_check: {failures} failed")
sys.exit(1 if failures else 0)
