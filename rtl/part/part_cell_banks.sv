// Four cell banks holding two events of one quadrant, with their write counter and capture registers.
module part_cell_banks (
  input  logic             clk,
  input  logic             reset,
  input  logic             event_reset,

  input  logic             cell_valid,
  input  logic [63:0]      cell_data,
  input  logic             cell_last,
  output logic             cells_complete,
  output logic             receiving,

  input  logic             read_request,
  input  logic [6:0]       read_address,
  output logic [3:0][63:0] captured,

  input  logic             bist_mode,
  input  logic [9:0]       bist_command,
  input  logic [3:0]       bist_inject,
  input  logic             bist_clear,
  output logic [3:0]       bist_fail
);

  // WRITE COUNTER
  logic [7:0] beat;
  logic       parity;

  always_ff @(posedge clk) begin
    if (event_reset) begin
      beat <= '0;
      parity <= 1'b0;
      cells_complete <= 1'b0;
    end else begin
      cells_complete <= cell_valid & cell_last;
      if (cell_valid) begin
        if (cell_last) begin
          beat <= '0;
          parity <= ~parity;
        end else begin
          beat <= beat + 8'd1;
        end
      end
    end
  end

  assign receiving = beat != 8'd0;

  // BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [63:0] read_data;
    logic        read_done;
    logic [63:0] capture;
    logic        unused_enable;
    logic [63:0] unused_pin;

    // The macro holds its output between reads, so the capture register needs no enable.
    always_ff @(posedge clk) begin
      capture <= read_data;
    end

    assign captured[bank] = capture;

    part_macro_collar #(
      .DEPTH (128),
      .WIDTH (64),
      .INDEX (bank)
    ) u_collar (
      .clk              (clk),
      .reset            (reset),
      .read_enable      (read_request),
      .read_address     (read_address),
      .write_enable     (cell_valid && beat[4:3] == 2'(bank)),
      .write_address    ({parity, beat[7:5], beat[2:0]}),
      .write_data       (cell_data),
      .write_upper      (1'b1),
      .read_data        (read_data),
      .read_done        (read_done),
      .write_enable_pin (unused_enable),
      .write_data_pin   (unused_pin),
      .bist_mode        (bist_mode),
      .bist_write       (bist_command[0]),
      .bist_read        (bist_command[1]),
      .bist_address     (bist_command[8:2]),
      .bist_data        (bist_command[9]),
      .bist_inject      (bist_inject),
      .bist_clear       (bist_clear),
      .capture_data     (capture),
      .fail             (bist_fail[bank])
    );
  end

endmodule
