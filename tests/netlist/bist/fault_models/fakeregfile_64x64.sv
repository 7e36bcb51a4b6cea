// Fault-capable simulation model of the 64-word by 64-bit two-port register file, with its pins.
module fakeregfile_64x64 (
  output wire [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  input  wire [63:0] wdata_in,
  input  wire [5:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  fault_regfile #(
    .WORDS (64),
    .WIDTH (64)
  ) u_model (.*);

endmodule
