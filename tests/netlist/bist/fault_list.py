#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MACROS = 52
BENCH = "flags_tb.dut"
MARCH_CYCLES = 1280
BIST_LIMIT = 1999
KINDS = {"sa0": 4, "sa1": 4, "tf_rise": 4, "tf_fall": 4, "cf_inv": 6, "cf_id": 7}
COUPLING = ("cf_inv", "cf_id")


class Macro:
    def __init__(self, index):
        self.index = index
        if index < 4:
            self.place = "spine"
            self.kind = "row buffer"
            self.words, self.width = 64, 64
            self.local = f"g_quadrant[{index}].u_row_buffer.u_macro.g_64x64.u_macro"
            self.path = f"{BENCH}.{self.local}"
            self.name = f"row buffer {index}"
            return
        part, slot = divmod(index - 4, 12)
        self.place = f"partition {part}"
        if slot < 4:
            self.kind = "cell bank"
            self.words, self.width = 128, 64
            self.local = f"u_cells.g_bank[{slot}].u_collar.u_regfile.g_128x64.u_macro"
            self.name = f"partition {part} cell bank {slot}"
        else:
            self.kind = "scratch bank"
            self.words, self.width = 32, 46
            self.local = f"g_lane[{slot - 4}].u_lane.u_scratch.u_regfile.g_32x46.u_macro"
            self.name = f"partition {part} scratch bank {slot - 4}"
        self.path = f"{BENCH}.u_part{part}.{self.local}"


class Fault:
    def __init__(self, macro, kind, word, bit, neighbour=0, trigger=0, value=0):
        self.macro = macro
        self.kind = kind
        self.word = word
        self.bit = bit
        self.neighbour = neighbour
        self.trigger = trigger
        self.value = value

    def model_line(self):
        return (f"{self.macro.path} {self.kind} {self.word} {self.bit} {self.neighbour} {self.trigger} "
                f"{self.value}\n")


def read_list(path):
    faults = {}
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        where = f"{path}:{number}"
        if len(fields) < 2 or fields[1] not in KINDS or len(fields) != KINDS[fields[1]]:
            problems.append(f"{where}: expected macro, kind and the fields of the kind, got {line.strip()!r}")
            continue
        try:
            index, word, bit = int(fields[0]), int(fields[2]), int(fields[3])
            neighbour = int(fields[4]) if len(fields) > 4 else 0
            trigger = {"rise": 1, "fall": 0}[fields[5]] if len(fields) > 5 else 0
            value = int(fields[6]) if len(fields) > 6 else 0
        except (ValueError, KeyError):
            problems.append(f"{where}: unreadable field in {line.strip()!r}")
            continue
        if not 0 <= index < MACROS:
            problems.append(f"{where}: macro {index} outside 0 to {MACROS - 1}")
            continue
        macro = Macro(index)
        if index in faults:
            problems.append(f"{where}: second fault on macro {index}")
        if not (0 <= word < macro.words and 0 <= bit < macro.width):
            problems.append(f"{where}: word {word} bit {bit} outside the {macro.words} x {macro.width} {macro.kind}")
        if fields[1] in COUPLING and (neighbour not in (-1, 1) or not 0 <= word + neighbour < macro.words):
            problems.append(f"{where}: neighbour {neighbour} of word {word} is not a word of macro {index}")
        if value not in (0, 1):
            problems.append(f"{where}: value {value} is not 0 or 1")
        if fields[1] == "sa1":
            value = 1
        faults[index] = Fault(macro, fields[1], word, bit, neighbour, trigger, value)
    if not faults and not problems:
        problems.append(f"{path}: no faults")
    return faults, problems


def flag_words(indices):
    flags = sum(1 << index for index in indices)
    return flags & 0xFFFF_FFFF, flags >> 32


# MODEL LIST
# The models select their fault by instance name, so every name is looked up in the netlists first.
def models(args):
    faults, problems = read_list(args.list)
    texts = {"top": Path(args.top).read_text(), "part": Path(args.part).read_text()}
    for fault in faults.values():
        text = texts["top" if fault.macro.index < 4 else "part"]
        if f"\\{fault.macro.local} " not in text:
            problems.append(f"no instance {fault.macro.local} ({fault.macro.name}) in the netlist")
    for part in range(4):
        if not re.search(rf"^\s*osd_part\s+u_part{part}\s", texts["top"], re.M):
            problems.append(f"no osd_part u_part{part} in the top netlist")
    for problem in problems:
        print(f"fault list: {problem}")
    if problems:
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(faults[index].model_line() for index in sorted(faults)))
    low, high = flag_words(faults)
    print(f"fault list {args.list}: {len(faults)} faults, BIST_FAIL_LO {low:08x} BIST_FAIL_HI {high:08x}")
    return 0


# HALVES
# The two runs together must fault every macro once, each run half of them, with stuck-at faults of both
# polarities and a coupling fault in every place and every macro kind. Each run also needs a coupling fault
# that forces the victim to the aggressor's new value. A read of the victim in the same cycle as the
# aggressor's write would miss that one in every element, which is the overlap the two-cycle March avoids.
def halves(args):
    first, problems = read_list(args.first)
    second, more = read_list(args.second)
    problems += more
    both = set(first) & set(second)
    if both:
        problems.append(f"macros in both lists: {sorted(both)}")
    missing = set(range(MACROS)) - set(first) - set(second)
    if missing:
        problems.append(f"macros in neither list: {sorted(missing)}")
    if len(first) != MACROS // 2 or len(second) != MACROS // 2:
        problems.append(f"{len(first)} and {len(second)} faults, {MACROS // 2} each expected")
    for name, faults in ((args.first, first), (args.second, second)):
        kinds = {fault.kind for fault in faults.values()}
        if not {"sa0", "sa1"} <= kinds or not kinds & set(COUPLING):
            problems.append(f"{name} lacks a stuck-at 0, a stuck-at 1 or a coupling fault")
        if not any(fault.kind == "cf_id" and fault.value == fault.trigger for fault in faults.values()):
            problems.append(f"{name} lacks a coupling fault that forces the victim to the aggressor's new value")
    faults = list(first.values()) + list(second.values())
    groups = sorted({fault.macro.place for fault in faults}) + sorted({fault.macro.kind for fault in faults})
    for group in groups:
        kinds = {fault.kind for fault in faults if group in (fault.macro.place, fault.macro.kind)}
        for wanted in ("sa0", "sa1", "coupling"):
            if wanted == "coupling" and not kinds & set(COUPLING) or wanted != "coupling" and wanted not in kinds:
                problems.append(f"no {wanted} fault in the {group}")
    for problem in problems:
        print(f"fault lists: {problem}")
    if problems:
        return 1
    print(f"fault lists: {args.first} and {args.second} split the {MACROS} macros, every place and macro kind has "
          "stuck-at 0, stuck-at 1 and coupling faults")
    return 0


# LOG CHECK
def single(log, pattern, what, problems):
    found = re.findall(pattern, log, re.M)
    if len(found) != 1:
        problems.append(f"{len(found)} {what} lines where one is expected")
        return None
    return found[0]


def check(args):
    faults, problems = read_list(args.list)
    if problems:
        for problem in problems:
            print(f"run {args.run}: {problem}")
        print(f"flags run {args.run}: FAIL (fault list)")
        return 1
    path = Path(args.log)
    if not path.is_file():
        print(f"flags run {args.run}: FAIL (no log {path})")
        return 1
    log = path.read_text(errors="replace")

    errors = re.findall(r"^%Error.*$", log, re.M)
    for error in errors[:5]:
        print(f"  {error}")
    if errors:
        problems.append(f"{len(errors)} error lines from the simulation")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", log, re.M)
    if verdicts != ["PASS"]:
        problems.append(f"bench verdicts {verdicts}, one PASS expected")

    cycles = single(log, r"^FIGURE bist_cycles (\d+)$", "bist_cycles figure", problems)
    if cycles is not None:
        print(f"run {args.run}: FIGURE bist_cycles {cycles} (limit 2,000)")
        if not MARCH_CYCLES <= int(cycles) <= BIST_LIMIT:
            problems.append(f"bist_cycles {cycles} outside {MARCH_CYCLES} to {BIST_LIMIT}")

    status = single(log, r"^BIST STATUS ([0-9a-f]{8})$", "STATUS", problems)
    if status is not None:
        status = int(status, 16)
        if not status & 0x08:
            problems.append(f"STATUS {status:08x} does not show BIST done")
        if status & 0x06:
            problems.append(f"STATUS {status:08x} still shows BIST pending or active")
        if bool(status & 0x10) != (not faults):
            problems.append(f"STATUS {status:08x}: BIST pass is {bool(status & 0x10):d} with {len(faults)} faults")

    low = single(log, r"^BIST_FAIL_LO ([0-9a-f]{8})$", "BIST_FAIL_LO", problems)
    high = single(log, r"^BIST_FAIL_HI ([0-9a-f]{8})$", "BIST_FAIL_HI", problems)
    if low is not None and high is not None:
        flags = int(low, 16) | int(high, 16) << 32
        read = {index for index in range(64) if flags >> index & 1}
        expected_low, expected_high = flag_words(faults)
        print(f"run {args.run}: BIST_FAIL_LO {low} BIST_FAIL_HI {high}, expected {expected_low:08x} "
              f"{expected_high:08x}")
        for index in sorted(set(faults) - read):
            problems.append(f"flag of macro {index} ({faults[index].macro.name}, {faults[index].kind}) missing")
        for index in sorted(read - set(faults)):
            name = Macro(index).name if index < MACROS else "no macro"
            problems.append(f"flag of macro {index} ({name}) set with no fault injected")

    # Every listed fault must have been taken by its model and have acted at least once.
    armed = re.findall(r"^FAULT armed (\S+) ", log, re.M)
    fired = dict(re.findall(r"^FAULT fired (\S+) (\d+)$", log, re.M))
    paths = {fault.macro.path: fault for fault in faults.values()}
    for name in sorted(set(armed) - set(paths)):
        problems.append(f"fault armed in {name}, which the list does not name")
    for name, fault in sorted(paths.items()):
        if armed.count(name) != 1:
            problems.append(f"fault of macro {fault.macro.index} armed {armed.count(name)} times")
        elif int(fired.get(name, 0)) == 0:
            problems.append(f"fault of macro {fault.macro.index} ({fault.kind}) never fired")
    print(f"run {args.run}: {len(faults)} faults listed, {len(armed)} armed, "
          f"{sum(1 for name in paths if int(fired.get(name, 0)) > 0)} fired")

    for problem in problems:
        print(f"run {args.run}: {problem}")
    if problems:
        count = f"{len(problems)} problems" if len(problems) > 1 else "1 problem"
        print(f"flags run {args.run}: FAIL ({count}, first: {problems[0]})")
        return 1
    print(f"flags run {args.run}: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("models")
    command.add_argument("list")
    command.add_argument("out")
    command.add_argument("--top", required=True)
    command.add_argument("--part", required=True)
    command = commands.add_parser("halves")
    command.add_argument("first")
    command.add_argument("second")
    command = commands.add_parser("check")
    command.add_argument("list")
    command.add_argument("log")
    command.add_argument("--run", default="A")
    args = parser.parse_args()
    sys.exit({"models": models, "halves": halves, "check": check}[args.command](args))


if __name__ == "__main__":
    main()
