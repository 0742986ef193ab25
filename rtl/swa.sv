module swa #(
  parameter logic [3:0] NODE_ID = 4'd1
) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  output logic [31:0] chn_sample,
  output logic [2:0]  chn_beam,
  output logic        chn_valid,
  input  logic        chn_slot,
  input  logic        chn_holdoff,
  input  logic [31:0] epoch_count,
  input  logic        epoch_strobe,
  input  logic        clk_ing,
  input  logic        rst_ing_n,
  input  logic [63:0] ing_data,
  input  logic [2:0]  ing_tag,
  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int N_TAPS = swa_coeff_pkg::N_TAPS;

  // chains are stitched after placement
  assign scan_out = '0;

  // clock roots and resets

  logic clk_smp_root;
  logic clk_ing_root;
  logic clk_ring_root;
  logic clk_pipe;
  logic rst_smp;
  logic rst_ing;
  logic rst_ring;

  swa_clock_mux u_clk_mux_smp (
    .clk_func (clk_smp),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (clk_smp_root)
  );

  swa_clock_mux u_clk_mux_ing (
    .clk_func (clk_ing),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (clk_ing_root)
  );

  swa_clock_mux u_clk_mux_ring (
    .clk_func (clk_ring),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (clk_ring_root)
  );

  swa_reset_sync u_rst_smp (
    .clk        (clk_smp_root),
    .rst_n_async(rst_smp_n),
    .scan_mode  (scan_mode),
    .rst        (rst_smp)
  );

  swa_reset_sync u_rst_ing (
    .clk        (clk_ing_root),
    .rst_n_async(rst_ing_n),
    .scan_mode  (scan_mode),
    .rst        (rst_ing)
  );

  swa_reset_sync u_rst_ring (
    .clk        (clk_ring_root),
    .rst_n_async(rst_ring_n),
    .scan_mode  (scan_mode),
    .rst        (rst_ring)
  );

  // interconnect

  logic         head_valid;
  logic [63:0]  head_data;
  logic [2:0]   head_tag;
  logic         head_pop;
  logic [7:0]   write_enable;
  logic [71:0]  write_address;
  logic [255:0] write_data;
  logic [127:0] written;
  logic [127:0] consumed_copy;
  logic [7:0]   overflow_event;
  logic [7:0]   discard_event;

  logic [7:0]   beam_enable;
  logic [7:0]   beam_restart;
  logic [8:0]   low_mark;
  logic [8:0]   high_mark;

  logic         pipe_enable;
  logic [2:0]   apply_beam;
  logic         apply_fire;
  logic [127:0] consumed;
  logic [7:0]   running;
  logic [7:0]   read_enable;
  logic [71:0]  read_address;
  logic [255:0] read_data;
  logic         event_valid;
  logic [2:0]   event_beam;
  logic         event_underflow;
  logic         event_near_empty;
  logic         event_near_full;
  logic         event_start_short;

  logic                  issue_valid;
  logic [2:0]            issue_beam;
  logic [N_TAPS*32-1:0]  issue_window;
  logic [15:0]           issue_mu1;
  logic [15:0]           issue_mu2;
  logic [15:0]           issue_mu3;
  logic [31:0]           issue_phase;
  logic                  farrow_valid;
  logic [2:0]            farrow_beam;
  logic [17:0]           farrow_i;
  logic [17:0]           farrow_q;
  logic [31:0]           farrow_phase;
  logic                  farrow_saturated;
  logic                  cordic_valid;
  logic [2:0]            cordic_beam;
  logic [15:0]           cordic_i;
  logic [15:0]           cordic_q;
  logic                  cordic_saturated;

  logic         saturation_event;
  logic         slot_realign_event;
  logic         holdoff_event;

  logic [7:0]   seg_pending;
  logic [255:0] seg_target;
  logic [183:0] seg_rate;
  logic [255:0] seg_frequency;
  logic [63:0]  segment_valid;
  logic [7:0]   seg_prefetched;
  logic [23:0]  segment_index;
  logic         refill_late;
  logic         sched_read_enable;
  logic [7:0]   sched_read_address;
  logic [31:0]  sched_read_data;
  logic         sched_read_next_enable;
  logic [7:0]   sched_read_next_address;

  logic         sched_enable;
  logic         sched_write;
  logic [7:0]   sched_address;
  logic [31:0]  sched_write_data;
  logic [31:0]  sched_access_data;

  logic         request_valid;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_write_data;
  logic         response_valid;
  logic [31:0]  response_read_data;

  // ingress

  swa_ingress_fifo u_ingress_fifo (
    .clk_ing   (clk_ing_root),
    .rst_ing   (rst_ing),
    .clk_smp   (clk_smp_root),
    .rst_smp   (rst_smp),
    .ing_data  (ing_data),
    .ing_tag   (ing_tag),
    .ing_valid (ing_valid),
    .ing_ready (ing_ready),
    .head_valid(head_valid),
    .head_data (head_data),
    .head_tag  (head_tag),
    .head_pop  (head_pop)
  );

  swa_writer u_writer (
    .clk           (clk_smp_root),
    .rst           (rst_smp),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_tag      (head_tag),
    .head_pop      (head_pop),
    .beam_enable   (beam_enable),
    .beam_restart  (beam_restart),
    .pipe_enable   (pipe_enable),
    .consumed      (consumed),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .written       (written),
    .consumed_copy (consumed_copy),
    .overflow_event(overflow_event),
    .discard_event (discard_event)
  );

  for (genvar b = 0; b < 8; b++) begin : gen_beam
    swa_beam_mem u_beam_mem (
      .clk_write    (clk_smp_root),
      .write_enable (write_enable[b]),
      .write_address(write_address[9*b +: 9]),
      .write_data   (write_data[32*b +: 32]),
      .clk_read     (clk_pipe),
      .read_enable  (read_enable[b]),
      .read_address (read_address[9*b +: 9]),
      .read_data    (read_data[32*b +: 32])
    );
  end

  // sample pipeline

  swa_clock_gate u_pipe_gate (
    .clk        (clk_smp_root),
    .enable     (pipe_enable),
    .test_enable(scan_en),
    .gclk       (clk_pipe)
  );

  swa_state_loop #(.N_TAPS(N_TAPS)) u_state_loop (
    .clk_pipe         (clk_pipe),
    .rst              (rst_smp),
    .beam_enable      (beam_enable),
    .beam_restart     (beam_restart),
    .seg_pending      (seg_pending),
    .seg_target       (seg_target),
    .seg_rate         (seg_rate),
    .seg_frequency    (seg_frequency),
    .written          (written),
    .low_mark         (low_mark),
    .high_mark        (high_mark),
    .read_data        (read_data),
    .apply_beam       (apply_beam),
    .apply_fire       (apply_fire),
    .consumed         (consumed),
    .running          (running),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .event_valid      (event_valid),
    .event_beam       (event_beam),
    .event_underflow  (event_underflow),
    .event_near_empty (event_near_empty),
    .event_near_full  (event_near_full),
    .event_start_short(event_start_short),
    .issue_valid      (issue_valid),
    .issue_beam       (issue_beam),
    .issue_window     (issue_window),
    .issue_mu1        (issue_mu1),
    .issue_mu2        (issue_mu2),
    .issue_mu3        (issue_mu3),
    .issue_phase      (issue_phase)
  );

  swa_farrow #(.N_TAPS(N_TAPS)) u_farrow (
    .clk_pipe        (clk_pipe),
    .rst             (rst_smp),
    .issue_valid     (issue_valid),
    .issue_beam      (issue_beam),
    .issue_window    (issue_window),
    .issue_mu1       (issue_mu1),
    .issue_mu2       (issue_mu2),
    .issue_mu3       (issue_mu3),
    .issue_phase     (issue_phase),
    .farrow_valid    (farrow_valid),
    .farrow_beam     (farrow_beam),
    .farrow_i        (farrow_i),
    .farrow_q        (farrow_q),
    .farrow_phase    (farrow_phase),
    .farrow_saturated(farrow_saturated)
  );

  swa_cordic u_cordic (
    .clk_pipe        (clk_pipe),
    .rst             (rst_smp),
    .farrow_valid    (farrow_valid),
    .farrow_beam     (farrow_beam),
    .farrow_i        (farrow_i),
    .farrow_q        (farrow_q),
    .farrow_phase    (farrow_phase),
    .farrow_saturated(farrow_saturated),
    .cordic_valid    (cordic_valid),
    .cordic_beam     (cordic_beam),
    .cordic_i        (cordic_i),
    .cordic_q        (cordic_q),
    .cordic_saturated(cordic_saturated)
  );

  swa_output u_output (
    .clk               (clk_smp_root),
    .rst               (rst_smp),
    .chn_slot          (chn_slot),
    .chn_holdoff       (chn_holdoff),
    .chn_sample        (chn_sample),
    .chn_beam          (chn_beam),
    .chn_valid         (chn_valid),
    .cordic_valid      (cordic_valid),
    .cordic_beam       (cordic_beam),
    .cordic_i          (cordic_i),
    .cordic_q          (cordic_q),
    .cordic_saturated  (cordic_saturated),
    .pipe_enable       (pipe_enable),
    .saturation_event  (saturation_event),
    .slot_realign_event(slot_realign_event),
    .holdoff_event     (holdoff_event)
  );

  // schedule and control

  swa_slew_ctrl u_slew_ctrl (
    .clk              (clk_smp_root),
    .rst              (rst_smp),
    .epoch_strobe     (epoch_strobe),
    .epoch_count      (epoch_count),
    .beam_enable      (beam_enable),
    .beam_restart     (beam_restart),
    .host_write       (sched_enable & sched_write),
    .host_address     (sched_address),
    .host_valid       (sched_write_data[31]),
    .read_enable      (sched_read_enable),
    .read_address     (sched_read_address),
    .read_data        (sched_read_data),
    .read_next_enable (sched_read_next_enable),
    .read_next_address(sched_read_next_address),
    .pipe_enable      (pipe_enable),
    .apply_fire       (apply_fire),
    .apply_beam       (apply_beam),
    .seg_pending      (seg_pending),
    .seg_target       (seg_target),
    .seg_rate         (seg_rate),
    .seg_frequency    (seg_frequency),
    .segment_valid    (segment_valid),
    .seg_prefetched   (seg_prefetched),
    .segment_index    (segment_index),
    .refill_late      (refill_late)
  );

  swa_sched_mem u_sched_mem (
    .clk              (clk_smp_root),
    .access_enable    (sched_enable),
    .access_write     (sched_write),
    .access_address   (sched_address),
    .access_write_data(sched_write_data),
    .access_read_data (sched_access_data),
    .read_enable      (sched_read_enable),
    .read_address     (sched_read_address),
    .read_data        (sched_read_data)
  );

  swa_regs u_regs (
    .clk               (clk_smp_root),
    .rst               (rst_smp),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_write_data(request_write_data),
    .response_valid    (response_valid),
    .response_read_data(response_read_data),
    .sched_enable      (sched_enable),
    .sched_write       (sched_write),
    .sched_address     (sched_address),
    .sched_write_data  (sched_write_data),
    .sched_read_data   (sched_access_data),
    .read_next_enable  (sched_read_next_enable),
    .read_next_address (sched_read_next_address),
    .segment_valid     (segment_valid),
    .seg_pending       (seg_pending),
    .seg_prefetched    (seg_prefetched),
    .segment_index     (segment_index),
    .refill_late       (refill_late),
    .pipe_enable       (pipe_enable),
    .apply_beam        (apply_beam),
    .running           (running),
    .event_valid       (event_valid),
    .event_beam        (event_beam),
    .event_underflow   (event_underflow),
    .event_near_empty  (event_near_empty),
    .event_near_full   (event_near_full),
    .event_start_short (event_start_short),
    .overflow_event    (overflow_event),
    .discard_event     (discard_event),
    .written           (written),
    .consumed_copy     (consumed_copy),
    .saturation_event  (saturation_event),
    .slot_realign_event(slot_realign_event),
    .holdoff_event     (holdoff_event),
    .beam_enable       (beam_enable),
    .beam_restart      (beam_restart),
    .low_mark          (low_mark),
    .high_mark         (high_mark)
  );

  swa_ring_node #(.NODE_ID(NODE_ID)) u_ring_node (
    .clk_ring          (clk_ring_root),
    .rst_ring          (rst_ring),
    .clk_smp           (clk_smp_root),
    .rst_smp           (rst_smp),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_write_data(request_write_data),
    .response_valid    (response_valid),
    .response_read_data(response_read_data)
  );

endmodule
