// Register-file macro with its pin registers, memory-test multiplexer and sticky fail flag.
module part_macro_collar #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  parameter int INDEX = 0,
  parameter int MASK_SPLIT = WIDTH,  // mask bits below this are always set, the rest follow write_upper
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     read_enable,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     write_upper,
  output logic [WIDTH-1:0]         read_data,
  output logic                     read_done,      // read_data holds a word read at the last edge
  output logic                     write_enable_pin,
  output logic [WIDTH-1:0]         write_data_pin,

  input  logic                     bist_mode,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [ADDRESS_WIDTH-1:0] bist_address,
  input  logic                     bist_data,
  input  logic [3:0]               bist_inject,
  input  logic                     bist_clear,
  input  logic [WIDTH-1:0]         capture_data,   // the user's capture register
  output logic                     fail
);

  // PIN REGISTERS
  logic                     pin_read_enable;
  logic [ADDRESS_WIDTH-1:0] pin_read_address;
  logic                     pin_write_enable;
  logic [ADDRESS_WIDTH-1:0] pin_write_address;
  logic [WIDTH-1:0]         pin_write_data;
  logic [WIDTH-1:0]         pin_write_mask;
  logic                     pin_write_upper;
  logic [WIDTH-1:0]         test_data;

  assign test_data = {{(WIDTH-1){bist_data}}, bist_data ^ ({1'b0, bist_inject} == 5'(INDEX))};

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_read_enable <= 1'b0;
      pin_write_enable <= 1'b0;
    end else if (bist_mode) begin
      pin_read_enable <= bist_read;
      pin_write_enable <= bist_write;
    end else begin
      pin_read_enable <= read_enable;
      pin_write_enable <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_mode) begin
      pin_read_address <= bist_address;
      pin_write_address <= bist_address;
      pin_write_data <= test_data;
      pin_write_upper <= 1'b1;
    end else begin
      pin_read_address <= read_address;
      pin_write_address <= write_address;
      pin_write_data <= write_data;
      pin_write_upper <= write_upper;
    end
  end

  if (MASK_SPLIT < WIDTH) begin : g_split
    assign pin_write_mask = {{(WIDTH-MASK_SPLIT){pin_write_upper}}, {MASK_SPLIT{1'b1}}};
  end else begin : g_full
    assign pin_write_mask = '1;
  end

  assign write_enable_pin = pin_write_enable;
  assign write_data_pin = pin_write_data;

  // MACRO
  gem_regfile #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_regfile (
    .clk           (clk),
    .read_enable   (pin_read_enable),
    .read_address  (pin_read_address),
    .read_data     (read_data),
    .write_enable  (pin_write_enable),
    .write_address (pin_write_address),
    .write_data    (pin_write_data),
    .write_mask    (pin_write_mask)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= pin_read_enable;
    end
  end

  // COMPARE AFTER CAPTURE
  logic check_pin;
  logic check_macro;
  logic check_capture;
  logic expect_pin;
  logic expect_macro;
  logic expect_capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_pin <= 1'b0;
      check_macro <= 1'b0;
      check_capture <= 1'b0;
    end else begin
      check_pin <= bist_mode & bist_read;
      check_macro <= check_pin;
      check_capture <= check_macro;
    end
  end

  always_ff @(posedge clk) begin
    expect_pin <= bist_data;
    expect_macro <= expect_pin;
    expect_capture <= expect_macro;
  end

  always_ff @(posedge clk) begin
    if (reset | bist_clear) begin
      fail <= 1'b0;
    end else if (check_capture && capture_data != {WIDTH{expect_capture}}) begin
      fail <= 1'b1;
    end
  end

endmodule
