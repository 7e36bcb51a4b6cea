// Two-flop synchronizer for level signals, one independent bit per lane.
module gem_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // No reset on purpose: both stages flush within two clocks of a settled input, and a
  // reset gate in front of the first stage would put logic ahead of the sampling flop.
  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    stage1   <= data_in;
    data_out <= stage1;
  end

endmodule
