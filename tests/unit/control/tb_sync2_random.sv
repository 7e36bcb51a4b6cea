// Bench model of gem_sync2: an input that changed since the previous edge is taken one
// cycle late at random, as a metastable first stage that resolves to the old value would.
/* verilator lint_off DECLFILENAME */
module gem_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] previous_in;
  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (data_in[i] != previous_in[i] && $urandom_range(1) == 1) stage1[i] <= stage1[i];
      else stage1[i] <= data_in[i];
    end
    previous_in <= data_in;
    data_out <= stage1;
  end
endmodule
