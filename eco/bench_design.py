#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bench_design.py    Design file of a bench on patched copies
# ---------------------------------------------------------------------------

import argparse
import json


def moved(path, rtl, tb):
    if path.startswith("rtl/"):
        return rtl + path[3:]
    if path.startswith("tb/"):
        return tb + path[2:]
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design file of the base, such as designs/ot_top.json")
    parser.add_argument("output")
    parser.add_argument("--rtl", default="rtl", help="folder that stands for rtl/")
    parser.add_argument("--tb", default="tb", help="folder that stands for tb/")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a further run")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, arguments.rtl, arguments.tb) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, arguments.rtl, arguments.tb) for path in bench["files"]]
    bench["plusargs"] = bench["plusargs"] + arguments.run

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
