#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "tests", "netlist"))
import netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeregfile_|osd_part$)")
SCAN_TWIN = re.compile(r"^DFFHQN(x[123]_ASAP7_75t_\w+)$")


# Random patterns, 512 a net
WIDTH = 512
MASK = (1 << WIDTH) - 1
FUNCTIONS = {}


def pattern(name):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{name} {counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


def read_functions(paths):
    """Output functions of the kit's cells as Python expressions over their input pin names."""
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if found and cell and pin:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if text.strip() == "1":
                        text = "-1"
                    FUNCTIONS.setdefault(cell, {})[pin] = compile(text, cell, "eval")


def lef_pins(path):
    pins = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            name = words[1]
        elif name and len(words) >= 2 and words[0] == "DIRECTION":
            bus = name.split("[")[0]
            direction = words[1].lower()
            width = pins.get(bus, (direction, 0))[1] + 1
            pins[bus] = (direction, width)
            name = None
    return pins


class Level:
    """One synthesized netlist of the top, with drivers, loads and cone signatures."""

    def __init__(self, path, macros):
        modules = netlist.read(path)
        self.module = modules["gemshorn"]
        self.design = netlist.Design(modules, macros)
        self.drivers = self.design.drivers["gemshorn"]
        self.instances = {name: (cell, pins) for cell, name, pins in self.module.instances}
        self.values = {}
        self.functions = FUNCTIONS

    def driver(self, bit):
        while True:
            found = self.drivers.get(bit)
            if found is None or found[0] != "assign":
                return found
            bit = found[1]

    def inputs(self, cell, pins):
        for pin, bits in sorted(pins.items()):
            if not self.design.is_output(cell, pin):
                for offset, bit in enumerate(bits):
                    yield f"{pin}[{offset}]" if len(bits) > 1 else pin, bit

    def value(self, bit):
        """The net's value under the shared random patterns: each register, macro and input port drives a
        pattern drawn from its own name, so equal functions give equal values in both netlists."""
        if bit.startswith("1'b"):
            return MASK if bit == "1'b1" else 0
        known = self.values.get(bit)
        if known is not None:
            return known
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            found = self.driver(top)
            if found is None:
                self.values[top] = 0
                stack.pop()
                continue
            if found[0] == "port":
                self.values[top] = pattern("port " + found[1])
                stack.pop()
                continue
            _, position, pin, offset = found
            cell, name, pins = self.module.instances[position]
            if SEQUENTIAL.match(cell):
                self.values[top] = pattern(f"q {name} {pin} {offset}")
                stack.pop()
                continue
            pending = [source for _, source in self.inputs(cell, pins)
                       if not source.startswith("1'b") and source not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get(cell, {}).get(pin)
            if function is None:
                raise SystemExit(f"no Liberty function for {cell}/{pin}")
            arguments = {name_: self.value(source) for name_, source in self.inputs(cell, pins)}
            self.values[top] = eval(function, {}, arguments) & MASK
            stack.pop()
        return self.values[bit]

    def enable(self, name):
        """The value of the clock-gate enables in front of a register, all ones where it is not gated."""
        enable = MASK
        cell, pins = self.instances[name]
        clock = pins.get("CLK", [None])[0]
        while clock is not None:
            found = self.driver(clock)
            if found is None or found[0] != "pin":
                break
            gate_cell, gate_name, gate_pins = self.module.instances[found[1]]
            if not gate_cell.startswith("ICG"):
                break
            enable &= self.value(gate_pins["ENA"][0]) | self.value(gate_pins["SE"][0])
            clock = gate_pins["CLK"][0]
        return enable

    def next_value(self, key, bit):
        """An endpoint's value; a register's next state with its clock gates taken as enables. Synthesis
        numbers its gates and picks which registers of equal enables get one, so gates are compared through
        the registers behind them."""
        kind, name, pin = key
        value = self.value(bit)
        if kind == "pin" and pin == "D" and SCAN_TWIN.match(self.instances[name][0]):
            enable = self.enable(name)
            value = (value & enable) | (~pattern(f"q {name} QN 0") & ~enable & MASK)
        return value

    def endpoints(self):
        """Every sequential or partition input pin bit, and every output port bit, with its net."""
        for cell, name, pins in self.module.instances:
            if SEQUENTIAL.match(cell):
                for pin, bit in self.inputs(cell, pins):
                    if pin in ("CLK", "clk") or pin.startswith("clk"):
                        continue
                    if cell.startswith("ICG") and name.startswith("clockgate$"):
                        continue
                    yield ("pin", name, pin), bit
        for port, (direction, bits) in self.module.ports.items():
            if direction == "output":
                for bit in bits:
                    yield ("port", bit, ""), bit

    def cone(self, bit, boundary):
        """The combinational cells behind a net bit, down to the boundary, as instance names."""
        cells = []
        seen = set()
        stack = [bit]
        while stack:
            net = stack.pop()
            if net.startswith("1'b") or net in seen:
                continue
            seen.add(net)
            found = self.driver(net)
            if found is None or found[0] == "port":
                continue
            _, position, pin, offset = found
            cell, name, pins = self.module.instances[position]
            if SEQUENTIAL.match(cell):
                boundary.add((name, pin, offset, net))
                continue
            if name not in cells:
                cells.append(name)
            for _, source in self.inputs(cell, pins):
                stack.append(source)
        return cells


# The database keeps the brackets of a flattened register's name escaped.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the frozen release's synthesized top")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized top")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="behavioural models of the register files")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files of the synthesized cells")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    read_functions(args.liberty)
    macros = netlist.macro_ports(args.macros)
    macros["osd_part"] = lef_pins(args.partition_lef)
    old = Level(args.old, macros)
    new = Level(args.new, macros)

    # CHANGED ENDPOINTS
    # Both netlists are simulated on the same random patterns from their registers, macros, partitions and input
    # ports, which keep their names. An endpoint whose value differs in any pattern is changed, as is every
    # register that the old netlist lacks. Equivalence of the ECO'd netlist with the new one is proved at
    # sign-off, which would show an endpoint that the patterns missed.
    old_endpoints = {key: bit for key, bit in old.endpoints()}
    changed = []
    added_registers = []
    for key, bit in new.endpoints():
        kind, name, pin = key
        if kind == "pin" and name not in old.instances:
            if name not in added_registers:
                added_registers.append(name)
            changed.append((key, bit))
            continue
        if key not in old_endpoints:
            raise SystemExit(f"endpoint {key} of the new netlist has no counterpart")
        if new.next_value(key, bit) != old.next_value(key, old_endpoints[key]):
            if kind == "pin" and new.enable(name) != old.enable(name):
                raise SystemExit(f"{name} changed and is gated differently in the two netlists")
            changed.append((key, bit))

    # CONES
    boundary = set()
    cells = []
    for key, bit in changed:
        for name in new.cone(bit, boundary):
            if name not in cells:
                cells.append(name)
    for name in added_registers:
        cells.append(name)
    missing = sorted({name for name, _, _, _ in boundary} - set(old.instances) - set(added_registers))
    if missing:
        raise SystemExit(f"the cones start at instances that the old netlist lacks: {missing[:8]}")

    # NETS
    # A net inside a cone gets a new name; a net at its boundary is found in the database from its driver pin.
    net_names = {}
    boundary_nets = {net: (name, pin, offset) for name, pin, offset, net in boundary}

    def net_ref(bit):
        if bit.startswith("1'b"):
            raise SystemExit(f"a copied cell has a constant input {bit}; the patch expects tie cells")
        found = new.driver(bit)
        if found is not None and found[0] == "port":
            return f"port {tcl_word(found[1])}"
        if bit in boundary_nets:
            name, pin, offset = boundary_nets[bit]
            if name in added_registers:
                return f"new {tcl_word(net_names.setdefault(bit, 'eco_net_' + str(len(net_names))))}"
            return f"pin {tcl_word(name)} {pin}"
        return f"new {tcl_word(net_names.setdefault(bit, 'eco_net_' + str(len(net_names))))}"

    lines = ["# Generated by flow/gemshorn_eco/derive.py from the two synthesized netlists; do not edit."]
    counts = {"cone_cells": 0, "registers": 0}
    for name in cells:
        cell, pins = new.instances[name]
        twin = SCAN_TWIN.match(cell)
        if name in added_registers:
            if not twin:
                raise SystemExit(f"new register {name} is a {cell}, which has no scan twin")
            master = "SDFH" + twin.group(1)
            counts["registers"] += 1
            clock_bit = pins["CLK"][0]
            siblings = [other for other, (other_cell, other_pins) in new.instances.items()
                        if other in old.instances and SCAN_TWIN.match(other_cell)
                        and other_pins.get("CLK", [None])[0] == clock_bit]
            if not siblings:
                raise SystemExit(f"no register of the old netlist shares the clock of {name}")
            lines.append(f"eco_register {tcl_word(escaped(name))} {master} {tcl_word(' '.join(siblings))}")
        else:
            master = cell
            counts["cone_cells"] += 1
            lines.append(f"eco_cell {tcl_word('eco_' + name)} {master}")
    for name in cells:
        cell, pins = new.instances[name]
        instance = escaped(name) if name in added_registers else "eco_" + name
        for pin, bits in sorted(pins.items()):
            if pin == "CLK" and name in added_registers:
                continue
            for offset, bit in enumerate(bits):
                pin_name = f"{pin}[{offset}]" if len(bits) > 1 else pin
                if new.design.is_output(cell, pin):
                    lines.append(f"eco_connect {tcl_word(instance)} {pin_name} "
                                 f"new {tcl_word(net_names.setdefault(bit, 'eco_net_' + str(len(net_names))))}")
                else:
                    lines.append(f"eco_connect {tcl_word(instance)} {pin_name} {net_ref(bit)}")

    # ENDPOINTS
    # A changed endpoint of an existing register, gate, macro or port is moved onto its new cone.
    rewired = []
    for (kind, name, pin), bit in changed:
        if kind == "pin" and name in added_registers:
            continue
        source = net_ref(bit)
        if kind == "pin":
            lines.append(f"eco_rewire pin {tcl_word(name)} {pin} {source}")
        else:
            lines.append(f"eco_rewire port {tcl_word(name)} {{}} {source}")
        rewired.append(f"{name}/{pin}" if kind == "pin" else name)

    # OLD CONES
    # Gates of the old netlist that fed only the rewired endpoints fall out of use; their count bounds what the
    # ECO stage sweeps.
    old_loads = {}
    for cell, name, pins in old.module.instances:
        for pin_name, source in old.inputs(cell, pins):
            old_loads.setdefault(source, []).append(name)
    freed = set()
    rewired_registers = {name for (kind, name, pin), _ in changed if kind == "pin" and name not in added_registers}
    frontier = []
    for name in rewired_registers:
        cell, pins = old.instances[name]
        frontier.append(pins["D"][0])
    while frontier:
        net = frontier.pop()
        found = old.driver(net)
        if found is None or found[0] != "pin":
            continue
        cell, name, pins = old.module.instances[found[1]]
        if SEQUENTIAL.match(cell) or name in freed:
            continue
        outputs = [bit for pin_name, bits in pins.items() if old.design.is_output(cell, pin_name) for bit in bits]
        if all(load in freed or load in rewired_registers for bit in outputs for load in old_loads.get(bit, [])):
            freed.add(name)
            frontier.extend(source for _, source in old.inputs(cell, pins))

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = {
        "changed_endpoints": [f"{name}/{pin}" if kind == "pin" else name for (kind, name, pin), _ in changed],
        "added_registers": added_registers,
        "rewired_endpoints": rewired,
        "cone_cells": counts["cone_cells"],
        "registers": counts["registers"],
        "new_nets": len(net_names),
        "boundary_nets": len({net for net in boundary_nets}),
        "freed_cells": len(freed),
    }
    # ECO targets: the patch's cells and at most two scan-link buffers for each new register; its new nets, the
    # existing nets that feed it, each new register's scan link, two buffer outputs, clock and scan-enable
    # leaves, and for each freed gate its own net and the net it loses as a load.
    summary["goal_cells_added"] = counts["cone_cells"] + 3 * counts["registers"]
    summary["goal_nets_rerouted"] = (len(net_names) + len(boundary_nets) + 5 * counts["registers"]
                                     + len(rewired) + 2 * len(freed))
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"changed endpoints {len(changed)}, added registers {len(added_registers)}, "
          f"cone cells {counts['cone_cells']}, new nets {len(net_names)}, boundary nets {len(boundary_nets)}, "
          f"freed gates {len(freed)}; targets: cells added {summary['goal_cells_added']}, "
          f"nets rerouted {summary['goal_nets_rerouted']}")


if __name__ == "__main__":
    main()
