#!/usr/bin/env python3
# ============================================================
# check_lef_gds.py
# A block's LEF abstract against its GDS and netlist
# ============================================================

import argparse
import re
import sys

import klayout.db as db

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, TEXT = 0, 2, 25


def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    section, pin, layer = None, None, None
    for raw in open(path):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            section, pin = "pin", words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": [], "antenna": []}
        elif key == "OBS":
            section = "obs"
        elif key == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            section = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
        elif key == "DIRECTION" and section == "pin":
            macro["pins"][pin]["direction"] = words[1]
        elif key == "USE" and section == "pin":
            macro["pins"][pin]["use"] = words[1]
        elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and section == "pin":
            layer_name = words[3] if len(words) > 3 and words[2] == "LAYER" else None
            macro["pins"][pin]["antenna"].append((key, words[1] if len(words) > 1 else "", layer_name))
        elif key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON") and section in ("pin", "obs"):
            values = [float(value) for value in words[1:]]
            if key == "RECT":
                x1, y1, x2, y2 = values
                values = [x1, y1, x2, y1, x2, y2, x1, y2]
            shape = (layer, values)
            if section == "pin":
                macro["pins"][pin]["shapes"].append(shape)
            else:
                macro["obs"].setdefault(layer, []).append(values)
    return macro


def polygon(values, dbu):
    points = [db.Point(round(values[i] / dbu), round(values[i + 1] / dbu)) for i in range(0, len(values), 2)]
    return db.Polygon(points)


def read_ports(path, name):
    text = open(path).read()
    module = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(name), text, re.M | re.S)
    if not module:
        return None
    ports = {}
    for direction, msb, lsb, port in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                                module.group(0), re.M):
        if msb:
            step = 1 if int(lsb) <= int(msb) else -1
            for bit in range(int(lsb), int(msb) + step, step):
                ports[f"{port}[{bit}]"] = direction.upper()
        else:
            ports[port] = direction.upper()
    return ports


def unused_ports(path, name, ports):
    """Port bits that no statement of the module's body names."""
    module = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(name), open(path).read(), re.M | re.S)
    body = re.sub(r"^\s*(?:input|output|inout|wire)\b[^;]*;", "", module.group(0).split(";", 1)[1], flags=re.M)
    unused = set()
    for port in ports:
        base, bit = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", port).groups()
        whole = r"(?<![\w$\\])%s(?![\w$])(?!\s*\[\s*\d+\s*\])" % re.escape(base)
        single = r"(?<![\w$\\])%s\s*\[\s*%s\s*\]" % (re.escape(base), bit)
        if not re.search(whole, body) and not (bit is not None and re.search(single, body)):
            unused.add(port)
    return unused


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--netlist")
    parser.add_argument("--edges", nargs="*", choices=["north", "south", "east", "west"])
    parser.add_argument("--supply-layer", choices=list(LAYERS))
    args = parser.parse_args()

    errors = []
    macro = read_lef(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    # ============================================================
    # Name and outline
    # ============================================================

    if top.name != macro.get("name"):
        errors.append(f"GDS top cell {top.name}, LEF macro {macro.get('name')}")
    width, height = macro["size"]
    box = top.bbox()
    outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
    if box != outline:
        errors.append(f"GDS extent {box.to_dtype(dbu)}, LEF outline (0,0;{width:g},{height:g})")

    # ============================================================
    # Pins: labels, pin shapes and layers
    # ============================================================

    labels = {}
    for layer, number in LAYERS.items():
        index = layout.find_layer(number, TEXT)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((layer, shape.text.trans.disp))

    pin_regions = {}
    for layer, number in LAYERS.items():
        index = layout.find_layer(number, PIN)
        pin_regions[layer] = db.Region(top.shapes(index)) if index is not None else db.Region()

    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            errors.append(f"pin {name} has no shape in the LEF")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if args.supply_layer and pin["use"] in ("POWER", "GROUND") and layers != {args.supply_layer}:
            errors.append(f"supply pin {name} on {sorted(layers)}, not {args.supply_layer}")
        for layer, values in pin["shapes"]:
            if layer not in LAYERS:
                errors.append(f"pin {name} on unknown layer {layer}")
                continue
            shape = db.Region(polygon(values, dbu))
            if not (shape - pin_regions[layer]).is_empty():
                errors.append(f"pin {name}: LEF shape on {layer} at {shape.bbox().to_dtype(dbu)} not covered by a GDS pin shape")
        found = [(layer, point) for layer, point in labels.get(name, [])
                 if layer in layers and any(polygon(values, dbu).inside(point) or polygon(values, dbu).bbox().contains(point)
                                            for shape_layer, values in pin["shapes"] if shape_layer == layer)]
        if not found:
            errors.append(f"pin {name}: no GDS label inside its LEF shape on {sorted(layers)}")

    for name in sorted(set(labels) - set(macro["pins"])):
        errors.append(f"GDS label {name} on {labels[name][0][0]} is not a LEF pin")

    # ============================================================
    # Edges of the signal pins
    # ============================================================

    if args.edges:
        sides = {}
        for name, pin in macro["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            box = polygon(pin["shapes"][0][1], dbu).bbox()
            side = ("west" if box.left == 0 else "east" if box.right == outline.right else
                    "south" if box.bottom == 0 else "north" if box.top == outline.top else "inside")
            sides[side] = sides.get(side, 0) + 1
            if side not in args.edges:
                errors.append(f"pin {name} on the {side} edge")
        print("check_lef_gds: signal pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    # ============================================================
    # Every metal shape under an obstruction or a pin
    # ============================================================

    # A layer blocked by one rectangle over its whole extent needs no
    # flattening: its cells' Metal1 alone has millions of shapes.
    for layer, number in LAYERS.items():
        indexes = [index for index in (layout.find_layer(number, datatype) for datatype in (DRAWING, PIN))
                   if index is not None]
        extent = db.Box()
        for index in indexes:
            extent += top.bbox(index)
        if extent.empty():
            continue
        obs = [polygon(values, dbu) for values in macro["obs"].get(layer, [])]
        if any(shape.is_box() and shape.bbox().contains(extent.p1) and shape.bbox().contains(extent.p2)
               for shape in obs):
            continue
        metal = db.Region()
        for index in indexes:
            metal += db.Region(top.begin_shapes_rec(index))
        cover = db.Region()
        for shape in obs:
            cover.insert(shape)
        for pin in macro["pins"].values():
            for shape_layer, values in pin["shapes"]:
                if shape_layer == layer:
                    cover.insert(polygon(values, dbu))
        open_metal = metal - cover
        if not open_metal.is_empty():
            errors.append(f"{layer}: {open_metal.count()} GDS shapes outside the LEF's obstructions and pins, "
                          f"first at {open_metal.bbox().to_dtype(dbu)}")

    # ============================================================
    # Netlist ports
    # ============================================================

    signal_pins = {name: pin["direction"] for name, pin in macro["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND")}
    if args.netlist:
        ports = read_ports(args.netlist, macro.get("name", ""))
        if ports is None:
            errors.append(f"{args.netlist} has no module {macro.get('name')}")
        else:
            for name in sorted(set(ports) | set(signal_pins)):
                if name not in signal_pins:
                    errors.append(f"netlist port {name} is not a LEF pin")
                elif name not in ports:
                    errors.append(f"LEF pin {name} is not a netlist port")
                elif ports[name] != signal_pins[name]:
                    errors.append(f"{name} is {ports[name]} in the netlist, {signal_pins[name]} in the LEF")

    # ============================================================
    # Antenna areas of the signal pins
    # ============================================================

    # A pin without antenna data passes only if the netlist shows its
    # port unconnected inside the block
    unused = unused_ports(args.netlist, macro["name"], ports) if args.netlist and ports else set()
    needed = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}
    antenna, exempt = 0, []
    for name in sorted(signal_pins):
        figures = macro["pins"][name]["antenna"]
        if name in unused:
            if figures:
                errors.append(f"pin {name} has antenna data, but no instance pin in the netlist")
            else:
                exempt.append(name)
            continue
        if not figures:
            errors.append(f"pin {name} has no antenna data")
            continue
        bad = [f"{kind} '{text}'" for kind, text, _ in figures if not re.fullmatch(r"\d*\.?\d+(?:[eE][-+]?\d+)?", text)
               or float(text) <= 0]
        if bad:
            errors.append(f"pin {name}: {', '.join(bad)} is not a positive area")
        layers = {layer for layer, _ in macro["pins"][name]["shapes"]}
        for kind, _, layer in figures:
            if layer is not None and layer not in layers:
                errors.append(f"pin {name}: {kind} on {layer}, pin on {sorted(layers)}")
        kind = needed.get(signal_pins[name])
        if kind and kind not in {kind for kind, _, _ in figures}:
            errors.append(f"pin {name}: {signal_pins[name].lower()} without {kind}")
        antenna += not bad

    supplies = sorted(name for name in macro["pins"] if name not in signal_pins)
    if errors:
        for error in errors[:40]:
            print(f"check_lef_gds: {error}")
        print(f"check_lef_gds: FAIL {args.lef}: {len(errors)} errors")
        sys.exit(1)
    print(f"check_lef_gds: PASS {args.lef}: outline {width:g} x {height:g} um, {len(signal_pins)} signal pins "
          f"and supplies {' '.join(supplies)} match the GDS labels, pin shapes and layers"
          + (", and the netlist's ports" if args.netlist else "")
          + "; every metal shape lies under an obstruction or a pin"
          + f"; {antenna} signal pins carry antenna data"
          + (f", none on {' '.join(exempt)} (unconnected in the netlist)" if exempt else ""))


if __name__ == "__main__":
    main()
