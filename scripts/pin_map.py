#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# PORTS BY INTERFACE
INTERFACES = [
    ("cell stream 0", r"cell0_(data\[\d+\]|valid|last|ready)"),
    ("cell stream 1", r"cell1_(data\[\d+\]|valid|last|ready)"),
    ("cell stream 2", r"cell2_(data\[\d+\]|valid|last|ready)"),
    ("cell stream 3", r"cell3_(data\[\d+\]|valid|last|ready)"),
    ("cluster stream", r"clus_(data\[\d+\]|valid|last|ready)"),
    ("register port", r"reg_(req|we|ack|addr\[\d+\]|wdata\[\d+\]|rdata\[\d+\])"),
    ("clocks", r"clk_(core|reg|scan)"),
    ("resets", r"rst_(core|reg)_n"),
    ("test controls", r"test_mode|scan_en"),
]
EXPECTED = {
    "cell stream 0": 67, "cell stream 1": 67, "cell stream 2": 67, "cell stream 3": 67,
    "cluster stream": 67, "register port": 79, "clocks": 3, "resets": 2, "test controls": 2,
    "spine scan_in": 8, "spine scan_out": 8,
    "u_part0 scan_in": 16, "u_part0 scan_out": 16, "u_part1 scan_in": 16, "u_part1 scan_out": 16,
    "u_part2 scan_in": 16, "u_part2 scan_out": 16, "u_part3 scan_in": 16, "u_part3 scan_out": 16,
}
SUPPLIES = ("VDD", "VSS")


def interface_of(name):
    scan = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
    if scan:
        direction, bit = scan.group(1), int(scan.group(2))
        owner = "spine" if bit < 8 else f"u_part{(bit - 8) // 16}"
        return f"{owner} scan_{direction}"
    for label, pattern in INTERFACES:
        if re.fullmatch(pattern, name):
            return label
    return None


def read_pins(path):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"pin_map: {path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shapes or not place:
            sys.exit(f"pin_map: pin {name} has no shape or no placement")
        if place.group(3) != "N":
            sys.exit(f"pin_map: pin {name} has orientation {place.group(3)}, only N is handled")
        x, y = int(place.group(1)), int(place.group(2))
        boxes = [(layer, (x + int(x1)) / scale, (y + int(y1)) / scale, (x + int(x2)) / scale, (y + int(y2)) / scale)
                 for layer, x1, y1, x2, y2 in shapes]
        pins.append((name, boxes))
    if len(pins) != int(section.group(1)):
        sys.exit(f"pin_map: PINS announces {section.group(1)} pins, {len(pins)} were read")
    return die, pins


def edge_of(box, die):
    _, x1, y1, x2, y2 = box
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    gaps = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    edge = min(gaps, key=gaps.get)
    return edge, (x if edge in ("north", "south") else y)


def signal_rows(die, pins):
    groups = defaultdict(list)
    for name, boxes in pins:
        if name in SUPPLIES:
            continue
        label = interface_of(name)
        if label is None:
            sys.exit(f"pin_map: port {name} belongs to no interface")
        edge, position = edge_of(boxes[0], die)
        groups[(label, edge)].append((boxes[0][0], position))

    counts = defaultdict(int)
    for (label, _), found in groups.items():
        counts[label] += len(found)
    for label, expected in EXPECTED.items():
        if counts[label] != expected:
            sys.exit(f"pin_map: {label} has {counts[label]} pins, {expected} expected")

    order = [label for label, _ in INTERFACES] + list(EXPECTED)
    rows = []
    for (label, edge), found in sorted(groups.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        axis = "x" if edge in ("north", "south") else "y"
        positions = [position for _, position in found]
        layers = sorted({layer for layer, _ in found})
        shares = ", ".join(f"{layer} {sum(1 for each, _ in found if each == layer)}" for layer in layers)
        rows.append([label, str(len(found)), edge, shares, f"{axis} {min(positions):.1f} to {max(positions):.1f}"])
    return rows


def supply_rows(pins):
    rows = []
    for name, boxes in pins:
        if name not in SUPPLIES:
            continue
        layers = sorted({box[0] for box in boxes})
        centres = sorted((box[1] + box[3]) / 2 for box in boxes)
        widths = sorted({round(box[3] - box[1], 3) for box in boxes})
        lengths = sorted({round(box[4] - box[2], 3) for box in boxes})
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
        shape = f"{'/'.join(f'{width:g}' for width in widths)} um wide, "
        shape += f"{'/'.join(f'{length:g}' for length in lengths)} um long"
        rows.append([name, str(len(boxes)), "/".join(layers), shape,
                     f"x {centres[0]:.1f} to {centres[-1]:.1f} at {pitch:.1f} um"])
    if sorted(row[0] for row in rows) != sorted(SUPPLIES):
        sys.exit("pin_map: VDD or VSS has no pin")
    return rows


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin map of the top by interface and edge, in reStructuredText.")
    parser.add_argument("--def", dest="def_path", type=Path, default=Path("build/gemshorn/final.def"))
    parser.add_argument("--run", required=True, help="name of the run that made the DEF, for the header")
    parser.add_argument("--out", type=Path, default=Path("doc/pin_map.inc"))
    args = parser.parse_args()

    if not args.def_path.is_file():
        sys.exit(f"pin_map: {args.def_path} not found")
    die, pins = read_pins(args.def_path)

    lines = [f".. Generated by scripts/pin_map.py from the routed top of run {args.run}. "
             "Rerun the script rather than editing it.", ""]
    lines += table(["interface", "pins", "edge", "layers (pins)", "span (um)"], signal_rows(die, pins))
    lines += ["", f"Supply pins of run {args.run}:", ""]
    lines += table(["net", "shapes", "layer", "shape", "position"], supply_rows(pins))
    args.out.write_text("\n".join(lines) + "\n")
    print(f"pin_map: {len(pins)} pins of {args.def_path} written to {args.out}")


if __name__ == "__main__":
    main()
