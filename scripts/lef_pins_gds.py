#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_map(lyt):
    """LEF layer name to (layer, datatype) for drawing, pin and label shapes, from the technology's LEF/DEF map."""
    text = ElementTree.parse(lyt).find("reader-options/lefdef/layer-map").text
    entries = dict(re.findall(r"'([\w.]+)\s*:\s*(\d+/\d+)'", text))
    layers = {}
    for name, pair in entries.items():
        if "." in name:
            continue
        layers[name] = {kind: tuple(int(value) for value in entries[key].split("/"))
                        for kind, key in (("drawing", name), ("pin", f"{name}.PIN"), ("label", f"{name}.LABEL"))
                        if key in entries}
    return layers


def read_lef(path, macro):
    """The macro's pins as {name: [(layer, (x1, y1, x2, y2)), ...]}, in microns, with its SIZE and placement words."""
    text = open(path).read()
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no macro {macro}")
    body = match.group(1)
    header = body.split("\n  PIN ", 1)[0]
    offsets = {}
    for word in ("ORIGIN", "FOREIGN"):
        found = re.search(rf"^\s*{word}\s+(?:{re.escape(macro)}\s+)?([-\d.]+)\s+([-\d.]+)(?:\s+(\w+))?\s*;", header, re.M)
        offsets[word] = (float(found.group(1)), float(found.group(2)), found.group(3)) if found else (0.0, 0.0, None)

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.groups()
        shapes = []
        layer = None
        for statement in re.finditer(r"(LAYER\s+(\S+)|RECT\s+(?:MASK\s+\d+\s+)?([-\d.\s]+)|POLYGON|VIA)\b[^;]*;", pin_body):
            if statement.group(2):
                layer = statement.group(2)
            elif statement.group(3):
                x1, y1, x2, y2 = (float(value) for value in statement.group(3).split())
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                raise ValueError(f"pin {name}: {statement.group(1).split()[0]} shapes are not handled")
        pins[name] = shapes
    return pins, offsets


def main():
    parser = argparse.ArgumentParser(description="Every pin shape of a LEF abstract against the same level's GDS")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True, help="the macro in the LEF and the cell in the GDS")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    name = f"LEF pins against GDS ({args.label})"

    try:
        layers = layer_map(args.lyt)
        pins, offsets = read_lef(args.lef, args.cell)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError, ElementTree.ParseError) as error:
        print(f"FAIL {name}: cannot read the inputs ({error})")
        sys.exit(1)

    # PLACEMENT
    # A macro's GDS cell is placed at the LEF's origin. Offsets or a rotation would need a
    # transform here, and the flow writes none.
    faults = []
    for word, (x, y, orientation) in offsets.items():
        if x or y or orientation not in (None, "N"):
            faults.append(f"{word} {x} {y} {orientation or ''} in the LEF is not handled")
    if not layout.has_cell(args.cell):
        faults.append(f"the GDS has no cell {args.cell}")
    if faults:
        print(f"FAIL {name}: {'; '.join(faults)}")
        sys.exit(1)
    cell = layout.cell(args.cell)
    scale = 1.0 / layout.dbu

    # GDS SHAPES
    # The cell's own drawing and pin shapes, each carrying its net's name as property 1,
    # and the labels on each layer's label datatype.
    def index(pair):
        found = layout.find_layer(*pair)
        return found if found is not None else layout.layer(*pair)

    checked = 0
    labels_seen = {}
    for pin, shapes in sorted(pins.items()):
        if not shapes:
            faults.append(f"pin {pin} has no shape in the LEF")
            continue
        for layer, (x1, y1, x2, y2) in shapes:
            if layer not in layers or "drawing" not in layers[layer]:
                faults.append(f"pin {pin}: layer {layer} is not in the layer map")
                continue
            box = db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))
            same_net = db.Region()
            for kind in ("drawing", "pin"):
                if kind not in layers[layer]:
                    continue
                for shape in cell.shapes(index(layers[layer][kind])).each_overlapping(box):
                    if shape.property(1) == pin:
                        same_net.insert(shape.polygon)
            uncovered = db.Region(box) - same_net
            if not uncovered.is_empty():
                uncovered_area = uncovered.area() * layout.dbu ** 2
                faults.append(f"pin {pin} on {layer} at ({x1:.3f}, {y1:.3f}) ({x2:.3f}, {y2:.3f}) um: "
                              f"{uncovered_area:.4f} um2 not on a {layer} shape of net {pin}")
            checked += 1

            # The label of the pin's name must stand on a shape of its net.
            if (pin, layer) not in labels_seen:
                labels_seen[(pin, layer)] = False
            if "label" in layers[layer] and not labels_seen[(pin, layer)]:
                for text in cell.shapes(index(layers[layer]["label"])).each():
                    if text.is_text() and text.text_string == pin:
                        point = db.Box(text.text_pos, text.text_pos)
                        nets = [shape for kind in ("drawing", "pin") if kind in layers[layer]
                                for shape in cell.shapes(index(layers[layer][kind])).each_overlapping(point)
                                if shape.property(1) == pin]
                        if nets:
                            labels_seen[(pin, layer)] = True
                            break

    for (pin, layer), found in sorted(labels_seen.items()):
        if not found:
            faults.append(f"pin {pin}: no label {pin} on a {layer} shape of its net in the GDS")

    # PINS OF THE GDS
    # Every pin shape that the GDS labels must be a LEF pin.
    gds_pins = set()
    for layer, pairs in layers.items():
        if "pin" in pairs:
            for shape in cell.shapes(index(pairs["pin"])).each():
                if shape.property(1) is not None:
                    gds_pins.add(str(shape.property(1)))
    for pin in sorted(gds_pins - set(pins)):
        faults.append(f"GDS pin {pin} is not in the LEF")

    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print(f"{'FAIL' if faults else 'PASS'} {name}: {len(pins)} pins, {checked} shapes in {args.lef} "
          f"against {args.cell} in {args.gds}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
