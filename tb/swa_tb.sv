`timescale 1ns/1ps

module swa_tb;

  import swa_model_pkg::*;
  import swa_coeff_pkg::*;
  import swa_tb_pkg::*;
  import swa_tb_board_pkg::*;

  localparam int FEED_OFF = 0;
  localparam int FEED_NOMINAL = 1;
  localparam int FEED_BURST = 2;
  localparam int FEED_TARGET = 3;
  localparam int FEED_COUNT = 4;

  logic        clk_smp = 1'b0;
  logic        clk_ing = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_ing_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [31:0] chn_sample;
  logic [2:0]  chn_beam;
  logic        chn_valid;
  logic        chn_slot;
  logic        chn_holdoff;
  logic [31:0] epoch_count;
  logic        epoch_strobe;
  logic [63:0] ing_data;
  logic [2:0]  ing_tag;
  logic        ing_valid;
  logic        ing_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_out;

  real smp_period = 13.333;
  real ing_period = 16.0;
  real ring_period = 50.0;
  real scan_period = 50.0;
  string test_name;
  longint unsigned seed;

  swa dut (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .chn_sample(chn_sample),
    .chn_beam(chn_beam),
    .chn_valid(chn_valid),
    .chn_slot(chn_slot),
    .chn_holdoff(chn_holdoff),
    .epoch_count(epoch_count),
    .epoch_strobe(epoch_strobe),
    .clk_ing(clk_ing),
    .rst_ing_n(rst_ing_n),
    .ing_data(ing_data),
    .ing_tag(ing_tag),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  swa_tb_framer framer (
    .clk_ing(clk_ing),
    .rst_ing_n(rst_ing_n),
    .rst_smp_n(rst_smp_n),
    .ing_data(ing_data),
    .ing_tag(ing_tag),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready)
  );

  swa_tb_ring ring (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .rst_smp_n(rst_smp_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  swa_tb_channel chan (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .chn_slot(chn_slot),
    .chn_holdoff(chn_holdoff),
    .epoch_count(epoch_count),
    .epoch_strobe(epoch_strobe),
    .chn_sample(chn_sample),
    .chn_beam(chn_beam),
    .chn_valid(chn_valid)
  );

  // clocks, each from its own start phase, held low while the scan clock drives the trees
  bit clocks_held = 1'b0;

  task automatic run_clock(ref logic clk, input real period, input real phase);
    #(phase);
    forever begin
      wait (!clocks_held);
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
      #(period - period / 2.0);
    end
  endtask

  bit scan_running = 1'b0;

  task automatic run_scan_clock();
    forever begin
      wait (scan_running);
      scan_clk = 1'b1;
      #(scan_period / 2.0);
      scan_clk = 1'b0;
      #(scan_period / 2.0);
    end
  endtask

  task automatic watchdog(real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, limit_ns));
    $display("BENCH FAIL");
    $finish;
  endtask

  real ing_edge_ns = 0.0;
  real smp_edge_ns = 0.0;
  real ring_fall_ns = 0.0;

  always @(posedge clk_ing)
    ing_edge_ns = $realtime;

  always @(posedge clk_smp)
    smp_edge_ns = $realtime;

  always @(negedge clk_ring)
    ring_fall_ns = $realtime;

  // cycle of clk_smp in progress at a later time, if the clock keeps its period
  function automatic longint cycle_at(real time_ns);
    return board.cycle + longint'($floor((time_ns - smp_edge_ns) / smp_period));
  endfunction

  // nearest approach of a rising edge of clk_ring to one of clk_smp. The edges of clk_ring fall into four phases of
  // clk_smp, which drift by about 5 ps in 200 ns.
  function automatic real ring_clearance();
    real phase;
    real clearance;
    clearance = smp_period;
    for (int k = 0; k < 4; k++) begin
      phase = ring_fall_ns + (real'(k) + 0.5) * ring_period - smp_edge_ns;
      phase = phase - smp_period * $floor(phase / smp_period);
      if (phase < clearance)
        clearance = phase;
      if (smp_period - phase < clearance)
        clearance = smp_period - phase;
    end
    return clearance;
  endfunction

  // shared state of the sequences
  logic [31:0] epoch_now;
  logic [31:0] epoch_past;
  logic [7:0] enable_mask;
  int unsigned write_slot[8];
  bit traffic_on;
  bit test_ready = 1'b0;

  // host operations
  task automatic set_enable(logic [7:0] mask);
    ring.write(REG_ENABLE, {24'd0, mask});
    enable_mask = mask;
  endtask

  task automatic put_segment(int unsigned b, swa_segment_t segment);
    int unsigned slot;
    int unsigned address;
    int unsigned addresses[$];
    logic [31:0] values[$];
    slot = write_slot[b];
    if (board.segment_valid[b][slot])
      fail($sformatf("bench: slot %0d of beam %0d is still valid", slot, b));
    for (int w = 0; w < 3; w++) begin
      address = schedule_address(b, slot, w);
      if (!(board.memory_known[address] && board.memory[address] == segment_word(segment, w))) begin
        addresses.push_back(address);
        values.push_back(segment_word(segment, w));
      end
    end
    addresses.push_back(schedule_address(b, slot, 3));
    values.push_back(segment.flags_rate);
    ring.write_burst(addresses, values);
    write_slot[b] = (slot + 1) % 8;
  endtask

  task automatic settle();
    ring.wait_requests();
    chan.wait_cycles(STROBE_SPACING + 6);
  endtask

  // first cycle from earliest on whose strobe puts beam phase at the port 22 cycles later
  function automatic longint phase_cycle(longint earliest, int phase);
    int unsigned beam_now;
    if (phase < 0)
      return earliest;
    beam_now = board.slot_present ? board.slot_now.beam : board.port_beam_next;
    for (longint c = earliest; c < earliest + 8; c++)
      if ((longint'(beam_now) + c + 22 - board.cycle) % 8 == phase)
        return c;
    return earliest;
  endfunction

  // first cycle from earliest on in which the port shows beam, if nothing stops
  function automatic longint beam_cycle(longint earliest, int unsigned beam);
    int unsigned beam_now;
    beam_now = board.slot_present ? board.slot_now.beam : board.port_beam_next;
    for (longint c = earliest; c < earliest + 8; c++)
      if ((longint'(beam_now) + c - board.cycle) % 8 == beam)
        return c;
    return earliest;
  endfunction

  task automatic strobe(logic [31:0] epoch, int phase = -1, int unsigned lead = 3);
    longint at;
    at = phase_cycle(board.cycle + lead, phase);
    chan.strobe(at, epoch);
    epoch_now = epoch;
    chan.wait_until(at + 1);
  endtask

  task automatic align();
    longint at;
    at = board.cycle + 2;
    chan.force_slot(at);
    chan.wait_until(at + 12);
    check(board.phase_known, "slot phase not set after chn_slot");
  endtask

  task automatic release_resets();
    int unsigned order;
    order = random_range(0, 5);
    for (int k = 0; k < 3; k++) begin
      case ((order + k) % 3)
        0: rst_smp_n = 1'b1;
        1: rst_ing_n = 1'b1;
        default: rst_ring_n = 1'b1;
      endcase
      #(real'(random_range(0, 30)));
    end
  endtask

  task automatic start_up();
    // the reset rules are judged from 150 ns into the first reset, once every reset has had time to act
    framer.set_rates(smp_period, ing_period);
    #(150.0);
    framer.reset_rule_on = 1;
    board.checks_on = 1;
    #(real'(random_range(100, 240)));
    release_resets();
    chan.wait_cycles(40);
    align();
    ring.write(REG_STATUS, 32'h7);
    chan.auto_slot = 1;
    epoch_now = random32();
    epoch_past = epoch_now - 1000;
    enable_mask = 0;
    for (int b = 0; b < 8; b++)
      write_slot[b] = 0;
  endtask

  // just before an edge of clk_ing and just after one of clk_smp, where a falling reset takes longest to reach
  // the FIFO's write side
  task automatic wait_slow_phase();
    real gap;
    do begin
      @(posedge clk_smp);
      gap = ing_edge_ns + ing_period - $realtime;
    end while (!(gap > 1.0 && gap < 4.0));
    #(gap - 0.5);
  endtask

  task automatic pulse_reset(bit smp, bit ing, bit ring_domain, real length_ns = 200.0);
    if (smp)
      framer.feed_all(8'hFF, FEED_OFF);
    if (smp)
      rst_smp_n = 1'b0;
    if (ing)
      rst_ing_n = 1'b0;
    if (ring_domain)
      rst_ring_n = 1'b0;
    #(length_ns);
    if (smp)
      rst_smp_n = 1'b1;
    if (ing)
      rst_ing_n = 1'b1;
    if (ring_domain)
      rst_ring_n = 1'b1;
  endtask

  // scan_mode with the functional clocks stopped, so that scan_clk drives all three trees. ing_ready can rise after
  // the release only once the FIFO's read side, in the sample domain, has left its reset on scan_clk.
  task automatic scan_clock_check();
    int unsigned edges;
    framer.feed_all(8'hFF, FEED_OFF);
    rst_smp_n = 1'b0;
    rst_ing_n = 1'b0;
    rst_ring_n = 1'b0;
    #(250.0);
    clocks_held = 1;
    #(ring_period + 1.0);
    scan_mode = 1'b1;
    #(scan_period);
    scan_running = 1;
    repeat (6) @(posedge scan_clk);
    #(scan_period / 4.0);
    rst_smp_n = 1'b1;
    rst_ing_n = 1'b1;
    rst_ring_n = 1'b1;
    edges = 0;
    while (ing_ready !== 1'b1 && edges < 16) begin
      @(posedge scan_clk);
      #1.0;
      edges++;
    end
    check(ing_ready === 1'b1 && edges >= 7 && edges <= 9,
          $sformatf("scan_mode: ing_ready %b at edge %0d of scan_clk after the resets rose, expected to rise at edge 7 to 9",
                    ing_ready, edges));
    if (ing_ready === 1'b1)
      note($sformatf("scan_mode: ing_ready rose at edge %0d of scan_clk", edges));

    // back to the functional clocks, with every reset asserted again
    repeat (4) @(posedge scan_clk);
    #(scan_period / 4.0);
    rst_smp_n = 1'b0;
    rst_ing_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (6) @(posedge scan_clk);
    check(ing_ready === 1'b0, "scan_mode: ing_ready high in reset");
    scan_running = 0;
    #(scan_period);
    scan_mode = 1'b0;
    ring.check_from = ring.ring_cycle + 4;
    clocks_held = 0;
  endtask

  // after rst_smp_n the bench starts over as from time zero, with the schedule memory kept
  // the reset runs set the slot phase within the first cycles after the release, the others later
  task automatic recover_smp(bit early = 0);
    chan.auto_slot = 0;
    chan.wait_cycles(early ? random_range(3, 10) : 40);
    align();
    ring.write(REG_STATUS, 32'h7);
    chan.auto_slot = 1;
    enable_mask = 0;
    for (int b = 0; b < 8; b++)
      write_slot[b] = 0;
  endtask

  task automatic read_registers(bit beams = 1);
    logic [31:0] value;
    for (int a = REG_ID; a <= REG_BEAM_STATE; a++)
      ring.read(a, value);
    if (beams)
      for (int b = 0; b < 8; b++) begin
        ring.read(REG_FILL + b, value);
        ring.read(REG_UNDERFLOW_COUNT + b, value);
        ring.read(REG_SEGMENT_INDEX + b, value);
      end
  endtask

  task automatic expect_register(int unsigned address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    ring.read(address, value);
    check((value & mask) == (expected & mask),
          $sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  task automatic wait_fill(logic [7:0] beams, int unsigned level, int unsigned limit = 20000);
    longint low;
    longint high;
    bit done;
    for (int unsigned k = 0; k < limit; k += 16) begin
      done = 1;
      for (int b = 0; b < 8; b++) begin
        if (!beams[b])
          continue;
        board.fill_bounds(b, low, high);
        if (low < level)
          done = 0;
      end
      if (done)
        return;
      chan.wait_cycles(16);
    end
    fail($sformatf("bench: fill of beams %b did not reach %0d", beams, level));
  endtask

  task automatic background_reads();
    logic [31:0] value;
    int unsigned address;
    while (traffic_on) begin
      case (random_range(0, 3, STREAM_READS))
        0: address = REG_ID + random_range(0, 10, STREAM_READS);
        1: address = REG_FILL + random_range(0, 7, STREAM_READS);
        2: address = random_range(0, 255, STREAM_READS);
        default: address = REG_SEGMENT_INDEX + random_range(0, 7, STREAM_READS);
      endcase
      ring.read(address, value);
    end
  endtask

  // beams started and slewing, down beams towards zero delay and the others up
  task automatic setup_running(logic [7:0] beams, logic [7:0] down, int unsigned fill, bit stagger = 0);
    swa_segment_t segment;
    int unsigned fraction;
    for (int b = 0; b < 8; b++) begin
      if (!beams[b])
        continue;
      fraction = stagger ? (419430 * (b + 1)) % (1 << 23) : random_range(1, (1 << 23) - 1);
      segment = make_segment(epoch_now + 1, symbols(down[b] ? 30 : 6, fraction), random32(), RATE_LIMIT);
      put_segment(b, segment);
      segment = make_segment(epoch_now + 2, symbols(down[b] ? 1 : 300, 0), random32(),
                             b % 2 ? 23'h7F_FFFF : 23'(RATE_LIMIT));
      put_segment(b, segment);
    end
    set_enable(enable_mask | beams);
    framer.feed_all(beams, FEED_TARGET, fill);
    wait_fill(beams, fill - 4);
    settle();
    strobe(epoch_now + 1, random_range(0, 7));
    chan.wait_cycles(60);
    strobe(epoch_now + 1, random_range(0, 7));
    chan.wait_cycles(60);
  endtask

  // a segment at the rate limit with a random fraction and Doppler step, drawn in a fixed order
  function automatic swa_segment_t drawn_segment(logic [31:0] start, int unsigned whole);
    int unsigned fraction;
    fraction = random_range(0, (1 << 23) - 1);
    return make_segment(start, symbols(whole, fraction), random32(), RATE_LIMIT);
  endfunction

  // next segment of each beam, with a new Doppler step and the same target and rate
  task automatic program_next(logic [7:0] beams, logic [31:0] start, int unsigned stream = STREAM_TEST);
    swa_segment_t segment;
    int unsigned previous;
    for (int b = 0; b < 8; b++) begin
      if (!beams[b])
        continue;
      previous = (write_slot[b] + 7) % 8;
      segment.start_epoch = start;
      segment.target = board.memory[schedule_address(b, previous, 1)];
      segment.frequency = random32(stream);
      segment.flags_rate = {1'b1, 8'd0, board.memory[schedule_address(b, previous, 3)][22:0]};
      put_segment(b, segment);
    end
  endtask

  task automatic finish_bench();
    traffic_on = 0;
    ring.wait_idle();
    chan.wait_cycles(40);
    $display("%s: %0d checks, %0d errors, %0d samples, %0d applies, %0d ring frames served, %0d retried, %0d cycles held off",
             test_name, check_count, error_count, board.valid_total, board.applies, ring.served_total, ring.retry_total,
             chan.held_total);
    $display("%s: %0d first samples on a new segment, %0d realignments, %0d late refills, %0d late applies, %0d double advances, %0d underflows, %0d saturated samples",
             test_name, board.latency_count, board.realign_total, board.refill_late_events, board.late_applies, board.double_total,
             board.underflow_total, board.saturated_total);
    $display("%s: %0d passes advancing by none, %0d by two with a preroll of one and %0d with more, %0d underflows at a start",
             test_name, board.advance_zero_total, board.double_preroll_one_total, board.double_preroll_more_total,
             board.underflow_start_total);
    $display("%s: %0d words taken and %0d samples shown after a reset fell at the pin", test_name, framer.reset_words,
             board.reset_window_total);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // sustained workload, four beams near empty slewing up and four near full slewing down
  task automatic test_workload();
    swa_segment_t segment;
    logic [31:0] value;
    int unsigned base[8];
    int unsigned fraction[8];
    int unsigned apply_count;
    int unsigned underflows;
    longint next_strobe;
    logic [31:0] start;

    start_up();
    framer.idle_percent = 10;
    epoch_now = 32'h7FFF_FFF0 + random_range(0, 7);
    ring.write(REG_MARKS, {7'd0, 9'd460, 7'd0, 9'd48});

    for (int b = 0; b < 8; b++) begin
      base[b] = b < 4 ? 4 : 40;
      fraction[b] = random_range(1, (1 << 23) - 1);
      segment = make_segment(epoch_now + 1, symbols(base[b], fraction[b]), random32(), RATE_LIMIT);
      put_segment(b, segment);
      segment = make_segment(epoch_now + 2, symbols(b < 4 ? 100 : 2, 0), random32(), RATE_LIMIT);
      put_segment(b, segment);
    end

    // near-full beams prime for about 430 passes, near-empty ones for about 30
    set_enable(8'hF0);
    framer.feed_all(8'hF0, FEED_NOMINAL);
    chan.wait_cycles(3200);
    set_enable(8'hFF);
    framer.feed_all(8'h0F, FEED_NOMINAL);
    chan.wait_cycles(190);
    strobe(epoch_now + 1, 0);
    chan.wait_cycles(600);
    strobe(epoch_now + 1, 1);
    board.window_start = board.cycle + 40;
    board.window_end = board.window_start + 50000;

    // a new segment at every second strobe, strobes about 2,400 cycles apart
    apply_count = 2;
    next_strobe = board.cycle + 2400;
    while (board.cycle < board.window_end - 2600) begin
      for (int b = 0; b < 8; b++) begin
        start = epoch_now + 2;
        if (b == 3 && apply_count == 5)
          start = epoch_now - 3;
        segment = make_segment(start, symbols(b < 4 ? 100 : 2, apply_count), random32(),
                               apply_count % 2 ? 23'h7F_FFFF : 23'(RATE_LIMIT));
        put_segment(b, segment);
      end
      chan.wait_until(next_strobe);
      strobe(epoch_now + 1, random_range(0, 7));
      chan.wait_until(next_strobe + 2400);
      strobe(epoch_now + 1, apply_count % 8);
      apply_count++;
      next_strobe = board.cycle + 2400;
    end
    chan.wait_until(board.window_end);

    underflows = 0;
    for (int b = 0; b < 8; b++) begin
      ring.read(REG_UNDERFLOW_COUNT + b, value);
      underflows += value;
    end
    read_registers(0);
    expect_register(REG_STATUS, 32'h7, 32'h0, "workload status");
    expect_register(REG_NEAR_EMPTY, 32'hFF, 32'h0F, "near-empty beams");
    expect_register(REG_NEAR_FULL, 32'hFF, 32'hF0, "near-full beams");
    expect_register(REG_OVERFLOW, 32'hFF, 32'h00, "overflow");
    expect_register(REG_UNDERFLOW, 32'hFF, 32'h00, "underflow");
    check(board.window_valid == board.window_end - board.window_start,
          $sformatf("workload: %0d valid samples in %0d cycles", board.window_valid, board.window_end - board.window_start));
    check(board.latency_max == 29, $sformatf("workload: longest latency %0d cycles without stops", board.latency_max));
    check(board.phases_seen == 8'hFF, $sformatf("workload: slot phases seen %b", board.phases_seen));
    check(board.saturated_total == 0, "workload: saturation in the model");
    $display("FIGURE output_msps %0.3f", board.window_msps());
    $display("FIGURE underflows %0d", underflows);
    $display("FIGURE epoch_latency_max %0d", board.latency_max);
    $display("FIGURE cycles %0d", board.window_end - board.window_start);
  endtask

  // resets alone and together, in mid-traffic, at the minimum length
  task automatic test_resets();
    swa_segment_t segment;
    logic [31:0] value;
    int unsigned kinds[8];
    int unsigned kind;
    int unsigned offset_step;
    int unsigned id;
    real release_ns;
    longint release_cycle;
    longint order_mark;
    longint taken;
    int unsigned fill;
    int unsigned before_count[8];
    int unsigned keep;
    longint kept_last;
    longint lost_first;
    int unsigned lost_total;
    int unsigned lost_before[8];
    string reset_name;

    start_up();
    framer.idle_percent = 20;
    kinds = '{0, 1, 2, 3, 1, 2, 0, 3};
    for (int b = 0; b < 4; b++) begin
      segment = drawn_segment(epoch_past, 10);
      put_segment(b, segment);
    end
    set_enable(8'hFF);
    framer.feed_all(8'h0F, FEED_TARGET, 160);
    framer.feed_all(8'hF0, FEED_NOMINAL);
    wait_fill(8'h0F, 120);
    settle();
    strobe(epoch_now + 1);
    traffic_on = 1;
    fork
      background_reads();
    join_none

    for (int i = 0; i < 8; i++) begin
      kind = kinds[i];
      offset_step = (seed * 5 + i * 3) % 13;

      // fresh priming beams 4 to 7, and a due segment for beams 0 to 3
      framer.feed_all(8'hF0, FEED_OFF);
      chan.wait_cycles(20);
      set_enable(enable_mask & 8'h0F);
      chan.wait_cycles(80);
      set_enable(enable_mask | 8'hF0);
      framer.feed_all(8'hF0, FEED_NOMINAL);
      program_next(8'h0F, epoch_now + 1);
      chan.wait_cycles(300);

      if (kind == 1) begin
        for (int b = 4; b < 8; b++) begin
          board.hold_push[b] = 1;
          board.fill_unsure[b] = 1;
        end
        framer.feed_all(8'h0F, FEED_OFF);
        chan.wait_cycles(120);
      end

      // anchor the assertion on a transfer between clocks
      if (kind == 2 || (kind == 0 && i % 2 == 0)) begin
        id = ring.post_access(i % 2, i % 2 ? REG_MARKS : schedule_address(7, 7, kind == 2 ? 1 : 0), random32());
        while (!ring.frames[id].opened)
          @(posedge clk_ring);
        #(smp_period * (kind == 2 ? 2 * offset_step : offset_step) + real'(random_range(0, 9000)) / 1000.0);
      end else begin
        if (kind == 1) begin
          framer.feed_all(8'hF0, FEED_BURST);
          chan.wait_cycles(6);
        end
        taken = framer.words_taken;
        while (framer.words_taken == taken)
          @(posedge clk_ing);
        #(smp_period * (offset_step % 7) * 0.5 + real'(random_range(0, 6000)) / 1000.0);
      end
      case (kind)
        0: reset_name = "rst_smp_n";
        1: reset_name = "rst_ing_n";
        2: reset_name = "rst_ring_n";
        default: reset_name = "all three";
      endcase
      note($sformatf("reset %s, step %0d", reset_name, offset_step));
      for (int b = 0; b < 8; b++)
        lost_before[b] = board.lost_words[b];
      pulse_reset(kind == 0 || kind == 3, kind == 1 || kind == 3, kind == 2 || kind == 3);
      release_ns = $realtime;
      release_cycle = board.cycle;
      order_mark = board.accept_order;

      // accesses in the first cycles after the release
      begin
        frame_t f;
        f = ring.make_frame(NODE_ID, 2'b10, REG_ID, 0);
        f.start_after_ns = release_ns;
        void'(ring.post_urgent(f));
      end
      chan.strobe(release_cycle + 1 + i % 3, epoch_now + 1);
      epoch_now = epoch_now + 1;

      if (kind == 0 || kind == 3) begin
        recover_smp(1);
        read_registers(1);
        for (int b = 0; b < 4; b++) begin
          ring.read(schedule_address(b, 0, 0), value);
          ring.read(schedule_address(b, 0, 2), value);
        end
        // the reset cleared the valid bits, so segment 0 of beams 0 to 3 is made valid again with the memory's own words
        for (int b = 0; b < 4; b++)
          ring.write(schedule_address(b, 0, 3), board.memory[schedule_address(b, 0, 3)] | 32'h8000_0000);
        for (int b = 0; b < 4; b++)
          write_slot[b] = 1;
        set_enable(8'hFF);
        framer.feed_all(8'h0F, FEED_TARGET, 160);
        framer.feed_all(8'hF0, FEED_NOMINAL);
        wait_fill(8'h0F, 100);
        settle();
        strobe(epoch_now + 1);
      end else if (kind == 1) begin
        // the words lost with the FIFO are the last ones taken before the reset
        framer.feed_all(8'hF0, FEED_NOMINAL);
        chan.wait_cycles(40);
        framer.feed_all(8'hF0, FEED_OFF);
        chan.wait_cycles(60);
        lost_total = 0;
        kept_last = -1;
        lost_first = NEVER;
        for (int b = 4; b < 8; b++) begin
          int unsigned held;
          ring.read(REG_FILL + b, value);
          held = board.held_word[b].size();
          before_count[b] = 0;
          for (int k = 0; k < held; k++)
            if (board.held_order[b][k] <= order_mark)
              before_count[b]++;
          fill = value / 2 - board.pushed[b] / 2;
          // words taken while rst_ing_n was low are not held, because they are lost
          check(value % 2 == 0 && fill <= held && fill >= held - before_count[b],
                $sformatf("cycle %0d: ingress reset: beam %0d holds %0d symbols, expected %0d to %0d: of its words %0d taken before rst_ing_n fell may be lost, %0d taken while it was low must be and %0d taken after its release must not",
                          board.cycle, b, value, board.pushed[b] + 2 * (held - before_count[b]), board.pushed[b] + 2 * held, before_count[b],
                          board.lost_words[b] - lost_before[b], held - before_count[b]));
          keep = fill + before_count[b] >= held ? fill + before_count[b] - held : 0;
          if (keep > before_count[b])
            keep = before_count[b];
          if (keep > 0 && board.held_order[b][keep - 1] > kept_last)
            kept_last = board.held_order[b][keep - 1];
          if (keep < before_count[b] && board.held_order[b][keep] < lost_first)
            lost_first = board.held_order[b][keep];
          lost_total += before_count[b] - keep;
          board.drop_held(b, keep, before_count[b] - keep);
          board.release_held(b);
        end
        check(lost_total <= FIFO_WORDS + 2, $sformatf("ingress reset lost %0d words", lost_total));
        check(lost_total == 0 || kept_last < lost_first, "ingress reset kept a word taken after a lost one");
        note($sformatf("ingress reset lost %0d words", lost_total));
        framer.feed_all(8'h0F, FEED_TARGET, 160);
        framer.feed_all(8'hF0, FEED_NOMINAL);
        read_registers(0);
      end else begin
        chan.wait_cycles(20);
        read_registers(0);
      end

      // start the priming beams now and then, to see their streams at the port
      if (i % 2 == 1) begin
        for (int b = 4; b < 8; b++) begin
          segment = drawn_segment(epoch_past, 8);
          write_slot[b] = board.next_index[b];
          put_segment(b, segment);
        end
        framer.feed_all(8'hF0, FEED_TARGET, 96);
        settle();
        strobe(epoch_now + 1);
        chan.wait_cycles(600);
      end
      chan.wait_cycles(200);
    end
    traffic_on = 0;
    ring.wait_idle();
    chan.wait_cycles(40);
    scan_clock_check();
  endtask

  // hold-off of 1 to 20 cycles, realignment, stops around double advances, resets during a hold-off
  task automatic test_holdoff();
    int unsigned step;
    int unsigned beam;
    int unsigned length;
    longint at;
    longint guard;
    bit found;
    int unsigned x;
    int unsigned offset;

    start_up();
    setup_running(8'hFF, 8'hFF, 64, 1);

    // one stop at each stage of the loop around a pass that reads two symbols
    step = 0;
    guard = board.cycle + 40000;
    while (step < 16 && board.cycle < guard) begin
      found = 0;
      for (int b = 0; b < 8; b++)
        if (board.double_next[b] && board.last_issue[b] == board.cycle - 1) begin
          found = 1;
          beam = b;
        end
      if (found) begin
        at = board.last_issue[beam] + 6 + step - 2;
        length = step % 4 == 3 ? 2 : 1;
        if (at <= board.cycle)
          at = board.cycle + 1;
        chan.holdoff(at, length);
        note($sformatf("stop at stage %0d of beam %0d's double advance", step, beam));
        step++;
        chan.wait_cycles(30);
      end else
        chan.wait_cycles(1);
    end
    check(step == 16, $sformatf("only %0d double advances seen", step));

    // random hold-offs
    for (int k = 0; k < 260; k++) begin
      length = random_range(1, 20);
      at = board.cycle + random_range(2, 90);
      chan.holdoff(at, length);
      chan.wait_until(at + length);
    end

    // realignment to each beam, some with a hold-off on top
    for (x = 1; x < 8; x++) begin
      chan.wait_cycles(40);
      at = beam_cycle(board.cycle + 2, x);
      chan.force_slot(at);
      if (x % 3 == 0) begin
        offset = random_range(0, 4);
        chan.holdoff(at + offset, random_range(1, 6));
      end
      chan.wait_until(at + 40);
    end
    // chn_slot in a cycle without a slot
    for (int k = 0; k < 2; k++) begin
      at = board.cycle + 4;
      chan.holdoff(at, 6);
      chan.force_slot(at + 4 + k);
      chan.wait_until(at + 60);
    end
    check(board.realign_total >= 9, "realignments not seen");

    // stops decided before the strobe: a hold-off two cycles or one cycle ahead, one in the strobe's own cycle
    // that is not counted, a strobe in the cycle before, and a strobe inside the stops that align the port.
    // The channelizer's own strobes are held back, because one at beam 0 would set another grid.
    chan.auto_slot = 0;
    for (int k = 0; k < 15; k++) begin
      chan.wait_cycles(40);
      at = beam_cycle(board.cycle + 6, k % 5 == 4 ? 7 : 1 + k % 6);
      case (k % 5)
        0: chan.holdoff(at - 2, 1 + k % 3);
        1: chan.holdoff(at - 1, 1 + k % 3);
        2: chan.holdoff(at, 1 + k % 3);
        3: chan.force_slot(at - 1);
        default: chan.force_slot(at + 8);
      endcase
      chan.force_slot(at);
      chan.wait_until(at + 40);
    end
    // chn_slot high for twelve cycles in a row across a hold-off, so that each strobe counts the realignment before
    for (int k = 0; k < 3; k++) begin
      chan.wait_cycles(40);
      at = beam_cycle(board.cycle + 6, 7);
      for (int c = 0; c < 12; c++)
        chan.force_slot(at + c);
      chan.holdoff(at + 1 + k, 4 + 4 * k);
      chan.wait_until(at + 80);
    end
    chan.auto_slot = 1;
    check(board.realign_decided_total >= 9, $sformatf("only %0d strobes met stops already decided", board.realign_decided_total));
    check(board.realign_absorbed_total >= 3, $sformatf("only %0d strobes inside the stops of an aligning realignment",
                                                       board.realign_absorbed_total));
    ring.write(REG_STATUS, 32'h2);
    read_registers(0);

    // resets during a hold-off
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 1) begin
        framer.feed_all(8'hFF, FEED_OFF);
        chan.wait_cycles(120);
      end
      at = board.cycle + 3;
      chan.holdoff(at, 70);
      chan.wait_until(at + 20);
      wait_slow_phase();
      pulse_reset(kind == 0, kind == 1, kind == 2);
      chan.wait_until(at + 80);
      if (kind == 0) begin
        recover_smp();
        setup_running(8'hFF, 8'h0F, 64);
      end else begin
        framer.feed_all(8'hFF, FEED_TARGET, 64);
        chan.wait_cycles(200);
        read_registers(0);
      end
    end
    for (int k = 0; k < 40; k++) begin
      length = random_range(1, 20);
      at = board.cycle + random_range(2, 60);
      chan.holdoff(at, length);
      chan.wait_until(at + length);
    end
    holdoff_status();
  endtask

  // STATUS.HOLD_OFF set by a hold-off and cleared by its write or by rst_smp_n
  task automatic holdoff_status();
    int unsigned write_id;
    int unsigned kept_id;
    int unsigned clear_id;
    int unsigned read_id;
    longint write_open;
    longint read_open;
    real start_ns;
    bit kept;
    bit seen;
    string kept_pattern;
    string seen_pattern;
    int unsigned waits;

    ring.wait_idle();
    chan.wait_cycles(20);
    ring.write(REG_STATUS, 32'h10);
    expect_register(REG_STATUS, 32'h10, 32'h0, "HOLD_OFF after its clearing write");
    chan.holdoff(board.cycle + 2, 1);
    chan.wait_cycles(8);
    expect_register(REG_STATUS, 32'h10, 32'h10, "HOLD_OFF after a hold-off of one cycle");
    ring.write(REG_STATUS, 32'hF);
    expect_register(REG_STATUS, 32'h10, 32'h10, "HOLD_OFF after a write of 1 to bits 3:0");
    ring.write(REG_STATUS, 32'h10);
    expect_register(REG_STATUS, 32'h10, 32'h0, "HOLD_OFF after its clearing write");

    // A clearing write and a read whose requests open at the same phase of clk_smp reach the register in the same
    // cycle, so a hold-off of one cycle at the same offset from both openings must either reach the read or outlast
    // the write, never both. The frames start only while no edge of clk_ring lies near one of clk_smp, because
    // otherwise the drift between the two frames could move one crossing by a cycle.
    kept_pattern = "";
    seen_pattern = "";
    for (int offset = -3; offset <= 8; offset++) begin
      waits = 0;
      while (ring_clearance() < 0.3 && waits < 200) begin
        chan.wait_cycles(20);
        waits++;
      end
      check(waits < 200, "bench: an edge of clk_ring stayed within 0.3 ns of one of clk_smp");
      start_ns = ring_fall_ns + 4.0 * ring_period;
      write_open = cycle_at(start_ns + 6.5 * ring_period);
      read_open = cycle_at(start_ns + 50.5 * ring_period);
      write_id = ring.post_access(0, REG_STATUS, 32'h10, 0, start_ns - 1.0);
      kept_id = ring.post_access(1, REG_STATUS, 0, 0, start_ns + 16.0 * ring_period - 1.0);
      clear_id = ring.post_access(0, REG_STATUS, 32'h10, 0, start_ns + 32.0 * ring_period - 1.0);
      read_id = ring.post_access(1, REG_STATUS, 0, 0, start_ns + 48.0 * ring_period - 1.0);
      chan.holdoff(write_open + offset, 1);
      chan.holdoff(read_open + offset, 1);
      ring.wait_frame(read_id);
      check(ring.frames[write_id].open_cycle == write_open && ring.frames[read_id].open_cycle == read_open,
            $sformatf("bench: HOLD_OFF frames opened in cycles %0d and %0d, planned %0d and %0d", ring.frames[write_id].open_cycle,
                      ring.frames[read_id].open_cycle, write_open, read_open));
      check(ring.frames[write_id].served && ring.frames[kept_id].served && ring.frames[clear_id].served
            && ring.frames[read_id].served, "HOLD_OFF frames not served");
      kept = ring.frames[kept_id].read_data[STATUS_HOLD_OFF];
      seen = ring.frames[read_id].read_data[STATUS_HOLD_OFF];
      check(kept != seen, $sformatf("cycle %0d: HOLD_OFF %s a hold-off %0d cycles after its clearing write opened, and %s one at the same offset from a read",
                                    write_open, kept ? "kept" : "did not keep", offset, seen ? "showed" : "did not show"));
      kept_pattern = {kept_pattern, kept ? "1" : "0"};
      seen_pattern = {seen_pattern, seen ? "1" : "0"};
    end
    note($sformatf("HOLD_OFF at offsets -3 to 8: kept by the write %s, shown by the read %s", kept_pattern, seen_pattern));
    check(kept_pattern != "000000000000" && kept_pattern != "111111111111",
          "bench: the hold-off offsets did not reach both sides of the clearing write's access");

    // kept by rst_ring_n, cleared by rst_smp_n
    chan.holdoff(board.cycle + 2, 1);
    chan.wait_cycles(8);
    pulse_reset(0, 0, 1);
    chan.wait_cycles(20);
    expect_register(REG_STATUS, 32'h10, 32'h10, "HOLD_OFF after rst_ring_n");
    pulse_reset(1, 0, 0);
    recover_smp();
    expect_register(REG_STATUS, 32'h10, 32'h0, "HOLD_OFF after rst_smp_n");
  endtask

  // strobes at every cycle offset around a stop, during hold-off and during realignment
  task automatic test_boundary();
    longint at;
    longint slot_at;
    int offset;
    int unsigned length;
    int unsigned after_before;
    int unsigned at_before;

    start_up();
    setup_running(8'hFF, 8'h55, 64);
    for (int k = 0; k < 18; k++) begin
      offset = k - 3;
      length = k % 3 == 0 ? 1 : k % 3 == 1 ? 3 : 6;
      program_next(8'hFF, epoch_past);
      settle();
      at = phase_cycle(board.cycle + 12, k % 8);
      chan.strobe(at, epoch_now + 1);
      epoch_now = epoch_now + 1;
      chan.holdoff(at + offset - 2, length);
      chan.wait_until(at + 80);
    end

    // a strobe inside a long hold-off
    for (int k = 0; k < 3; k++) begin
      program_next(8'hFF, epoch_past);
      settle();
      at = board.cycle + 10;
      chan.holdoff(at - 5 + 7 * k, 30);
      chan.strobe(at, epoch_now + 1);
      epoch_now = epoch_now + 1;
      chan.wait_until(at + 100);
    end

    // a strobe near a realignment
    for (int k = 0; k < 6; k++) begin
      program_next(8'hFF, epoch_past);
      settle();
      slot_at = beam_cycle(board.cycle + 4, k % 7 + 1);
      chan.force_slot(slot_at);
      at = slot_at + 2 * k - 4;
      if (at <= board.cycle)
        at = board.cycle + 1;
      chan.strobe(at, epoch_now + 1);
      epoch_now = epoch_now + 1;
      chan.wait_until(slot_at + 80);
    end
    chan.wait_cycles(400);

    // strobes at the minimum spacing across a hold-off
    late_refill(38, 1);
    late_refill(60, 1);

    // a segment in one cycle after a strobe, with no strobe late, and then segments in at a strobe's own cycle
    after_before = board.arrivals_after_strobe;
    late_refill(4, 0);
    check(board.arrivals_after_strobe > after_before,
          "bench: late refill with a hold-off of 4 cycles: no segment came in one cycle after a strobe");
    at_before = board.arrivals_at_strobe;
    late_refill(77, 0);
    check(board.arrivals_at_strobe > at_before,
          "bench: late refill with a hold-off of 77 cycles: no segment came in at a strobe");
  endtask

  // Seven strobes 48 cycles apart, with a hold-off from one cycle after the second. A long hold-off leaves beams a
  // segment behind, and the late refills must bring each back to segment index 0 by the last strobe.
  task automatic late_refill(int unsigned length, bit late_required);
    logic [31:0] first_epoch;
    longint at;
    longint finish_at;
    longint low;
    longint high;
    bit fill_kept;
    bit done;
    int unsigned late_before;
    int unsigned applies_before;
    int unsigned after_before;
    int unsigned at_before;
    int unsigned tickets[9];
    logic [31:0] value;
    string indices;

    // every beam on segment 0, with the segments after the one in force applied late by the same strobe
    framer.feed_all(8'hFF, FEED_TARGET, 90);
    first_epoch = epoch_now + 1;
    for (int b = 0; b < 8; b++)
      do
        put_segment(b, make_segment(first_epoch, symbols(3), random32(), 23'd0));
      while (write_slot[b] != 1);
    wait_fill(8'hFF, 80);
    settle();
    strobe(first_epoch, random_range(0, 7));
    for (int k = 0; k < 100; k++) begin
      done = 1;
      for (int b = 0; b < 8; b++)
        if (board.next_index[b] != 1 || board.pending[b])
          done = 0;
      if (done)
        break;
      chan.wait_cycles(8);
    end
    check(done, $sformatf("bench: late refill with a hold-off of %0d cycles: the beams did not reach segment 1", length));

    // segment s due at the strobe of epoch first_epoch + s
    for (int s = 1; s < 8; s++)
      for (int b = 0; b < 8; b++)
        put_segment(b, make_segment(first_epoch + s, symbols(3), random32(), 23'd0));
    ring.write(REG_STATUS, 32'h4);
    settle();

    late_before = board.refill_late_events;
    applies_before = board.late_applies;
    after_before = board.arrivals_after_strobe;
    at_before = board.arrivals_at_strobe;
    at = phase_cycle(board.cycle + 8, random_range(0, 7));
    for (int k = 0; k < 7; k++)
      chan.strobe(at + k * STROBE_SPACING, first_epoch + 1 + k);
    chan.holdoff(at + STROBE_SPACING + 1, length);
    epoch_now = first_epoch + 7;
    finish_at = at + 6 * STROBE_SPACING + 60;
    fill_kept = 1;
    while (board.cycle < finish_at) begin
      for (int b = 0; b < 8; b++) begin
        board.fill_bounds(b, low, high);
        if (low < 60 || high > 120)
          fill_kept = 0;
      end
      chan.wait_cycles(1);
    end
    check(fill_kept, $sformatf("bench: late refill with a hold-off of %0d cycles: a buffer left 60 to 120 symbols", length));

    // the status and every beam's index, read at once
    tickets[0] = ring.request(1, REG_STATUS, 0);
    for (int b = 0; b < 8; b++)
      tickets[b + 1] = ring.request(1, REG_SEGMENT_INDEX + b, 0);
    ring.wait_request(tickets[8]);
    value = ring.requests[tickets[0]].result;
    if (board.refill_late_events > late_before)
      check(value[STATUS_REFILL_LATE], $sformatf("late refill with a hold-off of %0d cycles: STATUS reads %h, REFILL_LATE clear",
                                                 length, value));
    else
      check(!value[STATUS_REFILL_LATE], $sformatf("late refill with a hold-off of %0d cycles: STATUS reads %h, REFILL_LATE set with no strobe late",
                                                  length, value));
    indices = "";
    for (int b = 0; b < 8; b++) begin
      value = ring.requests[tickets[b + 1]].result;
      indices = {indices, $sformatf(" %0d", value)};
      check(value == 0, $sformatf("late refill with a hold-off of %0d cycles: beam %0d at SEGMENT_INDEX %0d, expected 0", length, b,
                                  value));
    end
    note($sformatf("late refill with a hold-off of %0d cycles: STATUS %h, SEGMENT_INDEX%s, %0d beams unable at a strobe, %0d late applies",
                   length, ring.requests[tickets[0]].result, indices, board.refill_late_events - late_before,
                   board.late_applies - applies_before));
    note($sformatf("late refill with a hold-off of %0d cycles: %0d segments in one cycle after a strobe, %0d in at a strobe's own cycle",
                   length, board.arrivals_after_strobe - after_before, board.arrivals_at_strobe - at_before));
    if (late_required)
      check(board.refill_late_events > late_before,
            $sformatf("bench: late refill with a hold-off of %0d cycles: no strobe found a beam unable to take its segment", length));
    ring.write(REG_STATUS, 32'h4);
  endtask

  task automatic test_late_refill();
    int unsigned length;
    start_up();
    set_enable(8'hFF);
    if ($value$plusargs("holdoff_cycles=%d", length))
      late_refill(length, length == 38 || length == 60);
    else begin
      late_refill(38, 1);
      late_refill(60, 1);
    end
  endtask

  // priming from near empty and near full, short starts, enable toggled
  task automatic test_priming();
    swa_segment_t segment;
    int unsigned words[8];
    int unsigned delays[8];
    int unsigned fractions[8];
    int unsigned short_words;
    int unsigned enough_words;
    logic [7:0] short_beams;

    start_up();
    short_words = (N_TAPS - 1) / 2;
    enough_words = (N_TAPS + 1) / 2;
    words = '{12, short_words, enough_words, 0, 230, 250, 0, 40};
    delays = '{3, 20, 20, 30, 2, 0, 25, 10};
    fractions = '{0, 4194304, 1234567, 0, 3000000, 4194304, 77, 0};
    short_beams = 8'b0100_1010;
    if (short_words == 0)
      short_beams[1] = 0;

    for (int b = 0; b < 8; b++) begin
      segment = make_segment(b == 6 ? epoch_now + 3 : epoch_now + 1, symbols(delays[b], fractions[b]), random32(), RATE_LIMIT);
      put_segment(b, segment);
    end
    set_enable(8'hFF);
    for (int b = 0; b < 8; b++)
      framer.feed(b, FEED_COUNT, words[b]);
    chan.wait_cycles(900);
    ring.write(REG_MARKS, {7'd0, 9'd480, 7'd0, 9'd16});
    settle();
    read_registers(1);
    strobe(epoch_now + 1, 3);
    for (int b = 0; b < 8; b++)
      if (!short_beams[b])
        framer.feed(b, FEED_TARGET, b == 4 ? 460 : b == 5 ? 500 : b == 0 ? 24 : 48);
    // the short beams get words only once their start pass is over
    chan.wait_cycles(40);
    framer.feed(1, FEED_TARGET, 48);
    framer.feed(3, FEED_TARGET, 48);
    chan.wait_cycles(1460);
    expect_register(REG_START_SHORT, 32'hBF, {24'd0, short_beams & 8'hBF}, "short starts");
    expect_register(REG_NEAR_FULL, 32'h30, 32'h20, "near full after priming");

    // a beam left priming for long with no words counts no underflow
    strobe(epoch_now + 1, 5);
    chan.wait_cycles(100);
    strobe(epoch_now + 1, 6);
    chan.wait_cycles(40);
    framer.feed(6, FEED_TARGET, 40);
    chan.wait_cycles(1200);
    expect_register(REG_START_SHORT, 32'hFF, {24'd0, short_beams}, "short starts");
    expect_register(REG_UNDERFLOW, 32'hFF, 32'h00, "no underflow while priming");

    // enable toggled, so the beam stops, primes again from segment slot 0 and restarts
    for (int k = 0; k < 2; k++) begin
      framer.feed(7, FEED_OFF);
      chan.wait_cycles(20);
      set_enable(enable_mask & 8'h7F);
      chan.wait_cycles(100);
      set_enable(enable_mask | 8'h80);
      read_registers(1);
      write_slot[7] = 0;
      segment = drawn_segment(epoch_past, 5 + 7 * k);
      put_segment(7, segment);
      framer.feed(7, FEED_NOMINAL);
      chan.wait_cycles(300);
      settle();
      strobe(epoch_now + 1, k);
      framer.feed(7, FEED_TARGET, 64);
      chan.wait_cycles(800);
    end
    read_registers(1);
  endtask

  localparam int unsigned ALIASES[8] = '{'h010B, 'h012F, 'h01FF, 'h0200, 'h02FF, 'h4101, 'h8103, 'hFFFF};

  // ring access at the full frame rate, frames for other nodes and commands that do nothing
  task automatic test_ring();
    logic [31:0] value;
    int unsigned id;
    int unsigned address;
    int unsigned ids[$];
    start_up();
    read_registers(1);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    for (int a = REG_BEAM_STATE + 1; a < REG_FILL; a++)
      expect_register(a, 32'hFFFF_FFFF, 32'h0, "reserved address");
    expect_register(REG_SEGMENT_INDEX + 8, 32'hFFFF_FFFF, 32'h0, "reserved address");
    expect_register(16'h0200, 32'hFFFF_FFFF, 32'h0, "unused address");
    expect_register(16'hFFFF, 32'hFFFF_FFFF, 32'h0, "unused address");

    // register writes, reserved bits and read-only registers
    ring.write(REG_MARKS, 32'hFFFF_FFFF);
    expect_register(REG_MARKS, 32'hFFFF_FFFF, 32'h01FF_01FF, "marks reserved bits");
    ring.write(REG_MARKS, MARKS_RESET);
    ring.write(REG_ID, 32'h0);
    ring.write(REG_BEAM_STATE, 32'hFFFF_FFFF);
    ring.write(REG_FILL + 3, 32'hFFFF);
    ring.write(REG_SEGMENT_INDEX + 2, 32'h7);
    ring.write(16'h010C, 32'hFFFF_FFFF);
    ring.write(16'h0300, 32'hFFFF_FFFF);
    ring.write(REG_UNDERFLOW_COUNT + 5, 32'h1234);
    read_registers(1);

    // every register address, and addresses that only partly decode to one
    ring.write(schedule_address(0, 0, 0), 32'h1357_9BDF);
    ring.write(schedule_address(3, 5, 3), 32'h7F80_1234);
    for (int a = REG_ID; a < REG_SEGMENT_INDEX + 16; a++)
      if (a != REG_MARKS)
        ring.write(a, a == REG_ENABLE ? 32'hFFFF_FF00 : 32'hFFFF_FFFF);
    foreach (ALIASES[i])
      ring.write(ALIASES[i], 32'hFFFF_FFFF);
    read_registers(1);
    for (int a = REG_BEAM_STATE + 1; a < REG_FILL; a++)
      ring.read(a, value);
    for (int a = REG_SEGMENT_INDEX + 8; a < REG_SEGMENT_INDEX + 16; a++)
      ring.read(a, value);
    foreach (ALIASES[i])
      ring.read(ALIASES[i], value);
    ring.read(schedule_address(0, 0, 0), value);
    ring.read(schedule_address(3, 5, 3), value);

    // a write and a read of the same word, back to back, for every schedule word and register
    for (int k = 0; k < 48; k++) begin
      case (k % 6)
        0: address = REG_MARKS;
        1: address = REG_UNDERFLOW_COUNT + random_range(0, 7);
        default: address = random_range(0, 255);
      endcase
      value = random32();
      if (address < 256 && address % 4 == 3)
        value[30:23] = 0;
      if (address == REG_MARKS)
        value = {7'd0, value[24:16], 7'd0, value[8:0]};
      ids.delete();
      ids.push_back(ring.post_access(0, address, value));
      ids.push_back(ring.post_access(1, address, 0));
      if (k % 4 == 0)
        ids.push_back(ring.post_access(1, REG_ID, 0));
      foreach (ids[i])
        ring.wait_frame(ids[i]);
    end
    ring.write(REG_MARKS, MARKS_RESET);

    // frames that the node must pass unchanged
    for (int k = 0; k < 40; k++)
      foreign_frame(k);
    read_registers(1);

    // a frame cut short by the next marker, then a frame that is served
    for (int k = 0; k < 6; k++) begin
      id = ring.post(cut_frame(1 + k % 2));
      id = ring.post_access(k % 2, k % 2 ? REG_ID : REG_MARKS, MARKS_RESET, 0);
      ring.wait_frame(id);
    end

    // frames cut after their request opened and before byte 11, so the request executes without an acknowledge
    for (int k = 0; k < 10; k++) begin
      frame_t f;
      f = ring.make_frame(NODE_ID, k % 2 ? 2'b10 : 2'b01, REG_MARKS, {7'd0, 9'(200 + k), 7'd0, 9'(20 + k)});
      f.length = k % 2 ? 3 + k - 1 : 7 + k / 2;
      id = ring.post(f);
      id = ring.post_access(1, REG_MARKS, 0);
      ring.wait_frame(id);
    end
    ring.write(REG_MARKS, MARKS_RESET);

    // the header's bits 1:0 are not checked
    for (int k = 0; k < 4; k++) begin
      frame_t f;
      f = ring.make_frame(NODE_ID, k % 2 ? 2'b10 : 2'b01, k % 2 ? REG_ID : REG_MARKS, MARKS_RESET);
      f.bytes[0][1:0] = 2'(k + 1);
      id = ring.post(f);
      ring.wait_frame(id);
      check(ring.frames[id].served, $sformatf("frame with header %h not served", f.bytes[0]));
    end

    // idle bytes between frames, and long runs of frames for the node
    for (int k = 0; k < 30; k++) begin
      ids.delete();
      for (int n = 0; n < 4; n++) begin
        value = random32();
        ids.push_back(ring.post_access(n % 2, schedule_address(k % 8, n, 1), value, random_range(0, 5)));
      end
      foreach (ids[i])
        ring.wait_frame(ids[i]);
    end
    read_registers(1);
    for (int a = 0; a < 256; a += 9)
      ring.read(a, value);
  endtask

  // frames for other nodes and commands that do nothing
  task automatic foreign_frame(int unsigned k);
    int unsigned node;
    logic [1:0] command;
    int unsigned id;
    int unsigned address;
    int unsigned beam;
    node = k % 4 == 0 ? NODE_ID : (NODE_ID + 1 + random_range(0, 14)) % 16;
    command = k % 4 == 0 ? (k % 8 == 0 ? 2'b00 : 2'b11) : 2'(random_range(0, 3));
    beam = random_range(0, 7);
    address = k % 3 == 0 ? REG_ENABLE : k % 3 == 1 ? REG_MARKS : schedule_address(beam, random_range(0, 7), 2);
    id = ring.post(ring.make_frame(node, command, address, 32'hFFFF_FFFF));
    if (k % 5 == 4)
      id = ring.post_access(1, address, 0);
    ring.wait_frame(id);
  endtask

  function automatic frame_t cut_frame(int unsigned length);
    frame_t f;
    f = ring.make_frame(NODE_ID, 2'b01, REG_MARKS, 32'h0000_0000);
    f.length = length;
    f.own = 0;
    return f;
  endfunction

  // each case holds the pipeline off after the first strobe, so that the beam applies and then waits alone for its
  // next fetch, and strobes again in the cycle before that segment comes in, where a fetch one cycle late sets
  // REFILL_LATE. A case marked in beside also gives the neighbour beam a segment due at the first strobe.
  task automatic fetch_turns(int unsigned order[9], logic [8:0] beside);
    logic [31:0] first;
    logic [7:0] after;
    longint at;
    longint fetch_at;
    int unsigned beam;
    int unsigned neighbour;
    int unsigned idle;
    int unsigned holding;
    int unsigned pending;
    bit met[8];
    string distances;

    // segments in the order of the cases
    first = epoch_now + 1;
    for (int i = 0; i < 9; i++) begin
      program_next(8'h01 << order[i], first + 2 * i);
      program_next(8'h01 << order[i], first + 2 * i + 1);
      if (beside[i])
        program_next(8'h01 << (order[i] ^ 1), first + 2 * i);
    end
    ring.write(REG_STATUS, 32'h4);
    settle();

    idle = 0;
    holding = 0;
    pending = 0;
    for (int d = 0; d < 8; d++)
      met[d] = 0;
    for (int i = 0; i < 9; i++) begin
      beam = order[i];
      neighbour = beam ^ 1;
      at = phase_cycle(board.cycle + 8, beam);
      chan.strobe(at, first + 2 * i);
      chan.holdoff(at + 1, 40);
      while (board.fetch_start[beam] <= at && board.cycle < at + 100)
        chan.wait_cycles(1);
      fetch_at = board.fetch_start[beam];
      check(fetch_at > at, $sformatf("bench: beam %0d was not fetched after the strobe in cycle %0d", beam, at));
      check(fetch_at + 6 >= at + STROBE_SPACING,
            $sformatf("bench: beam %0d fetched in cycle %0d, too soon after the strobe in cycle %0d", beam, fetch_at, at));

      // distance from the beam started last, and the neighbour's state
      after = board.fetch_after[beam];
      if ($countones(after) == 1)
        met[(beam + 8 - $clog2(after)) % 8] = 1;
      if (board.pending[neighbour])
        pending++;
      else if (board.fetch_state[neighbour] == FETCH_HELD)
        holding++;
      else
        idle++;

      chan.strobe(fetch_at + 6, first + 2 * i + 1);
      epoch_now = first + 2 * i + 1;
      chan.wait_until(fetch_at + 30);
      expect_register(REG_STATUS, 32'h1 << STATUS_REFILL_LATE, 32'h0,
                      $sformatf("cycle %0d: beam %0d fetched alone", fetch_at, beam));
      settle();
    end

    distances = "";
    for (int d = 0; d < 8; d++) begin
      check(met[d], $sformatf("bench: no beam was fetched alone at distance %0d from the beam started last", d));
      if (met[d])
        distances = {distances, $sformatf(" %0d", d)};
    end
    note($sformatf("beams fetched alone at distances%s from the beam started last, the neighbour idle in %0d cases, holding a segment in %0d and pending in %0d",
                   distances, idle, holding, pending));
  endtask

  // segment rules (rewrite, torn write, wrap, spacing, pending write, memory collision)
  task automatic test_segments();
    swa_segment_t segment;
    logic [31:0] value;
    longint at;
    longint last;
    int unsigned late_beam;
    int unsigned late_before;
    int unsigned id;
    int unsigned slot;
    logic [31:0] saved;

    start_up();
    setup_running(8'hFF, 8'h33, 64);

    // strobes 48 cycles apart, then one right behind the last apply, which finds the late beam's next segment
    // still being fetched and applies it once it is in
    program_next(8'hFF, epoch_now + 1);
    program_next(8'hFF, epoch_now + 2);
    settle();
    at = phase_cycle(board.cycle + 8, 2);
    late_beam = (board.apply_beam_next + (at + STROBE_SPACING + 10 - board.cycle)) % 8;
    program_next(8'h01 << late_beam, epoch_now + 3);
    settle();
    late_before = board.late_applies;
    at = phase_cycle(board.cycle + 8, 2);
    chan.strobe(at, epoch_now + 1);
    chan.strobe(at + STROBE_SPACING, epoch_now + 2);
    epoch_now = epoch_now + 2;
    chan.wait_until(at + STROBE_SPACING + 3);
    while (board.pending.or() != 0)
      chan.wait_cycles(1);
    last = 0;
    for (int b = 0; b < 8; b++)
      if (board.last_apply[b] > last)
        last = board.last_apply[b];
    check(board.last_apply[late_beam] == last, "bench: the late beam was not the last to apply");
    chan.strobe(board.cycle, epoch_now + 1);
    epoch_now = epoch_now + 1;
    chan.wait_cycles(2);
    check(board.refill_late_events == 1, "bench: close strobe did not find a refill under way");
    expect_register(REG_STATUS, 32'h4, 32'h4, "REFILL_LATE");
    ring.write(REG_STATUS, 32'h4);
    chan.wait_cycles(60);
    check(board.next_index[late_beam] == write_slot[late_beam] && board.late_applies == late_before + 1,
          "bench: the late beam's segment did not apply once it was in its registers");
    strobe(epoch_now + 1, 4);
    chan.wait_cycles(60);

    // a prefetched segment rewritten after its valid bit is cleared
    program_next(8'hFF, epoch_past);
    settle();
    for (int b = 0; b < 8; b += 2) begin
      slot = board.next_index[b];
      ring.write(schedule_address(b, slot, 3), 32'h0);
      ring.write(schedule_address(b, slot, 2), random32());
      ring.write(schedule_address(b, slot, 1), board.memory[schedule_address(b, slot, 1)] + 32'h0010_0000);
      ring.write(schedule_address(b, slot, 3), 32'h8000_0000 | RATE_LIMIT);
    end
    // and rewritten in place
    for (int b = 1; b < 8; b += 2)
      ring.write(schedule_address(b, board.next_index[b], 2), random32());
    settle();
    strobe(epoch_now + 1, 5);
    chan.wait_cycles(80);

    // a torn segment applies only once its valid bit is written
    for (int b = 0; b < 8; b++) begin
      slot = write_slot[b];
      ring.write(schedule_address(b, slot, 0), epoch_past);
      ring.write(schedule_address(b, slot, 1), board.memory[schedule_address(b, (slot + 7) % 8, 1)]);
    end
    settle();
    strobe(epoch_now + 1, 6);
    chan.wait_cycles(60);
    for (int b = 0; b < 8; b++)
      ring.write(schedule_address(b, write_slot[b], 2), random32());
    settle();
    strobe(epoch_now + 1, 7);
    chan.wait_cycles(60);
    read_registers(1);
    for (int b = 0; b < 8; b++) begin
      ring.write(schedule_address(b, write_slot[b], 3), 32'h8000_0000 | RATE_LIMIT);
      write_slot[b] = (write_slot[b] + 1) % 8;
    end
    settle();
    strobe(epoch_now + 1, 0);
    chan.wait_cycles(60);

    // a write to a pending segment changes the memory only
    program_next(8'hFF, epoch_past);
    settle();
    at = board.cycle + 4;
    chan.strobe(at, epoch_now + 1);
    epoch_now = epoch_now + 1;
    chan.holdoff(at + 1, 900);
    chan.wait_until(at + 4);
    for (int b = 0; b < 8; b++)
      ring.write(schedule_address(b, board.next_index[b], 2), random32());
    ring.read(REG_BEAM_STATE, value);
    check(value[15:8] == 8'hFF, $sformatf("cycle %0d: BEAM_STATE %h during a hold-off that keeps every apply pending", board.cycle,
                                          value));
    check(board.cycle < at + 900, $sformatf("cycle %0d: the BEAM_STATE read ended after the hold-off", board.cycle));
    chan.wait_until(at + 940);
    read_registers(1);

    // each beam in turn holds a segment due at the third strobe, while the others apply at the first two and fetch
    // past it
    for (int b = 0; b < 8; b++) begin
      program_next(~(8'h01 << b), epoch_past);
      program_next(8'h01 << b, epoch_now + 3);
      program_next(~(8'h01 << b), epoch_now + 2);
      for (int k = 0; k < 3; k++) begin
        settle();
        strobe(epoch_now + 1, random_range(0, 7));
        chan.wait_cycles(60);
      end
      check(board.next_index[b] == write_slot[b], $sformatf("bench: beam %0d did not apply the segment due later", b));
    end

    // the index wraps from 7 to 0 on beams 6 and 7, whose slot 0 is not rewritten
    while (write_slot[6] != 0 || write_slot[7] != 0) begin
      program_next(8'hC0 & {write_slot[7] != 0, write_slot[6] != 0, 6'd0}, epoch_past);
      settle();
      strobe(epoch_now + 1, random_range(0, 7));
      chan.wait_cycles(30);
    end
    while (board.next_index[6] != 0 || board.next_index[7] != 0) begin
      settle();
      strobe(epoch_now + 1, random_range(0, 7));
      chan.wait_cycles(30);
    end
    for (int k = 0; k < 2; k++) begin
      settle();
      strobe(epoch_now + 1, random_range(0, 7));
      chan.wait_cycles(60);
    end
    read_registers(1);
    program_next(8'hC0, epoch_past);
    settle();
    strobe(epoch_now + 1, 1);
    chan.wait_cycles(60);

    // a write to the word that the slew controller fetches after an apply, with byte 6 of the frame passing from
    // 6 cycles before the apply to 5 after. The frame is started at a chosen edge of clk_ring, and the apply
    // is placed from it.
    for (int k = 0; k < 24; k++) begin
      int unsigned beam;
      int offset;
      longint apply_at;
      real start_ns;
      beam = k % 8;
      offset = k / 2 - 6;
      program_next(8'h01 << beam, epoch_past);
      program_next(8'h01 << beam, epoch_now + 2);
      settle();
      slot = (board.next_index[beam] + 1) % 8;
      start_ns = ring_fall_ns + 8.0 * ring_period;
      do begin
        start_ns += ring_period;
        apply_at = cycle_at(start_ns + 6.5 * ring_period) - offset;
      end while ((board.apply_beam_next + (apply_at - board.cycle)) % 8 != beam);
      id = ring.post_access(0, schedule_address(beam, slot, 3 - (k % 2) * 2), k % 2 ? random32() : 32'h0, 0, start_ns - 1.0);
      chan.strobe(apply_at - 3, epoch_now + 1);
      epoch_now = epoch_now + 1;
      ring.wait_frame(id);
      settle();
      strobe(epoch_now + 1, random_range(0, 7));
      chan.wait_cycles(60);
      if (k % 2 == 0) begin
        segment.start_epoch = epoch_past;
        segment.target = board.memory[schedule_address(beam, slot, 1)];
        segment.frequency = random32();
        segment.flags_rate = {1'b1, 8'd0, 23'(RATE_LIMIT)};
        write_slot[beam] = slot;
        put_segment(beam, segment);
        settle();
        strobe(epoch_now + 1, random_range(0, 7));
        chan.wait_cycles(60);
      end else begin
        settle();
        strobe(epoch_now + 1, random_range(0, 7));
        chan.wait_cycles(60);
      end
    end

    // each beam fetched alone at each distance from the beam started last
    fetch_turns('{7, 7, 0, 2, 5, 1, 6, 4, 3}, 9'b0);
    fetch_turns('{1, 1, 2, 4, 7, 6, 3, 7, 5}, 9'b111000010);

    // a strobe in the first cycle after rst_smp_n
    pulse_reset(1, 0, 0);
    chan.strobe(board.cycle + 1, epoch_now + 1);
    chan.strobe(board.cycle + 2 + STROBE_SPACING, epoch_now + 2);
    chan.wait_cycles(STROBE_SPACING + 4);
    recover_smp();
    read_registers(1);
    for (int b = 0; b < 8; b++)
      ring.write(schedule_address(b, 0, 3), board.memory[schedule_address(b, 0, 3)] | 32'h8000_0000);
    for (int b = 0; b < 8; b++)
      write_slot[b] = 1;
    set_enable(8'hFF);
    framer.feed_all(8'hFF, FEED_TARGET, 64);
    wait_fill(8'hFF, 60);
    settle();
    strobe(epoch_now + 1, 3);
    chan.wait_cycles(400);
  endtask

  // full-scale symbols rotated by multiples of 45 degrees
  task automatic test_saturation();
    swa_segment_t segment;
    int unsigned fraction[8];
    logic [31:0] frequency[8];
    fraction = '{0, 4194304, 2097152, 0, 4194304, 6291456, 0, 1};
    frequency = '{32'h2000_0000, 32'h2000_0000, 32'h6000_0000, 32'hE000_0000, 32'h2000_0000, 32'hA000_0000,
                  32'h0000_0000, 32'h1000_0000};
    start_up();
    for (int b = 0; b < 8; b++)
      framer.style[b] = b < 6 ? STYLE_EXTREME : STYLE_FULL;
    for (int b = 0; b < 8; b++) begin
      segment = make_segment(epoch_now + 1, symbols(6, fraction[b]), frequency[b], RATE_LIMIT);
      put_segment(b, segment);
      segment = make_segment(epoch_now + 2, symbols(b % 2 ? 2 : 12, fraction[b]), frequency[(b + 3) % 8], RATE_LIMIT);
      put_segment(b, segment);
    end
    set_enable(8'hFF);
    framer.feed_all(8'hFF, FEED_TARGET, 48);
    wait_fill(8'hFF, 40);
    settle();
    strobe(epoch_now + 1, 0);
    chan.wait_cycles(2500);
    strobe(epoch_now + 1, 4);
    chan.wait_cycles(2500);
    check(board.saturated_total > 0, "saturation test: the model saw no saturation");
    expect_register(REG_STATUS, 32'h1, 32'h1, "SATURATION");
    ring.write(REG_STATUS, 32'h1);
    read_registers(1);
  endtask

  // overflow, underflow, marks and discard
  task automatic test_flow_control();
    logic [31:0] value;
    swa_segment_t segment;
    longint at;

    start_up();
    setup_running(8'h0F, 8'h05, 40);

    // a starved beam underflows and holds, and its count is read while the pipeline is held off
    framer.feed(0, FEED_OFF);
    chan.wait_cycles(2000);
    at = board.cycle + 2;
    chan.holdoff(at, 240);
    chan.wait_until(at + 6);
    ring.read(REG_UNDERFLOW_COUNT, value);
    check(value > 100, $sformatf("underflow count %0d after starving beam 0", value));
    expect_register(REG_UNDERFLOW, 32'hFF, 32'h01, "UNDERFLOW");
    framer.feed(0, FEED_COUNT, 30);
    chan.wait_until(at + 250);
    framer.feed(0, FEED_TARGET, 40);
    expect_register(REG_OVERFLOW, 32'hFF, 32'h00, "OVERFLOW before any overflow");
    expect_register(REG_STATUS, 32'h8, 32'h8, "BEAM_FLAGS set by an underflow");
    chan.wait_cycles(1500);
    ring.write(REG_UNDERFLOW_COUNT, 32'h0);
    ring.write(REG_UNDERFLOW, 32'hFF);
    read_registers(1);
    expect_register(REG_STATUS, 32'h8, 32'h0, "BEAM_FLAGS once UNDERFLOW is cleared");

    // marks
    ring.write(REG_MARKS, {7'd0, 9'd100, 7'd0, 9'd30});
    framer.feed(1, FEED_TARGET, 18);
    framer.feed(2, FEED_TARGET, 60);
    framer.feed(3, FEED_TARGET, 140);
    chan.wait_cycles(3000);
    ring.write(REG_NEAR_EMPTY, 32'hFF);
    ring.write(REG_NEAR_FULL, 32'hFF);
    chan.wait_cycles(600);
    read_registers(1);
    expect_register(REG_NEAR_EMPTY, 32'h0E, 32'h02, "near empty below the low mark");
    expect_register(REG_NEAR_FULL, 32'h0E, 32'h08, "near full above the high mark");
    ring.write(REG_MARKS, MARKS_RESET);
    framer.feed_all(8'h0E, FEED_TARGET, 40);
    chan.wait_cycles(600);

    // words for a disabled beam are discarded
    framer.feed(5, FEED_COUNT, 10);
    chan.wait_cycles(300);
    expect_register(REG_DISCARD, 32'hFF, 32'h20, "DISCARD");

    // a full buffer stalls ingress and loses no word
    framer.feed_all(8'h0F, FEED_OFF);
    chan.wait_cycles(60);
    set_enable(8'h00);
    chan.wait_cycles(100);
    segment = make_segment(epoch_past, symbols(3, 0), random32(), RATE_LIMIT);
    write_slot[6] = 0;
    write_slot[7] = 0;
    put_segment(6, segment);
    set_enable(8'hC0);
    framer.feed(6, FEED_BURST);
    framer.feed(7, FEED_NOMINAL);
    chan.wait_cycles(2500);
    value = framer.stalled_cycles;
    chan.wait_cycles(200);
    check(framer.stalled_cycles - value > 150, "ingress did not stall on a full buffer");
    expect_register(REG_FILL + 6, 32'hFFFF, BUFFER_SYMBOLS, "FILL of the full beam");
    expect_register(REG_OVERFLOW, 32'hFF, 32'h40, "OVERFLOW");
    expect_register(REG_UNDERFLOW, 32'hFF, 32'h00, "UNDERFLOW before the overflow");
    expect_register(REG_STATUS, 32'h8, 32'h8, "BEAM_FLAGS set by an overflow");
    expect_register(REG_NEAR_FULL, 32'h40, 32'h40, "NEAR_FULL of the full beam");
    strobe(epoch_now + 1, 2);
    chan.wait_cycles(200);
    framer.feed(6, FEED_TARGET, 200);
    chan.wait_cycles(4000);
    segment = make_segment(epoch_past, symbols(4, 12345), random32(), RATE_LIMIT);
    put_segment(7, segment);
    framer.feed(7, FEED_TARGET, 64);
    settle();
    strobe(epoch_now + 1, 5);
    chan.wait_cycles(1500);
    read_registers(1);
    expect_register(REG_STATUS, 32'h8, 32'h8, "BEAM_FLAGS before OVERFLOW is cleared");
    ring.write(REG_OVERFLOW, 32'hFF);
    expect_register(REG_STATUS, 32'h8, 32'h0, "BEAM_FLAGS once OVERFLOW is cleared");
  endtask

  // passes that move by none or by two symbols next to the preroll, underflow at a start and in mid-run, and every
  // sticky bit of the beams set and then cleared alone
  task automatic test_directed();
    swa_segment_t segment;
    int unsigned whole[8];
    int unsigned fraction[8];
    int unsigned target[8];
    longint at;
    int unsigned address;

    start_up();

    // words for disabled beams
    framer.feed_all(8'hFF, FEED_COUNT, 1);
    chan.wait_cycles(120);

    // a fraction of 1 leaves mu just under one and one of 2^23 - 1 just over zero, so the first pass on the
    // second segment moves by two symbols while 1, 2, 4 or no zeros are left, or by none
    whole = '{6, 7, 9, 5, 3, 4, 0, 0};
    fraction = '{1, 1, 1, 1, (1 << 23) - 1, (1 << 23) - 1, 0, 0};
    target = '{0, 0, 0, 0, 40, 40, 0, 0};
    for (int b = 0; b < 8; b++) begin
      segment = make_segment(epoch_now + 1, symbols(whole[b], fraction[b]), random32(), RATE_LIMIT);
      put_segment(b, segment);
      segment = make_segment(epoch_now + 2, symbols(target[b], 0), random32(), RATE_LIMIT);
      put_segment(b, segment);
    end

    // two symbols for every beam but beam 6, which starts empty
    set_enable(8'hFF);
    framer.feed_all(8'hBF, FEED_COUNT, 1);
    chan.wait_cycles(100);
    settle();
    at = board.cycle + 8;
    chan.strobe(at, epoch_now + 1);
    chan.strobe(at + STROBE_SPACING, epoch_now + 2);
    epoch_now = epoch_now + 2;
    // every beam underflows in nearly every pass, long enough for each count to pass 1,024
    chan.wait_until(at + STROBE_SPACING + 8600);
    for (int b = 0; b < 8; b++) begin
      logic [31:0] count;
      ring.read(REG_UNDERFLOW_COUNT + b, count);
      check(count > 1024, $sformatf("directed: beam %0d underflowed only %0d times", b, count));
    end
    read_registers(1);
    check(board.advance_zero_total > 0, "directed: no pass moved by no symbol");
    check(board.double_preroll_one_total > 0, "directed: no pass moved by two symbols with one zero left");
    check(board.double_preroll_more_total > 0, "directed: no pass moved by two symbols with two or more zeros left");
    check(board.underflow_start_total > 0, "directed: no underflow at a start");
    check(board.underflow_run_total > 0, "directed: no underflow in mid-run");

    // a realignment, then every beam stopped so that no flag is raised again
    at = beam_cycle(board.cycle + 4, 3);
    chan.force_slot(at);
    chan.wait_until(at + 30);
    set_enable(8'h00);
    chan.wait_cycles(100);
    expect_register(REG_STATUS, 32'h7, 32'h2, "SLOT_REALIGN");
    expect_register(REG_START_SHORT, 32'hFF, 32'hFF, "START_SHORT of every beam");
    expect_register(REG_UNDERFLOW, 32'hFF, 32'hFF, "UNDERFLOW of every beam");
    expect_register(REG_NEAR_EMPTY, 32'hFF, 32'hFF, "NEAR_EMPTY of every beam");
    expect_register(REG_DISCARD, 32'hFF, 32'hFF, "DISCARD of every beam");

    // priming beams above a low high mark
    ring.write(REG_MARKS, {7'd0, 9'd16, 7'd0, 9'd16});
    set_enable(8'hFF);
    framer.feed_all(8'hFF, FEED_COUNT, 12);
    chan.wait_cycles(300);
    read_registers(1);
    set_enable(8'h00);
    ring.write(REG_MARKS, MARKS_RESET);
    chan.wait_cycles(100);
    expect_register(REG_NEAR_FULL, 32'hFF, 32'hFF, "NEAR_FULL of every beam");

    // each buffer filled in turn, with two words more than it holds, so that one waits at the head
    for (int b = 0; b < 8; b++) begin
      set_enable(8'h01 << b);
      framer.feed(b, FEED_COUNT, BUFFER_SYMBOLS / 2 + 2);
      while (framer.words_left[b] > 0 || framer.ing_valid)
        chan.wait_cycles(8);
      chan.wait_cycles(40);
      expect_register(REG_FILL + b, 32'hFFFF, BUFFER_SYMBOLS, "FILL of a full priming beam");
      expect_register(REG_OVERFLOW, 32'h01 << b, 32'h01 << b, "OVERFLOW of the full beam");
      set_enable(8'h00);
      chan.wait_cycles(80);
    end
    read_registers(1);

    // each sticky bit cleared alone
    ring.write(REG_STATUS, 32'h5);
    expect_register(REG_STATUS, 32'h7, 32'h2, "SLOT_REALIGN after clearing the other bits");
    ring.write(REG_STATUS, 32'h2);
    expect_register(REG_STATUS, 32'h7, 32'h0, "STATUS after clearing SLOT_REALIGN");
    ring.write(REG_STATUS, 32'h8);
    expect_register(REG_STATUS, 32'h8, 32'h8, "BEAM_FLAGS after a write of 1 to it");
    for (address = REG_OVERFLOW; address <= REG_DISCARD; address++) begin
      expect_register(address, 32'hFF, 32'hFF, "sticky bits before they are cleared");
      for (int k = 0; k < 8; k++) begin
        ring.write(address, 32'h1 << k);
        expect_register(address, 32'hFF, 32'hFF << (k + 1), $sformatf("sticky bits after clearing bit %0d", k));
        if (address <= REG_UNDERFLOW)
          expect_register(REG_STATUS, 32'h8, address == REG_UNDERFLOW && k == 7 ? 32'h0 : 32'h8,
                          $sformatf("BEAM_FLAGS after clearing bit %0d of register %h", k, address));
      end
    end
    ring.write(REG_STATUS, 32'h8);
    expect_register(REG_STATUS, 32'h8, 32'h0, "BEAM_FLAGS after a write of 1 to it");

    // a beam enabled during a hold-off stays in restart until its pass through the apply stage, so words for it
    // are discarded until then
    for (int b = 0; b < 8; b++) begin
      ring.write(REG_DISCARD, 32'hFF);
      at = board.cycle + 3;
      chan.holdoff(at, 400);
      chan.wait_until(at + 3);
      board.restart_held[b] = 1;
      set_enable(8'h01 << b);
      framer.feed(b, FEED_COUNT, 4);
      while (framer.words_left[b] > 0 || framer.ing_valid)
        chan.wait_cycles(8);
      chan.wait_cycles(30);
      expect_register(REG_DISCARD, 32'hFF, 32'h01 << b, "DISCARD of a beam restarted in a hold-off");
      expect_register(REG_FILL + b, 32'hFFFF, 32'h0, "FILL of a beam restarted in a hold-off");
      check(board.cycle < at + 400, $sformatf("cycle %0d: the restart of beam %0d was checked after the hold-off", board.cycle, b));
      board.restart_held[b] = 0;
      chan.wait_until(at + 420);
      set_enable(8'h00);
      chan.wait_cycles(80);
    end

    for (int b = 0; b < 8; b++)
      ring.write(REG_UNDERFLOW_COUNT + b, 32'(b));
    read_registers(1);
  endtask

  // long run of hold-offs
  task automatic test_long_holdoff();
    longint finish_at;
    longint next_segment;
    int unsigned length;
    longint at;

    start_up();
    framer.idle_percent = 20;
    setup_running(8'hFF, 8'h3C, 96);
    finish_at = board.cycle + 70000;
    next_segment = board.cycle + 6000;
    while (board.cycle < finish_at) begin
      length = random_range(1, 20);
      at = board.cycle + random_range(2, 24);
      chan.holdoff(at, length);
      chan.wait_until(at + length);
      if (board.cycle > next_segment && !ring.busy()) begin
        // the background sequence draws from a stream of its own, because it wakes with the hold-off loop
        fork
          begin
            program_next(8'hFF, epoch_past, STREAM_READS);
            settle();
            chan.strobe(board.cycle + random_range(2, 30, STREAM_READS), epoch_now + 1);
            epoch_now = epoch_now + 1;
          end
        join_none
        next_segment = board.cycle + 6000;
      end
    end
    ring.wait_idle();
    chan.wait_cycles(200);
    check(chan.held_total > 20000, $sformatf("only %0d cycles held off", chan.held_total));
    read_registers(1);
  endtask

  initial begin
    real period;
    int unsigned seed_value;
    real limit;
    if ($value$plusargs("period_ns=%f", period))
      smp_period = period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed = seed_value;
    seed_random(seed);
    error_count = 0;
    check_count = 0;
    traffic_on = 0;
    board = new(smp_period, N_TAPS);
    begin
      string trace;
      int first;
      int last;
      if ($value$plusargs("trace=%s", trace) && $sscanf(trace, "%d:%d", first, last) == 2) begin
        board.trace_first = first;
        board.trace_last = last;
      end
    end
    $display("%s: seed %0d, clk_smp %0.3f ns, %0d taps", test_name, seed, smp_period, N_TAPS);
    limit = test_name == "long_holdoff" ? 2.0e6 : 1.5e6;
    fork
      run_clock(clk_smp, smp_period, 1.0 + real'(random_range(0, 12000)) / 1000.0);
      run_clock(clk_ing, ing_period, 1.0 + real'(random_range(0, 15000)) / 1000.0);
      run_clock(clk_ring, ring_period, 1.0 + real'(random_range(0, 49000)) / 1000.0);
      run_scan_clock();
      watchdog(limit);
    join_none
    test_ready = 1;
  end

  // one process for each test, so that each is compiled on its own
  initial begin
    wait (test_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "resets") begin
      test_resets();
      finish_bench();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "holdoff") begin
      test_holdoff();
      finish_bench();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "boundary") begin
      test_boundary();
      finish_bench();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "late_refill") begin
      test_late_refill();
      finish_bench();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "priming") begin
      test_priming();
      finish_bench();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "ring") begin
      test_ring();
      finish_bench();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "segments") begin
      test_segments();
      finish_bench();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "saturation") begin
      test_saturation();
      finish_bench();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "flow_control") begin
      test_flow_control();
      finish_bench();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "directed") begin
      test_directed();
      finish_bench();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "long_holdoff") begin
      test_long_holdoff();
      finish_bench();
    end
  end

  initial begin
    wait (test_ready);
    #1;
    if (!(test_name inside {"workload", "resets", "holdoff", "boundary", "late_refill", "priming", "ring", "segments", "saturation",
                            "flow_control", "directed", "long_holdoff"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

endmodule
