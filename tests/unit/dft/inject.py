#!/usr/bin/env python3
"""Fault injection check of the grader: forced faults simulated with the patterns on copies of the netlist."""
import argparse
import hashlib
import json
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "tests" / "netlist"))
sys.path.insert(0, str(ROOT / "dft"))
import netlist  # noqa: E402

HERE = Path(__file__).resolve().parent
DETECTED = ("DS", "DC")


class CheckError(Exception):
    pass


def read_faults(path):
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) != 4 or fields[0] not in ("sa0", "sa1") or not re.fullmatch(r"-?\d+", fields[2]):
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
        faults.append({"value": int(fields[0][2]), "class": fields[1].split(".")[0], "cause": fields[1],
                       "pattern": int(fields[2]), "site": fields[3]})
    if not faults:
        raise CheckError(f"{path}: no faults")
    return faults


# SITES THAT CAN BE FORCED
# A scalar pin of a kit cell in the level itself. Register file bus pins and pins inside sub-module instances
# are left out.
def injectable(faults, module, design):
    instances = {name: (cell, pins) for cell, name, pins in module.instances}
    kept = []
    for fault in faults:
        instance, _, pin = fault["site"].rpartition("/")
        entry = instances.get(instance)
        if entry is None or "[" in pin:
            continue
        cell, pins = entry
        if cell in design.modules or cell in design.macros or pin not in pins:
            continue
        output = design.is_output(cell, pin)
        if output and len(pins[pin]) != 1:
            continue
        fault["instance"], fault["pin"], fault["output"] = instance, pin, output
        kept.append(fault)
    return kept


def choose(faults, seed, detected_count, other_count, other_classes):
    generator = random.Random(int(hashlib.sha256(seed.encode()).hexdigest(), 16))
    ordered = sorted(faults, key=lambda fault: (fault["site"], fault["value"]))
    detected = [fault for fault in ordered if fault["class"] in DETECTED]
    # Aborted faults carry no claim either way, so they are not drawn.
    others = [fault for fault in ordered if fault["class"] not in DETECTED and fault["class"] != "AB" and
              (not other_classes or fault["class"] in other_classes)]
    if len(detected) < detected_count or len(others) < other_count:
        raise CheckError(f"{len(detected)} detected and {len(others)} other faults can be forced, "
                         f"{detected_count} and {other_count} asked for")
    return generator.sample(detected, detected_count) + generator.sample(others, other_count)


# FAULTY COPIES
def faulty_copy(text, top, name, fault):
    header = re.compile(r"^(\s*module\s+)" + re.escape(top) + r"(\s*\()", re.M)
    if not header.search(text):
        raise CheckError(f"module {top} not found in the netlist text")
    text = header.sub(lambda match: match.group(1) + name + match.group(2), text, count=1)
    constant = f"1'b{fault['value']}"
    if not fault["output"]:
        return netlist.edit_pin(text, fault["instance"], fault["pin"], constant)

    # The output pin is left open and its net driven by the constant.
    statement = re.compile(r"^\s*[A-Za-z_]\w*\s+\\?" + re.escape(fault["instance"]) + r"\s*\(", re.M)
    match = statement.search(text)
    end = text.index(";", match.end())
    connection = re.search(r"\." + fault["pin"] + r"\(([^()]*)\)", text[match.start():end])
    net = connection.group(1).strip()
    if not net:
        raise CheckError(f"{fault['site']} drives no net")
    text = netlist.edit_pin(text, fault["instance"], fault["pin"], "")
    closing = text.index("endmodule", text.index(f"module {name}"))
    return text[:closing] + f"  assign {net} = {constant};\n" + text[closing:]


def module_text(path, top):
    text = Path(path).read_text()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        raise CheckError(f"{path}: no module {top}")
    end = text.index("endmodule", start.start()) + len("endmodule")
    return text[start.start():end] + "\n"


# PATTERNS
def subset_patterns(source, rows, out):
    """Engine output holding only the given pattern rows, in that order."""
    description = json.loads((source / "patterns.json").read_text())
    out.mkdir(parents=True, exist_ok=True)
    widths = {"load.bits": len(description["flops"]), "capture_value.bits": len(description["flops"]),
              "capture_known.bits": len(description["flops"]), "pi.bits": len(description["inputs"]),
              "po_value.bits": len(description["outputs"]), "po_known.bits": len(description["outputs"])}
    for name, width in widths.items():
        data = (source / name).read_bytes()
        size = (width + 7) // 8
        if len(data) != size * description["patterns"]:
            raise CheckError(f"{source / name}: {len(data)} bytes for {description['patterns']} rows of {size}")
        (out / name).write_bytes(b"".join(data[row * size:(row + 1) * size] for row in rows))
    description["patterns"] = len(rows)
    (out / "patterns.json").write_text(json.dumps(description))


def write_stil(patterns, chains, netlist_path, out, shift_high):
    import stil_write
    level = json.loads((patterns / "patterns.json").read_text())["level"]
    # The STIL writer knows the shift values of the project's two levels only; another level takes them from
    # --shift-high.
    stil_write.SHIFT_HIGH.setdefault(level, shift_high)
    arguments = argparse.Namespace(patterns=patterns, chains=Path(chains), netlist=Path(netlist_path), out=out)
    try:
        stil_write.write(arguments)
    except (stil_write.InputError, OSError, ValueError, KeyError) as error:
        raise CheckError(f"stil_write: {error}")


def run(command, log, cpus=None):
    if cpus:
        command = ["taskset", "-c", cpus] + command
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-8:]
        raise CheckError(f"{command[0] if not cpus else command[3]} ended with status {status}:\n    "
                         + "\n    ".join(tail))


def expand_cpus(text):
    cpus = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        cpus += list(range(int(low), int(high or low) + 1))
    return [str(cpu) for cpu in cpus]


def prepare(arguments, folder, text, faults, rows, mode, serial_patterns):
    """STIL, testbench data and netlist copies of one simulation run."""
    folder.mkdir(parents=True)
    total = json.loads((arguments.patterns / "patterns.json").read_text())["patterns"]
    source = arguments.patterns
    if rows != list(range(total)):
        subset_patterns(arguments.patterns, rows, folder / "patterns")
        source = folder / "patterns"
    write_stil(source, arguments.chains, arguments.netlist, folder / "patterns.stil",
               [name for name in arguments.shift_high.split(",") if name])
    run([sys.executable, "dft/stil_read.py", str(folder / "patterns.stil"), "--module", arguments.top,
         "--first", str(serial_patterns), "--chosen", "0", "--batch", str(arguments.batch),
         "--out", str(folder / "data")], folder / "stil_read.log")
    top = arguments.top
    copies = [text] + [faulty_copy(text, top, f"{top}__fault{index}", fault) for index, fault in enumerate(faults)]
    (folder / "copies.v").write_text("".join(copies))
    instance = (folder / "data" / "stil_dut.svh").read_text()
    body = instance[instance.index(f"{top} dut ("):]
    lines = [f"// {len(faults)} faulty copies and the fault-free one, written by tests/unit/dft/inject.py."]
    for copy in range(len(faults) + 1):
        name = top if copy == 0 else f"{top}__fault{copy - 1}"
        lines.append(body.replace(f"{top} dut (", f"{name} copy{copy} (", 1).replace("pins_out[", f"outs[{copy}]["))
    (folder / "data" / "inject_copies.svh").write_text("\n".join(lines))
    (folder / "data" / "inject_count.svh").write_text(f"localparam int COPIES = {len(faults) + 1};\n")
    if mode == "direct":
        write_copy_cells(folder / "data", len(faults) + 1)
        files = (folder.parent / "cells" / "cells_direct.f").read_text().split() + ["+define+INJECT_DIRECT"]
    else:
        files = (folder.parent / "cells" / "cells.f").read_text().split()
    files += [f"+incdir+{(folder / 'data').resolve()}", str((folder / "copies.v").resolve()),
              str(HERE / "tb_inject.sv")]
    (folder / "files.f").write_text("\n".join(files) + "\n")
    if mode == "serial":
        return [["+mode=serial"]]
    batches = re.search(r"DIRECT_BATCHES = (\d+);", (folder / "data" / "stil_run.svh").read_text())
    if not batches:
        raise CheckError(f"{folder / 'data' / 'stil_run.svh'}: no batch count")
    return [["+mode=direct", f"+batch={batch}"] for batch in range(int(batches.group(1)))]


# Each copy gets its own state vector and direct-load inputs, in the pattern testbench's way: continuous
# assigns only, since each run of a statement with a hierarchical name costs the simulator memory.
def write_copy_cells(data, copies):
    import stil_read
    names = [line.split(" ", 1)[1] for line in (data / "cells.txt").read_text().splitlines()]
    lines = [f"localparam int CELLS = {len(names)};", "logic cell_load [CELLS];",
             "wire [CELLS-1:0] copy_state [COPIES];"]
    for copy in range(copies):
        paths = [stil_read.hierarchical(name, []).replace("dut.", f"copy{copy}.", 1) for name in names]
        lines.append(f"wire [CELLS-1:0] state{copy};")
        lines.append(f"assign copy_state[{copy}] = state{copy};")
        lines += [f"assign state{copy}[{index}] = ~{path}.QN;" for index, path in enumerate(paths)]
        lines += [f"assign {path}.direct_value = ~cell_load[{index}];" for index, path in enumerate(paths)]
    (data / "inject_cells.svh").write_text("\n".join(lines) + "\n")


def simulate(jobs, cpus):
    """Runs the simulator runs of every group side by side, one core each."""
    waiting = [(folder, number, plusargs) for folder, runs in jobs for number, plusargs in enumerate(runs)]
    running = []
    free = list(cpus)
    failed = []
    while waiting or running:
        while waiting and free:
            folder, number, plusargs = waiting.pop(0)
            cpu = free.pop(0)
            command = ["tools/netlist_sim.sh", str(folder / "files.f"), "tb", f"+data={(folder / 'data').resolve()}"]
            command += plusargs
            if cpu is not None:
                command = ["taskset", "-c", cpu] + command
            if Path("/usr/bin/time").exists():
                command = ["/usr/bin/time", "-f", "TIME %e s %M kB"] + command
            log = open(folder / f"simulate_{number}.log", "w")
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
            running.append((process, cpu, folder, number, log))
        finished = None
        while finished is None:
            finished = next((entry for entry in running if entry[0].poll() is not None), None)
            if finished is None:
                time.sleep(1)
        running.remove(finished)
        process, cpu, folder, number, log = finished
        log.close()
        free.append(cpu)
        if process.returncode != 0:
            tail = (folder / f"simulate_{number}.log").read_text().splitlines()[-3:]
            failed.append(f"{folder.name} run {number}: the simulator ended with status {process.returncode}: "
                          + " / ".join(tail))
    if failed:
        raise CheckError("; ".join(failed))


# The runs of one group are merged: a copy mismatches in a slot if any run saw it there.
def read_report(folder, runs, faults):
    """Per copy: a setup mismatch, the slots with a definite mismatch, the slots with unknown bits only."""
    reported = {copy: (0, set(), set()) for copy in range(faults + 1)}
    for number in range(runs):
        path = folder / f"simulate_{number}.log"
        text = path.read_text()
        seen = set()
        for line in text.splitlines():
            match = re.match(r"^COPY (\d+) SETUP (\d) SLOTS((?: \d+)*) UNKNOWN((?: \d+)*)$", line)
            if match and int(match.group(1)) in reported:
                copy = int(match.group(1))
                setup, slots, unknown = reported[copy]
                reported[copy] = (setup | int(match.group(2)), slots | {int(slot) for slot in match.group(3).split()},
                                  unknown | {int(slot) for slot in match.group(4).split()})
                seen.add(copy)
        if len(seen) != faults + 1 or "INJECT DONE" not in text:
            raise CheckError(f"{path}: {len(seen)} of {faults + 1} copies reported")
    return {copy: (setup, sorted(slots), sorted(unknown)) for copy, (setup, slots, unknown) in reported.items()}


def run_statistics(folder, runs):
    seconds, memory = 0.0, 0
    for number in range(runs):
        match = re.search(r"^TIME ([\d.]+) s (\d+) kB", (folder / f"simulate_{number}.log").read_text(), re.M)
        if match:
            seconds += float(match.group(1))
            memory = max(memory, int(match.group(2)))
    return seconds, memory


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="scan chain description")
    parser.add_argument("--patterns", type=Path, required=True, help="pattern generator output folder")
    parser.add_argument("--faults", type=Path, help="fault list, by default faults.txt of --patterns")
    parser.add_argument("--seed", default="inject-1", help="named seed of the fault choice")
    parser.add_argument("--detected", type=int, default=20, help="faults taken from DS and DC")
    parser.add_argument("--other", type=int, default=10, help="faults taken from every other class")
    parser.add_argument("--other-classes", default="", help="take the other faults from these classes only "
                        "(comma-separated, such as ND)")
    parser.add_argument("--pattern-set", choices=["all", "named"], default="named",
                        help="patterns for the detected faults: every one, or those that the grader names")
    parser.add_argument("--shift-high", default="", help="inputs held high in shift, for a level the STIL "
                        "writer does not know")
    parser.add_argument("--bad-claims", action="store_true",
                        help="self-test: claim one detected fault untestable and one other fault detected")
    parser.add_argument("--mode", choices=["serial", "direct"], default="serial",
                        help="patterns shifted through the chains, or loaded into the flops directly")
    parser.add_argument("--batch", type=int, default=64, help="patterns in one direct-mode simulator run")
    parser.add_argument("--copies", type=int, default=0, help="faulty copies in one direct-mode run at most")
    parser.add_argument("--cpus", default=None, help="cores for the simulator runs, one run a core (taskset list)")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        verdict = check(arguments)
    except (CheckError, netlist.NetlistError) as error:
        print(f"inject: FAIL, {error}")
        sys.exit(1)
    sys.exit(0 if verdict else 1)


def check(arguments):
    out = arguments.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    faults_path = arguments.faults or arguments.patterns / "faults.txt"
    modules = netlist.read(arguments.netlist)
    if arguments.top not in modules:
        raise CheckError(f"no module {arguments.top} in {arguments.netlist}")
    design = netlist.Design(modules, netlist.macro_ports(sorted(str(path) for path in (ROOT / "sim" / "macros").glob("*.v"))))
    candidates = injectable(read_faults(faults_path), modules[arguments.top], design)
    chosen = choose(candidates, arguments.seed, arguments.detected, arguments.other,
                    [name for name in arguments.other_classes.split(",") if name])
    claims = [dict(fault) for fault in chosen]

    # SELF-TEST CLAIMS
    # One detected fault is said to be redundant and one other fault to be found by pattern 0; a sound check
    # must reject both.
    doctored = set()
    if arguments.bad_claims:
        first = next((index for index, fault in enumerate(claims) if fault["class"] == "DS"), None)
        if first is None:
            raise CheckError("the self-test needs a DS fault among the chosen ones")
        claims[first]["class"] = "UR"
        claims[first]["pattern"] = -1
        other = next(index for index, fault in enumerate(claims) if fault["class"] not in DETECTED and
                     index != first)
        claims[other]["class"] = "DS"
        claims[other]["pattern"] = 0
        doctored = {first, other}

    # GROUPS
    # Simulation time grows with the copies in one run, so the faults are split over the cores. Serially the
    # detected faults play the patterns that the grader names and the others every pattern. Directly the DS
    # faults play their named patterns, the others every pattern, and the DC faults the chain test serially.
    total = json.loads((arguments.patterns / "patterns.json").read_text())["patterns"]
    cpus = expand_cpus(arguments.cpus) if arguments.cpus else [None]
    share = max(1, len(cpus) - 1)
    everything = list(range(total))
    chain_test = [index for index, claim in enumerate(claims) if claim["class"] == "DC"]
    detected = [index for index, claim in enumerate(claims) if claim["class"] in DETECTED]
    others = [index for index, claim in enumerate(claims) if claim["class"] not in DETECTED]

    def named(members):
        return sorted({claims[index]["pattern"] for index in members if claims[index]["pattern"] >= 0})

    groups = []   # members, pattern rows, mode, patterns in the serial sample
    if arguments.mode == "serial":
        if detected:
            rows = everything if arguments.pattern_set == "all" else named(detected)
            groups.append((detected, rows, "serial", len(rows)))
        groups += [(others[part::share], everything, "serial", total) for part in range(share)]
    else:
        # A direct-mode copy costs about 1 GB in the simulator on the partition, so --copies caps the faulty
        # copies in one direct run.
        stored = [index for index in detected if index not in chain_test]
        parts = [max(share, -(-len(members) // arguments.copies)) if arguments.copies else share
                 for members in (stored, others)]
        groups += [(chain_test[part::share], [0], "serial", 0) for part in range(share)]
        for part in range(parts[0]):
            members = stored[part::parts[0]]
            groups.append((members, everything if arguments.pattern_set == "all" else named(members), "direct", 0))
        groups += [(others[part::parts[1]], everything, "direct", 0) for part in range(parts[1])]
    groups = [group for group in groups if group[0] and group[1]]
    run([sys.executable, "tests/netlist/cells/models.py", str(out / "cells")], out / "models.log")
    if arguments.mode == "direct":
        run([sys.executable, "dft/tb/direct_models.py", str(out / "cells")], out / "direct_models.log")
    text = module_text(arguments.netlist, arguments.top)
    jobs = []
    for number, (members, rows, mode, serial_patterns) in enumerate(groups):
        folder = out / f"group{number}"
        runs = prepare(arguments, folder, text, [chosen[index] for index in members], rows, mode, serial_patterns)
        jobs.append((folder, members, rows, mode, runs))
    start = time.time()
    simulate([(folder, runs) for folder, _, _, _, runs in jobs], cpus)
    slots_of = {}
    failures = []
    statistics = []
    for folder, members, rows, mode, runs in jobs:
        reported = read_report(folder, len(runs), len(members))
        setup, slots, unknown = reported[0]
        if setup or slots or unknown:
            failures.append(f"the fault-free copy in {folder.name} mismatches in slots {(slots + unknown)[:8]}")
        for position, index in enumerate(members):
            setup, slots, unknown = reported[position + 1]
            slots_of[index] = (setup, rows, slots, unknown)
        seconds, memory = run_statistics(folder, len(runs))
        statistics.append(f"{folder.name}: {mode}, {len(members)} faults, {len(rows)} patterns, {len(runs)} runs, "
                          f"{seconds:.0f} s, {memory // 1024} MB at most")
    (out / "runs.txt").write_text("\n".join(statistics) + f"\nsimulation {time.time() - start:.0f} s on "
                                  f"{len(cpus)} cores\n")

    # VERDICT
    report = []
    for index, (fault, claim) in enumerate(zip(chosen, claims)):
        setup, rows, slots, unknown = slots_of.get(index, (0, [], [], []))
        patterns = ["chain test" if slot == 0 else f"pattern {rows[slot - 1]}" for slot in slots]
        # A mismatch counts where the copy shows the opposite known value. The chain test also takes an unknown
        # bit: a fault that it is claimed to show stops a flop or a clock branch, which then holds its power-up
        # value, unknown to the simulator, while the 0011 stream that should pass has both values.
        if claim["class"] in DETECTED:
            wanted = 0 if claim["class"] == "DC" else rows.index(claim["pattern"]) + 1 if claim["pattern"] in rows else None
            good = wanted in slots or (claim["class"] == "DC" and wanted in unknown)
            expected = "chain test" if claim["class"] == "DC" else f"pattern {claim['pattern']}"
        else:
            good = not slots and not setup
            expected = "no mismatch"
        result = "ok" if good else "WRONG"
        mark = " (doctored)" if index in doctored else ""
        line = (f"{result:5} sa{fault['value']} {claim['cause'] if claim['class'] == fault['class'] else claim['class']:4} {fault['site']}{mark}: claimed {expected}, "
                f"mismatches in {len(slots)} slots{': ' + ', '.join(patterns[:4]) if patterns else ''}"
                f"{' ...' if len(patterns) > 4 else ''}, unknown bits only in {len(unknown)}")
        report.append(line)
        if not good:
            failures.append(line)
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print((out / "runs.txt").read_text(), end="")
    counts = {}
    for fault in chosen:
        counts[fault["class"]] = counts.get(fault["class"], 0) + 1
    summary = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
    if failures:
        print(f"inject: FAIL, {len(failures)} of {len(chosen)} faults disagree with the grader "
              f"(seed {arguments.seed}: {summary})")
        return False
    print(f"inject: PASS, {len(chosen)} faults agree with the grader (seed {arguments.seed}: {summary})")
    return True


if __name__ == "__main__":
    main()
