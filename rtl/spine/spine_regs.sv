// Register block: the clk_reg port side, the toggle handshake and the core-domain registers.
module spine_regs (
  input  logic        clk_reg,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        core_ready,
  output logic [15:0] seed_threshold,
  output logic        tpl_write,
  output logic [5:0]  tpl_addr,
  output logic [15:0] tpl_data,
  output logic        bist_start,
  output logic        bist_inject_enable,
  output logic [5:0]  bist_inject_index,
  input  logic        idle,
  input  logic        bist_pending,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic [51:0] bist_fail,
  input  logic [31:0] bist_cycles,
  input  logic [3:0]  short_event,
  input  logic [3:0]  long_event,
  input  logic        event_in,
  input  logic        event_out,
  input  logic        cluster_out
);

  localparam logic [31:0] ID_VALUE        = 32'h05D0_0100;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0040;

  typedef enum logic [3:0] {
    SELECT_ID           = 4'd0,
    SELECT_THRESHOLD    = 4'd1,
    SELECT_STATUS       = 4'd2,
    SELECT_ERRORS       = 4'd3,
    SELECT_CONTROL      = 4'd4,
    SELECT_CYCLES       = 4'd5,
    SELECT_FAIL_LOW     = 4'd6,
    SELECT_FAIL_HIGH    = 4'd7,
    SELECT_EVENTS_IN    = 4'd8,
    SELECT_EVENTS_OUT   = 4'd9,
    SELECT_CLUSTERS_OUT = 4'd10,
    SELECT_TEMPLATE     = 4'd11,
    SELECT_NONE         = 4'd15
  } select_t;

  // REGISTER SIDE
  logic        acknowledge_toggle;  // core side
  logic [31:0] response_data;       // core side, stable while the acknowledge crosses
  logic        core_reset_seen;
  logic        core_ready_seen;
  logic        acknowledge_synced;

  gem_sync2 #(.WIDTH(3)) u_reg_sync (
    .clk      (clk_reg),
    .data_in  ({core_reset, core_ready, acknowledge_toggle}),
    .data_out ({core_reset_seen, core_ready_seen, acknowledge_synced})
  );

  logic        reg_hold;
  logic        request_toggle;
  logic        request_pending;
  logic        acknowledge_seen;
  logic        acknowledge_enable;
  logic        launch;
  logic        response;
  logic        field_write;
  logic [11:0] field_address;
  logic [15:0] field_data;          // no register holds writable bits above 15

  logic unused_write_data;

  assign unused_write_data = ^reg_wdata[31:16];

  assign reg_hold = reg_reset | core_reset_seen;

  assign launch = reg_req & ~request_pending & ~reg_ack & acknowledge_enable & core_ready_seen & ~reg_hold;

  assign response = request_pending & acknowledge_enable & core_ready_seen & ~reg_hold
                  & (acknowledge_synced != acknowledge_seen);

  // Handshake flops
  always_ff @(posedge clk_reg) begin
    if (reg_hold) begin
      request_toggle     <= 1'b0;
      request_pending    <= 1'b0;
      acknowledge_seen   <= 1'b0;
      acknowledge_enable <= 1'b0;
    end else begin
      if (launch) begin
        request_toggle  <= ~request_toggle;
        request_pending <= 1'b1;
      end else if (response) begin
        request_pending <= 1'b0;
      end
      if (response) begin
        acknowledge_seen <= acknowledge_synced;
      end
      if (!acknowledge_synced && !acknowledge_seen) begin
        acknowledge_enable <= 1'b1;
      end
    end
  end

  // Access fields, held from launch to response
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      field_write   <= 1'b0;
      field_address <= '0;
      field_data    <= '0;
    end else if (launch) begin
      field_write   <= reg_we;
      field_address <= reg_addr;
      field_data    <= reg_wdata[15:0];
    end
  end

  // Port outputs
  always_ff @(posedge clk_reg) begin
    if (reg_hold) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= response;
      reg_rdata <= (response && !field_write) ? response_data : '0;
    end
  end

  // CORE SIDE
  logic reg_reset_seen;
  logic request_synced;

  gem_sync2 #(.WIDTH(2)) u_core_sync (
    .clk      (clk_core),
    .data_in  ({reg_reset, request_toggle}),
    .data_out ({reg_reset_seen, request_synced})
  );

  logic core_hold;
  logic request_seen;
  logic request_enable;
  logic detect;

  assign core_hold = core_reset | reg_reset_seen;

  assign detect = request_enable & ~core_hold & (request_synced != request_seen);

  // Request detection
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      request_seen   <= 1'b0;
      request_enable <= 1'b0;
    end else begin
      if (detect) begin
        request_seen <= request_synced;
      end
      if (!request_synced && !request_seen) begin
        request_enable <= 1'b1;
      end
    end
  end

  // Capture stage
  logic        capture_valid;
  logic        capture_write;
  logic [11:0] capture_address;
  logic [15:0] capture_data;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      capture_valid   <= 1'b0;
      capture_write   <= 1'b0;
      capture_address <= '0;
      capture_data    <= '0;
    end else begin
      capture_valid <= detect;
      if (detect) begin
        capture_write   <= field_write;
        capture_address <= field_address;
        capture_data    <= field_data;
      end
    end
  end

  // Decode stage
  select_t     capture_select;
  logic        access_valid;
  logic        access_write;
  select_t     access_select;
  logic [5:0]  access_entry;
  logic [15:0] access_data;

  always_comb begin
    capture_select = SELECT_NONE;
    if (capture_address[11:6] == 6'd1) begin
      if (capture_address[5:4] != 2'b11) begin
        capture_select = SELECT_TEMPLATE;
      end
    end else if (capture_address[11:4] == 8'd0) begin
      case (capture_address[3:0])
        4'h0:    capture_select = SELECT_ID;
        4'h1:    capture_select = SELECT_THRESHOLD;
        4'h2:    capture_select = SELECT_STATUS;
        4'h3:    capture_select = SELECT_ERRORS;
        4'h4:    capture_select = SELECT_CONTROL;
        4'h5:    capture_select = SELECT_CYCLES;
        4'h6:    capture_select = SELECT_FAIL_LOW;
        4'h7:    capture_select = SELECT_FAIL_HIGH;
        4'h8:    capture_select = SELECT_EVENTS_IN;
        4'h9:    capture_select = SELECT_EVENTS_OUT;
        4'hA:    capture_select = SELECT_CLUSTERS_OUT;
        default: capture_select = SELECT_NONE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      access_valid  <= 1'b0;
      access_write  <= 1'b0;
      access_select <= SELECT_NONE;
      access_entry  <= '0;
      access_data   <= '0;
    end else begin
      access_valid  <= capture_valid;
      access_write  <= capture_write;
      access_select <= capture_select;
      access_entry  <= capture_address[5:0];
      access_data   <= capture_data;
    end
  end

  // Execute stage
  logic        bist_busy;
  logic        write_threshold;
  logic        write_errors;
  logic        write_control;
  logic        write_template;
  logic        start_request;
  logic        start_refused;
  logic        template_accepted;
  logic        template_refused;

  assign bist_busy = bist_start | bist_pending | bist_active;

  assign write_threshold   = access_valid & access_write & (access_select == SELECT_THRESHOLD);
  assign write_errors      = access_valid & access_write & (access_select == SELECT_ERRORS);
  assign write_control     = access_valid & access_write & (access_select == SELECT_CONTROL);
  assign write_template    = access_valid & access_write & (access_select == SELECT_TEMPLATE);
  assign start_request     = write_control & access_data[0];
  assign start_refused     = start_request & bist_busy;
  assign template_accepted = write_template & idle & ~bist_busy;
  assign template_refused  = write_template & ~template_accepted;

  // Handshake answer
  // A core reset keeps the toggle and clears it in the ready window after the release. The
  // register side can take three clk_reg cycles to see the reset, so a toggle that fell at the
  // assertion could reach it first and pass for an acknowledge.
  always_ff @(posedge clk_core) begin
    if (reg_reset_seen || (!core_reset && !core_ready)) begin
      acknowledge_toggle <= 1'b0;
    end else if (!core_reset && access_valid) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  // Control registers
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      seed_threshold     <= THRESHOLD_RESET;
      bist_inject_enable <= 1'b0;
      bist_inject_index  <= '0;
      bist_start         <= 1'b0;
      tpl_write          <= 1'b0;
      tpl_addr           <= '0;
      tpl_data           <= '0;
    end else begin
      if (write_threshold) begin
        seed_threshold <= access_data[15:0];
      end
      if (write_control) begin
        bist_inject_enable <= access_data[15];
        bist_inject_index  <= access_data[13:8];
      end
      bist_start <= start_request & ~bist_busy;
      tpl_write  <= template_accepted;
      if (template_accepted) begin
        tpl_addr <= access_entry;
        tpl_data <= access_data[15:0];
      end
    end
  end

  // Error register
  logic [9:0] errors;
  logic [9:0] error_set;
  logic [9:0] error_clear;

  assign error_set   = {start_refused, template_refused, long_event, short_event};
  assign error_clear = write_errors ? access_data[9:0] : '0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~error_clear) | error_set;
    end
  end

  // Counters
  // The count pulses come from the input stages and the sorter at the far ends of the spine, so each is
  // registered here before it reaches its adder. A count then lags its event by one cycle.
  logic        event_in_seen;
  logic        event_out_seen;
  logic        cluster_out_seen;
  logic [31:0] events_in_count;
  logic [31:0] events_out_count;
  logic [31:0] clusters_out_count;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      event_in_seen      <= 1'b0;
      event_out_seen     <= 1'b0;
      cluster_out_seen   <= 1'b0;
      events_in_count    <= '0;
      events_out_count   <= '0;
      clusters_out_count <= '0;
    end else begin
      event_in_seen      <= event_in;
      event_out_seen     <= event_out;
      cluster_out_seen   <= cluster_out;
      events_in_count    <= events_in_count + {31'd0, event_in_seen};
      events_out_count   <= events_out_count + {31'd0, event_out_seen};
      clusters_out_count <= clusters_out_count + {31'd0, cluster_out_seen};
    end
  end

  // Read data
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {26'd0, idle, bist_done & ~(|bist_fail), bist_done, bist_active, bist_pending, core_ready};

  always_comb begin
    case (access_select)
      SELECT_ID:           read_value = ID_VALUE;
      SELECT_THRESHOLD:    read_value = {16'd0, seed_threshold};
      SELECT_STATUS:       read_value = status;
      SELECT_ERRORS:       read_value = {22'd0, errors};
      SELECT_CONTROL:      read_value = {16'd0, bist_inject_enable, 1'b0, bist_inject_index, 8'd0};
      SELECT_CYCLES:       read_value = bist_cycles;
      SELECT_FAIL_LOW:     read_value = bist_fail[31:0];
      SELECT_FAIL_HIGH:    read_value = {12'd0, bist_fail[51:32]};
      SELECT_EVENTS_IN:    read_value = events_in_count;
      SELECT_EVENTS_OUT:   read_value = events_out_count;
      SELECT_CLUSTERS_OUT: read_value = clusters_out_count;
      default:             read_value = '0;
    endcase
  end

  // A core reset alone leaves the read data alone: the register side may still be taking an
  // acknowledge that crossed before it saw the reset, and needs the value it acknowledges.
  always_ff @(posedge clk_core) begin
    if (core_reset && reg_reset_seen) begin
      response_data <= '0;
    end else if (access_valid) begin
      response_data <= access_write ? '0 : read_value;
    end
  end

endmodule
