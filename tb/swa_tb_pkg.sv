`timescale 1ns/1ps

package swa_tb_pkg;

  import swa_model_pkg::*;

  // register map
  localparam int unsigned REG_ID = 'h100;
  localparam int unsigned REG_ENABLE = 'h101;
  localparam int unsigned REG_MARKS = 'h102;
  localparam int unsigned REG_STATUS = 'h103;
  localparam int unsigned REG_OVERFLOW = 'h104;
  localparam int unsigned REG_UNDERFLOW = 'h105;
  localparam int unsigned REG_NEAR_EMPTY = 'h106;
  localparam int unsigned REG_NEAR_FULL = 'h107;
  localparam int unsigned REG_START_SHORT = 'h108;
  localparam int unsigned REG_DISCARD = 'h109;
  localparam int unsigned REG_BEAM_STATE = 'h10A;
  localparam int unsigned REG_FILL = 'h110;
  localparam int unsigned REG_UNDERFLOW_COUNT = 'h118;
  localparam int unsigned REG_SEGMENT_INDEX = 'h120;

  localparam logic [31:0] ID_VALUE = 32'h5357_4103;
  localparam logic [31:0] MARKS_RESET = 32'h01F0_0010;

  localparam int unsigned STATUS_SATURATION = 0;
  localparam int unsigned STATUS_SLOT_REALIGN = 1;
  localparam int unsigned STATUS_REFILL_LATE = 2;
  localparam int unsigned STATUS_BEAM_FLAGS = 3;
  localparam int unsigned STATUS_HOLD_OFF = 4;

  // block figures
  localparam int unsigned NODE_ID = 1;
  localparam int unsigned PORT_ADVANCES = 19;
  localparam int unsigned BUFFER_SYMBOLS = 510;
  localparam int unsigned STROBE_SPACING = 48;
  localparam int unsigned FETCH_CYCLES = 7;
  localparam int unsigned FETCH_SPACING = 4;
  localparam int unsigned REFILL_CYCLES = 40;
  localparam int unsigned FIFO_WORDS = 8;

  // cycles of clk_smp from a request's opening to its register access, at most (3 to cross and 6 to access)
  localparam int unsigned ACCESS_LATEST = 9;

  // edges through which a port still works after its reset falls at the pin
  localparam int unsigned RESET_PORT_CYCLES = 2;
  localparam int unsigned RESET_ING_EDGES = 2;
  localparam int unsigned RESET_SMP_ING_EDGES = 5;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  function automatic int unsigned schedule_address(int unsigned beam, int unsigned segment, int unsigned word);
    return beam * 32 + segment * 4 + word;
  endfunction

  // errors and checks
  int unsigned error_count;
  int unsigned check_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60)
      $display("ERROR %0.1f ns: %s", $realtime, message);
    else if (error_count == 61)
      $display("ERROR further errors not shown");
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // random source, the same in every simulator. Processes that can wake in the same time step draw from
  // streams of their own, so that the order in which a simulator runs them changes no value.
  localparam int unsigned STREAM_TEST = 0;
  localparam int unsigned STREAM_FRAMER = 1;
  localparam int unsigned STREAM_CHANNEL = 2;
  localparam int unsigned STREAM_RING = 3;
  localparam int unsigned STREAM_READS = 4;

  longint unsigned random_seed;
  longint unsigned random_state[5];

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic void seed_random(longint unsigned seed);
    random_seed = seed;
    foreach (random_state[s])
      random_state[s] = mix64(seed ^ 64'h5357_4101_0000_0000 ^ (longint'(s) << 32));
  endfunction

  function automatic logic [31:0] random32(int unsigned stream = STREAM_TEST);
    random_state[stream] = random_state[stream] + 64'h9E37_79B9_7F4A_7C15;
    return mix64(random_state[stream]) >> 32;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high, int unsigned stream = STREAM_TEST);
    if (high <= low)
      return low;
    return low + random32(stream) % (high - low + 1);
  endfunction

  function automatic bit random_chance(int unsigned percent, int unsigned stream = STREAM_TEST);
    return random32(stream) % 100 < percent;
  endfunction

  // symbol streams
  localparam int unsigned STYLE_NORMAL = 0;
  localparam int unsigned STYLE_FULL = 1;
  localparam int unsigned STYLE_EXTREME = 2;

  function automatic logic [31:0] symbol_value(int unsigned beam, int unsigned stream, int unsigned index, int unsigned style);
    longint unsigned hash;
    logic [15:0] i_part;
    logic [15:0] q_part;
    hash = mix64(random_seed ^ (longint'(beam) << 56) ^ (longint'(stream) << 40) ^ longint'(index));
    case (style)
      STYLE_FULL: begin
        i_part = hash[15:0];
        q_part = hash[31:16];
      end
      STYLE_EXTREME: begin
        i_part = hash[0] ? 16'h7FFF : 16'h8000;
        q_part = hash[1] ? 16'h7FFF : 16'h8000;
        if (hash[7:2] < 20) begin
          i_part = hash[0] ? 16'h7FFF : 16'h8000;
          q_part = i_part;
        end
      end
      default: begin
        i_part = {{2{hash[14]}}, hash[13:0]};
        q_part = {{2{hash[30]}}, hash[29:16]};
      end
    endcase
    return {i_part, q_part};
  endfunction

  // segments
  function automatic swa_segment_t make_segment(logic [31:0] start_epoch, longint unsigned target_fraction_23,
                                                logic [31:0] frequency, logic [22:0] rate);
    swa_segment_t segment;
    segment.start_epoch = start_epoch;
    segment.target = target_fraction_23[31:0];
    segment.frequency = frequency;
    segment.flags_rate = {1'b1, 8'h00, rate};
    return segment;
  endfunction

  function automatic logic [31:0] segment_word(swa_segment_t segment, int unsigned word);
    case (word)
      0: return segment.start_epoch;
      1: return segment.target;
      2: return segment.frequency;
      default: return segment.flags_rate;
    endcase
  endfunction

  function automatic swa_segment_t set_segment_word(swa_segment_t segment, int unsigned word, logic [31:0] value);
    case (word)
      0: segment.start_epoch = value;
      1: segment.target = value;
      2: segment.frequency = value;
      default: segment.flags_rate = value;
    endcase
    return segment;
  endfunction

  function automatic longint unsigned symbols(int unsigned whole, int unsigned fraction_23 = 0);
    return (longint'(whole) << 23) | fraction_23;
  endfunction

endpackage
