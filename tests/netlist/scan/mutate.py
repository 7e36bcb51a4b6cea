#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import netlist  # noqa: E402
from chains import SYNC_FIRST, trace  # noqa: E402

KINDS = {
    "cut": "one link cut: a scan input in the middle of a chain left unconnected",
    "swap": "two flops of different chains swapped: their scan inputs exchanged",
    "enable": "one scan flop with its scan enable tied low",
    "sync_end": "a synchronizer's first stage moved to the end of its chain",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", default="osd_part")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        sys.exit(f"mutate: netlist {args.netlist} missing")
    text = Path(args.netlist).read_text()
    modules = netlist.Parser(netlist.tokenize(text)).modules()
    design = netlist.Design(modules, {})
    module = modules[args.top]

    def flop(chain_index, position):
        chain = trace(design, args.top, chain_index)
        if chain.error or len(chain.flops) <= position:
            sys.exit(f"mutate: chain {chain_index} has no flop {position}")
        return chain.flops[position], chain.length

    def scan_input(name):
        for _, instance, pins in module.instances:
            if instance == name:
                return pins["SI"][0]
        sys.exit(f"mutate: no instance {name}")

    # Positions are far from both ends so that the damage is inside the chain.
    if args.kind == "cut":
        name, length = flop(5, 700)
        text = netlist.edit_pin(text, name, "SI", "")
        detail = f"{name} (chain 5, flop 701 of {length}): SI unconnected"
    elif args.kind == "swap":
        first, _ = flop(3, 200)
        second, _ = flop(9, 1000)
        first_net, second_net = scan_input(first), scan_input(second)
        text = netlist.edit_pin(text, first, "SI", second_net)
        text = netlist.edit_pin(text, second, "SI", first_net)
        detail = f"{first} (chain 3, flop 201) and {second} (chain 9, flop 1001) swapped"
    elif args.kind == "sync_end":
        for index in range(len(module.port_bits("scan_out"))):
            chain = trace(design, args.top, index)
            found = [name for name in chain.flops[:-1] if SYNC_FIRST.search(name)]
            if found:
                break
        else:
            sys.exit("mutate: no synchronizer first stage inside a chain")
        name = found[0]
        position = chain.flops.index(name)
        pins = {instance: connections for _, instance, connections in module.instances}
        last = chain.flops[-1]
        text = netlist.edit_pin(text, chain.flops[position + 1], "SI", pins[name]["SI"][0])
        text = netlist.edit_pin(text, name, "SI", pins[last]["QN"][0])
        bit = f"scan_out[{index}]"
        while True:
            driver = design.drivers[args.top].get(bit)
            if driver is None or driver[0] == "port":
                sys.exit(f"mutate: no cell between {last} and scan_out[{index}]")
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, buffer, connections = module.instances[driver[1]]
            bit = connections["A"][0]
            if bit == pins[last]["QN"][0]:
                break
        text = netlist.edit_pin(text, buffer, "A", pins[name]["QN"][0])
        detail = f"{name} moved from flop {position + 1} to the end of chain {index}, behind {last}"
    else:
        name, length = flop(12, 700)
        text = netlist.edit_pin(text, name, "SE", "1'b0")
        detail = f"{name} (chain 12, flop 701 of {length}): SE tied low"

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"mutant {args.kind}, {KINDS[args.kind]}: {detail}")


if __name__ == "__main__":
    main()
