`timescale 1ns/1ps

package swa_tb_board_pkg;

  import swa_model_pkg::*;
  import swa_tb_pkg::*;

  // fetch state of a beam's next segment
  localparam int unsigned FETCH_NONE = 0;
  localparam int unsigned FETCH_WAIT = 1;
  localparam int unsigned FETCH_BUSY = 2;
  localparam int unsigned FETCH_HELD = 3;
  localparam int unsigned FETCH_VAGUE = 4;

  localparam int unsigned WAIT_NO = 0;
  localparam int unsigned WAIT_YES = 1;
  localparam int unsigned WAIT_UNSURE = 2;

  typedef struct {
    int unsigned beam;
    bit valid;
    logic [31:0] sample;
    bit optional;
    bit first;
    bit late;
    longint strobe;
    bit underflow;
    bit saturated;
    longint issued;
  } slot_t;

  typedef struct {
    bit range;
    logic [31:0] must;
    logic [31:0] may;
    longint low;
    longint high;
    bit known;
  } expect_t;

  typedef struct {
    logic [15:0][7:0] bytes;
    logic [15:0][7:0] out_bytes;
    int unsigned length;
    int unsigned gap;
    real start_after_ns;
    bit own;
    bit is_read;
    int unsigned address;
    logic [31:0] data;
    longint open_cycle;
    bit started;
    longint start_cycle;
    bit opened;
    bit snapped;
    expect_t expect_open;
    expect_t expect_late;
    bit ring_down_start;
    bit smp_down_all;
    bit smp_touched;
    bit touched;
    bit done;
    bit served;
    bit late;
    bit voided;
    logic [31:0] read_data;
    bit urgent;
  } frame_t;

  class swa_tb_board;

    longint cycle;
    real period_ns;
    longint trace_first;
    longint trace_last;
    int unsigned taps;
    bit checks_on;

    // beams
    swa_beam_model model[8];
    bit enabled[8];
    bit stopping[8];
    bit stop_seen[8];
    longint stop_until[8];
    bit enable_changing;
    // set by a test that enables the beam while it holds the pipeline off, so that the restart cannot end
    bit restart_held[8];
    logic [7:0] enable_next;
    longint running_change[8];

    // streams
    int unsigned stream[8];
    int unsigned accepted[8];
    int unsigned pushed[8];
    bit hold_push[8];
    int unsigned lost_words[8];
    logic [63:0] held_word[8][$];
    longint held_order[8][$];
    longint accept_cycle[8][$];
    longint accept_order;
    int unsigned recent_beams[$];
    bit fill_unsure[8];
    longint stall_until;

    // consumption
    longint consumed_total[8];
    longint consumed_before[8];
    logic [15:0] consumed_view[8];

    // port timing
    bit in_reset;
    bit reset_done;
    longint reset_cycle;
    longint reset_release;
    bit phase_known;
    longint align_cycle;
    int unsigned port_beam_next;
    int unsigned apply_beam_next;
    bit hold_last;
    bit hold_before;
    longint realign_start;
    int unsigned realign_left;
    slot_t flight[$];
    bit slot_present;
    slot_t slot_now;
    longint advance_count;
    longint stop_count;
    bit double_next[8];
    longint last_issue[8];

    // strobes and segments
    logic [31:0] memory[256];
    bit memory_known[256];
    bit memory_changing[256];
    bit segment_valid[8][8];
    int unsigned next_index[8];
    longint index_change[8];
    bit pending[8];
    bit pending_late[8];
    longint pending_from[8];
    longint pending_strobe[8];
    longint pending_clear[8];
    swa_segment_t pending_segment[8];
    longint last_strobe;
    longint last_apply[8];
    bit strobe_phase_open;
    int unsigned applies;
    int unsigned late_applies;
    int unsigned refill_late_events;
    int unsigned arrivals_after_strobe;
    int unsigned arrivals_at_strobe;
    logic [31:0] memory_incoming[256];

    // fetch engine
    bit engine_exact;
    longint engine_free;
    logic [7:0] engine_last;
    int unsigned fetch_state[8];
    longint fetch_start[8];
    logic [7:0] fetch_after[8];
    longint fetch_not_before[8];
    longint fetch_ready_by[8];
    longint restart_until[8];
    longint restart_stop_base[8];
    bit following[8];
    logic [31:0] follow_epoch[8];
    longint follow_strobe[8];

    // registers
    logic [8:0] low_mark;
    logic [8:0] high_mark;
    logic [8:0] low_mark_old;
    logic [8:0] high_mark_old;
    bit marks_changing;
    longint sticky_may[56];
    longint sticky_must[56];
    longint sticky_last[56];
    longint holdoff_sure;
    int unsigned underflow_issued[8];
    int unsigned underflow_shown[8];
    bit underflow_count_known[8];

    // figures
    int unsigned latency_max;
    int unsigned latency_count;
    logic [7:0] phases_seen;
    longint window_start;
    longint window_end;
    longint window_valid;
    longint valid_total;
    int unsigned saturated_total;
    int unsigned underflow_total;
    int unsigned double_total;
    int unsigned realign_total;
    int unsigned realign_decided_total;
    int unsigned realign_absorbed_total;
    int unsigned advance_zero_total;
    int unsigned double_preroll_one_total;
    int unsigned double_preroll_more_total;
    int unsigned underflow_start_total;
    int unsigned underflow_run_total;
    int unsigned reset_window_total;

    function new(real period, int unsigned n_taps);
      period_ns = period;
      taps = n_taps;
      cycle = 0;
      checks_on = 0;
      trace_first = NEVER;
      trace_last = -1;
      for (int b = 0; b < 8; b++)
        model[b] = new();
      for (int a = 0; a < 256; a++) begin
        memory[a] = 0;
        memory_known[a] = 0;
        memory_changing[a] = 0;
        memory_incoming[a] = 0;
      end
      latency_max = 0;
      latency_count = 0;
      phases_seen = 0;
      window_start = NEVER;
      window_end = NEVER;
      window_valid = 0;
      valid_total = 0;
      saturated_total = 0;
      underflow_total = 0;
      double_total = 0;
      realign_total = 0;
      realign_decided_total = 0;
      realign_absorbed_total = 0;
      advance_zero_total = 0;
      double_preroll_one_total = 0;
      double_preroll_more_total = 0;
      underflow_start_total = 0;
      underflow_run_total = 0;
      reset_window_total = 0;
      applies = 0;
      late_applies = 0;
      refill_late_events = 0;
      arrivals_after_strobe = 0;
      arrivals_at_strobe = 0;
      accept_order = 0;
      stall_until = -1;
      enable_changing = 0;
      marks_changing = 0;
      reset_state();
      in_reset = 1;
      reset_done = 1;
      reset_cycle = 0;
      reset_release = 0;
    endfunction

    function string where();
      return $sformatf("cycle %0d", cycle);
    endfunction

    // state after rst_smp_n, and at time zero
    function void reset_state();
      phase_known = 0;
      align_cycle = NEVER;
      slot_present = 0;
      flight.delete();
      hold_last = 0;
      hold_before = 0;
      realign_left = 0;
      realign_start = NEVER;
      last_strobe = -1000;
      strobe_phase_open = 0;
      low_mark = 9'd16;
      high_mark = 9'd496;
      low_mark_old = low_mark;
      high_mark_old = high_mark;
      for (int b = 0; b < 8; b++) begin
        model[b].restart();
        enabled[b] = 0;
        stopping[b] = 0;
        restart_held[b] = 0;
        stop_seen[b] = 0;
        stop_until[b] = -1;
        running_change[b] = cycle;
        stream[b]++;
        accepted[b] = 0;
        pushed[b] = 0;
        hold_push[b] = 0;
        lost_words[b] = 0;
        held_word[b].delete();
        held_order[b].delete();
        accept_cycle[b].delete();
        fill_unsure[b] = 0;
        consumed_total[b] = 0;
        consumed_before[b] = 0;
        consumed_view[b] = 0;
        double_next[b] = 0;
        last_issue[b] = -1;
        next_index[b] = 0;
        index_change[b] = cycle;
        fetch_state[b] = FETCH_NONE;
        fetch_start[b] = -1000;
        fetch_after[b] = 0;
        fetch_not_before[b] = NEVER;
        fetch_ready_by[b] = NEVER;
        restart_until[b] = -1000;
        restart_stop_base[b] = 0;
        following[b] = 0;
        pending[b] = 0;
        pending_late[b] = 0;
        pending_clear[b] = -1000;
        last_apply[b] = -1000;
        underflow_issued[b] = 0;
        underflow_shown[b] = 0;
        underflow_count_known[b] = 1;
        for (int s = 0; s < 8; s++)
          segment_valid[b][s] = 0;
      end
      recent_beams.delete();
      for (int i = 0; i < 56; i++) begin
        sticky_may[i] = NEVER;
        sticky_must[i] = NEVER;
        sticky_last[i] = -1;
      end
      holdoff_sure = -1000;
      engine_exact = 1;
      engine_free = cycle;
      engine_last = 8'h80;
    endfunction

    // sticky flags, STATUS bits 0 to 4 and then one register of eight beam bits each. STATUS.BEAM_FLAGS has no
    // entry of its own, because it reads the OVERFLOW and UNDERFLOW entries.
    function int unsigned sticky_index(int unsigned address, int unsigned bit_index);
      return (address - REG_STATUS) * 8 + bit_index;
    endfunction

    function void sticky_event(int unsigned address, int unsigned bit_index, longint may_cycle, longint must_cycle);
      int unsigned i;
      i = sticky_index(address, bit_index);
      if (may_cycle < sticky_may[i])
        sticky_may[i] = may_cycle;
      if (must_cycle < sticky_must[i])
        sticky_must[i] = must_cycle;
      if (cycle > sticky_last[i])
        sticky_last[i] = cycle;
    endfunction

    function void sticky_clear(int unsigned address, logic [31:0] bits, longint open_cycle);
      int unsigned i;
      for (int k = 0; k < 8; k++) begin
        if (!bits[k])
          continue;
        i = sticky_index(address, k);
        sticky_must[i] = NEVER;
        sticky_may[i] = (sticky_last[i] >= open_cycle - 4) ? open_cycle : NEVER;
        // a hold-off after the write's latest access cycle sets the bit again
        if (address == REG_STATUS && k == STATUS_HOLD_OFF && holdoff_sure >= open_cycle + longint'(ACCESS_LATEST))
          sticky_must[i] = holdoff_sure + 2;
      end
    endfunction

    // fill of a beam's buffer, as bounds
    function void fill_bounds(int unsigned b, output longint low, output longint high);
      longint landed;
      landed = written_low(b);
      high = longint'(accepted[b]) - consumed_before[b];
      low = landed - consumed_total[b];
      if (fill_unsure[b])
        low = -1000;
    endfunction

    // symbols of the beam that have surely reached its buffer
    function longint written_low(int unsigned b);
      longint fifo_bound;
      longint time_bound;
      int unsigned in_fifo;
      int unsigned late_words;
      in_fifo = 0;
      foreach (recent_beams[i])
        if (recent_beams[i] == b)
          in_fifo++;
      fifo_bound = longint'(accepted[b]) - 2 * longint'(in_fifo);
      late_words = 0;
      for (int i = 0; i < accept_cycle[b].size(); i++)
        if (accept_cycle[b][i] > cycle - 24)
          late_words++;
      time_bound = longint'(accepted[b]) - 2 * longint'(late_words);
      return (cycle < stall_until || time_bound < fifo_bound) ? fifo_bound : time_bound;
    endfunction

    // ingress
    // a word taken next to a reset may be lost, and one taken with a reset low at the pin is lost
    function void accept_word(int unsigned b, logic [63:0] word, bit in_doubt, bit lost);
      if (lost) begin
        if (enabled[b])
          lost_words[b]++;
        return;
      end
      if (enable_changing && enable_next[b] != enabled[b]) begin
        fail($sformatf("%s: bench word for beam %0d while its ENABLE bit changes", where(), b));
        return;
      end
      if (!enabled[b] || restart_held[b]) begin
        sticky_event(REG_DISCARD, b, cycle, (stopping[b] || in_doubt || in_reset || cycle - reset_release < 8) ? NEVER : cycle + 24);
        return;
      end
      accept_order++;
      recent_beams.push_back(b);
      if (recent_beams.size() > FIFO_WORDS + 2)
        void'(recent_beams.pop_front());
      accept_cycle[b].push_back(cycle);
      if (accept_cycle[b].size() > 16)
        void'(accept_cycle[b].pop_front());
      accepted[b] += 2;
      if (hold_push[b]) begin
        held_word[b].push_back(word);
        held_order[b].push_back(accept_order);
      end else begin
        model[b].push_symbol(word[31:0]);
        model[b].push_symbol(word[63:32]);
        pushed[b] += 2;
      end
    endfunction

    // words held back around an ingress reset, then dropped or passed to the model
    function void drop_held(int unsigned b, int unsigned first, int unsigned count);
      for (int unsigned k = 0; k < count; k++) begin
        held_word[b].delete(first);
        held_order[b].delete(first);
      end
      accepted[b] -= 2 * count;
    endfunction

    function void release_held(int unsigned b);
      for (int unsigned i = 0; i < held_word[b].size(); i++) begin
        model[b].push_symbol(held_word[b][i][31:0]);
        model[b].push_symbol(held_word[b][i][63:32]);
        pushed[b] += 2;
      end
      held_word[b].delete();
      held_order[b].delete();
      hold_push[b] = 0;
      fill_unsure[b] = 0;
      accept_cycle[b].delete();
      recent_beams.delete();
    endfunction

    // register writes, as the ring host sees them
    function void write_open(int unsigned address, logic [31:0] data);
      if (address < 256) begin
        memory_changing[address] = 1;
        memory_incoming[address] = data;
      end else if (address == REG_ENABLE) begin
        enable_changing = 1;
        for (int b = 0; b < 8; b++) begin
          enable_next[b] = data[b];
          // from here on the beam may stop at any slot, and its words still in the FIFO may be discarded
          if (!data[b] && enabled[b] && !stopping[b]) begin
            stopping[b] = 1;
            stop_seen[b] = 0;
            stop_until[b] = NEVER;
            if (written_low(b) < longint'(accepted[b]))
              sticky_event(REG_DISCARD, b, cycle, NEVER);
          end
        end
      end else if (address == REG_MARKS) begin
        marks_changing = 1;
        low_mark_old = low_mark;
        high_mark_old = high_mark;
      end
    endfunction

    function void write_void(int unsigned address);
      if (address < 256) begin
        memory_changing[address] = 0;
        memory_known[address] = 0;
      end else if (address == REG_ENABLE) begin
        enable_changing = 0;
        for (int b = 0; b < 8; b++)
          if (stopping[b] && stop_until[b] == NEVER)
            stop_until[b] = cycle + 2 * PORT_ADVANCES + 16;
      end
      else if (address == REG_MARKS)
        marks_changing = 0;
    endfunction

    function void write_done(int unsigned address, logic [31:0] data, longint open_cycle);
      int unsigned b;
      int unsigned s;
      if (address < 256) begin
        b = address / 32;
        s = (address / 4) % 8;
        memory[address] = data;
        memory_known[address] = 1;
        memory_changing[address] = 0;
        if (pending[b] && s == next_index[b]) begin
          if (address % 4 == 3)
            fail($sformatf("%s: bench wrote the valid word of beam %0d's pending segment", where(), b));
          return;
        end
        if (address % 4 == 3)
          segment_valid[b][s] = data[31];
      end else if (address == REG_ENABLE) begin
        enable_changing = 0;
        for (b = 0; b < 8; b++) begin
          if (data[b] && !enabled[b]) begin
            if (stopping[b])
              fail($sformatf("%s: bench enabled beam %0d while it still drains", where(), b));
            enabled[b] = 1;
            model[b].restart();
            stream[b]++;
            accepted[b] = 0;
            pushed[b] = 0;
            accept_cycle[b].delete();
            consumed_total[b] = 0;
            consumed_before[b] = 0;
            consumed_view[b] = 0;
            next_index[b] = 0;
            index_change[b] = cycle;
            running_change[b] = cycle;
            // the restart ends at the beam's next pass through the apply stage, after the write has landed
            fetch_state[b] = FETCH_NONE;
            following[b] = 0;
            restart_until[b] = cycle + 8;
            restart_stop_base[b] = stop_count;
          end else if (!data[b] && enabled[b]) begin
            enabled[b] = 0;
            if (!stopping[b])
              stop_seen[b] = 0;
            stopping[b] = 1;
            stop_until[b] = cycle + 2 * PORT_ADVANCES + 16;
            running_change[b] = cycle;
            fetch_state[b] = FETCH_NONE;
            following[b] = 0;
            if (pending[b])
              fail($sformatf("%s: bench disabled beam %0d with a pending apply", where(), b));
          end
        end
      end else if (address == REG_MARKS) begin
        marks_changing = 0;
        low_mark = data[8:0];
        high_mark = data[24:16];
      end else if (address >= REG_STATUS && address <= REG_DISCARD) begin
        sticky_clear(address, data, open_cycle);
      end else if (address >= REG_UNDERFLOW_COUNT && address < REG_UNDERFLOW_COUNT + 8) begin
        b = address - REG_UNDERFLOW_COUNT;
        underflow_issued[b] = 0;
        underflow_shown[b] = 0;
        underflow_count_known[b] = (cycle - last_issue[b] > 3 * PORT_ADVANCES) || !model[b].running();
      end
    endfunction

    // expected register contents at cycle t
    function expect_t expect_at(int unsigned address, longint t);
      expect_t e;
      longint low;
      longint high;
      int unsigned i;
      e.range = 0;
      e.must = 0;
      e.may = 0;
      e.low = 0;
      e.high = 0;
      e.known = 1;
      if (address < 256) begin
        if (!memory_known[address] || memory_changing[address])
          e.known = 0;
        e.must = memory[address];
        e.may = memory[address];
        if (address % 4 == 3) begin
          e.must[31:23] = 0;
          e.may[31] = 1;
          e.may[30:23] = 0;
        end
      end else if (address == REG_ID) begin
        e.must = ID_VALUE;
        e.may = ID_VALUE;
      end else if (address == REG_ENABLE) begin
        for (int b = 0; b < 8; b++) begin
          e.must[b] = enabled[b] && !(enable_changing && !enable_next[b]);
          e.may[b] = enabled[b] || (enable_changing && enable_next[b]);
        end
      end else if (address == REG_MARKS) begin
        e.must = {7'd0, high_mark, 7'd0, low_mark};
        e.may = e.must;
        if (marks_changing)
          e.known = 0;
      end else if (address >= REG_STATUS && address <= REG_DISCARD) begin
        for (int k = 0; k < 8; k++) begin
          if (address == REG_STATUS && (k == STATUS_BEAM_FLAGS || k > STATUS_HOLD_OFF))
            continue;
          i = sticky_index(address, k);
          e.must[k] = sticky_must[i] <= t;
          e.may[k] = sticky_may[i] <= t;
        end
        if (address == REG_STATUS)
          for (int k = 0; k < 16; k++) begin
            i = sticky_index(k < 8 ? REG_OVERFLOW : REG_UNDERFLOW, k % 8);
            e.must[STATUS_BEAM_FLAGS] |= sticky_must[i] <= t;
            e.may[STATUS_BEAM_FLAGS] |= sticky_may[i] <= t;
          end
      end else if (address == REG_BEAM_STATE) begin
        for (int b = 0; b < 8; b++) begin
          bit run;
          bit fuzzy;
          run = (enabled[b] || stopping[b]) && model[b].running();
          fuzzy = stopping[b] || (t - running_change[b] < 24 && t - running_change[b] > -24);
          e.must[b] = run && !fuzzy;
          e.may[b] = run || fuzzy;
          e.may[8 + b] = pending[b] || (t - pending_clear[b] < 24);
          e.must[8 + b] = 0;
          if (enabled[b] && segment_valid[b][next_index[b]] && !pending[b] && t - pending_clear[b] > 24) begin
            e.must[16 + b] = surely_held(b, t);
            e.may[16 + b] = 1;
          end else begin
            e.must[16 + b] = 0;
            e.may[16 + b] = pending[b] || (t - pending_clear[b] <= 24) || (enabled[b] && segment_valid[b][next_index[b]])
                            || stopping[b];
          end
        end
      end else if (address >= REG_FILL && address < REG_FILL + 8) begin
        int unsigned b;
        b = address - REG_FILL;
        e.range = 1;
        e.low = 0;
        e.high = 0;
        if (enabled[b]) begin
          fill_bounds(b, low, high);
          e.low = enable_changing && !enable_next[b] ? 0 : low - 1;
          e.high = high + 1;
        end
      end else if (address >= REG_UNDERFLOW_COUNT && address < REG_UNDERFLOW_COUNT + 8) begin
        int unsigned b;
        b = address - REG_UNDERFLOW_COUNT;
        e.range = 1;
        e.low = underflow_shown[b] > 65535 ? 65535 : underflow_shown[b];
        e.high = underflow_issued[b] > 65535 ? 65535 : underflow_issued[b];
        e.known = underflow_count_known[b];
      end else if (address >= REG_SEGMENT_INDEX && address < REG_SEGMENT_INDEX + 8) begin
        int unsigned b;
        b = address - REG_SEGMENT_INDEX;
        e.must = next_index[b];
        e.may = next_index[b];
        if (t - index_change[b] < 24 || stopping[b])
          e.known = 0;
      end
      return e;
    endfunction

    // output port and pipeline, once per cycle of clk_smp
    function void cycle_end(bit reset_low, bit holdoff, bit slot_request, bit strobe, logic [31:0] epoch,
                            logic out_valid, logic [2:0] out_beam, logic [31:0] out_sample);
      bit stop;
      bit advance;
      bit grace;
      slot_t issued;
      grace = 0;
      if (reset_low) begin
        if (!in_reset) begin
          in_reset = 1;
          reset_cycle = cycle;
          reset_done = 0;
        end
        // the port's registers load as before until the synchronized reset reaches them
        if (cycle > reset_cycle + RESET_PORT_CYCLES) begin
          if (!reset_done) begin
            reset_state();
            reset_done = 1;
          end
          if (checks_on && (out_valid !== 1'b0 || out_beam !== 3'd0 || out_sample !== 32'd0))
            fail($sformatf("%s: channelizer output not idle in reset (valid %b beam %0d sample %h)", where(), out_valid, out_beam, out_sample));
          hold_before = hold_last;
          hold_last = holdoff;
          cycle++;
          return;
        end
        grace = cycle > reset_cycle;
      end else if (in_reset) begin
        if (!reset_done) begin
          reset_state();
          reset_done = 1;
        end
        reset_release = cycle;
        in_reset = 0;
      end

      if (cycle >= trace_first && cycle <= trace_last)
        $display("trace %0d: hold %b slot %b strobe %b | port valid %b beam %0d %h | expect %s beam %0d valid %b %h | realign %0d",
                 cycle, holdoff, slot_request, strobe, out_valid, out_beam, out_sample, slot_present ? "slot" : "none",
                 slot_now.beam, slot_now.valid, slot_now.sample, realign_left);
      check_output(out_valid, out_beam, out_sample, grace);

      // STATUS.HOLD_OFF, which the logic can miss in the first cycles after its reset
      if (holdoff) begin
        sticky_event(REG_STATUS, STATUS_HOLD_OFF, cycle + 2, cycle >= reset_release + 3 ? cycle + 2 : NEVER);
        if (cycle >= reset_release + 3)
          holdoff_sure = cycle;
      end

      if (slot_request) begin
        if (!phase_known) begin
          if (align_cycle == NEVER) begin
            align_cycle = cycle;
            sticky_event(REG_STATUS, STATUS_SLOT_REALIGN, cycle, NEVER);
          end
        end else begin
          int decided;
          int unsigned stops;
          // stops already decided: this cycle's, the hold-off register's and the stop counter's
          decided = int'(hold_before) + int'(hold_last) + int'(realign_left);
          stops = unsigned'(((int'(port_beam_next) - 1 - decided) % 8 + 8) % 8);
          if (decided > 0)
            realign_decided_total++;
          if (stops == 0 && realign_left > 0)
            realign_absorbed_total++;
          if (stops != 0) begin
            sticky_event(REG_STATUS, STATUS_SLOT_REALIGN, cycle, cycle + 6);
            realign_total++;
            if (realign_left == 0)
              realign_start = cycle + 2;
            realign_left += stops;
          end
        end
      end

      if (strobe)
        take_strobe(epoch);

      stop = hold_before;
      if (!hold_before && realign_left > 0 && cycle >= realign_start) begin
        stop = 1;
        realign_left--;
      end
      advance = !stop;

      if (phase_known) begin
        if (advance) begin
          advance_count++;
          issued = issue(apply_beam_next);
          apply_beam_next = (apply_beam_next + 1) % 8;
          flight.push_back(issued);
          if (flight.size() >= PORT_ADVANCES) begin
            slot_now = flight.pop_front();
            slot_present = 1;
            port_beam_next = (slot_now.beam + 1) % 8;
          end else
            slot_present = 0;
        end else begin
          stop_count++;
          slot_present = 0;
        end
      end else if (align_cycle != NEVER) begin
        if (holdoff || hold_last)
          fail($sformatf("%s: bench drove chn_holdoff while the slot phase was being set", where()));
        if (cycle == align_cycle + 9)
          set_phase();
      end

      fetch_step();

      for (int b = 0; b < 8; b++)
        if (stopping[b] && cycle > stop_until[b])
          stopping[b] = 0;

      track_fill();
      hold_before = hold_last;
      hold_last = holdoff;
      cycle++;
    endfunction

    // after a chn_slot with the phase unknown, the port shows beam 0 sixteen cycles later
    function void set_phase();
      slot_t idle;
      idle.valid = 0;
      idle.sample = 0;
      idle.optional = 0;
      idle.first = 0;
      idle.late = 0;
      idle.strobe = 0;
      idle.underflow = 0;
      idle.saturated = 0;
      idle.issued = cycle;
      for (int b = 0; b < 8; b++)
        if (enabled[b] || stopping[b])
          fail($sformatf("%s: bench set the slot phase with beam %0d enabled", where(), b));
      phase_known = 1;
      flight.delete();
      slot_present = 1;
      slot_now = idle;
      slot_now.beam = 2;
      for (int k = 0; k < PORT_ADVANCES - 1; k++) begin
        idle.beam = (3 + k) % 8;
        flight.push_back(idle);
      end
      port_beam_next = 3;
      apply_beam_next = (2 + PORT_ADVANCES) % 8;
    endfunction

    // in the cycles before a reset reaches the port, an idle port is allowed too
    function void check_output(logic out_valid, logic [2:0] out_beam, logic [31:0] out_sample, bit grace);
      bit idle;
      idle = out_valid === 1'b0 && out_beam === 3'd0 && out_sample === 32'd0;
      if (!checks_on)
        return;
      check_count++;
      if (grace && idle)
        return;
      if (!phase_known || !slot_present) begin
        if (!idle)
          fail($sformatf("%s: output in a cycle without a slot (valid %b beam %0d sample %h)", where(), out_valid, out_beam, out_sample));
        return;
      end
      if (slot_now.valid && !(slot_now.optional && stop_seen[slot_now.beam])) begin
        if (out_valid === 1'b1 && out_beam === 3'(slot_now.beam) && out_sample === slot_now.sample) begin
          valid_total++;
          if (grace)
            reset_window_total++;
          if (cycle >= window_start && cycle < window_end)
            window_valid++;
          if (slot_now.underflow)
            underflow_shown[slot_now.beam]++;
          if (slot_now.underflow)
            sticky_event(REG_UNDERFLOW, slot_now.beam, slot_now.issued, cycle + 2);
          if (slot_now.saturated)
            sticky_event(REG_STATUS, STATUS_SATURATION, slot_now.issued, cycle + 2);
          if (slot_now.first && !slot_now.late) begin
            int unsigned latency;
            latency = cycle - slot_now.strobe;
            latency_count++;
            if (latency > latency_max)
              latency_max = latency;
          end
        end else if (slot_now.optional && idle) begin
          stop_seen[slot_now.beam] = 1;
        end else begin
          string first_note;
          first_note = slot_now.first ? ", first on a new segment" : "";
          fail($sformatf("%s: expected beam %0d sample %h (issued in cycle %0d%s), got valid %b beam %0d sample %h",
                         where(), slot_now.beam, slot_now.sample, slot_now.issued, first_note, out_valid, out_beam, out_sample));
        end
      end else if (!idle) begin
        fail($sformatf("%s: expected no sample in the slot of beam %0d, got valid %b beam %0d sample %h",
                       where(), slot_now.beam, out_valid, out_beam, out_sample));
      end
    endfunction

    // one pass of the beam in the apply stage of an advancing cycle
    function slot_t issue(int unsigned b);
      slot_t s;
      bit apply;
      bit valid;
      logic [31:0] sample;
      bit underflow;
      bit saturated;
      bit was_running;
      int unsigned preroll_was;
      s.beam = b;
      s.valid = 0;
      s.sample = 0;
      s.optional = 0;
      s.first = 0;
      s.late = 0;
      s.strobe = 0;
      s.underflow = 0;
      s.saturated = 0;
      s.issued = cycle;
      apply = pending[b] && cycle >= pending_from[b];
      if (!(enabled[b] || (stopping[b] && !stop_seen[b])))
        return s;
      if (!(model[b].running() || apply))
        return s;
      was_running = model[b].running();
      preroll_was = model[b].preroll();
      if (apply && !enabled[b])
        apply = 0;
      model[b].pass(apply, pending_segment[b], pushed[b], valid, sample, underflow, saturated);
      count_pass(b, was_running, preroll_was, underflow);
      s.valid = valid;
      s.sample = sample;
      s.optional = stopping[b];
      s.underflow = underflow;
      s.saturated = saturated;
      last_issue[b] = cycle;
      consumed_before[b] = consumed_total[b];
      consumed_total[b] += 16'(model[b].consumed() - consumed_view[b]);
      consumed_view[b] = model[b].consumed();
      if (underflow) begin
        underflow_issued[b]++;
        underflow_total++;
        sticky_event(REG_UNDERFLOW, b, cycle, NEVER);
      end
      if (saturated) begin
        saturated_total++;
        sticky_event(REG_STATUS, STATUS_SATURATION, cycle, NEVER);
      end
      if (apply) begin
        s.first = 1;
        s.late = pending_late[b];
        s.strobe = pending_strobe[b];
        segment_applied(b, was_running);
      end
      predict_advance(b);
      return s;
    endfunction

    // kinds of pass that the directed cases must reach
    function void count_pass(int unsigned b, bit was_running, int unsigned preroll_was, bit underflow);
      int unsigned zeros;
      int unsigned reads;
      if (underflow) begin
        if (was_running)
          underflow_run_total++;
        else
          underflow_start_total++;
        return;
      end
      if (!was_running)
        return;
      zeros = preroll_was - model[b].preroll();
      reads = 16'(model[b].consumed() - consumed_view[b]);
      if (zeros + reads == 0)
        advance_zero_total++;
      else if (zeros + reads == 2 && preroll_was == 1)
        double_preroll_one_total++;
      else if (zeros + reads == 2 && preroll_was >= 2)
        double_preroll_more_total++;
    endfunction

    function void segment_applied(int unsigned b, bit was_running);
      int unsigned index;
      index = next_index[b];
      pending[b] = 0;
      pending_clear[b] = cycle;
      last_apply[b] = cycle;
      applies++;
      if (pending_late[b])
        late_applies++;
      if (strobe_phase_open) begin
        phases_seen[b] = 1;
        strobe_phase_open = 0;
      end
      segment_valid[b][index] = 0;
      next_index[b] = (index + 1) % 8;
      index_change[b] = cycle;
      fetch_state[b] = FETCH_NONE;
      // the writer's count in the apply stage, which a word landing about now may or may not reach
      if (!was_running) begin
        running_change[b] = cycle;
        if (fill_unsure[b] || written_low(b) < longint'(taps))
          sticky_event(REG_START_SHORT, b, cycle, accepted[b] < taps ? cycle + 14 : NEVER);
      end
    endfunction

    // whether the beam's next pass advances by two symbols, if no segment applies before it
    function void predict_advance(int unsigned b);
      longint delay;
      longint target;
      longint rate;
      longint moved;
      longint sum;
      delay = longint'(model[b].delay());
      target = longint'(model[b].target());
      rate = longint'(model[b].rate());
      if (delay < target)
        moved = (delay + rate < target) ? delay + rate : target;
      else if (delay > target)
        moved = (delay - rate > target) ? delay - rate : target;
      else
        moved = delay;
      sum = longint'(model[b].mu()) + (64'sd1 <<< 32) - (moved - delay);
      double_next[b] = (sum >>> 32) == 2;
      if (double_next[b])
        double_total++;
    endfunction

    function void take_strobe(logic [31:0] epoch);
      int unsigned index;
      int unsigned after;
      bit written;
      bit held;
      if (cycle - last_strobe < longint'(STROBE_SPACING))
        note($sformatf("%s: strobe %0d cycles after the previous one", where(), cycle - last_strobe));
      last_strobe = cycle;
      strobe_phase_open = 1;

      // a segment that comes in in the strobe's own cycle is still compared with the count of the strobe before
      for (int b = 0; b < 8; b++)
        if (fetch_state[b] == FETCH_BUSY && cycle >= fetch_start[b] + FETCH_CYCLES) begin
          fetch_state[b] = FETCH_HELD;
          if (following[b]) begin
            arrivals_at_strobe++;
            note($sformatf("%s: beam %0d segment %0d in at the strobe, %s by the strobe in cycle %0d", where(), b, next_index[b],
                           due_word(segment_due(b, next_index[b], follow_epoch[b])), follow_strobe[b]));
            follow_arrival(b);
          end
        end

      for (int b = 0; b < 8; b++) begin
        following[b] = 0;
        if (enable_changing && enable_next[b] != enabled[b]) begin
          fail($sformatf("%s: bench strobed while beam %0d's ENABLE bit changes", where(), b));
          continue;
        end
        if (!enabled[b])
          continue;
        if (!phase_known) begin
          fail($sformatf("%s: bench strobed with beam %0d enabled and the slot phase unknown", where(), b));
          continue;
        end

        // previous segment still pending
        if (pending[b]) begin
          after = (next_index[b] + 1) % 8;
          if (memory_changing[schedule_address(b, after, 3)])
            fail($sformatf("%s: bench cannot predict whether beam %0d follows the strobe, because the valid bit of its segment %0d is being written",
                           where(), b, after));
          else if (segment_valid[b][after])
            refill_late(b, epoch);
          continue;
        end

        index = next_index[b];
        written = 0;
        for (int w = 0; w < 4; w++)
          if (memory_changing[schedule_address(b, index, w)])
            written = 1;
        if (written) begin
          fail($sformatf("%s: bench strobed while beam %0d's next segment is being written", where(), b));
          continue;
        end
        if (!segment_valid[b][index])
          continue;
        if (fetch_wait(b) == WAIT_UNSURE) begin
          fail($sformatf("%s: bench cannot predict whether beam %0d's segment %0d is in its registers at the strobe, because the beam is restarting",
                         where(), b, index));
          continue;
        end

        // in the registers in cycle 1 or not
        case (fetch_state[b])
          FETCH_HELD: held = 1;
          FETCH_BUSY: held = cycle + 1 >= fetch_start[b] + FETCH_CYCLES;
          FETCH_VAGUE: held = fetch_ready_by[b] != NEVER && cycle + 1 >= fetch_ready_by[b];
          default: held = 0;
        endcase
        if (fetch_state[b] == FETCH_VAGUE && !held && cycle + 1 >= fetch_not_before[b]) begin
          fail($sformatf("%s: bench cannot predict whether beam %0d's segment %0d is in its registers at the strobe (fetch timing unknown from cycle %0d)",
                         where(), b, index, fetch_not_before[b] - FETCH_CYCLES));
          continue;
        end
        if (!held) begin
          refill_late(b, epoch);
          continue;
        end
        if (fetch_state[b] == FETCH_BUSY) begin
          arrivals_after_strobe++;
          note($sformatf("%s: beam %0d segment %0d in one cycle after the strobe, %s", where(), b, index,
                         due_word(segment_due(b, index, epoch))));
        end
        if (segment_due(b, index, epoch)) begin
          give_pending(b, cycle + 3, 0);
          start_follow(b, epoch);
        end
      end
    endfunction

    function void start_follow(int unsigned b, logic [31:0] epoch);
      following[b] = 1;
      follow_epoch[b] = epoch;
      follow_strobe[b] = cycle;
    endfunction

    // a strobe that finds the beam unable to take its segment
    function void refill_late(int unsigned b, logic [31:0] epoch);
      refill_late_events++;
      sticky_event(REG_STATUS, STATUS_REFILL_LATE, cycle, cycle + 6);
      start_follow(b, epoch);
    endfunction

    function bit segment_due(int unsigned b, int unsigned index, logic [31:0] epoch);
      return $signed(epoch - memory[schedule_address(b, index, 0)]) >= 0;
    endfunction

    function string due_word(bit due);
      if (due)
        return "due";
      return "not due";
    endfunction

    // the beam's next segment, as the bench's copy of the memory holds it, becomes pending
    function void give_pending(int unsigned b, longint from, bit late);
      swa_segment_t segment;
      int unsigned index;
      index = next_index[b];
      for (int w = 0; w < 4; w++) begin
        if (!memory_known[schedule_address(b, index, w)])
          fail($sformatf("%s: bench has no copy of beam %0d segment %0d word %0d", where(), b, index, w));
        segment = set_segment_word(segment, w, memory[schedule_address(b, index, w)]);
      end
      segment.flags_rate[31] = 1;
      pending[b] = 1;
      pending_late[b] = late;
      pending_from[b] = from;
      pending_strobe[b] = late ? follow_strobe[b] : cycle;
      pending_segment[b] = segment;
      fetch_state[b] = FETCH_NONE;
    endfunction

    // a following beam's segment in its registers for the first cycle
    function void follow_arrival(int unsigned b);
      int unsigned index;
      index = next_index[b];
      for (int w = 0; w < 4; w++)
        if (memory_changing[schedule_address(b, index, w)]) begin
          fail($sformatf("%s: bench cannot predict which copy of beam %0d's segment %0d came into its registers", where(), b, index));
          following[b] = 0;
          return;
        end
      if (cycle >= trace_first && cycle <= trace_last)
        $display("trace %0d: beam %0d segment %0d in, %s by the strobe in cycle %0d", cycle, b, index,
                 due_word(segment_due(b, index, follow_epoch[b])), follow_strobe[b]);
      if (segment_due(b, index, follow_epoch[b]))
        give_pending(b, cycle + 2, 1);
      else
        following[b] = 0;
    endfunction

    // whether the beam waits for the fetch engine in this cycle
    function int unsigned fetch_wait(int unsigned b);
      int unsigned index;
      int unsigned address;
      bit changing;
      bit incoming;
      if (enable_changing && enable_next[b] != enabled[b])
        return WAIT_UNSURE;
      if (!enabled[b])
        return WAIT_NO;
      if (restart_held[b] || cycle < restart_until[b] + (stop_count - restart_stop_base[b]))
        return WAIT_UNSURE;
      if (pending[b] || last_apply[b] == cycle)
        return WAIT_NO;
      index = next_index[b];
      changing = 0;
      incoming = 0;
      for (int w = 0; w < 4; w++) begin
        address = schedule_address(b, index, w);
        if (memory_changing[address]) begin
          changing = 1;
          if (w == 3 && memory_incoming[address][31])
            incoming = 1;
        end
      end
      if (changing && (segment_valid[b][index] || incoming))
        return WAIT_UNSURE;
      return segment_valid[b][index] ? WAIT_YES : WAIT_NO;
    endfunction

    function void make_vague(int unsigned b);
      if (fetch_state[b] == FETCH_VAGUE)
        return;
      fetch_state[b] = FETCH_VAGUE;
      fetch_not_before[b] = cycle + FETCH_CYCLES;
      fetch_ready_by[b] = NEVER;
    endfunction

    function bit surely_held(int unsigned b, longint t);
      case (fetch_state[b])
        FETCH_HELD: return 1;
        FETCH_BUSY: return t >= fetch_start[b] + FETCH_CYCLES;
        FETCH_VAGUE: return fetch_ready_by[b] != NEVER && t >= fetch_ready_by[b];
        default: return 0;
      endcase
    endfunction

    // fetch engine, once per cycle after the apply stage
    function void fetch_step();
      int unsigned waits[8];
      int unsigned pick;
      int unsigned chosen;
      bit agreed;
      bit seen;
      int unsigned index;
      int unsigned address;

      // beams
      for (int b = 0; b < 8; b++) begin
        if (fetch_state[b] == FETCH_BUSY && cycle >= fetch_start[b] + FETCH_CYCLES) begin
          fetch_state[b] = FETCH_HELD;
          if (following[b])
            follow_arrival(b);
        end
        waits[b] = fetch_wait(b);
        case (fetch_state[b])
          FETCH_NONE: begin
            if (waits[b] == WAIT_YES)
              fetch_state[b] = FETCH_WAIT;
            else if (waits[b] == WAIT_UNSURE)
              make_vague(b);
          end
          FETCH_VAGUE: begin
            if (waits[b] == WAIT_UNSURE)
              fetch_ready_by[b] = NEVER;
            else if (waits[b] == WAIT_NO)
              fetch_state[b] = FETCH_NONE;
            else if (fetch_ready_by[b] == NEVER)
              fetch_ready_by[b] = cycle + REFILL_CYCLES;
            else if (cycle >= fetch_ready_by[b]) begin
              fetch_state[b] = FETCH_HELD;
              following[b] = 0;
            end
          end
          default: begin
            if (waits[b] == WAIT_UNSURE)
              make_vague(b);
            else if (waits[b] == WAIT_NO)
              fetch_state[b] = FETCH_NONE;
          end
        endcase

        // the follow ends at a next segment that is not valid
        if (following[b] && fetch_state[b] == FETCH_NONE && waits[b] == WAIT_NO && !pending[b] && last_apply[b] != cycle)
          following[b] = 0;

        // a following beam whose due segment comes in at an unknown cycle
        if (following[b] && fetch_state[b] == FETCH_VAGUE) begin
          index = next_index[b];
          address = schedule_address(b, index, 0);
          if (segment_due(b, index, follow_epoch[b])
              || (memory_changing[address] && $signed(follow_epoch[b] - memory_incoming[address]) >= 0)) begin
            fail($sformatf("%s: bench cannot predict the cycle in which beam %0d's segment %0d, due by the strobe in cycle %0d, comes into its registers",
                           where(), b, index, follow_strobe[b]));
            following[b] = 0;
          end
        end
      end

      // the first waiting beam after the one started last, for every beam that may have been started last
      if (engine_exact && cycle >= engine_free) begin
        agreed = 1;
        seen = 0;
        chosen = 8;
        for (int last = 0; last < 8; last++) begin
          if (!engine_last[last])
            continue;
          pick = 8;
          for (int k = 1; k <= 8; k++) begin
            int unsigned q;
            q = (last + k) % 8;
            if (fetch_state[q] == FETCH_VAGUE) begin
              pick = 9;
              break;
            end
            if (fetch_state[q] == FETCH_WAIT) begin
              pick = q;
              break;
            end
          end
          if (seen && pick != chosen)
            agreed = 0;
          chosen = pick;
          seen = 1;
        end
        if (!agreed || chosen == 9)
          engine_exact = 0;
        else if (chosen < 8) begin
          if (cycle >= trace_first && cycle <= trace_last)
            $display("trace %0d: fetch of beam %0d segment %0d", cycle, chosen, next_index[chosen]);
          fetch_state[chosen] = FETCH_BUSY;
          fetch_start[chosen] = cycle;
          fetch_after[chosen] = engine_last;
          engine_free = cycle + FETCH_SPACING;
          engine_last = 8'h01 << chosen;
        end
      end

      // with the order unknown, every waiting beam is vague until none is left
      if (!engine_exact) begin
        seen = 0;
        for (int b = 0; b < 8; b++) begin
          if (fetch_state[b] == FETCH_WAIT) begin
            make_vague(b);
            fetch_ready_by[b] = cycle + REFILL_CYCLES;
          end
          if (fetch_state[b] == FETCH_VAGUE)
            engine_last[b] = 1;
          if (fetch_state[b] == FETCH_WAIT || fetch_state[b] == FETCH_BUSY || fetch_state[b] == FETCH_VAGUE)
            seen = 1;
        end
        if (!seen) begin
          engine_exact = 1;
          engine_free = cycle + 1;
        end
      end
    endfunction

    // near-empty, near-full and overflow flags from the fill bounds
    function void track_fill();
      longint low;
      longint high;
      logic [8:0] low_mark_must;
      logic [8:0] low_mark_may;
      logic [8:0] high_mark_must;
      logic [8:0] high_mark_may;
      bit others_near_full;
      low_mark_must = marks_changing && low_mark_old < low_mark ? low_mark_old : low_mark;
      low_mark_may = marks_changing && low_mark_old > low_mark ? low_mark_old : low_mark;
      high_mark_must = marks_changing && high_mark_old > high_mark ? high_mark_old : high_mark;
      high_mark_may = marks_changing && high_mark_old < high_mark ? high_mark_old : high_mark;
      for (int b = 0; b < 8; b++) begin
        if (!enabled[b] && !stopping[b])
          continue;
        fill_bounds(b, low, high);
        if (high >= longint'(BUFFER_SYMBOLS) - 3)
          stall_until = cycle + 200;
        if (model[b].running() && !stopping[b]) begin
          if (high < longint'(low_mark_must))
            sticky_event(REG_NEAR_EMPTY, b, cycle, cycle + 8);
          else if (low < longint'(low_mark_may))
            sticky_event(REG_NEAR_EMPTY, b, cycle, NEVER);
        end
        if (low > longint'(high_mark_must))
          sticky_event(REG_NEAR_FULL, b, cycle, cycle + 8);
        else if (high > longint'(high_mark_may))
          sticky_event(REG_NEAR_FULL, b, cycle, NEVER);
        if (high >= longint'(BUFFER_SYMBOLS) - 1) begin
          others_near_full = 0;
          for (int c = 0; c < 8; c++) begin
            longint other_low;
            longint other_high;
            if (c == b || !(enabled[c] || stopping[c]))
              continue;
            fill_bounds(c, other_low, other_high);
            if (other_high >= longint'(BUFFER_SYMBOLS) - 5)
              others_near_full = 1;
          end
          sticky_event(REG_OVERFLOW, b, cycle,
                       (!others_near_full && low - 2 * longint'(FIFO_WORDS + 2) > longint'(BUFFER_SYMBOLS)) ? cycle + 8 : NEVER);
        end
      end
    endfunction

    // figures
    function real window_msps();
      if (window_end <= window_start || window_end == NEVER)
        return 0.0;
      return real'(window_valid) * 1000.0 / (real'(window_end - window_start) * period_ns);
    endfunction

  endclass

  swa_tb_board board;

endpackage
