#!/usr/bin/env python3
"""Gate model of a routed netlist for the pattern generator: one module a file, in capture-cycle form."""
import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "netlist"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402
import netlist  # noqa: E402

# NODE TYPES
IN, CONST0, CONST1, XSRC, FLOP, BUF, NOT, AND, OR, XOR, MUX, CLKNET, SUBOUT = range(13)

# Fault classes decided from the structure before any pattern is made
SIMULATE = "S"
CHAIN = "C"          # detected by the chain test
NO_EFFECT = "U"      # untestable in the test setup: the fault leaves the shift clock as it is
MACRO_CLOCK = "M"    # untestable by structure: a clock that reaches only register files or non-scan cells
TEST_ENABLE = "G"    # undetected: a clock gate's test enable forced low, an effect in shift that is not modelled


# CELL STRUCTURES
# The and-or families are built from their names (AO332 is three AND groups of 3, 3 and 2 inputs into an OR)
# and checked against the kit's Liberty function by truth table.
FAMILY = re.compile(r"^(AOI|OAI|AO|OA|AND|OR|NAND|NOR|XOR|XNOR|MAJ|FA|BUF|HB|INV|CKINVDC|TIEHI|TIELO)(\d*)")


def group_pins(digits, inputs):
    pins = []
    for letter, size in zip("ABCDEFG", digits):
        size = int(size)
        if size == 1:
            pins.append([letter] if inputs is None or letter in inputs else [f"{letter}1"])
        else:
            pins.append([f"{letter}{index}" for index in range(1, size + 1)])
    return pins


LIBRARY_INPUTS = {}


def structure(base, inputs=None):
    """{output pin: expression tree} of a combinational cell, in the parser's tree form."""
    if inputs is None:
        inputs = LIBRARY_INPUTS.get(base)
    match = FAMILY.match(base)
    if not match:
        return None
    family, digits = match.groups()
    digits = digits.split("x")[0] if digits else ""

    def pin(name):
        return ("pin", name)

    if family in ("BUF", "HB"):
        return {"Y": pin("A")}
    if family in ("INV", "CKINVDC"):
        return {"Y": ("not", [pin("A")])}
    if family == "TIEHI":
        return {"H": ("const", 1)}
    if family == "TIELO":
        return {"L": ("const", 0)}
    if family in ("XOR", "XNOR"):
        tree = ("xor", [pin("A"), pin("B")])
        return {"Y": tree if family == "XOR" else ("not", [tree])}
    if family == "MAJ":
        return {"Y": ("or", [("and", [pin(a), pin(b)]) for a, b in (("A", "B"), ("A", "C"), ("B", "C"))])}
    if family == "FA":
        majority = ("or", [("and", [pin(a), pin(b)]) for a, b in (("A", "B"), ("A", "CI"), ("B", "CI"))])
        return {"CON": ("not", [majority]), "SN": ("not", [("xor", [("xor", [pin("A"), pin("B")]), pin("CI")])])}
    if family in ("AND", "OR", "NAND", "NOR"):
        count = int(digits[0])
        inputs = [pin(chr(ord("A") + index)) for index in range(count)]
        tree = ("and" if family in ("AND", "NAND") else "or", inputs)
        return {"Y": tree if family in ("AND", "OR") else ("not", [tree])}
    inner, outer = ("and", "or") if family.startswith("AO") else ("or", "and")
    groups = []
    for names in group_pins(digits, inputs):
        groups.append(pin(names[0]) if len(names) == 1 else (inner, [pin(name) for name in names]))
    tree = (outer, groups)
    return {"Y": ("not", [tree]) if family in ("AOI", "OAI") else tree}


def evaluate(tree, values):
    kind, body = tree
    if kind == "pin":
        return values[body]
    if kind == "const":
        return body
    if kind == "not":
        return 1 - evaluate(body[0], values)
    results = [evaluate(item, values) for item in body]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    if kind == "xor":
        return results[0] ^ results[1]
    raise ValueError(kind)


def tree_pins(tree, found=None):
    found = set() if found is None else found
    kind, body = tree
    if kind == "pin":
        found.add(body)
    elif kind != "const":
        for item in body:
            tree_pins(item, found)
    return found


def check_structures(bases, library):
    """Every modelled cell must equal its Liberty function on every input combination."""
    for base in sorted(bases):
        entry = library.get(base)
        built = structure(base, entry["inputs"] if entry else None)
        if built is None or entry is None:
            raise SystemExit(f"model: no structure or no Liberty entry for cell {base}")
        if set(built) != set(entry["outputs"]):
            raise SystemExit(f"model: cell {base} outputs {sorted(built)} against Liberty {sorted(entry['outputs'])}")
        pins = sorted(entry["inputs"])
        for output, tree in built.items():
            reference = cells.parse(entry["outputs"][output])
            if not tree_pins(tree) <= set(pins) or not tree_pins(reference) <= set(pins):
                raise SystemExit(f"model: cell {base} pin {output} uses pins outside {pins}")
            for bits in itertools.product((0, 1), repeat=len(pins)):
                values = dict(zip(pins, bits))
                if evaluate(tree, values) != evaluate(reference, values):
                    raise SystemExit(f"model: cell {base} pin {output} differs from Liberty at {values}")


def unchanged(built, inputs, pins, faulty_pin, value, canonical):
    """Whether a cell whose inputs share nets computes every output as before with FAULTY_PIN stuck at VALUE.

    The check runs over the values of the distinct nets, so that a pin tied to the same net as another can be
    proven redundant where the cell alone decides it."""
    nets = sorted({canonical(pins[pin][0]) for pin in inputs})
    for bits in itertools.product((0, 1), repeat=len(nets)):
        level = dict(zip(nets, bits))
        good = {pin: level[canonical(pins[pin][0])] for pin in inputs}
        faulty = dict(good, **{faulty_pin: value})
        if any(evaluate(tree, good) != evaluate(tree, faulty) for tree in built.values()):
            return False
    return True


# CHAIN DESCRIPTION
def read_chains(path, prefix):
    """Instances on the scan path of this module: {instance: kind}, and the chains' flop order."""
    elements = {}
    flops = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 8 and fields[0].isdigit():
                kind, name = fields[1], fields[2]
                if prefix is None:
                    if re.match(r"u_part\d\.", name):
                        continue
                else:
                    if not name.startswith(prefix):
                        continue
                    name = name[len(prefix):]
                elements[name] = kind
                if kind == "flop":
                    flops.append(name)
    if not flops:
        raise SystemExit(f"model: no scan flops for this module in {path}")
    return elements, flops


# MODEL
class Builder:
    def __init__(self, module, design, library, chain_elements, chain_flops, role_of_input, gate_test_enable):
        self.module = module
        self.design = design
        self.library = library
        self.chain_elements = chain_elements
        self.flop_index = {name: index for index, name in enumerate(chain_flops)}
        self.flop_names = chain_flops
        self.role_of_input = role_of_input
        self.gate_test_enable = gate_test_enable
        self.nodes = []             # [type, fanins, argument]
        self.stem = {}              # net bit: node
        self.sites = []             # [node, pre0, pre1, name]
        self.pending = []           # (node, net) to connect once every driver exists
        self.observe = {}           # flop index: next-state node
        self.flop_node = {}
        self.gates = {}             # clock gate instance: open node
        self.gate_pins = {}         # clock gate instance: (enable node, test enable node)
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.sinks = []             # (node, kind): inputs of register files (M) and non-scan cells (N)

    def add(self, kind, fanins=(), argument=None):
        self.nodes.append([kind, list(fanins), argument])
        return len(self.nodes) - 1

    def canonical(self, bit):
        seen = 0
        drivers = self.design.drivers[self.module.name]
        while bit in drivers and drivers[bit][0] == "assign":
            bit = drivers[bit][1]
            seen += 1
            if seen > 100:
                raise SystemExit(f"model: assign loop at {bit}")
        return bit

    def net_node(self, bit):
        bit = self.canonical(bit)
        if bit == "1'b0":
            return self.constant(0)
        if bit == "1'b1":
            return self.constant(1)
        if bit.startswith("1'b"):
            return self.add(XSRC)
        node = self.stem.get(bit)
        if node is None:
            node = self.add(BUF)
            self.pending.append((node, bit))
            self.stem[bit] = node
        return node

    def constant(self, value):
        return self.add(CONST1 if value else CONST0)

    def branch(self, bit, name, kind=BUF, flags="-"):
        node = self.add(kind, [self.net_node(bit)])
        self.sites.append([node, SIMULATE, SIMULATE, name, flags])
        return node

    def build_tree(self, tree, pins):
        kind, body = tree
        if kind == "pin":
            return pins[body]
        if kind == "const":
            return self.constant(body)
        children = [self.build_tree(item, pins) for item in body]
        code = {"not": NOT, "and": AND, "or": OR, "xor": XOR}[kind]
        return self.add(code, children)

    def output_pin(self, bit, node, name):
        """Name the node that drives net BIT as the output pin's fault site."""
        if not bit:
            self.sites.append([node, SIMULATE, SIMULATE, name, "-"])
            return
        bit = self.canonical(bit)
        existing = self.stem.get(bit)
        if existing is None:
            self.stem[bit] = node
        else:
            self.nodes[existing] = [BUF, [node], None]
        self.sites.append([node, SIMULATE, SIMULATE, name, "-"])

    def build(self, macros, clock_cells):
        module_inputs(self)
        for index, (cell, name, pins) in enumerate(self.module.instances):
            if cell in self.design.modules:
                self.sub_instance(cell, name, pins)
            elif cell in macros:
                self.macro(cell, name, pins, macros[cell])
            elif cells.is_sequential(cell):
                self.sequential(cell, name, pins)
            elif index in clock_cells:
                self.clock_cell(cell, name, pins)
            else:
                self.combinational(cell, name, pins)
        module_outputs(self)

    def clock_cell(self, cell, name, pins):
        """A cell of the clock network: its pins are fault sites, its output carries no pattern value."""
        base = cells.base_name(cell)
        for pin in self.library[base]["inputs"]:
            self.branch(pins[pin][0], f"{name}/{pin}")
        for output in structure(base):
            bits = pins.get(output) or []
            self.output_pin(bits[0] if bits else None, self.add(CLKNET), f"{name}/{output}")

    def combinational(self, cell, name, pins):
        base = cells.base_name(cell)
        built = structure(base)
        if built is None:
            raise SystemExit(f"model: cell {cell} ({name}) has no model")
        inputs = {}
        nets = [self.canonical(pins[pin][0]) for pin in self.library[base]["inputs"] if pins.get(pin)]
        for pin in self.library[base]["inputs"]:
            bits = pins.get(pin)
            if not bits:
                raise SystemExit(f"model: input {pin} of {name} is unconnected")
            shared = "-"
            if nets.count(self.canonical(bits[0])) > 1:
                shared = "D" + "".join(str(value) for value in (0, 1)
                                       if unchanged(built, self.library[base]["inputs"], pins, pin, value, self.canonical))
            inputs[pin] = self.branch(bits[0], f"{name}/{pin}", flags=shared)
        for output, tree in built.items():
            node = self.build_tree(tree, inputs)
            if self.nodes[node][0] in (CONST0, CONST1) or node in inputs.values():
                node = self.add(BUF, [node])
            bits = pins.get(output) or []
            self.output_pin(bits[0] if bits else None, node, f"{name}/{output}")

    def sequential(self, cell, name, pins):
        base = cells.base_name(cell)
        if base.startswith("SDFH") and name in self.flop_index:
            index = self.flop_index[name]
            data = self.branch(pins["D"][0], f"{name}/D")
            enable = self.branch(pins["SE"][0], f"{name}/SE")
            scan = self.branch(pins["SI"][0], f"{name}/SI")
            self.branch(pins["CLK"][0], f"{name}/CLK")
            state = self.add(FLOP, argument=index)
            self.flop_node[index] = state
            selected = self.add(MUX, [enable, data, scan])
            self.observe[index] = [self.add(NOT, [selected]), pins["CLK"][0]]
            self.output_pin(pins["QN"][0], state, f"{name}/QN")
            return
        if base.startswith("ICG"):
            enable = self.branch(pins["ENA"][0], f"{name}/ENA")
            test = self.branch(pins["SE"][0], f"{name}/SE")
            self.branch(pins["CLK"][0], f"{name}/CLK")
            if self.gate_test_enable == "scan_en":
                # Analysis copy: the test enable follows scan_en, which is low in capture.
                self.nodes[test] = [BUF, [self.add(CONST0)], None]
            self.gates[name] = self.add(OR, [enable, test])
            self.gate_pins[name] = (enable, test)
            node = self.add(CLKNET)
            self.output_pin(pins["GCLK"][0], node, f"{name}/GCLK")
            return
        # Non-scan flops, latches and unlisted scan cells hold no pattern value in capture.
        for pin, bits in pins.items():
            if pin in netlist.CELL_OUTPUTS:
                continue
            if bits:
                self.sinks.append((self.branch(bits[0], f"{name}/{pin}"), "N"))
        for pin in ("QN", "Q"):
            if pins.get(pin):
                self.output_pin(pins[pin][0], self.add(XSRC), f"{name}/{pin}")

    def macro(self, cell, name, pins, ports):
        for pin, bits in pins.items():
            direction = ports.get(pin, ("input", 0))[0]
            for offset, bit in enumerate(bits):
                label = f"{name}/{pin}[{len(bits) - 1 - offset}]" if len(bits) > 1 else f"{name}/{pin}"
                if direction == "output":
                    self.output_pin(bit, self.add(XSRC), label)
                else:
                    self.sinks.append((self.branch(bit, label), "M"))

    def sub_instance(self, cell, name, pins):
        sub = self.design.modules[cell]
        connections = []
        for port in sub.port_order:
            direction, port_bits = sub.ports[port]
            bits = pins.get(port, [])
            if bits and len(bits) != len(port_bits):
                raise SystemExit(f"model: {name}.{port} has {len(bits)} bits for {len(port_bits)}")
            for offset, port_bit in enumerate(port_bits):
                bit = bits[offset] if bits else None
                if direction == "input":
                    connections.append((port_bit, self.net_node(bit) if bit else self.add(XSRC), bit))
                elif bit:
                    node = self.add(SUBOUT, argument=(len(self.instances), port_bit))
                    existing = self.stem.get(self.canonical(bit))
                    if existing is None:
                        self.stem[self.canonical(bit)] = node
                    else:
                        self.nodes[existing] = [BUF, [node], None]
        self.instances.append((name, cell, connections))


# CLOCK NETWORK
# A clock net carries a pair of values, at the scan clock's low and high phase, in the test setup. Nets reached
# from a clock port or a clock gate's output through combinational cells are clock nets.
CLOCK_PINS = {"CLK", "rclk", "wclk", "clk"}


class ClockNetwork:
    def __init__(self, module, design, macros, clock_ports, test_mode_bits, scan_en_bits, sub_clock_port):
        self.module = module
        self.design = design
        self.loads = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                if design.is_output(cell, pin):
                    continue
                for bit in bits:
                    self.loads.setdefault(bit, []).append((index, pin))
        for port in module.port_order:
            direction, bits = module.ports[port]
            if direction == "output":
                for bit in bits:
                    self.loads.setdefault(bit, []).append((None, bit))
        self.macros = macros
        self.sub_clock_port = sub_clock_port
        self.value = {}            # clock net: (low phase, high phase)
        self.cells = set()         # instance indexes of clock-network cells
        self.constant = {}         # data net: test-setup constant (test_mode tree, scan_en tree in shift)
        for bit, value in clock_ports.items():
            self.value[bit] = value
        for bit in test_mode_bits:
            self.constant[bit] = 1
        self.shift_enable = {bit: 1 for bit in scan_en_bits}
        self.tree_values(self.constant)
        self.tree_values(self.shift_enable)
        self.propagate()

    def output_bits(self, cell, pins):
        return [(pin, bits[0]) for pin, bits in pins.items() if bits and self.design.is_output(cell, pin)]

    def tree_values(self, values):
        """Constants through buffers and inverters."""
        work = list(values)
        while work:
            bit = work.pop()
            for index, pin in self.loads.get(bit, []):
                if index is None:
                    continue
                cell, name, pins = self.module.instances[index]
                base = cells.base_name(cell)
                if re.match(r"(BUF|HB|INV|CKINV)", base) and pin == "A":
                    out = pins["Y"][0]
                    values[out] = values[bit] ^ (1 if "INV" in base else 0)
                    work.append(out)

    def propagate(self):
        work = list(self.value)
        while work:
            bit = work.pop()
            for index, pin in self.loads.get(bit, []):
                if index is None:
                    continue
                cell, name, pins = self.module.instances[index]
                if cell in self.design.modules or cell in self.macros or cells.is_sequential(cell):
                    if cells.base_name(cell).startswith("ICG") and pin == "CLK":
                        self.cells.add(index)
                        out = pins["GCLK"][0]
                        if out not in self.value:
                            self.value[out] = self.value[bit]
                            work.append(out)
                    continue
                self.cells.add(index)
                for output, tree in structure(cells.base_name(cell)).items():
                    out = pins[output][0]
                    pair = self.evaluate(index, output)
                    if self.value.get(out) != pair:
                        self.value[out] = pair
                        work.append(out)

    def pin_value(self, bit, phase):
        if bit in self.value:
            return self.value[bit][phase]
        return self.constant.get(bit)

    def evaluate(self, index, output, forced=None):
        """(low, high) of one output of a clock cell; None where a data input is not a known constant."""
        cell, name, pins = self.module.instances[index]
        tree = structure(cells.base_name(cell))[output]
        result = []
        for phase in (0, 1):
            values = {}
            for pin in tree_pins(tree):
                if forced and pin in forced:
                    value = forced[pin]
                    values[pin] = value[phase] if isinstance(value, tuple) else value
                    continue
                value = self.pin_value(pins[pin][0], phase)
                values[pin] = 0 if value is None else value
            result.append(evaluate(tree, values))
        return tuple(result)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True, help="module to model")
    parser.add_argument("--chains", required=True, help="scan chain description of the level")
    parser.add_argument("--prefix", default=None, help="instance prefix of this module in the description")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--gate-test-enable", choices=["test_mode", "scan_en"], default="test_mode")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    write_model(arguments)


def write_model(arguments):
    modules = {}
    for path in arguments.netlist:
        modules.update(netlist.read(path))
    macros = netlist.macro_ports(arguments.macros)
    design = netlist.Design(modules, macros)
    module = modules[arguments.top]
    library = cells.read_functions()
    LIBRARY_INPUTS.update({base: entry["inputs"] for base, entry in library.items()})
    used = {cells.base_name(cell) for cell, _, _ in module.instances
            if cell not in modules and cell not in macros and not cells.is_sequential(cell)}
    check_structures(used, library)
    elements, flops = read_chains(arguments.chains, arguments.prefix)
    is_top = any(cell in modules for cell, _, _ in module.instances)

    def role(bit):
        port = bit.split("[")[0]
        if port in ("clk_core", "clk_reg", "clk_scan"):
            return "clock"
        if port in ("test_mode", "scan_en", "scan_in"):
            return port
        return "pi"

    input_bits = [bit for port in module.port_order if module.ports[port][0] == "input"
                  for bit in module.ports[port][1]]
    if is_top:
        clock_ports = {"clk_core": (0, 0), "clk_reg": (0, 0), "clk_scan": (0, 1)}
    else:
        clock_ports = {"clk_core": (0, 1)}
    clock_ports = {bit: value for bit, value in clock_ports.items() if bit in input_bits}
    test_bits = [bit for bit in input_bits if bit == "test_mode"]
    enable_bits = [bit for bit in input_bits if bit == "scan_en"]
    network = ClockNetwork(module, design, macros, clock_ports, test_bits, enable_bits, "clk_core")

    builder = Builder(module, design, library, elements, flops, role, arguments.gate_test_enable)
    builder.build(macros, network.cells)
    classify(builder, network, elements, macros, is_top, arguments.gate_test_enable)
    write(builder, arguments.out, arguments.top)


def module_inputs(builder):
    module = builder.module
    for port in module.port_order:
        direction, bits = module.ports[port]
        if direction != "input":
            continue
        for bit in bits:
            node = builder.add(IN, argument=len(builder.inputs))
            builder.inputs.append((node, builder.role_of_input(bit), bit))
            if bit in builder.stem:
                builder.nodes[builder.stem[bit]] = [BUF, [node], None]
            else:
                builder.stem[bit] = node


def module_outputs(builder):
    module = builder.module
    for port in module.port_order:
        direction, bits = module.ports[port]
        if direction == "output":
            for bit in bits:
                role = "scan_out" if bit.startswith("scan_out[") else "po"
                builder.outputs.append((builder.net_node(bit), role, bit))
    for node, bit in builder.pending:
        if builder.nodes[node][1] or builder.nodes[node][0] != BUF:
            continue
        builder.nodes[node] = [XSRC, [], None]
        print(f"model: net {bit} of {module.name} has no driver, taken as unknown", file=sys.stderr)


# FAULT CLASSES FROM THE STRUCTURE
def classify(builder, network, elements, macros, is_top, gate_test_enable):
    module = builder.module
    instances = module.instances
    drivers = builder.design.drivers[module.name]
    sites = {site[3]: site for site in builder.sites}

    def mark(name, pre0, pre1):
        site = sites.get(name)
        if site is None:
            raise SystemExit(f"model: no fault site {name}")
        site[1], site[2] = pre0, pre1

    def driver_instance(bit):
        driver = drivers.get(builder.canonical(bit))
        if driver is None or driver[0] != "pin":
            return None, None
        return driver[1], driver[2]

    # Clock sinks below each clock net
    reach = {}

    def reaches_scan(bit):
        if bit in reach:
            return reach[bit]
        reach[bit] = False
        found = False
        for index, pin in network.loads.get(bit, []):
            if index is None:
                continue
            cell, name, pins = instances[index]
            base = cells.base_name(cell)
            if cell in builder.design.modules:
                found |= pin == "clk_core"
            elif base.startswith("SDFH") and pin == "CLK":
                found |= name in builder.flop_index
            elif base.startswith("ICG") and pin == "CLK":
                found |= reaches_scan(pins["GCLK"][0])
            elif index in network.cells and not cells.is_sequential(cell):
                for output in structure(base):
                    found |= reaches_scan(pins[output][0])
            if found:
                break
        reach[bit] = found
        return found

    def stuck_clock(bit, good, faulty):
        if faulty == good:
            return NO_EFFECT
        if faulty[0] == faulty[1] and good[0] != good[1]:
            return CHAIN if reaches_scan(bit) else MACRO_CLOCK
        # A constant clock net changed: follow it through the cells it feeds.
        outcome = NO_EFFECT
        for index, pin in network.loads.get(bit, []):
            if index is None or index not in network.cells:
                continue
            cell, name, pins = instances[index]
            if cells.is_sequential(cell):
                return "K"
            for output in structure(cells.base_name(cell)):
                out = pins[output][0]
                result = stuck_clock(out, network.value.get(out), network.evaluate(index, output, {pin: faulty}))
                if result != NO_EFFECT:
                    outcome = result
        return outcome

    # CLOCK NETWORK SITES
    for index in sorted(network.cells):
        cell, name, pins = instances[index]
        base = cells.base_name(cell)
        if base.startswith("ICG"):
            gated = pins["GCLK"][0]
            code = CHAIN if reaches_scan(gated) else MACRO_CLOCK
            mark(f"{name}/CLK", code, code)
            mark(f"{name}/GCLK", code, code)
            mark(f"{name}/SE", TEST_ENABLE, SIMULATE)
            continue
        for output in structure(base):
            out = pins[output][0]
            good = network.value.get(out) or network.evaluate(index, output)
            for value in (0, 1):
                sites[f"{name}/{output}"][1 + value] = stuck_clock(out, good, (value, value))
            for pin in builder.library[base]["inputs"]:
                for value in (0, 1):
                    faulty = network.evaluate(index, output, {pin: value})
                    sites[f"{name}/{pin}"][1 + value] = stuck_clock(out, good, faulty)

    # Clock pins of sequential cells and register files
    for index, (cell, name, pins) in enumerate(instances):
        base = cells.base_name(cell)
        if cell in macros:
            for pin in pins:
                if pin in CLOCK_PINS:
                    mark(f"{name}/{pin}", MACRO_CLOCK, MACRO_CLOCK)
        elif base.startswith("SDFH"):
            code = CHAIN if name in builder.flop_index else MACRO_CLOCK
            mark(f"{name}/CLK", code, code)
        elif base.startswith("DLL"):
            # Stuck low, the lockup latch stays transparent and the chain still shifts at zero delay.
            mark(f"{name}/CLK", NO_EFFECT, CHAIN)
        elif base.startswith("DFFASRHQN"):
            mark(f"{name}/CLK", MACRO_CLOCK, MACRO_CLOCK)

    # SCAN PATH
    path_cells = set()
    starts = []
    for index, (cell, name, pins) in enumerate(instances):
        kind = elements.get(name)
        if kind == "flop":
            starts.append(pins["SI"][0])
            mark(f"{name}/SI", CHAIN, CHAIN)
            mark(f"{name}/QN", CHAIN, CHAIN)
        elif kind in ("inverter", "buffer", "latch"):
            path_cells.add(index)
            starts.append(pins["A" if "A" in pins else "D"][0])
        elif cell in builder.design.modules:
            starts += [bit for bit in pins.get("scan_in", [])]
    for port in module.port_order:
        if port == "scan_out":
            starts += module.ports[port][1]
    for bit in starts:
        while True:
            index, pin = driver_instance(bit)
            if index is None or index in path_cells:
                break
            cell, name, pins = instances[index]
            if not re.match(r"(BUF|HB|INV)", cells.base_name(cell)):
                break
            path_cells.add(index)
            bit = pins["A"][0]
    for index in path_cells:
        cell, name, pins = instances[index]
        for pin in pins:
            if pin != "CLK":
                mark(f"{name}/{pin}", CHAIN, CHAIN)

    # SCAN ENABLE AND TEST MODE TREES
    # A scan enable pin stuck at its capture value stops the shift; stuck at its shift value it is seen in
    # capture. test_mode stuck low switches the clock muxes to the functional clock, or a clock gate's test
    # enable off.
    for index, (cell, name, pins) in enumerate(instances):
        for pin, bits in pins.items():
            if not bits:
                continue
            label = f"{name}/{pin}"
            bit = bits[0]
            if bit in network.shift_enable:
                shift = network.shift_enable[bit]
                if label in sites and sites[label][1] == SIMULATE and sites[label][2] == SIMULATE:
                    sites[label][1 + (1 - shift)] = CHAIN

    tree_reach = {}

    def test_mode_reach(bit):
        if bit in tree_reach:
            return tree_reach[bit]
        tree_reach[bit] = SIMULATE
        result = SIMULATE
        for index, pin in network.loads.get(bit, []):
            if index is None:
                continue
            cell, name, pins = instances[index]
            base = cells.base_name(cell)
            if index in network.cells and not base.startswith("ICG"):
                return_code = CHAIN
            elif base.startswith("ICG") and pin == "SE":
                return_code = TEST_ENABLE if gate_test_enable == "test_mode" else SIMULATE
            elif cell in builder.design.modules and pin == "test_mode":
                return_code = TEST_ENABLE if gate_test_enable == "test_mode" else SIMULATE
            elif re.match(r"(BUF|HB|INV)", base) and pin == "A":
                return_code = test_mode_reach(pins["Y"][0])
            else:
                return_code = SIMULATE
            if return_code == CHAIN or (return_code == TEST_ENABLE and result == SIMULATE):
                result = return_code
        tree_reach[bit] = result
        return result

    for index, (cell, name, pins) in enumerate(instances):
        base = cells.base_name(cell)
        if not re.match(r"(BUF|HB|INV)", base) or pins["A"][0] not in network.constant:
            continue
        if index in network.cells or index in path_cells:
            continue
        value = network.constant[pins["A"][0]]
        reach_code = test_mode_reach(pins["Y"][0])
        sites[f"{name}/A"][1 + (1 - value)] = reach_code
        sites[f"{name}/Y"][1 + (1 - network.constant[pins["Y"][0]])] = reach_code

    # CLOCK ENABLES OF THE FLOPS
    enable_of = {}
    clock_enable_input = None
    if not is_top:
        clock_enable_input = builder.add(IN, argument=len(builder.inputs))
        builder.inputs.append((clock_enable_input, "clock_enable", "clock_enable"))

    def enable(bit):
        if bit in enable_of:
            return enable_of[bit]
        gates = []
        seen = 0
        while True:
            seen += 1
            if seen > 1000:
                raise SystemExit(f"model: clock path loop at {bit}")
            driver = drivers.get(builder.canonical(bit))
            if driver is None:
                break
            if driver[0] == "port":
                if not is_top and driver[1] == "clk_core":
                    gates.append(clock_enable_input)
                break
            if driver[0] != "pin":
                break
            cell, name, pins = instances[driver[1]]
            base = cells.base_name(cell)
            if base.startswith("ICG"):
                gates.append(builder.gates[name])
                bit = pins["CLK"][0]
                continue
            if driver[1] not in network.cells:
                break
            toggling = [pins[pin][0] for pin in builder.library[base]["inputs"]
                        if network.value.get(pins[pin][0], (0, 0))[0] != network.value.get(pins[pin][0], (0, 0))[1]]
            if len(toggling) != 1:
                break
            bit = toggling[0]
        node = None
        if len(gates) == 1:
            node = gates[0]
        elif gates:
            node = builder.add(AND, gates)
        enable_of[bit] = node
        return node

    for index, (next_node, clock_bit) in builder.observe.items():
        gate = enable(clock_bit)
        if gate is not None:
            next_node = builder.add(MUX, [gate, builder.flop_node[index], next_node])
        builder.observe[index] = next_node

    if is_top:
        for position, (name, cell, connections) in enumerate(builder.instances):
            clock_bit = [bit for port_bit, node, bit in connections if port_bit == "clk_core"][0]
            gate = enable(clock_bit)
            connections.append(("clock_enable", gate if gate is not None else builder.add(CONST1), None))


# MODEL FILE
def write(builder, path, name):
    with open(path, "w") as handle:
        handle.write("gemshorn-dft-model 1\n")
        handle.write(f"module {name}\n")
        handle.write(f"nodes {len(builder.nodes)}\n")
        for kind, fanins, argument in builder.nodes:
            line = [str(kind), str(len(fanins))] + [str(fanin) for fanin in fanins]
            if kind == SUBOUT:
                line += [str(argument[0]), argument[1]]
            elif kind in (IN, FLOP):
                line.append(str(argument))
            handle.write(" ".join(line) + "\n")
        handle.write(f"inputs {len(builder.inputs)}\n")
        for node, role, bit in builder.inputs:
            handle.write(f"{node} {role} {bit}\n")
        handle.write(f"outputs {len(builder.outputs)}\n")
        for node, role, bit in builder.outputs:
            handle.write(f"{node} {role} {bit}\n")
        handle.write(f"flops {len(builder.flop_names)}\n")
        for index, flop in enumerate(builder.flop_names):
            if index not in builder.flop_node:
                raise SystemExit(f"model: scan flop {flop} of the chain description is not in the netlist")
            handle.write(f"{builder.flop_node[index]} {builder.observe[index]} {flop}\n")
        handle.write(f"instances {len(builder.instances)}\n")
        for instance, cell, connections in builder.instances:
            handle.write(f"{instance} {cell} {len(connections)}\n")
            for port_bit, node, bit in connections:
                handle.write(f"{node} {port_bit}\n")
        handle.write(f"gates {len(builder.gates)}\n")
        for gate, node in builder.gates.items():
            enable, test = builder.gate_pins[gate]
            handle.write(f"{node} {enable} {test} {gate}\n")
        handle.write(f"sinks {len(builder.sinks)}\n")
        for node, kind in builder.sinks:
            handle.write(f"{node} {kind}\n")
        handle.write(f"sites {len(builder.sites)}\n")
        for node, pre0, pre1, label, flags in builder.sites:
            handle.write(f"{node} {pre0} {pre1} {flags} {label}\n")
        handle.write("end\n")


if __name__ == "__main__":
    main()
