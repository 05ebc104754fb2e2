#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# manifest.py    Manifest of the hand-off views
# ---------------------------------------------------------------------------
import argparse
import hashlib
import os
import re
import sys

LEVELS = ("ot_bank", "ot_order", "ot_top")
REVISIONS = ("base", "eco")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
VIEWS = {".gds": "gds", ".lef": "lef", ".lib": "lib", ".v": "netlist", ".spef": "spef", ".sdc": "sdc"}

NOTE = """\
# SPEF: ASAP7 has one set of extraction rules, so each level and revision has
# one extraction, delivered under each corner name. The SPEF files of one
# folder are the same file, as their sha256 show.
# SRAM: fakeram_256x128 and fakeram7_256x32 have a typical Liberty view only,
# which every corner uses. Timing of the bank's paths to and from its SRAMs is
# an estimate at the slow and fast corners. No port arc of the Liberty views
# passes through an SRAM, and the GDS holds each SRAM as an empty cell."""


def fail(message):
    print(f"FAIL manifest: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(root, path):
    relative = os.path.relpath(path, root)
    parts = relative.split(os.sep)
    if len(parts) < 3 or parts[0] not in REVISIONS or parts[1] not in LEVELS:
        fail(f"{relative} is not under REVISION/LEVEL/")
    revision, level = parts[0], parts[1]
    name = parts[-1]
    extension = os.path.splitext(name)[1]
    if extension not in VIEWS:
        fail(f"{relative} is no hand-off view")
    view = VIEWS[extension]
    stem = os.path.splitext(name)[0]
    corner = "-"
    match = re.search(r"_(%s)$" % "|".join(CORNERS), stem)
    if match and view in ("lib", "spef"):
        corner = match.group(1)
    mode = "-"
    match = re.search(r"_(%s)$" % "|".join(MODES), stem)
    if match and view == "sdc":
        mode = match.group(1)
    return relative, level, revision, view, corner, mode


parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True, help="hand-off folder")
parser.add_argument("--run", required=True, help="name of the run that made the views")
parser.add_argument("--out", required=True)
parser.add_argument("files", nargs="+")
args = parser.parse_args()

# A failed run leaves no manifest behind
if os.path.exists(args.out):
    os.remove(args.out)

if not args.run.strip():
    fail("no run name")
if re.search(r"\s", args.run):
    fail(f"run name '{args.run}' is not one word")

# Files
missing = [path for path in args.files if not os.path.isfile(path)]
empty = [path for path in args.files if os.path.isfile(path) and os.path.getsize(path) == 0]
for path in missing:
    print(f"missing {path}")
for path in empty:
    print(f"empty {path}")
if missing or empty:
    fail(f"{len(missing)} missing and {len(empty)} empty of {len(args.files)} files")

rows = [describe(args.root, path) + (os.path.getsize(path), sha256(path)) for path in args.files]

# Every view of each folder
found = {}
for relative, level, revision, view, corner, mode, size, digest in rows:
    found.setdefault((revision, level), set()).add((view, corner, mode))
for (revision, level), views in sorted(found.items()):
    needed = {("gds", "-", "-"), ("lef", "-", "-"), ("netlist", "-", "-")}
    needed |= {(view, corner, "-") for view in ("lib", "spef") for corner in CORNERS}
    needed |= {("sdc", "-", mode) for mode in MODES}
    for view, corner, mode in sorted(needed - views):
        fail(f"{revision}/{level} has no {view} view" + (f" at {corner}" if corner != "-" else "")
             + (f" for {mode}" if mode != "-" else ""))

# One extraction per folder
extractions = {}
for relative, level, revision, view, corner, mode, size, digest in rows:
    if view == "spef":
        extractions.setdefault((revision, level), set()).add(digest)
for (revision, level), digests in sorted(extractions.items()):
    if len(digests) != 1:
        fail(f"the SPEF files of {revision}/{level} differ, so the note would be wrong")

# Table
width = max(len(row[0]) for row in rows)
lines = [f"# Carrizozo-OT hand-off views, run {args.run}", NOTE, ""]
lines.append(f"{'file':<{width}}  {'level':<8}  {'revision':<8}  {'view':<7}  {'corner':<7}  "
             f"{'mode':<5}  {'bytes':>10}  {'sha256':<64}  run")
for relative, level, revision, view, corner, mode, size, digest in sorted(rows):
    lines.append(f"{relative:<{width}}  {level:<8}  {revision:<8}  {view:<7}  {corner:<7}  "
                 f"{mode:<5}  {size:>10}  {digest:<64}  {args.run}")
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"manifest: {len(rows)} files of run {args.run} in {args.out}")
