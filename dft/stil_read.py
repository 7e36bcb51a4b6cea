#!/usr/bin/env python3
import argparse
import hashlib
import mmap
import random
import re
import sys
import time
from pathlib import Path

import numpy as np

TOKEN = re.compile(rb"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expression>'[^']*')
  | (?P<word>[A-Za-z_][A-Za-z0-9_]*)
  | (?P<number>\d+(?:\.\d+)?)
  | (?P<symbol>[{}();:=+!#/\\-])
""", re.X | re.S)
TIME = re.compile(r"^\s*(\d+(?:\.\d+)?)\s*(ns|ps)\s*$")
SIGNAL_KINDS = {"In", "Out", "InOut", "Supply", "Pseudo"}
FORCE = {"D": 0, "U": 1}
COMPARE = {"L": 0, "H": 1}

# Codes of a waveform character on one signal
DRIVE_0, DRIVE_1, PULSE, EXPECT_0, EXPECT_1, NO_STROBE = range(6)


class StilError(Exception):
    pass


# LEXER
class Lexer:
    def __init__(self, data, file):
        self.data = data
        self.file = file
        self.position = 0

    def where(self, position=None):
        position = self.position if position is None else position
        line = bytes(self.data[:position]).count(b"\n") + 1
        return f"{self.file}:{line}"

    def fail(self, message, position=None):
        raise StilError(f"{self.where(position)}: {message}")

    def next(self):
        while True:
            match = TOKEN.match(self.data, self.position)
            if match is None:
                if self.position >= len(self.data):
                    return "end", ""
                self.fail(f"cannot read {bytes(self.data[self.position:self.position + 24])!r}")
            self.position = match.end()
            if match.lastgroup != "space":
                return match.lastgroup, match.group().decode()

    def peek(self, count=1):
        saved = self.position
        tokens = [self.next() for _ in range(count)]
        self.position = saved
        return tokens[-1]

    def take(self, *expected):
        start = self.position
        kind, text = self.next()
        if expected and text not in expected:
            self.fail(f"expected {' or '.join(expected)}, found {text or 'the end'}", start)
        return text

    def name(self):
        start = self.position
        kind, text = self.next()
        if kind == "string":
            return text[1:-1]
        if kind == "word":
            return text
        self.fail(f"expected a name, found {text or 'the end'}", start)

    def number(self):
        start = self.position
        kind, text = self.next()
        if kind != "number" or "." in text:
            self.fail(f"expected an integer, found {text or 'the end'}", start)
        return int(text)

    def raw(self, stop=b";"):
        end = self.data.find(stop, self.position)
        if end < 0:
            self.fail(f"no {stop.decode()} after this point")
        chunk = bytes(self.data[self.position:end])
        self.position = end + 1
        return b"".join(chunk.split())

    def skip_block(self):
        self.take("{")
        depth = 1
        while depth:
            kind, text = self.next()
            if kind == "end":
                self.fail("block not closed")
            depth += {"{": 1, "}": -1}.get(text, 0)


def parse_time(text, lexer):
    match = TIME.match(text.strip("'"))
    if not match:
        lexer.fail(f"time {text} not understood")
    value = float(match.group(1))
    return value / 1000 if match.group(2) == "ps" else value


# STATEMENTS
class Statement:
    def __init__(self, kind, label=None, name=None, assignments=None, body=None, position=0):
        self.kind = kind
        self.label = label
        self.name = name
        self.assignments = assignments or []   # (sigref, data bytes)
        self.body = body or []
        self.position = position


def parse_assignments(lexer):
    assignments = []
    lexer.take("{")
    while True:
        kind, text = lexer.peek()
        if text == "}":
            lexer.next()
            return assignments
        if kind == "expression":
            lexer.next()
            sigref = text
        else:
            sigref = lexer.name()
        lexer.take("=")
        data = lexer.raw()
        if not data:
            lexer.fail(f"no data for {sigref}")
        if b"\\" in data:
            lexer.fail(f"data of {sigref} uses \\ forms, which this reader does not take")
        assignments.append((sigref, data))


def parse_statement(lexer):
    position = lexer.position
    label = None
    kind, text = lexer.peek()
    if kind in ("string", "word") and lexer.peek(2)[1] == ":":
        label = lexer.name()
        lexer.take(":")
    kind, text = lexer.next()
    if text == "}":
        if label:
            lexer.fail("label without a statement")
        return None
    if text == "W":
        name = lexer.name()
        lexer.take(";")
        return Statement("W", label, name, position=position)
    if text == "V":
        return Statement("V", label, assignments=parse_assignments(lexer), position=position)
    if text == "Shift":
        lexer.take("{")
        body = []
        while (statement := parse_statement(lexer)) is not None:
            body.append(statement)
        return Statement("Shift", label, body=body, position=position)
    if text in ("Call", "Macro"):
        name = lexer.name()
        if lexer.peek()[1] == ";":
            lexer.next()
            return Statement(text, label, name, position=position)
        return Statement(text, label, name, parse_assignments(lexer), position=position)
    if text == "Ann":
        if lexer.next()[0] != "annotation":
            lexer.fail("Ann without {* *}")
        return Statement("Ann", label, position=position)
    lexer.fail(f"statement {text or 'end'} is not taken by this reader", position)


# STIL FILE
class Chain:
    def __init__(self, name):
        self.name = name
        self.length = None
        self.scan_in = None
        self.scan_out = None
        self.inversion = None
        self.cells = []
        self.inverted = []   # "!" before the cell


class Stil:
    def __init__(self, path):
        self.path = path
        handle = open(path, "rb")
        if Path(path).stat().st_size == 0:
            raise StilError(f"{path}: empty")
        self.lexer = Lexer(mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ), str(path))
        self.signals = []
        self.index = {}
        self.direction = {}
        self.scan_attribute = {}
        self.groups = {}
        self.tables = {}
        self.chains = []
        self.procedures = {}
        self.macros = {}
        self.bursts = {}
        self.executed = None
        self.pattern_position = None
        self.pattern_name = None

    def read_header(self):
        lexer = self.lexer
        lexer.take("STIL")
        kind, version = lexer.next()
        if version not in ("1.0",):
            lexer.fail(f"STIL version {version} not taken")
        lexer.take(";")
        while True:
            kind, text = lexer.next()
            if kind == "end":
                break
            if text == "Header":
                lexer.skip_block()
            elif text == "Signals":
                self.read_signals()
            elif text == "SignalGroups":
                self.optional_name()
                self.read_groups()
            elif text == "Timing":
                self.optional_name()
                self.read_timing()
            elif text == "ScanStructures":
                self.optional_name()
                self.read_scan_structures()
            elif text in ("Procedures", "MacroDefs"):
                self.optional_name()
                self.read_procedures(self.procedures if text == "Procedures" else self.macros)
            elif text == "PatternBurst":
                self.read_burst()
            elif text == "PatternExec":
                self.optional_name()
                self.read_exec()
            elif text == "Pattern":
                self.pattern_name = lexer.name()
                lexer.take("{")
                self.pattern_position = lexer.position
                self.skip_pattern()
            elif text == "Ann":
                if lexer.next()[0] != "annotation":
                    lexer.fail("Ann without {* *}")
            else:
                lexer.fail(f"block {text} is not taken by this reader")
        self.check()

    def optional_name(self):
        if self.lexer.peek()[1] != "{":
            self.lexer.name()

    def read_signals(self):
        lexer = self.lexer
        lexer.take("{")
        while lexer.peek()[1] != "}":
            name = lexer.name()
            kind = lexer.take(*SIGNAL_KINDS)
            if kind not in ("In", "Out"):
                lexer.fail(f"signal {name} is {kind}, only In and Out are taken")
            if name in self.index:
                lexer.fail(f"signal {name} declared twice")
            self.index[name] = len(self.signals)
            self.signals.append(name)
            self.direction[name] = kind
            if lexer.take(";", "{") == "{":
                while lexer.peek()[1] != "}":
                    attribute = lexer.take("ScanIn", "ScanOut")
                    if lexer.peek()[0] == "number":
                        lexer.number()
                    lexer.take(";")
                    self.scan_attribute[name] = attribute
                lexer.take("}")
        lexer.take("}")

    def expression(self, text):
        names = []
        for part in text.strip("'").split("+"):
            part = part.strip()
            name = part[1:-1] if part.startswith('"') and part.endswith('"') else part
            if not name:
                self.lexer.fail(f"empty name in {text[:60]}")
            names.extend(self.resolve(name))
        return names

    def resolve(self, sigref):
        if sigref.startswith("'"):
            return self.expression(sigref)
        if sigref in self.groups:
            return self.groups[sigref]
        if sigref in self.index:
            return [self.index[sigref]]
        self.lexer.fail(f"{sigref} is neither a signal nor a group")

    def read_groups(self):
        lexer = self.lexer
        lexer.take("{")
        while lexer.peek()[1] != "}":
            name = lexer.name()
            lexer.take("=")
            kind, text = lexer.next()
            if kind != "expression":
                lexer.fail(f"group {name} is not given as a quoted expression")
            if name in self.groups or name in self.index:
                lexer.fail(f"group {name} declared twice or named as a signal")
            members = self.expression(text)
            if len(set(members)) != len(members):
                lexer.fail(f"group {name} holds a signal twice")
            self.groups[name] = members
            lexer.take(";")
        lexer.take("}")

    def read_timing(self):
        lexer = self.lexer
        lexer.take("{")
        while lexer.peek()[1] != "}":
            lexer.take("WaveformTable")
            name = lexer.name()
            table = {"period": None, "waveforms": {}}
            lexer.take("{")
            while lexer.peek()[1] != "}":
                keyword = lexer.take("Period", "Waveforms")
                if keyword == "Period":
                    kind, text = lexer.next()
                    table["period"] = parse_time(text, lexer)
                    lexer.take(";")
                    continue
                lexer.take("{")
                while lexer.peek()[1] != "}":
                    kind, text = lexer.peek()
                    if kind == "expression":
                        lexer.next()
                        sigref = text
                    else:
                        sigref = lexer.name()
                    members = self.resolve(sigref)
                    lexer.take("{")
                    while lexer.peek()[1] != "}":
                        characters = lexer.raw(b"{").decode()
                        events = []
                        while lexer.peek()[1] != "}":
                            kind, text = lexer.next()
                            if kind != "expression":
                                lexer.fail(f"expected an event time, found {text}")
                            at = parse_time(text, lexer)
                            letters = lexer.raw().decode().split("/")
                            if len(letters) not in (1, len(characters)):
                                lexer.fail(f"{len(letters)} events for waveform characters {characters}")
                            events.append((at, letters * len(characters) if len(letters) == 1 else letters))
                        lexer.take("}")
                        for position, character in enumerate(characters):
                            for member in members:
                                key = (member, character)
                                if key in table["waveforms"]:
                                    lexer.fail(f"waveform {character} of {self.signals[member]} defined twice")
                                table["waveforms"][key] = [(at, letters[position]) for at, letters in events]
                    lexer.take("}")
                lexer.take("}")
            lexer.take("}")
            if table["period"] is None:
                lexer.fail(f"waveform table {name} has no period")
            self.tables[name] = table
        lexer.take("}")

    def read_scan_structures(self):
        lexer = self.lexer
        lexer.take("{")
        while lexer.peek()[1] != "}":
            lexer.take("ScanChain")
            chain = Chain(lexer.name())
            lexer.take("{")
            while lexer.peek()[1] != "}":
                keyword = lexer.take("ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanMasterClock",
                                     "ScanCells")
                if keyword == "ScanLength":
                    chain.length = lexer.number()
                elif keyword == "ScanIn":
                    chain.scan_in = lexer.name()
                elif keyword == "ScanOut":
                    chain.scan_out = lexer.name()
                elif keyword == "ScanInversion":
                    chain.inversion = lexer.number()
                    if chain.inversion not in (0, 1):
                        lexer.fail("ScanInversion must be 0 or 1")
                elif keyword == "ScanMasterClock":
                    while lexer.peek()[1] != ";":
                        clock = lexer.name()
                        if self.direction.get(clock) != "In":
                            lexer.fail(f"scan clock {clock} is not an input signal")
                elif keyword == "ScanCells":
                    inverted = False
                    while True:
                        kind, text = lexer.next()
                        if text == ";":
                            break
                        if text == "!":
                            inverted = not inverted
                        elif kind in ("string", "word"):
                            chain.cells.append(text.strip('"'))
                            chain.inverted.append(inverted)
                            inverted = False
                        else:
                            lexer.fail(f"unexpected {text} in ScanCells")
                    continue
                lexer.take(";")
            lexer.take("}")
            self.chains.append(chain)
        lexer.take("}")

    def read_procedures(self, into):
        lexer = self.lexer
        lexer.take("{")
        while lexer.peek()[1] != "}":
            name = lexer.name()
            if name in into:
                lexer.fail(f"{name} defined twice")
            lexer.take("{")
            body = []
            while (statement := parse_statement(lexer)) is not None:
                body.append(statement)
            into[name] = body
        lexer.take("}")

    def read_burst(self):
        lexer = self.lexer
        name = lexer.name()
        lexer.take("{")
        lexer.take("PatList")
        lexer.take("{")
        patterns = []
        while lexer.peek()[1] != "}":
            patterns.append(lexer.name())
            lexer.take(";")
        lexer.take("}")
        lexer.take("}")
        self.bursts[name] = patterns

    def read_exec(self):
        lexer = self.lexer
        lexer.take("{")
        while lexer.peek()[1] != "}":
            keyword = lexer.take("PatternBurst", "Timing")
            name = lexer.name()
            lexer.take(";")
            if keyword == "PatternBurst":
                if self.executed is not None:
                    lexer.fail("more than one burst executed")
                self.executed = name
        lexer.take("}")

    # The pattern block is read twice: here only to find its end, later statement by statement.
    def skip_pattern(self):
        while parse_statement(self.lexer) is not None:
            pass

    def check(self):
        if not self.signals:
            raise StilError(f"{self.path}: no Signals")
        if self.pattern_position is None:
            raise StilError(f"{self.path}: no Pattern block")
        if self.executed is None or self.bursts.get(self.executed) != [self.pattern_name]:
            raise StilError(f"{self.path}: the executed burst does not run pattern {self.pattern_name} alone")
        if not self.chains:
            raise StilError(f"{self.path}: no scan chains")
        seen = set()
        for chain in self.chains:
            for value, what in ((chain.length, "ScanLength"), (chain.scan_in, "ScanIn"),
                                (chain.scan_out, "ScanOut"), (chain.inversion, "ScanInversion")):
                if value is None:
                    raise StilError(f"{self.path}: chain {chain.name} has no {what}")
            if chain.length != len(chain.cells):
                raise StilError(f"{self.path}: chain {chain.name} has {len(chain.cells)} cells, ScanLength "
                                f"{chain.length}")
            if self.scan_attribute.get(chain.scan_in) != "ScanIn" or self.direction[chain.scan_in] != "In":
                raise StilError(f"{self.path}: {chain.scan_in} of chain {chain.name} is not a ScanIn input")
            if self.scan_attribute.get(chain.scan_out) != "ScanOut" or self.direction[chain.scan_out] != "Out":
                raise StilError(f"{self.path}: {chain.scan_out} of chain {chain.name} is not a ScanOut output")
            for cell in chain.cells:
                if cell in seen:
                    raise StilError(f"{self.path}: cell {cell} is on two chains or twice on one")
                seen.add(cell)


# WAVEFORMS
class Waveforms:
    def __init__(self, stil, name):
        if name not in stil.tables:
            raise StilError(f"{stil.path}: waveform table {name} not defined")
        table = stil.tables[name]
        self.period = table["period"]
        self.strobe = set()
        self.pulse = set()
        self.code = np.full((len(stil.signals), 256), -1, dtype=np.int8)
        for (signal, character), events in table["waveforms"].items():
            self.code[signal, ord(character)] = self.classify(stil, signal, character, events)
        if len(self.strobe) > 1 or len(self.pulse) > 1:
            raise StilError(f"{stil.path}: table {name} strobes at {sorted(self.strobe)} and pulses at "
                            f"{sorted(self.pulse)}, the testbench takes one strobe time and one pulse")

    def classify(self, stil, signal, character, events):
        name = stil.signals[signal]
        events = sorted(events)
        where = f"waveform {character} of {name}"
        if stil.direction[name] == "In":
            if not events or events[0][0] != 0 or any(letter not in FORCE for _, letter in events):
                raise StilError(f"{stil.path}: {where} is not a drive from 0 ns by D and U events")
            levels = [(at, FORCE[letter]) for at, letter in events]
            changes = [levels[0]] + [level for before, level in zip(levels, levels[1:]) if level[1] != before[1]]
            if len(changes) == 1:
                return DRIVE_1 if changes[0][1] else DRIVE_0
            if [value for _, value in changes] == [0, 1, 0]:
                self.pulse.add((changes[1][0], changes[2][0]))
                return PULSE
            raise StilError(f"{stil.path}: {where} is neither a level nor a positive pulse")
        strobes = [(at, letter) for at, letter in events if letter != "X"]
        if any(letter not in COMPARE for _, letter in strobes) or len(strobes) > 1:
            raise StilError(f"{stil.path}: {where} is not a single L or H strobe")
        if not strobes:
            return NO_STROBE
        self.strobe.add(strobes[0][0])
        return EXPECT_1 if strobes[0][1] == "H" else EXPECT_0


# PATTERN RUNNER
class Runner:
    def __init__(self, stil):
        self.stil = stil
        self.state = np.zeros(len(stil.signals), dtype=np.uint8)
        self.table = None
        self.inputs = np.array([index for index, name in enumerate(stil.signals) if stil.direction[name] == "In"])
        self.outputs = np.array([index for index, name in enumerate(stil.signals) if stil.direction[name] == "Out"])

    def reset(self):
        self.state[:] = 0

    def set_table(self, name):
        if self.table is not None and self.table[0] != name:
            raise StilError(f"{self.stil.path}: a second waveform table {name}, the testbench takes one")
        if self.table is None:
            self.table = (name, Waveforms(self.stil, name))

    # Runs statements and returns the cycles as rows of waveform characters, with a tag for each.
    def run(self, statements, parameters, tag):
        cycles = []
        tags = []
        cursor = {name: 0 for name in parameters}
        for statement in statements:
            if statement.kind == "W":
                self.set_table(statement.name)
            elif statement.kind == "V":
                self.apply(statement, parameters, cursor)
                cycles.append(self.state.copy()[None, :])
                tags.append((tag, 0))
            elif statement.kind == "Shift":
                rows = self.shift(statement, parameters, cursor)
                cycles.append(rows)
                tags.extend((tag, 1 + number) for number in range(len(rows)))
            elif statement.kind != "Ann":
                raise StilError(f"{self.stil.lexer.where(statement.position)}: {statement.kind} inside a procedure")
        for name, value in parameters.items():
            if cursor[name] != len(value):
                raise StilError(f"{self.stil.path}: data of {name} is {len(value)} long, {cursor[name]} used")
        if self.table is None:
            raise StilError(f"{self.stil.path}: a vector before any W statement")
        rows = np.concatenate(cycles) if cycles else np.zeros((0, len(self.stil.signals)), np.uint8)
        if (rows == 0).any():
            missing = self.stil.signals[int(np.nonzero((rows == 0).any(axis=0))[0][0])]
            raise StilError(f"{self.stil.path}: {missing} has no value in a vector")
        return rows, tags

    def sources(self, sigref, data, parameters):
        members = self.stil.resolve(sigref)
        if len(data) != len(members):
            raise StilError(f"{self.stil.path}: {len(data)} characters for {sigref} of {len(members)} signals")
        fixed = []
        referenced = []
        for member, character in zip(members, data):
            if character == ord("#"):
                if sigref in parameters:
                    referenced.append((member, sigref))
                elif self.stil.signals[member] in parameters:
                    referenced.append((member, self.stil.signals[member]))
                else:
                    raise StilError(f"{self.stil.path}: no data for # of {self.stil.signals[member]}")
            else:
                fixed.append((member, character))
        return fixed, referenced

    def apply(self, statement, parameters, cursor):
        for sigref, data in statement.assignments:
            fixed, referenced = self.sources(sigref, data, parameters)
            for member, character in fixed:
                self.state[member] = character
            for member, source in referenced:
                if cursor[source] >= len(parameters[source]):
                    raise StilError(f"{self.stil.path}: data of {source} runs out")
                self.state[member] = parameters[source][cursor[source]]
                cursor[source] += 1

    def shift(self, statement, parameters, cursor):
        if len(statement.body) != 1 or statement.body[0].kind != "V":
            raise StilError(f"{self.stil.path}: a Shift holds one V here")
        vector = statement.body[0]
        uses = {}
        for sigref, data in vector.assignments:
            fixed, referenced = self.sources(sigref, data, parameters)
            for member, character in fixed:
                self.state[member] = character
            for member, source in referenced:
                uses.setdefault(source, []).append(member)
        counts = set()
        for source, members in uses.items():
            left = len(parameters[source]) - cursor[source]
            if left % len(members):
                raise StilError(f"{self.stil.path}: data of {source} does not fill whole shifts")
            counts.add(left // len(members))
        if len(counts) != 1 or 0 in counts:
            raise StilError(f"{self.stil.path}: scan data of unequal or no length ({sorted(counts)[:4]} shifts)")
        shifts = counts.pop()
        rows = np.tile(self.state, (shifts, 1))
        for source, members in uses.items():
            data = np.frombuffer(parameters[source], dtype=np.uint8)[cursor[source]:]
            rows[:, members] = data.reshape(shifts, len(members))
            cursor[source] = len(parameters[source])
        self.state[:] = rows[-1]
        return rows

    # Drive, pulse, expected value and mask of each cycle
    def vectors(self, rows):
        waveforms = self.table[1]
        codes = waveforms.code[np.arange(rows.shape[1])[None, :], rows]
        if (codes < 0).any():
            cycle, signal = (int(value[0]) for value in np.nonzero(codes < 0))
            raise StilError(f"{self.stil.path}: waveform {chr(rows[cycle, signal])} of "
                            f"{self.stil.signals[signal]} not defined")
        inputs = codes[:, self.inputs]
        outputs = codes[:, self.outputs]
        if np.isin(inputs, (EXPECT_0, EXPECT_1, NO_STROBE)).any() or np.isin(outputs, (DRIVE_0, DRIVE_1, PULSE)).any():
            raise StilError(f"{self.stil.path}: a drive waveform on an output or a strobe on an input")
        return (inputs == DRIVE_1, inputs == PULSE, outputs == EXPECT_1, np.isin(outputs, (EXPECT_0, EXPECT_1)))


def hex_rows(bits):
    rows, width = bits.shape
    padded = np.zeros((rows, (width + 7) // 8 * 8), dtype=np.uint8)
    padded[:, padded.shape[1] - width:] = bits[:, ::-1]
    return [row.tobytes().hex() for row in np.packbits(padded, axis=1)]


# CELLS
class Cells:
    def __init__(self, stil):
        self.stil = stil
        self.names = []
        self.chain_row = []
        self.position = []
        self.inversion = []
        for row, chain in enumerate(stil.chains):
            parity = 0
            for position, (name, inverted) in enumerate(zip(chain.cells, chain.inverted), 1):
                parity ^= inverted
                self.names.append(name)
                self.chain_row.append(row)
                self.position.append(position)
                self.inversion.append(parity)
        self.chain_row = np.array(self.chain_row)
        self.position = np.array(self.position)
        self.inversion = np.array(self.inversion, dtype=np.uint8)
        self.length = np.array([chain.length for chain in stil.chains])[self.chain_row]
        self.scan_inversion = np.array([chain.inversion for chain in stil.chains], dtype=np.uint8)[self.chain_row]

    def strings(self, parameters, which):
        rows = []
        for chain in self.stil.chains:
            name = chain.scan_in if which == "load" else chain.scan_out
            if name not in parameters:
                raise StilError(f"{self.stil.path}: a scan call has no {which} data for {name}")
            rows.append(np.frombuffer(parameters[name], dtype=np.uint8))
        if len({len(row) for row in rows}) != 1:
            raise StilError(f"{self.stil.path}: {which} strings of unequal length in one call")
        matrix = np.stack(rows)
        if matrix.shape[1] < max(chain.length for chain in self.stil.chains):
            raise StilError(f"{self.stil.path}: {which} strings shorter than the longest chain")
        return matrix

    # A cell at position k of a chain takes the load character k from the end and shows up as unload
    # character length - k. What a cell holds is that bit through the inversions marked up to it.
    def load(self, parameters):
        matrix = self.strings(parameters, "load")
        characters = matrix[self.chain_row, matrix.shape[1] - self.position]
        if not np.isin(characters, (ord("0"), ord("1"))).all():
            raise StilError(f"{self.stil.path}: a load character that is neither 0 nor 1")
        return (characters == ord("1")).astype(np.uint8) ^ self.inversion

    def unload(self, parameters):
        matrix = self.strings(parameters, "unload")
        if not np.isin(matrix, (ord("L"), ord("H"), ord("X"))).all():
            raise StilError(f"{self.stil.path}: an unload character that is not L, H or X")
        characters = matrix[self.chain_row, self.length - self.position]
        known = (characters != ord("X")).astype(np.uint8)
        value = ((characters == ord("H")).astype(np.uint8) ^ self.scan_inversion ^ self.inversion) & known
        return value, known


# WALK OF THE PATTERN BLOCK
def walk(stil):
    lexer = stil.lexer
    lexer.position = stil.pattern_position
    while (statement := parse_statement(lexer)) is not None:
        yield statement


def parameters_of(statement):
    parameters = {}
    for sigref, data in statement.assignments:
        if sigref in parameters:
            raise StilError(f"{statement_where(statement)}: {sigref} given twice")
        parameters[sigref] = data
    return parameters


def statement_where(statement):
    return f"statement at byte {statement.position}"


def shifts(body):
    return any(statement.kind == "Shift" for statement in body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stil", type=Path)
    parser.add_argument("--module", required=True, help="module under test")
    parser.add_argument("--instances", default="", help="comma-separated instances whose names hold dots")
    parser.add_argument("--seed", default="serial-sample-1", help="named seed of the serial sample")
    parser.add_argument("--first", type=int, default=4, help="first patterns in the serial sample")
    parser.add_argument("--chosen", type=int, default=4, help="patterns chosen by the seed")
    parser.add_argument("--batch", type=int, default=64, help="patterns in one direct-mode run")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        read(args)
    except (StilError, OSError, ValueError) as error:
        print(f"stil_read: FAIL, {error}", file=sys.stderr)
        sys.exit(1)


def read(args):
    start = time.time()
    stil = Stil(args.stil)
    stil.read_header()
    args.out.mkdir(parents=True, exist_ok=True)
    runner = Runner(stil)
    cells = Cells(stil)
    scan_procedures = {name for name, body in stil.procedures.items() if shifts(body)}
    if len(scan_procedures) != 1:
        raise StilError(f"{stil.path}: {len(scan_procedures)} procedures shift, one is taken")
    scan_procedure = scan_procedures.pop()

    # SEQUENCE
    # Direct lines are written as soon as the unload of a pattern is known. Scan calls are kept by position
    # for the serial sample, which is drawn once the pattern count is known.
    setup = None
    scan_calls = []          # (label, position)
    captures = {}            # scan call number: capture statement position
    waiting = None           # pattern waiting for its unload
    for stale in args.out.glob("direct_*.patterns"):
        stale.unlink()
    direct = None
    labels = []
    compared = 0
    for statement in walk(stil):
        if statement.kind == "W":
            runner.set_table(statement.name)
        elif statement.kind == "Ann":
            continue
        elif statement.kind == "Macro":
            if setup is not None or scan_calls:
                raise StilError(f"{stil.path}: a macro other than the first statement")
            if statement.name not in stil.macros:
                raise StilError(f"{stil.path}: macro {statement.name} not defined")
            setup = statement
            runner.run(stil.macros[statement.name], parameters_of(statement), 0)
        elif statement.kind == "Call" and statement.name == scan_procedure:
            parameters = parameters_of(statement)
            runner.vectors(runner.run(stil.procedures[scan_procedure], parameters, 0)[0])
            if waiting is not None:
                number = int(waiting[0][0])
                if number % args.batch == 0:
                    if direct:
                        direct.close()
                    direct = open(args.out / f"direct_{number // args.batch}.patterns", "w")
                value, known = cells.unload(parameters)
                compared += int(known.sum())
                head, cycles = waiting
                direct.write(" ".join(head + hex_rows(value[None, :]) + hex_rows(known[None, :])) + "\n")
                direct.write("".join(" ".join(cycle) + "\n" for cycle in cycles))
                waiting = None
            elif len(scan_calls) > 1:
                raise StilError(f"{stil.path}: scan call {statement.label} follows a scan call that is not the "
                                "chain test")
            scan_calls.append((statement.label or f"scan call {len(scan_calls)}", statement.position))
            loaded = cells.load(parameters)
        elif statement.kind == "Call" and statement.name in stil.procedures:
            if not scan_calls or (len(scan_calls) - 1) in captures:
                raise StilError(f"{stil.path}: capture call without a load before it")
            if len(scan_calls) == 1:
                raise StilError(f"{stil.path}: the first scan call is taken as the chain test and has no capture")
            if statement.name in scan_procedures or shifts(stil.procedures[statement.name]):
                raise StilError(f"{stil.path}: {statement.name} shifts")
            captures[len(scan_calls) - 1] = statement.position
            capture = stil.procedures[statement.name]
            if any(step.kind not in ("W", "V", "Ann") for step in capture):
                raise StilError(f"{stil.lexer.where(statement.position)}: capture {statement.name} holds "
                                "statements other than W and V")
            rows, _ = runner.run(capture, parameters_of(statement), 0)
            if len(rows) == 0:
                raise StilError(f"{stil.lexer.where(statement.position)}: capture {statement.name} has no vector")
            vectors = runner.vectors(rows)
            compared += int(vectors[3].sum())
            columns = [hex_rows(vector) for vector in vectors]
            labels.append(scan_calls[-1][0])
            waiting = ([str(len(labels) - 1), str(len(rows))] + hex_rows(loaded[None, :]),
                       list(zip(*columns)))
        else:
            raise StilError(f"{stil.path}: statement {statement.kind} {statement.name or ''} in the pattern block "
                            "is not taken")
    if direct:
        direct.close()
    if setup is None:
        raise StilError(f"{stil.path}: no setup macro at the start of the pattern block")
    if waiting is not None:
        raise StilError(f"{stil.path}: the last pattern is never unloaded")
    patterns = len(labels)
    if patterns == 0:
        raise StilError(f"{stil.path}: no patterns")
    print(f"stil_read: {stil.path}, {len(stil.signals)} signals, {len(stil.chains)} chains, {len(cells.names)} "
          f"cells, chain test and {patterns} patterns read in {time.time() - start:.1f} s")

    # SERIAL SAMPLE
    # Slot 0 is the chain test. Pattern p is loaded by scan call p + 1 and unloaded by scan call p + 2.
    first = list(range(min(args.first, patterns)))
    rest = list(range(len(first), patterns))
    seeded = random.Random(int(hashlib.sha256(args.seed.encode()).hexdigest(), 16))
    chosen = sorted(seeded.sample(rest, min(args.chosen, len(rest))))
    sample = first + chosen
    write_serial(stil, runner, cells, setup, scan_procedure, scan_calls, captures, sample, labels, args.out)
    print(f"stil_read: serial sample (seed {args.seed}): chain test, patterns {' '.join(map(str, sample))}")

    # DIRECT FIXED CYCLES
    # The load cycle is the scan procedure's first shift with the chains' own data ignored, since the cells
    # are loaded by force in that cycle.
    runner.reset()
    setup_rows, _ = runner.run(stil.macros[setup.name], parameters_of(setup), 0)
    dummy = {}
    for chain in stil.chains:
        dummy[chain.scan_in] = b"0"
        dummy[chain.scan_out] = b"X"
    before_shift = [statement for statement in stil.procedures[scan_procedure] if statement.kind != "Shift"]
    if stil.procedures[scan_procedure][-1].kind != "Shift" or len(before_shift) != len(stil.procedures[scan_procedure]) - 1:
        raise StilError(f"{stil.path}: {scan_procedure} must end with its one Shift")
    procedure_rows, _ = runner.run(stil.procedures[scan_procedure], dummy, 0)
    fixed = np.concatenate([setup_rows, procedure_rows])
    write_cycles(runner, fixed, [(0, 0, 0, -1)] * len(fixed), args.out / "direct.fixed")

    # TESTBENCH INCLUDES
    write_signals(stil, runner, args)
    write_cells(stil, cells, args)
    with open(args.out / "stil_run.svh", "w") as run:
        run.write("// Generated by dft/stil_read.py from the STIL file below. Do not edit.\n")
        run.write(f"// {args.stil.resolve()}\n")
        run.write(f"localparam int DIRECT_PATTERNS = {patterns};\n")
        run.write(f"localparam int DIRECT_BATCH = {args.batch};\n")
        run.write(f"localparam int DIRECT_BATCHES = {(patterns + args.batch - 1) // args.batch};\n")
        run.write(f"localparam int DIRECT_SETUP = {len(setup_rows)};\n")
        run.write(f"localparam int DIRECT_PRE = {len(procedure_rows) - 1};\n")
        run.write(f"localparam int DIRECT_COMPARED = {compared};\n")
        run.write(f"localparam string DIRECT_LABEL [{patterns}] = '{{\n")
        run.write(",\n".join(f'  "{label}"' for label in labels) + "};\n")
    (args.out / "cells.txt").write_text("".join(f"{index} {name}\n" for index, name in enumerate(cells.names)))
    print(f"stil_read: files for the testbench in {args.out} after {time.time() - start:.1f} s")


def statement_at(stil, position):
    stil.lexer.position = position
    return parse_statement(stil.lexer)


def write_serial(stil, runner, cells, setup, scan_procedure, scan_calls, captures, sample, labels, out):
    slots = [("chain test", 0)] + [(labels[pattern], pattern + 1) for pattern in sample]
    names = [label for label, _ in slots]
    all_rows = []
    all_tags = []
    cell_lines = []
    runner.reset()
    rows, _ = runner.run(stil.macros[setup.name], parameters_of(setup), 0)
    all_rows.append(rows)
    all_tags += [(0, 0, 0, -1)] * len(rows)
    for slot, (label, call) in enumerate(slots + [("unload", None)]):
        # Loads come from the call that holds them, unloads of the slot before from the call after it.
        if call is None:
            load_call = slots[-1][1] + 1
        else:
            load_call = call
        unload_call = slots[slot - 1][1] + 1 if slot > 0 else 0
        load_statement = statement_at(stil, scan_calls[load_call][1])
        unload_statement = statement_at(stil, scan_calls[unload_call][1])
        load_parameters = parameters_of(load_statement)
        unload_parameters = parameters_of(unload_statement)
        parameters = {}
        for chain in stil.chains:
            parameters[chain.scan_in] = load_parameters[chain.scan_in]
            parameters[chain.scan_out] = unload_parameters[chain.scan_out]
        extra = set(load_parameters) - set(parameters)
        if extra:
            raise StilError(f"{stil.path}: scan call {load_statement.label} has data for {sorted(extra)[0]}, "
                            "which is not a scan port")
        rows, tags = runner.run(stil.procedures[scan_procedure], parameters, 0)
        owner = slot - 1 if slot > 0 else -1
        all_rows.append(rows)
        all_tags += [(owner, 2, number - 1, -1) if number else (owner, 1, 0, -1) for _, number in tags]
        if call is None:
            continue
        all_tags[-1] = all_tags[-1][:3] + (len(cell_lines),)
        cell_lines.append(f"{slot} {hex_rows(cells.load(parameters)[None, :])[0]}\n")
        if slot == 0:
            continue
        capture = statement_at(stil, captures[call])
        rows, _ = runner.run(stil.procedures[capture.name], parameters_of(capture), 0)
        all_rows.append(rows)
        all_tags += [(slot, 3, number, -1) for number in range(len(rows))]
    write_cycles(runner, np.concatenate(all_rows), all_tags, out / "serial.cycles")
    (out / "serial.cells").write_text("".join(cell_lines))
    with open(out / "stil_serial.svh", "w") as svh:
        svh.write("// Generated by dft/stil_read.py. Do not edit.\n")
        svh.write(f"localparam int SERIAL_SLOTS = {len(slots)};\n")
        svh.write(f"localparam int SERIAL_CYCLES = {len(all_tags)};\n")
        svh.write(f"localparam string SERIAL_LABEL [{len(slots)}] = '{{\n")
        svh.write(",\n".join(f'  "{name}"' for name in names) + "};\n")


def write_cycles(runner, rows, tags, path):
    drive, pulse, value, mask = runner.vectors(rows)
    columns = [hex_rows(drive), hex_rows(pulse), hex_rows(value), hex_rows(mask)]
    with open(path, "w") as cycles:
        for number, tag in enumerate(tags):
            cycles.write(" ".join(column[number] for column in columns) + " " + " ".join(map(str, tag)) + "\n")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def hierarchical(name, instances):
    for instance in instances:
        if name.startswith(instance + "."):
            return f"dut.{escaped(instance)}.{escaped(name[len(instance) + 1:])}"
    return f"dut.{escaped(name)}"


def write_signals(stil, runner, args):
    waveforms = runner.table[1]
    if not waveforms.strobe or not waveforms.pulse:
        raise StilError(f"{stil.path}: the waveform table has no strobe or no pulse")
    rise, fall = waveforms.pulse.pop()
    strobe = waveforms.strobe.pop()
    if not 0 < strobe < rise < fall < waveforms.period:
        raise StilError(f"{stil.path}: strobe {strobe} ns, pulse {rise} to {fall} ns in a {waveforms.period} ns "
                        "cycle, the testbench takes the strobe before the pulse")
    inputs = [stil.signals[index] for index in runner.inputs]
    outputs = [stil.signals[index] for index in runner.outputs]
    ports = {}
    for direction, names, vector in (("in", inputs, "pins_in"), ("out", outputs, "pins_out")):
        for offset, name in enumerate(names):
            match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)(?:\[(\d+)\])?", name)
            if not match:
                raise StilError(f"{stil.path}: signal {name} is not a port bit name")
            base, bit = match.group(1), match.group(2)
            ports.setdefault(base, []).append((-1 if bit is None else int(bit), f"{vector}[{offset}]"))
    with open(args.out / "stil_signals.svh", "w") as svh:
        svh.write("// Generated by dft/stil_read.py. Do not edit.\n")
        svh.write(f"localparam int IN_BITS = {len(inputs)};\n")
        svh.write(f"localparam int OUT_BITS = {len(outputs)};\n")
        svh.write(f"localparam realtime PERIOD = {waveforms.period}, STROBE = {strobe}, RISE = {rise}, "
                  f"FALL = {fall};\n")
        svh.write(f"localparam string OUT_NAME [OUT_BITS] = '{{\n")
        svh.write(",\n".join(f'  "{name}"' for name in outputs) + "};\n")
    with open(args.out / "stil_dut.svh", "w") as svh:
        svh.write("// Generated by dft/stil_read.py. Do not edit.\n")
        connections = []
        for base, bits in ports.items():
            bits.sort(reverse=True)
            indices = [bit for bit, _ in bits]
            if indices != [-1] and indices != list(range(indices[0], indices[-1] - 1, -1)):
                raise StilError(f"{stil.path}: bits of port {base} are not contiguous")
            connections.append(f"  .{base}({{{', '.join(net for _, net in bits)}}})")
        svh.write(f"{args.module} dut (\n" + ",\n".join(connections) + "\n);\n")


def write_cells(stil, cells, args):
    instances = [name for name in args.instances.split(",") if name]
    paths = [hierarchical(name, instances) for name in cells.names]
    with open(args.out / "stil_cells.svh", "w") as svh:
        svh.write("// Generated by dft/stil_read.py from the ScanCells of the STIL file. Do not edit.\n")
        svh.write("// A cell holds the complement of its QN. The cells are tied to the testbench by continuous\n")
        svh.write("// assigns only: each run of a statement with a hierarchical name costs the simulator memory.\n")
        svh.write(f"localparam int CELLS = {len(paths)};\n")
        svh.write("wire [CELLS-1:0] cell_state;\n")
        svh.write("logic cell_load [CELLS];  // unpacked, so that an assign reads one element, not a wide vector\n")
        for index, path in enumerate(paths):
            svh.write(f"assign cell_state[{index}] = ~{path}.QN;\n")
        svh.write("`ifdef DIRECT_MODELS\n")
        for index, path in enumerate(paths):
            svh.write(f"assign {path}.direct_value = ~cell_load[{index}];\n")
        svh.write("`endif\n")


if __name__ == "__main__":
    main()
