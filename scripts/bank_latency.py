#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
from collections import deque

# LIBERTY
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|clock|next_state|data_in|clock_gating_integrated_cell)\s*:\s*\"?([^;\"]*)\"?\s*;")

# Scan shift is off in the functional mode, so the scan pins of a flop carry no beat.
SCAN_PINS = {"SI", "SE"}
WRITE_PINS = {"wdata_in", "wen_in", "waddr_in", "wmask_in"}


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.directions = {}
        self.buses = set()
        self.clocks = set()
        self.data = set()


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        master = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "{" in line:
                    match = GROUP.match(line)
                    if match:
                        group, argument = match.groups()
                        stack.append(group)
                        if group == "cell" and len(stack) == 2:
                            master = masters.setdefault(argument.strip(), Master(argument.strip()))
                        elif group in ("pin", "bus") and len(stack) == 3 and master:
                            pin = argument.strip()
                            if group == "bus":
                                master.buses.add(pin)
                        elif group in ("ff", "latch") and master:
                            master.kind = "register"
                        line = line[match.end():]
                    else:
                        stack.extend("?" * line.count("{"))
                if master is not None and ":" in line:
                    match = ATTRIBUTE.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        if key == "direction" and pin and len(stack) == 3:
                            master.directions[pin] = value
                        elif key == "clock" and pin and value == "true":
                            master.clocks.add(pin)
                        elif key in ("next_state", "data_in"):
                            master.data |= set(re.findall(r"[A-Za-z_]\w*", value)) - SCAN_PINS
                        elif key == "clock_gating_integrated_cell":
                            master.kind = "gate"
                for _ in range(line.count("}")):
                    group = stack.pop() if stack else None
                    if len(stack) == 1:
                        master = None
                    if group in ("pin", "bus"):
                        pin = None

    # A cell with a clock and no flop, latch or gate is a macro, which ends every walk.
    for master in masters.values():
        if master.kind == "logic" and master.clocks:
            master.kind = "macro"
    return masters


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;:.=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def constant_bits(token):
    width, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width) if width else 32
    return [("1'b1" if (number >> bit) & 1 else "1'b0", None) for bit in reversed(range(width))]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def name(self):
        return self.take().lstrip("\\")

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # An expression becomes a list of bits, most significant first; a bit is (net, index).
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [(name, index) for index in range(first, last + step, step)]
            self.take("]")
            return [(name, first)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


def read_verilog(path):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    parser = Parser(TOKEN.findall(text))
    modules = {}
    while parser.peek() is not None:
        parser.take("module")
        module = Module(parser.name())
        if parser.peek() == "(":
            parser.take()
            while parser.peek() != ")":
                token = parser.take()
                if token != ",":
                    module.ports.append(token.lstrip("\\"))
            parser.take(")")
        parser.take(";")
        while parser.peek() != "endmodule":
            keyword = parser.peek()
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                parser.take()
                span = parser.range() if parser.peek() == "[" else None
                while True:
                    name = parser.name()
                    if span:
                        module.ranges[name] = span
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if parser.take() == ";":
                        break
            elif keyword == "assign":
                parser.take()
                target = parser.expression(module)
                parser.take("=")
                source = parser.expression(module)
                parser.take(";")
                if len(target) != len(source):
                    raise ValueError(f"{path}: assign of {len(source)} bits to {len(target)}")
                module.assigns += list(zip(target, source))
            else:
                master = parser.name()
                name = parser.name()
                parser.take("(")
                connections = {}
                while parser.peek() != ")":
                    if parser.peek() == ",":
                        parser.take()
                        continue
                    parser.take(".")
                    pin = parser.name()
                    parser.take("(")
                    connections[pin] = parser.expression(module) if parser.peek() != ")" else []
                    parser.take(")")
                parser.take(")")
                parser.take(";")
                module.instances.append((master, name, connections))
        parser.take("endmodule")
        modules[module.name] = module
    return modules


# FLAT DESIGN
# The top's nets and every partition instance's own, joined at the partition's ports.
class Design:
    def __init__(self, masters):
        self.masters = masters
        self.parent = []
        self.instances = []     # (full name, master, [(label, pin, direction, net)])
        self.ports = {}

    def net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def expand(self, modules, module, scope, outside):
        prefix = f"{scope}/" if scope else ""
        nets = dict(outside)

        def bit_net(bit):
            if bit not in nets:
                nets[bit] = self.net()
            return nets[bit]

        for target, source in module.assigns:
            self.join(bit_net(target), bit_net(source))
        for master_name, name, connections in module.instances:
            full = prefix + name
            if master_name in modules:
                inner = modules[master_name]
                mapping = {}
                for pin, bits in connections.items():
                    if pin in inner.ranges:
                        msb, lsb = inner.ranges[pin]
                        step = -1 if msb >= lsb else 1
                        indices = list(range(msb, lsb + step, step))
                    else:
                        indices = [None]
                    if bits and len(bits) != len(indices):
                        raise ValueError(f"{full}.{pin}: {len(bits)} bits on a port of {len(indices)}")
                    for index, bit in zip(indices, bits):
                        mapping[(pin, index)] = bit_net(bit)
                self.expand(modules, inner, full, mapping)
                continue
            master = self.masters.get(master_name)
            if master is None:
                raise ValueError(f"{full}: master {master_name} is in no Liberty file read")
            pins = []
            for pin, bits in connections.items():
                direction = master.directions.get(pin)
                if direction is None:
                    raise ValueError(f"{full}: {master_name} has no pin {pin}")
                # A bus is connected most significant bit first, down to bit 0.
                for offset, bit in enumerate(bits):
                    label = f"{pin}[{len(bits) - 1 - offset}]" if pin in master.buses else pin
                    pins.append((label, pin, direction, bit_net(bit)))
            self.instances.append((full, master, pins))
        if not scope:
            for port in module.ports:
                if port in module.ranges:
                    msb, lsb = module.ranges[port]
                    step = -1 if msb >= lsb else 1
                    for index in range(msb, lsb + step, step):
                        self.ports[f"{port}[{index}]"] = (module.directions[port], bit_net((port, index)))
                else:
                    self.ports[port] = (module.directions[port], bit_net((port, None)))

    def index(self):
        self.driver = [None] * len(self.parent)
        for number, (full, master, pins) in enumerate(self.instances):
            for label, pin, direction, net in pins:
                if direction == "output":
                    self.driver[self.find(net)] = (number, pin)
        for name, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[self.find(net)] = ("port", name)

    # Registers and ports that reach these nets through logic alone, and the logic cells passed.
    def fanin(self, nets):
        found = set()
        cells = []
        seen = set()
        queue = deque(self.find(net) for net in nets)
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver[net]
            if driver is None:
                continue
            if driver[0] == "port":
                found.add(driver)
                continue
            number = driver[0]
            master = self.instances[number][1]
            if master.kind == "logic":
                cells.append(number)
                for label, pin, direction, other in self.instances[number][2]:
                    if direction == "input":
                        queue.append(self.find(other))
            elif master.kind == "register" and driver[1] not in master.clocks:
                found.add(number)
        return found, cells

    def data_nets(self, number):
        full, master, pins = self.instances[number]
        return [net for label, pin, direction, net in pins if pin in master.data]


# LATENCY
def successors_of(predecessors):
    following = {}
    for number, before in predecessors.items():
        for other in before:
            following.setdefault(other, set()).add(number)
    return following


# Register stages of every walk from the source ports into each target pin, up to the horizon. A walk enters a
# register from one of its predecessors, and a register's own hold loop is no stage.
def walks(sources, targets, horizon, following):
    lengths = {target: set() for target in targets}
    layer = set().union(*(following.get(source, set()) for source in sources))
    for stage in range(1, horizon + 1):
        if not layer:
            break
        for target, drivers in targets.items():
            if drivers & layer:
                lengths[target].add(stage)
        layer = set().union(*(following.get(number, set()) for number in layer))
    return lengths


# Registers at each stage of the shortest walks into one pin, the pin register first.
def chain(design, sources, drivers, predecessors, following, stages):
    distance = {}
    layer = set().union(*(following.get(source, set()) for source in sources))
    for stage in range(1, stages + 1):
        for number in layer:
            distance.setdefault(number, stage)
        layer = set().union(*(following.get(number, set()) for number in layer))
    levels = []
    current = {number for number in drivers if distance.get(number) == stages}
    for stage in range(stages, 0, -1):
        levels.append((stage, sorted(design.instances[number][0] for number in current)))
        current = {before for number in current for before in predecessors.get(number, ())
                   if not isinstance(before, tuple) and distance.get(before) == stage - 1}
    return levels


def liberty_files(platform, used):
    library = os.path.join(platform, "lib", "NLDM")
    thresholds = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
    wanted = set()
    for master in used:
        match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if match:
            wanted.add(thresholds[match.group(1)])
    paths = []
    for vt in sorted(wanted):
        # SLVT serves combinational cells alone, so its SEQ library is not read.
        for group in ("AO", "INVBUF", "OA", "SIMPLE") + (() if vt == "SLVT" else ("SEQ",)):
            paths += sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*")))[:1]
    paths += [os.path.join(library, f"{master}.lib") for master in sorted(used) if master.startswith("fakeregfile_")]
    return paths


def analyse(arguments):
    modules = {}
    for path in (arguments.top_netlist, arguments.partition_netlist):
        modules.update(read_verilog(path))
    if arguments.top not in modules:
        raise ValueError(f"no module {arguments.top} in {arguments.top_netlist}")
    used = {master for module in modules.values() for master, _, _ in module.instances} - set(modules)
    paths = liberty_files(arguments.platform, used)
    design = Design(read_liberty(paths))
    design.expand(modules, modules[arguments.top], "", {})
    design.index()
    print(f"read {arguments.top_netlist} and {arguments.partition_netlist}, {len(design.instances)} cells and macros "
          f"in all, with the pins and register data pins of {len(paths)} Liberty files")

    banks = [number for number, (full, master, pins) in enumerate(design.instances) if master.name == arguments.bank]
    if not banks:
        raise ValueError(f"no instance of {arguments.bank}")

    # WRITE PINS
    # Each write pin of each bank, with the registers that reach it through logic alone.
    targets = {}
    tied = set()
    between = {}
    for number in banks:
        full, master, pins = design.instances[number]
        for label, pin, direction, net in pins:
            if pin not in WRITE_PINS:
                continue
            drivers, cells = design.fanin([net])
            targets[(full, label)] = drivers
            between[(full, label)] = {design.instances[cell][1].name for cell in cells}
            if not drivers:
                tied.add((full, label))

    # REGISTERS WITHIN THE HORIZON
    predecessors = {}
    frontier = {driver for drivers in targets.values() for driver in drivers if not isinstance(driver, tuple)}
    for _ in range(arguments.horizon):
        upstream = set()
        for number in frontier:
            if number in predecessors:
                continue
            found, _ = design.fanin(design.data_nets(number))
            found.discard(number)
            predecessors[number] = found
            upstream |= {before for before in found if not isinstance(before, tuple) and before not in predecessors}
        frontier = upstream
    for number in frontier:
        predecessors.setdefault(number, set())
    following = successors_of(predecessors)
    print(f"{len(predecessors)} registers lie within {arguments.horizon} stages of the {len(targets)} write pins "
          f"of {len(banks)} {arguments.bank} banks")

    # WALKS FROM EACH STREAM
    failures = []
    rows = []
    for quadrant in range(arguments.quadrants):
        stream = f"cell{quadrant}"
        for name in (f"{stream}_valid", f"{stream}_last", f"{stream}_data[{arguments.width - 1}]"):
            if name not in design.ports:
                raise ValueError(f"{arguments.top} has no port {name}")
        data = {}
        for bit in range(arguments.width):
            pins = {key: drivers for key, drivers in targets.items() if key[1] == f"wdata_in[{bit}]"}
            for key, found in walks({("port", f"{stream}_data[{bit}]")}, pins, arguments.horizon, following).items():
                data[(key[0], bit)] = found
        enables = walks({("port", f"{stream}_valid")}, {key: drivers for key, drivers in targets.items()
                                                        if key[1] == "wen_in"}, arguments.horizon, following)
        addresses = walks({("port", f"{stream}_valid"), ("port", f"{stream}_last")},
                          {key: drivers for key, drivers in targets.items() if key[1].startswith("waddr_in")},
                          arguments.horizon, following)

        reached = sorted({bank for (bank, bit), found in data.items() if found})
        if not reached:
            failures.append(f"{stream}_data reaches no {arguments.bank} within {arguments.horizon} stages")
        for bank in reached:
            earliest = {bit: min(data[(bank, bit)], default=None) for bit in range(arguments.width)}
            missing = [bit for bit, count in earliest.items() if count is None]
            counts = sorted({count for count in earliest.values() if count is not None})
            longer = sorted({length for bit in range(arguments.width) for length in data[(bank, bit)]
                             if length > min(data[(bank, bit)])})
            enable = enables[(bank, "wen_in")]
            address = set().union(*(found for key, found in addresses.items() if key[0] == bank))
            write = min(enable, default=None)
            rows.append((stream, bank, counts, write, min(address, default=None), longer, sorted(enable - {write})))

            if missing:
                failures.append(f"{bank}: wdata_in bits {missing[:8]} not reached from {stream}_data")
            if len(counts) > 1:
                odd = [bit for bit, count in earliest.items() if count is not None and count != counts[0]]
                failures.append(f"{bank}: the data bits take {counts} stages (bits {odd[:8]} differ from bit 0)")
            if write is None:
                failures.append(f"{bank}: wen_in not reached from {stream}_valid within {arguments.horizon} stages")
            elif counts and write != counts[0]:
                failures.append(f"{bank}: the write enable takes {write} stages and the data {counts[0]}")
            worst = max(counts + ([write] if write is not None else []), default=0)
            if worst > arguments.limit:
                failures.append(f"{bank}: {worst} cycles from {stream} to the bank write, over {arguments.limit}")
            for length in longer:
                if length <= arguments.limit:
                    failures.append(f"{bank}: a second data path of {length} stages")

    # PIN REGISTERS
    # Buffers, inverters and hold buffers may stand between a pin register and its pin, nothing else.
    passed = set()
    for key, names in sorted(between.items()):
        if key in tied:
            continue
        logic = sorted(name for name in names if not re.match(r"^(BUF|INV|HB)", name))
        passed |= names
        if logic:
            failures.append(f"{key[0]}/{key[1]}: logic between the pin register and the pin ({', '.join(logic)})")
    for key in sorted(tied):
        if not key[1].startswith("wmask_in"):
            failures.append(f"{key[0]}/{key[1]}: driven by no register")

    # REPORT
    print()
    print(f"{'stream':<7} {'bank':<58} {'data':>5} {'enable':>7} {'address':>8}  longer walks: data; enable")
    for stream, bank, counts, write, address, longer, enable_longer in rows:
        print(f"{stream:<7} {bank:<58} {','.join(map(str, counts)) or '-':>5} {write or '-':>7} {address or '-':>8}  "
              f"{','.join(map(str, longer)) or 'none'}; {','.join(map(str, enable_longer)) or 'none'}")

    if rows and rows[0][2]:
        stream, bank, counts, write, address = rows[0][:5]
        shown = [(f"{stream}_data[0]", "wdata_in[0]", counts[0], {("port", f"{stream}_data[0]")}),
                 (f"{stream}_valid", "wen_in", write, {("port", f"{stream}_valid")}),
                 (f"{stream}_valid, {stream}_last", "waddr_in[0]", address,
                  {("port", f"{stream}_valid"), ("port", f"{stream}_last")})]
        for source, pin, stages, ports in shown:
            if not stages:
                continue
            print()
            print(f"shortest walk from {source} to {bank}/{pin}, pin register first:")
            for stage, names in chain(design, ports, targets[(bank, pin)], predecessors, following, stages):
                print(f"  {stage}  {' '.join(names[:4])}{' ...' if len(names) > 4 else ''}")
    print()
    print(f"cells between the pin registers and the write pins: {', '.join(sorted(passed)) or 'none'}")
    if tied:
        print(f"write pins tied, with no register: {', '.join(sorted({key[1].split('[')[0] for key in tied}))}")
    print(f"A count is the number of register stages from the port to the bank pin, the spine's input port "
          f"register being the first, so the bank takes the write that many edges after the port register took "
          f"the beat. The data is counted from each bit of cellN_data to the same bit of every bank that it "
          f"reaches, and the enable from cellN_valid. The address is counted from cellN_valid and cellN_last and is "
          f"not held to the limit: it is the write counter's value, which a beat moves for the beat after it. Walks "
          f"of up to {arguments.horizon} stages are followed. A walk ends at a macro, and a register's clock, scan "
          f"and asynchronous pins are not followed.")

    for failure in failures:
        print(f"FAIL {failure}")
    worst = max((max(row[2] + [row[3] or 0]) for row in rows if row[2]), default=None)
    print(f"bank_latency: {'FAIL' if failures else 'PASS'} ({worst if worst else 'no'} cycles from the input port "
          f"to the bank write, limit {arguments.limit})")
    return 1 if failures else 0


# SELF-TEST
# The check must fail on a partition copy with one more register ahead of one bank's top data bit, and on the
# design as it is with the limit lowered to 3.
def insert_stage(source, target, bank, width):
    with open(source) as handle:
        text = handle.read()
    macro = re.search(r"^\s*" + re.escape(bank) + r"\s+(\\\S+|\S+)\s*\(", text, re.M)
    if not macro:
        raise ValueError(f"no {bank} in {source}")
    body = text[macro.end():text.index(";", macro.end())]
    net = re.search(r"\.wdata_in\(\{\s*([^,\s]+)", body).group(1)
    clock = re.search(r"\.wclk\(([^)\s]+)\)", body).group(1)

    # The bit's pin register, or a buffer behind it, now drives a new net, and a flop and an inverter restore it.
    driver = re.search(r"\.(?:Y|QN|Q)\(" + re.escape(net) + r"\)", text)
    if not driver:
        raise ValueError(f"no driver of {net} in {source}")
    text = text[:driver.start()] + driver.group(0).replace(net, "selftest_early") + text[driver.end():]
    stage = (f" wire selftest_early;\n wire selftest_late;\n"
             f" DFFHQNx1_ASAP7_75t_R selftest_stage (.CLK({clock}),\n    .D(selftest_early),\n    .QN(selftest_late));\n"
             f" INVx1_ASAP7_75t_R selftest_restore (.A(selftest_late),\n    .Y({net}));\n")
    closing = text.rindex("endmodule")
    with open(target, "w") as handle:
        handle.write(text[:closing] + stage + text[closing:])
    return f"{macro.group(1).lstrip(chr(92))}/wdata_in[{width - 1}]"


def self_test(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    copy = os.path.join(arguments.work, "osd_part.extra_stage.v")
    pin = insert_stage(arguments.partition_netlist, copy, arguments.bank, arguments.width)
    base = [sys.executable, os.path.abspath(__file__), "--top-netlist", arguments.top_netlist,
            "--platform", arguments.platform, "--horizon", str(arguments.horizon)]
    cases = [(f"a partition copy with one more register before {pin}",
              base + ["--partition-netlist", copy, "--limit", str(arguments.limit)]),
             ("the design as it is against a limit of 3 cycles",
              base + ["--partition-netlist", arguments.partition_netlist, "--limit", "3"])]
    missed = 0
    for label, command in cases:
        result = subprocess.run(command, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith(("FAIL", "bank_latency:"))]
        caught = result.returncode == 1 and any(line.startswith("bank_latency: FAIL") for line in lines)
        missed += not caught
        print(f"{label}: {'fails as it must' if caught else 'NOT CAUGHT'}")
        for line in lines if len(lines) <= 7 else lines[:6] + ["..."] + lines[-1:]:
            print(f"  {line}")
    os.remove(copy)
    print(f"bank_latency self-test: {'FAIL' if missed else 'PASS'} ({len(cases) - missed} of {len(cases)} bad inputs caught)")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Register stages from the spine's cell ports to the cell banks' write pins.")
    parser.add_argument("--top-netlist", default="build/gemshorn/final.v")
    parser.add_argument("--partition-netlist", default="build/osd_part/final.v")
    parser.add_argument("--top", default="gemshorn")
    parser.add_argument("--bank", default="fakeregfile_128x64")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--quadrants", type=int, default=4)
    parser.add_argument("--width", type=int, default=64)
    parser.add_argument("--limit", type=int, default=5, help="most cycles from the input port to the bank write")
    parser.add_argument("--horizon", type=int, default=10, help="longest walk followed, in register stages")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/checks/bank_latency")
    arguments = parser.parse_args()
    try:
        return self_test(arguments) if arguments.self_test else analyse(arguments)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        print("bank_latency: FAIL (the netlists could not be read)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
