// Two-port register file whose instance can carry one fault named in the fault list.
module fault_regfile #(
  parameter int WORDS = 128,
  parameter int WIDTH = 64,
  localparam int ADDRESS_WIDTH = $clog2(WORDS)
) (
  output logic [WIDTH-1:0]         rdata_out,
  input  wire  [ADDRESS_WIDTH-1:0] raddr_in,
  input  wire                      ren_in,
  input  wire  [WIDTH-1:0]         wdata_in,
  input  wire  [ADDRESS_WIDTH-1:0] waddr_in,
  input  wire                      wen_in,
  input  wire  [WIDTH-1:0]         wmask_in,
  input  wire                      rclk,
  input  wire                      wclk
);

  localparam int NONE = 0;
  localparam int STUCK = 1;
  localparam int TRANSITION = 2;
  localparam int INVERT = 3;
  localparam int FORCE = 4;

  logic [WIDTH-1:0] mem [0:WORDS-1];

  // FAULT
  string  name;
  int     kind = NONE;
  int     fault_word = -1;
  int     fault_bit = 0;
  int     victim = 0;
  bit     rising = 1'b0;      // coupling trigger, or the edge a transition fault blocks
  bit     value = 1'b0;       // stuck or forced value
  longint read_fired = 0;
  longint write_fired = 0;

  // The wrapper's instance is the macro, so the name ends before ".u_model". Inside a function or block, %m
  // also carries their scope names.
  function automatic string instance_name();
    string path;
    path = $sformatf("%m");
    for (int i = path.len() - 8; i > 0; i--)
      if (path.substr(i, i + 7) == ".u_model")
        return path.substr(0, i - 1);
    return path;
  endfunction

  // FAULT LIST
  // One line per fault: instance, kind, word, bit, neighbour offset, trigger (1 rise, 0 fall), value.
  initial begin
    string list;
    string path;
    string kind_name;
    int    file;
    int    word;
    int    bit_index;
    int    neighbour;
    int    trigger;
    int    level;
    name = instance_name();
    if ($value$plusargs("fault_list=%s", list)) begin
      file = $fopen(list, "r");
      if (file == 0)
        $fatal(1, "%s: cannot open fault list %s", name, list);
      while ($fscanf(file, "%s %s %d %d %d %d %d\n", path, kind_name, word, bit_index, neighbour, trigger, level) == 7) begin
        if (path != name)
          continue;
        if (kind != NONE)
          $fatal(1, "%s: second fault in %s", name, list);
        case (kind_name)
          "sa0", "sa1": kind = STUCK;
          "tf_rise", "tf_fall": kind = TRANSITION;
          "cf_inv": kind = INVERT;
          "cf_id": kind = FORCE;
          default: $fatal(1, "%s: unknown fault kind %s", name, kind_name);
        endcase
        if (word < 0 || word >= WORDS || bit_index < 0 || bit_index >= WIDTH)
          $fatal(1, "%s: word %0d bit %0d outside %0d x %0d", name, word, bit_index, WORDS, WIDTH);
        if ((kind == INVERT || kind == FORCE) && (neighbour * neighbour != 1 || word + neighbour < 0
                                                  || word + neighbour >= WORDS))
          $fatal(1, "%s: neighbour %0d of word %0d is not a word beside it", name, neighbour, word);
        fault_word = word;
        fault_bit = bit_index;
        victim = word + neighbour;
        rising = kind_name == "tf_rise" || ((kind == INVERT || kind == FORCE) && trigger == 1);
        value = kind_name == "sa1" || (kind == FORCE && level == 1);
        if (kind == INVERT || kind == FORCE)
          $display("FAULT armed %s %s word %0d bit %0d, victim word %0d on a %s%s", name, kind_name, word, bit_index,
                   victim, rising ? "rise" : "fall", kind == FORCE ? $sformatf(", forced to %0d", value) : "");
        else
          $display("FAULT armed %s %s word %0d bit %0d", name, kind_name, word, bit_index);
      end
      $fclose(file);
    end
  end

  final begin
    if (kind != NONE)
      $display("FAULT fired %s %0d", name, read_fired + write_fired);
  end

  // READ
  // A read that meets a write to its word in the same cycle returns the old word. A stuck bit is forced on
  // the way out, so it holds whatever was written.
  logic [WIDTH-1:0] read_word;

  always @(posedge rclk) begin
    if (ren_in) begin
      read_word = mem[raddr_in];
      if (kind == STUCK && int'(raddr_in) == fault_word && read_word[fault_bit] != value) begin
        read_word[fault_bit] = value;
        read_fired++;
      end
      rdata_out <= read_word;
    end
  end

  // WRITE
  // A coupling fault acts on the neighbour word in the same edge as the aggressor write, and only when
  // that write moves the aggressor bit in the trigger direction.
  logic [WIDTH-1:0] old_word;
  logic [WIDTH-1:0] write_word;
  logic [WIDTH-1:0] victim_word;

  always @(posedge wclk) begin
    if (wen_in) begin
      old_word = mem[waddr_in];
      write_word = (old_word & ~wmask_in) | (wdata_in & wmask_in);
      if (int'(waddr_in) == fault_word && old_word[fault_bit] != write_word[fault_bit]
          && write_word[fault_bit] == rising) begin
        if (kind == TRANSITION) begin
          write_word[fault_bit] = old_word[fault_bit];
          write_fired++;
        end
        if (kind == INVERT || kind == FORCE) begin
          victim_word = mem[victim];
          victim_word[fault_bit] = kind == INVERT ? ~victim_word[fault_bit] : value;
          if (victim_word != mem[victim])
            write_fired++;
          mem[victim] <= victim_word;
        end
      end
      mem[waddr_in] <= write_word;
    end
  end

endmodule
