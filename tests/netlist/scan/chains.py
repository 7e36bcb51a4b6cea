#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"SDF[HL]x")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
LATCH = re.compile(r"D[HL]Lx")

# Synchronizer flops are named by the library wrappers: stage1 and data_out in the two-flop synchronizer,
# u_stage1 and u_stage2 in the reset synchronizer, each under an instance whose name holds "sync".
SYNC_FIRST = re.compile(r"(^|\.)[^.]*sync[^.]*\.(u_)?stage1(\[\d+\])?(\$[^.]*)?$")
SYNC_ANY = re.compile(r"(^|\.)[^.]*sync[^.]*\.(u_stage[12]|stage1|data_out)(\[\d+\])?(\$[^.]*)?$")
RESET_SYNC = re.compile(r"(^|\.)[^.]*reset_sync[^.]*\.")

CHAIN_COUNT = {"osd_part": 16, "gemshorn": 72}


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []      # scan_in side first
        self.latches = []
        self.inversions = 0
        self.source = None
        self.error = None

    @property
    def length(self):
        return len(self.flops)


def port_positions(module):
    positions = {}
    for name, (_, bits) in module.ports.items():
        for offset, bit in enumerate(bits):
            positions[bit] = (name, offset)
    return positions


# The walk goes back from scan_out[index] to a scan_in port, into and out of every block on the way.
def trace(design, top, index):
    chain = Chain(index)
    positions = {name: port_positions(module) for name, module in design.modules.items()}
    module = design.modules[top]
    prefix = ""
    net = f"scan_out[{index}]"
    stack = []
    seen = set()
    path = []
    while True:
        if (prefix, net) in seen:
            chain.error = f"loop at {prefix}{net}"
            break
        seen.add((prefix, net))
        if net.startswith("1'b"):
            chain.error = f"tied to {net} ahead of {path[-1] if path else 'the port'}"
            break
        driver = design.drivers[module.name].get(net)
        if driver is None:
            chain.error = f"net {prefix}{net} has no driver, ahead of {path[-1] if path else 'the port'}"
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        if driver[0] == "port":
            if not stack:
                match = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if match:
                    chain.source = int(match.group(1))
                else:
                    chain.error = f"starts at input port {net}"
                break
            name, offset = positions[module.name][net]
            module, prefix, pins = stack.pop()
            net = pins[name][offset]
            continue
        _, position, pin, offset = driver
        cell, name, pins = module.instances[position]
        if cell in design.modules:
            stack.append((module, prefix, pins))
            module = design.modules[cell]
            prefix = f"{prefix}{name}."
            net = module.port_bits(pin)[offset]
            continue
        if SCAN_FLOP.match(cell) and pin == "QN":
            path.append(prefix + name)
            chain.inversions += 1
            if not pins.get("SI"):
                chain.error = f"scan input of {prefix}{name} unconnected"
                break
            net = pins["SI"][0]
            continue
        if LATCH.match(cell) and pin == "Q":
            chain.latches.append(prefix + name)
            net = pins["D"][0]
            continue
        if BUFFER.match(cell) or INVERTER.match(cell):
            chain.inversions += bool(INVERTER.match(cell))
            net = pins["A"][0]
            continue
        chain.error = f"driven by {cell} {prefix}{name}/{pin}, ahead of {path[-1] if path else 'the port'}"
        break
    chain.flops = path[::-1]
    return chain


def scan_flops(design, module_name, prefix=""):
    flops = []
    for cell, name, _ in design.modules[module_name].instances:
        if cell in design.modules:
            flops += scan_flops(design, cell, f"{prefix}{name}.")
        elif SCAN_FLOP.match(cell):
            flops.append(prefix + name)
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        for name, module in netlist.read(path).items():
            if name in modules:
                sys.exit(f"chains: module {name} is defined twice")
            modules[name] = module
    if args.top not in modules:
        sys.exit(f"chains: no module {args.top} in {' '.join(args.netlist)}")
    design = netlist.Design(modules, netlist.macro_ports(args.macros))
    top = modules[args.top]
    if "scan_out" not in top.ports:
        sys.exit(f"chains: {args.top} has no scan_out port")
    count = len(top.port_bits("scan_out"))

    chains = [trace(design, args.top, index) for index in range(count)]
    problems = []
    notes = []
    if CHAIN_COUNT.get(args.top, count) != count:
        problems.append(f"{args.top} has {count} chains, expected {CHAIN_COUNT[args.top]}")

    # CHAIN ENDS AND MEMBERSHIP
    owner = {}
    for chain in chains:
        if chain.error:
            problems.append(f"chain {chain.index}: {chain.error}")
        elif chain.source != chain.index:
            problems.append(f"chain {chain.index}: scan_out[{chain.index}] is fed from scan_in[{chain.source}]")
        elif not chain.flops:
            problems.append(f"chain {chain.index}: holds no flop")
        for flop in chain.flops:
            if flop in owner:
                problems.append(f"chain {chain.index}: {flop} is also on chain {owner[flop]}")
            owner.setdefault(flop, chain.index)
    every_flop = scan_flops(design, args.top)
    off_chain = [flop for flop in every_flop if flop not in owner]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, such as {', '.join(off_chain[:3])}")

    # BALANCE
    # Chains are grouped by the block that holds their flops: the partition alone, or at the top the spine
    # (chains 0 to 7) and each partition instance (chains 8 + 16q to 23 + 16q).
    parts = {name for cell, name, _ in top.instances if cell == "osd_part"}
    groups = {}
    for chain in chains:
        if chain.error or not chain.flops:
            continue
        block = args.top
        if parts:
            holders = {flop.split(".")[0] if flop.split(".")[0] in parts else "spine" for flop in chain.flops}
            block = "spine" if chain.index < 8 else f"u_part{(chain.index - 8) // 16}"
            if holders != {block}:
                problems.append(f"chain {chain.index}: holds flops of {', '.join(sorted(holders))}, "
                                f"expected {block} alone")
        groups.setdefault(block, []).append(chain)
    for block, members in sorted(groups.items()):
        lengths = [chain.length for chain in members]
        line = f"{block}: {len(members)} chains of {min(lengths)} to {max(lengths)} flops"
        if max(lengths) - min(lengths) > 1:
            problems.append(f"{line}, not balanced within one flop")
        notes.append(line)

    # SYNCHRONIZERS
    # The spine holds both kinds, so a top in which the names find none has outgrown the name rule.
    first_stages = [name for _, name, _ in top.instances if SYNC_FIRST.search(name)]
    if args.top == "gemshorn" and not first_stages:
        problems.append("no synchronizer first stage found by name in the spine")
    on_chain_sync = [flop for flop in owner if SYNC_ANY.search(flop)]
    for flop in on_chain_sync:
        if RESET_SYNC.search(flop):
            problems.append(f"reset synchronizer flop {flop} is on chain {owner[flop]}")
    for chain in chains:
        if chain.flops and SYNC_FIRST.search(chain.flops[-1]):
            problems.append(f"chain {chain.index}: ends on synchronizer first stage {chain.flops[-1]}")
    by_instance = {}
    for flop in on_chain_sync:
        instance = flop.rsplit(".", 1)[0]
        by_instance[instance] = by_instance.get(instance, 0) + 1
    notes.append(f"synchronizer first stages in the netlist: {len(first_stages)}")
    notes.append(f"synchronizer flops on chains: {len(on_chain_sync)}"
                 + "".join(f", {count} in {instance}" for instance, count in sorted(by_instance.items())))

    # REPORT
    args.out.mkdir(parents=True, exist_ok=True)
    lines = [f"top {args.top}, {len(every_flop)} scan flops, {count} chains", ""]
    lines.append(f"{'chain':>5} {'from':>5} {'flops':>6} {'invert':>6} {'latches':>7}  last flop")
    for chain in chains:
        if chain.error:
            lines.append(f"{chain.index:>5} {'-':>5} {'-':>6} {'-':>6} {'-':>7}  {chain.error}")
            continue
        lines.append(f"{chain.index:>5} {chain.source:>5} {chain.length:>6} {chain.inversions % 2:>6} "
                     f"{len(chain.latches):>7}  {chain.flops[-1] if chain.flops else '-'}")
    lines.append("")
    lines += notes
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append(f"trace: {'FAIL' if problems else 'PASS'}, {len(problems)} problems")
    (args.out / "chains.txt").write_text("\n".join(lines) + "\n")

    # TABLE FOR THE BENCH
    # A chain that could not be traced gets length 0 and is left out of the shift check.
    def table(values):
        return ", ".join(str(value) for value in values)

    lengths = [0 if chain.error else chain.length for chain in chains]
    sources = [-1 if chain.error else chain.source for chain in chains]
    inverts = [0 if chain.error else chain.inversions % 2 for chain in chains]
    (args.out / "chain_table.sv").write_text(
        "// Written by tests/netlist/scan/chains.py from the traced netlist.\n"
        "package chain_table;\n"
        f"  localparam int CHAINS = {count};\n"
        f"  localparam int MAX_LENGTH = {max(lengths)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{table(lengths)}}};\n"
        f"  localparam int SOURCE [CHAINS] = '{{{table(sources)}}};\n"
        f"  localparam bit INVERT [CHAINS] = '{{{table(inverts)}}};\n"
        "endpackage\n")

    print("\n".join(notes + [f"FAIL {problem}" for problem in problems[:20]]))
    if len(problems) > 20:
        print(f"... {len(problems) - 20} more in {args.out / 'chains.txt'}")
    print(f"trace: {'FAIL' if problems else 'PASS'}, {count} chains, {len(every_flop)} scan flops")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
