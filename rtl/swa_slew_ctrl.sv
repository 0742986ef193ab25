module swa_slew_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         epoch_strobe,
  input  logic [31:0]  epoch_count,
  input  logic [7:0]   beam_enable,
  input  logic [7:0]   beam_restart,
  input  logic         host_write,
  input  logic [7:0]   host_address,
  input  logic         host_valid,
  output logic         read_enable,
  output logic [7:0]   read_address,
  input  logic [31:0]  read_data,
  output logic         read_next_enable,
  output logic [7:0]   read_next_address,
  input  logic         pipe_enable,
  input  logic         apply_fire,
  input  logic [2:0]   apply_beam,
  output logic [7:0]   seg_pending,
  output logic [255:0] seg_target,
  output logic [183:0] seg_rate,
  output logic [255:0] seg_frequency,
  output logic [63:0]  segment_valid,
  output logic [7:0]   seg_prefetched,
  output logic [23:0]  segment_index,
  output logic         refill_late
);

  localparam logic [1:0] NEEDED = 2'd0;
  localparam logic [1:0] FETCHING = 2'd1;
  localparam logic [1:0] PREFETCHED = 2'd2;
  localparam logic [1:0] PENDING = 2'd3;

  localparam logic [22:0] RATE_LIMIT = 23'd4294967;

  logic [7:0]  active;
  logic [7:0]  candidate;
  logic [7:0]  cancel;
  logic [7:0]  hit;
  logic [7:0]  late;
  logic [7:0]  follow;
  logic [7:0]  hit_q;
  logic [7:0]  valid_here;
  logic [7:0]  prefetched;
  logic        strobe_q;
  logic [31:0] count_q;

  // fetch engine, its registers drive port 1 of the schedule memory
  logic        fetch_active;
  logic [2:0]  fetch_beam;
  logic [2:0]  fetch_index;
  logic [1:0]  fetch_word;
  logic        fetch_done;
  logic        start;
  logic [2:0]  start_beam;
  logic [2:0]  last_beam;

  // read pipeline
  logic        issued_valid;
  logic [2:0]  issued_beam;
  logic [1:0]  issued_word;
  logic        data_valid;
  logic [2:0]  data_beam;
  logic [1:0]  data_word;
  logic [31:0] data_q;

  assign active = beam_enable & ~beam_restart;

  // epoch port; count_q holds the count of the last strobe
  always_ff @(posedge clk) begin
    strobe_q <= epoch_strobe;
    if (epoch_strobe) begin
      count_q <= epoch_count;
    end
  end

  // segment valid bits, where the host's write wins over the clear on apply
  logic [63:0] valid_bits;
  logic [7:0]  applied;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_bits <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (applied[b]) begin
          valid_bits[{3'(b), segment_index[3*b +: 3]}] <= 1'b0;
        end
      end
      if (host_write & (host_address[1:0] == 2'd3)) begin
        valid_bits[host_address[7:2]] <= host_valid;
      end
    end
  end

  assign segment_valid = valid_bits;

  // arbitration for the fetch engine: the first waiting beam after the one
  // started last, so that no beam waits for more than seven others
  assign fetch_done = fetch_active & ((fetch_word == 2'd3) | cancel[fetch_beam]);

  always_comb begin
    start = 1'b0;
    start_beam = '0;
    for (int i = 8; i >= 1; i--) begin
      if (candidate[3'(last_beam + 3'(i))]) begin
        start = 1'b1;
        start_beam = 3'(last_beam + 3'(i));
      end
    end
    if (fetch_active & ~fetch_done) begin
      start = 1'b0;
    end
  end

  always_comb begin
    read_next_enable = 1'b0;
    read_next_address = {fetch_beam, fetch_index, fetch_word};
    if (start) begin
      read_next_enable = 1'b1;
      read_next_address = {start_beam, segment_index[3*start_beam +: 3], 2'd0};
    end else if (fetch_active & ~fetch_done) begin
      read_next_enable = 1'b1;
      read_next_address = {fetch_beam, fetch_index, fetch_word + 2'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_beam <= 3'd7;
    end else if (start) begin
      last_beam <= start_beam;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_beam <= '0;
      fetch_index <= '0;
      fetch_word <= '0;
    end else begin
      fetch_active <= read_next_enable;
      fetch_beam <= read_next_address[7:5];
      fetch_index <= read_next_address[4:2];
      fetch_word <= read_next_address[1:0];
    end
  end

  assign read_enable = fetch_active;
  assign read_address = {fetch_beam, fetch_index, fetch_word};

  // the macro returns data after the falling edge, so it is registered once
  // before it reaches the beam's registers
  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      issued_valid <= fetch_active & ~cancel[fetch_beam];
      data_valid <= issued_valid & ~cancel[issued_beam];
    end
  end

  always_ff @(posedge clk) begin
    issued_beam <= fetch_beam;
    issued_word <= fetch_word;
    data_beam <= issued_beam;
    data_word <= issued_word;
    data_q <= read_data;
  end

  // epoch compare and late refill. At a strobe every beam that takes a
  // segment or cannot yet tell (late) follows the strobe: each segment it
  // prefetches afterwards is compared with the strobe's count as soon as it
  // is in its registers, until one is found not yet due.
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_q <= '0;
      refill_late <= 1'b0;
    end else begin
      hit_q <= strobe_q ? hit : hit & follow;
      refill_late <= strobe_q & (late != 8'd0);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : gen_beam
    logic [1:0]  state;
    logic [2:0]  index_q;
    logic [31:0] start_epoch;
    logic [31:0] target;
    logic [31:0] frequency;
    logic [22:0] rate;
    logic        host_hit;
    logic        store;
    logic        valid_next;

    assign valid_here[b] = valid_bits[{3'(b), index_q}];
    assign valid_next = valid_bits[{3'(b), index_q + 3'd1}];
    assign host_hit = host_write & (host_address[7:5] == 3'(b)) & (host_address[4:2] == index_q);
    assign applied[b] = pipe_enable & apply_fire & (apply_beam == 3'(b)) & (state == PENDING);
    assign cancel[b] = ~active[b] | (host_hit & ((state == FETCHING) | (state == PREFETCHED)));
    assign candidate[b] = active[b] & (state == NEEDED) & valid_here[b] & ~host_hit;
    assign hit[b] = active[b] & (state == PREFETCHED) & ((count_q - start_epoch) < 32'h8000_0000);
    assign late[b] = active[b] & ((state == FETCHING) | ((state == NEEDED) & valid_here[b]) |
                                  ((state == PENDING) & valid_next));
    assign store = data_valid & (data_beam == 3'(b)) & ~cancel[b] & (state == FETCHING);

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= NEEDED;
        index_q <= '0;
      end else if (beam_restart[b]) begin
        state <= NEEDED;
        index_q <= '0;
      end else if (cancel[b]) begin
        state <= NEEDED;
      end else if (applied[b]) begin
        state <= NEEDED;
        index_q <= index_q + 3'd1;
      end else if (start & (start_beam == 3'(b))) begin
        state <= FETCHING;
      end else if (store & (data_word == 2'd3)) begin
        state <= PREFETCHED;
      end else if (hit_q[b] & (state == PREFETCHED)) begin
        state <= PENDING;
      end
    end

    // follow[b] ends at a compare that finds the segment not yet due, or
    // when the beam waits for a segment that is not valid
    always_ff @(posedge clk) begin
      if (rst | beam_restart[b] | ~active[b]) begin
        follow[b] <= 1'b0;
      end else if (strobe_q) begin
        follow[b] <= late[b] | hit[b];
      end else if (((state == PREFETCHED) & ~hit[b]) | ((state == NEEDED) & ~valid_here[b])) begin
        follow[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (store) begin
        case (data_word)
          2'd0: start_epoch <= data_q;
          2'd1: target <= data_q;
          2'd2: frequency <= data_q;
          default: rate <= data_q[22:0] > RATE_LIMIT ? RATE_LIMIT : data_q[22:0];
        endcase
      end
    end

    assign prefetched[b] = state[1];
    assign seg_pending[b] = state == PENDING;
    assign seg_target[32*b +: 32] = target;
    assign seg_rate[23*b +: 23] = rate;
    assign seg_frequency[32*b +: 32] = frequency;
    assign segment_index[3*b +: 3] = index_q;
  end

  assign seg_prefetched = prefetched;

endmodule
