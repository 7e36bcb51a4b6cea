#!/usr/bin/env python3
import argparse
import bisect
import re
import shutil
import sys
from pathlib import Path

# The view is written by the same timer from the same netlist and parasitics. A constraint arc is read at a
# table point (no slew at either port), so only its two written decimals part it from flat timing. A
# clock-to-output arc is read between the load points of its table, and at the top it passes through the
# partition's own view as well; 5 ps allows for both and stays far below the errors that the check is for: a
# clock port's driving cell counted into every arc (about 25 ps), a view of the placed layout, or another
# corner's.
CONSTRAINT_TOLERANCE = 1.0
OUTPUT_TOLERANCE = 5.0

CONSTRAINT_TYPES = re.compile(r"(setup|hold|recovery|removal)_(rising|falling)$")
EDGE_TYPES = re.compile(r"(rising|falling)_edge$")


class LibertyError(Exception):
    pass


# LIBERTY
# Groups, simple attributes (name : value ;) and complex attributes (name (values) ;), enough for a timing model.
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    @property
    def name(self):
        return self.names[0] if self.names else ""


def tokens(text):
    for match in TOKEN.finditer(text):
        value = match.group()
        if value.isspace() or value.startswith("/*") or value == "\\\n":
            continue
        yield value


def unquote(value):
    return value[1:-1] if value.startswith('"') and value.endswith('"') else value


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise LibertyError("unexpected end of the file")
        value = stream[position]
        if expected is not None and value != expected:
            raise LibertyError(f"expected {expected!r} at token {position}, found {value!r}")
        position += 1
        return value

    def arguments():
        values = []
        take("(")
        while stream[position] != ")":
            value = take()
            if value != ",":
                values.append(unquote(value))
        take(")")
        return values

    def body(group):
        while stream[position] != "}":
            name = take()
            if stream[position] == ":":
                take(":")
                parts = []
                while stream[position] != ";":
                    parts.append(unquote(take()))
                take(";")
                group.attributes[name] = " ".join(parts)
            elif stream[position] == "(":
                values = arguments()
                if stream[position] == "{":
                    take("{")
                    child = Group(name, values)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    if stream[position] == ";":
                        take(";")
                    group.complex.setdefault(name, []).append(values)
            else:
                raise LibertyError(f"unexpected {stream[position]!r} after {name!r}")

    kind = take()
    names = arguments()
    take("{")
    library = Group(kind, names)
    body(library)
    take("}")
    if position != len(stream):
        raise LibertyError(f"{len(stream) - position} tokens after the library group")
    if kind != "library":
        raise LibertyError(f"the file holds a {kind} group, not a library")
    return library


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


class Table:
    def __init__(self, group, templates):
        if group.name == "scalar":
            self.variables, self.indices = [], []
        else:
            template = templates.get(group.name)
            if template is None:
                raise LibertyError(f"table template {group.name} is not defined")
            self.variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
            self.indices = [numbers(template.complex[f"index_{n}"][0]) for n in range(1, len(self.variables) + 1)]
        for n in range(1, len(self.variables) + 1):
            if f"index_{n}" in group.complex:
                self.indices[n - 1] = numbers(group.complex[f"index_{n}"][0])
        rows = [numbers([row]) for row in group.complex["values"][0]]
        if len(self.variables) == 2:
            if len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows):
                raise LibertyError(f"a {group.kind} table does not fit its indices")
            self.values = rows
        else:
            flat = [value for row in rows for value in row]
            expected = len(self.indices[0]) if self.variables else 1
            if len(flat) != expected:
                raise LibertyError(f"a {group.kind} table does not fit its indices")
            self.values = flat

    # As the timer reads a table: linear between the two nearest points on each axis, and past the ends along
    # the last two.
    def lookup(self, point):
        if not self.variables:
            return self.values[0]
        coordinates = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise LibertyError(f"no value given for {variable}")
            value = point[variable]
            if len(index) == 1:
                coordinates.append((0, 0, 0.0))
                continue
            upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
            lower = upper - 1
            coordinates.append((lower, upper, (value - index[lower]) / (index[upper] - index[lower])))
        if len(coordinates) == 1:
            lower, upper, weight = coordinates[0]
            return self.values[lower] + weight * (self.values[upper] - self.values[lower])
        (row_low, row_high, row_weight), (column_low, column_high, column_weight) = coordinates

        def along(row):
            values = self.values[row]
            return values[column_low] + column_weight * (values[column_high] - values[column_low])

        return along(row_low) + row_weight * (along(row_high) - along(row_low))


def read_view(path):
    library = parse_liberty(Path(path).read_text())
    templates = {group.name: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path} holds {len(cells)} cells, not one")
    # A bus bit takes the bus's direction and capacitance where it has none of its own.
    pins = {}
    for pin in cells[0].find("pin"):
        for name in pin.names:
            pins[name] = pin
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            for key, value in bus.attributes.items():
                if key in ("direction", "capacitance", "rise_capacitance", "fall_capacitance"):
                    pin.attributes.setdefault(key, value)
            for name in pin.names:
                pins[name] = pin
    arcs = []
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            arcs.append({"pin": name, "related": timing.attributes.get("related_pin", ""),
                         "type": timing.attributes.get("timing_type", "combinational"), "tables": tables})
    directions = {name: pin.attributes.get("direction", "") for name, pin in pins.items()}
    capacitances = {}
    for name, pin in pins.items():
        common = float(pin.attributes.get("capacitance", 0.0))
        capacitances[name] = {transition: float(pin.attributes.get(f"{transition}_capacitance", common))
                              for transition in ("rise", "fall")}
    return cells[0].name, directions, arcs, capacitances


# FLAT FIGURES
def read_figures(path):
    figures = {"clocks": {}, "ports": {}, "loads": {}, "derates": {}, "bounded": set(), "inputs": [], "outputs": [],
               "failures": [], "verdict": None}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "clock":
            figures["clocks"][fields[1]] = fields[2:]
        elif kind == "port" and len(fields) == 3:
            figures["ports"][fields[1]] = fields[2]
        elif kind == "bounded" and len(fields) == 3:
            figures["bounded"].add((fields[1], fields[2]))
        elif kind == "derate" and len(fields) == 3:
            figures["derates"][fields[1]] = float(fields[2])
        elif kind == "load" and len(fields) == 3:
            figures["loads"][fields[1]] = float(fields[2])
        elif kind == "input" and len(fields) == 8:
            port, clock, edge, role, transition, value, endpoint = fields[1:]
            figures["inputs"].append((port, clock, edge, role, transition, float(value), endpoint))
        elif kind == "output" and len(fields) == 7:
            port, clock, edge, delay, transition, value = fields[1:]
            figures["outputs"].append((port, clock, edge, delay, transition, float(value)))
        elif kind == "FAIL":
            figures["failures"].append(line)
        elif kind == "verdict":
            figures["verdict"] = fields[1]
        elif kind not in ("level", "corner", "netlist", "sdc", "vt", "annotation", "partitions"):
            raise LibertyError(f"{path}:{number}: unread line {line!r}")
    return figures


def read_lef_pins(path):
    pins = {}
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "PIN":
            current = fields[1]
            pins[current] = {"direction": "", "use": "SIGNAL"}
        elif current and len(fields) >= 2 and fields[0] == "DIRECTION":
            pins[current]["direction"] = fields[1].lower()
        elif current and len(fields) >= 2 and fields[0] == "USE":
            pins[current]["use"] = fields[1]
        elif current and fields[:2] == ["END", current]:
            current = None
    return {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


# COMPARISON
def compare(view_path, figures_path, lef_path=None, report=None):
    out = []
    failures = []

    def fail(text):
        failures.append(text)
        out.append(f"FAIL {text}")

    try:
        cell, directions, arcs, capacitances = read_view(view_path)
        figures = read_figures(figures_path)
    except (OSError, LibertyError, ValueError, KeyError, IndexError) as error:
        out.append(f"FAIL cannot read the inputs: {error}")
        out.append("check_liberty: FAIL")
        return out, False

    if figures["verdict"] != "PASS":
        fail(f"the flat session ended with {figures['verdict'] or 'no verdict'}")
    for line in figures["failures"]:
        fail(f"flat session: {line[5:]}")

    # PINS
    ports = figures["ports"]
    if set(directions) != set(ports):
        only_view = sorted(set(directions) - set(ports))
        only_netlist = sorted(set(ports) - set(directions))
        fail(f"pins differ from the netlist's ports: view only {only_view[:5]}, netlist only {only_netlist[:5]}")
    wrong = [name for name in set(directions) & set(ports) if directions[name] != ports[name]]
    if wrong:
        fail(f"{len(wrong)} pins have another direction than in the netlist, such as {sorted(wrong)[:5]}")
    out.append(f"pins: {len(directions)} in the view, {len(ports)} ports in the netlist")
    if lef_path:
        lef = read_lef_pins(lef_path)
        if set(lef) != set(ports):
            fail(f"LEF signal pins differ from the netlist's ports: LEF only {sorted(set(lef) - set(ports))[:5]}, "
                 f"netlist only {sorted(set(ports) - set(lef))[:5]}")
        wrong = [name for name in set(lef) & set(ports) if lef[name] != ports[name]]
        if wrong:
            fail(f"{len(wrong)} LEF pins have another direction than in the netlist, such as {sorted(wrong)[:5]}")
        out.append(f"LEF: {len(lef)} signal pins")

    # The timer loads a model's output with the pin's own capacitance, which stands for the wire inside, and the
    # load outside. The model's clock-to-output arcs are cell delays to the level above, which derates them as
    # the flat session derates its cells; its constraint arcs are checks, which no cell derate reaches.
    derates = figures["derates"]
    if set(derates) != {"early", "late"}:
        fail("the flat session gave no early and late derates")
        derates = {"early": 1.0, "late": 1.0}
    out.append(f"derates of the clock-to-output arcs: early {derates['early']}, late {derates['late']}")

    # Arcs of the view by pin, related clock port and type.
    clock_of_port = {}
    for clock, sources in figures["clocks"].items():
        for source in sources:
            clock_of_port.setdefault(source, clock)
    index = {}
    for arc in arcs:
        index.setdefault((arc["pin"], arc["related"], arc["type"]), []).append(arc)
    used = set()

    def clock_port(clock):
        sources = figures["clocks"].get(clock, [])
        return sources[0] if len(sources) == 1 else None

    rows = []
    for port, clock, edge, role, transition, value, endpoint in figures["inputs"]:
        related = clock_port(clock)
        kind = f"{role}_{'rising' if edge == 'rise' else 'falling'}"
        key = (port, related, kind)
        if key not in index:
            fail(f"{port}: flat timing has a {transition} {kind} check against {clock}, the view has no such arc")
            continue
        used.add(key)
        table_name = f"{transition}_constraint"
        tables = [arc["tables"][table_name] for arc in index[key] if table_name in arc["tables"]]
        if not tables:
            fail(f"{port}: the {kind} arc has no {table_name}")
            continue
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        view = max(table.lookup(point) for table in tables)
        rows.append((role, port, clock, transition, view, value, endpoint))

    for port, clock, edge, delay, transition, value in figures["outputs"]:
        related = clock_port(clock)
        kind = f"{'rising' if edge == 'rise' else 'falling'}_edge"
        key = (port, related, kind)
        if key not in index:
            fail(f"{port}: flat timing has a {delay} {transition} path from {clock}, the view has no {kind} arc")
            continue
        used.add(key)
        table_name = f"cell_{transition}"
        if port not in figures["loads"]:
            fail(f"{port}: the flat session gave no load")
            continue
        load = figures["loads"][port] + capacitances[port][transition]
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
        values = [arc["tables"][table_name].lookup(point) for arc in index[key] if table_name in arc["tables"]]
        if not values:
            fail(f"{port}: the {kind} arc has no {table_name}")
            continue
        view = max(values) * derates["late"] if delay == "max" else min(values) * derates["early"]
        rows.append((f"output_{delay}", port, clock, transition, view, value, ""))

    # Arcs that flat timing does not have. Where set_max_delay bounds the port's paths to that clock, flat timing
    # has a bound and no check, and the model a check and no bound: such an arc is listed, not compared.
    checked = 0
    not_compared = {}
    bounded = []
    for key in index:
        pin, related, kind = key
        if CONSTRAINT_TYPES.match(kind) or EDGE_TYPES.match(kind):
            checked += 1
            if key in used:
                continue
            if CONSTRAINT_TYPES.match(kind) and (pin, clock_of_port.get(related)) in figures["bounded"]:
                bounded.append(f"{pin} {kind} {related}")
            else:
                fail(f"{pin}: the view has a {kind} arc from {related} that flat timing does not find")
        else:
            not_compared[kind] = not_compared.get(kind, 0) + 1

    # FIGURES BY KIND
    worst = {}
    lines = []
    for role, port, clock, transition, view, value, endpoint in rows:
        difference = view - value
        tolerance = OUTPUT_TOLERANCE if role.startswith("output") else CONSTRAINT_TOLERANCE
        lines.append(f"{role:10s} {port:24s} {clock:9s} {transition:4s} view {view:9.2f} flat {value:9.2f} "
                     f"difference {difference:7.2f} {endpoint}")
        if role not in worst or abs(difference) > abs(worst[role][0]):
            worst[role] = (difference, port, transition)
        if abs(difference) > tolerance:
            fail(f"{role} {port} {transition}: view {view:.2f} ps, flat {value:.2f} ps, {difference:+.2f} ps "
                 f"beyond {tolerance:.1f} ps")
    if report:
        Path(report).write_text("\n".join(lines) + "\n")
    if not rows:
        fail("no arc was compared")
    out.append(f"view {view_path}: cell {cell}, {checked} timing arcs of the compared kinds, "
               f"{len(rows)} figures compared with {figures_path}")
    for role in sorted(worst):
        difference, port, transition = worst[role]
        count = sum(1 for row in rows if row[0] == role)
        tolerance = OUTPUT_TOLERANCE if role.startswith("output") else CONSTRAINT_TOLERANCE
        out.append(f"{role:10s} {count:5d} figures, worst difference {difference:+.2f} ps ({port} {transition}), "
                   f"tolerance {tolerance:.1f} ps")
    if bounded:
        out.append(f"not compared, bounded by set_max_delay in flat timing: {', '.join(sorted(bounded))}")
    if not_compared:
        out.append("not compared: " + ", ".join(f"{count} {kind}" for kind, count in sorted(not_compared.items())))
    verdict = "PASS" if not failures else "FAIL"
    out.append(f"check_liberty: {verdict}")
    return out, not failures


# SELF-TEST
# Bad copies must fail: the view with one setup arc moved by more than twice the tolerance, the view without one
# output's arcs, and a LEF with one pin renamed.
def edit_first_constraint(text, shift):
    match = re.search(r'(timing_type : setup_rising;\s*rise_constraint\([^)]*\) \{\s*values\()(.*?)(\);)', text, re.S)
    if not match:
        return None, None
    pin = re.findall(r'pin\("([^"]+)"\)', text[:match.start()])[-1]

    def moved(number):
        return f"{float(number.group()) + shift:.2f}"

    body = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", moved, match.group(2))
    return text[:match.start(2)] + body + text[match.end(2):], pin


def drop_timing_of_first_output(text):
    match = re.search(r'(pin\("([^"]+)"\) \{\s*direction : output;.*?)(\s*timing\(\) \{.*?\n      \}\n)', text, re.S)
    if not match:
        return None, None
    start = match.start(3)
    end = start
    while True:
        block = re.match(r'\s*timing\(\) \{.*?\n      \}\n', text[end:], re.S)
        if not block:
            break
        end += block.end()
    return text[:start] + "\n" + text[end:], match.group(2)


def rename_first_lef_pin(text):
    match = re.search(r"PIN (\S+)\n\s*DIRECTION (INPUT|OUTPUT)", text)
    if not match:
        return None, None
    name = match.group(1)
    renamed = re.sub(rf"(PIN|END) {re.escape(name)}\n", rf"\1 {name}_renamed\n", text, count=2)
    return renamed, name


def self_test(view, figures, work, lef=None):
    work = Path(work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    lines, good = compare(view, figures, lef)
    print(f"view as written: {lines[-1]}")
    text = Path(view).read_text()
    cases = []
    shift = 2 * CONSTRAINT_TOLERANCE + 0.5
    edited, pin = edit_first_constraint(text, shift)
    if edited:
        cases.append((f"setup arc of {pin} moved by {shift:g} ps", pin, edited))
    dropped, output = drop_timing_of_first_output(text)
    if dropped:
        cases.append((f"clock-to-output arcs of {output} dropped", output, dropped))
    missed = 0 if good else 1
    if not good:
        print("the view as written fails already, so no bad copy can show the check failing")
    for number, (name, pin, content) in enumerate(cases, 1):
        path = work / f"bad_{number}.lib"
        path.write_text(content)
        lines, passed = compare(str(path), figures, lef)
        named = any(line.startswith("FAIL") and pin in line for line in lines)
        if not passed and named:
            print(f"{name}: fails as it must")
        else:
            print(f"{name}: NOT CAUGHT")
            missed += 1
        for line in [line for line in lines if line.startswith("FAIL")][:2]:
            print(f"    {line}")
    if len(cases) < 2:
        print("no arc found to change in the view")
        missed += 1
    if lef:
        renamed, pin = rename_first_lef_pin(Path(lef).read_text())
        if renamed is None:
            print("no signal pin found to rename in the LEF")
            missed += 1
        else:
            path = work / "renamed_pin.lef"
            path.write_text(renamed)
            lines, passed = compare(view, figures, str(path))
            if not passed and any(line.startswith("FAIL LEF") and pin in line for line in lines):
                print(f"LEF pin {pin} renamed: fails as it must")
            else:
                print(f"LEF pin {pin} renamed: NOT CAUGHT")
                missed += 1
            for line in [line for line in lines if line.startswith("FAIL")][:2]:
                print(f"    {line}")
    print(f"check_liberty self-test: {'PASS' if not missed else 'FAIL'}")
    return 0 if not missed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--figures", required=True, help="the flat session's figures of the same corner")
    parser.add_argument("--lef")
    parser.add_argument("--report", help="every compared figure, one a line")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/handoff/work/check_liberty")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.liberty, arguments.figures, arguments.work, arguments.lef)
    lines, passed = compare(arguments.liberty, arguments.figures, arguments.lef, arguments.report)
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
