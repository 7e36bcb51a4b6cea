// Eight per-seed partial sums, each split in two halves with the carry between them held for the next add.
module part_accumulator #(
  parameter int WIDTH = 36,
  localparam int LOW = WIDTH / 2,
  localparam int HIGH = WIDTH - LOW
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             add,
  input  logic [2:0]       select,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] total    // entry at select, read with a zero addend
);

  logic [7:0][LOW-1:0]  low_part;
  logic [7:0][HIGH-1:0] high_part;
  logic [7:0]           pending;

  // The carry out of the low half is stored and added into the high half on the next add to the same entry.
  logic [LOW:0]    low_sum;
  logic [HIGH-1:0] high_sum;

  assign low_sum = {1'b0, low_part[select]} + {1'b0, addend[LOW-1:0]};
  assign high_sum = high_part[select] + addend[WIDTH-1:LOW] + HIGH'(pending[select]);
  assign total = {high_sum, low_sum[LOW-1:0]};

  always_ff @(posedge clk) begin
    if (clear) begin
      low_part <= '0;
      high_part <= '0;
      pending <= '0;
    end else if (add) begin
      low_part[select] <= low_sum[LOW-1:0];
      high_part[select] <= high_sum;
      pending[select] <= low_sum[LOW];
    end
  end

endmodule
