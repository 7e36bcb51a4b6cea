#!/usr/bin/env python3
"""Simulation of the patterns through STIL on the unit netlist, with two bad STIL files that must fail."""
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import inject  # noqa: E402

ROOT = inject.ROOT


def stil_read(stil, top, out, first, log):
    inject.run([sys.executable, "dft/stil_read.py", str(stil), "--module", top, "--first", str(first),
                "--chosen", "0", "--out", str(out)], log)


def file_list(folder, netlist, cells, name="files.f", define=None):
    files = cells.read_text().split() + ([f"+define+{define}"] if define else [])
    files += [f"+incdir+{(folder / 'data').resolve()}", str(Path(netlist).resolve()),
              str(ROOT / "dft" / "tb" / "tb_patterns.sv")]
    (folder / name).write_text("\n".join(files) + "\n")


def log_name(mode, batch):
    return f"{mode}.log" if batch is None else f"{mode}_{batch}.log"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--patterns", type=Path, required=True)
    parser.add_argument("--chain", type=int, default=0, help="chain of the bad STIL files")
    parser.add_argument("--cpus", default=None)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        sys.exit(0 if check(arguments) else 1)
    except inject.CheckError as error:
        print(f"serial: FAIL, {error}")
        sys.exit(1)


def check(arguments):
    out = arguments.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    total = json.loads((arguments.patterns / "patterns.json").read_text())["patterns"]
    inject.run([sys.executable, "tests/netlist/cells/models.py", str(out / "cells")], out / "models.log")
    inject.run([sys.executable, "dft/tb/direct_models.py", str(out / "cells")], out / "direct_models.log")
    cells = out / "cells" / "cells.f"

    # GOOD STIL
    good = out / "good"
    good.mkdir()
    inject.write_stil(arguments.patterns, arguments.chains, arguments.netlist, good / "patterns.stil", [])
    stil_read(good / "patterns.stil", arguments.top, good / "data", total, good / "stil_read.log")
    file_list(good, arguments.netlist, cells)
    file_list(good, arguments.netlist, out / "cells" / "cells_direct.f", "files_direct.f", "DIRECT_MODELS")
    batches = int(re.search(r"DIRECT_BATCHES = (\d+);", (good / "data" / "stil_run.svh").read_text()).group(1))

    # BAD STIL FILES
    # One expected unload bit of the chain test turned over, and one chain described in reverse order. Both
    # are played on the chain test and the first pattern.
    flip = out / "flip"
    flip.mkdir()
    inject.run([sys.executable, "dft/tb/mutate.py", "flip", str(good / "patterns.stil"), str(flip / "patterns.stil"),
                "--chain", str(arguments.chain)], flip / "mutate.log")
    reverse = out / "reverse"
    reverse.mkdir()
    inject.run([sys.executable, "dft/tb/mutate.py", "reverse", arguments.chains, str(reverse / "chains.txt"),
                "--chain", str(arguments.chain)], reverse / "mutate.log")
    inject.write_stil(arguments.patterns, reverse / "chains.txt", arguments.netlist, reverse / "patterns.stil", [])
    for folder in (flip, reverse):
        stil_read(folder / "patterns.stil", arguments.top, folder / "data", 1, folder / "stil_read.log")
        file_list(folder, arguments.netlist, cells)

    # Direct mode loads the cells by name, so a reversed chain goes unseen there. Its bad file has one
    # expected unload bit of pattern 0 turned over instead, and plays the first batch.
    flip_direct = out / "flip_direct"
    flip_direct.mkdir()
    inject.run([sys.executable, "dft/tb/mutate.py", "flip", str(good / "patterns.stil"),
                str(flip_direct / "patterns.stil"), "--chain", str(arguments.chain), "--call", "pattern 1"],
               flip_direct / "mutate.log")
    stil_read(flip_direct / "patterns.stil", arguments.top, flip_direct / "data", 1, flip_direct / "stil_read.log")
    file_list(flip_direct, arguments.netlist, out / "cells" / "cells_direct.f", "files_direct.f", "DIRECT_MODELS")

    # SIMULATION
    # Direct mode plays every pattern of the good file, one simulator run a batch.
    runs = [(good, "serial", True, None), (flip, "serial", False, None), (reverse, "serial", False, None)]
    runs += [(good, "direct", True, batch) for batch in range(batches)] + [(flip_direct, "direct", False, 0)]
    cpus = inject.expand_cpus(arguments.cpus) if arguments.cpus else [None]
    processes = []
    for index, (folder, mode, _, batch) in enumerate(runs):
        if index >= len(cpus):
            processes[index - len(cpus)][0].wait()
        files = folder / ("files.f" if mode == "serial" else "files_direct.f")
        command = ["tools/netlist_sim.sh", str(files), "tb", f"+mode={mode}", f"+data={(folder / 'data').resolve()}"]
        if batch is not None:
            command.append(f"+batch={batch}")
        cpu = cpus[index % len(cpus)]
        if cpu is not None:
            command = ["taskset", "-c", cpu] + command
        log = open(folder / log_name(mode, batch), "w")
        processes.append((subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT), log))
    failures = 0
    for (folder, mode, should_pass, batch), (process, log) in zip(runs, processes):
        status = process.wait()
        log.close()
        text = (folder / log_name(mode, batch)).read_text()
        summary = next((line for line in text.splitlines() if line.startswith(f"SUMMARY {mode}:")), None)
        passed = f"PASS patterns {mode}" in text
        failed = f"FAIL patterns {mode}" in text
        mismatches = [line for line in text.splitlines() if line.startswith(("MISMATCH", "CELL"))]
        name = f"{folder.name} {mode}"
        if summary is None or passed == failed:
            print(f"FAIL {name}: no summary or no verdict (status {status}, log {folder / log_name(mode, batch)})")
            failures += 1
        elif should_pass and (not passed or status != 0):
            print(f"FAIL {name}: {summary}")
            for line in mismatches[:4]:
                print(f"    {line}")
            failures += 1
        elif not should_pass and (not failed or not mismatches):
            print(f"FAIL {name}: the bad STIL file was not caught ({summary})")
            failures += 1
        else:
            print(f"ok   {name}: {'passes' if should_pass else 'caught'}, {summary.split(':', 1)[1].strip()}")
            for line in mismatches[:2]:
                print(f"    {line}")
    if failures:
        print(f"serial: FAIL, {failures} of {len(runs)} simulations not as expected")
        return False
    print(f"serial: PASS, the chain test and {total} patterns pass serially, {total} patterns directly in "
          f"{batches} runs, the three bad STIL files caught")
    return True


if __name__ == "__main__":
    main()
