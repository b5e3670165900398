// Partition test from the ADC pins through capture, buffer, replay and fit readout.
`timescale 1ns / 1ps

module fsi_part_tb;

  parameter int TAPS = 31;
  localparam int POINTS = 3;

  logic         core_clk = 1'b0;
  logic         adc_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [11:0]  adc_lane = '0;
  logic         adc_frame = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         swp_start = 1'b0;
  logic         swp_half = 1'b0;
  logic [7:0]   swp_points = '0;
  logic         swp_abort = 1'b0;
  logic         dec_valid;
  logic [1:0]   dec_channel;
  logic [6:0]   dec_point;
  logic [31:0]  dec_diff;
  logic [22:0]  dec_mag;
  logic         ref_start = 1'b0;
  logic         ref_half = 1'b0;
  logic         ref_valid = 1'b0;
  logic [6:0]   ref_point = '0;
  logic         ref_window = 1'b0;
  logic         ref_last = 1'b0;
  logic [34:0]  ref_x = '0;
  logic [1:0]   fit_sel = '0;
  logic [41:0]  fit_sum_y;
  logic [76:0]  fit_sum_xy;
  logic         stat_ready;
  logic         stat_capture_done;
  logic         stat_fit_done;
  logic         stat_flag;
  logic         stat_clk_req;
  logic [1:0]   scan_out;

  fsi_part #(
    .TAPS (TAPS)
  ) dut (
    .core_clk          (core_clk),
    .adc_clk           (adc_clk),
    .rst_n             (rst_n),
    .adc_lane          (adc_lane),
    .adc_frame         (adc_frame),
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
    .fit_sel           (fit_sel),
    .fit_sum_y         (fit_sum_y),
    .fit_sum_xy        (fit_sum_xy),
    .stat_ready        (stat_ready),
    .stat_capture_done (stat_capture_done),
    .stat_fit_done     (stat_fit_done),
    .stat_flag         (stat_flag),
    .stat_clk_req      (stat_clk_req),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // ---------------------------------------------------------------
  // CLOCKS AND ADC
  // ---------------------------------------------------------------

  bit adc_running = 1'b1;

  always #3.333 core_clk = ~core_clk;

  initial begin
    #1.7;
    forever begin
      #10;
      if (adc_running) begin
        adc_clk = ~adc_clk;
      end
    end
  end

  // A slow sine per channel keeps the filter and CORDIC busy with real values
  int frames_sent = 0;

  always begin
    logic [11:0] sample [4];
    for (int c = 0; c < 4; c++) begin
      sample[c] = 12'($rtoi(1500.0 * $sin(0.07 * (c + 1) * frames_sent)));
    end
    for (int bit_time = 0; bit_time < 4; bit_time++) begin
      if (bit_time % 2 == 0) begin
        @(negedge adc_clk);
      end else begin
        @(posedge adc_clk);
      end
      #5;
      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j < 3; j++) begin
          adc_lane[3 * c + j] = sample[c][4 * j + 3 - bit_time];
        end
      end
      adc_frame = bit_time < 2;
    end
    frames_sent++;
  end

  // ---------------------------------------------------------------
  // DECIMATED STREAM
  // ---------------------------------------------------------------

  logic signed [34:0] point_sum [4][128];
  logic signed [34:0] running_sum [4];
  int                 next_point [4];
  int                 decimated = 0;

  always @(posedge core_clk) begin
    if (dec_valid) begin
      decimated++;
      if (dec_point !== 7'(next_point[dec_channel])) begin
        fail($sformatf("channel %0d point %0d, expected %0d", dec_channel, dec_point, next_point[dec_channel]));
      end
      running_sum[dec_channel] = running_sum[dec_channel] + 35'(signed'(dec_diff));
      point_sum[dec_channel][dec_point] = running_sum[dec_channel];
      next_point[dec_channel]++;
    end
  end

  // ---------------------------------------------------------------
  // HOST TASKS
  // ---------------------------------------------------------------

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] rdata);
    @(posedge core_clk);
    #1;
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = addr;
    do begin
      @(posedge core_clk);
    end while (!cfg_ack);
    rdata = cfg_rdata;
    #1;
    cfg_req = 1'b0;
    do begin
      @(posedge core_clk);
    end while (cfg_ack);
  endtask

  task automatic run_sweep(input logic half, input int points, input int stop_after_frames);
    int waited;
    for (int c = 0; c < 4; c++) begin
      running_sum[c] = '0;
      next_point[c] = 0;
    end
    decimated = 0;
    @(posedge core_clk);
    #1;
    swp_start = 1'b1;
    swp_half = half;
    swp_points = 8'(points);
    @(posedge core_clk);
    #1;
    swp_start = 1'b0;
    repeat (3) @(posedge core_clk);
    if (stop_after_frames > 0) begin
      repeat (stop_after_frames) @(posedge adc_clk);
      adc_running = 1'b0;
    end
    waited = 0;
    while (!stat_capture_done && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!stat_capture_done) begin
      fail("capture did not end");
    end
    repeat (10) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------

  logic [31:0]        value;
  logic [31:0]        frame_first;
  logic signed [34:0] x [128];
  logic               in_window [128];
  logic signed [41:0] expected_y [4];
  logic signed [76:0] expected_xy [4];
  logic [41:0]        previous_y;

  initial begin
    #40;
    rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    if (stat_ready !== 1'b1) begin
      fail("not ready after reset");
    end
    if ($isunknown({cfg_ack, cfg_rdata, dec_valid, dec_channel, dec_point, dec_diff, dec_mag,
                    fit_sum_y, fit_sum_xy, stat_ready, stat_capture_done, stat_fit_done,
                    stat_flag, stat_clk_req, scan_out})) begin
      fail("output unknown after reset");
    end
    cfg_read(8'h13, value);
    if (value !== 32'h5A00 + 32'(TAPS)) begin
      fail($sformatf("PART_ID %h", value));
    end

    // Capture into half 1
    run_sweep(1'b1, POINTS, 0);
    if (stat_flag !== 1'b0 || decimated != 4 * POINTS) begin
      fail($sformatf("sweep gave %0d points, flag %0b", decimated, stat_flag));
    end
    cfg_read(8'h10, value);
    if (value !== 32'(4 * (128 * POINTS + TAPS - 1))) begin
      fail($sformatf("SAMPLE_COUNT %0d", value));
    end
    cfg_read(8'h11, frame_first);
    if (frame_first == 0 || frame_first > 32'(frames_sent)) begin
      fail($sformatf("START_FRAME %0d of %0d frames", frame_first, frames_sent));
    end
    cfg_read(8'h12, value);
    if (value !== 32'h1) begin
      fail($sformatf("PART_STATUS %h", value));
    end

    // Replay half 1, point 1 outside the window
    for (int k = 0; k < POINTS; k++) begin
      x[k] = 35'(signed'({$urandom, $urandom}));
      in_window[k] = k != 1;
    end
    for (int c = 0; c < 4; c++) begin
      expected_y[c] = '0;
      expected_xy[c] = '0;
      for (int k = 0; k < POINTS; k++) begin
        if (in_window[k]) begin
          expected_y[c] += 42'(point_sum[c][k]);
          expected_xy[c] += 77'(x[k]) * 77'(point_sum[c][k]);
        end
      end
    end
    @(posedge core_clk);
    #1;
    ref_start = 1'b1;
    ref_half = 1'b1;
    @(posedge core_clk);
    #1;
    ref_start = 1'b0;
    for (int k = 0; k < POINTS; k++) begin
      repeat (3) @(posedge core_clk);
      #1;
      ref_valid = 1'b1;
      ref_point = 7'(k);
      ref_window = in_window[k];
      ref_last = k == POINTS - 1;
      ref_x = x[k];
      @(posedge core_clk);
      #1;
      ref_valid = 1'b0;
      ref_last = 1'b0;
    end
    repeat (40) @(posedge core_clk);
    if (stat_fit_done !== 1'b1) begin
      fail("fit not done");
    end

    // Sums of channel c appear on the third edge after fit_sel changes
    for (int c = 0; c < 4; c++) begin
      @(posedge core_clk);
      #1;
      previous_y = fit_sum_y;
      fit_sel = 2'(c);
      repeat (2) @(posedge core_clk);
      #1;
      if (c != 0 && fit_sum_y != previous_y) begin
        fail("fit readout earlier than three cycles");
      end
      @(posedge core_clk);
      #1;
      if (fit_sum_y !== expected_y[c] || fit_sum_xy !== expected_xy[c]) begin
        fail($sformatf("channel %0d sums %h %h, expected %h %h", c, fit_sum_y, fit_sum_xy,
                       expected_y[c], expected_xy[c]));
      end
    end

    // ADC clock stops in the middle of the next sweep
    run_sweep(1'b0, POINTS, 150);
    cfg_read(8'h12, value);
    if (stat_flag !== 1'b1 || value !== 32'h25) begin
      fail($sformatf("stopped ADC: flag %0b, PART_STATUS %h", stat_flag, value));
    end
    adc_running = 1'b1;
    repeat (100) @(posedge core_clk);

    // A sweep after the restart runs clean and reports a later start frame
    run_sweep(1'b0, 1, 0);
    cfg_read(8'h11, value);
    if (stat_flag !== 1'b0 || decimated != 4 || value <= frame_first) begin
      fail($sformatf("sweep after restart: flag %0b, %0d points, START_FRAME %0d", stat_flag, decimated, value));
    end
    repeat (50) @(posedge core_clk);
    if (stat_clk_req !== 1'b0 || scan_out !== 2'b00) begin
      fail("clock request or scan output while idle");
    end

    if (errors == 0) begin
      $display("fsi_part_tb: 1 passed, 0 failed");
      $finish;
    end else begin
      $fatal(1, "fsi_part_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
