// Fault-capable simulation model of the 32-word by 46-bit two-port register file, with its pins.
module fakeregfile_32x46 (
  output wire [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  fault_regfile #(
    .WORDS (32),
    .WIDTH (46)
  ) u_model (.*);

endmodule
