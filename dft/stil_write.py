#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from pathlib import Path

import numpy as np

WFT = "_default_WFT_"
PERIOD_NS = 10
STROBE_NS = 5
PULSE_NS = (7, 9)

# Functional inputs that sit at 1 while the chains shift; every other one is 0.
SHIFT_HIGH = {"gemshorn": ["rst_core_n", "rst_reg_n"], "osd_part": ["rst_n"]}

PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_$]*)\s*;")
BLOCK = 8192  # patterns unpacked at a time


class InputError(Exception):
    pass


# CHAIN DESCRIPTION
class Chain:
    def __init__(self, index):
        self.index = index
        self.fields = {}
        self.flops = []      # instance names, scan_in side first
        self.stored = []     # polarity of the bit a flop holds (its input side)
        self.output = []     # polarity at the flop's QN
        self.end = 0         # polarity after the last element

    @property
    def length(self):
        return len(self.flops)


def read_chains(path):
    header = {}
    chains = []
    chain = None
    previous = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("chain "):
            chain = Chain(int(line.split()[1]))
            chains.append(chain)
            previous = 0
            continue
        words = line.split()
        if words[0].isdigit():
            if chain is None or len(words) != 8:
                raise InputError(f"{where}: element row outside a chain or with {len(words)} fields")
            _, kind, name, cell, _, _, polarity_in, polarity_out = words
            polarity_in, polarity_out = int(polarity_in), int(polarity_out)
            if polarity_in != previous:
                raise InputError(f"{where}: {name} takes polarity {polarity_in} after {previous}")
            inverting = kind in ("flop", "inverter")
            if kind not in ("flop", "inverter", "buffer", "latch"):
                raise InputError(f"{where}: element kind {kind} unknown")
            if polarity_out != polarity_in ^ inverting:
                raise InputError(f"{where}: {kind} {name} has polarities {polarity_in} {polarity_out}")
            if kind == "flop":
                if not cell.startswith("SDFH"):
                    raise InputError(f"{where}: flop {name} is a {cell}, not a QN-only mux-D scan flop")
                chain.flops.append(name)
                chain.stored.append(polarity_in)
                chain.output.append(polarity_out)
            previous = polarity_out
            chain.end = previous
            continue
        pair = re.split(r"\s{2,}", line.strip(), maxsplit=1)
        if len(pair) != 2:
            raise InputError(f"{where}: no value in {line.strip()!r}")
        (chain.fields if chain else header)[pair[0]] = pair[1]

    if not chains:
        raise InputError(f"{path}: no chains")
    for chain in chains:
        for key in ("scan_in", "scan_out", "length", "scan_out polarity"):
            if key not in chain.fields:
                raise InputError(f"{path}: chain {chain.index} has no {key}")
        if int(chain.fields["scan_out polarity"]) != chain.end:
            raise InputError(f"{path}: chain {chain.index} ends with polarity {chain.end}, its scan_out "
                             f"polarity is {chain.fields['scan_out polarity']}")
        if int(chain.fields["length"]) != chain.length:
            raise InputError(f"{path}: chain {chain.index} lists {chain.length} flops, its length is "
                             f"{chain.fields['length']}")
    if int(header.get("chains", -1)) != len(chains):
        raise InputError(f"{path}: header says {header.get('chains')} chains, {len(chains)} found")
    return header, chains


def read_ports(path, module):
    ports = []
    inside = False
    with open(path) as text:
        for line in text:
            if not inside:
                inside = line.startswith(f"module {module} ") or line.startswith(f"module {module}(")
                continue
            match = PORT.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports.append((direction, name))
                else:
                    step = -1 if int(msb) >= int(lsb) else 1
                    for index in range(int(msb), int(lsb) + step, step):
                        ports.append((direction, f"{name}[{index}]"))
            elif ports and re.match(r"\s*(wire|[A-Za-z_\\])", line):
                break
    if not ports:
        raise InputError(f"{path}: no ports of module {module}")
    return ports


# ENGINE OUTPUT
def read_bits(folder, name, rows, width):
    path = folder / name
    if not path.is_file():
        raise InputError(f"{path}: missing")
    row_bytes = (width + 7) // 8
    data = np.fromfile(path, dtype=np.uint8)
    if data.size != rows * row_bytes:
        raise InputError(f"{path}: {data.size} bytes, expected {rows} rows of {row_bytes}")
    return data.reshape(rows, row_bytes)


def unpack(rows, width):
    return np.unpackbits(rows, axis=1, bitorder="little")[:, :width]


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def wrap(text, indent, width=110):
    lines = []
    line = indent
    for word in text.split(" "):
        if len(line) + len(word) + 1 > width and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += word + " "
    lines.append(line.rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", type=Path, required=True, help="engine output folder")
    parser.add_argument("--chains", type=Path, required=True, help="scan chain description")
    parser.add_argument("--netlist", type=Path, required=True, help="netlist for the port list")
    parser.add_argument("--out", type=Path, required=True, help="STIL file to write")
    args = parser.parse_args()
    try:
        write(args)
    except (InputError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"stil_write: FAIL, {error}", file=sys.stderr)
        sys.exit(1)


def write(args):
    start = time.time()
    description = json.loads((args.patterns / "patterns.json").read_text())
    level = description["level"]
    patterns = int(description["patterns"])
    flops = description["flops"]
    inputs = description["inputs"]
    outputs = description["outputs"]
    header, chains = read_chains(args.chains)
    if header.get("level") != level:
        raise InputError(f"patterns are for {level}, the chain description for {header.get('level')}")
    if level not in SHIFT_HIGH:
        raise InputError(f"level {level} unknown")

    # FLOP MAP
    engine_index = {name: index for index, name in enumerate(flops)}
    if len(engine_index) != len(flops):
        raise InputError("the engine lists a flop twice")
    chained = [name for chain in chains for name in chain.flops]
    missing = [name for name in chained if name not in engine_index]
    if missing:
        raise InputError(f"{len(missing)} chain flops not in the engine's list, first {missing[0]}")
    if len(chained) != len(flops) or len(set(chained)) != len(chained):
        raise InputError(f"{len(flops)} engine flops against {len(chained)} chain positions")

    # PORTS
    shift_clock = header["shift clock"]
    test_mode, test_value = (word.strip() for word in header["test mode"].split("="))
    scan_enable, enable_value = (word.strip() for word in header["scan enable"].split("="))
    if test_value != "1" or enable_value != "1":
        raise InputError("test mode and scan enable are expected active high")
    ports = read_ports(args.netlist, level)
    directions = dict((name, direction) for direction, name in ports)
    scan_ins = [chain.fields["scan_in"] for chain in chains]
    scan_outs = [chain.fields["scan_out"] for chain in chains]
    for name in inputs + scan_ins + [shift_clock, test_mode, scan_enable]:
        if directions.get(name) != "input":
            raise InputError(f"{name} is not an input of {level}")
    for name in outputs + scan_outs:
        if directions.get(name) != "output":
            raise InputError(f"{name} is not an output of {level}")
    controlled = set(inputs + scan_ins + [shift_clock, test_mode, scan_enable])
    held = [name for direction, name in ports if direction == "input" and name not in controlled]
    ignored = [name for direction, name in ports if direction == "output" and name not in set(outputs + scan_outs)]
    if any(direction == "inout" for direction, _ in ports):
        raise InputError(f"{level} has inout ports")
    all_inputs = [name for direction, name in ports if direction == "input"]
    all_outputs = [name for direction, name in ports if direction == "output"]
    shift_values = "".join("1" if name in SHIFT_HIGH[level] else "0" for name in inputs)
    for name in SHIFT_HIGH[level]:
        if name not in inputs:
            raise InputError(f"{name} is not among the engine's inputs")

    # DATA
    folder = args.patterns
    load = read_bits(folder, "load.bits", patterns, len(flops))
    capture_value = read_bits(folder, "capture_value.bits", patterns, len(flops))
    capture_known = read_bits(folder, "capture_known.bits", patterns, len(flops))
    pi = unpack(read_bits(folder, "pi.bits", patterns, len(inputs)), len(inputs))
    po_value = unpack(read_bits(folder, "po_value.bits", patterns, len(outputs)), len(outputs))
    po_known = unpack(read_bits(folder, "po_known.bits", patterns, len(outputs)), len(outputs))

    # SHIFT MAPS
    # Row c, column t is shift cycle t of chain c. The load bit for the flop at position k goes in at
    # column longest - k, so shorter chains take their padding first. The unload bit of position k leaves at
    # column length - k. Index len(flops) points at a spare column that is 0 and unknown.
    longest = max(chain.length for chain in chains)
    spare = len(flops)
    load_index = np.full((len(chains), longest), spare, dtype=np.int64)
    load_polarity = np.zeros((len(chains), longest), dtype=np.uint8)
    unload_index = np.full((len(chains), longest), spare, dtype=np.int64)
    unload_polarity = np.zeros((len(chains), longest), dtype=np.uint8)
    for row, chain in enumerate(chains):
        length = chain.length
        scan_out_polarity = int(chain.fields["scan_out polarity"])
        for position, name in enumerate(chain.flops, 1):
            load_index[row, longest - position] = engine_index[name]
            load_polarity[row, longest - position] = chain.output[position - 1]
            unload_index[row, length - position] = engine_index[name]
            unload_polarity[row, length - position] = chain.output[position - 1] ^ scan_out_polarity

    with open(args.out, "w", buffering=1 << 22) as stil:
        write_header(stil, level, patterns, chains, longest, held, ignored, args)
        write_signals(stil, all_inputs, all_outputs, scan_ins, scan_outs, inputs, outputs)
        write_timing(stil, shift_clock, test_mode, scan_enable, held)
        write_scan_structures(stil, chains, shift_clock)
        write_procedures(stil, chains, shift_clock, test_mode, scan_enable, held, inputs, outputs,
                         shift_values, all_outputs)
        stil.write(f'PatternBurst "_burst_" {{\n   PatList {{ "_pattern_"; }}\n}}\n\n')
        stil.write(f'PatternExec {{\n   PatternBurst "_burst_";\n}}\n\n')

        # PATTERNS
        stil.write(f'Pattern "_pattern_" {{\n   W "{WFT}";\n   "setup": Macro "test_setup";\n')
        width = max(len(name) for name in scan_ins + scan_outs) + 3
        si_template = template([f'"{name}"=' for name in scan_ins], width, longest)
        so_template = template([f'"{name}"=' for name in scan_outs], width, longest)
        chain_test = np.frombuffer((b"0011" * (longest // 4 + 1))[:longest], dtype=np.uint8)
        previous_unload = np.full((len(chains), longest), ord("X"), dtype=np.uint8)
        scan_call(stil, "chain test", si_template, np.tile(chain_test, (len(chains), 1)), so_template,
                  previous_unload, width)

        # The chain test's unload is the shifted load itself, seen through the chain's inversion.
        first_column = longest - np.array([chain.length for chain in chains])
        previous_unload = np.full((len(chains), longest), ord("X"), dtype=np.uint8)
        for row, chain in enumerate(chains):
            bits = chain_test[first_column[row]:] - ord("0")
            bits = bits ^ int(chain.fields["scan_out polarity"])
            previous_unload[row, :chain.length] = np.where(bits == 1, ord("H"), ord("L"))

        for block in range(0, patterns, BLOCK):
            rows = range(block, min(block + BLOCK, patterns))
            load_bits = np.concatenate([unpack(load[rows.start:rows.stop], len(flops)),
                                        np.zeros((len(rows), 1), np.uint8)], axis=1)
            value_bits = np.concatenate([unpack(capture_value[rows.start:rows.stop], len(flops)),
                                         np.zeros((len(rows), 1), np.uint8)], axis=1)
            known_bits = np.concatenate([unpack(capture_known[rows.start:rows.stop], len(flops)),
                                         np.zeros((len(rows), 1), np.uint8)], axis=1)
            for offset, pattern in enumerate(rows):
                load_chars = (load_bits[offset][load_index] ^ load_polarity) + ord("0")
                scan_call(stil, f"pattern {pattern}", si_template, load_chars, so_template, previous_unload, width)
                stil.write(f'   Call "capture" {{\n      "_pi"={"".join(map(str, pi[pattern]))};\n'
                           f'      "_po"={expect_string(po_value[pattern], po_known[pattern])};\n   }}\n')
                unloaded = value_bits[offset][unload_index] ^ unload_polarity
                known = known_bits[offset][unload_index]
                previous_unload = np.where(known == 1, np.where(unloaded == 1, ord("H"), ord("L")),
                                           ord("X")).astype(np.uint8)

        zeros = np.full((len(chains), longest), ord("0"), dtype=np.uint8)
        scan_call(stil, "unload", si_template, zeros, so_template, previous_unload, width)
        stil.write("}\n")

    size = args.out.stat().st_size
    print(f"stil_write: {args.out}, {level}, {patterns} patterns, {len(chains)} chains of up to {longest} "
          f"flops, {size / 1e6:.1f} MB in {time.time() - start:.1f} s")
    if held:
        print(f"stil_write: held at 0 throughout: {' '.join(held)}")
    if ignored:
        print(f"stil_write: outputs never strobed: {len(ignored)}")


def template(prefixes, width, longest):
    rows = np.full((len(prefixes), 6 + width + longest + 2), ord(" "), dtype=np.uint8)
    for row, prefix in enumerate(prefixes):
        rows[row, 6:6 + len(prefix)] = np.frombuffer(prefix.encode(), dtype=np.uint8)
    rows[:, -2] = ord(";")
    rows[:, -1] = ord("\n")
    return rows


def scan_call(stil, label, si_template, load_chars, so_template, unload_chars, width):
    start = 6 + width
    si_template[:, start:-2] = load_chars
    so_template[:, start:-2] = unload_chars
    stil.write(f'   "{label}": Call "load_unload" {{\n')
    stil.write(si_template.tobytes().decode())
    stil.write(so_template.tobytes().decode())
    stil.write("   }\n")


def expect_string(value, known):
    return "".join("X" if not k else "H" if v else "L" for v, k in zip(value, known))


# HEADER BLOCKS
def write_header(stil, level, patterns, chains, longest, held, ignored, args):
    stil.write("STIL 1.0;\n\n")
    stil.write(f'Header {{\n   Title "{level} stuck-at patterns";\n')
    stil.write(f'   Source "{args.patterns}/patterns.json";\n   Source "{args.chains}";\n')
    stil.write("   Ann {* Generated by dft/stil_write.py from the pattern generator's output. "
               f"{patterns} patterns after a chain test, {len(chains)} chains, {longest} shifts a load. "
               "Load strings are as applied at the scan input, the first character shifted in first, with "
               "padding first on shorter chains. Unload strings start with the bit seen first at the scan "
               "output. A ScanCells entry marked ! holds the complement of the cell before it (or of the "
               "scan input), counting the value a flop stores, which is the complement of its QN. *}\n")
    if held:
        stil.write(f"   Ann {{* Held at 0 throughout: {' '.join(held)}. *}}\n")
    if ignored:
        stil.write(f"   Ann {{* Never strobed: {' '.join(ignored)}. *}}\n")
    stil.write("}\n\n")


def write_signals(stil, all_inputs, all_outputs, scan_ins, scan_outs, inputs, outputs):
    stil.write("Signals {\n")
    for name in all_inputs:
        stil.write(f'   "{name}" In' + (" { ScanIn; }\n" if name in scan_ins else ";\n"))
    for name in all_outputs:
        stil.write(f'   "{name}" Out' + (" { ScanOut; }\n" if name in scan_outs else ";\n"))
    stil.write("}\n\nSignalGroups {\n")
    for group, names in (("_in", all_inputs), ("_out", all_outputs), ("_pi", inputs), ("_po", outputs),
                         ("_si", scan_ins), ("_so", scan_outs)):
        stil.write(f"   \"{group}\" = '\n{wrap(quoted(names), '      ')}';\n")
    stil.write("}\n\n")


def write_timing(stil, shift_clock, test_mode, scan_enable, held):
    rise, fall = PULSE_NS
    stil.write(f'Timing {{\n   WaveformTable "{WFT}" {{\n      Period \'{PERIOD_NS}ns\';\n      Waveforms {{\n')
    for name in ["_pi", "_si", test_mode, scan_enable]:
        stil.write(f'         "{name}" {{ 01 {{ \'0ns\' D/U; }} }}\n')
    for name in held:
        stil.write(f'         "{name}" {{ 0 {{ \'0ns\' D; }} }}\n')
    stil.write(f'         "{shift_clock}" {{ 0P {{ \'0ns\' D; \'{rise}ns\' D/U; \'{fall}ns\' D; }} }}\n')
    stil.write(f'         "_out" {{ LHX {{ \'0ns\' X; \'{STROBE_NS}ns\' L/H/X; }} }}\n')
    stil.write("      }\n   }\n}\n\n")


def write_scan_structures(stil, chains, shift_clock):
    stil.write("ScanStructures {\n")
    for chain in chains:
        stil.write(f'   ScanChain "chain{chain.index}" {{\n')
        stil.write(f"      ScanLength {chain.length};\n")
        stil.write(f'      ScanIn "{chain.fields["scan_in"]}";\n')
        stil.write(f'      ScanOut "{chain.fields["scan_out"]}";\n')
        stil.write(f'      ScanInversion {chain.fields["scan_out polarity"]};\n')
        stil.write(f'      ScanMasterClock "{shift_clock}";\n')
        stil.write("      ScanCells\n")
        before = 0
        for name, stored in zip(chain.flops, chain.stored):
            stil.write(f'         {"!" if stored != before else " "}"{name}"\n')
            before = stored
        stil.write("      ;\n   }\n")
    stil.write("}\n\n")


def write_procedures(stil, chains, shift_clock, test_mode, scan_enable, held, inputs, outputs, shift_values,
                     all_outputs):
    held_zero = "".join(f' "{name}"=0;' for name in held)
    stil.write("Procedures {\n")
    stil.write(f'   "load_unload" {{\n      W "{WFT}";\n')
    stil.write(f'      V {{ "{test_mode}"=1; "{scan_enable}"=1; "{shift_clock}"=0;{held_zero}\n'
               f'          "_pi"={shift_values}; "_out"={"X" * len(all_outputs)}; }}\n')
    stil.write(f'      Shift {{ V {{ "_si"={"#" * len(chains)}; "_so"={"#" * len(chains)}; '
               f'"{shift_clock}"=P; }} }}\n   }}\n')
    # Scan enable falls a whole cycle before the capture pulse, and the scan inputs sit at 0 in capture
    # because the generator grades a first flop that keeps taking scan_in against 0.
    stil.write(f'   "capture" {{\n      W "{WFT}";\n')
    stil.write(f'      V {{ "{scan_enable}"=0; "_pi"={"#" * len(inputs)}; "_si"={"0" * len(chains)};\n'
               f'          "_po"={"#" * len(outputs)}; "_so"={"X" * len(chains)}; "{shift_clock}"=0; }}\n')
    stil.write(f'      V {{ "_po"={"X" * len(outputs)}; "{shift_clock}"=P; }}\n   }}\n}}\n\n')
    stil.write("MacroDefs {\n")
    stil.write(f'   "test_setup" {{\n      W "{WFT}";\n')
    stil.write(f'      V {{ "{test_mode}"=1; "{scan_enable}"=0; "{shift_clock}"=0;{held_zero}\n'
               f'          "_pi"={shift_values}; "_si"={"0" * len(chains)};\n'
               f'          "_out"={"X" * len(all_outputs)}; }}\n   }}\n}}\n\n')


if __name__ == "__main__":
    main()
