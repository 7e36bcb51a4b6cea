#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here.parent))
sys.path.insert(0, str(here.parent / "scan"))
import description  # noqa: E402
import netlist  # noqa: E402
from chains import scan_flops, trace  # noqa: E402


def first_difference(listed, traced):
    for position, (left, right) in enumerate(zip(listed, traced), 1):
        if left != right:
            return f"flop {position} is {left} in the description, {right} in the netlist"
    return f"the shorter list ends at flop {min(len(listed), len(traced))}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--description", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    args = parser.parse_args()

    problems = []
    try:
        header, chains = description.read(args.description)
    except (description.DescriptionError, ValueError) as error:
        print(f"FAIL {error}")
        print("compare: FAIL, the description could not be read")
        return 1
    top = header["level"]
    problems += [f"description: {text}" for text in description.inconsistencies(header, chains)]

    modules = {}
    for path in args.netlist:
        if not Path(path).is_file():
            print(f"FAIL netlist {path} missing")
            print("compare: FAIL, no netlist")
            return 1
        modules.update(netlist.read(path))
    if top not in modules:
        print(f"FAIL no module {top} in {' '.join(args.netlist)}")
        print("compare: FAIL, no netlist of the level")
        return 1
    design = netlist.Design(modules, netlist.macro_ports(args.macros))
    count = len(modules[top].port_bits("scan_out"))

    # COUNTS
    if len(chains) != count:
        problems.append(f"{len(chains)} chains described, the netlist has {count} scan outputs")
    flops = len(scan_flops(design, top))
    if int(header["scan flops"]) != flops:
        problems.append(f"{header['scan flops']} scan flops described, the netlist has {flops}")

    # CHAINS
    described = {chain.index: chain for chain in chains}
    compared = 0
    for index in range(count):
        traced = trace(design, top, index)
        chain = described.get(index)
        if traced.error:
            problems.append(f"chain {index}: the netlist trace fails, {traced.error}")
            continue
        if chain is None:
            problems.append(f"chain {index}: not described")
            continue
        if chain.settings["scan_in"] != f"scan_in[{traced.source}]" or chain.settings["scan_out"] != f"scan_out[{index}]":
            problems.append(f"chain {index}: described from {chain.settings['scan_in']} to {chain.settings['scan_out']}, "
                            f"traced from scan_in[{traced.source}] to scan_out[{index}]")
        listed = chain.names("flop")
        if len(listed) != traced.length:
            problems.append(f"chain {index}: {len(listed)} flops described, {traced.length} traced")
        if listed != traced.flops:
            problems.append(f"chain {index}: flop order differs, {first_difference(listed, traced.flops)}")
        latches = traced.latches[::-1]
        if chain.names("latch") != latches:
            problems.append(f"chain {index}: lockup latches {chain.names('latch')} described, {latches} traced")
        if int(chain.settings["scan_out polarity"]) != traced.inversions % 2:
            problems.append(f"chain {index}: scan_out polarity {chain.settings['scan_out polarity']} described, "
                            f"{traced.inversions % 2} traced")
        compared += len(listed)

    for problem in problems[:30]:
        print(f"FAIL {problem}")
    if len(problems) > 30:
        print(f"FAIL and {len(problems) - 30} more")
    verdict = "FAIL" if problems else "PASS"
    print(f"compare {top}: {verdict}, {len(chains)} chains and {compared} flops of {args.description} "
          f"against {' '.join(args.netlist)}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
