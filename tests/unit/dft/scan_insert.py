#!/usr/bin/env python3
"""Full-scan copy of a synthesized netlist, made as the layout makes it, and its scan chain description."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "netlist"))
import netlist  # noqa: E402

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
FLOP = re.compile(r"^DFFHQN(x[123]_ASAP7_75t_\w+)$")


def escape(name):
    return name if SIMPLE.match(name) else f"\\{name} "


def bit_text(bit, buses):
    if bit.startswith("1'b"):
        return bit
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    if match and match.group(1) in buses:
        return f"{escape(match.group(1))}[{match.group(2)}]"
    return bit if bit.startswith("\\") else escape(bit)


def write_netlist(module, path, header):
    buses = module.ranges
    single = set()
    for _, _, pins in module.instances:
        for bits in pins.values():
            for bit in bits:
                match = re.match(r"^(.*)\[(\d+)\]$", bit)
                if not bit.startswith("1'b") and not (match and match.group(1) in buses):
                    single.add(bit)
    lines = [f"// {header}", f"module {escape(module.name)}({', '.join(escape(port) for port in module.port_order)});"]
    for port in module.port_order:
        direction, bits = module.ports[port]
        span = module.ranges.get(port)
        lines.append(f"  {direction} {f'[{span[0]}:{span[1]}] ' if span else ''}{escape(port)};")
    for name in sorted(buses):
        if name not in module.ports:
            lines.append(f"  wire [{buses[name][0]}:{buses[name][1]}] {escape(name)};")
    for name in sorted(single):
        if name not in module.ports:
            lines.append(f"  wire {bit_text(name, buses)};")
    for left, right in module.assigns:
        lines.append(f"  assign {bit_text(left, buses)} = {bit_text(right, buses)};")
    for cell, name, pins in module.instances:
        connections = []
        for pin, bits in pins.items():
            if len(bits) == 1:
                connections.append(f".{pin}({bit_text(bits[0], buses)})")
            elif bits:
                connections.append(f".{pin}({{{', '.join(bit_text(bit, buses) for bit in bits)}}})")
            else:
                connections.append(f".{pin}()")
        lines.append(f"  {cell} {escape(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def rename_bit(module, old, new):
    for _, _, pins in module.instances:
        for pin, bits in pins.items():
            pins[pin] = [new if bit == old else bit for bit in bits]
    module.assigns = [(new if left == old else left, new if right == old else right) for left, right in module.assigns]


def add_port(module, name, direction, width=None):
    if name in module.ports:
        raise SystemExit(f"scan_insert: {module.name} already has a port {name}")
    module.port_order.append(name)
    if width is None:
        module.ports[name] = (direction, [name])
    else:
        module.ranges[name] = (width - 1, 0)
        module.ports[name] = (direction, [f"{name}[{index}]" for index in range(width - 1, -1, -1)])


def insert(module, clock, chain_count):
    # CLOCK PORT
    if clock != "clk_core":
        if clock not in module.ports or module.ports[clock][0] != "input":
            raise SystemExit(f"scan_insert: {module.name} has no input {clock}")
        index = module.port_order.index(clock)
        module.port_order[index] = "clk_core"
        module.ports["clk_core"] = ("input", ["clk_core"])
        del module.ports[clock]
        rename_bit(module, clock, "clk_core")
    add_port(module, "test_mode", "input")
    add_port(module, "scan_en", "input")
    add_port(module, "scan_in", "input", chain_count)
    add_port(module, "scan_out", "output", chain_count)

    # FLOP SWAP
    flops = []
    for position, (cell, name, pins) in enumerate(module.instances):
        match = FLOP.match(cell)
        if match:
            if set(pins) != {"CLK", "D", "QN"} or not pins["QN"]:
                raise SystemExit(f"scan_insert: flop {name} has pins {sorted(pins)}")
            pins["SE"] = ["scan_en"]
            pins["SI"] = []
            module.instances[position] = (f"SDFH{match.group(1)}", name, pins)
            flops.append(position)
        elif cell.startswith("DFF") or cell.startswith("SDF") or cell.startswith("DL") or cell.startswith("DH"):
            raise SystemExit(f"scan_insert: {name} is a {cell}, which has no scan twin here")
    if len(flops) < chain_count:
        raise SystemExit(f"scan_insert: {len(flops)} flops for {chain_count} chains")

    # CLOCK GATES
    # The test enable of every gate moves to test_mode, and a tie cell left without a load goes.
    for cell, name, pins in module.instances:
        if cell.startswith("ICG"):
            pins["SE"] = ["test_mode"]
    loads = {}
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            if pin not in netlist.CELL_OUTPUTS:
                for bit in bits:
                    loads[bit] = loads.get(bit, 0) + 1
    outputs = {bit for port, (direction, bits) in module.ports.items() if direction == "output" for bit in bits}
    module.instances = [entry for entry in module.instances
                        if not (entry[0].startswith("TIE") and all(loads.get(bit, 0) == 0 and bit not in outputs
                                                                    for bits in entry[2].values() for bit in bits))]

    # CHAIN ORDER
    # By instance name, in chains as long as each other to within one flop.
    by_name = {entry[1]: entry for entry in module.instances}
    names = sorted(module.instances[position][1] for position in flops)
    chains = []
    start = 0
    for chain in range(chain_count):
        length = len(names) // chain_count + (chain < len(names) % chain_count)
        chains.append(names[start:start + length])
        start += length

    # STITCHING
    for chain, order in enumerate(chains):
        previous = f"scan_in[{chain}]"
        for name in order:
            cell, _, pins = by_name[name]
            pins["SI"] = [previous]
            previous = pins["QN"][0]
        module.instances.append(("BUFx4_ASAP7_75t_R", f"scan_out_buffer_{chain}",
                                 {"A": [previous], "Y": [f"scan_out[{chain}]"]}))
    return chains, by_name


def write_chains(module, chains, by_name, path, source):
    total = sum(len(order) for order in chains)
    rows = [
        f"# Scan chains of {module.name}, written by tests/unit/dft/scan_insert.py from {source}.",
        "# Polarity at the element's input and output is 0 for the bit as applied at scan_in and 1 for its",
        "# complement.",
        f"{'level':<19}{module.name}",
        f"{'database':<19}{source}",
        f"{'shift clock':<19}clk_core",
        f"{'scan enable':<19}scan_en = 1",
        f"{'test mode':<19}test_mode = 1",
        f"{'chains':<19}{len(chains)}",
        f"{'scan flops':<19}{total}",
        f"{'lockup latches':<19}0",
    ]
    width = max(len(name) for order in chains for name in order) + 2
    for chain, order in enumerate(chains):
        rows += ["", f"chain {chain}",
                 f"{'scan_in':<19}scan_in[{chain}]",
                 f"{'scan_out':<19}scan_out[{chain}]",
                 f"{'shift clock':<19}clk_core",
                 f"{'length':<19}{len(order)}",
                 f"{'lockup latches':<19}0",
                 f"{'domains':<19}clk_core {len(order)}",
                 f"{'scan_out polarity':<19}{len(order) % 2}",
                 f"# position kind     {'instance':<{width}} {'cell':<20} clock     edge     in out"]
        for position, name in enumerate(order, 1):
            cell = by_name[name][0]
            rows.append(f"{position:6d} flop     {name:<{width}} {cell:<20} clk_core  rising   "
                        f"{(position - 1) % 2} {position % 2}")
    Path(path).write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk", help="functional clock port, renamed clk_core")
    parser.add_argument("--chains", type=int, default=3)
    parser.add_argument("--out", required=True, help="scan netlist to write")
    parser.add_argument("--chain-file", required=True, help="scan chain description to write")
    arguments = parser.parse_args()

    modules = netlist.read(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"scan_insert: no module {arguments.top} in {arguments.netlist}")
    module = modules[arguments.top]
    chains, by_name = insert(module, arguments.clock, arguments.chains)
    write_netlist(module, arguments.out,
                  f"Full-scan copy of {arguments.netlist}, written by tests/unit/dft/scan_insert.py.")
    write_chains(module, chains, by_name, arguments.chain_file, arguments.netlist)
    gates = sum(cell.startswith("ICG") for cell, _, _ in module.instances)
    print(f"scan_insert: {module.name}, {len(module.instances)} cells, {sum(map(len, chains))} scan flops in "
          f"{len(chains)} chains ({', '.join(str(len(order)) for order in chains)}), {gates} clock gates")


if __name__ == "__main__":
    main()
