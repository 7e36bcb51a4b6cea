#!/usr/bin/env python3
import argparse
import glob
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))
from mutants import MUTANTS, NEARBY, PROBES, SURVIVORS  # noqa: E402

SIMULATOR = ROOT / "tools/netlist_verilate.sh"
MODELS = ROOT / "tests/netlist/cells/models.py"
SEED = 1

ACTIVE = re.compile(r"^SURVIVOR mutant (\w+) in (\S+)$", re.M)
STATE = re.compile(r"^SURVIVOR state flush_word (\d+) (\d+) linger (\d+) gate (\d+) (\d+) numerator (\d+) "
                   r"store (\d+) (\d+) step (\d+) (\d+)$", re.M)
COMPARED = re.compile(r"^SURVIVOR compared (\d+) core cycles (\d+) register cycles, "
                      r"mismatches top (\d+) partitions (\d+)$", re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$", re.M)
STATE_NAMES = ["flush_word", "flush_word_read", "linger", "gate_extra", "gate_missing", "numerator",
               "store_reads", "store_read_differs", "step", "step_running"]

# What each mutant changes, from the state figures, for the summary.
EXERCISED = {
    "row_buffer": ("flush_word", "flush_word_read"),
    "part_port": ("linger", "gate_extra"),
    "update": ("numerator", "store_read_differs"),
    "reciprocal": ("step", "step_running"),
}


class Failure(Exception):
    pass


def run_command(command, log, cwd=ROOT, limit=None):
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return "time-out"


# RELEASE SET-UP
# A release is given by its design file: RTL and bench files, the bench runs and the core clock period.
def read_release(name, design_file):
    path = ROOT / design_file
    if not path.is_file():
        raise Failure(f"release {name}: no design file {design_file}")
    try:
        design = json.loads(path.read_text())
        rtl_patterns = design["files"]
        bench_patterns = design["bench"]["files"]
        top = design["bench"]["top"]
        runs = design["bench"]["plusargs"]
        periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"release {name}: {design_file} is not a design file ({error})")

    files = {}
    for kind, patterns in (("RTL", rtl_patterns), ("bench", bench_patterns)):
        files[kind] = []
        for pattern in patterns:
            found = sorted(glob.glob(str(ROOT / pattern)))
            if not found:
                raise Failure(f"release {name}: no {kind} file matches {pattern}")
            files[kind] += found
    roots = {pattern.split("rtl/")[0] for pattern in rtl_patterns}
    if len(roots) != 1:
        raise Failure(f"release {name}: the RTL lies under {len(roots)} roots")
    if len(periods) != 1:
        raise Failure(f"release {name}: no single clk_core period")
    if not runs:
        raise Failure(f"release {name}: no bench runs")
    return {"name": name, "source": ROOT / (roots.pop() or "."), "rtl": files["RTL"], "bench": files["bench"],
            "runs": runs, "period": periods[0], "top": top}


def build(release, out, cpus):
    out.mkdir(parents=True, exist_ok=True)
    for tool in (SIMULATOR, MODELS):
        if not tool.is_file():
            raise Failure(f"no {tool.relative_to(ROOT)}")
    if run_command([sys.executable, str(MODELS), str(out / "cells")], out / "models.log") != 0:
        raise Failure(f"release {release['name']}: cell models failed, see {out / 'models.log'}")
    if run_command([sys.executable, str(HERE / "mutants.py"), "shadow", str(release["source"]), str(out / "shadow")],
                   out / "shadow.log") != 0:
        raise Failure(f"release {release['name']}: {(out / 'shadow.log').read_text().strip()}")
    includes = [f"-I{release['source'] / folder}" for folder in ("rtl/lib", "rtl/part", "rtl/spine")]
    command = ["taskset", "-c", cpus, str(SIMULATOR), "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "2", "--top-module", release["top"],
               "-Mdir", str(out / "obj"), "-o", "bench", "-f", str(out / "cells/cells.f"), *includes,
               str(HERE / "survivor_select.sv"), *release["rtl"], "-f", str(out / "shadow/shadow.f"),
               str(HERE / "survivor_compare.sv"), *release["bench"]]
    start = time.time()
    status = run_command(command, out / "build.log")
    if status != 0 or not (out / "obj/bench").is_file():
        tail = "\n".join((out / "build.log").read_text().splitlines()[-15:])
        raise Failure(f"release {release['name']}: build failed ({status})\n{tail}")
    print(f"release {release['name']}: built in {time.time() - start:.0f} s from {release['source'].relative_to(ROOT)}",
          flush=True)


# ONE RUN
# A run counts only if it ended on its own with the bench's pass, the mutant was placed in exactly its one
# instance, and the comparator's figures are there once each.
def run_one(release, out, mutant, plusargs, cpus, limit):
    tag = ",".join(arg.lstrip("+") for arg in plusargs.split() if not arg.startswith("+cases="))
    log = out / "runs" / mutant / f"{tag}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    command = ["taskset", "-c", cpus, "prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000",
               str(out / "obj/bench"), f"+verilator+seed+{SEED}", *plusargs.split(),
               f"+period_ns={release['period']}", f"+mutant={mutant}"]
    start = time.time()
    status = run_command(command, log, limit=limit)
    result = {"release": release["name"], "mutant": mutant, "run": tag, "seconds": time.time() - start,
              "log": log, "problem": None}
    text = log.read_text(errors="replace")
    verdicts = VERDICT.findall(text)
    active = ACTIVE.findall(text)
    state = STATE.findall(text)
    compared = COMPARED.findall(text)
    place = f".u_survivor.shadow.{MUTANTS[mutant].instance}"
    if status == "time-out":
        result["problem"] = f"no end within {limit} s"
    elif verdicts != ["PASS"]:
        result["problem"] = f"bench verdicts {verdicts or 'none'}"
    elif status != 0:
        result["problem"] = f"exit {status}"
    elif len(active) != 1 or active[0][0] != mutant or not active[0][1].endswith(place):
        result["problem"] = f"mutant placed {len(active)} times, not once in {place[1:]}"
    elif len(state) != 1 or len(compared) != 1:
        result["problem"] = "comparator figures missing or doubled"
    else:
        result.update(zip(["core", "register", "top", "partitions"], map(int, compared[0])))
        result.update(zip(STATE_NAMES, map(int, state[0])))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", action="append", required=True, metavar="NAME=DESIGN_JSON")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--mutants", default=",".join(MUTANTS))
    parser.add_argument("--cpus", default="11-12")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--time-limit", type=int, default=300)
    args = parser.parse_args()
    started = time.time()

    wanted = args.mutants.split(",")
    unknown = [name for name in wanted if name not in MUTANTS]
    if unknown:
        sys.exit(f"harness: FAIL (unknown mutants {', '.join(unknown)})")

    try:
        releases = []
        for item in args.release:
            name, _, design_file = item.partition("=")
            releases.append(read_release(name, design_file))
        for release in releases:
            release["out"] = args.out / release["name"]
            build(release, release["out"], args.cpus)
    except Failure as failure:
        print(f"harness: FAIL ({failure})")
        return 1

    jobs = [(release, mutant, plusargs) for release in releases for mutant in wanted for plusargs in release["runs"]]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_one(job[0], job[0]["out"], job[1], job[2], args.cpus,
                                                    args.time_limit), jobs))

    # RESULTS
    failed = []
    for result in results:
        if result["problem"]:
            failed.append(f"{result['release']} {result['mutant']} {result['run']}: {result['problem']}, "
                          f"log {result['log']}")
    print(f"{'release':8} {'mutant':15} {'role':22} {'runs':>4} {'core cycles':>12} {'reg cycles':>10} "
          f"{'top':>6} {'parts':>6} {'runs hit':>8}  state that differs")
    verdicts = {}
    notes = []
    for release in releases:
        for mutant in wanted:
            mine = [result for result in results
                    if result["release"] == release["name"] and result["mutant"] == mutant and not result["problem"]]
            answers = MUTANTS[mutant].answers
            role = "survivor" if not answers else "probe" if answers == "probe" else f"nearby {answers}"
            total = {key: sum(result[key] for result in mine)
                     for key in ["core", "register", "top", "partitions"] + STATE_NAMES}
            hit = sum(1 for result in mine if result["top"] + result["partitions"])
            group = next(key for key in EXERCISED if mutant.startswith(key))
            state = ", ".join(f"{key} {total[key]}" for key in EXERCISED[group])
            print(f"{release['name']:8} {mutant:15} {role:22} {len(mine):>4} {total['core']:>12} "
                  f"{total['register']:>10} {total['top']:>6} {total['partitions']:>6} {hit:>8}  {state}")
            mismatches = total["top"] + total["partitions"]
            complete = len(mine) == len(release["runs"])
            if mutant in SURVIVORS:
                verdicts[(release["name"], mutant)] = complete and mismatches == 0
                if mine and total[EXERCISED[group][0]] == 0:
                    notes.append(f"{release['name']} {mutant}: its state never differed, so these runs do not "
                                 f"exercise it")
            elif mutant not in PROBES:
                verdicts[(release["name"], mutant)] = complete and mismatches > 0

    for (release, mutant), good in verdicts.items():
        if not good:
            if not all(result["release"] != release or result["mutant"] != mutant or not result["problem"]
                       for result in results):
                failed.append(f"{release} {mutant}: not every run counts, so it has no verdict")
            elif mutant in SURVIVORS:
                failed.append(f"{release} {mutant}: the survivor changed an output")
            else:
                failed.append(f"{release} {mutant}: the nearby mutant changed no output, so the comparison "
                              f"shows nothing for {MUTANTS[mutant].answers}")
    missing_nearby = [name for name in wanted if name in SURVIVORS and NEARBY.get(name) not in wanted]
    for name in missing_nearby:
        failed.append(f"{name} ran without its nearby mutant")

    seconds = sum(result["seconds"] for result in results)
    print(f"{len(results)} runs, {seconds:.0f} s of simulation, {time.time() - started:.0f} s in all")
    for line in notes:
        print(f"  note: {line}")
    for line in failed:
        print(f"  {line}")
    if failed:
        print(f"harness: FAIL ({len(failed)} problems)")
        return 1
    print("harness: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
