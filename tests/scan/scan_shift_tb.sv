// Shift test of the stitched scan chains, with every chain shifting at once.
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CYCLES = 1;
`ifdef CHIP_LEVEL
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif

  // PINS
  logic              core_clk = 1'b0;
  logic              adc_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef CHIP_LEVEL
  wire  [3:0]        ring_out;
  wire               ring_out_frame;
  wire               result_ready;

  fsi_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .adc_clk0       (adc_clk),
    .adc_clk1       (adc_clk),
    .adc_clk2       (adc_clk),
    .adc_clk3       (adc_clk),
    .adc_lane0      (12'h000),
    .adc_lane1      (12'h000),
    .adc_lane2      (12'h000),
    .adc_lane3      (12'h000),
    .adc_frame0     (1'b0),
    .adc_frame1     (1'b0),
    .adc_frame2     (1'b0),
    .adc_frame3     (1'b0),
    .ring_in        (4'h0),
    .ring_in_frame  (1'b0),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .rst_n          (rst_n),
    .sweep_trig     (1'b0),
    .sweep_dir      (1'b0),
    .result_ready   (result_ready),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  fsi_part dut (
    .core_clk          (core_clk),
    .adc_clk           (adc_clk),
    .rst_n             (rst_n),
    .adc_lane          (12'h000),
    .adc_frame         (1'b0),
    .cfg_req           (1'b0),
    .cfg_we            (1'b0),
    .cfg_addr          (8'h00),
    .cfg_wdata         (32'h0000_0000),
    .cfg_ack           (),
    .cfg_rdata         (),
    .swp_start         (1'b0),
    .swp_half          (1'b0),
    .swp_points        (8'h00),
    .swp_abort         (1'b0),
    .dec_valid         (),
    .dec_channel       (),
    .dec_point         (),
    .dec_diff          (),
    .dec_mag           (),
    .ref_start         (1'b0),
    .ref_half          (1'b0),
    .ref_valid         (1'b0),
    .ref_point         (7'h00),
    .ref_window        (1'b0),
    .ref_last          (1'b0),
    .ref_x             (35'h0),
    .fit_sel           (2'b00),
    .fit_sum_y         (),
    .fit_sum_xy        (),
    .stat_ready        (),
    .stat_capture_done (),
    .stat_fit_done     (),
    .stat_flag         (),
    .stat_clk_req      (),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`endif

  // CLOCKS
  // The functional clocks keep running at their own rates, so that a flop which its scan
  // clock mux leaves on one of them falls out of step with its chain.
  always #20.0 core_clk = ~core_clk;
  always #10.0 adc_clk = ~adc_clk;
  always #25.0 ring_clk = ~ring_clk;

  // SHIFT
  // scan_in changes 10 ns after each rising core_clk edge, and scan_out is strobed 5 ns
  // before the next one.
  logic [CHAINS-1:0] stimulus [CYCLES];
  string             stimulus_file;
  string             record_file;
  int                record;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("record=%s", record_file))
      $fatal(1, "SHIFT FAIL no +stimulus or +record file");
    $readmemb(stimulus_file, stimulus);
    record = $fopen(record_file, "w");
    if (record == 0)
      $fatal(1, "SHIFT FAIL cannot write %s", record_file);

    repeat (4) @(posedge core_clk);
    #10.0 rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #10.0 scan_in = stimulus[cycle];
      #25.0 $fdisplay(record, "%b", scan_out);
      @(posedge core_clk);
    end

    $fclose(record);
    $display("SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
