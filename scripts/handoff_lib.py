#!/usr/bin/env python3
# ============================================================
# handoff_lib.py
# Supply pins and outline area in a block's Liberty
# ============================================================

"""write_timing_model gives the supplies as plain inputs and the area of
the cells. The chip reads them as pg_pins on the corner's voltage, and
the block's area as its outline from the LEF."""

import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_lib.py BLOCK.lib BLOCK.lef")
    lib_path, lef_path = sys.argv[1:]
    text = open(lib_path).read()

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef_path).read(), re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*(\S+)\s*;", text, re.M)
    if not size or not voltage:
        sys.exit(f"handoff_lib: no SIZE in {lef_path} or no nom_voltage in {lib_path}")
    area = float(size.group(1)) * float(size.group(2))

    # Voltage names next to the nominal voltage
    maps = f"  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);\n"
    text = text[:voltage.end()] + "\n" + maps + text[voltage.end():]

    for name, kind in SUPPLIES.items():
        pin = re.compile(r'( *)pin\("%s"\) \{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n\s*\}' % name)
        text, count = pin.subn(lambda match: (f'{match.group(1)}pg_pin("{name}") {{\n'
                                              f'{match.group(1)}  voltage_name : {name};\n'
                                              f'{match.group(1)}  pg_type : {kind};\n'
                                              f'{match.group(1)}}}'), text)
        if count != 1:
            sys.exit(f"handoff_lib: {count} plain pins {name} in {lib_path}, expected 1")

    text, count = re.subn(r"^(\s*area\s*:\s*)[0-9.]+ *;? *$", lambda match: f"{match.group(1)}{area:.3f};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"handoff_lib: no cell area in {lib_path}")

    open(lib_path, "w").write(text)
    print(f"handoff_lib: {lib_path}: VDD and VSS as pg_pins, area {area:.3f} um2")


if __name__ == "__main__":
    main()
