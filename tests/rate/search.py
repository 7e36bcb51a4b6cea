#!/usr/bin/env python3
"""Hill-climbing search for the costliest pile-up: one arrangement of eight seeds, the same in every quadrant
and event, scored by the rate bench's longest back-to-back interval from the third event on."""
import argparse
import ast
import os
import random
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_cases as cases
import gen_rate as rate

WINDOW = 12
EVENTS = 6


def separated(pattern):
    return all(max(abs(first[0] - second[0]), abs(first[1] - second[1])) >= 2
               for index, first in enumerate(pattern) for second in pattern[index + 1:])


def normalized(pattern, row, column):
    low_row = min(r for r, _ in pattern)
    low_column = min(c for _, c in pattern)
    return sorted((r - low_row, c - low_column) for r, c in pattern), row + low_row, column + low_column


def score(bench, folder, cpus, candidate):
    """The interval, or None for an arrangement that does not fit or whose seeds the finder would not find."""
    pattern, row, column = candidate
    if row < 2 or column < 2 or row + max(r for r, _ in pattern) > 29 or column + max(c for _, c in pattern) > 29:
        return None
    try:
        events = [rate.pileup_event(random.Random(7), [candidate] * 4) for _ in range(EVENTS)]
    except (RuntimeError, AssertionError):
        return None
    cases.CASES = folder
    cases.write_case("candidate", rate.THRESHOLD, cases.FIRST_SET, events=events)
    result = subprocess.run(["taskset", "-c", cpus, bench, f"+case={folder}/candidate", "+period=0",
                             "+interval_limit=100000"], capture_output=True, text=True, timeout=600)
    lines = result.stdout.splitlines()
    figures = [line.split()[2] for line in lines if line.startswith("FIGURE sustained_interval ")]
    if "RATE PASS" not in lines or len(figures) != 1:
        raise RuntimeError(f"bench run failed on {candidate}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return int(figures[0])


def climb(bench, folder, cpus, seed, steps, start):
    rng = random.Random(seed)
    lattice = [(2 * r, 2 * c) for r in range(4) for c in range(4)]
    best = None
    if start is not None:
        best = start
        best_score = score(bench, folder, cpus, start)
    while best is None:
        start = (sorted(rng.sample(lattice, 8)), rng.randint(2, 23), rng.randint(2, 23))
        best_score = score(bench, folder, cpus, start)
        best = start if best_score is not None else None
    print(f"seed {seed} start {best_score} {best}", flush=True)
    for step in range(steps):
        pattern, row, column = best
        pattern = list(pattern)
        if rng.random() < 0.7:
            pattern[rng.randrange(8)] = (rng.randrange(WINDOW), rng.randrange(WINDOW))
            if not separated(pattern):
                continue
            candidate = normalized(pattern, row, column)
        else:
            candidate = (pattern, row + rng.randint(-2, 2), column + rng.randint(-2, 2))
        candidate_score = score(bench, folder, cpus, candidate)
        if candidate_score is not None and candidate_score >= best_score:
            if candidate_score > best_score:
                print(f"seed {seed} step {step} {candidate_score} {candidate}", flush=True)
            best, best_score = candidate, candidate_score
    print(f"seed {seed} final {best_score} {best}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--cpus", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--steps", type=int, default=600)
    parser.add_argument("--start-from", help="a list of final lines of an earlier round, best last")
    parser.add_argument("--start-rank", type=int, default=0, help="0 for the best of that list")
    arguments = parser.parse_args()
    start = None
    if arguments.start_from:
        finals = [line for line in open(arguments.start_from) if " final " in line]
        line = finals[-1 - arguments.start_rank]
        start = ast.literal_eval(line.split(" ", 4)[4])
        start = (list(start[0]), start[1], start[2])
    os.makedirs(arguments.folder, exist_ok=True)
    climb(arguments.bench, arguments.folder, arguments.cpus, arguments.seed, arguments.steps, start)


if __name__ == "__main__":
    main()
