#!/usr/bin/env python3
"""Two runs of the pattern generator on one model must write the same files, and the coverage must add up."""
import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CLASSES = ("DS", "DC", "UT", "UO", "UR", "UC", "BC", "BX", "AB", "ND")

# Run times and memory change from run to run, so coverage.json is compared without them.
RUN_FIELDS = ("seconds", "peak_memory_mb")


def generate(atpg, model, chains, out, seed, threads, cpus):
    out.mkdir(parents=True, exist_ok=True)
    command = [str(atpg), "--model", str(model), "--chains", str(chains), "--out", str(out), "--threads", str(threads),
               "--seed", str(seed)]
    if cpus:
        command = ["taskset", "-c", cpus] + command
    with open(out.parent / f"{out.name}.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        raise SystemExit(f"generator: FAIL, the run into {out} ended with status {status}")


def digests(folder):
    found = {}
    for path in sorted(folder.iterdir()):
        data = path.read_bytes()
        if path.name == "coverage.json":
            content = json.loads(data)
            for field in RUN_FIELDS:
                content.pop(field, None)
            data = json.dumps(content, sort_keys=True).encode()
        found[path.name] = hashlib.sha256(data).hexdigest()
    return found


def same_files(first, second):
    """Names of the files that differ or exist in one folder only."""
    one, two = digests(first), digests(second)
    return sorted(name for name in set(one) | set(two) if one.get(name) != two.get(name))


def coverage_problems(folder):
    problems = []
    data = json.loads((folder / "coverage.json").read_text())
    counted = {code: 0 for code in CLASSES}
    lines = 0
    for line in (folder / "faults.txt").read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split(None, 3)
        code = fields[1].split(".")[0] if len(fields) == 4 else None
        if code not in counted:
            problems.append(f"faults.txt: unparsed line {line!r}")
            continue
        counted[code] += 1
        lines += 1
    table = {code: sum(data["uncollapsed"][region].get(code, 0) for region in ("spine", "partitions"))
             for code in CLASSES}
    for code in CLASSES:
        if table[code] != counted[code]:
            problems.append(f"{code}: coverage.json counts {table[code]}, faults.txt {counted[code]}")
    if data.get("faults_uncollapsed") != lines:
        problems.append(f"faults_uncollapsed is {data.get('faults_uncollapsed')}, faults.txt has {lines} lines")
    collapsed = sum(data["collapsed"][region].get(code, 0) for region in ("spine", "partitions") for code in CLASSES)
    if data.get("faults_collapsed") != collapsed:
        problems.append(f"faults_collapsed is {data.get('faults_collapsed')}, the classes add up to {collapsed}")
    if not data.get("patterns"):
        problems.append("no patterns")
    return problems


def report(folder, chains, out):
    command = [sys.executable, str(ROOT / "dft" / "report.py"), "--coverage", str(folder / "coverage.json"),
               "--faults", str(folder / "faults.txt"), "--chains", str(chains), "--title",
               "Unit netlist coverage", "--json", str(out)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        return None, [f"report.py ended with status {result.returncode}: {result.stderr.strip()[-300:]}"]
    return json.loads(out.read_text()), []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--atpg", type=Path, required=True)
    parser.add_argument("--model", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="scan chain description")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cpus", default=None)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    out = arguments.out
    failures = []

    # DETERMINISM
    for name in ("first", "second"):
        generate(arguments.atpg, arguments.model, arguments.chains, out / name, arguments.seed, arguments.threads, arguments.cpus)
    differing = same_files(out / "first", out / "second")
    files = len(digests(out / "first"))
    if differing or files < 9:
        failures.append(f"the second run differs in {', '.join(differing) or 'nothing'} ({files} files)")
    print(f"{'FAIL' if differing else 'ok  '} repeat run: {files - len(differing)} of {files} files equal by SHA-256")

    # COVERAGE
    problems = coverage_problems(out / "first")
    figures, report_problems = report(out / "first", arguments.chains, out / "report.json")
    problems += report_problems
    if figures:
        test_coverage = figures["coverage"]["uncollapsed"][figures["level"]]["test_coverage"]
        print(f"ok   coverage: {figures['patterns']} patterns, {figures['faults_uncollapsed']} faults, test coverage "
              f"{test_coverage:.2f} % uncollapsed (report.json)")
    for problem in problems:
        print(f"FAIL coverage: {problem}")
    failures += problems

    # SELF-TEST
    # A run with another seed must differ, and a coverage file with one count moved must be caught.
    generate(arguments.atpg, arguments.model, arguments.chains, out / "other_seed", arguments.seed + 1, arguments.threads,
             arguments.cpus)
    caught = same_files(out / "first", out / "other_seed")
    print(f"{'ok  ' if caught else 'FAIL'} self-test: seed {arguments.seed + 1} differs in "
          f"{', '.join(caught) or 'nothing'}")
    if not caught:
        failures.append("a run with another seed was not told apart")
    doctored = out / "doctored"
    doctored.mkdir(exist_ok=True)
    data = json.loads((out / "first" / "coverage.json").read_text())
    data["uncollapsed"]["spine"]["DS"] += 1
    data["uncollapsed"]["spine"]["ND"] -= 1
    (doctored / "coverage.json").write_text(json.dumps(data))
    (doctored / "faults.txt").write_bytes((out / "first" / "faults.txt").read_bytes())
    found = coverage_problems(doctored)
    print(f"{'ok  ' if found else 'FAIL'} self-test: a coverage file with one ND fault counted as DS gives "
          f"{len(found)} problems")
    if not found:
        failures.append("a doctored coverage file was not caught")

    if failures:
        print(f"generator: FAIL, {len(failures)} problems")
        sys.exit(1)
    print("generator: PASS, repeat run equal, coverage consistent, both bad inputs caught")


if __name__ == "__main__":
    main()
