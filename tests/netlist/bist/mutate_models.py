#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Each mutant is a list of (text in fault_regfile.sv, replacement, expected count).
MUTANTS = {
    # Every address is compared with a word past the end, so no fault fires.
    "never_fires": [
        ("int'(raddr_in) == fault_word", "int'(raddr_in) == fault_word + WORDS", 1),
        ("int'(waddr_in) == fault_word", "int'(waddr_in) == fault_word + WORDS", 1),
    ],
    # The victim changes one write-clock edge after the aggressor write. A read of the victim in the next
    # cycle then returns the old word, as a read in the same cycle as the write would with the fault in time.
    "late_coupling": [
        ("          mem[victim] <= victim_word;\n", "          late_due <= 1'b1;\n", 1),
        ("  always @(posedge wclk) begin\n    if (wen_in) begin\n",
         "  logic late_due = 1'b0;\n\n"
         "  always @(posedge wclk) begin\n"
         "    if (late_due) begin\n"
         "      victim_word = mem[victim];\n"
         "      victim_word[fault_bit] = kind == INVERT ? ~victim_word[fault_bit] : value;\n"
         "      mem[victim] <= victim_word;\n"
         "      late_due <= 1'b0;\n"
         "    end\n"
         "    if (wen_in) begin\n", 1),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for source in sorted((HERE / "fault_models").glob("*.sv")):
        shutil.copy(source, args.out / source.name)
    target = args.out / "fault_regfile.sv"
    text = target.read_text()
    for old, new, count in MUTANTS[args.mutant]:
        if text.count(old) != count:
            sys.exit(f"mutate_models: {old.strip()!r} found {text.count(old)} times, {count} expected")
        text = text.replace(old, new)
    target.write_text(text)
    print(f"mutate_models: {args.mutant} models in {args.out}")


if __name__ == "__main__":
    main()
