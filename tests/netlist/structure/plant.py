#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Broken copies of a routed netlist for the structure check's self-test. Each copy differs from its source in
# the cells and nets named planted_*.
READ_MUX_MACRO = "g_lane[1].u_lane.u_scratch.u_regfile.g_32x46.u_macro"
WRITE_GATE_MACRO = "u_cells.g_bank[2].u_collar.u_regfile.g_128x64.u_macro"
ROW_BUFFER_MACRO = "g_quadrant[2].u_row_buffer.u_macro.g_64x64.u_macro"


class PlantError(Exception):
    pass


def statement(text, instance):
    start = text.find(f"\\{instance} ")
    if start < 0:
        raise PlantError(f"no instance {instance}")
    start = text.rindex("\n", 0, start) + 1
    return start, text.index(";", start)


# Swaps the net on one bit of a macro pin for a new one and returns the net it had
def swap_bit(text, instance, pin, bit, net):
    start, end = statement(text, instance)
    body = text[start:end]
    match = re.search(r"\." + pin + r"\(\{([^}]*)\}\)", body)
    if not match:
        raise PlantError(f"{instance} has no bus {pin}")
    bits = [item.strip() for item in match.group(1).split(",")]
    position = len(bits) - 1 - bit
    old = bits[position]
    bits[position] = net
    body = body[:match.start(1)] + ",\n    ".join(bits) + body[match.end(1):]
    return text[:start] + body + text[end:], old


def register_output(text, register):
    start, end = statement(text, register)
    match = re.search(r"\.(QN|Q)\(([^()]+)\)", text[start:end])
    if not match:
        raise PlantError(f"register {register} has no Q or QN connection")
    return match.group(2).strip()


def add(text, module, wires, cells):
    header = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not header:
        raise PlantError(f"no module {module}")
    first_wire = text.index("\n wire ", header.end())
    text = text[:first_wire] + "".join(f"\n wire {wire};" for wire in wires) + text[first_wire:]
    closing = text.index("endmodule", first_wire)
    return text[:closing] + "".join(f" {cell}\n" for cell in cells) + text[closing:]


def read_mux(text, bit):
    # A 2:1 multiplexer (the kit has none, so AO22 and an inverter) puts BIST data on the read data in BIST mode.
    mode = register_output(text, "bist_mode_q$_DFF_P_")
    data = register_output(text, "bist_cmd_q[17]$_DFF_P_")
    text, read = swap_bit(text, READ_MUX_MACRO, "rdata_out", bit, "planted_read_data")
    cells = [f"INVx1_ASAP7_75t_R planted_select (.A({mode}), .Y(planted_bist_mode));",
             f"AO22x1_ASAP7_75t_R planted_mux (.A1(planted_read_data), .A2({mode}), .B1({data}), "
             f".B2(planted_bist_mode), .Y({read}));"]
    text = add(text, "osd_part", ["planted_read_data", "planted_bist_mode"], cells)
    return text, f"{READ_MUX_MACRO} rdata_out[{bit}] passes an AO22 multiplexer selected by bist_mode_q"


def write_gate(text, bit):
    # An AND gate between the pin register and the pin, its other input from a BIST register
    gate = register_output(text, "bist_cmd_q[9]$_DFF_P_")
    text, data = swap_bit(text, WRITE_GATE_MACRO, "wdata_in", bit, "planted_write_data")
    cells = [f"AND2x2_ASAP7_75t_R planted_gate (.A({data}), .B({gate}), .Y(planted_write_data));"]
    text = add(text, "osd_part", ["planted_write_data"], cells)
    return text, f"{WRITE_GATE_MACRO} wdata_in[{bit}] passes an AND2 with an input from bist_cmd_q[9]"


def scratch_logic(text, bit):
    # Logic with no BIST input on a bit that has no forwarding
    other = register_output(text, "g_lane[1].u_lane.forward_recent$_DFF_P_")
    text, read = swap_bit(text, READ_MUX_MACRO, "rdata_out", bit, "planted_read_data")
    cells = [f"AND2x2_ASAP7_75t_R planted_gate (.A(planted_read_data), .B({other}), .Y({read}));"]
    text = add(text, "osd_part", ["planted_read_data"], cells)
    return text, f"{READ_MUX_MACRO} rdata_out[{bit}] passes an AND2 with an input from forward_recent"


def tied_pin(text, bit):
    text, data = swap_bit(text, WRITE_GATE_MACRO, "wdata_in", bit, "planted_tie")
    text = add(text, "osd_part", ["planted_tie"], ["TIEHIx1_ASAP7_75t_R planted_tie_cell (.H(planted_tie));"])
    return text, f"{WRITE_GATE_MACRO} wdata_in[{bit}] tied to 1"


def compare_branch(text, bit):
    # A BIST compare on the read data beside the capture register, which the check must accept
    start, end = statement(text, READ_MUX_MACRO)
    clock = re.search(r"\.rclk\(([^()]+)\)", text[start:end]).group(1).strip()
    match = re.search(r"\.rdata_out\(\{([^}]*)\}\)", text[start:end])
    bits = [item.strip() for item in match.group(1).split(",")]
    read = bits[len(bits) - 1 - bit]
    expected = register_output(text, "g_lane[1].u_lane.u_scratch.expect_capture$_DFF_P_")
    cells = [f"XOR2xp5_ASAP7_75t_R planted_compare (.A({read}), .B({expected}), .Y(planted_mismatch));",
             f"DFFHQNx1_ASAP7_75t_R \\planted_bist_compare$_DFF_P_  (.CLK({clock}), .D(planted_mismatch), "
             f".QN(planted_compare_out));"]
    text = add(text, "osd_part", ["planted_mismatch", "planted_compare_out"], cells)
    return text, f"{READ_MUX_MACRO} rdata_out[{bit}] also loads an XOR2 into a BIST register"


def row_buffer_gate(text, bit):
    gate = register_output(text, "u_bist.rowbuf_bist_cmd[8]$_SDFF_PP0_")
    text, read = swap_bit(text, ROW_BUFFER_MACRO, "rdata_out", bit, "planted_read_data")
    cells = [f"AND2x2_ASAP7_75t_R planted_gate (.A(planted_read_data), .B({gate}), .Y({read}));"]
    text = add(text, "gemshorn", ["planted_read_data"], cells)
    return text, f"{ROW_BUFFER_MACRO} rdata_out[{bit}] passes an AND2 with an input from the BIST controller"


def unknown_cell(text, bit):
    text, count = re.subn(r"^ BUFx2_ASAP7_75t_R ", " BUFx2_ASAP7_75t_PLANTED ", text, count=1, flags=re.M)
    if not count:
        raise PlantError("no BUFx2_ASAP7_75t_R to rename")
    return text, "one BUFx2_ASAP7_75t_R renamed to BUFx2_ASAP7_75t_PLANTED"


def unparsed_line(text, bit):
    closing = text.rindex("endmodule")
    return text[:closing] + " planted line that is no Verilog;\n" + text[closing:], "a line that is no Verilog"


PLANTS = {"read-mux": (read_mux, 0), "write-gate": (write_gate, 5), "row-buffer-gate": (row_buffer_gate, 7),
          "scratch-logic": (scratch_logic, 40), "tied-pin": (tied_pin, 3), "compare-branch": (compare_branch, 40),
          "unknown-cell": (unknown_cell, 0), "unparsed-line": (unparsed_line, 0)}


def main():
    parser = argparse.ArgumentParser(description="Broken netlist copies for the structure check's self-test.")
    parser.add_argument("plant", choices=sorted(PLANTS))
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--bit", type=int)
    arguments = parser.parse_args()
    function, bit = PLANTS[arguments.plant]
    try:
        text, what = function(arguments.netlist.read_text(), bit if arguments.bit is None else arguments.bit)
    except (OSError, ValueError, PlantError) as error:
        sys.exit(f"plant {arguments.plant}: {error}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"plant {arguments.plant}: {what}")


if __name__ == "__main__":
    main()
