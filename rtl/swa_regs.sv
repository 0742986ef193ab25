module swa_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_write_data,
  output logic         response_valid,
  output logic [31:0]  response_read_data,
  output logic         sched_enable,
  output logic         sched_write,
  output logic [7:0]   sched_address,
  output logic [31:0]  sched_write_data,
  input  logic [31:0]  sched_read_data,
  input  logic         read_next_enable,
  input  logic [7:0]   read_next_address,
  input  logic [63:0]  segment_valid,
  input  logic [7:0]   seg_pending,
  input  logic [7:0]   seg_prefetched,
  input  logic [23:0]  segment_index,
  input  logic         refill_late,
  input  logic         pipe_enable,
  input  logic [2:0]   apply_beam,
  input  logic [7:0]   running,
  input  logic         event_valid,
  input  logic [2:0]   event_beam,
  input  logic         event_underflow,
  input  logic         event_near_empty,
  input  logic         event_near_full,
  input  logic         event_start_short,
  input  logic [7:0]   overflow_event,
  input  logic [7:0]   discard_event,
  input  logic [127:0] written,
  input  logic [127:0] consumed_copy,
  input  logic         saturation_event,
  input  logic         slot_realign_event,
  input  logic         holdoff_event,
  output logic [7:0]   beam_enable,
  output logic [7:0]   beam_restart,
  output logic [8:0]   low_mark,
  output logic [8:0]   high_mark
);

  // bits 7:0 are the layout's revision: 0x01 for versions 1.0 to 1.4, 0x02 for 1.4.1, 0x03 for 1.5
  localparam logic [31:0] IDENTIFIER = 32'h5357_4103;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] ENABLE = 8'h01;
  localparam logic [7:0] MARKS = 8'h02;
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] OVERFLOW = 8'h04;
  localparam logic [7:0] UNDERFLOW = 8'h05;
  localparam logic [7:0] NEAR_EMPTY = 8'h06;
  localparam logic [7:0] NEAR_FULL = 8'h07;
  localparam logic [7:0] START_SHORT = 8'h08;
  localparam logic [7:0] DISCARD = 8'h09;
  localparam logic [7:0] BEAM_STATE = 8'h0A;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WRITE_WAIT = 3'd1;
  localparam logic [2:0] READ_ISSUED = 3'd2;
  localparam logic [2:0] READ_DATA = 3'd3;
  localparam logic [2:0] READ_RESPOND = 3'd4;

  logic [2:0]  state;
  logic        schedule_access;
  logic        register_access;
  logic        register_write;
  logic [7:0]  offset;
  logic        collision;
  logic [31:0] sched_read_q;
  logic [31:0] register_read;

  logic [2:0]  status;
  logic        beam_flags;
  logic        hold_off;
  logic [7:0]  overflow;
  logic [7:0]  underflow;
  logic [7:0]  near_empty;
  logic [7:0]  near_full;
  logic [7:0]  start_short;
  logic [7:0]  discard;
  logic [7:0]  running_seen;
  logic [127:0] underflow_count;
  logic [7:0]  write_mask;
  logic [7:0]  event_bit;
  logic [7:0]  applying;

  assign schedule_access = request_address[15:8] == 8'h00;
  assign register_access = request_address[15:8] == 8'h01;
  assign offset = request_address[7:0];
  assign register_write = (state == IDLE) & request_valid & request_write & register_access;
  assign collision = read_next_enable & (read_next_address == request_address[7:0]);

  // access sequencing
  // a schedule write that meets the controller's read of the same word waits
  // one cycle, so that read returns the old word
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      sched_enable <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      sched_enable <= 1'b0;
      response_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request_valid & schedule_access & request_write) begin
            if (collision) begin
              state <= WRITE_WAIT;
            end else begin
              sched_enable <= 1'b1;
              response_valid <= 1'b1;
            end
          end else if (request_valid & schedule_access) begin
            sched_enable <= 1'b1;
            state <= READ_ISSUED;
          end else if (request_valid) begin
            response_valid <= 1'b1;
          end
        end
        WRITE_WAIT: begin
          if (~collision) begin
            sched_enable <= 1'b1;
            response_valid <= 1'b1;
            state <= IDLE;
          end
        end
        READ_ISSUED: begin
          state <= READ_DATA;
        end
        READ_DATA: begin
          state <= READ_RESPOND;
        end
        READ_RESPOND: begin
          response_valid <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    sched_write <= request_write;
    sched_address <= request_address[7:0];
    sched_write_data <= request_write_data;
  end

  always_ff @(posedge clk) begin
    if (state == READ_DATA) begin
      sched_read_q <= sched_read_data;
    end
  end

  // word 3 reads back its valid bit from the controller
  always_ff @(posedge clk) begin
    if (state == READ_RESPOND) begin
      if (request_address[1:0] == 2'd3) begin
        response_read_data <= {segment_valid[request_address[7:2]], 8'd0, sched_read_q[22:0]};
      end else begin
        response_read_data <= sched_read_q;
      end
    end else if ((state == IDLE) & request_valid) begin
      response_read_data <= register_read;
    end
  end

  always_comb begin
    register_read = '0;
    if (register_access) begin
      case (offset)
        ID: register_read = IDENTIFIER;
        ENABLE: register_read = {24'd0, beam_enable};
        MARKS: register_read = {7'd0, high_mark, 7'd0, low_mark};
        STATUS: register_read = {27'd0, hold_off, beam_flags, status};
        OVERFLOW: register_read = {24'd0, overflow};
        UNDERFLOW: register_read = {24'd0, underflow};
        NEAR_EMPTY: register_read = {24'd0, near_empty};
        NEAR_FULL: register_read = {24'd0, near_full};
        START_SHORT: register_read = {24'd0, start_short};
        DISCARD: register_read = {24'd0, discard};
        BEAM_STATE: register_read = {8'd0, seg_prefetched, seg_pending, running_seen};
        default: begin
          if (offset[7:3] == 5'b00010) begin
            register_read = {16'd0, written[16*offset[2:0] +: 16] - consumed_copy[16*offset[2:0] +: 16]};
          end else if (offset[7:3] == 5'b00011) begin
            register_read = {16'd0, underflow_count[16*offset[2:0] +: 16]};
          end else if (offset[7:3] == 5'b00100) begin
            register_read = {29'd0, segment_index[3*offset[2:0] +: 3]};
          end
        end
      endcase
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      beam_enable <= '0;
      low_mark <= 9'd16;
      high_mark <= 9'd496;
    end else if (register_write & (offset == ENABLE)) begin
      beam_enable <= request_write_data[7:0];
    end else if (register_write & (offset == MARKS)) begin
      low_mark <= request_write_data[8:0];
      high_mark <= request_write_data[24:16];
    end
  end

  // a beam enabled from 0 restarts until its next pass through the apply stage
  assign applying = pipe_enable ? 8'd1 << apply_beam : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      beam_restart <= '0;
    end else if (register_write & (offset == ENABLE)) begin
      beam_restart <= (beam_restart & ~applying) | (request_write_data[7:0] & ~beam_enable);
    end else begin
      beam_restart <= beam_restart & ~applying;
    end
  end

  // sticky status, where an event in the cycle of a clear stays set
  assign event_bit = (pipe_enable & event_valid) ? 8'd1 << event_beam : 8'd0;

  assign write_mask = register_write ? request_write_data[7:0] : 8'd0;

  function automatic logic [7:0] cleared(input logic [7:0] bits, input logic [7:0] address);
    cleared = (offset == address) ? bits & ~write_mask : bits;
  endfunction

  // STATUS.BEAM_FLAGS: any per-beam overflow or underflow bit is set
  assign beam_flags = |{overflow, underflow};

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
      overflow <= '0;
      underflow <= '0;
      near_empty <= '0;
      near_full <= '0;
      start_short <= '0;
      discard <= '0;
      hold_off <= 1'b0;
    end else begin
      status <= 3'(cleared({5'd0, status}, STATUS)) | {refill_late, slot_realign_event, saturation_event};
      overflow <= cleared(overflow, OVERFLOW) | overflow_event;
      underflow <= cleared(underflow, UNDERFLOW) | (event_underflow ? event_bit : 8'd0);
      near_empty <= cleared(near_empty, NEAR_EMPTY) | (event_near_empty ? event_bit : 8'd0);
      near_full <= cleared(near_full, NEAR_FULL) | (event_near_full ? event_bit : 8'd0);
      start_short <= cleared(start_short, START_SHORT) | (event_start_short ? event_bit : 8'd0);
      discard <= cleared(discard, DISCARD) | discard_event;
      hold_off <= ((offset == STATUS) ? hold_off & ~write_mask[4] : hold_off) | holdoff_event;
    end
  end

  // underflow counts, saturating
  for (genvar b = 0; b < 8; b++) begin : gen_count
    logic        clear;
    logic        counted;
    logic [15:0] value;

    assign clear = register_write & (offset == 8'h18 + 8'(b));
    assign counted = event_underflow & event_bit[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        value <= '0;
      end else if (clear) begin
        value <= {15'd0, counted};
      end else if (counted & (value != 16'hFFFF)) begin
        value <= value + 16'd1;
      end
    end

    assign underflow_count[16*b +: 16] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running_seen <= '0;
    end else if (pipe_enable) begin
      running_seen <= running;
    end
  end

endmodule
