#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
MODULE = re.compile(r"^module\s+(\w+)", re.M)


def drop_modules(text, pattern):
    kept = []
    position = 0
    for match in MODULE.finditer(text):
        if not re.match(pattern, match.group(1)):
            continue
        end = text.index("endmodule", match.end()) + len("endmodule")
        kept.append(text[position:match.start()])
        position = end
    kept.append(text[position:])
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    folder = platform / "verilog" / "stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
    if len(sources) < 6 or not all(path.exists() for path in sources):
        sys.exit(f"models: kit cell models not found under {folder}")

    # KIT COPY
    # The clock gates come from asap7_icg.v, and empty.v adds the cells without logic. The kit has no models
    # of the LVT cells, whose function is that of the RVT cell of the same name, so the RVT text is repeated
    # under the LVT names. Its table primitives sit behind the kit's own include guards, so the second copy
    # skips them.
    rvt = "".join(drop_modules(path.read_text(), r"ICG") for path in sources)
    lvt = re.sub(r"(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_L", rvt)

    # SLVT is used for combinational cells only, so the SEQ models get no SLVT copy and an SLVT flop fails
    # the build, as it fails the timing checks.
    combinational = "".join(drop_modules(path.read_text(), r"ICG") for path in sources if "_SEQ_" not in path.name)
    slvt = re.sub(r"(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", combinational)
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    kit = args.out / "kit_cells.v"
    kit.write_text(rvt + "\n" + lvt + "\n" + slvt)

    # FILE LIST
    macros = sorted((ROOT / "sim" / "macros").glob("*.v"))
    files = [kit, HERE / "asap7_icg.v", *macros]
    (args.out / "cells.f").write_text("".join(f"{path}\n" for path in files))
    print(f"models: {len(files)} files in {args.out / 'cells.f'}")


if __name__ == "__main__":
    main()
