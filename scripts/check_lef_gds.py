#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


class LefError(Exception):
    pass


# LEF
# The statements of an abstract: units, one macro with its size and origin, pins made of rectangles, and the
# obstructions, which are skipped. Any other statement stops the check.
def read_lef(path):
    words = re.findall(r";|[^\s;]+", re.sub(r"#[^\n]*", "", Path(path).read_text()))
    position = 0

    def take():
        nonlocal position
        if position >= len(words):
            raise LefError("unexpected end of the file")
        position += 1
        return words[position - 1]

    def statement():
        values = []
        while (word := take()) != ";":
            values.append(word)
        return values

    def closing(name):
        if take() != name:
            raise LefError(f"END {words[position - 1]} where END {name} was due")

    lef = {"macro": None, "size": None, "origin": (0.0, 0.0), "pins": {}}

    def port(pin):
        layer = None
        while (word := take()) != "END":
            values = statement()
            if word == "LAYER":
                layer = values[0]
            elif word == "RECT" and layer and len(values) == 4:
                pin["rects"].append((layer, tuple(float(value) for value in values)))
            else:
                raise LefError(f"pin {pin['name']}: unread statement {word} {' '.join(values)}")

    def pin_body(name):
        pin = {"name": name, "use": "SIGNAL", "direction": "", "rects": []}
        lef["pins"][name] = pin
        while (word := take()) != "END":
            if word == "PORT":
                port(pin)
            elif word in ("DIRECTION", "USE"):
                pin[word.lower()] = statement()[0]
            else:
                raise LefError(f"pin {name}: unread statement {word}")
        closing(name)

    def macro(name):
        lef["macro"] = name
        while (word := take()) != "END":
            if word == "PIN":
                pin_body(take())
            elif word == "OBS":
                while take() != "END":
                    statement()
            elif word == "SIZE":
                values = statement()
                lef["size"] = (float(values[0]), float(values[2]))
            elif word == "ORIGIN":
                lef["origin"] = tuple(float(value) for value in statement())
            elif word in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                statement()
            else:
                raise LefError(f"macro {name}: unread statement {word}")
        closing(name)

    while position < len(words):
        word = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            while take() != "END":
                statement()
            closing("UNITS")
        elif word == "MACRO":
            if lef["macro"]:
                raise LefError("more than one macro")
            macro(take())
        elif word == "END" and position < len(words) and words[position] == "LIBRARY":
            position += 1
        else:
            raise LefError(f"unread statement {word}")
    if not lef["macro"] or not lef["size"]:
        raise LefError("no macro with a size")
    return lef


# LAYER MAP
# The kit's technology file maps each LEF layer to its drawing, pin and label layers, and names the layer of
# the cell outline.
def read_layer_map(path):
    root = ElementTree.parse(path).getroot()
    lefdef = root.find("reader-options/lefdef")
    text = lefdef.findtext("layer-map")
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise LefError(f"{path}: no layer map")
    layers = {name: (int(number), int(datatype)) for name, number, datatype in entries}
    outline = lefdef.findtext("cell-outline-layer")
    if outline not in layers:
        raise LefError(f"{path}: the outline layer {outline} is not in the layer map")
    return layers, layers[outline]


# GDS
def read_gds(path, cell_name, layers, outline):
    wanted = {spec for name, spec in layers.items() if name.endswith(".PIN") or name.endswith(".LABEL")}
    wanted.add(outline)
    layer_map = db.LayerMap()
    for index, (number, datatype) in enumerate(sorted(wanted)):
        layer_map.map(db.LayerInfo(number, datatype), index, db.LayerInfo(number, datatype))
    options = db.LoadLayoutOptions()
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    cell = layout.cell(cell_name)
    if cell is None:
        raise LefError(f"{path} has no cell {cell_name}")
    return layout, cell


def compare(lef_path, gds_path, lyt_path):
    out = []
    failures = []

    def fail(text):
        failures.append(text)
        out.append(f"FAIL {text}")

    try:
        lef = read_lef(lef_path)
        layers, outline = read_layer_map(lyt_path)
        layout, cell = read_gds(gds_path, lef["macro"], layers, outline)
    except (OSError, LefError, ValueError, IndexError, RuntimeError, ElementTree.ParseError) as error:
        out.append(f"FAIL cannot read the inputs: {error}")
        out.append("check_lef_gds: FAIL")
        return out, False
    dbu = layout.dbu

    def to_dbu(value):
        return int(round(value / dbu))

    def layer_index(spec):
        return layout.find_layer(db.LayerInfo(*spec))

    # BOUNDARY
    # The macro's geometry is shifted by its ORIGIN before it is placed.
    width, height = lef["size"]
    x0, y0 = lef["origin"]
    expected = db.Box(to_dbu(x0), to_dbu(y0), to_dbu(x0 + width), to_dbu(y0 + height))
    index = layer_index(outline)
    boxes = [shape.bbox() for shape in cell.shapes(index).each()] if index is not None else []
    if len(boxes) != 1:
        fail(f"the GDS cell {lef['macro']} has {len(boxes)} shapes on the outline layer {outline[0]}/{outline[1]}, not one")
    elif boxes[0] != expected:
        fail(f"LEF SIZE {width} BY {height} gives {expected}, the GDS outline is {boxes[0]} (database unit {dbu} um)")
    else:
        out.append(f"boundary: SIZE {width} BY {height} equals the GDS outline {boxes[0]}")

    # PIN SHAPES AND LABELS BY LAYER
    # A pin shape is named by the label inside it, else by the net property that the DEF reader gave it.
    shapes = {}
    labels = {}
    for name, spec in layers.items():
        if not name.endswith(".PIN"):
            continue
        metal = name[:-4]
        pin_index = layer_index(spec)
        label_spec = layers.get(metal + ".LABEL")
        label_index = layer_index(label_spec) if label_spec else None
        texts = []
        if label_index is not None:
            texts = [(shape.text_string, shape.text_pos) for shape in cell.shapes(label_index).each() if shape.is_text()]
        labels[metal] = texts
        if pin_index is None:
            continue
        for shape in cell.shapes(pin_index).each():
            if shape.is_text():
                continue
            polygon = shape.polygon
            inside = {text for text, position in texts if polygon.inside(position)}
            named = inside or ({str(shape.property(1))} if shape.property(1) is not None else set())
            for net in named or {None}:
                shapes.setdefault((metal, net), db.Region()).insert(polygon)

    lef_pins = lef["pins"]
    if not lef_pins:
        fail(f"the LEF macro {lef['macro']} has no pin")
    rects = 0
    for name, pin in sorted(lef_pins.items()):
        if not pin["rects"]:
            fail(f"pin {name} has no rectangle in the LEF")
            continue
        labelled = False
        for layer, (x1, y1, x2, y2) in pin["rects"]:
            rects += 1
            box = db.Box(to_dbu(x1 + x0), to_dbu(y1 + y0), to_dbu(x2 + x0), to_dbu(y2 + y0))
            if layer + ".PIN" not in layers:
                fail(f"pin {name}: layer {layer} is not in the layer map")
                continue
            region = shapes.get((layer, name))
            if region is None or not (db.Region(box) - region).is_empty():
                fail(f"pin {name}: {layer} rectangle {x1} {y1} {x2} {y2} has no pin shape of {name} on "
                     f"{layers[layer + '.PIN'][0]}/{layers[layer + '.PIN'][1]} over it")
            if any(text == name and box.contains(position) for text, position in labels.get(layer, [])):
                labelled = True
        if not labelled:
            fail(f"pin {name}: no label {name} inside its rectangles on their label layers")

    # The reverse: every label and named pin shape of the GDS cell is a LEF pin.
    extra = sorted({text for texts in labels.values() for text, _ in texts} - set(lef_pins))
    if extra:
        fail(f"{len(extra)} labels of the GDS name no LEF pin, such as {extra[:5]}")
    unnamed = sorted(metal for metal, net in shapes if net is None)
    if unnamed:
        fail(f"pin shapes without a name on {', '.join(unnamed)}")
    strays = sorted({net for _, net in shapes if net is not None} - set(lef_pins))
    if strays:
        fail(f"{len(strays)} pin shapes of the GDS belong to no LEF pin, such as {strays[:5]}")
    signal = sum(1 for pin in lef_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    label_count = sum(len(texts) for texts in labels.values())
    out.append(f"pins: {len(lef_pins)} in the LEF ({signal} signal, {len(lef_pins) - signal} supply) with {rects} "
               f"rectangles; {label_count} labels and {len(shapes)} pins by layer in the GDS cell {lef['macro']}")
    verdict = "PASS" if not failures else "FAIL"
    out.append(f"check_lef_gds: {verdict}")
    return out, not failures


# SELF-TEST
# Bad copies of the LEF must fail: a signal pin moved along its edge by half a micron, and a SIZE a row taller.
def move_first_pin(text):
    for block in re.finditer(r"PIN (\S+)\n(.*?)\n\s*END \1\n", text, re.S):
        if not re.search(r"DIRECTION (INPUT|OUTPUT)", block.group(2)):
            continue
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(2))
        if not rect:
            continue
        x1, y1, x2, y2 = (float(rect.group(n)) for n in range(1, 5))
        if x2 - x1 < y2 - y1:
            x1, x2 = x1 + 0.5, x2 + 0.5
        else:
            y1, y2 = y1 + 0.5, y2 + 0.5
        start = block.start(2) + rect.start()
        end = block.start(2) + rect.end()
        return text[:start] + f"RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" + text[end:], block.group(1)
    return None, None


def grow_size(text):
    match = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    if not match:
        return None
    return text[:match.start()] + f"SIZE {match.group(1)} BY {float(match.group(2)) + 0.27:g} ;" + text[match.end():]


def self_test(lef_path, gds_path, lyt_path, work):
    work = Path(work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    lines, good = compare(lef_path, gds_path, lyt_path)
    print(f"LEF as written: {lines[-1]}")
    missed = 0 if good else 1
    if not good:
        print("the LEF as written fails already, so no bad copy can show the check failing")
    text = Path(lef_path).read_text()
    moved, pin = move_first_pin(text)
    grown = grow_size(text)
    cases = []
    if moved:
        cases.append((f"pin {pin} moved by 0.5 um", "moved_pin.lef", moved, pin))
    if grown:
        cases.append(("SIZE taller by 0.27 um", "taller.lef", grown, "SIZE"))
    if len(cases) < 2:
        print("no pin or SIZE found to change in the LEF")
        missed += 1
    for name, file_name, content, mark in cases:
        path = work / file_name
        path.write_text(content)
        lines, passed = compare(str(path), gds_path, lyt_path)
        named = any(line.startswith("FAIL") and mark in line for line in lines)
        if not passed and named:
            print(f"{name}: fails as it must")
        else:
            print(f"{name}: NOT CAUGHT")
            missed += 1
        for line in [line for line in lines if line.startswith("FAIL")][:2]:
            print(f"    {line}")
    print(f"check_lef_gds self-test: {'PASS' if not missed else 'FAIL'}")
    return 0 if not missed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "KLayout", "asap7.lyt"))
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/handoff/work/check_lef_gds")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.lef, arguments.gds, arguments.lyt, arguments.work)
    lines, passed = compare(arguments.lef, arguments.gds, arguments.lyt)
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
