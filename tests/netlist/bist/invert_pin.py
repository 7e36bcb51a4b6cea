#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--macro", default="g_lane[1].u_lane.u_scratch.u_regfile.g_32x46.u_macro")
    parser.add_argument("--pin", default="wdata_in")
    args = parser.parse_args()

    text = args.netlist.read_text()
    start = text.find(f"\\{args.macro} ")
    if start < 0:
        sys.exit(f"invert_pin: no instance {args.macro} in {args.netlist}")
    end = text.index(";", start)
    instance = text[start:end]

    # The last element of the pin's concatenation is bit 0.
    match = re.search(r"\." + re.escape(args.pin) + r"\(\{([^}]*)\}\)", instance)
    if not match:
        sys.exit(f"invert_pin: pin {args.pin} of {args.macro} is not a concatenation")
    bits = [bit.strip() for bit in match.group(1).split(",")]
    bit0 = bits[-1]
    if not re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?|\\\S+", bit0):
        sys.exit(f"invert_pin: bit 0 of {args.pin} is {bit0!r}, not a net")
    bits[-1] = "bist_mutant_data"
    instance = instance[:match.start(1)] + ", ".join(bits) + instance[match.end(1):]
    text = text[:start] + instance + text[end:]

    # The inverter and its net go in ahead of the first net declaration of the module.
    declaration = text.index("\n wire ", text.index("module osd_part"))
    inverter = f"\n wire bist_mutant_data;\n INVx1_ASAP7_75t_R bist_mutant_inverter (.A({bit0}), .Y(bist_mutant_data));"
    text = text[:declaration] + inverter + text[declaration:]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"invert_pin: {args.macro} {args.pin}[0] now takes the inverse of {bit0}")


if __name__ == "__main__":
    main()
