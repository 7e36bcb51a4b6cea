// Spine-side port registers of one partition, and its clock-gate work flag.
module spine_part_port (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        seed_valid_next,
  input  logic [28:0] seed_data_next,
  input  logic        seed_last_next,
  input  logic        clu_stall_next,
  input  logic        tpl_write,
  input  logic [5:0]  tpl_addr_next,
  input  logic [15:0] tpl_data_next,
  input  logic        bist_mode_next,
  input  logic        bist_clear_next,
  input  logic [21:0] bist_cmd_next,
  input  logic        stream_work,

  output logic        seed_valid,
  output logic [28:0] seed_data,
  output logic        seed_last,
  output logic        clu_stall,
  output logic        tpl_we,
  output logic [5:0]  tpl_addr,
  output logic [15:0] tpl_data,
  output logic        bist_mode,
  output logic        bist_clear,
  output logic [21:0] bist_cmd,

  input  logic        part_evt_free,
  input  logic        part_clu_valid,
  input  logic [55:0] part_clu_data,
  input  logic        part_clu_last,
  input  logic [11:0] part_bist_fail,
  input  logic        part_busy,

  output logic        evt_free,
  output logic        clu_valid,
  output logic [55:0] clu_data,
  output logic        clu_last,
  output logic [11:0] bist_fail,
  output logic        busy,

  output logic        part_work
);

  // OUTWARD
  always_ff @(posedge clk) begin
    if (core_reset) begin
      seed_valid <= 1'b0;
      seed_last  <= 1'b0;
      clu_stall  <= 1'b1;
      tpl_we     <= 1'b0;
      bist_mode  <= 1'b0;
      bist_clear <= 1'b0;
      bist_cmd   <= {4'hF, 18'd0};
    end else begin
      seed_valid <= seed_valid_next;
      seed_last  <= seed_last_next;
      clu_stall  <= clu_stall_next;
      tpl_we     <= tpl_write;
      bist_mode  <= bist_mode_next;
      bist_clear <= bist_clear_next;
      bist_cmd   <= bist_cmd_next;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_valid_next) begin
      seed_data <= seed_data_next;
    end
    if (tpl_write) begin
      tpl_addr <= tpl_addr_next;
      tpl_data <= tpl_data_next;
    end
  end

  // INWARD
  always_ff @(posedge clk) begin
    if (core_reset) begin
      evt_free  <= 1'b0;
      clu_valid <= 1'b0;
      clu_last  <= 1'b0;
      bist_fail <= '0;
      busy      <= 1'b0;
    end else begin
      evt_free  <= part_evt_free;
      clu_valid <= part_clu_valid;
      clu_last  <= part_clu_last;
      bist_fail <= part_bist_fail;
      busy      <= part_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (part_clu_valid) begin
      clu_data <= part_clu_data;
    end
  end

  // WORK FLAG
  // Work seen at the inputs of these registers opens the gate for the edge at which the
  // partition samples them. The flag then lingers until the partition's own busy has
  // come back through both port registers.
  localparam int LINGER = 15;

  logic       work_now;
  logic [3:0] linger;

  assign work_now = stream_work | seed_valid_next | seed_last_next | seed_valid | seed_last
                  | tpl_write | tpl_we | bist_mode_next | bist_mode | bist_clear_next | bist_clear
                  | busy;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      linger    <= '0;
      part_work <= 1'b0;
    end else begin
      if (work_now) begin
        linger <= 4'(LINGER);
      end else if (linger != 4'd0) begin
        linger <= linger - 4'd1;
      end
      part_work <= work_now | (linger != 4'd0);
    end
  end

endmodule
