# ---------------------------------------------------------------------------
# boxes.py    Cell boxes of the ECO database, by change
# ---------------------------------------------------------------------------
import os
import sys

import odb

build = os.environ["BUILD"]
out = os.environ["OUT"]


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


base = load(os.path.join(build, "base.odb"))
final = load(os.path.join(build, "final.odb"))
scale = float(final.getDbUnitsPerMicron())

moved = set()
with open(os.path.join(build, "reports", "eco_cells.rpt")) as report:
    for line in report:
        words = line.split()
        if len(words) == 2 and words[0] == "moved":
            moved.add(words[1])

# Base cells by name, with their master
masters = {inst.getName(): inst.getMaster().getName() for inst in base.getInsts()}


def box_um(box):
    return "\t".join(f"{value / scale:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


counts = {"added": 0, "moved": 0, "resized": 0}
os.makedirs(os.path.join(out, "reports"), exist_ok=True)
with open(os.path.join(out, "reports", "placed_boxes.tsv"), "w") as table:
    table.write(f"die\t-\t{box_um(final.getDieArea())}\n")
    table.write(f"core\t-\t{box_um(final.getCoreArea())}\n")
    for inst in final.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getName().startswith(("DECAP", "FILLER")):
            continue
        name = inst.getName()
        if master.getName().startswith("TAPCELL"):
            kind, group = "tap", "-"
        elif name not in masters:
            kind, group = "cell", "added"
        elif name in moved:
            kind, group = "cell", "moved"
        elif masters[name] != master.getName():
            kind, group = "cell", "resized"
        else:
            kind, group = "cell", "base"
        if group in counts:
            counts[group] += 1
        table.write(f"{kind}\t{group}\t{box_um(inst.getBBox())}\n")

missing = moved - set(inst.getName() for inst in final.getInsts())
if missing or not counts["added"]:
    sys.exit(f"boxes: moved cells not in the database ({sorted(missing)}) or no added cell")
print("boxes: " + ", ".join(f"{group} {count}" for group, count in counts.items()))
