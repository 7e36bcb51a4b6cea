// Counts the samples in which a group of outputs holds an unknown bit.
module known_check #(
  parameter string NAME = "",
  parameter int    WIDTH = 1,
  parameter bit    REPORT_ONLY = 1'b0  // listed, but not part of the verdict
) (
  input  logic             clk,
  input  logic             active,
  input  logic             done,
  input  logic [WIDTH-1:0] value,
  output int               unknown
);

  int   samples = 0;
  int   first_unknown = -1;
  int   last_unknown = -1;
  realtime known_since = -1;

  initial unknown = 0;

  // Sampled half a cycle after the launching edge.
  always @(negedge clk) begin
    if ($isunknown(value)) begin
      known_since = -1;
    end else if (known_since < 0) begin
      known_since = $realtime;
    end
    if (active) begin
      if ($isunknown(value)) begin
        if (!REPORT_ONLY) unknown++;
        if (first_unknown < 0) first_unknown = samples;
        last_unknown = samples;
      end
      samples++;
    end
  end

  always @(posedge done) begin
    if (first_unknown < 0) begin
      $display("%s %s known in all %0d samples, since %0.3f ns", REPORT_ONLY ? "info" : "pass", NAME, samples,
               known_since);
    end else begin
      $display("%s %s unknown in samples %0d to %0d of %0d (now %b)", REPORT_ONLY ? "info" : "FAIL", NAME,
               first_unknown, last_unknown, samples, value);
    end
  end

endmodule
