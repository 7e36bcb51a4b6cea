// Fault-capable simulation model of the 128-word by 64-bit two-port register file, with its pins.
module fakeregfile_128x64 (
  output wire [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  fault_regfile #(
    .WORDS (128),
    .WIDTH (64)
  ) u_model (.*);

endmodule
