// Chip top: pad ring, top control and datapath, and the four partitions.
module fsi_top (
  // CLOCKS
  input  wire        core_clk,
  input  wire        ring_clk,
  input  wire        adc_clk0,
  input  wire        adc_clk1,
  input  wire        adc_clk2,
  input  wire        adc_clk3,

  // ADC LANES
  input  wire [11:0] adc_lane0,
  input  wire [11:0] adc_lane1,
  input  wire [11:0] adc_lane2,
  input  wire [11:0] adc_lane3,
  input  wire        adc_frame0,
  input  wire        adc_frame1,
  input  wire        adc_frame2,
  input  wire        adc_frame3,

  // RING
  input  wire [3:0]  ring_in,
  input  wire        ring_in_frame,
  output wire [3:0]  ring_out,
  output wire        ring_out_frame,

  // CONTROL
  input  wire        rst_n,
  input  wire        sweep_trig,
  input  wire        sweep_dir,
  output wire        result_ready,

  // TEST
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [9:0]  scan_in,
  output wire [9:0]  scan_out
);

  // PAD RING
  logic        core_clk_core;
  logic        ring_clk_core;
  logic        adc_clk0_core;
  logic        adc_clk1_core;
  logic        adc_clk2_core;
  logic        adc_clk3_core;
  logic [11:0] adc_lane0_core;
  logic [11:0] adc_lane1_core;
  logic [11:0] adc_lane2_core;
  logic [11:0] adc_lane3_core;
  logic        adc_frame0_core;
  logic        adc_frame1_core;
  logic        adc_frame2_core;
  logic        adc_frame3_core;
  logic [3:0]  ring_in_core;
  logic        ring_in_frame_core;
  logic [3:0]  ring_out_core;
  logic        ring_out_frame_core;
  logic        rst_n_core;
  logic        sweep_trig_core;
  logic        sweep_dir_core;
  logic        result_ready_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [9:0]  scan_in_core;
  logic [9:0]  scan_out_core;

  pad_ring u_pad_ring (
    .core_clk            (core_clk),
    .ring_clk            (ring_clk),
    .adc_clk0            (adc_clk0),
    .adc_clk1            (adc_clk1),
    .adc_clk2            (adc_clk2),
    .adc_clk3            (adc_clk3),
    .adc_lane0           (adc_lane0),
    .adc_frame0          (adc_frame0),
    .adc_lane1           (adc_lane1),
    .adc_frame1          (adc_frame1),
    .adc_lane2           (adc_lane2),
    .adc_frame2          (adc_frame2),
    .adc_lane3           (adc_lane3),
    .adc_frame3          (adc_frame3),
    .ring_in             (ring_in),
    .ring_in_frame       (ring_in_frame),
    .rst_n               (rst_n),
    .sweep_trig          (sweep_trig),
    .sweep_dir           (sweep_dir),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .ring_out            (ring_out),
    .ring_out_frame      (ring_out_frame),
    .result_ready        (result_ready),
    .scan_out            (scan_out),
    .core_clk_core       (core_clk_core),
    .ring_clk_core       (ring_clk_core),
    .adc_clk0_core       (adc_clk0_core),
    .adc_clk1_core       (adc_clk1_core),
    .adc_clk2_core       (adc_clk2_core),
    .adc_clk3_core       (adc_clk3_core),
    .adc_lane0_core      (adc_lane0_core),
    .adc_frame0_core     (adc_frame0_core),
    .adc_lane1_core      (adc_lane1_core),
    .adc_frame1_core     (adc_frame1_core),
    .adc_lane2_core      (adc_lane2_core),
    .adc_frame2_core     (adc_frame2_core),
    .adc_lane3_core      (adc_lane3_core),
    .adc_frame3_core     (adc_frame3_core),
    .ring_in_core        (ring_in_core),
    .ring_in_frame_core  (ring_in_frame_core),
    .rst_n_core          (rst_n_core),
    .sweep_trig_core     (sweep_trig_core),
    .sweep_dir_core      (sweep_dir_core),
    .test_mode_core      (test_mode_core),
    .scan_en_core        (scan_en_core),
    .scan_in_core        (scan_in_core),
    .ring_out_core       (ring_out_core),
    .ring_out_frame_core (ring_out_frame_core),
    .result_ready_core   (result_ready_core),
    .scan_out_core       (scan_out_core)
  );

  // The top's own chains 0 and 1 are tied low until scan stitching.
  assign scan_out_core[1:0] = 2'b00;

  // CLOCK HUB
  logic [3:0] part_clk;
  logic       top_clk;
  logic       ring_clk_muxed;
  logic       core_rst_n;
  logic       ring_rst_n;
  logic [3:0] part_rst_n;
  logic       trig_rise;
  logic       trig_dir;
  logic [3:0] part_ready;
  logic [3:0] part_gate_ready;
  logic       top_gate_ready;
  logic [3:0] part_busy;
  logic       top_busy;
  logic [3:0] soft_reset;
  logic [3:0] force_gate;
  logic [3:0] cfg_busy;
  logic [3:0] stat_ready;
  logic [3:0] stat_clk_req;

  clock_hub u_clock_hub (
    .core_clk        (core_clk_core),
    .ring_clk_pad    (ring_clk_core),
    .rst_n_pad       (rst_n_core),
    .test_mode       (test_mode_core),
    .scan_en         (scan_en_core),
    .sweep_trig_pad  (sweep_trig_core),
    .sweep_dir_pad   (sweep_dir_core),
    .soft_reset      (soft_reset),
    .force_gate      (force_gate),
    .part_busy       (part_busy),
    .cfg_busy        (cfg_busy),
    .top_busy        (top_busy),
    .stat_ready      (stat_ready),
    .stat_clk_req    (stat_clk_req),
    .part_clk        (part_clk),
    .top_clk         (top_clk),
    .ring_clk        (ring_clk_muxed),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .part_rst_n      (part_rst_n),
    .trig_rise       (trig_rise),
    .trig_dir        (trig_dir),
    .part_ready      (part_ready),
    .part_gate_ready (part_gate_ready),
    .top_gate_ready  (top_gate_ready)
  );

  // RING INTERFACE
  logic        acc_req;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic        acc_error;
  logic [31:0] acc_rdata;

  ring_if u_ring_if (
    .ring_clk       (ring_clk_muxed),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in_core),
    .ring_in_frame  (ring_in_frame_core),
    .ring_out       (ring_out_core),
    .ring_out_frame (ring_out_frame_core),
    .core_clk       (core_clk_core),
    .core_rst_n     (core_rst_n),
    .acc_req        (acc_req),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_error      (acc_error),
    .acc_rdata      (acc_rdata)
  );

  // REGISTERS
  logic         sweep_enable;
  logic [7:0]   sweep_points;
  logic [3:0]   ref_channel;
  logic [3:0]   gas_channel;
  logic [22:0]  line_threshold;
  logic [3:0]   line_count;
  logic [31:0]  length_scale;
  logic [255:0] line_freq;
  logic [3:0]   cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;
  logic         capture_running;
  logic         process_running;
  logic         result_held;
  logic [15:0]  triggers_refused;
  logic [15:0]  sweeps;
  logic [15:0]  unpaired;
  logic [8:0]   result_words;
  logic [15:0]  records_dropped;
  logic [21:0]  last_status;
  logic [31:0]  last_ref_length;
  logic         result_rd_req;
  logic         result_rd_ack;
  logic [31:0]  result_rd_data;
  logic         clear_triggers_refused;
  logic         clear_sweeps;
  logic         clear_unpaired;
  logic         clear_records_dropped;

  reg_bank u_reg_bank (
    .clk              (core_clk_core),
    .rst_n            (core_rst_n),
    .acc_req          (acc_req),
    .acc_we           (acc_we),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_error        (acc_error),
    .acc_rdata        (acc_rdata),
    .sweep_enable     (sweep_enable),
    .soft_reset       (soft_reset),
    .force_gate       (force_gate),
    .sweep_points     (sweep_points),
    .ref_channel      (ref_channel),
    .gas_channel      (gas_channel),
    .line_threshold   (line_threshold),
    .line_count       (line_count),
    .length_scale     (length_scale),
    .line_freq        (line_freq),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_busy         (cfg_busy),
    .part_ready       (part_ready),
    .capture_running  (capture_running),
    .process_running  (process_running),
    .result_ready     (result_ready_core),
    .result_held      (result_held),
    .triggers_refused (triggers_refused),
    .sweeps           (sweeps),
    .unpaired         (unpaired),
    .result_words     (result_words),
    .records_dropped  (records_dropped),
    .last_status      (last_status),
    .last_ref_length  (last_ref_length),
    .clear_triggers_refused (clear_triggers_refused),
    .clear_sweeps     (clear_sweeps),
    .clear_unpaired   (clear_unpaired),
    .clear_records_dropped (clear_records_dropped),
    .result_rd_req    (result_rd_req),
    .result_rd_ack    (result_rd_ack),
    .result_rd_data   (result_rd_data)
  );

  // SWEEP CONTROL
  logic [3:0]   swp_start;
  logic [3:0]   swp_abort;
  logic [3:0]   stat_capture_done;
  logic [3:0]   stat_fit_done;
  logic [3:0]   stat_flag;
  logic         cap_start;
  logic         cap_half;
  logic [7:0]   cap_points;
  logic [3:0]   cap_ref_channel;
  logic [3:0]   cap_gas_channel;
  logic         cap_end;
  logic         lines_done;
  logic         proc_half;
  logic [7:0]   proc_points;
  logic         proc_dir;
  logic         cal_start;
  logic         cal_done;
  logic         cal_fail;
  logic [6:0]   cal_k_lo;
  logic [6:0]   cal_k_hi;
  logic [7:0]   cal_n;
  logic [31:0]  cal_length;
  logic [3:0]   cal_lines;
  logic         bc_start;
  logic         bc_done;
  logic [41:0]  bc_sum_x;
  logic [76:0]  bc_sum_xx;
  logic         sv_start;
  logic         sv_len_valid;
  logic [3:0]   sv_len_channel;
  logic [31:0]  sv_len_value;
  logic         sv_len_flag;
  logic         sv_done;
  logic         sv_fail;
  logic         rec_start;
  logic         rec_dir;
  logic         rec_len_valid;
  logic [3:0]   rec_len_channel;
  logic [31:0]  rec_len_value;
  logic         rec_end;
  logic [15:0]  rec_mask;

  sweep_ctrl u_sweep_ctrl (
    .clk               (core_clk_core),
    .rst_n             (core_rst_n),
    .trig_rise         (trig_rise),
    .trig_dir          (trig_dir),
    .sweep_enable      (sweep_enable),
    .sweep_points      (sweep_points),
    .ref_channel       (ref_channel),
    .gas_channel       (gas_channel),
    .soft_reset        (soft_reset),
    .force_gate        (force_gate),
    .part_ready        (part_ready),
    .part_gate_ready   (part_gate_ready),
    .top_gate_ready    (top_gate_ready),
    .part_busy         (part_busy),
    .top_busy          (top_busy),
    .swp_start         (swp_start),
    .swp_abort         (swp_abort),
    .stat_capture_done (stat_capture_done),
    .stat_fit_done     (stat_fit_done),
    .stat_flag         (stat_flag),
    .cap_start         (cap_start),
    .cap_half          (cap_half),
    .cap_points        (cap_points),
    .cap_ref_channel   (cap_ref_channel),
    .cap_gas_channel   (cap_gas_channel),
    .cap_end           (cap_end),
    .lines_done        (lines_done),
    .proc_half         (proc_half),
    .proc_points       (proc_points),
    .proc_dir          (proc_dir),
    .cal_start         (cal_start),
    .cal_done          (cal_done),
    .cal_fail          (cal_fail),
    .cal_lines         (cal_lines),
    .cal_length        (cal_length),
    .bc_start          (bc_start),
    .bc_done           (bc_done),
    .sv_start          (sv_start),
    .sv_len_valid      (sv_len_valid),
    .sv_len_channel    (sv_len_channel),
    .sv_len_value      (sv_len_value),
    .sv_len_flag       (sv_len_flag),
    .sv_done           (sv_done),
    .sv_fail           (sv_fail),
    .rec_start         (rec_start),
    .rec_dir           (rec_dir),
    .rec_len_valid     (rec_len_valid),
    .rec_len_channel   (rec_len_channel),
    .rec_len_value     (rec_len_value),
    .rec_end           (rec_end),
    .rec_mask          (rec_mask),
    .capture_running   (capture_running),
    .process_running   (process_running),
    .sweeps            (sweeps),
    .triggers_refused  (triggers_refused),
    .clear_sweeps      (clear_sweeps),
    .clear_triggers_refused (clear_triggers_refused),
    .last_status       (last_status),
    .last_ref_length   (last_ref_length)
  );

  // RESULT WRITER
  result_writer u_result_writer (
    .clk             (core_clk_core),
    .rst_n           (core_rst_n),
    .rec_start       (rec_start),
    .rec_dir         (rec_dir),
    .rec_len_valid   (rec_len_valid),
    .rec_len_channel (rec_len_channel),
    .rec_len_value   (rec_len_value),
    .rec_end         (rec_end),
    .rec_mask        (rec_mask),
    .rd_req          (result_rd_req),
    .rd_ack          (result_rd_ack),
    .rd_data         (result_rd_data),
    .result_ready    (result_ready_core),
    .result_held     (result_held),
    .result_words    (result_words),
    .unpaired        (unpaired),
    .records_dropped (records_dropped),
    .clear_unpaired  (clear_unpaired),
    .clear_records_dropped (clear_records_dropped)
  );

  // REFERENCE CAPTURE
  logic [3:0]   dec_valid;
  logic [7:0]   dec_channel;
  logic [27:0]  dec_point;
  logic [127:0] dec_diff;
  logic [91:0]  dec_mag;
  logic [3:0]   lf_count0;
  logic [3:0]   lf_count1;
  logic [119:0] lf_centre0;
  logic [119:0] lf_centre1;
  logic         rb_rd_en;
  logic         rb_rd_half;
  logic [5:0]   rb_rd_addr;
  logic [63:0]  rb_rd_data;

  ref_capture u_ref_capture (
    .clk         (top_clk),
    .rst_n       (core_rst_n),
    .cap_start   (cap_start),
    .cap_half    (cap_half),
    .cap_points  (cap_points),
    .ref_channel (cap_ref_channel),
    .gas_channel (cap_gas_channel),
    .threshold   (line_threshold),
    .cap_end     (cap_end),
    .dec_valid   (dec_valid),
    .dec_channel (dec_channel),
    .dec_point   (dec_point),
    .dec_diff    (dec_diff),
    .dec_mag     (dec_mag),
    .lines_done  (lines_done),
    .lf_count0   (lf_count0),
    .lf_count1   (lf_count1),
    .lf_centre0  (lf_centre0),
    .lf_centre1  (lf_centre1),
    .rb_rd_en    (rb_rd_en),
    .rb_rd_half  (rb_rd_half),
    .rb_rd_addr  (rb_rd_addr),
    .rb_rd_data  (rb_rd_data)
  );

  // CALIBRATION
  logic       cal_rd_en;
  logic       cal_rd_half;
  logic [5:0] cal_rd_addr;

  calibrator u_calibrator (
    .clk          (top_clk),
    .rst_n        (core_rst_n),
    .cal_start    (cal_start),
    .cal_half     (proc_half),
    .cal_points   (proc_points),
    .cal_dir      (proc_dir),
    .lf_count0    (lf_count0),
    .lf_count1    (lf_count1),
    .lf_centre0   (lf_centre0),
    .lf_centre1   (lf_centre1),
    .line_count   (line_count),
    .line_freq    (line_freq),
    .length_scale (length_scale),
    .rb_rd_en     (cal_rd_en),
    .rb_rd_half   (cal_rd_half),
    .rb_rd_addr   (cal_rd_addr),
    .rb_rd_data   (rb_rd_data),
    .cal_done     (cal_done),
    .cal_fail     (cal_fail),
    .cal_k_lo     (cal_k_lo),
    .cal_k_hi     (cal_k_hi),
    .cal_n        (cal_n),
    .cal_length   (cal_length),
    .cal_lines    (cal_lines)
  );

  // REFERENCE BROADCAST
  logic        bc_rd_en;
  logic        bc_rd_half;
  logic [5:0]  bc_rd_addr;
  logic        ref_start;
  logic        ref_half;
  logic        ref_valid;
  logic [6:0]  ref_point;
  logic        ref_window;
  logic        ref_last;
  logic [34:0] ref_x;

  ref_broadcast u_ref_broadcast (
    .clk        (top_clk),
    .rst_n      (core_rst_n),
    .bc_start   (bc_start),
    .bc_half    (proc_half),
    .bc_points  (proc_points),
    .bc_k_lo    (cal_k_lo),
    .bc_k_hi    (cal_k_hi),
    .rb_rd_en   (bc_rd_en),
    .rb_rd_half (bc_rd_half),
    .rb_rd_addr (bc_rd_addr),
    .rb_rd_data (rb_rd_data),
    .ref_start  (ref_start),
    .ref_half   (ref_half),
    .ref_valid  (ref_valid),
    .ref_point  (ref_point),
    .ref_window (ref_window),
    .ref_last   (ref_last),
    .ref_x      (ref_x),
    .bc_done    (bc_done),
    .bc_sum_x   (bc_sum_x),
    .bc_sum_xx  (bc_sum_xx)
  );

  // The calibrator and the broadcast never read the reference buffer at the same time.
  assign rb_rd_en = cal_rd_en | bc_rd_en;
  assign rb_rd_half = cal_rd_en ? cal_rd_half : bc_rd_half;
  assign rb_rd_addr = cal_rd_en ? cal_rd_addr : bc_rd_addr;

  // SOLVER
  logic [1:0]   fit_sel;
  logic [167:0] part_sum_y;
  logic [307:0] part_sum_xy;
  logic [167:0] fit_sum_y;
  logic [307:0] fit_sum_xy;

  fit_sum_stage u_fit_sum_stage (
    .clk         (top_clk),
    .rst_n       (core_rst_n),
    .part_sum_y  (part_sum_y),
    .part_sum_xy (part_sum_xy),
    .fit_sum_y   (fit_sum_y),
    .fit_sum_xy  (fit_sum_xy)
  );

  ls_solver u_ls_solver (
    .clk            (top_clk),
    .rst_n          (core_rst_n),
    .sv_start       (sv_start),
    .sv_n           (cal_n),
    .sv_sum_x       (bc_sum_x),
    .sv_sum_xx      (bc_sum_xx),
    .sv_length      (cal_length),
    .fit_sel        (fit_sel),
    .fit_sum_y      (fit_sum_y),
    .fit_sum_xy     (fit_sum_xy),
    .sv_len_valid   (sv_len_valid),
    .sv_len_channel (sv_len_channel),
    .sv_len_value   (sv_len_value),
    .sv_len_flag    (sv_len_flag),
    .sv_done        (sv_done),
    .sv_fail        (sv_fail)
  );

  // PARTITIONS
  fsi_part u_part0 (
    .core_clk          (part_clk[0]),
    .adc_clk           (adc_clk0_core),
    .rst_n             (part_rst_n[0]),
    .adc_lane          (adc_lane0_core),
    .adc_frame         (adc_frame0_core),
    .cfg_req           (cfg_req[0]),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[0]),
    .cfg_rdata         (cfg_rdata[31:0]),
    .swp_start         (swp_start[0]),
    .swp_half          (cap_half),
    .swp_points        (cap_points),
    .swp_abort         (swp_abort[0]),
    .dec_valid         (dec_valid[0]),
    .dec_channel       (dec_channel[1:0]),
    .dec_point         (dec_point[6:0]),
    .dec_diff          (dec_diff[31:0]),
    .dec_mag           (dec_mag[22:0]),
    .ref_start         (ref_start),
    .ref_half          (ref_half),
    .ref_valid         (ref_valid),
    .ref_point         (ref_point),
    .ref_window        (ref_window),
    .ref_last          (ref_last),
    .ref_x             (ref_x),
    .fit_sel           (fit_sel),
    .fit_sum_y         (part_sum_y[41:0]),
    .fit_sum_xy        (part_sum_xy[76:0]),
    .stat_ready        (stat_ready[0]),
    .stat_capture_done (stat_capture_done[0]),
    .stat_fit_done     (stat_fit_done[0]),
    .stat_flag         (stat_flag[0]),
    .stat_clk_req      (stat_clk_req[0]),
    .test_mode         (test_mode_core),
    .scan_en           (scan_en_core),
    .scan_in           (scan_in_core[3:2]),
    .scan_out          (scan_out_core[3:2])
  );

  fsi_part u_part1 (
    .core_clk          (part_clk[1]),
    .adc_clk           (adc_clk1_core),
    .rst_n             (part_rst_n[1]),
    .adc_lane          (adc_lane1_core),
    .adc_frame         (adc_frame1_core),
    .cfg_req           (cfg_req[1]),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[1]),
    .cfg_rdata         (cfg_rdata[63:32]),
    .swp_start         (swp_start[1]),
    .swp_half          (cap_half),
    .swp_points        (cap_points),
    .swp_abort         (swp_abort[1]),
    .dec_valid         (dec_valid[1]),
    .dec_channel       (dec_channel[3:2]),
    .dec_point         (dec_point[13:7]),
    .dec_diff          (dec_diff[63:32]),
    .dec_mag           (dec_mag[45:23]),
    .ref_start         (ref_start),
    .ref_half          (ref_half),
    .ref_valid         (ref_valid),
    .ref_point         (ref_point),
    .ref_window        (ref_window),
    .ref_last          (ref_last),
    .ref_x             (ref_x),
    .fit_sel           (fit_sel),
    .fit_sum_y         (part_sum_y[83:42]),
    .fit_sum_xy        (part_sum_xy[153:77]),
    .stat_ready        (stat_ready[1]),
    .stat_capture_done (stat_capture_done[1]),
    .stat_fit_done     (stat_fit_done[1]),
    .stat_flag         (stat_flag[1]),
    .stat_clk_req      (stat_clk_req[1]),
    .test_mode         (test_mode_core),
    .scan_en           (scan_en_core),
    .scan_in           (scan_in_core[5:4]),
    .scan_out          (scan_out_core[5:4])
  );

  fsi_part u_part2 (
    .core_clk          (part_clk[2]),
    .adc_clk           (adc_clk2_core),
    .rst_n             (part_rst_n[2]),
    .adc_lane          (adc_lane2_core),
    .adc_frame         (adc_frame2_core),
    .cfg_req           (cfg_req[2]),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[2]),
    .cfg_rdata         (cfg_rdata[95:64]),
    .swp_start         (swp_start[2]),
    .swp_half          (cap_half),
    .swp_points        (cap_points),
    .swp_abort         (swp_abort[2]),
    .dec_valid         (dec_valid[2]),
    .dec_channel       (dec_channel[5:4]),
    .dec_point         (dec_point[20:14]),
    .dec_diff          (dec_diff[95:64]),
    .dec_mag           (dec_mag[68:46]),
    .ref_start         (ref_start),
    .ref_half          (ref_half),
    .ref_valid         (ref_valid),
    .ref_point         (ref_point),
    .ref_window        (ref_window),
    .ref_last          (ref_last),
    .ref_x             (ref_x),
    .fit_sel           (fit_sel),
    .fit_sum_y         (part_sum_y[125:84]),
    .fit_sum_xy        (part_sum_xy[230:154]),
    .stat_ready        (stat_ready[2]),
    .stat_capture_done (stat_capture_done[2]),
    .stat_fit_done     (stat_fit_done[2]),
    .stat_flag         (stat_flag[2]),
    .stat_clk_req      (stat_clk_req[2]),
    .test_mode         (test_mode_core),
    .scan_en           (scan_en_core),
    .scan_in           (scan_in_core[7:6]),
    .scan_out          (scan_out_core[7:6])
  );

  fsi_part u_part3 (
    .core_clk          (part_clk[3]),
    .adc_clk           (adc_clk3_core),
    .rst_n             (part_rst_n[3]),
    .adc_lane          (adc_lane3_core),
    .adc_frame         (adc_frame3_core),
    .cfg_req           (cfg_req[3]),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[3]),
    .cfg_rdata         (cfg_rdata[127:96]),
    .swp_start         (swp_start[3]),
    .swp_half          (cap_half),
    .swp_points        (cap_points),
    .swp_abort         (swp_abort[3]),
    .dec_valid         (dec_valid[3]),
    .dec_channel       (dec_channel[7:6]),
    .dec_point         (dec_point[27:21]),
    .dec_diff          (dec_diff[127:96]),
    .dec_mag           (dec_mag[91:69]),
    .ref_start         (ref_start),
    .ref_half          (ref_half),
    .ref_valid         (ref_valid),
    .ref_point         (ref_point),
    .ref_window        (ref_window),
    .ref_last          (ref_last),
    .ref_x             (ref_x),
    .fit_sel           (fit_sel),
    .fit_sum_y         (part_sum_y[167:126]),
    .fit_sum_xy        (part_sum_xy[307:231]),
    .stat_ready        (stat_ready[3]),
    .stat_capture_done (stat_capture_done[3]),
    .stat_fit_done     (stat_fit_done[3]),
    .stat_flag         (stat_flag[3]),
    .stat_clk_req      (stat_clk_req[3]),
    .test_mode         (test_mode_core),
    .scan_en           (scan_en_core),
    .scan_in           (scan_in_core[9:8]),
    .scan_out          (scan_out_core[9:8])
  );

endmodule
