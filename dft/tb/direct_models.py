#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STORE = "altos_dff (int_fwire_IQN, notifier, delayed_CLK, int_fwire_d, xcr_0);"

# In direct mode the scan flop's storage takes direct_value instead of its mux output while tb.direct_load
# is high. Writing into the kit model's own nets from the testbench, by force or by deposit, made the
# simulator slow and its memory grow with every executed statement.
PATCH = """wire direct_value;
\twire direct_d = tb.direct_load ? direct_value : int_fwire_d;
\taltos_dff (int_fwire_IQN, notifier, delayed_CLK, direct_d, xcr_0);"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", type=Path, help="folder written by tests/netlist/cells/models.py")
    args = parser.parse_args()
    source = args.cells / "kit_cells.v"
    text = source.read_text()
    pieces = []
    position = 0
    patched = 0
    for match in re.finditer(r"^module (SDFH\w+)\s*\(", text, re.M):
        end = text.index("endmodule", match.end())
        body = text[match.start():end]
        if body.count(STORE) != 1:
            sys.exit(f"direct_models: {match.group(1)} does not store its mux output as expected")
        pieces += [text[position:match.start()], body.replace(STORE, PATCH)]
        position = end
        patched += 1
    pieces.append(text[position:])
    if patched == 0:
        sys.exit(f"direct_models: no SDFH models in {source}")
    (args.cells / "kit_cells_direct.v").write_text("".join(pieces))
    listing = (args.cells / "cells.f").read_text().replace(str(source.resolve()), str((args.cells / "kit_cells_direct.v").resolve()))
    if "kit_cells_direct.v" not in listing:
        sys.exit(f"direct_models: {args.cells / 'cells.f'} does not name {source}")
    (args.cells / "cells_direct.f").write_text(listing)
    print(f"direct_models: {patched} scan flop models in {args.cells / 'kit_cells_direct.v'}")


if __name__ == "__main__":
    main()
