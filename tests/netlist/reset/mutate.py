#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        sys.exit(f"mutate: netlist {args.netlist} missing")
    text = Path(args.netlist).read_text()
    modules = netlist.Parser(netlist.tokenize(text)).modules()
    design = netlist.Design(modules, {})
    cell, name, pin, pins = netlist.driving_cell(design, args.top, args.port)
    if not cell.startswith(("SDF", "DFF")) or "QN" not in pins:
        sys.exit(f"mutate: {args.port} is driven by {cell} {name}, not a flop")

    # The flop loads its own output, so it toggles from its start value and stays unknown after any reset.
    text = netlist.edit_pin(text, name, "D", pins["QN"][0])
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"mutant: {cell} {name}, the flop behind {args.port}, loses its reset (D tied to its own QN)")


if __name__ == "__main__":
    main()
