// Unit test of part_control: registers, cfg handshake, sweep sequence and aborts.
`timescale 1ns / 1ps

module part_control_tb;

  parameter int TAPS = 31;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         core_rst_n;
  logic         adc_rst_n = 1'b1;
  logic         arm;
  logic [31:0]  start_frame = '0;
  logic         fifo_empty = 1'b1;
  logic [53:0]  fifo_word = '0;
  logic         fifo_read;
  logic         word_load;
  logic [47:0]  word_samples;
  logic         word_ready = 1'b1;
  logic         sweep_start;
  logic [159:0] coef;
  logic         pt_valid = 1'b0;
  logic [1:0]   pt_channel = '0;
  logic [6:0]   pt_index = '0;
  logic [31:0]  pt_diff = '0;
  logic [22:0]  pt_mag = '0;
  logic         live_half;
  logic         fit_done = 1'b0;
  logic         ref_start_q;
  logic         replay_half;
  logic         ref_valid_q;
  logic [6:0]   ref_point_q;
  logic         ref_window_q;
  logic         ref_last_q;
  logic [34:0]  ref_x_q;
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
  logic         stat_ready;
  logic         stat_capture_done;
  logic         stat_fit_done;
  logic         stat_flag;
  logic         stat_clk_req;

  part_control #(
    .TAPS (TAPS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .core_rst_n        (core_rst_n),
    .adc_rst_n         (adc_rst_n),
    .arm               (arm),
    .start_frame       (start_frame),
    .fifo_empty        (fifo_empty),
    .fifo_word         (fifo_word),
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

  always #3.333 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // ---------------------------------------------------------------
  // ADC SIDE AND FIFO MODEL
  // ---------------------------------------------------------------

  logic [53:0] fifo [$];
  logic [47:0] sent_samples [$];         // samples of sweep words, in order
  logic [2:0]  arm_delay = '0;
  bit          adc_armed = 1'b0;
  bit          adc_running = 1'b1;
  bit          first_pending = 1'b0;
  int          junk_words = 0;           // non-first words right after arming
  int          junk_left = 0;
  bit          skip_tag = 1'b0;          // one lost word
  bit          set_overflow = 1'b0;
  logic [3:0]  adc_tag = '0;
  int          frame_phase = 0;
  int          frame_number = 0;
  logic [47:0] samples;

  // Arm reaches the ADC side three cycles late and a frame comes every six cycles
  always @(posedge clk) begin
    cycle++;
    if (fifo_read && fifo.size() != 0) begin
      void'(fifo.pop_front());
    end
    arm_delay = {arm_delay[1:0], arm};
    if (arm_delay[2] && !adc_armed) begin
      adc_armed = 1'b1;
      adc_tag = '0;
      first_pending = 1'b1;
      junk_left = junk_words;
    end else if (!arm_delay[2]) begin
      adc_armed = 1'b0;
    end
    frame_phase++;
    if (frame_phase == 6) begin
      frame_phase = 0;
      if (adc_running) begin
        frame_number++;
        samples = 48'({$urandom, $urandom});
        if (adc_armed && junk_left > 0) begin
          fifo.push_back({1'b0, 1'b0, 4'($urandom), samples});
          junk_left--;
        end else if (adc_armed) begin
          if (first_pending) begin
            start_frame = 32'(frame_number);
          end
          if (skip_tag) begin
            adc_tag++;
            skip_tag = 1'b0;
          end
          fifo.push_back({first_pending, set_overflow, adc_tag, samples});
          sent_samples.push_back(samples);
          adc_tag++;
          first_pending = 1'b0;
        end
      end
    end
    #1;
    fifo_empty = fifo.size() == 0;
    fifo_word = fifo.size() != 0 ? fifo[0] : '0;
  end

  // ---------------------------------------------------------------
  // SERIALIZER AND DATAPATH MODEL
  // ---------------------------------------------------------------

  typedef struct {
    int          due;
    logic [1:0]  channel;
    logic [6:0]  index;
    logic [31:0] diff;
    logic [22:0] mag;
  } point_t;

  point_t      points_due [$];
  point_t      points_sent [$];
  point_t      point;
  int          busy = 0;
  int          accepted = 0;
  int          sweep_points = 1;
  int          words_needed = 1;

  always @(posedge clk) begin
    if (word_load) begin
      if (!word_ready) begin
        fail("word_load while the serializer is busy");
      end
      if (sent_samples.size() == 0 || word_samples !== sent_samples[0]) begin
        fail($sformatf("word %0d samples out of order", accepted));
      end else begin
        void'(sent_samples.pop_front());
      end
      accepted++;
      busy = 3;
      // A channel's point k leaves the filter 128 samples after its start, 20 cycles later
      for (int k = 0; k < sweep_points; k++) begin
        if (accepted == TAPS - 1 + 128 * (k + 1)) begin
          for (int c = 0; c < 4; c++) begin
            point.due = cycle + 20 + c;
            point.channel = 2'(c);
            point.index = 7'(k);
            point.diff = $urandom;
            point.mag = 23'($urandom);
            points_due.push_back(point);
          end
        end
      end
    end else if (busy > 0) begin
      busy--;
    end
    #1;
    word_ready = busy == 0;
    pt_valid = 1'b0;
    if (points_due.size() != 0 && points_due[0].due <= cycle) begin
      point = points_due.pop_front();
      pt_valid = 1'b1;
      pt_channel = point.channel;
      pt_index = point.index;
      pt_diff = point.diff;
      pt_mag = point.mag;
      points_sent.push_back(point);
    end
  end

  // ---------------------------------------------------------------
  // OUTPUT MONITORS
  // ---------------------------------------------------------------

  int  decimated = 0;
  int  dec_after_done = 0;
  bit  done_before = 1'b0;
  bit  check_points = 1'b1;
  int  arm_low = 0;
  bit  arm_before = 1'b0;
  int  arm_rises = 0;
  int  arm_falls_at = -1;

  always @(posedge clk) begin
    if (dec_valid) begin
      decimated++;
      if (done_before) begin
        dec_after_done++;
      end
      if (check_points) begin
        if (points_sent.size() == 0) begin
          fail("point without a source");
        end else begin
          point = points_sent.pop_front();
          if (dec_channel !== point.channel || dec_point !== point.index ||
              dec_diff !== point.diff || dec_mag !== point.mag) begin
            fail($sformatf("point %0d/%0d differs", point.channel, point.index));
          end
        end
      end
    end
    done_before = stat_capture_done;

    if (sweep_start != (arm && !arm_before)) begin
      fail("sweep_start not with the rise of arm");
    end
    if (arm && !arm_before) begin
      arm_rises++;
      if (arm_low < 64) begin
        fail($sformatf("arm low for only %0d cycles", arm_low));
      end
    end
    if (!arm && arm_before) begin
      arm_falls_at = accepted;
    end
    arm_low = arm ? 0 : arm_low + 1;
    arm_before = arm;
  end

  // ---------------------------------------------------------------
  // HOST TASKS
  // ---------------------------------------------------------------

  task automatic cfg_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int wait_cycles;
    @(posedge clk);
    #1;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!cfg_ack && wait_cycles < 1000);
    rdata = cfg_rdata;
    // Hold the request a while: the access must still happen once
    repeat (3) @(posedge clk);
    if (!cfg_ack) begin
      fail("cfg_ack dropped while cfg_req is held");
    end
    #1;
    cfg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (cfg_ack && wait_cycles < 10);
    if (cfg_ack) begin
      fail("cfg_ack stuck");
    end
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic cfg_expect(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    cfg_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("register %02h reads %h, expected %h", addr, value, expected));
    end
  endtask

  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1'b1, addr, value, unused);
  endtask

  task automatic start(input logic half, input logic [7:0] requested);
    int p;
    p = (requested == 0 || requested > 128) ? 128 : int'(requested);
    sweep_points = p;
    words_needed = 128 * p + TAPS - 1;
    accepted = 0;
    sent_samples.delete();
    @(posedge clk);
    #1;
    swp_start = 1'b1;
    swp_half = half;
    swp_points = requested;
    @(posedge clk);
    #1;
    swp_start = 1'b0;
    // stat_capture_done of the previous sweep clears two edges after swp_start
    repeat (2) @(posedge clk);
    if (stat_capture_done && adc_rst_n) begin
      fail("stat_capture_done not cleared by the start");
    end
  endtask

  task automatic wait_done(input int limit);
    int n;
    n = 0;
    while (!stat_capture_done && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (stat_capture_done !== 1'b1) begin
      fail("capture did not end");
    end
    repeat (40) @(posedge clk);
  endtask

  // PART_STATUS bits: 0 ready, 1 running, 2 stop, 3 overflow, 4 gap, 5 aborted
  task automatic check_sweep(input logic [5:0] status, input int dec_expected);
    cfg_expect(8'h12, {26'd0, status});
    if (stat_flag !== status[5]) begin
      fail("stat_flag does not match PART_STATUS");
    end
    if (dec_expected >= 0 && decimated != dec_expected) begin
      fail($sformatf("%0d points, expected %0d", decimated, dec_expected));
    end
    if (dec_after_done != 0) begin
      fail($sformatf("%0d points after the capture ended", dec_after_done));
    end
    decimated = 0;
    dec_after_done = 0;
  endtask

  // ---------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------

  localparam int NPAIRS = (TAPS + 1) / 4;
  localparam int LAST_COEF = NPAIRS - 1;

  localparam logic [15:0] COEF_TABLE [10] = '{
    16'd20861, 16'd6954, 16'd4172, 16'd2980, 16'd2318,
    16'd1896,  16'd1605, 16'd1391, 16'd1227, 16'd1098
  };

  logic [31:0] value;
  logic [31:0] count_before;

  initial begin
    #20;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Reset values
    for (int i = 0; i < 16; i++) begin
      cfg_expect(8'(i), i < NPAIRS ? {16'd0, COEF_TABLE[i]} : 32'd0);
    end
    cfg_expect(8'h10, 32'd0);
    cfg_expect(8'h11, 32'd0);
    cfg_expect(8'h12, 32'h1);
    cfg_expect(8'h13, 32'h5A00 + 32'(TAPS));
    cfg_expect(8'h14, 32'd0);
    cfg_expect(8'hFF, 32'd0);
    if ({stat_ready, stat_capture_done, stat_flag, stat_fit_done} !== 4'b1000) begin
      fail("status outputs after reset");
    end
    for (int i = 0; i < 10; i++) begin
      if (coef[16 * i +: 16] !== (i < NPAIRS ? COEF_TABLE[i] : 16'd0)) begin
        fail($sformatf("coefficient %0d on the bus after reset", i));
      end
    end

    // Writes: coefficients only, upper half-word ignored
    cfg_write(8'(LAST_COEF), 32'hABCD1234);
    cfg_write(8'(NPAIRS), 32'h5555);
    cfg_write(8'h13, 32'h0);
    cfg_write(8'h10, 32'h77);
    cfg_expect(8'(LAST_COEF), 32'h1234);
    cfg_expect(8'(NPAIRS), 32'h0);
    cfg_expect(8'h13, 32'h5A00 + 32'(TAPS));
    cfg_expect(8'h10, 32'h0);
    if (coef[16 * LAST_COEF +: 16] !== 16'h1234 || coef[16 * NPAIRS +: 16] !== 16'd0) begin
      fail("coefficient write not on the bus");
    end

    // A request that meets reset waits and is performed after it
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 8'h00;
    cfg_wdata = 32'h0000BEEF;
    repeat (20) begin
      @(posedge clk);
      if (cfg_ack) begin
        fail("cfg_ack in reset");
      end
    end
    #1;
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    if (!cfg_ack) begin
      fail("request after reset not acknowledged");
    end
    #1;
    cfg_req = 1'b0;
    repeat (3) @(posedge clk);
    cfg_expect(8'h00, 32'hBEEF);
    cfg_expect(8'(LAST_COEF), {16'd0, COEF_TABLE[LAST_COEF]});
    repeat (100) @(posedge clk);
    if (stat_clk_req !== 1'b0) begin
      fail("clock request while idle");
    end

    // Normal sweep of two points into half 1, with stale words before the first flag
    junk_words = 2;
    start(1'b1, 8'd2);
    repeat (200) @(posedge clk);
    if (!stat_clk_req || !arm) begin
      fail("capture not running");
    end
    cfg_expect(8'h12, 32'h3);
    wait_done(5000);
    junk_words = 0;
    if (accepted != words_needed || arm_falls_at != words_needed || live_half != 1'b1) begin
      fail($sformatf("%0d words taken, arm fell after %0d", accepted, arm_falls_at));
    end
    check_sweep(6'b000001, 8);
    cfg_expect(8'h10, 32'(4 * words_needed));
    cfg_expect(8'h11, start_frame);
    repeat (20) @(posedge clk);
    if (stat_clk_req !== 1'b0) begin
      fail("clock request after the capture");
    end

    // Sequence gap during point 1: points in flight are blocked
    start(1'b0, 8'd3);
    wait (accepted == TAPS - 1 + 128 + 1);
    skip_tag = 1'b1;
    wait_done(5000);
    check_sweep(6'b110001, 0);
    points_sent.delete();
    if (live_half != 1'b0 || accepted != TAPS - 1 + 128 + 1) begin
      fail("gap sweep");
    end

    // Overflow bit
    start(1'b1, 8'd3);
    wait (accepted == 50);
    set_overflow = 1'b1;
    wait_done(5000);
    set_overflow = 1'b0;
    check_sweep(6'b101001, 0);
    points_sent.delete();

    // ADC clock stops mid-sweep
    start(1'b0, 8'd3);
    wait (accepted == 200);
    adc_running = 1'b0;
    wait_done(5000);
    adc_running = 1'b1;
    check_sweep(6'b100101, 4);
    points_sent.delete();

    // ADC clock stopped before the sweep: no word ever arrives
    adc_running = 1'b0;
    start(1'b1, 8'd1);
    wait_done(5000);
    adc_running = 1'b1;
    check_sweep(6'b100101, 0);

    // swp_abort from the top
    start(1'b0, 8'd2);
    wait (accepted == 100);
    @(posedge clk);
    #1;
    swp_abort = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    swp_abort = 1'b0;
    wait_done(100);
    check_sweep(6'b100001, 0);
    points_sent.delete();

    // ADC domain in reset at the start
    adc_rst_n = 1'b0;
    repeat (5) @(posedge clk);
    if (stat_ready) begin
      fail("ready with the ADC domain in reset");
    end
    count_before = 32'(arm_rises);
    start(1'b1, 8'd2);
    wait_done(20);
    check_sweep(6'b100000, 0);
    if (arm_rises != int'(count_before)) begin
      fail("armed with the ADC domain in reset");
    end
    adc_rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // A clean sweep after the aborts, and P = 0 acting as 128
    cfg_read(8'h10, count_before);
    start(1'b0, 8'd0);
    wait_done(20 * 16500);
    check_sweep(6'b000001, 512);
    cfg_expect(8'h10, count_before + 32'(4 * (128 * 128 + TAPS - 1)));

    // Replay boundary registers and fit done
    @(posedge clk);
    #1;
    ref_start = 1'b1;
    ref_half = 1'b1;
    ref_x = 35'h4_0000_0001;
    @(posedge clk);
    #1;
    ref_start = 1'b0;
    ref_half = 1'b0;
    if (!ref_start_q || !replay_half || ref_x_q != 35'h4_0000_0001) begin
      fail("replay boundary registers");
    end
    @(posedge clk);
    #1;
    fit_done = 1'b1;
    if (!replay_half) begin
      fail("replay half not held");
    end
    @(posedge clk);
    #1;
    if (!stat_fit_done) begin
      fail("stat_fit_done");
    end

    if (errors == 0) begin
      $display("part_control_tb: 1 passed, 0 failed (%0d sweeps armed)", arm_rises);
      $finish;
    end else begin
      $fatal(1, "part_control_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
