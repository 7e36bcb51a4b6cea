#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import Counter

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}

# Fill, tap and decap cells carry no logic and stay out of both counts.
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
THRESHOLD = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
MACRO = re.compile(r"^fakeregfile_\w+$")


# Masters of the instances of each module, by module name.
def read_modules(path):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    modules = {}
    masters = None
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "endmodule":
            modules[name] = masters
            masters = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "module":
            name = statement[1].lstrip("\\")
            masters = Counter()
        elif statement and masters is not None and statement[0] not in DECLARATIONS:
            masters[statement[0]] += 1
        statement = []
    if masters is not None:
        raise ValueError(f"{path}: module {name} has no endmodule")
    return modules


# Cell counts of one level by threshold, and its instances of each block.
def count_level(path, top, blocks):
    modules = read_modules(path)
    if top not in modules:
        raise ValueError(f"{path}: no module {top}")
    counts = Counter()
    instances = Counter()
    unknown = Counter()
    for master, number in modules[top].items():
        if master in blocks:
            instances[master] += number
        elif MACRO.match(master):
            counts["macros"] += number
        elif PHYSICAL_ONLY.match(master):
            counts["physical"] += number
        elif STANDARD_CELL.match(master):
            counts["cells"] += number
            counts[THRESHOLD[STANDARD_CELL.match(master).group(1)]] += number
        else:
            unknown[master] += number
    if unknown:
        names = ", ".join(f"{master} ({number})" for master, number in unknown.most_common(5))
        raise ValueError(f"{path}: masters of no known kind: {names}")
    return counts, instances


def share(counts):
    return 100.0 * counts["SLVT"] / counts["cells"] if counts["cells"] else None


def check(arguments):
    failures = []
    top, instances = count_level(arguments.top_netlist, arguments.top, {arguments.partition})
    partition, _ = count_level(arguments.partition_netlist, arguments.partition, set())
    copies = instances[arguments.partition]
    if copies == 0:
        failures.append(f"{arguments.top_netlist} holds no instance of {arguments.partition}")
    total = Counter(top)
    for key, number in partition.items():
        total[key] += copies * number

    print(f"{'level':<24} {'cells':>9} {'RVT':>9} {'LVT':>9} {'SLVT':>9} {'SRAM':>6} {'SLVT %':>7} {'macros':>7} {'fill/tap':>9}")
    for label, counts in ((f"{arguments.top} (own cells)", top), (f"{arguments.partition} (one)", partition),
                          ("whole design", total)):
        value = share(counts)
        shown = "n/a" if value is None else f"{value:.2f}"
        print(f"{label:<24} {counts['cells']:>9} {counts['RVT']:>9} {counts['LVT']:>9} {counts['SLVT']:>9} "
              f"{counts['SRAM']:>6} {shown:>7} {counts['macros']:>7} {counts['physical']:>9}")
        if value is None:
            failures.append(f"{label}: no standard cells counted")
        elif value > arguments.limit:
            failures.append(f"{label}: {value:.2f}% SLVT cells, over {arguments.limit:g}%")

    print(f"read {arguments.top_netlist} and {arguments.partition_netlist}; the whole design is the spine's own cells "
          f"and {copies} copies of {arguments.partition}; fill, tap and decap cells and register-file macros are left "
          f"out of the cell counts")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"slvt_share: {'FAIL' if failures else 'PASS'} (limit {arguments.limit:g}% of cells at each level and in total)")
    return 1 if failures else 0


# SELF-TEST
# The check must fail on a copy of either level with every second RVT or LVT cell swapped to its SLVT twin, and
# name that level. The top's copy stays under the limit over the whole design, so only its own share fails.
def swapped_copy(source_path, target_path):
    swapped = 0
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            match = re.match(r"^(\s*)(\w+_ASAP7_75t_)(R|L)(\s)", line)
            if match:
                swapped += 1
                if swapped % 2 == 0:
                    line = f"{match.group(1)}{match.group(2)}SL{match.group(4)}{line[match.end():]}"
            target.write(line)
    return swapped // 2


def self_test(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    missed = 0
    for level, option, label in ((arguments.partition, "--partition-netlist", f"{arguments.partition} (one)"),
                                 (arguments.top, "--top-netlist", f"{arguments.top} (own cells)")):
        bad = os.path.join(arguments.work, f"{level}.slvt.v")
        source = arguments.partition_netlist if option == "--partition-netlist" else arguments.top_netlist
        swapped = swapped_copy(source, bad)
        inputs = {"--top-netlist": arguments.top_netlist, "--partition-netlist": arguments.partition_netlist, option: bad}
        command = [sys.executable, os.path.abspath(__file__), "--limit", str(arguments.limit),
                   "--top", arguments.top, "--partition", arguments.partition]
        for key, value in inputs.items():
            command += [key, value]
        result = subprocess.run(command, capture_output=True, text=True)
        print(result.stdout, end="")
        caught = (result.returncode == 1 and "slvt_share: FAIL" in result.stdout
                  and f"FAIL {label}: " in result.stdout)
        os.remove(bad)
        print(f"{level} copy with {swapped} cells swapped to SLVT: {'fails as it must' if caught else 'NOT CAUGHT'}")
        missed += not caught
    print(f"slvt_share self-test: {'PASS' if not missed else 'FAIL'}")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in the final netlists of both levels.")
    parser.add_argument("--top-netlist", default="build/gemshorn/final.v")
    parser.add_argument("--partition-netlist", default="build/osd_part/final.v")
    parser.add_argument("--top", default="gemshorn")
    parser.add_argument("--partition", default="osd_part")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--self-test", action="store_true", help="run on an SLVT copy of the partition and expect a failure")
    parser.add_argument("--work", default="build/checks/slvt_share")
    arguments = parser.parse_args()
    try:
        return self_test(arguments) if arguments.self_test else check(arguments)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("slvt_share: FAIL (the netlists could not be counted)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
