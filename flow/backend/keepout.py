# ---------------------------------------------------------------------------
# keepout.py    Keep-out clear of cells and signal wires
# ---------------------------------------------------------------------------
import sys

import odb

TOP_LEVEL = 7

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# A hard placement blockage is a keep-out. Partial blockages only thin the
# placement and are left out.
keepouts = [corners(blockage.getBBox()) for blockage in block.getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() == 0]

intrusions = []
for keepout in keepouts:
    for inst in block.getInsts():
        if overlaps(corners(inst.getBBox()), keepout):
            intrusions.append(f"cell {inst.getName()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        found = False
        while not found and paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                layer = shape.getTechLayer()
                if layer is None or layer.getRoutingLevel() == 0 or layer.getRoutingLevel() > TOP_LEVEL:
                    continue
                if overlaps((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), keepout):
                    intrusions.append(f"net {net.getName()} on {layer.getName()}")
                    found = True
                    break

for intrusion in intrusions[:20]:
    print(f"keepout: {intrusion}")
if not keepouts:
    print("keepout: no keep-out in this level")
elif intrusions:
    print(f"keepout: FAIL, {len(intrusions)} cells or nets in {len(keepouts)} keep-outs")
    sys.exit(1)
else:
    print(f"keepout: pass, {len(keepouts)} keep-outs clear of cells and of signal wires "
          f"up to M{TOP_LEVEL}")
