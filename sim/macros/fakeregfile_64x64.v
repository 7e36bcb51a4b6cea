// Simulation model of the 64-word by 64-bit two-port register file, with the pins of its abstract views.
module fakeregfile_64x64 (
  output reg  [63:0]  rdata_out,
  input  wire [5:0] raddr_in,
  input  wire            ren_in,
  input  wire [63:0] wdata_in,
  input  wire [5:0] waddr_in,
  input  wire            wen_in,
  input  wire [63:0] wmask_in,
  input  wire            rclk,
  input  wire            wclk
);

  reg [63:0] mem [0:63];

  // A read that meets a write to its word in the same cycle returns the old word.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
