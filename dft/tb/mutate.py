#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# One expected unload bit turned over in the scan call with the given label. The call of pattern 0 holds
# the chain test's unload, the call of pattern 1 the unload of pattern 0.
def flip(source, target, chain, call):
    label = re.compile(r'^\s*"' + re.escape(call) + r'":\s*Call\s+"load_unload"')
    assignment = re.compile(rf'^(\s*"scan_out\[{chain}\]"\s*=\s*)([LHX]+)(;\s*)$')
    inside = False
    done = False
    with open(source) as original, open(target, "w") as copy:
        for line in original:
            if not done:
                inside = inside or bool(label.match(line))
                match = assignment.match(line) if inside else None
                if match:
                    data = match.group(2)
                    known = re.search(r"[LH]", data)
                    if known is None:
                        sys.exit(f"mutate: no known unload bit of scan_out[{chain}] in the call {call}")
                    position = known.start()
                    turned = "H" if data[position] == "L" else "L"
                    line = match.group(1) + data[:position] + turned + data[position + 1:] + match.group(3)
                    print(f"mutate: unload bit {position} of scan_out[{chain}] in the call {call} turned to {turned}")
                    done = True
            copy.write(line)
    if not done:
        sys.exit(f"mutate: the call {call} or its scan_out[{chain}] data not found in {source}")


# The flops of one chain named in reverse order, every polarity left in its place.
def reverse(source, target, chain):
    lines = Path(source).read_text().splitlines(keepends=True)
    rows = []
    current = None
    for number, line in enumerate(lines):
        if line.startswith("chain "):
            current = int(line.split()[1])
        elif current == chain and line.split()[:1] and line.split()[0].isdigit() and line.split()[1] == "flop":
            rows.append(number)
    if len(rows) < 2:
        sys.exit(f"mutate: chain {chain} not found in {source}")
    names = [lines[number].split()[2] for number in rows]
    for number, name in zip(rows, reversed(names)):
        words = lines[number].split()
        lines[number] = f"{words[0]:>6} {words[1]:<8} {name:<60} " + " ".join(words[3:]) + "\n"
    Path(target).write_text("".join(lines))
    print(f"mutate: the {len(names)} flops of chain {chain} named in reverse order")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["flip", "reverse"])
    parser.add_argument("source", type=Path, help="STIL file (flip) or chain description (reverse)")
    parser.add_argument("target", type=Path)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--call", default="pattern 0", help="label of the scan call that flip changes")
    args = parser.parse_args()
    if args.kind == "flip":
        flip(args.source, args.target, args.chain, args.call)
    else:
        reverse(args.source, args.target, args.chain)


if __name__ == "__main__":
    main()
