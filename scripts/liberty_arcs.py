#!/usr/bin/env python3
# ============================================================
# liberty_arcs.py
# Clock latency and input port arcs of the top's hand-off Liberty
# ============================================================

"""Prints, for each corner's functional Liberty of a hand-off folder
(ssim_top_slow.lib, _typ, _fast), the clock latency arcs of clk_core and
clk_reg (min and max clock tree path, rise and fall) and the largest
rise setup and hold constraint over the bits of each input group
(tile_*, echo_ready, reg_*), in ns. These are the tables of
doc/integration.rst section 11.

Usage: liberty_arcs.py HANDOFF_FOLDER [HANDOFF_FOLDER ...]

Exits 1 if a file is missing or a pin, arc or group is not found.
"""

import re
import sys

PIN = re.compile(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', re.S)
ARC = re.compile(r'timing_type : (\w+);\s*'
                 r'(?:\w+_constraint|cell_rise)\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}\s*'
                 r'(?:\w+_constraint|cell_fall)\(scalar\) \{\s*values\("([-\d.]+)"\);')
GROUPS = (("tile_*", r"^tile_"), ("echo_ready", r"^echo_ready$"), ("reg_*", r"^reg_"))


def pins(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    found = {}
    for match in PIN.finditer(text):
        found[match.group(1)] = {arc.group(1): (float(arc.group(2)), float(arc.group(3)))
                                 for arc in ARC.finditer(match.group(2))}
    return found


def report(folder):
    for corner in ("slow", "typ", "fast"):
        table = pins(f"{folder}/ssim_top_{corner}.lib")
        latency = []
        for clock in ("clk_core", "clk_reg"):
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                rise, fall = table[clock][kind]
                latency.append(f"{clock} {kind[:3]} {rise:.3f}, {fall:.3f}")
        print(f"{corner:5} latency  " + "  ".join(latency))
        for group, pattern in GROUPS:
            names = [name for name in table if re.match(pattern, name)
                     and "setup_rising" in table[name] and "hold_rising" in table[name]]
            if not names:
                raise KeyError(f"no input of {group} with setup and hold arcs")
            setup = max(table[name]["setup_rising"][0] for name in names)
            hold = max(table[name]["hold_rising"][0] for name in names)
            print(f"{corner:5} {group:10} {len(names):3} inputs  setup {setup:.3f}  hold {hold:.3f}")


def main(folders):
    if not folders:
        print(__doc__.split("\n\n")[1], file=sys.stderr)
        return 1
    try:
        for folder in folders:
            print(folder)
            report(folder)
    except (OSError, KeyError) as error:
        print(f"liberty_arcs: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
