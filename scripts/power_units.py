#!/usr/bin/env python3
# ============================================================
# power_units.py
# Top-level power by unit from sign-off's instance table
# ============================================================

"""Sums sign-off's power/instances.tsv of the top by unit.

Usage: power_units.py INSTANCES_TSV [INSTANCES_TSV ...]

A cell counts to the unit whose instance name begins its path (u_lane0,
u_collector, ...). Clock-tree buffers (clkbuf_*, clkload*), spares
(spare_*), the partitions (u_part*) and the SRAMs (*u_macro) are shown
apart; every other cell of the top's own level is 'top level'. One column
per table, in mW.
"""

import csv
import sys
from collections import defaultdict
from pathlib import Path


def unit_of(name):
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree buffers"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("u_part"):
        return "partitions"
    if name.endswith("u_macro"):
        return "tile-store SRAMs"
    if "/" in name and name.startswith("u_"):
        return name.split("/")[0]
    return "top level"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    tables = []
    for path in sys.argv[1:]:
        totals = defaultdict(float)
        rows = 0
        with Path(path).open() as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                totals[unit_of(row["instance"])] += float(row["total_w"]) * 1e3
                rows += 1
        if not rows:
            sys.exit(f"power_units: no instances in {path}")
        tables.append(totals)

    units = sorted(set().union(*tables), key=lambda unit: -max(t.get(unit, 0.0) for t in tables))
    for unit in units:
        print(f"{unit:22s}" + "".join(f"{t.get(unit, 0.0):10.3f}" for t in tables))
    print(f"{'total':22s}" + "".join(f"{sum(t.values()):10.3f}" for t in tables))


if __name__ == "__main__":
    main()
