#!/usr/bin/env python3
# ============================================================
# handoff_antenna.py
# Antenna areas of a block's LEF pins
# ============================================================

"""Each signal pin gets the ANTENNAGATEAREA and ANTENNADIFFAREA of the
instance pins on its net, summed. The figures of a cell or memory pin
come from the kit's LEF, those of a hardened block placed at this level
from the block's hand-off LEF. A block pin without figures is accepted
only if the block's netlist connects that port to nothing."""

import argparse
import re
import sys

KINDS = ("ANTENNAGATEAREA", "ANTENNADIFFAREA")


def read_macros(path):
    """Largest area of each kind per macro pin. The kit repeats one gate
    area on several layers of a pin, which must not be added up."""
    macros = {}
    macro, pin, oxide = None, None, None
    for raw in open(path):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = macros.setdefault(words[1], {}), None
        elif words[0] == "PIN" and macro is not None:
            pin, oxide = macro.setdefault(words[1], {}), "OXIDE1"
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro:
            pin = None
        elif words[0] == "ANTENNAMODEL" and pin is not None:
            oxide = words[1] if len(words) > 1 else None
        elif words[0] in KINDS and pin is not None:
            try:
                area = float(words[1])
            except (IndexError, ValueError):
                sys.exit(f"handoff_antenna: {path}: unreadable line: {raw.strip()}")
            # Gate areas of a second oxide are not those of the default model
            if words[0] == "ANTENNAGATEAREA" and oxide != "OXIDE1":
                continue
            pin[words[0]] = max(pin.get(words[0], 0.0), area)
    return macros


def unconnected_ports(path, module):
    """Port bits of a module that no statement of its body uses."""
    text = open(path).read()
    found = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), text, re.M | re.S)
    if not found:
        sys.exit(f"handoff_antenna: {path} has no module {module}")
    body = found.group(1).split(";", 1)[1]
    declarations = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M)
    body = re.sub(r"^\s*(?:input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)

    unused = set()
    for msb, lsb, port in declarations:
        # A port named whole or by a range counts as used in every bit
        whole = r"(?<![\w$\\])%s(?![\w$])(?!\s*\[\s*\d+\s*\])" % re.escape(port)
        if re.search(whole, body):
            continue
        if not msb:
            unused.add(port)
            continue
        step = 1 if int(lsb) <= int(msb) else -1
        for bit in range(int(lsb), int(msb) + step, step):
            if not re.search(r"(?<![\w$\\])%s\s*\[\s*%d\s*\]" % (re.escape(port), bit), body):
                unused.add(f"{port}[{bit}]")
    return unused


def read_pin_nets(path):
    pins = {}
    pin = None
    for raw in open(path):
        words = raw.split()
        if not words:
            continue
        if words[0] == "pin" and len(words) == 3:
            pin = pins.setdefault(words[1], {"direction": words[2], "terms": []})
        elif raw.startswith("  ") and len(words) == 3 and pin is not None:
            pin["terms"].append(tuple(words))
        else:
            sys.exit(f"handoff_antenna: {path}: unreadable line: {raw.strip()}")
    if not pins:
        sys.exit(f"handoff_antenna: {path} names no pin")
    return pins


def number(area):
    return f"{area:.5f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="block LEF, edited in place")
    parser.add_argument("pin_nets", help="instance pins on each pin's net, from handoff_views.tcl")
    parser.add_argument("--cells", nargs="+", required=True, help="LEFs of the cells and memories")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("LEF", "NETLIST"),
                        help="hand-off LEF and netlist of a hardened block placed here")
    parser.add_argument("--report", help="figures by pin and instance pin")
    args = parser.parse_args()

    # ============================================================
    # Library figures
    # ============================================================

    library, origin, unused, blocks = {}, {}, {}, set()
    for path, netlist in [(path, None) for path in args.cells] + [tuple(pair) for pair in args.block]:
        for name, pins in read_macros(path).items():
            if name in library:
                sys.exit(f"handoff_antenna: macro {name} in both {origin[name]} and {path}")
            library[name], origin[name] = pins, path
            if netlist:
                unused[name] = unconnected_ports(netlist, name)
                blocks.add(name)

    # ============================================================
    # Sums over each net
    # ============================================================

    pins = read_pin_nets(args.pin_nets)
    errors, figures, lines, direct = [], {}, [], []
    for name, pin in sorted(pins.items()):
        total = dict.fromkeys(KINDS, 0.0)
        counted = []
        for inst, master, term in pin["terms"]:
            entry = library.get(master, {}).get(term)
            if entry is None:
                errors.append(f"{name}: {master}/{term} ({inst}) is in none of the LEFs")
                continue
            if not any(kind in entry for kind in KINDS):
                if term in unused.get(master, ()):
                    lines.append(f"{name:24} {inst:32} {master}/{term}: no antenna data, unconnected in the block")
                    continue
                errors.append(f"{name}: {master}/{term} ({inst}) has no antenna data in {origin[master]}")
                continue
            counted.append(master)
            for kind in KINDS:
                total[kind] += entry.get(kind, 0.0)
            lines.append(f"{name:24} {inst:32} {master}/{term}: "
                         + ", ".join(f"{kind} {number(entry[kind])}" for kind in KINDS if kind in entry))
        figures[name] = {kind: area for kind, area in total.items() if area > 0}
        if len(pin["terms"]) == 1 and counted and counted[0] in blocks:
            direct.append(name)

    # ============================================================
    # LEF pins
    # ============================================================

    # The lines go ahead of the pin's first PORT, in the kit's order, on
    # every layer that the pin has shapes on
    text = open(args.lef).read()
    written = set()

    def edit(match):
        name, body = match.group(1), match.group(2)
        if re.search(r"^\s*USE\s+(POWER|GROUND)\b", body, re.M):
            return match.group(0)
        if name not in figures:
            errors.append(f"LEF pin {name} is not a pin of {args.pin_nets}")
            return match.group(0)
        if "ANTENNA" in body:
            errors.append(f"LEF pin {name} has antenna data already")
            return match.group(0)
        port = re.search(r"^\s*PORT\s*$", body, re.M)
        layers = list(dict.fromkeys(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body[port.start():] if port else "", re.M)))
        if not layers:
            errors.append(f"LEF pin {name} has no PORT with a LAYER")
            return match.group(0)
        written.add(name)
        added = ""
        if "ANTENNADIFFAREA" in figures[name]:
            added += "".join(f"    ANTENNADIFFAREA {number(figures[name]['ANTENNADIFFAREA'])} LAYER {layer} ;\n"
                             for layer in layers)
        if "ANTENNAGATEAREA" in figures[name]:
            added += "    ANTENNAMODEL OXIDE1 ;\n" + "".join(
                f"      ANTENNAGATEAREA {number(figures[name]['ANTENNAGATEAREA'])} LAYER {layer} ;\n"
                for layer in layers)
        body = body[:port.start()] + added + body[port.start():]
        return f"  PIN {name}\n{body}  END {name}"

    text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1(?=\n)", edit, text, flags=re.M | re.S)
    for name in sorted(set(figures) - written):
        if not any(error.startswith(f"LEF pin {name} ") for error in errors):
            errors.append(f"pin {name} of {args.pin_nets} is not a LEF signal pin")

    if errors:
        for error in errors[:40]:
            print(f"handoff_antenna: {error}")
        sys.exit(f"handoff_antenna: {len(errors)} errors, {args.lef} left as it was")

    open(args.lef, "w").write(text)
    if args.report:
        with open(args.report, "w") as report:
            for name in sorted(figures):
                report.write(f"{name:24} total: " + (", ".join(f"{kind} {number(area)}" for kind, area in
                                                               figures[name].items()) or "none") + "\n")
            report.write("\n" + "\n".join(lines) + "\n")

    bare = sorted(name for name in written if not figures[name])
    count = {kind: sum(kind in figures[name] for name in written) for kind in KINDS}
    print(f"handoff_antenna: {args.lef}: {len(written) - len(bare)} of {len(written)} signal pins with antenna data "
          f"({count['ANTENNAGATEAREA']} ANTENNAGATEAREA, {count['ANTENNADIFFAREA']} ANTENNADIFFAREA)"
          + (f", {len(direct)} of them straight from a block pin" if blocks else "")
          + (f", without: {' '.join(bare)} (no antenna area on the net)" if bare else ""))


if __name__ == "__main__":
    main()
