#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py    Floorplan and cell targets of a placed level
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    sys.exit("FAIL check_floorplan: no odb module; run under openroad -python")

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------

UTILIZATION_TOLERANCE_PCT = 1.0
SLVT_MAX_PCT              = 28.0
CHANNEL_MAX_UM            = 12.0
KEEPOUT_UM                = 30.0
KEEPOUT_LAYERS            = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")

TOP_PIN_SIDES = (
    ("upd_", "west"), ("wb_", "south"), ("cpl_", "south"), ("snp_", "east"), ("rsp_", "east"),
    ("apb_", "north"), ("rel_", "north"), ("clk", "south"), ("rst_n", "north"),
    ("pclk", "north"), ("presetn", "north"), ("scan_", "north"),
)

# Bank channels of the ordering partition face the banks, the rest the strip
ORDER_PIN_SIDES = (("evt_", "west"), ("gnt_", "west"), ("ntc_", "west"), ("", "south"))

# Routing limit of every level as the back end sets it
BACKEND_MAKE = "flow/backend.mk"

LEVELS = {
    "ot_bank":  {"utilization_pct": 54.0, "max_layer": "M6", "pin_sides": (("", "south"),),
                 "settings": [], "outline": "flow/partition/ot_bank_outline.tcl"},
    "ot_order": {"utilization_pct": 52.0, "max_layer": "M6", "pin_sides": ORDER_PIN_SIDES,
                 "settings": [], "outline": "flow/partition/ot_order_outline.tcl"},
    "ot_top":   {"utilization_pct": None, "max_layer": "M7", "pin_sides": TOP_PIN_SIDES,
                 "settings": ["flow/top/settings.tcl"], "outline": None},
}

BANK_SRAMS = {"fakeram_256x128": 2, "fakeram7_256x32": 1}


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def fail(self, check, text):
        self.failures += 1
        print(f"FAIL {self.level} {check}: {text}")

    def passed(self, check, text):
        print(f"pass {self.level} {check}: {text}")


def read_settings(paths, report):
    settings = {}
    for path in paths:
        try:
            with open(path) as text:
                for line in text:
                    match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*(#.*)?$", line)
                    if match:
                        settings[match.group(1)] = match.group(2)
        except OSError as error:
            report.fail("settings", f"cannot read {path} ({error.strerror})")
    return settings


def make_variable(path, name, report):
    """The value of a simple make assignment, or None with a failure."""
    try:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*" + re.escape(name) + r"\s*:?=\s*(\S+)\s*$", line)
                if match:
                    return match.group(1)
    except OSError as error:
        report.fail("settings", f"cannot read {path} ({error.strerror})")
        return None
    report.fail("settings", f"{path} sets no {name}")
    return None


def routing_layers(level, settings_paths, report):
    """Every routing limit that the level's flow sets, with its source."""
    found = []
    if settings_paths:
        settings = read_settings(settings_paths, report)
        if "max_routing_layer" in settings:
            found.append((" ".join(settings_paths), settings["max_routing_layer"]))
        else:
            report.fail("settings", f"{' '.join(settings_paths)} gives no max_routing_layer")
    value = make_variable(BACKEND_MAKE, f"MAX_LAYER_{level}", report)
    if value is not None:
        found.append((f"{BACKEND_MAKE} MAX_LAYER_{level}", value))
    return found


def read_outline(path, report):
    """Die width and height from a partition's outline file."""
    values = {}
    try:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*set\s+(core_margin|core_width|core_height)\s+([0-9.]+)\s*$", line)
                if match:
                    values[match.group(1)] = float(match.group(2))
    except OSError as error:
        report.fail("outline", f"cannot read {path} ({error.strerror})")
        return None
    missing = [name for name in ("core_margin", "core_width", "core_height") if name not in values]
    if missing:
        report.fail("outline", f"{path} sets no {', '.join(missing)}")
        return None
    return (values["core_width"] + 2 * values["core_margin"],
            values["core_height"] + 2 * values["core_margin"])


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_placed(block, report):
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    for name in unplaced[:20]:
        report.fail("placed", f"instance {name} is not placed")
    if len(unplaced) > 20:
        report.fail("placed", f"{len(unplaced) - 20} more instances are not placed")
    if not unplaced:
        report.passed("placed", f"{len(list(block.getInsts()))} instances placed")


def check_utilization(block, target, dbu, report, placement):
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        report.fail("utilization", "the core area is empty")
        return
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or not inst.isPlaced():
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
    percent = 100.0 * used / core_area

    # The clock tree and the repairs add cells after placement, so a placed
    # database is held only below the target's upper bound
    if placement:
        text = f"{percent:.1f}% of the core at placement (final target {target:.0f} +- " \
               f"{UTILIZATION_TOLERANCE_PCT:.0f}, held here to at most {target + UTILIZATION_TOLERANCE_PCT:.0f})"
        missed = percent > target + UTILIZATION_TOLERANCE_PCT
    else:
        text = f"{percent:.1f}% of the core (target {target:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f})"
        missed = abs(percent - target) > UTILIZATION_TOLERANCE_PCT
    if missed:
        report.fail("utilization", text)
    else:
        report.passed("utilization", text)


def check_threshold(block, report):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.isFiller() or re.match(r"(TAPCELL|FILLER|DECAP)", name):
            continue
        cells += 1
        if name.endswith("_SL"):
            slvt += 1
    if not cells:
        report.fail("slvt", "no standard cells")
        return
    percent = 100.0 * slvt / cells
    text = f"{slvt} of {cells} cells SLVT ({percent:.1f}%, at most {SLVT_MAX_PCT:.0f})"
    if percent > SLVT_MAX_PCT:
        report.fail("slvt", text)
    else:
        report.passed("slvt", text)


def check_outline(block, path, dbu, report):
    wanted = read_outline(path, report)
    if wanted is None:
        return
    die = box_um(block.getDieArea(), dbu)
    size = (die[2] - die[0], die[3] - die[1])
    text = f"die {size[0]:.3f} x {size[1]:.3f} um, {path} gives {wanted[0]:.3f} x {wanted[1]:.3f}"
    if abs(size[0] - wanted[0]) > 0.001 or abs(size[1] - wanted[1]) > 0.001:
        report.fail("outline", text)
    else:
        report.passed("outline", text)


def edge_of(box, die):
    sides = []
    if box[0] <= die[0]:
        sides.append("west")
    if box[2] >= die[2]:
        sides.append("east")
    if box[1] <= die[1]:
        sides.append("south")
    if box[3] >= die[3]:
        sides.append("north")
    return sides


def check_pin_sides(block, rules, dbu, report):
    die = box_um(block.getDieArea(), dbu)
    failures = report.failures
    checked = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for prefix, side in rules if name.startswith(prefix)), None)
        if wanted is None:
            report.fail("pins", f"port {name} has no required edge")
            continue
        bpins = [bpin for bpin in bterm.getBPins() if bpin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")]
        if not bpins:
            report.fail("pins", f"port {name} has no placed pin")
            continue
        for bpin in bpins:
            sides = edge_of(box_um(bpin.getBBox(), dbu), die)
            if wanted not in sides:
                found = " and ".join(sides) if sides else "no"
                report.fail("pins", f"port {name} is on {found} edge, required {wanted}")
        checked += 1
    if checked and report.failures == failures:
        report.passed("pins", f"{checked} ports on their edges")


def check_bank_orientation(block, dbu, report):
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "ot_bank"]
    if len(banks) != 4:
        report.fail("orientation", f"{len(banks)} instances of ot_bank, required 4")
    wrong = 0
    for bank in banks:
        if bank.getOrient() != "R0":
            wrong += 1
            report.fail("orientation", f"{bank.getName()} is {bank.getOrient()}, required R0")
    if banks and not wrong:
        report.passed("orientation", f"{len(banks)} banks in R0")


def check_sram_orientation(block, dbu, report):
    core = box_um(block.getCoreArea(), dbu)
    middle = (core[0] + core[2]) / 2
    count = {master: 0 for master in BANK_SRAMS}
    wrong = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master not in BANK_SRAMS:
            continue
        count[master] += 1
        box = box_um(inst.getBBox(), dbu)
        wanted = "MY" if (box[0] + box[2]) / 2 < middle else "R0"
        if inst.getOrient() != wanted:
            wrong += 1
            report.fail("orientation", f"{inst.getName()} ({master}) is {inst.getOrient()}, "
                        f"required {wanted} so that its pins face the datapath")
    for master, number in BANK_SRAMS.items():
        if count[master] != number:
            report.fail("orientation", f"{count[master]} instances of {master}, required {number}")
    if not wrong and count == BANK_SRAMS:
        report.passed("orientation", "SRAM pins face the datapath")


def partitions(block, dbu):
    return [(inst.getName(), box_um(inst.getBBox(), dbu))
            for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_channels(block, dbu, report):
    found = partitions(block, dbu)
    failures = report.failures
    if len(found) != 5:
        report.fail("channels", f"{len(found)} partitions, required 5")
    widest = 0.0
    for name, box in found:
        for other, other_box in found:
            if other == name:
                continue
            if overlaps(box, other_box):
                report.fail("channels", f"{name} overlaps {other}")
                continue
            # The nearest partition east of this one that shares some height
            if other_box[0] >= box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                between = [b for n, b in found if n not in (name, other) and b[0] >= box[2]
                           and b[2] <= other_box[0] and b[1] < box[3] and box[1] < b[3]]
                if between:
                    continue
                gap = other_box[0] - box[2]
                widest = max(widest, gap)
                if gap > CHANNEL_MAX_UM + 1e-6:
                    report.fail("channels", f"{gap:.2f} um between {name} and {other}, "
                                f"at most {CHANNEL_MAX_UM:.0f}")
    if found and report.failures == failures:
        report.passed("channels", f"widest channel {widest:.2f} um")


def check_keepout(block, dbu, report):
    keepouts = []
    for blockage in block.getBlockages():
        box = box_um(blockage.getBBox(), dbu)
        if abs(box[2] - box[0] - KEEPOUT_UM) < 0.01 and abs(box[3] - box[1] - KEEPOUT_UM) < 0.01:
            keepouts.append(box)
    if len(keepouts) != 1:
        report.fail("keepout", f"{len(keepouts)} placement blockages of {KEEPOUT_UM:.0f} x {KEEPOUT_UM:.0f} um, required 1")
        return
    keepout = keepouts[0]
    failures = report.failures

    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(box_um(inst.getBBox(), dbu), keepout):
            report.fail("keepout", f"instance {inst.getName()} lies in the keep-out")

    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        area = box_um(box, dbu)
        if layer is not None and area[0] <= keepout[0] and area[1] <= keepout[1] \
                and area[2] >= keepout[2] and area[3] >= keepout[3]:
            blocked.add(layer.getName())
    for layer in KEEPOUT_LAYERS:
        if layer not in blocked:
            report.fail("keepout", f"no routing blockage on {layer} over the keep-out")

    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                name = wire.getTechLayer().getName()
                if name in KEEPOUT_LAYERS and overlaps(box_um(wire, dbu), keepout):
                    report.fail("keepout", f"supply wire of {net.getName()} on {name} crosses the keep-out")
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for shape in wire_boxes(wire):
            name = shape.layer
            if name in KEEPOUT_LAYERS and overlaps(box_um(shape, dbu), keepout):
                report.fail("keepout", f"signal net {net.getName()} is routed on {name} over the keep-out")
                break

    die = box_um(block.getDieArea(), dbu)
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    if keepout[0] <= centre[0] <= keepout[2] and keepout[1] <= centre[1] <= keepout[3]:
        report.fail("keepout", "the keep-out covers the die centre")
    order = [box for name, box in partitions(block, dbu) if name.endswith("u_order")]
    if not order:
        report.fail("keepout", "no instance u_order to stand beside")
    else:
        box = order[0]
        gap = max(box[0] - keepout[2], keepout[0] - box[2], box[1] - keepout[3], keepout[1] - box[3])
        if gap > CHANNEL_MAX_UM:
            report.fail("keepout", f"the keep-out is {gap:.2f} um from u_order, at most {CHANNEL_MAX_UM:.0f}")
    if report.failures == failures:
        report.passed("keepout", "clear of cells, blocked on M1 to M7, beside u_order")


class WireBox:
    def __init__(self, layer, shape):
        self.layer = layer
        self.box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    def xMin(self):
        return self.box[0]

    def yMin(self):
        return self.box[1]

    def xMax(self):
        return self.box[2]

    def yMax(self):
        return self.box[3]


def wire_boxes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            if item.shape.isVia() or item.layer is None:
                continue
            shapes.append(WireBox(item.layer.getName(), item.shape))
    return shapes


def check_layers(block, limits, limit, report):
    failures = report.failures
    if not limits:
        report.fail("layers", "no routing limit found in the flow's settings")
    for source, name in limits:
        if name != limit:
            report.fail("layers", f"{source} routes to {name}, the limit is {limit}")
    top = layer_level(limit)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if (layer_level(layer) or 0) > top:
                    report.fail("layers", f"pin {bterm.getName()} is on {layer}, above {limit}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for shape in wire_boxes(net.getWire()):
            layer = shape.layer
            if (layer_level(layer) or 0) > top:
                report.fail("layers", f"net {net.getName()} is routed on {layer}, above {limit}")
                break
    if report.failures == failures:
        sources = ", ".join(source for source, _ in limits)
        report.passed("layers", f"signals and pins up to {limit} ({sources})")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan targets.")
    parser.add_argument("database", help="placed .odb of one level")
    parser.add_argument("--level", choices=sorted(LEVELS), help="the level the database must hold")
    parser.add_argument("--settings", action="append",
                        help="a flow settings file of the level (Tcl set lines), repeatable")
    parser.add_argument("--placement", action="store_true",
                        help="the database is from placement, before the clock tree and repairs")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"FAIL check_floorplan: no database {args.database}")
        return 1
    db = odb.dbDatabase.create()
    chip = None
    try:
        if odb.read_db(db, args.database) is not None:
            chip = db.getChip()
    except Exception as error:
        print(f"FAIL check_floorplan: cannot read {args.database} ({error})")
    if chip is None or chip.getBlock() is None:
        print(f"FAIL check_floorplan: no design in {args.database}")
        return 1
    block = chip.getBlock()
    level = block.getName()
    report = Report(level)
    if level not in LEVELS:
        report.fail("level", f"unknown level {level}")
        return 1
    if args.level and args.level != level:
        report.fail("level", f"the database holds {level}, not {args.level}")
        return 1
    targets = LEVELS[level]
    dbu = block.getDbUnitsPerMicron()
    limits = routing_layers(level, args.settings or targets["settings"], report)

    check_placed(block, report)
    if targets["outline"]:
        check_outline(block, targets["outline"], dbu, report)
    if targets["utilization_pct"] is not None:
        check_utilization(block, targets["utilization_pct"], dbu, report, args.placement)
    if targets["pin_sides"]:
        check_pin_sides(block, targets["pin_sides"], dbu, report)
    if level == "ot_top":
        check_bank_orientation(block, dbu, report)
        check_channels(block, dbu, report)
        check_keepout(block, dbu, report)
    if level == "ot_bank":
        check_sram_orientation(block, dbu, report)
    check_layers(block, limits, targets["max_layer"], report)
    check_threshold(block, report)

    print(f"{level}: {report.failures} failures")
    return 1 if report.failures else 0


sys.exit(main())
