#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import netlist  # noqa: E402

PARTITION = "osd_part"
TOP = "gemshorn"
CELL_BANK = "fakeregfile_128x64"
SCRATCH_BANK = "fakeregfile_32x46"
ROW_BUFFER = "fakeregfile_64x64"
KIND_NAMES = {CELL_BANK: "cell bank", SCRATCH_BANK: "scratch bank", ROW_BUFFER: "row buffer"}
MACROS = {PARTITION: (CELL_BANK, SCRATCH_BANK), TOP: (ROW_BUFFER,)}
MACRO_COUNTS = {CELL_BANK: 4, SCRATCH_BANK: 8, ROW_BUFFER: 4, PARTITION: 4}

# Write mask bits that the design ties to 1. They have no pin register, so there is no path to check.
TIED_MASK = {CELL_BANK: range(64), ROW_BUFFER: range(64), SCRATCH_BANK: range(30)}

# BIST REGISTER NAMES
# Matched against register names without the suffix that synthesis adds ($_DFF_P_ and the like). Each group
# must find at least as many registers as the RTL has, so that names lost in synthesis fail the check.
BIST_NAMES = [
    ("controller", re.compile(r"^u_bist\.")),
    ("bist_ registers", re.compile(r"(^|\.)bist_\w+(\[\d+\])?$")),
    ("collar compare", re.compile(r"\.u_(collar|scratch)\.((check|expect)_(pin|macro|capture)|fail)$")),
    ("row buffer compare", re.compile(r"\.u_row_buffer\.expect_(read|value)\[\d+\]$")),
    ("other bist names", re.compile(r"bist", re.I)),
]
BIST_COUNTS = {
    PARTITION: {"bist_ registers": 37, "collar compare": 84},
    TOP: {"controller": 1, "bist_ registers": 160, "row buffer compare": 24},
}

# Scan pins are quiet in the functional modes, so a capture register is reached at its D pin.
DATA_PIN = "D"
SCAN_PINS = ("SI", "SE")
PASSING = ("buffer", "inverter")
COMBINATIONAL = ("buffer", "inverter", "logic")


class CheckError(Exception):
    pass


# LIBERTY
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|function|clock|bit_width|bus_type|clock_gating_integrated_cell)'
                       r'\s*:\s*"?([^;"]*)"?\s*;')


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.bus_types = {}
        self.groups = set()
        self.clock_gate = False
        self.memory = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(paths):
    masters = {}
    widths = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        master = None
        pin = None
        group_name = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "{" in line:
                    match = GROUP.match(line)
                    if match:
                        group, argument = match.group(1), match.group(2).strip()
                        stack.append(group)
                        if group == "cell":
                            master = masters.setdefault(argument, Master(argument))
                        elif group in ("pin", "bus") and master and stack[-2] == "cell":
                            pin = argument
                        elif group in ("ff", "latch", "statetable") and master:
                            master.groups.add(group)
                        elif group == "memory" and master:
                            master.memory = True
                        elif group == "type":
                            group_name = argument
                        line = line[match.end():]
                    else:
                        stack.extend("?" * line.count("{"))
                elif ":" in line:
                    match = ATTRIBUTE.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        if pin and stack[-1] in ("pin", "bus"):
                            if key == "direction":
                                master.directions[pin] = value
                            elif key == "function":
                                master.functions[pin] = value
                            elif key == "clock" and value == "true":
                                master.clocks.add(pin)
                            elif key == "bus_type":
                                master.bus_types[pin] = value
                        elif key == "clock_gating_integrated_cell" and master:
                            master.clock_gate = True
                        elif key == "bit_width" and stack and stack[-1] == "type":
                            widths[group_name] = int(value)
                for _ in range(line.count("}")):
                    group = stack.pop() if stack else None
                    if group == "cell":
                        master = None
                    if group in ("pin", "bus"):
                        pin = None
    for master in masters.values():
        master.widths = {pin: widths.get(kind) for pin, kind in master.bus_types.items()}
        master.kind = classify(master)
    return masters


# Buffers and inverters are found by their function as well as their name.
def classify(master):
    if master.memory:
        return "macro"
    if master.clock_gate:
        return "clock gate"
    if "ff" in master.groups:
        return "register"
    if "latch" in master.groups:
        return "latch"
    if master.groups:
        return "state table"
    inputs, outputs = master.inputs(), master.outputs()
    if not inputs and len(outputs) == 1 and master.functions.get(outputs[0]) in ("0", "1"):
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = master.functions.get(outputs[0], "").replace(" ", "")
        if function == inputs[0] and re.match(r"(BUF|HB)", master.name):
            return "buffer"
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})") and re.match(r"(INV|CKINV)", master.name):
            return "inverter"
    return "logic"


def liberty_files(platform, used):
    library = os.path.join(platform, "lib", "NLDM")
    thresholds = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
    paths = []
    suffixes = (re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", name) for name in used)
    for vt in sorted({thresholds[suffix.group(1)] for suffix in suffixes if suffix}):
        # No SLVT flop or clock gate is ever placed, so one in a netlist is left unread and stops the check.
        for group in ("AO", "INVBUF", "OA", "SIMPLE") + (() if vt == "SLVT" else ("SEQ",)):
            found = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*")))
            if not found:
                raise CheckError(f"no {group} {vt} Liberty file in {library}")
            paths.append(found[0])
    for name in sorted(used):
        if name.startswith("fakeregfile_"):
            path = os.path.join(library, f"{name}.lib")
            if not os.path.isfile(path):
                raise CheckError(f"no Liberty file {path}")
            paths.append(path)
    return paths


# NETLIST
class Level:
    def __init__(self, name, path, module, masters, blocks):
        self.name = name
        self.path = path
        self.cells = []          # (master, kind, instance, {pin: bits}, output pins)
        self.driver = {}         # net: (cell, pin), ("port", name) or ("constant", value)
        self.loads = collections.defaultdict(list)
        self.ports = module.ports
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for master, name, pins in module.instances:
            if master in blocks:
                directions = {pin: direction for pin, (direction, _) in blocks[master].ports.items()}
                kind = "block"
            elif master in masters:
                directions = masters[master].directions
                kind = masters[master].kind
            else:
                raise CheckError(f"{path}: cell {master} of {name} is in no Liberty file read")
            index = len(self.cells)
            outputs = {pin for pin, direction in directions.items() if direction == "output"}
            self.cells.append((master, kind, name, pins, outputs))
            for pin, bits in pins.items():
                if pin not in directions:
                    raise CheckError(f"{path}: {name} connects pin {pin}, which {master} does not have")
                for bit in bits:
                    if pin in outputs:
                        if bit.startswith("1'b") or bit in self.driver:
                            raise CheckError(f"{path}: {name}.{pin} drives {bit}, which has another driver")
                        self.driver[bit] = (index, pin)
                    else:
                        if bit.startswith("1'b"):
                            self.driver[bit] = ("constant", bit)
                        self.loads[bit].append((index, pin))
        if module.assigns:
            raise CheckError(f"{path}: {len(module.assigns)} assign statements, which the walks do not follow")

    def output_nets(self, index):
        master, kind, name, pins, outputs = self.cells[index]
        return [bit for pin, bits in pins.items() if pin in outputs for bit in bits]

    def input_nets(self, index):
        master, kind, name, pins, outputs = self.cells[index]
        return [bit for pin, bits in pins.items() if pin not in outputs for bit in bits]

    def describe(self, end):
        if end[0] in ("port", "constant", "undriven"):
            return f"{end[0]} {end[1]}"
        master, kind, name = self.cells[end[1]][:3]
        return f"{kind} {master} {name}"


def register_name(name):
    return name.split("$")[0]


def pattern(name):
    return re.sub(r"\[\d+\]", "[*]", register_name(name))


def read_netlist(path, wanted):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    try:
        modules = netlist.read(path)
    except netlist.NetlistError as error:
        raise CheckError(f"{path}: {error}")
    if wanted not in modules:
        raise CheckError(f"{path} holds no module {wanted}")
    return modules[wanted]


# Registers and other ends that reach these nets through logic alone, and the cells passed
def fanin(level, nets):
    ends, cells, seen = set(), set(), set()
    queue = collections.deque(nets)
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        driver = level.driver.get(net)
        if driver is None:
            ends.add(("undriven", net))
        elif driver[0] in ("port", "constant"):
            ends.add(driver)
        elif level.cells[driver[0]][1] in COMBINATIONAL:
            cells.add(driver[0])
            queue.extend(level.input_nets(driver[0]))
        else:
            ends.add(("cell", driver[0]))
    return ends, cells


# From a net back through buffers and inverters to whatever drives it
def walk_back(level, net):
    passed = []
    while True:
        driver = level.driver.get(net)
        if driver is None:
            return passed, ("undriven", net)
        if driver[0] in ("port", "constant"):
            return passed, driver
        index = driver[0]
        if level.cells[index][1] not in PASSING:
            return passed, ("cell", index)
        passed.append(index)
        net = level.input_nets(index)[0]


def pin_bits(master, pins, pin):
    bits = pins.get(pin, [])
    if pin not in master.bus_types:
        return [(pin, 0, bit) for bit in bits]
    return [(f"{pin}[{len(bits) - 1 - offset}]", len(bits) - 1 - offset, bit) for offset, bit in enumerate(bits)]


def connected(master, pins, pin, failures):
    width = master.widths.get(pin) or 1
    if len(pins.get(pin, [])) != width:
        failures.append(f"{pin}: {len(pins.get(pin, []))} bits connected, {width} expected")
        return False
    return True


# BIST REGISTERS
# Registers with a BIST name. BIST state enters the partition at its bist_* ports, which must reach such
# registers alone.
def named_registers(level):
    named = set()
    counts = collections.Counter()
    for index, (master, kind, name, pins, outputs) in enumerate(level.cells):
        for label, expression in BIST_NAMES:
            if kind in ("register", "latch") and expression.search(register_name(name)):
                named.add(index)
                counts[label] += 1
                break
    problems = [f"the BIST names '{label}' find {counts[label]} registers, at least {fewest} expected"
                for label, fewest in BIST_COUNTS[level.name].items() if counts[label] < fewest]

    for port, (direction, bits) in level.ports.items():
        if direction != "input" or "bist" not in port:
            continue
        for bit in bits:
            queue, seen = collections.deque([bit]), set()
            while queue:
                net = queue.popleft()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in level.loads[net]:
                    if load != "port" and level.cells[load][1] in COMBINATIONAL:
                        queue.extend(level.output_nets(load))
                    elif load == "port" or load not in named:
                        where = "a port" if load == "port" else level.describe(("cell", load)) + f" pin {pin}"
                        problems.append(f"input port {bit} reaches {where}, not a BIST register")
    return named, counts, problems


# One stage further, the registers that load from the named ones through logic alone, except the macro pin
# registers, which hold the BIST multiplexer by design
def derived_registers(level, named, pin_registers):
    derived = set()
    seen = set()
    queue = collections.deque(net for index in named for net in level.output_nets(index))
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in level.loads[net]:
            if load == "port":
                continue
            kind = level.cells[load][1]
            if kind in COMBINATIONAL:
                queue.extend(level.output_nets(load))
            elif kind in ("register", "latch") and pin not in SCAN_PINS and load not in named | pin_registers:
                derived.add(load)
    return derived


# INPUT SIDE
# Back from each input pin to the register behind it. Buffers and hold buffers pass, and so do inverters:
# the kit's scan flops have only a QN output, so synthesis puts an inverter behind each pin register, and the
# timing repair builds some of its buffering from inverter pairs. None of them has a second input.
def check_inputs(level, index, master, named, report):
    pins = level.cells[index][3]
    failures = []
    registers = {}
    tied = 0
    for pin in master.inputs():
        if pin in master.clocks or not connected(master, pins, pin, failures):
            continue
        for label, bit, net in pin_bits(master, pins, pin):
            passed, end = walk_back(level, net)
            end_kind = level.cells[end[1]][1] if end[0] == "cell" else end[0]
            if pin == "wmask_in" and bit in TIED_MASK[master.name]:
                if end_kind == "tie" and level.cells[end[1]][0].startswith("TIEHI") and not passed:
                    tied += 1
                else:
                    failures.append(f"{label}: tied to 1 in the design, but driven by {level.describe(end)}")
                continue
            for number in passed:
                report["input path cells"][level.cells[number][0]] += 1
            report["inverters on an input path"][sum(level.cells[number][1] == "inverter" for number in passed)] += 1
            if end_kind == "register" and end[1] in named:
                failures.append(f"{label}: driven by BIST register {level.cells[end[1]][2]}")
            elif end_kind == "register":
                registers[label] = end[1]
                report["pin registers"][pattern(level.cells[end[1]][2])] += 1
            elif end_kind == "logic":
                failures.append(f"{label}: {level.describe(end)} between the pin and its register")
            else:
                failures.append(f"{label}: driven by {level.describe(end)}")
    return registers, tied, failures


# READ SIDE
# Forward from each read-data bit through logic to the registers it loads. A cell that leads to BIST registers
# alone is a compare branch. Every other cell lies between the pin and its capture register, and the fan-in of
# its side inputs is followed back to registers.
def trace_read(level, net, named, bist, report):
    region, nets, ends = set(), set(), []
    following = collections.defaultdict(set)
    queue = collections.deque([(net, None)])
    while queue:
        current, source = queue.popleft()
        if current in nets:
            continue
        nets.add(current)
        for load, pin in level.loads[current]:
            if load != "port" and level.cells[load][1] in COMBINATIONAL:
                if source is not None:
                    following[source].add(load)
                region.add(load)
                queue.extend((out, load) for out in level.output_nets(load))
            else:
                ends.append((source, load, pin))

    problems, captures, functional = [], [], set()
    for source, load, pin in ends:
        if load == "port":
            problems.append(f"reaches output port {pin}")
        elif level.cells[load][1] in ("register", "latch") and load in named:
            report["compare registers on the read data"][pattern(level.cells[load][2])] += 1
            continue
        elif level.cells[load][1] == "register" and pin == DATA_PIN:
            captures.append(load)
        else:
            problems.append(f"reaches {level.describe(('cell', load))} pin {pin}")
        if source is not None:
            functional.add(source)
    changed = True
    while changed:
        grown = {cell for cell in region - functional if following[cell] & functional}
        functional |= grown
        changed = bool(grown)
    for cell in region - functional:
        report["compare branch cells"][level.cells[cell][0]] += 1
    for cell in functional:
        report["read path cells"][level.cells[cell][0]] += 1
    if not captures:
        problems.append("reaches no capture register")
    for capture in captures:
        report["capture registers"][pattern(level.cells[capture][2])] += 1

    side_ends, side_cells = fanin(level, [bit for cell in functional for bit in level.input_nets(cell)
                                          if bit not in nets])
    side_registers = set()
    for end in side_ends:
        if end[0] == "cell" and level.cells[end[1]][1] in ("register", "latch"):
            side_registers.add(end[1])
            if end[1] in bist:
                problems.append(f"a side input comes from BIST register {level.cells[end[1]][2]}")
        elif end[0] == "constant" or end[0] == "cell" and level.cells[end[1]][1] == "tie":
            report["constant side inputs"][level.describe(end).split()[1]] += 1
        else:
            problems.append(f"a side input comes from {level.describe(end)}")
    logic = sorted(cell for cell in functional if level.cells[cell][1] == "logic")
    return problems, logic, side_registers, side_cells


def check_reads(level, index, master, pin_registers, named, bist, report):
    pins = level.cells[index][3]
    failures = []
    traces = {}
    for pin in master.outputs():
        if connected(master, pins, pin, failures):
            for label, bit, net in pin_bits(master, pins, pin):
                traces[label] = (bit,) + trace_read(level, net, named, bist, report)

    # FORWARDING MULTIPLEXER
    # Only the scratch loop's multiplexer may follow the macro access. It is known by its inputs: the newest write
    # in flight, which is the bank's own write-data pin register for the same bit, copies of that register one
    # cycle older, and select registers shared by every forwarded bit of the bank.
    candidates = {}
    for label, (bit, problems, logic, side_registers, side_cells) in traces.items():
        if not logic:
            continue
        cells = ", ".join(f"{level.cells[cell][0]} {level.cells[cell][2]}" for cell in logic[:4])
        newest = pin_registers.get(f"wdata_in[{bit}]")
        if master.name != SCRATCH_BANK:
            problems.append(f"logic between the pin and the capture register: {cells}")
        elif newest not in side_registers:
            problems.append(f"logic between the pin and the capture register that takes no input from the write-data "
                            f"pin register of the bit, so it is no forwarding multiplexer: {cells}")
        else:
            older = {register for register in side_registers - {newest}
                     if walk_back(level, level.cells[register][3].get(DATA_PIN, [None])[0])[1] == ("cell", newest)}
            candidates[label] = (newest, older, side_registers - {newest} - older, cells)
    selects = set.intersection(*(extra for _, _, extra, _ in candidates.values())) if candidates else set()
    forwarded = 0
    for label, (newest, older, extra, cells) in sorted(candidates.items()):
        bit, problems, logic, side_registers, side_cells = traces[label]
        if not older:
            problems.append(f"logic between the pin and the capture register that takes no older copy of the write "
                            f"data, so it is no forwarding multiplexer: {cells}")
            continue
        if extra != selects or not selects:
            names = ", ".join(sorted(register_name(level.cells[register][2]) for register in extra - selects))
            problems.append(f"logic between the pin and the capture register with inputs from {names or 'no select'}, "
                            f"unlike the bank's other forwarded bits, so it is no forwarding multiplexer: {cells}")
            continue
        forwarded += 1
        report["forwarding multiplexer cells a bit"][len(logic)] += 1
        for cell in logic:
            report["forwarding multiplexer"][level.cells[cell][0]] += 1
        for register in older | {newest}:
            report["forwarded registers"][pattern(level.cells[register][2])] += 1
        for cell in side_cells:
            report["select and data cells"][level.cells[cell][0]] += 1
    for register in selects:
        report["select registers"][pattern(level.cells[register][2])] += 1

    checked = 0
    for label, (bit, problems, logic, side_registers, side_cells) in sorted(traces.items()):
        failures += [f"{label}: {problem}" for problem in problems]
        checked += not problems
    return checked, forwarded, failures


# REPORT
SECTIONS = ["input path cells", "inverters on an input path", "pin registers", "read path cells", "capture registers",
            "forwarding multiplexer", "forwarding multiplexer cells a bit", "forwarded registers", "select registers",
            "select and data cells", "constant side inputs", "compare registers on the read data",
            "compare branch cells"]


def print_report(kind, report, count):
    print(f"{KIND_NAMES[kind]}s ({kind}), {count} in the netlist:")
    for section in SECTIONS:
        values = report.get(section)
        if not values:
            continue
        if section == "inverters on an input path":
            text = ", ".join(f"{number} on {pins} pins" for number, pins in sorted(values.items()))
        elif section == "forwarding multiplexer cells a bit":
            text = ", ".join(f"{number} on {bits} bits" for number, bits in sorted(values.items()))
        else:
            text = ", ".join(f"{name} {number}" for name, number in sorted(values.items()))
        print(f"  {section}: {text}")


def check_level(level, masters, blocks):
    kinds = MACROS[level.name]
    reports = {kind: collections.defaultdict(collections.Counter) for kind in kinds}
    macros = [index for index, cell in enumerate(level.cells) if cell[0] in kinds]
    named, counts, problems = named_registers(level)
    inputs = {index: check_inputs(level, index, masters[level.cells[index][0]], named,
                                  reports[level.cells[index][0]]) for index in macros}
    pin_registers = {register for registers, tied, failures in inputs.values() for register in registers.values()}
    derived = derived_registers(level, named, pin_registers)
    bist = named | derived

    print(f"{level.name}: {len(level.cells)} cells in {level.path}")
    print("  BIST registers by name: " + ", ".join(f"{label} {counts[label]}" for label, _ in BIST_NAMES))
    shown = sorted({pattern(level.cells[index][2]) for index in derived})
    print(f"  {len(derived)} more registers load from them through logic: "
          + (", ".join(shown[:8]) + (f" and {len(shown) - 8} more names" if len(shown) > 8 else "") or "none"))
    results = []
    for index in macros:
        master = masters[level.cells[index][0]]
        registers, tied, input_failures = inputs[index]
        reads, forwarded, read_failures = check_reads(level, index, master, registers, named, bist,
                                                   reports[master.name])
        results.append({"instance": level.cells[index][2], "kind": master.name, "inputs": len(registers),
                        "tied": tied, "reads": reads, "forwarded": forwarded,
                        "failures": input_failures + read_failures})
    for kind in kinds:
        print_report(kind, reports[kind], sum(result["kind"] == kind for result in results))
    print()
    return results, problems


def run(arguments):
    partition = read_netlist(arguments.part, PARTITION)
    top_module = read_netlist(arguments.top, TOP)
    used = {master for module in (partition, top_module) for master, _, _ in module.instances} - {PARTITION}
    masters = read_liberty(liberty_files(arguments.platform, used))
    part = Level(PARTITION, arguments.part, partition, masters, {})
    top = Level(TOP, arguments.top, top_module, masters, {PARTITION: partition})

    problems = []
    counts = collections.Counter(cell[0] for cell in part.cells + top.cells)
    for master, number in MACRO_COUNTS.items():
        if counts[master] != number:
            problems.append(f"{number} {master} expected, {counts[master]} found")
    partitions = sorted(cell[2] for cell in top.cells if cell[0] == PARTITION)

    lines = []
    for level, prefixes in ((part, partitions), (top, [""])):
        results, level_problems = check_level(level, masters, {PARTITION: partition})
        problems += [f"{level.name}: {problem}" for problem in level_problems]
        for prefix in prefixes:
            lines += [(f"{prefix}/" * bool(prefix) + result["instance"], result) for result in results]

    print(f"{'instance':<68} {'kind':<19} {'inputs':>6} {'tied':>4} {'reads':>5} {'forwarded':>9}  verdict")
    for instance, result in lines:
        print(f"{instance:<68} {result['kind']:<19} {result['inputs']:>6} {result['tied']:>4} {result['reads']:>5} "
              f"{result['forwarded']:>9}  {'FAIL' if result['failures'] else 'PASS'}")

    # The partition's instances share one netlist, so each of its failures is listed once.
    listed = set()
    for instance, result in lines:
        if result["instance"] in listed:
            continue
        listed.add(result["instance"])
        for failure in result["failures"][:10]:
            print(f"FAIL {result['instance']} {failure}")
        if len(result["failures"]) > 10:
            print(f"FAIL {result['instance']} and {len(result['failures']) - 10} more")
    for problem in problems:
        print(f"FAIL {problem}")
    failing = sum(bool(result["failures"]) for instance, result in lines)
    if failing or problems or len(lines) != 52:
        print(f"bist-structure: FAIL ({failing} of {len(lines)} macros fail, {len(problems)} other faults)")
        return 1
    print(f"bist-structure: PASS ({len(lines)} macros)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="No BIST logic on the functional pin paths of the macros.")
    parser.add_argument("--part", default="build/osd_part/final.v")
    parser.add_argument("--top", default="build/gemshorn/final.v")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (CheckError, OSError, EOFError) as error:
        print(f"FAIL {error}")
        print("bist-structure: FAIL (the netlists or Liberty files could not be read)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
