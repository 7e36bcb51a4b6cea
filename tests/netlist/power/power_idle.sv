`timescale 1ns/1ps

// Holds the design configured and idle with its clocks running, for the activity of the idle power figure.
module power_idle;

  localparam logic [11:0] ADDR_SEED_THRESHOLD = 12'h001;
  localparam logic [11:0] ADDR_STATUS         = 12'h002;
  localparam logic [11:0] ADDR_ERRORS         = 12'h003;
  localparam logic [11:0] ADDR_TEMPLATE       = 12'h040;
  localparam logic [31:0] STATUS_READY_IDLE   = 32'h21;
  localparam logic [31:0] STATUS_MASK         = 32'h3F;

  // CLOCKS AND RESETS
  // Phases are those of the top-level testbench, with the core period from +period_ns. $rtoi truncates, where a
  // cast to int would round 941.5 up to 942 as the testbench does.
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  longint core_cycle = 0;
  int     errors = 0;
  real    period_ns = 0.941;
  int     core_low_ps;
  int     core_high_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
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

  initial begin
    #7.5;
    forever #5 clk_scan = ~clk_scan;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // PORTS
  // Inputs stay constant. No stream offers a beat, and the register fields rest at 0 between accesses.
  logic [63:0] cell_data = '0;
  logic        cell_valid = 1'b0;
  logic        cell_last = 1'b0;
  logic [3:0]  cell_ready;
  logic [63:0] clus_data;
  logic        clus_valid;
  logic        clus_last;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [71:0] scan_out;

  gemshorn dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .cell0_data  (cell_data),
    .cell0_valid (cell_valid),
    .cell0_last  (cell_last),
    .cell0_ready (cell_ready[0]),
    .cell1_data  (cell_data),
    .cell1_valid (cell_valid),
    .cell1_last  (cell_last),
    .cell1_ready (cell_ready[1]),
    .cell2_data  (cell_data),
    .cell2_valid (cell_valid),
    .cell2_last  (cell_last),
    .cell2_ready (cell_ready[2]),
    .cell3_data  (cell_data),
    .cell3_valid (cell_valid),
    .cell3_last  (cell_last),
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

  // No cluster may leave while no event was offered.
  always @(posedge clk_core)
    if (rst_core_n && core_cycle > 400 && clus_valid !== 1'b0) begin
      $display("clus_valid %b at core cycle %0d with no event offered", clus_valid, core_cycle);
      errors++;
    end

  // The run script writes this module for each netlist. It forces the root gates in +open_gates=MASK open.
  power_gates u_gates ();

  // REGISTER HOST
  // The request is raised with its fields, held until reg_ack and dropped in the acknowledge cycle.
  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    longint raised;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    raised = core_cycle;
    do begin
      @(negedge clk_reg);
      if (core_cycle - raised > 40000) begin
        $display("no reg_ack for the access to %03h", addr);
        $display("IDLE FAIL");
        $finish;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    @(posedge clk_reg);
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    reg_access(1'b0, addr, 32'd0, data);
    if ((data & mask) !== (expected & mask)) begin
      $display("%s: expected %08h, got %08h", name, expected & mask, data & mask);
      errors++;
    end
  endtask

  // RUN
  logic [15:0] config_words [64];
  string       case_name;
  string       dump_file;
  int          settle_cycles;
  int          window_cycles;
  logic [31:0] unused;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("settle=%d", settle_cycles))
      settle_cycles = 1000;
    if (!$value$plusargs("window=%d", window_cycles))
      window_cycles = 4000;
    if (!$value$plusargs("vcd=%s", dump_file))
      dump_file = "idle.vcd";
    $readmemh({"tests/cases/", case_name, "/config.hex"}, config_words, 0, 48);

    #100;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    // CONFIGURATION
    reg_access(1'b1, ADDR_SEED_THRESHOLD, {16'd0, config_words[0]}, unused);
    for (int e = 0; e < 48; e++)
      reg_access(1'b1, ADDR_TEMPLATE + 12'(e), {16'd0, config_words[1 + e]}, unused);
    reg_expect(ADDR_SEED_THRESHOLD, {16'd0, config_words[0]}, 32'h0000_FFFF, "SEED_THRESHOLD");
    reg_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after configuration");
    reg_expect(ADDR_STATUS, STATUS_READY_IDLE, STATUS_MASK, "STATUS before the window");

    // IDLE WINDOW
    repeat (settle_cycles) @(posedge clk_core);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    $display("WINDOW begin %0d ps at core cycle %0d", longint'($realtime * 1000.0), core_cycle);
    repeat (window_cycles) @(posedge clk_core);
    $display("WINDOW end %0d ps at core cycle %0d", longint'($realtime * 1000.0), core_cycle);

    reg_expect(ADDR_STATUS, STATUS_READY_IDLE, STATUS_MASK, "STATUS after the window");
    if (cell_ready !== 4'hF) begin
      $display("cell ready %b after the window, all high expected", cell_ready);
      errors++;
    end
    if (errors == 0)
      $display("IDLE PASS");
    else
      $display("IDLE FAIL");
    $finish;
  end

endmodule
