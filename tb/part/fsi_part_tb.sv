// Testbench of one partition, driven and checked at its own ports.
`timescale 1ns / 1ps

module fsi_part_tb;

  // PORTS
  logic         core_clk;
  logic         adc_clk;
  logic         rst_n;
  logic [11:0]  adc_lane;
  logic         adc_frame;
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         swp_start;
  logic         swp_half;
  logic [7:0]   swp_points;
  logic         swp_abort;
  logic         dec_valid;
  logic [1:0]   dec_channel;
  logic [6:0]   dec_point;
  logic [31:0]  dec_diff;
  logic [22:0]  dec_mag;
  logic         ref_start;
  logic         ref_half;
  logic         ref_valid;
  logic [6:0]   ref_point;
  logic         ref_window;
  logic         ref_last;
  logic [34:0]  ref_x;
  logic [1:0]   fit_sel;
  logic [41:0]  fit_sum_y;
  logic [76:0]  fit_sum_xy;
  logic         stat_ready;
  logic         stat_capture_done;
  logic         stat_fit_done;
  logic         stat_flag;
  logic         stat_clk_req;
  logic         test_mode;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  fsi_part dut (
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
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // REGISTER MAP
  localparam logic [7:0] SAMPLE_COUNT = 8'h10;
  localparam logic [7:0] START_FRAME  = 8'h11;
  localparam logic [7:0] PART_STATUS  = 8'h12;
  localparam logic [7:0] PART_ID      = 8'h13;

  localparam int COEF_RESET [10] = '{20861, 6954, 4172, 2980, 2318, 1896, 1605, 1391, 1227, 1098};
  localparam int ANGLES [16] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  localparam real ADC_PERIOD_NS = 20.0;
  localparam real RESET_NS = 420.0;
  localparam int  MAX_FRAMES = 128 * 128 + 38;

  // CLOCKS
  // The core clock is a gated copy of a free-running grid, so that it can
  // stop without moving the edges that the ADC lanes are timed on.
  real    period_ns;
  logic   grid;
  logic   core_run;
  longint core_cycles;

  assign core_clk = grid & core_run;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.666;
    grid = 1'b0;
    #1.0;
    forever #(period_ns / 2.0) grid = ~grid;
  end

  initial begin
    core_cycles = 0;
    forever begin
      @(posedge core_clk);
      core_cycles++;
    end
  end

  initial begin
    adc_clk = 1'b0;
    #3.1;
    forever #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
  end

  // FAILURE AND WATCHDOG
  string  test_name;
  longint timeout_us;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 500;
    #(real'(timeout_us) * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, timeout_us));
  end

  // PIN HELPERS
  // Inputs change a quarter period after a grid edge, away from every edge.
  task automatic settle();
    #(period_ns / 4.0);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge grid);
  endtask

  task automatic edge_settle();
    @(posedge grid);
    settle();
  endtask

  typedef enum int {ACK, READY, CAPTURE_DONE, FIT_DONE} watch_t;

  function automatic logic watched(input watch_t which);
    case (which)
      ACK:          return cfg_ack;
      READY:        return stat_ready;
      CAPTURE_DONE: return stat_capture_done;
      default:      return stat_fit_done;
    endcase
  endfunction

  task automatic wait_level(input watch_t which, input logic level, input int limit, input string what);
    int waited;
    waited = 0;
    while (watched(which) !== level) begin
      edge_settle();
      waited++;
      if (waited > limit)
        fail($sformatf("%s: not %b within %0d core cycles", what, level, limit));
    end
  endtask

  // ADC
  // Lanes change a quarter period after each clock edge.
  logic [47:0] frame_queue [$];
  int          frames_sent;              // since the last reset
  bit          adc_busy;
  bit          adc_on_core;              // lanes timed on core_clk, for test mode
  int          adc_gap;                  // idle clock periods after each frame

  function automatic logic [11:0] lanes_for(input logic [47:0] word, input int bit_time);
    logic [11:0] lanes;
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < 3; j++)
        lanes[3 * c + j] = word[12 * c + 4 * j + 3 - bit_time];
    return lanes;
  endfunction

  task automatic adc_edge(input bit rising);
    if (adc_on_core) begin
      if (rising)
        @(posedge grid);
      else
        @(negedge grid);
      #(period_ns / 4.0);
    end else begin
      if (rising)
        @(posedge adc_clk);
      else
        @(negedge adc_clk);
      #(ADC_PERIOD_NS / 4.0);
    end
  endtask

  initial begin
    logic [47:0] word;
    adc_lane = '0;
    adc_frame = 1'b0;
    frames_sent = 0;
    adc_busy = 1'b0;
    adc_on_core = 1'b0;
    adc_gap = 0;
    forever begin
      adc_edge(1'b0);
      if (frame_queue.size() == 0) begin
        adc_busy = 1'b0;
        adc_frame = 1'b0;
        adc_lane = '0;
      end else begin
        adc_busy = 1'b1;
        word = frame_queue.pop_front();
        adc_frame = 1'b1;
        adc_lane = lanes_for(word, 0);
        adc_edge(1'b1);
        adc_lane = lanes_for(word, 1);
        adc_edge(1'b0);
        adc_frame = 1'b0;
        adc_lane = lanes_for(word, 2);
        adc_edge(1'b1);
        adc_lane = lanes_for(word, 3);
        frames_sent++;
        repeat (adc_gap) begin
          adc_edge(1'b0);
          adc_frame = 1'b0;
          adc_lane = '0;
        end
      end
    end
  end

  task automatic adc_wait_idle(input int limit_ns);
    int waited;
    waited = 0;
    while (frame_queue.size() != 0 || adc_busy) begin
      #10;
      waited += 10;
      if (waited > limit_ns)
        fail($sformatf("ADC: %0d frames still queued after %0d ns", frame_queue.size(), limit_ns));
    end
  endtask

  // The core takes one word in four cycles, so on core_clk a frame is
  // followed by two idle periods to keep the FIFO from overflowing.
  task automatic adc_follow_core(input bit on_core);
    adc_wait_idle(10_000);
    adc_on_core = on_core;
    adc_gap = on_core ? 2 : 0;
    #(3.0 * ADC_PERIOD_NS);
  endtask

  // STIMULUS
  // Each channel carries its own tone, one of them falling in phase, so that
  // the unwrap passes many turns in both directions.
  logic [47:0] sweep_words [MAX_FRAMES];

  function automatic logic [11:0] tone(input int n, input int c, input int seed);
    real amplitude;
    real cycles;
    real value;
    amplitude = 1900.0 - 380.0 * c;
    cycles = (c == 1 ? -0.031 : 0.017 + 0.023 * c) + 0.004 * seed;
    value = amplitude * $cos(2.0 * 3.14159265358979 * cycles * n + 0.7 * c + 0.3 * seed);
    if (c == 2)
      value += 61.0;
    return 12'($rtoi($floor(value + 0.5)));
  endfunction

  task automatic fill_words(input int frames, input int seed);
    for (int n = 0; n < frames; n++)
      sweep_words[n] = {tone(n, 3, seed), tone(n, 2, seed), tone(n, 1, seed), tone(n, 0, seed)};
  endtask

  task automatic queue_words(input int first, input int count);
    for (int n = first; n < first + count; n++)
      frame_queue.push_back(sweep_words[n]);
  endtask

  // frames outside a sweep
  task automatic queue_idle(input int count);
    repeat (count)
      frame_queue.push_back(48'hA5A_5A5_A5A_5A5);
  endtask

  // CONFIGURATION ACCESS
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    edge_settle();
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    wait_level(ACK, 1'b1, 40, $sformatf("cfg_ack for 0x%02h", address));
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    wait_level(ACK, 1'b0, 40, $sformatf("cfg_ack release for 0x%02h", address));
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
    if (ignored !== 32'h0)
      fail($sformatf("write to 0x%02h returned data 0x%08h", address, ignored));
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic cfg_check(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%02h) read 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  // RESETS
  task automatic set_test_mode(input bit value);
    @(negedge grid);
    test_mode = value;
    core_wait(4);
  endtask

  task automatic pad_reset();
    adc_wait_idle(10_000);
    edge_settle();
    rst_n = 1'b0;
    frames_sent = 0;
    #(RESET_NS);
    edge_settle();
    rst_n = 1'b1;
    wait_level(READY, 1'b1, 20, "stat_ready after reset");
  endtask

  // The core clock restarts ahead of the first grid edge after the
  // release, so a stopped and a running clock give the same edges from there.
  task automatic test_mode_reset(input bit clock_stopped);
    @(negedge grid);
    core_run = !clock_stopped;
    edge_settle();
    rst_n = 1'b0;
    frames_sent = 0;
    #(RESET_NS);
    edge_settle();
    rst_n = 1'b1;
    @(negedge grid);
    core_run = 1'b1;
  endtask

  // PARTITION FILTER LENGTH
  int taps;
  int npairs;
  int half;
  int coefficient [10];

  task automatic read_taps();
    logic [31:0] id;
    cfg_read(PART_ID, id);
    taps = int'(id) - 32'h5A00;
    if (id[31:8] != 24'h5A || taps < 11 || taps > 39 || taps % 4 != 3)
      fail($sformatf("PART_ID 0x%08h does not give a filter length", id));
    npairs = (taps + 1) / 4;
    half = (taps - 1) / 2;
    for (int i = 0; i < npairs; i++)
      coefficient[i] = COEF_RESET[i];
  endtask

  // REFERENCE MODEL
  longint model_sum [2][4][128];         // S_k by half, channel and point
  longint model_diff [4][128];
  longint model_mag [4][128];

  function automatic longint wrap(input longint value, input int bits);
    longint mask;
    mask = (longint'(1) << bits) - 1;
    value = value & mask;
    if (value >= (longint'(1) << (bits - 1)))
      value -= longint'(1) << bits;
    return value;
  endfunction

  function automatic longint sample_of(input int n, input int c);
    return longint'(signed'(sweep_words[n][12 * c +: 12]));
  endfunction

  task automatic cordic(input longint x0, input longint y0, output longint phase, output longint magnitude);
    longint x;
    longint y;
    longint z;
    longint x_next;
    if (x0 < 0) begin
      x = -x0;
      y = -y0;
      z = longint'(1) << 17;
    end else begin
      x = x0;
      y = y0;
      z = 0;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + ANGLES[i];
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - ANGLES[i];
      end
      x = x_next;
    end
    phase = (((z & 64'h3FFFF) + 8) >> 4) & 64'h3FFF;
    magnitude = (x + 32) >>> 6;
  endtask

  task automatic model_sweep(input bit to_half, input int points);
    longint acc;
    longint phase;
    longint previous;
    longint magnitude;
    longint unwrapped;
    longint sum;
    longint mag_sum;
    longint last_sum;
    int centre;
    for (int c = 0; c < 4; c++) begin
      unwrapped = 0;
      previous = 0;
      last_sum = 0;
      for (int k = 0; k < points; k++) begin
        sum = 0;
        mag_sum = 0;
        for (int m = 0; m < 128; m++) begin
          centre = half + 128 * k + m;
          acc = 0;
          for (int i = 0; i < npairs; i++)
            acc += longint'(coefficient[i]) * (sample_of(centre - 2 * i - 1, c) - sample_of(centre + 2 * i + 1, c));
          cordic(sample_of(centre, c) * 16, (acc + 1024) >>> 11, phase, magnitude);
          if (k == 0 && m == 0)
            unwrapped = phase;
          else
            unwrapped = wrap(unwrapped + wrap(phase - previous, 14), 28);
          previous = phase;
          sum += unwrapped;
          mag_sum += magnitude;
        end
        model_sum[to_half][c][k] = sum;
        model_diff[c][k] = wrap(sum - last_sum, 32);
        model_mag[c][k] = mag_sum;
        last_sum = sum;
      end
    end
  endtask

  // DECIMATED POINTS
  int          dec_total;
  int          dec_next [4];
  logic [31:0] dec_diff_seen [4][128];
  logic [22:0] dec_mag_seen [4][128];

  always @(posedge core_clk) begin
    settle();
    if (dec_valid === 1'b1) begin
      if (dec_point !== 7'(dec_next[dec_channel]))
        fail($sformatf("point %0d of channel %0d came after %0d points of it", dec_point, dec_channel, dec_next[dec_channel]));
      dec_diff_seen[dec_channel][dec_point] = dec_diff;
      dec_mag_seen[dec_channel][dec_point] = dec_mag;
      dec_next[dec_channel]++;
      dec_total++;
    end
  end

  task automatic clear_points();
    dec_total = 0;
    for (int c = 0; c < 4; c++)
      dec_next[c] = 0;
  endtask

  task automatic check_points(input int points, input string what);
    if (dec_total != 4 * points)
      fail($sformatf("%s: %0d decimated points, expected %0d", what, dec_total, 4 * points));
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < points; k++)
        if (dec_diff_seen[c][k] !== 32'(model_diff[c][k]) || dec_mag_seen[c][k] !== 23'(model_mag[c][k]))
          fail($sformatf("%s: channel %0d point %0d gave D 0x%08h M %0d, expected 0x%08h and %0d", what, c, k,
                         dec_diff_seen[c][k], dec_mag_seen[c][k], 32'(model_diff[c][k]), model_mag[c][k]));
  endtask

  // SWEEPS
  localparam int SEND_DELAY = 26;        // core cycles from swp_start to the first sweep frame

  task automatic pulse_start(input bit to_half, input int points);
    edge_settle();
    swp_start = 1'b1;
    swp_half = to_half;
    swp_points = 8'(points);
    edge_settle();
    swp_start = 1'b0;
  endtask

  // The bench waits long enough after swp_start that arming has reached
  // the ADC side, so the first frame sent is the first of the sweep.
  task automatic start_sweep(input bit to_half, input int points, input int frames, output int first_frame);
    first_frame = frames_sent;
    clear_points();
    pulse_start(to_half, points);
    edge_settle();
    if (stat_capture_done !== 1'b0)
      fail("stat_capture_done still high after swp_start");
    core_wait(SEND_DELAY - 1);
    queue_words(0, frames);
  endtask

  task automatic finish_sweep(input string what);
    adc_wait_idle(200_000);
    wait_level(CAPTURE_DONE, 1'b1, 400, $sformatf("stat_capture_done after %s", what));
    core_wait(2);
  endtask

  // REPLAY
  longint ref_values [128];

  task automatic check_fit(input int channel, input logic signed [41:0] sum_y, input logic signed [76:0] sum_xy,
                           input string what);
    edge_settle();
    fit_sel = 2'(channel);
    repeat (3)
      edge_settle();
    if (fit_sum_y !== sum_y || fit_sum_xy !== sum_xy)
      fail($sformatf("%s: channel %0d sums 0x%011h and 0x%020h, expected 0x%011h and 0x%020h", what, channel,
                     fit_sum_y, fit_sum_xy, sum_y, sum_xy));
  endtask

  task automatic replay(input bit from_half, input int points, input int window_low, input int window_high,
                        input string what);
    logic signed [41:0] sum_y [4];
    logic signed [76:0] sum_xy [4];
    logic signed [76:0] x_wide;
    logic signed [76:0] y_wide;
    for (int k = 0; k < points; k++)
      ref_values[k] = (k % 2 == 0 ? -1 : 1) * (longint'(34'h2_F1D3_A59C) >> k) + 12345 * k;
    for (int c = 0; c < 4; c++) begin
      sum_y[c] = '0;
      sum_xy[c] = '0;
      for (int k = window_low; k <= window_high; k++) begin
        x_wide = ref_values[k];
        y_wide = model_sum[from_half][c][k];
        sum_y[c] += 42'(model_sum[from_half][c][k]);
        sum_xy[c] += x_wide * y_wide;
      end
    end

    edge_settle();
    ref_start = 1'b1;
    ref_half = from_half;
    edge_settle();
    ref_start = 1'b0;
    ref_half = 1'b0;
    core_wait(2);
    edge_settle();
    if (stat_fit_done !== 1'b0)
      fail($sformatf("%s: stat_fit_done still high after ref_start", what));
    for (int k = 0; k < points; k++) begin
      edge_settle();
      ref_valid = 1'b1;
      ref_point = 7'(k);
      ref_window = k >= window_low && k <= window_high;
      ref_last = k == points - 1;
      ref_x = 35'(ref_values[k]);
      edge_settle();
      ref_valid = 1'b0;
      core_wait(2);
    end
    wait_level(FIT_DONE, 1'b1, 40, $sformatf("stat_fit_done after %s", what));
    for (int c = 0; c < 4; c++)
      check_fit(c, sum_y[c], sum_xy[c], what);
    $display("%s: fit sums of the four channels match", what);
  endtask

  // RUN: SWEEP
  localparam int LEAD_FRAMES = 7;
  localparam int ABORT_FRAMES = 200;

  task automatic run_sweep();
    logic [31:0] data;
    logic [31:0] count_before;
    int first_frame;
    int frames;

    // A request that meets a reset is performed after it
    edge_settle();
    rst_n = 1'b0;
    frames_sent = 0;
    cfg_we = 1'b0;
    cfg_addr = PART_ID;
    cfg_req = 1'b1;
    #(RESET_NS);
    if (cfg_ack !== 1'b0)
      fail("cfg_ack raised in reset");
    edge_settle();
    rst_n = 1'b1;
    wait_level(ACK, 1'b1, 20, "cfg_ack of a request held through reset");
    data = cfg_rdata;
    cfg_req = 1'b0;
    wait_level(ACK, 1'b0, 20, "cfg_ack release after reset");
    if (data[31:8] !== 24'h5A)
      fail($sformatf("PART_ID read through reset returned 0x%08h", data));
    wait_level(READY, 1'b1, 20, "stat_ready after reset");

    // reset values
    read_taps();
    for (int i = 0; i < npairs; i++)
      cfg_check(8'(i), COEF_RESET[i], $sformatf("COEF%0d", i));
    cfg_check(8'(npairs), 32'h0, "coefficient above NPAIRS");
    cfg_check(SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT");
    cfg_check(START_FRAME, 32'h0, "START_FRAME");
    cfg_check(PART_STATUS, 32'h1, "PART_STATUS");
    cfg_check(8'h14, 32'h0, "unmapped register");
    cfg_check(8'hFF, 32'h0, "unmapped register");
    core_wait(4);
    if (stat_capture_done !== 1'b0 || stat_flag !== 1'b0 || stat_fit_done !== 1'b0 || stat_clk_req !== 1'b0)
      fail($sformatf("status after reset: capture_done %b flag %b fit_done %b clk_req %b",
                     stat_capture_done, stat_flag, stat_fit_done, stat_clk_req));

    // writes
    cfg_write(8'h1, 32'hABCD_1B4E);
    cfg_check(8'h1, 32'h0000_1B4E, "COEF1 after a write with bits 31:16 set");
    cfg_write(8'h2, 32'h0000_F3A1);
    cfg_check(8'h2, 32'h0000_F3A1, "COEF2 after a negative write");
    cfg_write(8'(npairs), 32'h0000_1234);
    cfg_check(8'(npairs), 32'h0, "coefficient above NPAIRS after a write");
    cfg_write(SAMPLE_COUNT, 32'h0000_0055);
    cfg_check(SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after a write");
    coefficient[1] = 16'h1B4E;
    coefficient[2] = int'(signed'(16'hF3A1));
    $display("sweep: registers checked");

    // three points into half 1
    frames = 128 * 3 + taps - 1;
    fill_words(frames, 0);
    queue_idle(LEAD_FRAMES);
    adc_wait_idle(10_000);
    start_sweep(1'b1, 3, frames, first_frame);
    core_wait(10);
    if (stat_clk_req !== 1'b1)
      fail("stat_clk_req low during a capture");
    cfg_check(PART_STATUS, 32'h3, "PART_STATUS during a capture");
    finish_sweep("three points");
    model_sweep(1'b1, 3);
    check_points(3, "three points");
    cfg_check(START_FRAME, 32'(first_frame), "START_FRAME after three points");
    cfg_check(SAMPLE_COUNT, 32'(4 * frames), "SAMPLE_COUNT after three points");
    cfg_check(PART_STATUS, 32'h1, "PART_STATUS after three points");
    if (stat_flag !== 1'b0)
      fail("stat_flag after a complete sweep");
    core_wait(100);
    if (stat_clk_req !== 1'b0)
      fail("stat_clk_req still high 100 cycles after a capture");
    $display("sweep: three points match the model");
    replay(1'b1, 3, 1, 2, "replay of half 1");

    // abort after the first point
    frames = 128 * 2 + taps - 1;
    fill_words(frames, 1);
    cfg_read(SAMPLE_COUNT, count_before);
    start_sweep(1'b0, 2, frames, first_frame);
    while (frames_sent < first_frame + ABORT_FRAMES)
      edge_settle();
    swp_abort = 1'b1;
    wait_level(CAPTURE_DONE, 1'b1, 20, "stat_capture_done after swp_abort");
    adc_wait_idle(200_000);
    core_wait(20);
    model_sweep(1'b0, 1);
    check_points(1, "aborted sweep");
    if (stat_flag !== 1'b1)
      fail("stat_flag low after an abort");
    cfg_check(PART_STATUS, 32'h21, "PART_STATUS after an abort");
    cfg_read(SAMPLE_COUNT, data);
    if (data - count_before > 4 * ABORT_FRAMES || data - count_before < 4 * (ABORT_FRAMES - 16) || data[1:0] != 2'b00)
      fail($sformatf("SAMPLE_COUNT grew by %0d in a sweep aborted after %0d frames", data - count_before, ABORT_FRAMES));
    core_wait(100);
    swp_abort = 1'b0;
    core_wait(2);
    $display("sweep: abort checked");

    // the next sweep starts clean
    frames = 128 + taps - 1;
    fill_words(frames, 2);
    queue_idle(3);
    adc_wait_idle(10_000);
    cfg_read(SAMPLE_COUNT, count_before);
    start_sweep(1'b0, 1, frames, first_frame);
    finish_sweep("one point after an abort");
    model_sweep(1'b0, 1);
    check_points(1, "one point after an abort");
    cfg_check(START_FRAME, 32'(first_frame), "START_FRAME after one point");
    cfg_check(SAMPLE_COUNT, count_before + 32'(4 * frames), "SAMPLE_COUNT after one point");
    cfg_check(PART_STATUS, 32'h1, "PART_STATUS after one point");
    if (stat_flag !== 1'b0)
      fail("stat_flag still high after a complete sweep");
    replay(1'b0, 1, 0, 0, "replay of half 0");
    replay(1'b1, 3, 0, 2, "second replay of half 1");
  endtask

  // RUN: TEST-MODE RESET WITH THE CLOCK STOPPED
  // Eight FIFO words before each reset leave bit 2 of the Gray write pointer
  // set in the read side's synchronizer. A reset in test mode with core_clk
  // stopped must leave the same state as one with the clock running.
  localparam int EIGHT_LEAD = 3;
  localparam int TEST_FRAMES = 40;
  localparam int TRACE_CYCLES = 240;

  logic [6:0] trace [2][TRACE_CYCLES];

  task automatic eight_words();
    int first_frame;
    fill_words(8, 3);
    queue_idle(EIGHT_LEAD);
    adc_wait_idle(10_000);
    start_sweep(1'b0, 1, 8, first_frame);
    finish_sweep("eight words");
    cfg_check(PART_STATUS, 32'h25, "PART_STATUS after eight words");
    cfg_check(START_FRAME, 32'(EIGHT_LEAD), "START_FRAME after eight words");
    cfg_check(SAMPLE_COUNT, 32'd32, "SAMPLE_COUNT after eight words");
  endtask

  task automatic record_trace(input int index);
    for (int cycle = 0; cycle < TRACE_CYCLES; cycle++) begin
      edge_settle();
      trace[index][cycle] = {stat_ready, stat_clk_req, stat_capture_done, stat_flag, stat_fit_done, dec_valid, cfg_ack};
    end
  endtask

  task automatic run_testreset();
    logic [31:0] result [2][3];
    string case_name [2];
    case_name = '{"clock stopped", "clock running"};

    read_taps();
    for (int index = 0; index < 2; index++) begin
      pad_reset();
      eight_words();

      set_test_mode(1'b1);
      adc_follow_core(1'b1);
      test_mode_reset(index == 0);
      fill_words(TEST_FRAMES, 4);
      fork
        record_trace(index);
        begin
          @(posedge grid);
          queue_words(0, TEST_FRAMES);
          @(posedge grid);
          settle();
          swp_start = 1'b1;
          swp_half = 1'b1;
          swp_points = 8'd1;
          edge_settle();
          swp_start = 1'b0;
          adc_wait_idle(10_000);
          wait_level(CAPTURE_DONE, 1'b1, 200, $sformatf("stat_capture_done after the reset with the %s", case_name[index]));
        end
      join
      adc_follow_core(1'b0);
      set_test_mode(1'b0);
      core_wait(20);

      cfg_read(PART_STATUS, result[index][0]);
      cfg_read(START_FRAME, result[index][1]);
      cfg_read(SAMPLE_COUNT, result[index][2]);
      $display("testreset: %s, PART_STATUS 0x%02h, START_FRAME %0d, SAMPLE_COUNT %0d", case_name[index],
               result[index][0], result[index][1], result[index][2]);
    end

    // the running case is a sane capture that ends on the ADC stop
    if (result[1][0] !== 32'h25)
      fail($sformatf("PART_STATUS after the reset with the clock running read 0x%08h, expected 0x00000025", result[1][0]));
    if (result[1][1] + result[1][2] / 4 !== TEST_FRAMES || result[1][1] == 0 || result[1][2][1:0] != 2'b00)
      fail($sformatf("START_FRAME %0d and SAMPLE_COUNT %0d after the reset with the clock running do not add up to %0d frames",
                     result[1][1], result[1][2], TEST_FRAMES));

    if (result[0][0] !== result[1][0])
      fail($sformatf("PART_STATUS after the reset with the clock stopped read 0x%08h, with it running 0x%08h", result[0][0], result[1][0]));
    if (result[0][1] !== result[1][1])
      fail($sformatf("START_FRAME after the reset with the clock stopped read %0d, with it running %0d", result[0][1], result[1][1]));
    if (result[0][2] !== result[1][2])
      fail($sformatf("SAMPLE_COUNT after the reset with the clock stopped read %0d, with it running %0d", result[0][2], result[1][2]));
    for (int cycle = 0; cycle < TRACE_CYCLES; cycle++)
      if (trace[0][cycle] !== trace[1][cycle])
        fail($sformatf("stat_ready, clk_req, capture_done, flag, fit_done, dec_valid and cfg_ack %b on edge %0d after the reset with the clock stopped, %b with it running",
                       trace[0][cycle], cycle + 1, trace[1][cycle]));
    $display("testreset: the clock-stopped reset leaves the same state as the running one");
  endtask

  // MAIN
  // rst_n falls after time 0, so that every asynchronous reset sees its edge.
  initial begin
    rst_n = 1'b1;
    core_run = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    swp_start = 1'b0;
    swp_half = 1'b0;
    swp_points = 8'd128;
    swp_abort = 1'b0;
    ref_start = 1'b0;
    ref_half = 1'b0;
    ref_valid = 1'b0;
    ref_point = '0;
    ref_window = 1'b0;
    ref_last = 1'b0;
    ref_x = '0;
    fit_sel = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    taps = 11;
    npairs = 3;
    half = 5;
    clear_points();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sweep";

    #0.5;
    rst_n = 1'b0;
    #(RESET_NS);
    edge_settle();
    rst_n = 1'b1;
    wait_level(READY, 1'b1, 20, "stat_ready after the first reset");

    case (test_name)
      "sweep": run_sweep();
      "testreset": run_testreset();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("run %s ended at %0.0f ns after %0d core cycles", test_name, $realtime, core_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
