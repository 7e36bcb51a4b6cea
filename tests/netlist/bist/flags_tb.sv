// One memory-test run on the top netlist, read back over the register port.
`timescale 1ns/1ps
module flags_tb;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h002;
  localparam logic [11:0] ADDR_BIST_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_BIST_CYCLES  = 12'h005;
  localparam logic [11:0] ADDR_BIST_FAIL_LO = 12'h006;
  localparam logic [11:0] ADDR_BIST_FAIL_HI = 12'h007;

  localparam logic [31:0] ID_VALUE   = 32'h05D0_0100;
  localparam int          ACK_LIMIT  = 4000;   // clk_reg cycles for one access
  localparam int          POLL_LIMIT = 400;

  // CLOCKS
  // The core period is +period_ns (941 ps by default), split on the 1 ps grid into a low and a high half
  // (470 and 471 ps at 941 ps). $rtoi truncates, where a cast to int would round 941.5 up to 942. The
  // register clock is offset by 2.5 ns so its edges stay off the core edges.
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  real  period_ns = 0.941;
  int   core_low_ps;
  int   core_high_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_low_ps;
    $display("clk_core period %0.3f ns", period_ns);
    forever begin
      #(core_low_ps / 1000.0) clk_core = 1'b1;
      #(core_high_ps / 1000.0) clk_core = 1'b0;
    end
  end

  initial begin
    #2.5;
    forever #5 clk_reg = ~clk_reg;
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0]  cell_ready;
  logic [63:0] clus_data;
  logic        clus_valid;
  logic        clus_last;
  logic [71:0] scan_out;

  gemshorn dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .clk_scan    (1'b0),
    .rst_core_n  (rst_n),
    .rst_reg_n   (rst_n),
    .cell0_data  (64'd0),
    .cell0_valid (1'b0),
    .cell0_last  (1'b0),
    .cell0_ready (cell_ready[0]),
    .cell1_data  (64'd0),
    .cell1_valid (1'b0),
    .cell1_last  (1'b0),
    .cell1_ready (cell_ready[1]),
    .cell2_data  (64'd0),
    .cell2_valid (1'b0),
    .cell2_last  (1'b0),
    .cell2_ready (cell_ready[2]),
    .cell3_data  (64'd0),
    .cell3_valid (1'b0),
    .cell3_last  (1'b0),
    .cell3_ready (cell_ready[3]),
    .clus_data   (clus_data),
    .clus_valid  (clus_valid),
    .clus_last   (clus_last),
    .clus_ready  (1'b1),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (72'd0),
    .scan_out    (scan_out)
  );

  // REPORTING
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // REGISTER HOST
  // Fields are driven and reg_ack is sampled on the falling edge of clk_reg. The request drops in the
  // acknowledge cycle, so the port sees it low at the next rising edge.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the access to %03h after %0d clk_reg cycles", address, ACK_LIMIT));
      finish_bench();
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  // RUN
  initial begin
    logic [31:0] id;
    logic [31:0] status;
    logic [31:0] control;
    logic [31:0] cycles;
    logic [31:0] fail_lo;
    logic [31:0] fail_hi;
    bit          active_seen;

    #100 rst_n = 1'b1;

    reg_read(ADDR_ID, id);
    if (id !== ID_VALUE)
      fail($sformatf("ID %08h, expected %08h", id, ID_VALUE));
    reg_read(ADDR_STATUS, status);
    if (status[5:0] !== 6'b10_0001)
      fail($sformatf("STATUS %08h before the run: expected ready and idle only", status));

    // Start with the inject field off, so only the model faults can raise a flag.
    reg_write(ADDR_BIST_CONTROL, 32'h0000_0001);
    reg_read(ADDR_BIST_CONTROL, control);
    if (control[15:0] !== 16'h0000)
      fail($sformatf("BIST_CONTROL %08h after the start", control));

    active_seen = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      reg_read(ADDR_STATUS, status);
      active_seen |= status[2];
      if (status[3])
        break;
    end
    if (!status[3])
      fail($sformatf("STATUS %08h: BIST done not set after %0d polls", status, POLL_LIMIT));
    if (!active_seen)
      fail("STATUS never showed BIST active");

    reg_read(ADDR_BIST_CYCLES, cycles);
    reg_read(ADDR_BIST_FAIL_LO, fail_lo);
    reg_read(ADDR_BIST_FAIL_HI, fail_hi);
    $display("BIST STATUS %08h", status);
    $display("FIGURE bist_cycles %0d", cycles);
    $display("BIST_FAIL_LO %08h", fail_lo);
    $display("BIST_FAIL_HI %08h", fail_hi);

    // The pass bit must agree with the flags read; which flags are right is for the log check.
    if (status[2:1] !== 2'b00 || status[4] !== (fail_lo == 0 && fail_hi == 0))
      fail($sformatf("STATUS %08h after the run with BIST_FAIL %05h_%08h", status, fail_hi, fail_lo));
    finish_bench();
  end

endmodule
