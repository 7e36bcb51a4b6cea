#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from description import ELEMENT  # noqa: E402

KINDS = {
    "name": "print the names of flops",
    "latched": "print the name of the first flop behind a lockup latch",
    "swap": "two flops of one chain exchanged in the list",
    "drop": "one flop taken out of a chain, with its length, polarities and counts made to agree",
}


def element_line(position, kind, name, cell, clock, edge, before, after):
    return f"{int(position):6d} {kind:<8} {name:<60} {cell:<20} {clock:<9} {edge:<8} {before} {after}"


def chain_span(lines, index):
    start = lines.index(f"chain {index}") if f"chain {index}" in lines else None
    if start is None:
        sys.exit(f"mutate: no chain {index}")
    end = start + 1
    while end < len(lines) and not lines[end].startswith("chain "):
        end += 1
    return start, end


def flop_lines(lines, start, end):
    return [number for number in range(start, end) if (found := ELEMENT.fullmatch(lines[number]))
            and found.group(2) == "flop"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("description")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--flop", type=int, action="append", default=[], help="position among the flops, from 1")
    args = parser.parse_args()

    if not Path(args.description).is_file():
        sys.exit(f"mutate: description {args.description} missing")
    lines = Path(args.description).read_text().splitlines()
    if args.kind == "latched":
        behind = False
        for line in lines:
            found = ELEMENT.fullmatch(line)
            if found and found.group(2) == "latch":
                behind = True
            elif found and found.group(2) == "flop" and behind:
                print(found.group(3))
                return
        sys.exit("mutate: no flop behind a lockup latch")
    start, end = chain_span(lines, args.chain)
    flops = flop_lines(lines, start, end)
    if not args.flop:
        sys.exit("mutate: no flop given")
    for position in args.flop:
        if not 1 <= position <= len(flops):
            sys.exit(f"mutate: chain {args.chain} has no flop {position}")
    chosen = [flops[position - 1] for position in args.flop]

    if args.kind == "name":
        print(" ".join(ELEMENT.fullmatch(lines[number]).group(3) for number in chosen))
        return
    if not args.out:
        sys.exit("mutate: no output file")

    if args.kind == "swap":
        if len(chosen) != 2:
            sys.exit("mutate: swap takes two flops")
        first, second = (list(ELEMENT.fullmatch(lines[number]).groups()) for number in chosen)
        first[2:6], second[2:6] = second[2:6], first[2:6]
        lines[chosen[0]] = element_line(*first)
        lines[chosen[1]] = element_line(*second)
        detail = f"flops {args.flop[0]} and {args.flop[1]} of chain {args.chain} exchanged"
    else:
        dropped = chosen[0]
        name = ELEMENT.fullmatch(lines[dropped]).group(3)
        del lines[dropped]
        end -= 1
        position = 0
        polarity = 0
        for number in range(start, end):
            found = ELEMENT.fullmatch(lines[number])
            if not found:
                continue
            fields = list(found.groups())
            position += 1
            after = polarity ^ (fields[1] in ("flop", "inverter"))
            lines[number] = element_line(position, *fields[1:6], polarity, after)
            polarity = after

        # The count of the domain segment that held the flop goes down by one, as do the totals.
        for number in range(start, end):
            key = re.match(r"(length|scan_out polarity|domains)\s{2,}(.*)", lines[number])
            if not key:
                continue
            label, value = key.groups()
            if label == "length":
                value = str(int(value) - 1)
            elif label == "scan_out polarity":
                value = str(polarity)
            else:
                segments = value.split(", ")
                left = args.flop[0]
                for place, segment in enumerate(segments):
                    domain, count = segment.rsplit(" ", 1)
                    if domain == "lockup":
                        continue
                    if left <= int(count):
                        segments[place] = f"{domain} {int(count) - 1}"
                        break
                    left -= int(count)
                value = ", ".join(segments)
            lines[number] = f"{label:<18} {value}"
        for number, line in enumerate(lines[:start]):
            key = re.match(r"scan flops\s{2,}(\d+)", line)
            if key:
                lines[number] = f"{'scan flops':<18} {int(key.group(1)) - 1}"
        detail = f"flop {args.flop[0]} of chain {args.chain} ({name}) taken out"

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"mutant {args.kind}, {KINDS[args.kind]}: {detail}")


if __name__ == "__main__":
    main()
