// Two seed tables, one per event buffer, written from the seed port and read by the fit.
module part_seed_tables (
  input  logic             clk,
  input  logic             reset,

  input  logic             seed_valid,
  input  logic [28:0]      seed_data,
  input  logic             seed_last,

  input  logic             fit_parity,
  output logic [7:0]       valid,
  output logic [7:0][4:0]  row,
  output logic [7:0][4:0]  column,
  output logic [7:0][15:0] energy,

  input  logic             output_parity,
  input  logic             release_buffer,
  output logic [7:0]       output_valid,
  output logic [7:0][4:0]  output_row,
  output logic [7:0][4:0]  output_column
);

  logic                  write_parity;
  logic [1:0][7:0]       table_valid;
  logic [1:0][7:0][4:0]  table_row;
  logic [1:0][7:0][4:0]  table_column;
  logic [1:0][7:0][15:0] table_energy;
  logic [2:0]            index;

  assign index = seed_data[28:26];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_parity <= 1'b0;
      table_valid <= '0;
    end else begin
      if (seed_last) begin
        write_parity <= ~write_parity;
      end
      if (release_buffer) begin
        table_valid[output_parity] <= '0;
      end
      if (seed_valid) begin
        table_valid[write_parity][index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seed_valid) begin
      table_row[write_parity][index] <= seed_data[25:21];
      table_column[write_parity][index] <= seed_data[20:16];
      table_energy[write_parity][index] <= seed_data[15:0];
    end
  end

  // FIT COPY
  // The fit reads a registered copy of its table, which lags a write or a parity change by one cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= table_valid[fit_parity];
    end
  end

  always_ff @(posedge clk) begin
    row <= table_row[fit_parity];
    column <= table_column[fit_parity];
  end

  assign energy = table_energy[fit_parity];
  assign output_valid = table_valid[output_parity];
  assign output_row = table_row[output_parity];
  assign output_column = table_column[output_parity];

endmodule
