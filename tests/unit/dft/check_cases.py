#!/usr/bin/env python3
"""Fault classes of the pattern generator on small hand-made netlists, against the classes worked out by hand."""
import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASES = Path(__file__).resolve().parent / "cases"
FLOP = "SDFHx1_ASAP7_75t_R"

# EXPECTED CLASSES
# chain: scan path elements from scan_in[0]; classes: (site, stuck value): class, with the cause after a dot
# where it is checked too; counts: uncollapsed faults a class, or the totals.
EXPECTED = {
    "redundant": {
        "chain": [("flop", "ff0")],
        "classes": {
            ("u_same/A", 1): "UR.2", ("u_same/B", 1): "UR.2", ("u_same/A", 0): "DS", ("u_same/Y", 1): "DS",
            ("u_consensus/C1", 0): "UR", ("u_consensus/C2", 0): "UR", ("u_consensus/C1", 1): "DS",
            ("u_consensus/A1", 0): "DS", ("u_consensus/B2", 1): "DS",
        },
        "counts": {"UR": 4},
    },
    "tied": {
        "chain": [("flop", "ff0")],
        "classes": {
            ("u_high/H", 1): "UT", ("u_and/B", 1): "UT", ("u_low/L", 0): "UT", ("u_or/B", 0): "UT",
            ("u_high/H", 0): "DS", ("u_low/L", 1): "DS", ("u_and/A", 1): "DS",
        },
        "counts": {"UT": 4},
    },
    "unobserved": {
        "chain": [("flop", "ff0")],
        "classes": {
            ("u_dead/A", 0): "UO.3", ("u_dead/A", 1): "UO.3", ("u_dead/Y", 0): "UO.3", ("u_dead/Y", 1): "UO.3",
            ("u_live/A", 0): "DS", ("u_live/Y", 1): "DS",
        },
        "counts": {"UO": 4},
    },
    "regfile": {
        "chain": [("flop", "ff0")],
        "classes": {
            ("u_and/A", 0): "BX", ("u_and/A", 1): "BX", ("u_and/B", 0): "BX", ("u_and/B", 1): "BX",
            ("u_and/Y", 0): "BX", ("u_and/Y", 1): "DS",
            ("u_file/rdata_out[0]", 0): "BX", ("u_file/rdata_out[0]", 1): "BX",
            ("u_file/rdata_out[7]", 0): "UO.3", ("u_file/rclk", 0): "UC", ("u_file/rclk", 1): "UC",
            ("u_file/wclk", 0): "UC", ("u_file/wclk", 1): "UC", ("u_file/ren_in", 1): "UO.1", ("ff0/D", 0): "BX", ("ff0/SE", 1): "BX",
        },
        "counts": {"BX": 9, "UC": 4, "UO": 92},
    },
    "blocked": {
        "chain": [("flop", "ff0"), ("flop", "ff1")],
        "classes": {
            ("u_and/A", 0): "BC", ("u_and/A", 1): "BC", ("u_and/B", 0): "BC", ("u_and/Y", 0): "BC",
            ("u_invert/A", 1): "BC", ("u_invert/Y", 0): "BC",
            ("u_and/B", 1): "DS", ("u_and/Y", 1): "DS", ("u_invert/A", 0): "DS",
            ("u_gate/SE", 0): "ND.1", ("u_gate/SE", 1): "BC", ("u_gate/ENA", 0): "BC", ("u_gate/ENA", 1): "BC",
            ("u_gate/CLK", 0): "DC", ("u_gate/CLK", 1): "DC", ("u_gate/GCLK", 0): "DC", ("u_gate/GCLK", 1): "DC",
            ("ff1/CLK", 0): "DC", ("ff1/D", 1): "DS", ("ff0/D", 0): "BC", ("ff0/SE", 1): "BC",
        },
        "counts": {"BC": 11, "ND": 1},
    },
    "chain": {
        "chain": [("flop", "ff0"), ("buffer", "u_path"), ("flop", "ff1")],
        "classes": {
            **{(f"{site}", value): "DC" for site in ("ff0/SI", "ff0/QN", "u_path/A", "u_path/Y", "ff1/SI",
                                                     "ff1/QN", "u_scan_out/A", "u_scan_out/Y", "ff0/CLK",
                                                     "ff1/CLK") for value in (0, 1)},
            ("ff0/SE", 0): "DC", ("ff1/SE", 0): "DC", ("ff0/SE", 1): "DS", ("ff1/SE", 1): "DS",
            ("ff0/D", 0): "DS", ("ff0/D", 1): "DS", ("ff1/D", 0): "DS", ("ff1/D", 1): "DS",
        },
        "counts": {"DC": 22, "DS": 6},
    },
    "buffers": {
        "chain": [("flop", "ff0")],
        "classes": {
            **{(site, value): "DS" for site in ("b1/A", "b1/Y", "b2/A", "b2/Y", "b3/A", "b3/Y", "ff0/D")
               for value in (0, 1)},
            ("u_scan_out/A", 0): "DC", ("ff0/SE", 0): "DC", ("ff0/SE", 1): "DS", ("ff0/QN", 1): "DC",
        },
        # 13 sites; the buffers and D collapse to one fault a value, the scan output buffer's two pins too.
        "totals": {"faults_uncollapsed": 26, "faults_collapsed": 12},
        "same_class": [["b1/A", "b1/Y", "b2/A", "b2/Y", "b3/A", "b3/Y", "ff0/D"]],
    },
}

# The bad input of the self-test: the AND's second input leaves the first one's net, so its stuck-at-1 fault
# is no longer redundant.
MUTATION = ("redundant", "u_same (.A(a), .B(a)", "u_same (.A(a), .B(b)")


def write_chains(path, level, elements):
    rows = [f"{'level':<19}{level}", f"{'shift clock':<19}clk_core", f"{'scan enable':<19}scan_en = 1",
            f"{'test mode':<19}test_mode = 1", f"{'chains':<19}1", "", "chain 0",
            f"{'scan_in':<19}scan_in[0]", f"{'scan_out':<19}scan_out[0]", f"{'shift clock':<19}clk_core"]
    flops = sum(kind == "flop" for kind, _ in elements)
    polarity = 0
    lines = []
    for position, (kind, name) in enumerate(elements, 1):
        after = polarity ^ (kind in ("flop", "inverter"))
        cell = FLOP if kind == "flop" else "BUFx2_ASAP7_75t_R"
        lines.append(f"{position:6d} {kind:<8} {name:<12} {cell:<20} clk_core  rising   {polarity} {after}")
        polarity = after
    rows += [f"{'length':<19}{flops}", f"{'scan_out polarity':<19}{polarity}",
             "# position kind     instance     cell                 clock     edge     in out"] + lines
    path.write_text("\n".join(rows) + "\n")


def run_case(name, netlist, atpg, build):
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    chains = folder / "chains.txt"
    write_chains(chains, name, EXPECTED[name]["chain"])
    model = folder / f"{name}.model"
    macros = sorted(str(path) for path in (ROOT / "sim" / "macros").glob("*.v"))
    with open(folder / "model.log", "w") as log:
        status = subprocess.run([sys.executable, str(ROOT / "dft" / "model.py"), "--netlist", str(netlist), "--top",
                                 name, "--chains", str(chains), "--macros", *macros, "--out", str(model)],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        return None, [f"model writer ended with status {status} (log {folder / 'model.log'})"]
    out = folder / "atpg"
    out.mkdir(exist_ok=True)
    with open(folder / "atpg.log", "w") as log:
        status = subprocess.run([str(atpg), "--model", str(model), "--out", str(out), "--threads", "1",
                                 "--seed", "1"], stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        return None, [f"pattern generator ended with status {status} (log {folder / 'atpg.log'})"]
    return out, []


def compare(name, out):
    expected = EXPECTED[name]
    problems = []
    faults = {}
    for line in (out / "faults.txt").read_text().splitlines():
        if line.startswith("#"):
            continue
        value, code, pattern, site = line.split(None, 3)
        faults[(site, int(value[2]))] = (code, int(pattern))
    for (site, value), code in expected["classes"].items():
        found = faults.get((site, value))
        if found is None:
            problems.append(f"no fault sa{value} at {site}")
        elif found[0] != code and found[0].split(".")[0] != code:
            problems.append(f"sa{value} {site} is {found[0]}, expected {code}")
    for code, count in expected.get("counts", {}).items():
        found = sum(1 for entry in faults.values() if entry[0].split(".")[0] == code)
        if found != count:
            problems.append(f"{found} faults in {code}, expected {count}")
    coverage = json.loads((out / "coverage.json").read_text())
    for key, count in expected.get("totals", {}).items():
        if coverage.get(key) != count:
            problems.append(f"{key} is {coverage.get(key)}, expected {count}")
    for group in expected.get("same_class", []):
        for value in (0, 1):
            patterns = {faults.get((site, value), ("--", None))[1] for site in group}
            if len(patterns) != 1:
                problems.append(f"sa{value} of {', '.join(group)} name patterns {sorted(map(str, patterns))}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--atpg", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--self-test", action="store_true", help="run the mutated case, which must fail")
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)

    if arguments.self_test:
        case, before, after = MUTATION
        text = (CASES / f"{case}.v").read_text()
        if before not in text:
            print(f"cases self-test: FAIL, the mutation does not apply to {case}.v")
            sys.exit(1)
        mutated = arguments.build / "mutated" / f"{case}.v"
        mutated.parent.mkdir(parents=True, exist_ok=True)
        mutated.write_text(text.replace(before, after))
        out, problems = run_case(case, mutated, arguments.atpg, arguments.build / "mutated")
        problems = problems or compare(case, out)
        for problem in problems:
            print(f"    {case} (mutated): {problem}")
        if problems and out is not None:
            print(f"cases self-test: PASS, the mutated {case} case fails with {len(problems)} differences")
            sys.exit(0)
        print(f"cases self-test: FAIL, the mutated {case} case {'did not run' if out is None else 'passes'}")
        sys.exit(1)

    failed = 0
    for name in EXPECTED:
        out, problems = run_case(name, CASES / f"{name}.v", arguments.atpg, arguments.build)
        if out is not None:
            problems = compare(name, out)
        for problem in problems:
            print(f"    {name}: {problem}")
        checked = len(EXPECTED[name]["classes"]) + len(EXPECTED[name].get("counts", {})) + \
            len(EXPECTED[name].get("totals", {}))
        print(f"case {name}: {'FAIL' if problems else 'PASS'} ({checked} expectations)")
        failed += bool(problems)
    print(f"cases: {'FAIL' if failed else 'PASS'}, {len(EXPECTED) - failed} of {len(EXPECTED)} cases as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
