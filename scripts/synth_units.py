#!/usr/bin/env python3
# ============================================================
# synth_units.py
# Cells and flip-flops at synthesis by unit
# ============================================================

"""Counts the standard-cell instances (sg13g2_*) and the flip-flops
among them (sg13g2_dfr*, sg13g2_sdfr*) in each module of a hierarchical
synthesized netlist (the flow's 1_2_yosys.v), names each module by its
instance path's last part (u_lane0, u_collector, ...), and prints them,
largest first, with the total.

Usage: synth_units.py NETLIST

Exits 1 if the netlist cannot be read or holds no standard cell.
"""

import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
CELL = re.compile(r"^\s*(sg13g2_\w+)\s")
FLOP = re.compile(r"^sg13g2_s?dfr")


def main(args):
    if len(args) != 1:
        print(__doc__.split("\n\n")[1], file=sys.stderr)
        return 1
    cells, flops = {}, {}
    module = None
    try:
        with open(args[0], encoding="utf-8") as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    module = match.group(1).lstrip("\\").split(".")[-1]
                    continue
                match = CELL.match(line)
                if match and module is not None:
                    cells[module] = cells.get(module, 0) + 1
                    if FLOP.match(match.group(1)):
                        flops[module] = flops.get(module, 0) + 1
    except OSError as error:
        print(f"synth_units: {error}", file=sys.stderr)
        return 1
    if not cells:
        print(f"synth_units: no sg13g2 cell in {args[0]}", file=sys.stderr)
        return 1
    for name in sorted(cells, key=lambda key: -cells[key]):
        print(f"{name:28} {cells[name]:7,} {flops.get(name, 0):6,}")
    print(f"{'total':28} {sum(cells.values()):7,} {sum(flops.values()):6,}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
