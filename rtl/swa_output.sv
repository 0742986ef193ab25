module swa_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        chn_slot,
  input  logic        chn_holdoff,
  output logic [31:0] chn_sample,
  output logic [2:0]  chn_beam,
  output logic        chn_valid,
  input  logic        cordic_valid,
  input  logic [2:0]  cordic_beam,
  input  logic [15:0] cordic_i,
  input  logic [15:0] cordic_q,
  input  logic        cordic_saturated,
  output logic        pipe_enable,
  output logic        saturation_event,
  output logic        slot_realign_event,
  output logic        holdoff_event
);

  logic       holdoff_q;
  logic       slot_q;
  logic [2:0] next_beam;
  logic [3:0] stop_count;
  logic [2:0] realign_stops;
  logic [2:0] realign_add;
  logic [4:0] stop_total;
  logic [2:0] committed;

  // port flops
  always_ff @(posedge clk) begin
    holdoff_q <= chn_holdoff;
    slot_q <= chn_slot;
  end

  // the hold-off as registered at the pin, for STATUS.HOLD_OFF
  assign holdoff_event = holdoff_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      chn_valid <= 1'b0;
      chn_sample <= '0;
      chn_beam <= '0;
    end else if (pipe_enable & cordic_valid) begin
      chn_valid <= 1'b1;
      chn_sample <= {cordic_i, cordic_q};
      chn_beam <= cordic_beam;
    end else begin
      chn_valid <= 1'b0;
      chn_sample <= '0;
      chn_beam <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      saturation_event <= 1'b0;
    end else begin
      saturation_event <= pipe_enable & cordic_valid & cordic_saturated;
    end
  end

  // beam of the next slot the port will show, after reset that of the cordic output register
  always_ff @(posedge clk) begin
    if (rst) begin
      next_beam <= 3'd6;
    end else if (pipe_enable) begin
      next_beam <= cordic_beam + 3'd1;
    end
  end

  // realignment
  // the stops already committed are counted, so that the slot shown eight
  // cycles after the strobe is one of beam 0
  assign realign_add = slot_q ? realign_stops : 3'd0;
  assign committed = {2'd0, ~pipe_enable} + {2'd0, holdoff_q} + stop_count[2:0] + realign_add;

  always_ff @(posedge clk) begin
    if (rst) begin
      realign_stops <= '0;
      slot_realign_event <= 1'b0;
    end else begin
      realign_stops <= next_beam - 3'd1 - committed;
      slot_realign_event <= slot_q & (realign_stops != 3'd0);
    end
  end

  // hold-off stops and realignment stops add up
  assign stop_total = {1'b0, stop_count} + {2'b0, realign_add};

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_enable <= 1'b1;
      stop_count <= '0;
    end else if (holdoff_q) begin
      pipe_enable <= 1'b0;
      stop_count <= stop_total > 5'd15 ? 4'd15 : stop_total[3:0];
    end else if (stop_total != 5'd0) begin
      pipe_enable <= 1'b0;
      stop_count <= stop_total > 5'd16 ? 4'd15 : 4'(stop_total - 5'd1);
    end else begin
      pipe_enable <= 1'b1;
      stop_count <= '0;
    end
  end

endmodule
