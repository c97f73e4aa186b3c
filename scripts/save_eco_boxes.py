# ==========================================================================
# save_eco_boxes.py : ECO cells and rerouted wires for a picture
# ==========================================================================

import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ECO_ODB"])
block = db.getChip().getBlock()
x0, y0, x1, y1 = (int(float(v) * block.getDbUnitsPerMicron()) for v in os.environ["ECO_IMAGE_BOX"].split())


def inside(box):
    return box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1


with open(os.environ["ECO_NEW_CELLS"]) as handle:
    new_cells = {line.strip() for line in handle if line.strip()}
with open(os.environ["ECO_ROUTED_NETS"]) as handle:
    routed = {line.strip() for line in handle if line.strip()}

lines = [f"view {x0} {y0} {x1} {y1}"]
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().getType() not in ("CORE", "BLOCK") or not inside(box):
        continue
    kind = "new" if inst.getName() in new_cells else "cell"
    lines.append(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")

# Wires of the rerouted nets, by layer
found = set()
for net in block.getNets():
    if net.getName() not in routed or net.getWire() is None:
        continue
    found.add(net.getName())
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape.getBox()
            layer = shape.shape.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING" and inside(box):
                lines.append(f"{layer.getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
missing = routed - found
if missing:
    sys.exit(f"save_eco_boxes: {len(missing)} rerouted nets have no wires, such as {sorted(missing)[0]}")

with open(os.environ["ECO_BOXES"], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"save_eco_boxes: {len(lines) - 1} boxes")
