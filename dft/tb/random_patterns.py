#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from stil_write import InputError, read_chains, read_ports  # noqa: E402

NOT_FUNCTIONAL = re.compile(r"^(clk_\w+|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--patterns", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        header, chains = read_chains(args.chains)
        level = header["level"]
        ports = read_ports(args.netlist, level)
    except (InputError, OSError, KeyError) as error:
        sys.exit(f"random_patterns: {error}")

    # The flops are shuffled so that the writer cannot lean on the engine order matching the chains.
    generator = np.random.default_rng(args.seed)
    flops = [name for chain in chains for name in chain.flops]
    flops = [flops[index] for index in generator.permutation(len(flops))]
    inputs = [name for direction, name in ports if direction == "input" and not NOT_FUNCTIONAL.match(name)]
    outputs = [name for direction, name in ports if direction == "output" and not NOT_FUNCTIONAL.match(name)]

    # Random loads and inputs, every capture and output masked.
    args.out.mkdir(parents=True, exist_ok=True)
    count = args.patterns

    def bits(width, fill=None):
        shape = (count, (width + 7) // 8)
        if fill is None:
            return generator.integers(0, 256, shape, dtype=np.uint8)
        return np.full(shape, fill, dtype=np.uint8)

    bits(len(flops)).tofile(args.out / "load.bits")
    bits(len(flops), 0).tofile(args.out / "capture_value.bits")
    bits(len(flops), 0).tofile(args.out / "capture_known.bits")
    bits(len(inputs)).tofile(args.out / "pi.bits")
    bits(len(outputs), 0).tofile(args.out / "po_value.bits")
    bits(len(outputs), 0).tofile(args.out / "po_known.bits")
    description = {"level": level, "patterns": count, "flops": flops, "inputs": inputs, "outputs": outputs}
    (args.out / "patterns.json").write_text(json.dumps(description, indent=1) + "\n")
    print(f"random_patterns: {count} patterns, {len(flops)} flops, {len(inputs)} inputs, {len(outputs)} outputs "
          f"in {args.out}")


if __name__ == "__main__":
    main()
