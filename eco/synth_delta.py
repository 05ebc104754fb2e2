#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# synth_delta.py    Cell and flop counts of two ot_order netlists
# ---------------------------------------------------------------------------

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))

from cell_count import read_modules


def is_flop(cell):
    return "DFF" in cell or cell.startswith("SDF")


# Own cells and flops of each module, summed over its copies, and the
# cells and flops of the whole design
def counts(netlist, top):
    modules = read_modules(netlist)
    own = collections.defaultdict(lambda: [0, 0, 0])
    for name, cells in modules.items():
        leaf = [cell for cell in cells if cell not in modules]
        group = own[name.split("$")[0]]
        group[0] += len(leaf)
        group[1] += sum(1 for cell in leaf if is_flop(cell))
        group[2] += 1

    total = collections.Counter()

    def expand(name):
        for cell in modules[name]:
            if cell in modules:
                expand(cell)
            else:
                total["cells"] += 1
                total["flops"] += is_flop(cell)

    expand(top)
    return own, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="folder of the base synthesis")
    parser.add_argument("eco", help="folder of the ECO synthesis")
    parser.add_argument("--top", default="ot_order")
    arguments = parser.parse_args()

    base_own, base_total = counts(os.path.join(arguments.base, "1_synth.v"), arguments.top)
    eco_own, eco_total = counts(os.path.join(arguments.eco, "1_synth.v"), arguments.top)

    print(f"{'module':24s} {'copies':>6s} {'base':>8s} {'eco':>8s} {'delta':>7s} {'flops':>6s}")
    for name in sorted(set(base_own) | set(eco_own)):
        base_cells, base_flops, copies = base_own.get(name, (0, 0, 0))
        eco_cells, eco_flops, eco_copies = eco_own.get(name, (0, 0, 0))
        if (base_cells, base_flops) != (eco_cells, eco_flops):
            print(f"{name:24s} {max(copies, eco_copies):6d} {base_cells:8d} {eco_cells:8d} "
                  f"{eco_cells - base_cells:+7d} {eco_flops - base_flops:+6d}")
    print(f"{'total ' + arguments.top:24s} {'':6s} {base_total['cells']:8d} {eco_total['cells']:8d} "
          f"{eco_total['cells'] - base_total['cells']:+7d} {eco_total['flops'] - base_total['flops']:+6d}")


if __name__ == "__main__":
    main()
