// Template values, six per eta class, written over the template port.
module part_templates (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  write_enable,
  input  logic [5:0]            write_address,
  input  logic [15:0]           write_data,
  output logic [7:0][5:0][15:0] value
);

  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      for (int offset = 0; offset < 6; offset++) begin
        if (reset) begin
          value[class_index][offset] <= '0;
        end else if (write_enable && write_address == 6'(6 * class_index + offset)) begin
          value[class_index][offset] <= write_data;
        end
      end
    end
  end

endmodule
