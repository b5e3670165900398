// One ADC partition from the lanes to the decimated points and fit sums.
module fsi_part #(
  parameter int TAPS = 11
) (
  input  logic         core_clk,
  input  logic         adc_clk,
  input  logic         rst_n,

  input  logic [11:0]  adc_lane,
  input  logic         adc_frame,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         swp_start,
  input  logic         swp_half,
  input  logic [7:0]   swp_points,
  input  logic         swp_abort,

  output logic         dec_valid,
  output logic [1:0]   dec_channel,
  output logic [6:0]   dec_point,
  output logic [31:0]  dec_diff,
  output logic [22:0]  dec_mag,

  input  logic         ref_start,
  input  logic         ref_half,
  input  logic         ref_valid,
  input  logic [6:0]   ref_point,
  input  logic         ref_window,
  input  logic         ref_last,
  input  logic [34:0]  ref_x,

  input  logic [1:0]   fit_sel,
  output logic [41:0]  fit_sum_y,
  output logic [76:0]  fit_sum_xy,

  output logic         stat_ready,
  output logic         stat_capture_done,
  output logic         stat_fit_done,
  output logic         stat_flag,
  output logic         stat_clk_req,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------
  // ADC CLOCK AND RESET
  // ---------------------------------------------------------------

  logic adc_clock;
  logic adc_rst_n;
  logic core_rst_n;

  clock_mux u_adc_clock_mux (
    .clk_func    (adc_clk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (adc_clock)
  );

  reset_sync u_adc_reset (
    .clk       (adc_clock),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (adc_rst_n)
  );

  // ---------------------------------------------------------------
  // ADC CAPTURE AND CROSSING
  // ---------------------------------------------------------------

  logic        arm;
  logic        sweep_odd;
  logic        seen_arm;
  logic        seen_odd;
  logic        seen_next;
  logic        fifo_full;
  logic        fifo_write;
  logic [54:0] fifo_write_word;
  logic [31:0] start_frame;
  logic        fifo_empty;
  logic        fifo_read;
  logic [54:0] fifo_read_word;

  adc_capture u_adc_capture (
    .adc_clk     (adc_clock),
    .rst_n       (adc_rst_n),
    .test_mode   (test_mode),
    .adc_lane    (adc_lane),
    .adc_frame   (adc_frame),
    .arm         (arm),
    .sweep_odd   (sweep_odd),
    .seen_arm    (seen_arm),
    .seen_odd    (seen_odd),
    .seen_next   (seen_next),
    .fifo_full   (fifo_full),
    .fifo_write  (fifo_write),
    .fifo_word   (fifo_write_word),
    .start_frame (start_frame)
  );

  adc_fifo #(
    .WIDTH (55)
  ) u_adc_fifo (
    .wr_clk   (adc_clock),
    .wr_rst_n (adc_rst_n),
    .wr_en    (fifo_write),
    .wr_data  (fifo_write_word),
    .wr_full  (fifo_full),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_en    (fifo_read),
    .rd_data  (fifo_read_word),
    .rd_empty (fifo_empty)
  );

  // ---------------------------------------------------------------
  // CONTROL
  // ---------------------------------------------------------------

  logic         word_load;
  logic [47:0]  word_samples;
  logic         word_ready;
  logic         sweep_start;
  logic [159:0] coef;
  logic         live_half;

  logic         pt_valid;
  logic [1:0]   pt_channel;
  logic [6:0]   pt_index;
  logic [31:0]  pt_diff;
  logic [22:0]  pt_mag;

  logic         fit_done;
  logic         ref_start_q;
  logic         replay_half;
  logic         ref_valid_q;
  logic [6:0]   ref_point_q;
  logic         ref_window_q;
  logic         ref_last_q;
  logic [34:0]  ref_x_q;

  part_control #(
    .TAPS (TAPS)
  ) u_part_control (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .adc_rst_n         (adc_rst_n),
    .arm               (arm),
    .sweep_odd         (sweep_odd),
    .seen_arm          (seen_arm),
    .seen_odd          (seen_odd),
    .seen_next         (seen_next),
    .start_frame       (start_frame),
    .fifo_empty        (fifo_empty),
    .fifo_word         (fifo_read_word),
    .fifo_read         (fifo_read),
    .word_load         (word_load),
    .word_samples      (word_samples),
    .word_ready        (word_ready),
    .sweep_start       (sweep_start),
    .coef              (coef),
    .pt_valid          (pt_valid),
    .pt_channel        (pt_channel),
    .pt_index          (pt_index),
    .pt_diff           (pt_diff),
    .pt_mag            (pt_mag),
    .live_half         (live_half),
    .fit_done          (fit_done),
    .ref_start_q       (ref_start_q),
    .replay_half       (replay_half),
    .ref_valid_q       (ref_valid_q),
    .ref_point_q       (ref_point_q),
    .ref_window_q      (ref_window_q),
    .ref_last_q        (ref_last_q),
    .ref_x_q           (ref_x_q),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .swp_start         (swp_start),
    .swp_half          (swp_half),
    .swp_points        (swp_points),
    .swp_abort         (swp_abort),
    .dec_valid         (dec_valid),
    .dec_channel       (dec_channel),
    .dec_point         (dec_point),
    .dec_diff          (dec_diff),
    .dec_mag           (dec_mag),
    .ref_start         (ref_start),
    .ref_half          (ref_half),
    .ref_valid         (ref_valid),
    .ref_point         (ref_point),
    .ref_window        (ref_window),
    .ref_last          (ref_last),
    .ref_x             (ref_x),
    .stat_ready        (stat_ready),
    .stat_capture_done (stat_capture_done),
    .stat_fit_done     (stat_fit_done),
    .stat_flag         (stat_flag),
    .stat_clk_req      (stat_clk_req)
  );

  // ---------------------------------------------------------------
  // DATAPATH
  // ---------------------------------------------------------------

  logic        smp_valid;
  logic [1:0]  smp_channel;
  logic [11:0] smp_data;
  logic        fir_valid;
  logic [1:0]  fir_channel;
  logic [15:0] fir_x;
  logic [20:0] fir_y;
  logic        cor_valid;
  logic [1:0]  cor_channel;
  logic [13:0] cor_phase;
  logic [15:0] cor_mag;

  channel_serializer u_channel_serializer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .flush        (sweep_start),
    .word_load    (word_load),
    .word_samples (word_samples),
    .word_ready   (word_ready),
    .smp_valid    (smp_valid),
    .smp_channel  (smp_channel),
    .smp_data     (smp_data)
  );

  hilbert_fir #(
    .TAPS (TAPS)
  ) u_hilbert_fir (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .sweep_start (sweep_start),
    .smp_valid   (smp_valid),
    .smp_channel (smp_channel),
    .smp_data    (smp_data),
    .coef        (coef),
    .fir_valid   (fir_valid),
    .fir_channel (fir_channel),
    .fir_x       (fir_x),
    .fir_y       (fir_y)
  );

  cordic_vector u_cordic_vector (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .flush       (sweep_start),
    .fir_valid   (fir_valid),
    .fir_channel (fir_channel),
    .fir_x       (fir_x),
    .fir_y       (fir_y),
    .cor_valid   (cor_valid),
    .cor_channel (cor_channel),
    .cor_phase   (cor_phase),
    .cor_mag     (cor_mag)
  );

  unwrap_decimate u_unwrap_decimate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .sweep_start (sweep_start),
    .cor_valid   (cor_valid),
    .cor_channel (cor_channel),
    .cor_phase   (cor_phase),
    .cor_mag     (cor_mag),
    .pt_valid    (pt_valid),
    .pt_channel  (pt_channel),
    .pt_index    (pt_index),
    .pt_diff     (pt_diff),
    .pt_mag      (pt_mag)
  );

  // ---------------------------------------------------------------
  // SWEEP BUFFER AND FIT
  // ---------------------------------------------------------------

  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data0;
  logic [31:0] rd_data1;

  sweep_buffer u_sweep_buffer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .wr_en      (dec_valid),
    .wr_half    (live_half),
    .wr_channel (dec_channel),
    .wr_point   (dec_point),
    .wr_data    (dec_diff),
    .rd_en      (rd_en),
    .rd_half    (replay_half),
    .rd_addr    (rd_addr),
    .rd_data0   (rd_data0),
    .rd_data1   (rd_data1)
  );

  // fit_sel enters the accumulator directly. Its first select stage is the
  // boundary register, so the sums still appear three cycles after the port.
  fit_accumulator u_fit_accumulator (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .ref_start  (ref_start_q),
    .ref_valid  (ref_valid_q),
    .ref_point  (ref_point_q),
    .ref_window (ref_window_q),
    .ref_last   (ref_last_q),
    .ref_x      (ref_x_q),
    .fit_sel    (fit_sel),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data0   (rd_data0),
    .rd_data1   (rd_data1),
    .fit_sum_y  (fit_sum_y),
    .fit_sum_xy (fit_sum_xy),
    .fit_done   (fit_done)
  );

endmodule
