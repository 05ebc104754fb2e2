# ---------------------------------------------------------------------------
# hold_buffers.py    Hold buffers of a database by endpoint class
# ---------------------------------------------------------------------------
import collections
import os
import sys

import odb

# Run as: openroad -python -exit scripts/hold_buffers.py DATABASE. Each hold
# buffer (an instance named hold*) is followed through any further hold
# buffers to the pins that it serves and counted once under the classes of
# those pins: a scan input, an SRAM input, a partition pin, an output port,
# or other data, split by whether the chain of hold buffers starts at an
# input port or its input buffer.

if len(sys.argv) != 2:
    print("usage: hold_buffers.py DATABASE")
    sys.exit(1)
if not os.path.isfile(sys.argv[1]):
    print(f"FAIL hold_buffers: no database {sys.argv[1]}")
    sys.exit(1)
db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
    print(f"FAIL hold_buffers: cannot read {sys.argv[1]}")
    sys.exit(1)
block = db.getChip().getBlock()


def is_hold(inst):
    return inst.getName().split("/")[-1].startswith("hold")


def output_net(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term.getNet()
    return None


def input_net(inst):
    for term in inst.getITerms():
        if term.isInputSignal():
            return term.getNet()
    return None


def served_pins(net, seen):
    pins = []
    if net is None:
        return pins
    for term in net.getITerms():
        if term.isOutputSignal():
            continue
        inst = term.getInst()
        if is_hold(inst):
            if inst.getName() not in seen:
                seen.add(inst.getName())
                pins += served_pins(output_net(inst), seen)
        else:
            pins.append(term)
    pins += list(net.getBTerms())
    return pins


def from_input_port(inst):
    net = input_net(inst)
    for _ in range(1000):
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return bool(list(net.getBTerms()))
        if not is_hold(driver.getInst()):
            return driver.getInst().getName().split("/")[-1].startswith("input")
        net = input_net(driver.getInst())
    return False


classes = collections.Counter()
for inst in block.getInsts():
    if not is_hold(inst):
        continue
    kinds = set()
    for pin in served_pins(output_net(inst), set()):
        if isinstance(pin, odb.dbBTerm):
            kinds.add("output port")
            continue
        master = pin.getInst().getMaster()
        if master.isBlock():
            kinds.add("SRAM input" if master.getName().startswith("fake") else "partition pin")
        elif master.getName().startswith("SDF") and pin.getMTerm().getName() == "SI":
            kinds.add("scan input")
        else:
            kinds.add("data")
    if "data" in kinds or not kinds:
        kinds.discard("data")
        kinds.add("data from an input port" if from_input_port(inst) else "other data")
    classes[" + ".join(sorted(kinds))] += 1

print(f"{'buffers':>7}  class ({sys.argv[1]})")
for kind, count in classes.most_common():
    print(f"{count:>7}  {kind}")
print(f"{sum(classes.values()):>7}  total")
