// Behavioural macro with a BIST collar: command pipeline in, sticky compare flag out.
`timescale 1ns/1ps
/* verilator lint_off DECLFILENAME */
module tb_collar #(
  parameter int DEPTH = 128,
  parameter int ADDRESS_WIDTH = 7,
  parameter int WIDTH = 8,
  parameter int IN_STAGES = 3,     // registers from the controller's command register to the pin register
  parameter int OUT_STAGES = 2     // registers from the sticky flag to the controller's input
) (
  input  logic                     clk,
  input  logic                     clear,
  input  logic                     write,
  input  logic                     read,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic                     data,
  input  logic                     inject,
  input  logic                     fault_enable,
  input  int                       fault_victim,
  input  int                       fault_bit,
  input  logic                     late_fault,    // flip the victim right after the run's last write
  output logic                     fail
);
  localparam int CMD = ADDRESS_WIDTH + 5;
  logic [CMD-1:0] pipe [IN_STAGES];
  logic [CMD-1:0] pin;
  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] read_data;
  logic [WIDTH-1:0] capture;
  logic expected_read, expected_capture, capture_valid, read_valid;
  logic expected_data_read, expected_data_capture;
  logic flag;
  logic [OUT_STAGES-1:0] out_pipe;

  always_ff @(posedge clk) begin
    pipe[0] <= {clear, inject, write, read, data, address};
    for (int i = 1; i < IN_STAGES; i++) pipe[i] <= pipe[i-1];
  end
  assign pin = pipe[IN_STAGES-1];

  wire pin_clear = pin[CMD-1];
  wire pin_inject = pin[CMD-2];
  wire pin_write = pin[CMD-3];
  wire pin_read = pin[CMD-4];
  wire pin_data = pin[CMD-5];
  wire [ADDRESS_WIDTH-1:0] pin_address = pin[ADDRESS_WIDTH-1:0];

  // macro: registered read, write takes effect after the edge, read of the same word returns old data
  int write_count = 0;
  always_ff @(posedge clk) begin
    if (pin_clear) write_count <= 0;
    else if (pin_write) write_count <= write_count + 1;
    if (late_fault && write_count == 5 * DEPTH)
      memory[fault_victim][fault_bit] <= ~memory[fault_victim][fault_bit];
    if (pin_read) read_data <= memory[pin_address];
    read_valid <= pin_read;
    expected_data_read <= pin_data;
    if (pin_write) begin
      logic [WIDTH-1:0] value;
      value = {WIDTH{pin_data}};
      if (pin_inject) value[0] = ~value[0];
      memory[pin_address] <= value;
      if (fault_enable && int'(pin_address) == fault_victim - 1)
        memory[fault_victim][fault_bit] <= ~memory[fault_victim][fault_bit];
    end
  end

  // capture register and compare
  always_ff @(posedge clk) begin
    capture <= read_data;
    capture_valid <= read_valid;
    expected_data_capture <= expected_data_read;
  end

  logic [2:0] clear_delay;
  always_ff @(posedge clk) begin
    clear_delay <= {clear_delay[1:0], pin_clear};
    if (clear_delay[1]) flag <= 1'b0;
    else if (capture_valid && capture != {WIDTH{expected_data_capture}}) flag <= 1'b1;
    out_pipe[0] <= flag;
    for (int i = 1; i < OUT_STAGES; i++) out_pipe[i] <= out_pipe[i-1];
  end
  assign fail = out_pipe[OUT_STAGES-1];

  initial begin
    for (int i = 0; i < DEPTH; i++) memory[i] = $urandom();
    flag = 1'b1;  // stale flag from an earlier run: the clear must remove it
  end
endmodule
