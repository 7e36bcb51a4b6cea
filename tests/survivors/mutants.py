#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path


@dataclass(frozen=True)
class Mutant:
    place: str        # file and line as sign-off's mutant check names them
    file: str
    line: int         # line that is edited
    text: str         # that line, exactly
    old: str          # expression replaced, once in the line
    new: str
    instance: str     # instance under the top that carries it
    answers: str      # survivor that a nearby mutant stands beside, empty for a survivor, "probe" otherwise


# MUTANTS
# The four survivors exactly as sign-off's mutant check applies them, and beside each a nearby change of the
# same logic that does reach a port, which the checks must catch. The probe closes partition 0's clock gate
# one edge after the work flag falls in place of sixteen; it is reported and has no verdict.
MUTANTS = {
    "row_buffer_47": Mutant("spine_row_buffer.sv:47", "rtl/spine/spine_row_buffer.sv", 49,
                            "      flush_word   <= '0;", "'0", "3'b010", "g_quadrant[1].u_row_buffer", ""),
    "row_buffer_52": Mutant("spine_row_buffer.sv:52", "rtl/spine/spine_row_buffer.sv", 52,
                            "      flush_word   <= '0;", "'0", "3'b010", "g_quadrant[1].u_row_buffer", "row_buffer_47"),
    "part_port_121": Mutant("spine_part_port.sv:121", "rtl/spine/spine_part_port.sv", 121,
                            "        linger <= linger - 4'd1;", "4'd1", "4'd0", "g_port[0].u_port", ""),
    "part_port_111": Mutant("spine_part_port.sv:111", "rtl/spine/spine_part_port.sv", 111,
                            "                  | busy;", "busy", "1'b0", "g_port[0].u_port", "part_port_121"),
    "part_port_119": Mutant("spine_part_port.sv:119", "rtl/spine/spine_part_port.sv", 119,
                            "        linger <= 4'(LINGER);", "4'(LINGER)", "4'd1", "g_port[0].u_port", "probe"),
    "update_93": Mutant("part_update.sv:93", "rtl/part/part_update.sv", 93,
                        "    if (drain_valid && drain_pass == 3'd1) begin", "drain_valid", "1'b1", "u_part0.u_update", ""),
    "update_93_pass": Mutant("part_update.sv:93", "rtl/part/part_update.sv", 93,
                             "    if (drain_valid && drain_pass == 3'd1) begin", "3'd1", "3'd2", "u_part0.u_update",
                             "update_93"),
    "reciprocal_34": Mutant("part_reciprocal.sv:34", "rtl/part/part_reciprocal.sv", 33,
                            "    if (reset) begin", "reset", "1'b0", "u_part0.g_lane[7].u_lane.u_reciprocal", ""),
    "reciprocal_36": Mutant("part_reciprocal.sv:36", "rtl/part/part_reciprocal.sv", 36,
                            "      step <= {step[11:1], start};", "start", "1'b0",
                            "u_part0.g_lane[7].u_lane.u_reciprocal", "reciprocal_34"),
}

SURVIVORS = [name for name, mutant in MUTANTS.items() if not mutant.answers]
NEARBY = {mutant.answers: name for name, mutant in MUTANTS.items() if mutant.answers in SURVIVORS}
PROBES = [name for name, mutant in MUTANTS.items() if mutant.answers == "probe"]
RTL_FOLDERS = ["rtl/lib", "rtl/part", "rtl/spine"]


def fail(message):
    sys.exit(f"mutants: {message}")


def checked_line(lines, mutant, path):
    if len(lines) < mutant.line or lines[mutant.line - 1] != mutant.text:
        found = lines[mutant.line - 1] if len(lines) >= mutant.line else "end of file"
        fail(f"{path}:{mutant.line} reads {found!r}, not {mutant.text!r}")
    return lines[mutant.line - 1]


def replace_once(line, old, new, where):
    if line.count(old) != 1:
        fail(f"{where}: {old!r} is found {line.count(old)} times in the line, not once")
    return line.replace(old, new)


def module_end(lines, path):
    for index, line in enumerate(lines):
        if line == ");":
            return index
    fail(f"{path}: no line ');' closes the port list")


# SHADOW COPY
# Every RTL module is copied as NAME_m. Each mutant becomes a select between the mutated and the original
# expression, switched on at run time in one instance only, so one build serves every mutant.
def shadow(source, out):
    files = sorted(path for folder in RTL_FOLDERS for path in (source / folder).glob("*.sv"))
    if not files:
        fail(f"no RTL under {source}")
    names = []
    for path in files:
        names += re.findall(r"^module\s+(\w+)", path.read_text(), re.M)
    rename = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")

    out.mkdir(parents=True, exist_ok=True)
    written = []
    for path in files:
        relative = str(path.relative_to(source))
        original = path.read_text().split("\n")
        lines = list(original)
        selects = []
        for name, mutant in MUTANTS.items():
            if mutant.file != relative:
                continue
            checked_line(original, mutant, path)
            replace_once(original[mutant.line - 1], mutant.old, mutant.new, f"{path}:{mutant.line}")
            switch = f"survivor_{name}"
            lines[mutant.line - 1] = replace_once(lines[mutant.line - 1], mutant.old,
                                                  f"({switch} ? {mutant.new} : {mutant.old})", f"{path}:{mutant.line}")
            selects += [f"  bit {switch};",
                        f'  initial {switch} = survivor_select::chosen("{name}", "{mutant.instance}", $sformatf("%m"));']
        if selects:
            end = module_end(lines, path)
            lines[end + 1:end + 1] = selects
        text = rename.sub(lambda match: match.group(1) + "_m", "\n".join(lines))
        target = out / (path.stem + "_m.sv")
        target.write_text(text)
        written.append(target)

    applied = sum(1 for mutant in MUTANTS.values() for path in files if str(path.relative_to(source)) == mutant.file)
    if applied != len(MUTANTS):
        fail(f"{applied} of {len(MUTANTS)} mutants found a file under {source}")
    (out / "shadow.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"shadow: {len(written)} files, {len(MUTANTS)} mutants, in {out}")


# ROW BUFFER CUT
# The row buffer alone with its register file cut out: the macro's pin registers become outputs and its read
# data a free input, so a proof holds for any macro. The closing-pass state is also put out, masked by
# flush_active, which is when it is read.
def cut_text(text, path, module):
    def once(text, old, new):
        if text.count(old) != 1:
            fail(f"{path}: {old.strip()[:60]!r} is found {text.count(old)} times, not once")
        return text.replace(old, new)

    text = once(text, "module spine_row_buffer (", f"module {module} (")
    text = once(text, "  output logic [7:0][15:0]  column_last     // column 31\n);",
                "  output logic [7:0][15:0]  column_last,    // column 31\n"
                "  output logic              pin_write_enable,\n"
                "  output logic [5:0]        pin_write_address,\n"
                "  output logic [63:0]       pin_write_data,\n"
                "  output logic              pin_read_enable,\n"
                "  output logic [5:0]        pin_read_address,\n"
                "  input  logic [63:0]       read_data,\n"
                "  output logic              flush_active_seen,\n"
                "  output logic [2:0]        flush_word_seen,\n"
                "  output logic [5:0]        flush_row_seen\n);")
    declarations = re.search(r"  logic        pin_write_enable;\n.*?  logic \[63:0\] read_data;\n", text, re.S)
    if not declarations:
        fail(f"{path}: the macro's pin declarations are not found")
    text = text.replace(declarations.group(0), "")
    macro = re.findall(r"  gem_regfile #\(.*?\);\n", text, re.S)
    if len(macro) != 1:
        fail(f"{path}: {len(macro)} register file instances, not one")
    text = text.replace(macro[0], "")
    return once(text, "\nendmodule", "\n  assign flush_active_seen = flush_active;\n"
                "  assign flush_word_seen   = flush_active ? flush_word : 3'd0;\n"
                "  assign flush_row_seen    = flush_active ? flush_row : 6'd0;\n\nendmodule")


def cut(source, out, names):
    path = source / "rtl/spine/spine_row_buffer.sv"
    if not path.is_file():
        fail(f"no {path}")
    out.mkdir(parents=True, exist_ok=True)
    for name in ["original"] + names:
        lines = path.read_text().split("\n")
        if name != "original":
            mutant = MUTANTS[name]
            if mutant.file != "rtl/spine/spine_row_buffer.sv":
                fail(f"{name} is not a row buffer mutant")
            line = checked_line(lines, mutant, path)
            lines[mutant.line - 1] = replace_once(line, mutant.old, mutant.new, f"{path}:{mutant.line}")
        text = cut_text("\n".join(lines), path, f"cut_{name}")
        (out / f"cut_{name}.sv").write_text(text)
    print(f"cut: the original row buffer and {len(names)} mutated copies in {out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    shadow_command = commands.add_parser("shadow")
    shadow_command.add_argument("source", type=Path)
    shadow_command.add_argument("out", type=Path)
    cut_command = commands.add_parser("cut")
    cut_command.add_argument("source", type=Path)
    cut_command.add_argument("out", type=Path)
    cut_command.add_argument("mutants", nargs="+", choices=[name for name in MUTANTS if name.startswith("row_buffer")])
    commands.add_parser("list")
    args = parser.parse_args()

    if args.command == "shadow":
        shadow(args.source, args.out)
    elif args.command == "cut":
        cut(args.source, args.out, args.mutants)
    else:
        for name, mutant in MUTANTS.items():
            role = "survivor" if not mutant.answers else "probe" if mutant.answers == "probe" else f"nearby {mutant.answers}"
            print(f"{name} {role} {mutant.place} {mutant.instance}")


if __name__ == "__main__":
    main()
