#!/usr/bin/env python3
"""Coverage report of a graded pattern set: classes by level, coverage, test time and the largest groups left."""
import argparse
import collections
import json
import re
import sys

DETECTED = ("DS", "DC")
STRUCTURE = ("UT", "UO", "UR", "UC")
SETUP = ("BC", "BX")
OTHER = ("AB", "ND")
CLASSES = DETECTED + STRUCTURE + SETUP + OTHER
NAMES = {
    "DS": "detected in capture",
    "DC": "detected by the chain test",
    "UT": "untestable by structure: tied",
    "UO": "untestable by structure: unobserved",
    "UR": "untestable by structure: redundant",
    "UC": "untestable by structure: clock to register files only",
    "BC": "untestable in the test setup: test constants",
    "BX": "untestable in the test setup: register file output",
    "AB": "aborted",
    "ND": "undetected",
}
SHIFT_HZ = 100e6


def coverage(counts):
    total = sum(counts.get(code, 0) for code in CLASSES)
    detected = sum(counts.get(code, 0) for code in DETECTED)
    structural = sum(counts.get(code, 0) for code in STRUCTURE)
    testable = total - structural
    return {
        "total": total,
        "detected": detected,
        "test_coverage": 100.0 * detected / testable if testable else 0.0,
        "fault_coverage": 100.0 * detected / total if total else 0.0,
    }


def regions(data, kind):
    table = data[kind]
    spine = table["spine"]
    partitions = table["partitions"]
    both = {code: spine.get(code, 0) + partitions.get(code, 0) for code in CLASSES}
    named = [("spine", spine), ("partitions", partitions), ("all", both)]
    if sum(partitions.values()) == 0:
        named = [(data["level"], spine)]
    return named


CAUSES = {
    "DC.1": "a clock gate's test enable stuck low, shown by the chain test",
    "UO.1": "reaches only register-file inputs",
    "UO.2": "reaches only inputs of non-scan cells",
    "UO.3": "drives nothing",
    "UR": "proven untestable by the solver with every input free",
    "UR.1": "proven by the solver, a pin on the same net as another pin of its cell",
    "UR.2": "a pin on the same net as another pin of its cell, which leaves the cell's outputs as they are",
    "UT": "tied to its stuck value",
    "UC": "a clock that reaches only register files or non-scan cells",
    "BC": "blocked by test_mode or scan_en",
    "BC.1": "a shift-clock fault with no effect in the test setup",
    "BC.2": "blocked in the test setup, redundancy proof undecided",
    "BC.3": "reaches a clock gate's enable, and every gate is open in capture",
    "BX": "blocked by a register file's unknown output",
    "BX.2": "blocked by a register file, redundancy proof undecided",
    "AB": "the solver's conflict limit",
    "AB.1": "a cone beyond the solver's size limit",
    "AB.2": "a clock gate's test enable stuck low, which the chain test leaves undecided",
    "ND.2": "a shift-clock fault that the model does not follow",
    "ND.3": "a test cube that did not detect its fault",
    "ND.4": "lost in compaction",
}


# The faults that hold coverage back, by class and cause, uncollapsed, from the fault list.
def causes(fault_list):
    counter = collections.Counter()
    with open(fault_list) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            value, code, pattern, site = line.split(None, 3)
            if code.split(".")[0] in DETECTED:
                continue
            region = "partitions" if re.match(r"u_part\d/", site) else "spine"
            counter[(code, region)] += 1
    return counter


def longest_chain(path):
    lengths = [int(line.split()[1]) for line in open(path) if re.match(r"length\s+\d+", line)]
    if not lengths:
        sys.exit(f"report: no chain lengths in {path}")
    return max(lengths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--coverage", required=True, help="coverage.json of the generator")
    parser.add_argument("--faults", help="faults.txt of the generator, for the largest groups")
    parser.add_argument("--chains", required=True, help="scan chain description, for the longest chain")
    parser.add_argument("--title", required=True)
    parser.add_argument("--json", help="write the figures here too")
    arguments = parser.parse_args()
    data = json.load(open(arguments.coverage))
    for kind in ("collapsed", "uncollapsed"):
        for region in ("spine", "partitions"):
            missing = [code for code in CLASSES if code not in data[kind][region]]
            if missing:
                sys.exit(f"report: {arguments.coverage} has no count for {missing}")

    lines = [arguments.title, "=" * len(arguments.title), ""]
    patterns = data["patterns"]
    length = longest_chain(arguments.chains)
    # Each load starts with one cycle without a pulse, and each capture takes two cycles.
    cycles = (patterns + 2) * (length + 1) + 2 * patterns
    figures = {"level": data["level"], "patterns": patterns, "chain_length": length, "test_cycles": cycles,
               "test_time_ms": cycles / SHIFT_HZ * 1e3, "faults_uncollapsed": data["faults_uncollapsed"],
               "faults_collapsed": data["faults_collapsed"], "coverage": {}}
    before = data["counters"].get("patterns_before_compaction", patterns)
    lines += [f"Patterns: {patterns}, a chain test ahead of them; {before} before compaction, {data['random_patterns']} of "
              f"them random and the rest made for targeted faults.",
              f"Test time at 100 MHz shift: {cycles:,} cycles, {cycles / SHIFT_HZ * 1e3:.2f} ms "
              f"({patterns + 2} loads of {length + 1} cycles and {patterns} captures of two).",
              f"Faults: {data['faults_uncollapsed']:,} uncollapsed, {data['faults_collapsed']:,} collapsed.",
              f"Generator: {data['threads']} threads, seed {data['seed']}, conflict limits {data['conflict_limit']} and "
              f"{data.get('second_conflict_limit', 0)}, "
              f"peak memory {data['peak_memory_mb']} MB.", ""]

    for kind in ("collapsed", "uncollapsed"):
        named = regions(data, kind)
        header = ["class"] + [name for name, _ in named]
        rows = [[NAMES[code]] + [f"{table.get(code, 0):,}" for _, table in named] for code in CLASSES]
        results = [coverage(table) for _, table in named]
        rows.append(["all faults"] + [f"{result['total']:,}" for result in results])
        rows.append(["test coverage (%)"] + [f"{result['test_coverage']:.3f}" for result in results])
        rows.append(["fault coverage (%)"] + [f"{result['fault_coverage']:.3f}" for result in results])
        figures["coverage"][kind] = {name: result for (name, _), result in zip(named, results)}
        lines += [f"{kind.capitalize()} faults", "-" * (len(kind) + 7), "", ".. list-table::", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
        lines.append("")

    if arguments.faults:
        counter = causes(arguments.faults)
        codes = sorted({code for code, _ in counter}, key=lambda code: -sum(counter[(code, region)]
                                                                                for region in ("spine", "partitions")))
        lines += ["Faults not detected, by cause", "-----------------------------", "",
                  "Uncollapsed faults, largest first.", "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - class", "     - cause", "     - spine", "     - partitions"]
        for code in codes:
            cause = CAUSES.get(code, CAUSES.get(code.split(".")[0], NAMES[code.split(".")[0]]))
            lines += [f"   * - {code}", f"     - {cause}", f"     - {counter[(code, 'spine')]:,}",
                      f"     - {counter[(code, 'partitions')]:,}"]
        lines.append("")
        figures["causes"] = {code: {region: counter[(code, region)] for region in ("spine", "partitions")}
                             for code in codes}

    print("\n".join(lines))
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(figures, handle, indent=1)


if __name__ == "__main__":
    main()
