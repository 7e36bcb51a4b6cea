// Eight per-seed partial sums with one add port and one read port.
module part_accumulator #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             add,
  input  logic [2:0]       select,
  input  logic [WIDTH-1:0] addend,
  input  logic [2:0]       read_select,
  output logic [WIDTH-1:0] total
);

  logic [7:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]      sum;

  assign sum = entry[select] + addend;

  always_ff @(posedge clk) begin
    if (clear) begin
      entry <= '0;
    end else if (add) begin
      entry[select] <= sum;
    end
  end

  assign total = entry[read_select];

endmodule
