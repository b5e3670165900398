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
  localparam real MIN_RESET_NS = 400.0;  // shortest rst_n that the specification allows
  localparam int  MAX_FRAMES = 128 * 128 + 38;

  // CLOCKS
  // The core clock is a gated copy of a free-running grid, so that it can
  // stop without moving the edges that the ADC lanes are timed on.
  real    period_ns;
  logic   grid;
  logic   core_run;
  longint core_cycles;

  assign core_clk = grid & core_run;

  longint grid_edges;
  real    grid_edge_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.666;
    grid = 1'b0;
    grid_edges = 0;
    grid_edge_ns = 0.0;
    #1.0;
    forever #(period_ns / 2.0) grid = ~grid;
  end

  always @(posedge grid) begin
    grid_edges++;
    grid_edge_ns = $realtime;
  end

  initial begin
    core_cycles = 0;
    forever begin
      @(posedge core_clk);
      core_cycles++;
    end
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
      timeout_us = 2000;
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

  typedef enum int {ACK, READY, CAPTURE_DONE, FIT_DONE, CLK_REQ} watch_t;

  function automatic logic watched(input watch_t which);
    case (which)
      ACK:          return cfg_ack;
      READY:        return stat_ready;
      CAPTURE_DONE: return stat_capture_done;
      FIT_DONE:     return stat_fit_done;
      default:      return stat_clk_req;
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

  // Core clock stops and restarts while the grid is low, so no edge is cut short
  task automatic core_clock(input bit run);
    @(negedge grid);
    core_run = run;
  endtask

  // ADC
  // One slot is two clock periods, the four bit times of a frame. The clock
  // stops and restarts only between slots, low. Lanes change halfway between
  // two clock edges.
  //
  // A locked ADC starts a frame every word_cycles core cycles at a fixed
  // offset from a grid edge, so that its words reach the core at a fixed
  // phase. Within a frame its clock keeps the 20 ns period, and between frames
  // it rests low until the next start. word_cycles is the fewest whole core
  // cycles that hold a 40 ns frame, less 0.1% so that 6.666 ns takes six.
  logic [51:0] frame_queue [$];          // frame lane pattern and the 48 sample bits
  int          frames_sent;              // frames of the right pattern since the last reset
  bit          adc_busy;
  bit          adc_run;
  bit          adc_parked;
  bit          adc_stream;               // repeat a filler frame while nothing is queued
  bit          adc_on_core;              // lanes timed on core_clk, for test mode
  bit          adc_locked;               // frames on the core grid, see above
  int          word_cycles;
  real         locked_offset;            // from the grid edge to the start of a locked frame
  longint      locked_edge;              // grid edge of the next locked frame
  int          adc_gap;                  // idle clock periods after each frame on core_clk
  real         adc_half_ns;
  bit          park_when_empty;          // stop the clock once the queue and the tail are out
  int          park_tail;                // idle slots still to send before parking
  bit          mark_next;                // note the number of the next queued frame sent
  int          marked_frame;
  longint      marked_edge;              // grid edge at the start of the marked frame
  real         bound_ns;                 // first frame that starts at or after this time
  int          bound_frame;

  localparam logic [3:0]  FRAME_PATTERN = 4'b1100;
  localparam logic [47:0] FILLER = 48'hA5A_5A5_A5A_5A5;

  function automatic logic [11:0] lanes_for(input logic [47:0] word, input int bit_time);
    logic [11:0] lanes;
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < 3; j++)
        lanes[3 * c + j] = word[12 * c + 4 * j + 3 - bit_time];
    return lanes;
  endfunction

  // edges on the core grid, as the ADC domain takes them in test mode
  task automatic core_edge(input bit rising);
    if (rising)
      @(posedge grid);
    else
      @(negedge grid);
    #(period_ns / 4.0);
  endtask

  // A queued slot of another pattern is an idle period here
  task automatic core_slot();
    logic [47:0] word;
    core_edge(1'b0);
    if (frame_queue.size() != 0 && frame_queue[0][51:48] != FRAME_PATTERN) begin
      void'(frame_queue.pop_front());
      adc_busy = 1'b1;
      adc_frame = 1'b0;
      adc_lane = '0;
    end else if (frame_queue.size() == 0) begin
      adc_busy = 1'b0;
      adc_frame = 1'b0;
      adc_lane = '0;
    end else begin
      adc_busy = 1'b1;
      word = 48'(frame_queue.pop_front());
      adc_frame = 1'b1;
      adc_lane = lanes_for(word, 0);
      core_edge(1'b1);
      adc_lane = lanes_for(word, 1);
      core_edge(1'b0);
      adc_frame = 1'b0;
      adc_lane = lanes_for(word, 2);
      core_edge(1'b1);
      adc_lane = lanes_for(word, 3);
      frames_sent++;
      repeat (adc_gap) begin
        core_edge(1'b0);
        adc_frame = 1'b0;
        adc_lane = '0;
      end
    end
  endtask

  task automatic pin_slot();
    logic [51:0] entry;
    longint slot_edge;
    real start;
    real half_ns;
    real first;
    bit sending;
    if (adc_locked) begin
      wait (grid_edges >= locked_edge);
      if (grid_edges != locked_edge)
        fail($sformatf("ADC: the locked frame of grid edge %0d started late", locked_edge));
      slot_edge = locked_edge;
      start = grid_edge_ns + locked_offset;
      locked_edge += word_cycles;
    end else begin
      slot_edge = grid_edges;
      start = $realtime;
    end
    half_ns = adc_half_ns;
    first = $floor(half_ns * 500.0 + 0.5) / 1000.0;
    sending = frame_queue.size() != 0 || adc_stream;
    if (frame_queue.size() != 0) begin
      if (mark_next) begin
        marked_frame = frames_sent;
        marked_edge = slot_edge;
        mark_next = 1'b0;
      end
      entry = frame_queue.pop_front();
    end else
      entry = {FRAME_PATTERN, FILLER};
    adc_busy = sending;
    for (int bit_time = 0; bit_time < 4; bit_time++) begin
      #(start + real'(bit_time) * half_ns + first - $realtime);
      adc_frame = sending & entry[51 - bit_time];
      adc_lane = sending ? lanes_for(entry[47:0], bit_time) : '0;
      #(start + real'(bit_time + 1) * half_ns - $realtime);
      adc_clk = bit_time % 2 == 0;
      if (bit_time == 0 && sending && entry[51:48] == FRAME_PATTERN && bound_frame < 0 && $realtime >= bound_ns)
        bound_frame = frames_sent;
    end
    if (sending && entry[51:48] == FRAME_PATTERN)
      frames_sent++;
  endtask

  // The offset that keeps every clock edge of a locked frame furthest from a core edge
  function automatic real locked_start();
    real best;
    real best_distance;
    real distance;
    real phase;
    best = 0.0;
    best_distance = -1.0;
    for (int step = 1; step < 16; step++) begin
      distance = period_ns;
      for (int clock_edge = 1; clock_edge <= 4; clock_edge++) begin
        phase = real'(step) * period_ns / 16.0 + real'(clock_edge) * ADC_PERIOD_NS / 2.0;
        phase -= period_ns * $floor(phase / period_ns);
        if (phase < distance)
          distance = phase;
        if (period_ns - phase < distance)
          distance = period_ns - phase;
      end
      if (distance > best_distance) begin
        best = real'(step) * period_ns / 16.0;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  initial begin
    adc_clk = 1'b0;
    adc_lane = '0;
    adc_frame = 1'b0;
    frames_sent = 0;
    adc_busy = 1'b0;
    adc_run = 1'b1;
    adc_parked = 1'b0;
    adc_stream = 1'b0;
    adc_on_core = 1'b0;
    adc_locked = 1'b0;
    word_cycles = 6;
    locked_offset = 0.0;
    locked_edge = 0;
    adc_gap = 0;
    adc_half_ns = ADC_PERIOD_NS / 2.0;
    park_when_empty = 1'b0;
    park_tail = 0;
    mark_next = 1'b0;
    marked_frame = 0;
    marked_edge = 0;
    bound_ns = 0.0;
    bound_frame = 0;
    #3.1;
    forever begin
      if (adc_on_core)
        core_slot();
      else if (adc_run) begin
        pin_slot();
        if (park_when_empty && frame_queue.size() == 0) begin
          if (park_tail == 0) begin
            adc_run = 1'b0;
            park_when_empty = 1'b0;
          end else
            park_tail--;
        end
      end else begin
        adc_busy = 1'b0;
        adc_parked = 1'b1;
        @(adc_run or adc_on_core);
        adc_parked = 1'b0;
        locked_edge = grid_edges + 1;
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
    adc_run = !on_core;
    adc_on_core = on_core;
    adc_gap = on_core ? 2 : 0;
    #(3.0 * ADC_PERIOD_NS);
  endtask

  // The clock parks low after the slot in progress
  task automatic adc_stop();
    adc_run = 1'b0;
    wait (adc_parked == 1'b1);
  endtask

  task automatic adc_restart();
    adc_run = 1'b1;
  endtask

  task automatic adc_lock(input bit lock);
    adc_stop();
    adc_locked = lock;
    if (lock) begin
      word_cycles = int'($ceil(0.999 * 2.0 * ADC_PERIOD_NS / period_ns));
      locked_offset = locked_start();
    end
    adc_restart();
  endtask

  task automatic adc_period(input real period);
    adc_half_ns = period / 2.0;
  endtask

  // Twice the cycles of the frames still to come, at the slower of the pin
  // and core-mode rates, and a margin for a short ADC pause
  task automatic wait_frames(input int count);
    int waited;
    int limit;
    waited = 0;
    limit = 2 * (count - frames_sent) * (int'($ceil(2.0 * ADC_PERIOD_NS / period_ns)) + 1) + 1000;
    while (frames_sent < count) begin
      edge_settle();
      waited++;
      if (waited > limit)
        fail($sformatf("ADC: frame %0d not sent within %0d core cycles", count, limit));
    end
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

  // full-scale samples of every sign, for the widest filter sums
  task automatic fill_extremes(input int frames);
    logic [11:0] levels [8] = '{12'h7FF, 12'h800, 12'h7FF, 12'h801, 12'h000, 12'h7FE, 12'h800, 12'hFFF};
    for (int n = 0; n < frames; n++)
      for (int c = 0; c < 4; c++)
        sweep_words[n][12 * c +: 12] = levels[(n + 3 * c + (n / 5)) % 8];
  endtask

  task automatic queue_words(input int first, input int count);
    for (int n = first; n < first + count; n++)
      frame_queue.push_back({FRAME_PATTERN, sweep_words[n]});
  endtask

  // frames outside a sweep
  task automatic queue_idle(input int count);
    repeat (count)
      frame_queue.push_back({FRAME_PATTERN, FILLER});
  endtask

  // slots of a wrong frame pattern, which the partition drops and does not count
  task automatic queue_wrong(input logic [3:0] pattern);
    frame_queue.push_back({pattern, 48'h123_456_789_ABC});
  endtask

  // CONFIGURATION ACCESS
  // cfg_ack rises at the edge at which the partition performs the access,
  // and that edge is kept, counted in core cycles.
  longint ack_edge;
  longint request_edge;

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    edge_settle();
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    request_edge = core_cycles;
    wait_level(ACK, 1'b1, 40, $sformatf("cfg_ack for 0x%02h", address));
    ack_edge = core_cycles;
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

  task automatic check_idle_outputs(input string what);
    if (stat_capture_done !== 1'b0 || stat_flag !== 1'b0 || stat_fit_done !== 1'b0 || stat_clk_req !== 1'b0 ||
        dec_valid !== 1'b0 || cfg_ack !== 1'b0)
      fail($sformatf("%s: capture_done %b flag %b fit_done %b clk_req %b dec_valid %b cfg_ack %b", what,
                     stat_capture_done, stat_flag, stat_fit_done, stat_clk_req, dec_valid, cfg_ack));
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
  // Between two dec_valid cycles the dec_ outputs hold the last point. The
  // exception is a capture that ends in an abort or that a new swp_start
  // replaces: a point of it still in the datapath may leave before the next
  // sweep arms, and then changes the outputs without dec_valid. It must be
  // the next point of its channel in that sweep, once per channel at most.
  // The window for such points opens when stat_flag rises or a swp_start
  // meets a running capture, and it closes ARM_CYCLES edges after the next
  // swp_start, the latest edge at which that sweep may arm.
  localparam int ARM_CYCLES = 20;

  int          dec_total;
  int          dec_next [4];
  logic [31:0] dec_diff_seen [4][128];
  logic [22:0] dec_mag_seen [4][128];
  logic [63:0] dec_held;
  bit          dec_known;
  longint      dec_edge [4];             // grid edge of each channel's last valid point
  int          sweep_next [4];           // valid points of each channel since the last swp_start
  bit          sweep_started;
  bit          flag_seen;
  bit          stray_open;
  longint      stray_close;              // core edge that ends the window, -1 before the next swp_start
  int          stray_next [4];
  bit          stray_seen [4];
  logic [31:0] stray_diff [4];
  logic [22:0] stray_mag [4];
  int          stray_total;

  function automatic void open_strays();
    stray_open = 1'b1;
    stray_close = -1;
    for (int c = 0; c < 4; c++) begin
      stray_next[c] = sweep_next[c];
      stray_seen[c] = 1'b0;
    end
  endfunction

  always @(negedge rst_n)
    dec_known = 1'b0;

  always @(posedge core_clk) begin
    bit start_taken;
    start_taken = swp_start === 1'b1;
    settle();
    if (rst_n !== 1'b1) begin
      dec_known = 1'b0;
      sweep_started = 1'b0;
      flag_seen = 1'b0;
      stray_open = 1'b0;
    end else begin
      if (stray_open && stray_close >= 0 && core_cycles > stray_close)
        stray_open = 1'b0;

      if (dec_valid === 1'b1) begin
        if (dec_point !== 7'(dec_next[dec_channel]))
          fail($sformatf("point %0d of channel %0d came after %0d points of it", dec_point, dec_channel, dec_next[dec_channel]));
        dec_diff_seen[dec_channel][dec_point] = dec_diff;
        dec_mag_seen[dec_channel][dec_point] = dec_mag;
        dec_next[dec_channel]++;
        dec_total++;
        sweep_next[dec_channel]++;
        dec_edge[dec_channel] = grid_edges;
      end else if (dec_known && {dec_channel, dec_point, dec_diff, dec_mag} !== dec_held) begin
        if (!stray_open || stray_seen[dec_channel] || dec_point !== 7'(stray_next[dec_channel]))
          fail($sformatf("dec_ outputs changed from 0x%016h to 0x%016h without dec_valid", dec_held,
                         {dec_channel, dec_point, dec_diff, dec_mag}));
        stray_seen[dec_channel] = 1'b1;
        stray_diff[dec_channel] = dec_diff;
        stray_mag[dec_channel] = dec_mag;
        stray_total++;
      end

      if (stat_flag === 1'b1 && !flag_seen)
        open_strays();
      if (start_taken) begin
        if (sweep_started && stat_capture_done === 1'b0)
          open_strays();
        if (stray_open)
          stray_close = core_cycles + ARM_CYCLES;
        sweep_started = 1'b1;
        for (int c = 0; c < 4; c++)
          sweep_next[c] = 0;
      end
      flag_seen = stat_flag === 1'b1;
    end
    if (rst_n === 1'b1) begin
      dec_held = {dec_channel, dec_point, dec_diff, dec_mag};
      dec_known = 1'b1;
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

  // swp_half and swp_points count only in the cycle of swp_start, so they
  // change right after it.
  task automatic pulse_start(input bit to_half, input int points);
    edge_settle();
    swp_start = 1'b1;
    swp_half = to_half;
    swp_points = 8'(points);
    edge_settle();
    swp_start = 1'b0;
    swp_half = !to_half;
    swp_points = 8'(points ^ 8'h55);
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
    adc_wait_idle(800_000);
    wait_level(CAPTURE_DONE, 1'b1, 400, $sformatf("stat_capture_done after %s", what));
    core_wait(2);
  endtask

  task automatic check_status(input logic [31:0] status, input logic flag, input string what);
    cfg_check(PART_STATUS, status, $sformatf("PART_STATUS after %s", what));
    if (stat_flag !== flag)
      fail($sformatf("stat_flag %b after %s", stat_flag, what));
  endtask

  // A complete sweep of the words in sweep_words, checked point by point
  task automatic clean_sweep(input bit to_half, input int points, input int seed, input string what);
    logic [31:0] count_before;
    int frames;
    int first_frame;
    frames = 128 * points + taps - 1;
    fill_words(frames, seed);
    model_sweep(to_half, points);
    adc_wait_idle(10_000);
    cfg_read(SAMPLE_COUNT, count_before);
    start_sweep(to_half, points, frames, first_frame);
    finish_sweep(what);
    check_points(points, what);
    cfg_check(START_FRAME, 32'(first_frame), $sformatf("START_FRAME after %s", what));
    cfg_check(SAMPLE_COUNT, count_before + 32'(4 * frames), $sformatf("SAMPLE_COUNT after %s", what));
    check_status(32'h1, 1'b0, what);
  endtask

  // The count of an interrupted sweep grows by four per word taken, which
  // lies between the words of its complete points and the frames sent.
  task automatic check_partial_count(input logic [31:0] count_start, input int points, input int sent, input string what);
    logic [31:0] count;
    longint grown;
    cfg_read(SAMPLE_COUNT, count);
    grown = longint'(count - count_start);
    if (grown % 4 != 0 || grown > 4 * sent || grown < 4 * (128 * points + taps - 1))
      fail($sformatf("%s: SAMPLE_COUNT grew by %0d with %0d frames sent and %0d points made", what, grown, sent, points));
  endtask

  // SWEEPS RIGHT AFTER AN ABORT
  // The next sweep starts RESTART_CYCLES after stat_capture_done rose, with
  // time for one register read in between, and its first frame follows at
  // the usual delay. The count of the aborted sweep lies between
  // aborted_low and aborted_high words.
  localparam int RESTART_CYCLES = 10;

  task automatic restart_sweep(input bit to_half, input int seed, input logic [31:0] status,
                               input logic [31:0] count_start, input int aborted_low, input int aborted_high,
                               input string what);
    longint done_edge;
    longint start_edge;
    logic [31:0] data;
    int frames;
    int first_frame;

    done_edge = core_cycles;
    if (stat_flag !== 1'b1)
      fail($sformatf("%s: stat_flag low after the aborted capture", what));
    frames = 128 + taps - 1;
    fill_words(frames, seed);
    model_sweep(to_half, 1);
    cfg_check(PART_STATUS, status, $sformatf("PART_STATUS before %s", what));
    while (core_cycles < done_edge + RESTART_CYCLES - 1)
      edge_settle();
    start_sweep(to_half, 1, frames, first_frame);
    start_edge = core_cycles - SEND_DELAY;
    finish_sweep(what);
    check_points(1, what);
    cfg_check(START_FRAME, 32'(first_frame), $sformatf("START_FRAME after %s", what));
    check_status(32'h1, 1'b0, what);
    cfg_read(SAMPLE_COUNT, data);
    data = data - count_start - 32'(4 * frames);
    if (data[1:0] != 2'b00 || data < 32'(4 * aborted_low) || data > 32'(4 * aborted_high))
      fail($sformatf("%s: the aborted sweep counted %0d samples, expected %0d to %0d", what, data, 4 * aborted_low,
                     4 * aborted_high));
    $display("%s: swp_start %0d cycles after stat_capture_done, every point matches", what, start_edge - done_edge);
  endtask

  // A partition arms at most 20 core cycles after the edge that takes
  // swp_start, and arm reaches the ADC side through a two-flop synchronizer.
  // Every frame that begins 20 core cycles and two ADC periods after that
  // edge or later is therefore after arming, and the first of them is the
  // latest frame that the sweep may start with.
  localparam int STREAM_SPARE = 16;

  // The ADC streams the sweep's words without a gap, and swp_start follows
  // once the first of them is on the pins. The frame before it ended earlier,
  // while the partition arms no earlier than the second edge after the one
  // that takes swp_start, so the first frame taken is a streamed word and
  // tells when the partition armed. Whether that is the word in progress at
  // swp_start or a later one depends on the core period.
  task automatic streamed_sweep(input bit to_half, input int points, input int seed, input string what);
    logic [31:0] count_before;
    logic [31:0] start_frame;
    int frames;
    int offset;
    int earliest;

    frames = 128 * points + taps - 1;
    cfg_read(SAMPLE_COUNT, count_before);
    fill_words(frames + STREAM_SPARE, seed);
    clear_points();
    bound_frame = 0;
    mark_next = 1'b1;
    queue_words(0, frames + STREAM_SPARE);
    wait (mark_next == 1'b0);
    pulse_start(to_half, points);
    earliest = frames_sent;
    bound_ns = $realtime - period_ns / 4.0 + real'(ARM_CYCLES) * period_ns + 4.0 * adc_half_ns;
    bound_frame = -1;
    edge_settle();
    if (stat_capture_done !== 1'b0)
      fail($sformatf("%s: stat_capture_done still high after swp_start", what));
    wait_level(CAPTURE_DONE, 1'b1, 20 * frames, $sformatf("stat_capture_done after %s", what));
    core_wait(2);
    if (bound_frame < 0)
      fail($sformatf("%s: no frame sent after the arming bound", what));
    cfg_read(START_FRAME, start_frame);
    $display("%s: first frame %0d, the first after swp_start %0d, the first after the arming bound %0d", what,
             start_frame, earliest, bound_frame);
    if (start_frame < 32'(earliest) || start_frame > 32'(bound_frame))
      fail($sformatf("%s: START_FRAME %0d, expected %0d to %0d", what, start_frame, earliest, bound_frame));
    offset = int'(start_frame) - marked_frame;
    if (offset < 0 || offset > STREAM_SPARE)
      fail($sformatf("%s: START_FRAME %0d lies outside the streamed words from frame %0d", what, start_frame, marked_frame));
    for (int n = 0; n < frames; n++)
      sweep_words[n] = sweep_words[n + offset];
    model_sweep(to_half, points);
    check_points(points, what);
    cfg_check(SAMPLE_COUNT, count_before + 32'(4 * frames), $sformatf("SAMPLE_COUNT after %s", what));
    check_status(32'h1, 1'b0, what);
  endtask

  // RESTARTS WHILE THE DATAPATH IS FULL
  // With the ADC locked, a two-point sweep is sent the frames of its point 0
  // alone, so that this point leaves the datapath on the same edge after the
  // sweep's first frame every time. A first such sweep, which ends on the ADC
  // stop, measures those edges. In the others a one-cycle swp_abort takes
  // effect QUICK_LEAD cycles before channel 0's point 0 is on pt_valid, one
  // cycle after the partition took the last word of that point, and the next
  // sweep starts QUICK_GAPS[i] cycles after swp_abort falls. At the short gaps
  // the serializer and filter still hold samples of the aborted sweep when
  // sweep_start comes, at 13 to 15 the last sample of point 0 is in the unwrap
  // stages, at 16 channel 0's point is on pt_valid in the sweep_start cycle
  // itself, and at 17 and 20 one and four points leave before the new sweep
  // arms, without dec_valid. None of them may count in the new sweep.
  localparam int QUICK_LEAD = 18;
  localparam int QUICK_GAPS [10] = '{0, 1, 2, 3, 13, 14, 15, 16, 17, 20};
  localparam int QUICK_SEED = 44;

  longint      quick_edge [4];           // grid edges from the first frame to each channel's point 0
  logic [31:0] quick_diff [4];
  logic [22:0] quick_mag [4];

  task automatic quick_calibrate();
    int frames;
    frames = 128 + taps - 1;
    fill_words(frames, QUICK_SEED);
    model_sweep(1'b0, 1);
    for (int c = 0; c < 4; c++) begin
      quick_diff[c] = 32'(model_diff[c][0]);
      quick_mag[c] = 23'(model_mag[c][0]);
    end
    clear_points();
    pulse_start(1'b0, 2);
    core_wait(SEND_DELAY - 1);
    mark_next = 1'b1;
    queue_words(0, frames);
    wait_level(CAPTURE_DONE, 1'b1, 2 * frames * word_cycles, "stat_capture_done after point 0 alone");
    core_wait(2);
    check_points(1, "point 0 alone");
    check_status(32'h25, 1'b1, "point 0 alone");
    for (int c = 0; c < 4; c++)
      quick_edge[c] = dec_edge[c] - marked_edge;
    $display("abort: point 0 of channels 0 to 3 leaves %0d, %0d, %0d and %0d grid edges after its first frame",
             quick_edge[0], quick_edge[1], quick_edge[2], quick_edge[3]);
  endtask

  task automatic quick_restart(input int gap, input int seed);
    logic [31:0] count_before;
    logic [31:0] start_frame;
    longint abort_edge;
    longint arm_edge;
    int frames;
    int first_frame;
    int earliest;
    int offset;
    bit expected;
    string what;

    what = $sformatf("a restart %0d cycles after an abort", gap);
    frames = 128 + taps - 1;
    fill_words(frames, QUICK_SEED);
    cfg_read(SAMPLE_COUNT, count_before);
    clear_points();
    pulse_start(1'b0, 2);
    core_wait(SEND_DELAY - 1);
    mark_next = 1'b1;
    queue_words(0, frames);
    wait (mark_next == 1'b0);

    // swp_abort is taken on the edge after abort_edge and acts on the next
    abort_edge = marked_edge + quick_edge[0] - 1 - QUICK_LEAD - 2;
    wait (grid_edges >= abort_edge);
    if (grid_edges != abort_edge)
      fail($sformatf("%s: the abort for grid edge %0d was planned too late", what, abort_edge));
    settle();
    swp_abort = 1'b1;
    edge_settle();
    swp_abort = 1'b0;
    repeat (gap)
      edge_settle();
    swp_start = 1'b1;
    swp_half = 1'b1;
    swp_points = 8'd1;
    arm_edge = grid_edges + 3;
    edge_settle();
    swp_start = 1'b0;
    swp_half = 1'b0;
    swp_points = 8'h54;

    // the new sweep's words stream from here on
    earliest = frames_sent;
    bound_ns = $realtime - period_ns / 4.0 + real'(ARM_CYCLES) * period_ns + 4.0 * adc_half_ns;
    bound_frame = -1;
    fill_words(frames + STREAM_SPARE, seed);
    first_frame = frames_sent;
    queue_words(0, frames + STREAM_SPARE);
    wait_level(CAPTURE_DONE, 1'b0, 4, $sformatf("stat_capture_done low after %s", what));

    // a point on pt_valid before the arming edge leaves without dec_valid
    while (grid_edges <= arm_edge + 1)
      edge_settle();
    if (dec_total != 0)
      fail($sformatf("%s: %0d points of the aborted sweep with dec_valid", what, dec_total));
    for (int c = 0; c < 4; c++) begin
      expected = marked_edge + quick_edge[c] <= arm_edge;
      if (stray_seen[c] && !expected)
        fail($sformatf("%s: point 0 of channel %0d left without dec_valid after the new sweep armed", what, c));
      if (!stray_seen[c] && expected)
        fail($sformatf("%s: point 0 of channel %0d did not leave before the new sweep armed", what, c));
      if (expected && (stray_diff[c] !== quick_diff[c] || stray_mag[c] !== quick_mag[c]))
        fail($sformatf("%s: point 0 of channel %0d left with D 0x%08h M %0d, expected 0x%08h and %0d", what, c,
                       stray_diff[c], stray_mag[c], quick_diff[c], quick_mag[c]));
    end

    clear_points();
    wait_level(CAPTURE_DONE, 1'b1, 2 * (frames + STREAM_SPARE) * word_cycles, $sformatf("stat_capture_done after %s", what));
    core_wait(2);
    frame_queue.delete();
    cfg_read(START_FRAME, start_frame);
    if (start_frame < 32'(earliest) || start_frame > 32'(bound_frame))
      fail($sformatf("%s: START_FRAME %0d, expected %0d to %0d", what, start_frame, earliest, bound_frame));
    offset = int'(start_frame) - first_frame;
    if (offset < 0 || offset > STREAM_SPARE)
      fail($sformatf("%s: START_FRAME %0d lies outside the streamed words from frame %0d", what, start_frame, first_frame));
    for (int n = 0; n < frames; n++)
      sweep_words[n] = sweep_words[n + offset];
    model_sweep(1'b1, 1);
    check_points(1, what);
    cfg_check(SAMPLE_COUNT, count_before + 32'(8 * frames), $sformatf("SAMPLE_COUNT after %s", what));
    check_status(32'h1, 1'b0, what);
    adc_wait_idle(10_000);
  endtask

  // A NEW SWEEP WHILE THE CAPTURE RUNS
  // swp_start reaches the partition while its two-point sweep is taking
  // words, once at each phase of the locked word rate. At one of them the
  // partition takes a word on the edge that acts on swp_start and arms on the
  // next, while the serializer still issues that word's samples. The new
  // one-point sweep takes its words from the same stream. A word reaches the
  // core about 100 ns and four cycles after its frame begins, so at most
  // IN_FLIGHT frames sent before swp_start are not taken into the old sweep.
  localparam int INTERRUPT_FRAMES = 40;
  localparam int IN_FLIGHT = 3;

  task automatic interrupted_sweep(input int phase, input int seed);
    logic [31:0] count_before;
    logic [31:0] start_frame;
    logic [31:0] count;
    longint start_edge;
    longint taken;
    int frames;
    int stream;
    int first_frame;
    int earliest;
    string what;

    what = $sformatf("a sweep started at phase %0d of a running capture", phase);
    frames = 128 + taps - 1;
    stream = INTERRUPT_FRAMES + STREAM_SPARE + frames;
    fill_words(stream, seed);
    cfg_read(SAMPLE_COUNT, count_before);
    clear_points();
    pulse_start(1'b0, 2);
    core_wait(SEND_DELAY - 1);
    mark_next = 1'b1;
    queue_words(0, stream);
    wait (mark_next == 1'b0);
    first_frame = marked_frame;

    start_edge = marked_edge + INTERRUPT_FRAMES * word_cycles + phase;
    wait (grid_edges >= start_edge);
    if (grid_edges != start_edge)
      fail($sformatf("%s: swp_start for grid edge %0d was planned too late", what, start_edge));
    settle();
    swp_start = 1'b1;
    swp_half = 1'b1;
    swp_points = 8'd1;
    edge_settle();
    swp_start = 1'b0;
    swp_half = 1'b0;
    swp_points = 8'h54;
    earliest = frames_sent;
    bound_ns = $realtime - period_ns / 4.0 + real'(ARM_CYCLES) * period_ns + 4.0 * adc_half_ns;
    bound_frame = -1;
    if (dec_total != 0)
      fail($sformatf("%s: %0d points of the first sweep", what, dec_total));
    clear_points();
    edge_settle();
    if (stat_capture_done !== 1'b0 || stat_flag !== 1'b0)
      fail($sformatf("%s: stat_capture_done %b and stat_flag %b after swp_start", what, stat_capture_done, stat_flag));
    wait_level(CAPTURE_DONE, 1'b1, 2 * stream * word_cycles, $sformatf("stat_capture_done after %s", what));
    core_wait(2);
    frame_queue.delete();

    cfg_read(START_FRAME, start_frame);
    if (start_frame < 32'(earliest) || start_frame > 32'(bound_frame))
      fail($sformatf("%s: START_FRAME %0d, expected %0d to %0d", what, start_frame, earliest, bound_frame));
    for (int n = 0; n < frames; n++)
      sweep_words[n] = sweep_words[n + int'(start_frame) - first_frame];
    model_sweep(1'b1, 1);
    check_points(1, what);
    check_status(32'h1, 1'b0, what);
    cfg_read(SAMPLE_COUNT, count);
    taken = longint'(count - count_before) / 4 - frames;
    if ((count - count_before) % 4 != 0 || taken > earliest - first_frame || taken < earliest - first_frame - IN_FLIGHT)
      fail($sformatf("%s: the first sweep took %0d words with %0d frames sent before swp_start", what, taken,
                     earliest - first_frame));
    adc_wait_idle(10_000);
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

  task automatic reference_values(input int points, input int seed);
    for (int k = 0; k < points; k++)
      ref_values[k] = (k % 2 == 0 ? -1 : 1) * (longint'(34'h2_F1D3_A59C) >> ((k + seed) % 34)) + 12345 * k;
  endtask

  task automatic expected_fit(input bit from_half, input int points, input int window_low, input int window_high,
                              output logic signed [41:0] sum_y [4], output logic signed [76:0] sum_xy [4]);
    logic signed [76:0] x_wide;
    logic signed [76:0] y_wide;
    for (int c = 0; c < 4; c++) begin
      sum_y[c] = '0;
      sum_xy[c] = '0;
      for (int k = window_low; k <= window_high && k < points; k++) begin
        x_wide = ref_values[k];
        y_wide = model_sum[from_half][c][k];
        sum_y[c] += 42'(model_sum[from_half][c][k]);
        sum_xy[c] += x_wide * y_wide;
      end
    end
  endtask

  task automatic broadcast(input bit from_half, input int points, input int window_low, input int window_high,
                           input int spacing, input string what);
    edge_settle();
    ref_start = 1'b1;
    ref_half = from_half;
    edge_settle();
    ref_start = 1'b0;
    ref_half = !from_half;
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
      ref_x = ~ref_x;
      ref_window = !ref_window;
      ref_last = 1'b0;
      core_wait(spacing - 2);
    end
    wait_level(FIT_DONE, 1'b1, 40, $sformatf("stat_fit_done after %s", what));
  endtask

  task automatic replay(input bit from_half, input int points, input int window_low, input int window_high,
                        input string what);
    logic signed [41:0] sum_y [4];
    logic signed [76:0] sum_xy [4];
    reference_values(points, 0);
    expected_fit(from_half, points, window_low, window_high, sum_y, sum_xy);
    broadcast(from_half, points, window_low, window_high, 4, what);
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

  // RUN: TEST MODE
  // In test mode the ADC domain runs on core_clk and rst_n reaches every
  // domain directly.
  task automatic run_testmode();
    int first_frame;
    int frames;

    read_taps();
    cfg_write(8'h1, 32'h0000_0100);
    queue_idle(37);
    adc_wait_idle(10_000);
    set_test_mode(1'b1);
    edge_settle();
    rst_n = 1'b0;
    #(MIN_RESET_NS);
    frames_sent = 0;
    edge_settle();
    rst_n = 1'b1;
    core_wait(4);
    set_test_mode(1'b0);
    wait_level(READY, 1'b1, 20, "stat_ready after a reset in test mode");
    cfg_check(8'h1, COEF_RESET[1], "COEF1 after a reset in test mode");

    // a write that lands one period late breaks the FIFO's pointer pairs
    set_test_mode(1'b1);
    adc_follow_core(1'b1);
    fill_words(8, 29);
    queue_idle(5);
    adc_wait_idle(10_000);
    clear_points();
    pulse_start(1'b0, 1);
    core_wait(SEND_DELAY - 1);
    queue_words(0, 4);
    queue_wrong(4'b0000);
    queue_words(4, 4);
    adc_wait_idle(10_000);
    wait_level(CAPTURE_DONE, 1'b1, 200, "stat_capture_done after eight words in test mode");
    adc_follow_core(1'b0);
    set_test_mode(1'b0);
    core_wait(20);
    check_status(32'h25, 1'b1, "eight words in test mode");
    cfg_check(START_FRAME, 32'd5, "START_FRAME after eight words in test mode");
    cfg_check(SAMPLE_COUNT, 32'd32, "SAMPLE_COUNT after eight words in test mode");

    // a reset with the core clock stopped in the middle of a capture
    set_test_mode(1'b1);
    adc_follow_core(1'b1);
    frames = 128 * 2 + taps - 1;
    fill_words(frames, 30);
    start_sweep(1'b0, 2, 200, first_frame);
    wait_frames(first_frame + 200);
    test_mode_reset(1'b1);
    frames = 128 + taps - 1;
    fill_words(frames, 31);
    model_sweep(1'b1, 1);
    clear_points();
    pulse_start(1'b1, 1);
    core_wait(SEND_DELAY - 1);
    queue_words(0, frames);
    adc_wait_idle(100_000);
    wait_level(CAPTURE_DONE, 1'b1, 400, "stat_capture_done after a reset in a capture in test mode");
    core_wait(2);
    check_points(1, "a sweep after a reset in a capture in test mode");
    adc_follow_core(1'b0);
    set_test_mode(1'b0);
    core_wait(20);
    check_status(32'h1, 1'b0, "a sweep after a reset in a capture in test mode");
    cfg_check(START_FRAME, 32'h0, "START_FRAME after a reset in a capture in test mode");
    cfg_check(SAMPLE_COUNT, 32'(4 * frames), "SAMPLE_COUNT after a reset in a capture in test mode");
  endtask

  // RUN: WORKLOAD
  // A full sweep at the ADC's own rate, with the replay of the sweep before
  // it running meanwhile, as in the chip's steady state.
  task automatic run_workload();
    logic signed [41:0] sum_y [4];
    logic signed [76:0] sum_xy [4];
    logic [31:0] count [2];
    longint read_edge [2];
    int short_frames;
    int frames;
    int first_frame;
    real rate;

    read_taps();
    clean_sweep(1'b1, 3, 5, "three points before the full sweep");
    reference_values(3, 0);
    expected_fit(1'b1, 3, 0, 2, sum_y, sum_xy);
    short_frames = 128 * 3 + taps - 1;

    frames = 128 * 128 + taps - 1;
    fill_words(frames, 6);
    model_sweep(1'b0, 128);
    start_sweep(1'b0, 128, frames, first_frame);
    wait_frames(first_frame + 1000);
    cfg_read(SAMPLE_COUNT, count[0]);
    read_edge[0] = ack_edge;
    broadcast(1'b1, 3, 0, 2, 6, "replay of half 1 during the full sweep");
    for (int c = 0; c < 4; c++)
      check_fit(c, sum_y[c], sum_xy[c], "replay of half 1 during the full sweep");
    wait_frames(first_frame + frames - 200);
    cfg_read(SAMPLE_COUNT, count[1]);
    read_edge[1] = ack_edge;
    rate = real'(count[1] - count[0]) / real'(read_edge[1] - read_edge[0]);
    $display("FIGURE samples_per_kcycle %0d", longint'(rate * 1000.0));

    finish_sweep("the full sweep");
    check_points(128, "the full sweep");
    cfg_check(START_FRAME, 32'(first_frame), "START_FRAME after the full sweep");
    cfg_check(SAMPLE_COUNT, 32'(4 * (short_frames + frames)), "SAMPLE_COUNT after the full sweep");
    check_status(32'h1, 1'b0, "the full sweep");
    replay(1'b0, 128, 9, 118, "replay of the full sweep");
  endtask

  // RUN: IDLE
  // Every ADC streams and no sweep runs. The chip's clock hub then closes
  // the partition's gate, so the core clock stops between the power marks.
  localparam int IDLE_CYCLES = 3000;

  task automatic run_idle();
    int first_frame;
    read_taps();
    adc_stream = 1'b1;
    core_wait(500);
    check_status(32'h1, 1'b0, "reset with the ADC streaming");
    core_wait(20);
    check_idle_outputs("idle with the ADC streaming");
    core_clock(1'b0);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    #(real'(IDLE_CYCLES) * period_ns);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    core_clock(1'b1);
    core_wait(4);
    check_idle_outputs("the end of the idle stretch");
    check_status(32'h1, 1'b0, "the idle stretch");
    cfg_check(SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after the idle stretch");
    cfg_check(START_FRAME, 32'h0, "START_FRAME after the idle stretch");
    adc_stream = 1'b0;
    adc_wait_idle(10_000);
    if (frames_sent < 400)
      fail($sformatf("the ADC sent only %0d frames in the idle run", frames_sent));

    // the frame counter ran through the idle stretch
    clean_sweep(1'b0, 1, 7, "one point after the idle stretch");
  endtask

  // RUN: REGISTERS
  function automatic logic [31:0] pattern_of(input int address);
    return {8'(address) ^ 8'hC3, 8'(address), ~8'(address), 8'(address * 37 + 5)};
  endfunction

  function automatic logic [31:0] reset_value(input int address);
    if (address < npairs)
      return 32'(COEF_RESET[address]);
    case (address)
      32'h12:  return 32'h1;
      32'h13:  return 32'h5A00 + 32'(taps);
      default: return 32'h0;
    endcase
  endfunction

  task automatic run_registers();
    logic [31:0] data;
    logic [15:0] single;
    int first_frame;
    int frames;

    read_taps();
    for (int address = 0; address < 256; address++)
      cfg_check(8'(address), reset_value(address), $sformatf("register 0x%02h after reset", address));

    // a write to every address changes only the coefficients
    for (int address = 0; address < 256; address++)
      cfg_write(8'(address), pattern_of(address));
    for (int address = 0; address < 256; address++)
      cfg_check(8'(address), address < npairs ? {16'h0, pattern_of(address)[15:0]} : reset_value(address),
                $sformatf("register 0x%02h after a write to every address", address));

    // each coefficient bit alone, with bits 31:16 of the write set
    for (int i = 0; i < npairs; i++)
      for (int b = 0; b < 16; b++) begin
        single = 16'(1) << b;
        cfg_write(8'(i), {16'hFFFF ^ 16'(b), single});
        cfg_check(8'(i), {16'h0, single}, $sformatf("COEF%0d with bit %0d set", i, b));
        cfg_write(8'(i), {16'(b), ~single});
        cfg_check(8'(i), {16'h0, ~single}, $sformatf("COEF%0d with bit %0d clear", i, b));
      end

    // a request held long is performed once and acknowledged until it drops
    edge_settle();
    cfg_we = 1'b0;
    cfg_addr = PART_ID;
    cfg_req = 1'b1;
    wait_level(ACK, 1'b1, 40, "cfg_ack of a long request");
    repeat (30) begin
      edge_settle();
      if (cfg_ack !== 1'b1 || cfg_rdata !== reset_value(PART_ID))
        fail($sformatf("a long request: cfg_ack %b and data 0x%08h while cfg_req stays high", cfg_ack, cfg_rdata));
    end
    cfg_req = 1'b0;
    wait_level(ACK, 1'b0, 40, "cfg_ack release of a long request");

    // the filter takes the written coefficients, at their extremes
    coefficient[0] = -32768;
    coefficient[1] = 32767;
    if (npairs > 2)
      coefficient[2] = -1;
    for (int i = 0; i < npairs; i++)
      cfg_write(8'(i), 32'(coefficient[i]));
    for (int i = 0; i < npairs; i++)
      cfg_check(8'(i), {16'h0, 16'(coefficient[i])}, $sformatf("COEF%0d before the sweep", i));
    frames = 128 * 2 + taps - 1;
    fill_extremes(frames);
    model_sweep(1'b1, 2);
    start_sweep(1'b1, 2, frames, first_frame);
    finish_sweep("two points of full-scale samples");
    check_points(2, "two points of full-scale samples");
    check_status(32'h1, 1'b0, "two points of full-scale samples");
    replay(1'b1, 2, 0, 1, "replay of full-scale samples");

    coefficient[0] = 12345;
    coefficient[1] = -23456;
    if (npairs > 2)
      coefficient[2] = 7;
    for (int i = 0; i < npairs; i++)
      cfg_write(8'(i), {16'hDEAD, 16'(coefficient[i])});
    clean_sweep(1'b0, 1, 8, "one point with written coefficients");
    cfg_read(SAMPLE_COUNT, data);
    if (data !== 32'(4 * (frames + 128 + taps - 1)))
      fail($sformatf("SAMPLE_COUNT read %0d after two sweeps", data));
  endtask

  // RUN: ADC STOPS
  localparam int PAUSE_CYCLES = 20;
  localparam int STOP_CYCLES = 150;

  task automatic run_adcstop();
    logic [31:0] count_before;
    logic [31:0] frame_before;
    int first_frame;
    int frames;
    longint start_edge;

    read_taps();

    // a short pause flags nothing
    frames = 128 * 2 + taps - 1;
    fill_words(frames, 9);
    model_sweep(1'b0, 2);
    cfg_read(SAMPLE_COUNT, count_before);
    start_sweep(1'b0, 2, frames, first_frame);
    wait_frames(first_frame + 150);
    adc_stop();
    core_wait(PAUSE_CYCLES);
    adc_restart();
    finish_sweep("a sweep with a short ADC pause");
    check_points(2, "a sweep with a short ADC pause");
    cfg_check(START_FRAME, 32'(first_frame), "START_FRAME after a short ADC pause");
    cfg_check(SAMPLE_COUNT, count_before + 32'(4 * frames), "SAMPLE_COUNT after a short ADC pause");
    check_status(32'h1, 1'b0, "a short ADC pause");

    // a stop after the first point ends the capture
    fill_words(frames, 10);
    model_sweep(1'b1, 1);
    cfg_read(SAMPLE_COUNT, count_before);
    start_sweep(1'b1, 2, frames, first_frame);
    wait_frames(first_frame + 200);
    adc_stop();
    wait_level(CAPTURE_DONE, 1'b1, STOP_CYCLES, "stat_capture_done after the ADC stops");
    check_points(1, "a sweep whose ADC stops");
    check_status(32'h25, 1'b1, "an ADC stop");
    check_partial_count(count_before, 1, frames_sent - first_frame, "an ADC stop");
    core_wait(STOP_CYCLES);
    adc_restart();
    adc_wait_idle(100_000);
    core_wait(100);
    if (dec_total != 4)
      fail($sformatf("%0d points after the ADC restarted in a stopped sweep", dec_total - 4));

    // a sweep in which the ADC sends nothing stops 64 cycles after arming
    cfg_read(START_FRAME, frame_before);
    cfg_read(SAMPLE_COUNT, count_before);
    clear_points();
    pulse_start(1'b0, 1);
    start_edge = core_cycles;
    while (core_cycles < start_edge + 64) begin
      edge_settle();
      if (stat_capture_done !== 1'b0)
        fail($sformatf("stat_capture_done rose %0d cycles after swp_start with no frame sent", core_cycles - start_edge));
    end
    wait_level(CAPTURE_DONE, 1'b1, 60, "stat_capture_done with no frame sent");
    if (dec_total != 0)
      fail("points from a sweep with no frame");
    restart_sweep(1'b1, 38, 32'h25, count_before, 0, 0, "one point right after a sweep with no frame");
    core_wait(100);

    // the same with a stop after the first point, and the clock parked
    frames = 128 * 2 + taps - 1;
    fill_words(frames, 39);
    model_sweep(1'b0, 1);
    cfg_read(SAMPLE_COUNT, count_before);
    start_sweep(1'b0, 2, frames, first_frame);
    wait_frames(first_frame + 200);
    adc_stop();
    frame_queue.delete();
    wait_level(CAPTURE_DONE, 1'b1, STOP_CYCLES, "stat_capture_done after the second ADC stop");
    check_points(1, "a second sweep whose ADC stops");
    adc_restart();
    restart_sweep(1'b0, 40, 32'h25, count_before, 128 + taps - 1, frames_sent - first_frame,
                  "one point right after an ADC stop");
    core_wait(100);

    // the clock parked two slots after each sweep and woken with its first frame
    // Sweeps 1 and 2 end with two spare frames and park right at the end of
    // the second, which is then still in the capture registers when the next
    // sweep wakes the clock. It is taken in the edge that starts that sweep,
    // and the start must win over it.
    frames = 128 + taps - 1;
    adc_wait_idle(10_000);
    adc_stop();
    for (int i = 0; i < 4; i++) begin
      fill_words(frames, 41 + i);
      model_sweep(1'(i % 2), 1);
      cfg_read(SAMPLE_COUNT, count_before);
      first_frame = frames_sent;
      clear_points();
      pulse_start(1'(i % 2), 1);
      core_wait(SEND_DELAY);
      queue_words(0, frames);
      if (i == 1 || i == 2) begin
        queue_idle(2);
        park_tail = 0;
      end else
        park_tail = 2;
      park_when_empty = 1'b1;
      adc_restart();
      wait (adc_parked == 1'b0);
      wait (adc_parked == 1'b1);
      finish_sweep($sformatf("sweep %0d with the ADC clock parked", i));
      check_points(1, $sformatf("sweep %0d with the ADC clock parked", i));
      cfg_check(START_FRAME, 32'(first_frame), $sformatf("START_FRAME of sweep %0d with the ADC clock parked", i));
      cfg_check(SAMPLE_COUNT, count_before + 32'(4 * frames),
                $sformatf("SAMPLE_COUNT of sweep %0d with the ADC clock parked", i));
      check_status(32'h1, 1'b0, $sformatf("sweep %0d with the ADC clock parked", i));
    end
    adc_restart();

    // slots of a wrong pattern inside a sweep are dropped and not counted
    frames = 128 + taps - 1;
    fill_words(frames, 11);
    model_sweep(1'b0, 1);
    cfg_read(SAMPLE_COUNT, count_before);
    queue_wrong(4'b1000);
    queue_idle(2);
    adc_wait_idle(10_000);
    start_sweep(1'b0, 1, 0, first_frame);
    queue_words(0, 40);
    queue_wrong(4'b1110);
    queue_words(40, 40);
    queue_wrong(4'b0100);
    queue_wrong(4'b1111);
    queue_words(80, frames - 80);
    finish_sweep("a sweep with wrong frame patterns");
    check_points(1, "a sweep with wrong frame patterns");
    cfg_check(START_FRAME, 32'(first_frame), "START_FRAME after wrong frame patterns");
    cfg_check(SAMPLE_COUNT, count_before + 32'(4 * frames), "SAMPLE_COUNT after wrong frame patterns");
    check_status(32'h1, 1'b0, "wrong frame patterns");

    // the frame counter went on through the stops
    clean_sweep(1'b1, 1, 12, "one point after the ADC stops");
    replay(1'b1, 1, 0, 0, "replay after the ADC stops");
  endtask

  // RUN: OVERFLOW AND CLOCK STOP
  localparam real FAST_PERIOD_NS = 8.0;
  localparam int  FAST_AFTER = 280;
  localparam int  SHORT_HOLD = 30;
  localparam int  LONG_HOLD = 200;

  task automatic run_overflow();
    logic [31:0] count_before;
    int first_frame;
    int frames;

    read_taps();

    // an ADC faster than the core drains the FIFO
    frames = 128 * 3 + taps - 1;
    fill_words(frames, 13);
    model_sweep(1'b0, 2);
    cfg_read(SAMPLE_COUNT, count_before);
    start_sweep(1'b0, 3, FAST_AFTER, first_frame);
    adc_wait_idle(100_000);
    adc_period(FAST_PERIOD_NS);
    queue_words(FAST_AFTER, frames - FAST_AFTER);
    wait_level(CAPTURE_DONE, 1'b1, 2000, "stat_capture_done after a FIFO overflow");
    frame_queue.delete();
    adc_period(ADC_PERIOD_NS);
    check_points(2, "a sweep with a FIFO overflow");
    restart_sweep(1'b1, 14, 32'h39, count_before, 128 * 2 + taps - 1, frames_sent + 1 - first_frame,
                  "one point right after a FIFO overflow");
    core_wait(100);

    // a short stop of the core clock loses nothing
    frames = 128 * 2 + taps - 1;
    fill_words(frames, 15);
    model_sweep(1'b0, 2);
    cfg_read(SAMPLE_COUNT, count_before);
    start_sweep(1'b0, 2, frames, first_frame);
    wait_frames(first_frame + 150);
    core_clock(1'b0);
    core_wait(SHORT_HOLD);
    core_clock(1'b1);
    finish_sweep("a sweep with the core clock held briefly");
    check_points(2, "a sweep with the core clock held briefly");
    cfg_check(SAMPLE_COUNT, count_before + 32'(4 * frames), "SAMPLE_COUNT after the core clock was held briefly");
    check_status(32'h1, 1'b0, "the core clock held briefly");

    // a long one overflows the FIFO
    fill_words(frames, 16);
    model_sweep(1'b1, 1);
    cfg_read(SAMPLE_COUNT, count_before);
    start_sweep(1'b1, 2, frames, first_frame);
    wait_frames(first_frame + 150);
    core_clock(1'b0);
    core_wait(LONG_HOLD);
    if (stat_capture_done !== 1'b0)
      fail("stat_capture_done rose while the core clock was held");
    core_clock(1'b1);
    wait_level(CAPTURE_DONE, 1'b1, 200, "stat_capture_done after the core clock was held");
    adc_wait_idle(100_000);
    core_wait(20);
    check_points(1, "a sweep with the core clock held");
    check_status(32'h39, 1'b1, "the core clock held");
    check_partial_count(count_before, 1, frames_sent - first_frame, "the core clock held");
    core_wait(100);

    clean_sweep(1'b0, 1, 17, "one point after the core clock was held");
    replay(1'b0, 1, 0, 0, "replay after the core clock was held");
  endtask

  // RUN: ABORT
  task automatic run_abort();
    logic [31:0] count_before;
    logic [31:0] frame_before;
    int first_frame;
    int frames;

    read_taps();

    // abort held through idle, as for a partition that missed a sweep
    edge_settle();
    swp_abort = 1'b1;
    core_wait(200);
    check_status(32'h1, 1'b0, "swp_abort held in idle");
    if (stat_capture_done !== 1'b0 || dec_valid !== 1'b0)
      fail("outputs changed with swp_abort held in idle");
    swp_abort = 1'b0;
    core_wait(4);
    clean_sweep(1'b0, 2, 18, "two points after swp_abort in idle");

    // abort before the first frame
    cfg_read(START_FRAME, frame_before);
    cfg_read(SAMPLE_COUNT, count_before);
    frames = 128 + taps - 1;
    fill_words(frames, 19);
    clear_points();
    pulse_start(1'b1, 1);
    swp_abort = 1'b1;
    wait_level(CAPTURE_DONE, 1'b1, 40, "stat_capture_done after an abort before the first frame");
    queue_words(0, frames);
    adc_wait_idle(100_000);
    core_wait(20);
    if (dec_total != 0)
      fail("points from a sweep aborted before its first frame");
    check_status(32'h21, 1'b1, "an abort before the first frame");
    cfg_check(START_FRAME, frame_before, "START_FRAME after an abort before the first frame");
    cfg_check(SAMPLE_COUNT, count_before, "SAMPLE_COUNT after an abort before the first frame");
    core_wait(100);
    swp_abort = 1'b0;
    core_wait(2);

    // abort in the last point, with a replay of the other half running
    frames = 128 * 2 + taps - 1;
    fill_words(frames, 20);
    model_sweep(1'b1, 1);
    cfg_read(SAMPLE_COUNT, count_before);
    start_sweep(1'b1, 2, frames, first_frame);
    wait_frames(first_frame + 250);
    fork
      replay(1'b0, 2, 0, 1, "replay during an abort");
      begin
        core_wait(3);
        swp_abort = 1'b1;
        wait_level(CAPTURE_DONE, 1'b1, 20, "stat_capture_done after a late abort");
      end
    join
    adc_wait_idle(100_000);
    core_wait(20);
    check_points(1, "a sweep aborted in its last point");
    check_status(32'h21, 1'b1, "an abort in the last point");
    check_partial_count(count_before, 1, frames_sent - first_frame, "an abort in the last point");
    core_wait(100);
    swp_abort = 1'b0;
    core_wait(2);

    clean_sweep(1'b1, 1, 21, "one point after the aborts");
    replay(1'b1, 1, 0, 0, "replay after the aborts");

    // a streamed sweep started right after an abort in the first point
    adc_stream = 1'b1;
    frames = 128 * 2 + taps - 1;
    fill_words(frames, 42);
    start_sweep(1'b0, 2, frames, first_frame);
    wait_frames(first_frame + 100);
    swp_abort = 1'b1;
    wait_level(CAPTURE_DONE, 1'b1, 20, "stat_capture_done after an abort in the first point");
    frame_queue.delete();
    if (stat_flag !== 1'b1 || dec_total != 0)
      fail($sformatf("an abort in the first point: stat_flag %b and %0d points", stat_flag, dec_total));
    swp_abort = 1'b0;
    streamed_sweep(1'b1, 2, 43, "two streamed points right after an abort");
    adc_stream = 1'b0;
    adc_wait_idle(10_000);

    // restarts while the aborted sweep is still in the datapath
    adc_lock(1'b1);
    quick_calibrate();
    foreach (QUICK_GAPS[i])
      quick_restart(QUICK_GAPS[i], 45 + i);
    $display("abort: %0d restarts right after an abort match the model, %0d points left without dec_valid",
             $size(QUICK_GAPS), stray_total);

    // a new sweep while the capture runs, at each phase of the word rate
    for (int phase = 0; phase < word_cycles; phase++)
      interrupted_sweep(phase, 55 + phase);
    adc_lock(1'b0);
    $display("abort: %0d sweeps started while a capture ran match the model", word_cycles);
  endtask

  // RUN: FIT
  // fit_sel changes in every cycle, and each channel's sums must follow
  // exactly three cycles later.
  localparam int SELECT_ORDER [12] = '{0, 1, 2, 3, 1, 3, 0, 2, 2, 0, 3, 1};

  task automatic fit_latency(input string what);
    logic [41:0] sum_y [4];
    logic [76:0] sum_xy [4];
    logic [118:0] seen [15];
    for (int c = 0; c < 4; c++) begin
      edge_settle();
      fit_sel = 2'(c);
      repeat (4)
        edge_settle();
      sum_y[c] = fit_sum_y;
      sum_xy[c] = fit_sum_xy;
    end
    for (int c = 0; c < 4; c++)
      for (int d = 0; d < c; d++)
        if (sum_y[c] == sum_y[d] && sum_xy[c] == sum_xy[d])
          fail($sformatf("%s: channels %0d and %0d have the same sums", what, d, c));
    edge_settle();
    for (int n = 0; n < 15; n++) begin
      if (n < 12)
        fit_sel = 2'(SELECT_ORDER[n]);
      edge_settle();
      seen[n] = {fit_sum_y, fit_sum_xy};
    end
    for (int n = 0; n < 12; n++)
      if (seen[n + 2] !== {sum_y[SELECT_ORDER[n]], sum_xy[SELECT_ORDER[n]]})
        fail($sformatf("%s: fit_sel %0d not followed by its sums three cycles later", what, SELECT_ORDER[n]));
  endtask

  task automatic run_fit();
    logic signed [41:0] sum_y [4];
    logic signed [76:0] sum_xy [4];
    int first_frame;
    int frames;

    read_taps();
    clean_sweep(1'b0, 3, 22, "three points into half 0");

    // a replay while the other half captures
    frames = 128 * 4 + taps - 1;
    fill_words(frames, 23);
    model_sweep(1'b1, 4);
    reference_values(3, 5);
    expected_fit(1'b0, 3, 0, 2, sum_y, sum_xy);
    start_sweep(1'b1, 4, frames, first_frame);
    wait_frames(first_frame + 300);
    broadcast(1'b0, 3, 0, 2, 4, "replay during a capture");
    for (int c = 0; c < 4; c++)
      check_fit(c, sum_y[c], sum_xy[c], "replay during a capture");
    fit_latency("replay during a capture");
    finish_sweep("four points during a replay");
    check_points(4, "four points during a replay");
    check_status(32'h1, 1'b0, "four points during a replay");

    // windows of every shape, and the done flag held until the next start
    replay(1'b1, 4, 0, 3, "replay of four points");
    core_wait(50);
    if (stat_fit_done !== 1'b1)
      fail("stat_fit_done fell before the next ref_start");
    replay(1'b1, 4, 2, 2, "replay with one point in the window");
    replay(1'b1, 4, 5, 5, "replay with an empty window");
    replay(1'b1, 4, 3, 3, "replay with the last point alone in the window");
    replay(1'b0, 3, 0, 0, "replay with the first point alone in the window");
    reference_values(4, 17);
    for (int k = 0; k < 4; k++)
      ref_values[k] = k % 2 == 0 ? -(longint'(1) << 34) : (longint'(1) << 34) - 1;
    expected_fit(1'b1, 4, 0, 3, sum_y, sum_xy);
    broadcast(1'b1, 4, 0, 3, 7, "replay of full-scale references");
    for (int c = 0; c < 4; c++)
      check_fit(c, sum_y[c], sum_xy[c], "replay of full-scale references");
    fit_latency("replay of full-scale references");
  endtask

  // RUN: RESETS
  // A request raised in reset is performed in the first cycle after the core
  // domain's release, the second edge of core_clk after rst_n rises.
  localparam int ACK_CYCLES = 2;         // core edges from a request to its cfg_ack
  localparam int RELEASE_EDGES = 2;

  task automatic held_request(input logic [7:0] address);
    cfg_we = 1'b0;
    cfg_addr = address;
    cfg_req = 1'b1;
  endtask

  task automatic check_held_ack(input longint release_edge, input logic [31:0] expected, input string what);
    logic [31:0] data;
    wait_level(ACK, 1'b1, 40, $sformatf("cfg_ack after %s", what));
    data = cfg_rdata;
    if (core_cycles != release_edge + RELEASE_EDGES + ACK_CYCLES - 1)
      fail($sformatf("%s: cfg_ack rose on core edge %0d after rst_n rose, expected %0d", what, core_cycles - release_edge + 1,
                     RELEASE_EDGES + ACK_CYCLES));
    if (data !== expected)
      fail($sformatf("%s: the held read returned 0x%08h, expected 0x%08h", what, data, expected));
    cfg_req = 1'b0;
    wait_level(ACK, 1'b0, 40, $sformatf("cfg_ack release after %s", what));
  endtask

  task automatic check_reset_values(input bit adc_ready, input string what);
    for (int i = 0; i < npairs; i++)
      cfg_check(8'(i), COEF_RESET[i], $sformatf("COEF%0d after %s", i, what));
    cfg_check(SAMPLE_COUNT, 32'h0, $sformatf("SAMPLE_COUNT after %s", what));
    cfg_check(START_FRAME, 32'h0, $sformatf("START_FRAME after %s", what));
    cfg_check(PART_STATUS, 32'(adc_ready), $sformatf("PART_STATUS after %s", what));
    core_wait(100);
    check_idle_outputs(what);
    if (fit_sum_y !== '0 || fit_sum_xy !== '0)
      fail($sformatf("fit sums 0x%011h and 0x%020h after %s", fit_sum_y, fit_sum_xy, what));
    for (int i = 0; i < npairs; i++)
      coefficient[i] = COEF_RESET[i];
  endtask

  task automatic check_in_reset(input string what);
    if (stat_ready !== 1'b0 || cfg_ack !== 1'b0 || stat_capture_done !== 1'b0 || stat_flag !== 1'b0 ||
        stat_fit_done !== 1'b0 || dec_valid !== 1'b0)
      fail($sformatf("%s: ready %b ack %b capture_done %b flag %b fit_done %b dec_valid %b in reset", what, stat_ready,
                     cfg_ack, stat_capture_done, stat_flag, stat_fit_done, dec_valid));
  endtask

  task automatic run_resets();
    longint release_edge;
    int first_frame;
    int frames;

    read_taps();
    cfg_write(8'h0, 32'h0000_4321);
    coefficient[0] = 32'h4321;
    clean_sweep(1'b1, 1, 24, "one point before the resets");

    // both domains, in a sweep, with a sweep started as soon as both are ready
    frames = 128 * 2 + taps - 1;
    fill_words(frames, 25);
    start_sweep(1'b0, 2, frames, first_frame);
    wait_frames(first_frame + 180);
    frame_queue.delete();
    adc_wait_idle(1000);
    edge_settle();
    rst_n = 1'b0;
    held_request(PART_ID);
    #(MIN_RESET_NS);
    check_in_reset("a reset in a sweep");
    frames_sent = 0;
    edge_settle();
    rst_n = 1'b1;
    release_edge = core_cycles + 1;
    check_held_ack(release_edge, reset_value(PART_ID), "a reset in a sweep");
    wait_level(READY, 1'b1, 20, "stat_ready after a reset in a sweep");
    check_reset_values(1'b1, "a reset in a sweep");

    frames = 128 + taps - 1;
    fill_words(frames, 26);
    model_sweep(1'b0, 1);
    clear_points();
    edge_settle();
    rst_n = 1'b0;
    #(MIN_RESET_NS);
    frames_sent = 0;
    edge_settle();
    rst_n = 1'b1;
    wait_level(READY, 1'b1, 20, "stat_ready after a reset before a sweep");
    swp_start = 1'b1;
    swp_half = 1'b0;
    swp_points = 8'd1;
    edge_settle();
    swp_start = 1'b0;
    swp_points = 8'd77;
    core_wait(SEND_DELAY - 1);
    queue_words(0, frames);
    finish_sweep("a sweep started right after a reset");
    check_points(1, "a sweep started right after a reset");
    cfg_check(START_FRAME, 32'h0, "START_FRAME of a sweep started right after a reset");
    cfg_check(SAMPLE_COUNT, 32'(4 * frames), "SAMPLE_COUNT of a sweep started right after a reset");
    check_status(32'h1, 1'b0, "a sweep started right after a reset");

    // the core domain alone, with the ADC clock stopped
    adc_stop();
    edge_settle();
    rst_n = 1'b0;
    held_request(PART_STATUS);
    #(MIN_RESET_NS);
    check_in_reset("a reset with the ADC clock stopped");
    frames_sent = 0;
    edge_settle();
    rst_n = 1'b1;
    release_edge = core_cycles + 1;
    check_held_ack(release_edge, 32'h0, "a reset with the ADC clock stopped");
    core_wait(100);
    if (stat_ready !== 1'b0)
      fail("stat_ready rose with the ADC clock stopped");
    check_reset_values(1'b0, "a reset with the ADC clock stopped");

    // a sweep started meanwhile ends at once and is flagged
    clear_points();
    pulse_start(1'b0, 1);
    wait_level(CAPTURE_DONE, 1'b1, 20, "stat_capture_done of a sweep with the ADC domain in reset");
    core_wait(20);
    if (dec_total != 0)
      fail("points from a sweep with the ADC domain in reset");
    check_status(32'h20, 1'b1, "a sweep with the ADC domain in reset");
    core_wait(100);
    adc_restart();
    wait_level(READY, 1'b1, 40, "stat_ready once the ADC clock runs");
    clean_sweep(1'b1, 1, 27, "one point after the ADC clock started");

    // the ADC domain alone, with the core clock stopped through the reset
    core_clock(1'b0);
    edge_settle();
    rst_n = 1'b0;
    #(MIN_RESET_NS);
    frames_sent = 0;
    edge_settle();
    rst_n = 1'b1;
    #(3.0 * ADC_PERIOD_NS);
    queue_idle(9);
    adc_wait_idle(10_000);
    edge_settle();
    held_request(START_FRAME);
    core_clock(1'b1);
    release_edge = core_cycles + 1;
    check_held_ack(release_edge, 32'h0, "a reset with the core clock stopped");
    wait_level(READY, 1'b1, 20, "stat_ready after a reset with the core clock stopped");
    check_reset_values(1'b1, "a reset with the core clock stopped");
    clean_sweep(1'b0, 1, 28, "one point after a reset with the core clock stopped");
    if (frames_sent != 9 + 128 + taps - 1)
      fail($sformatf("%0d frames sent since the reset with the core clock stopped", frames_sent));

    // a reset clears the sums of a replay
    reference_values(1, 0);
    broadcast(1'b0, 1, 0, 0, 4, "replay before a reset");
    if (fit_sum_y === '0 && fit_sum_xy === '0 && model_sum[0][0][0] != 0)
      fail("fit sums stayed zero after a replay");
    edge_settle();
    rst_n = 1'b0;
    #(MIN_RESET_NS);
    frames_sent = 0;
    edge_settle();
    rst_n = 1'b1;
    wait_level(READY, 1'b1, 20, "stat_ready after a reset after a replay");
    check_reset_values(1'b1, "a reset after a replay");
  endtask

  // RUN: CLEARING WRITES
  // With the ADC locked, a sweep's words are taken every word_cycles core
  // cycles at a fixed phase. Reads of SAMPLE_COUNT
  // spread over every phase locate it: a read performed at edge X returns the
  // increments of edges up to X - 1. A clear aimed at that phase then meets
  // an increment at its own edge, and one aimed an edge earlier does not.
  localparam int PHASE_READS = 24;

  function automatic longint increments_before(input longint at, input int phase);
    return (at - 1 - phase) / word_cycles;
  endfunction

  // cfg_ack of the access rises on core edge ack_at
  task automatic cfg_access_at(input bit write, input logic [7:0] address, input logic [31:0] data,
                               input longint ack_at, output logic [31:0] read_data);
    while (core_cycles < ack_at - 3)
      edge_settle();
    if (core_cycles != ack_at - 3)
      fail($sformatf("an access for core edge %0d planned too late", ack_at));
    cfg_access(write, address, data, read_data);
    if (ack_edge != ack_at)
      fail($sformatf("cfg_ack for 0x%02h rose on core edge %0d, planned for %0d", address, ack_edge, ack_at));
  endtask

  function automatic longint next_edge(input int phase, input longint after);
    longint at;
    at = after + 1;
    while ((at - phase) % word_cycles != 0)
      at++;
    return at;
  endfunction

  task automatic locate_increments(output int phase, output longint base);
    logic [31:0] value [PHASE_READS];
    longint at [PHASE_READS];
    bit fits;
    for (int n = 0; n < PHASE_READS; n++) begin
      cfg_access_at(1'b0, SAMPLE_COUNT, 32'h0, next_edge(n % word_cycles, core_cycles + 3), value[n]);
      at[n] = ack_edge;
    end
    phase = -1;
    for (int candidate = 0; candidate < word_cycles; candidate++) begin
      fits = 1'b1;
      for (int n = 0; n < PHASE_READS; n++)
        if (longint'(value[n]) - 4 * increments_before(at[n], candidate) !=
            longint'(value[0]) - 4 * increments_before(at[0], candidate))
          fits = 1'b0;
      if (fits) begin
        if (phase >= 0)
          fail("reads of SAMPLE_COUNT fit more than one phase of increments");
        phase = candidate;
        base = longint'(value[0]) - 4 * increments_before(at[0], candidate);
      end
    end
    if (phase < 0)
      fail($sformatf("SAMPLE_COUNT does not grow by 4 every %0d cycles at a fixed phase", word_cycles));
    $display("clear: SAMPLE_COUNT grows on core edges %0d modulo %0d", phase, word_cycles);
  endtask

  // A clear on edge at, then a read in the next free cycle and one later on
  task automatic timed_clear(input int phase, input longint at, input logic [31:0] clear_data, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    longint clear_edge;
    cfg_access_at(1'b1, SAMPLE_COUNT, clear_data, at, data);
    if (data !== 32'h0)
      fail($sformatf("%s: the clearing write returned data 0x%08h", what, data));
    clear_edge = ack_edge;
    cfg_read(SAMPLE_COUNT, data);
    expected = 32'(4 * (increments_before(ack_edge, phase) - increments_before(clear_edge + 1, phase)));
    if (data !== expected)
      fail($sformatf("%s: SAMPLE_COUNT read 0x%08h on core edge %0d after the clear on edge %0d, expected 0x%08h",
                     what, data, ack_edge - clear_edge, clear_edge, expected));
    core_wait(40);
    cfg_read(SAMPLE_COUNT, data);
    expected = 32'(4 * (increments_before(ack_edge, phase) - increments_before(clear_edge + 1, phase)));
    if (data !== expected)
      fail($sformatf("%s: SAMPLE_COUNT read 0x%08h %0d edges after the clear, expected 0x%08h",
                     what, data, ack_edge - clear_edge, expected));
  endtask

  // A clearing write held through a reset is performed in the first cycle
  // after it, and the next sweep counts from 0.
  task automatic clear_after_reset(input longint release_edge, input int seed, input string what);
    wait_level(ACK, 1'b1, 40, $sformatf("cfg_ack of a clear after %s", what));
    if (core_cycles != release_edge + RELEASE_EDGES + ACK_CYCLES - 1)
      fail($sformatf("%s: cfg_ack of the clear rose on core edge %0d after rst_n rose, expected %0d", what,
                     core_cycles - release_edge + 1, RELEASE_EDGES + ACK_CYCLES));
    if (cfg_rdata !== 32'h0)
      fail($sformatf("%s: the clearing write returned data 0x%08h", what, cfg_rdata));
    cfg_req = 1'b0;
    wait_level(ACK, 1'b0, 40, $sformatf("cfg_ack release after %s", what));
    cfg_check(SAMPLE_COUNT, 32'h0, $sformatf("SAMPLE_COUNT after a clear after %s", what));
    wait_level(READY, 1'b1, 200, $sformatf("stat_ready after %s", what));
    for (int i = 0; i < npairs; i++)
      coefficient[i] = COEF_RESET[i];
    clean_sweep(1'b0, 1, seed, $sformatf("one point after a clear after %s", what));
  endtask

  task automatic held_clear();
    cfg_we = 1'b1;
    cfg_addr = SAMPLE_COUNT;
    cfg_wdata = 32'h0000_0001;
    cfg_req = 1'b1;
  endtask

  task automatic run_clear();
    logic [31:0] data;
    longint release_edge;
    longint base;
    int phase;
    int second_phase;
    int first_frame;
    int frames;

    read_taps();
    clean_sweep(1'b1, 1, 32, "one point before the clears");

    // a clear with no traffic, and the next sweep counts from 0
    cfg_write(SAMPLE_COUNT, 32'h0);
    cfg_check(SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after a clear");
    cfg_check(START_FRAME, 32'(frames_sent - 128 - taps + 1), "START_FRAME after a clear");
    clean_sweep(1'b1, 1, 33, "one point after a clear");

    // clears in the traffic of a locked ADC
    adc_lock(1'b1);
    frames = 128 * 3 + taps - 1;
    fill_words(frames, 34);
    model_sweep(1'b0, 3);
    start_sweep(1'b0, 3, frames, first_frame);
    wait_frames(first_frame + 40);
    locate_increments(phase, base);
    timed_clear(phase, next_edge(phase, core_cycles + 10), 32'hFFFF_FFFF, "a clear on the edge of an increment");
    locate_increments(second_phase, base);
    if (second_phase != phase)
      fail($sformatf("increments moved from phase %0d to %0d across a clear", phase, second_phase));
    timed_clear(phase, next_edge(phase, core_cycles + 10) - 1, 32'hFFFF_FFFF, "a clear an edge before an increment");
    timed_clear(phase, next_edge(phase, core_cycles + 10) + 1, 32'h1234_5678, "a clear an edge after an increment");
    finish_sweep("three points with clears");
    check_points(3, "three points with clears");
    cfg_read(SAMPLE_COUNT, data);
    if (data == 32'h0 || data >= 32'(4 * frames))
      fail($sformatf("SAMPLE_COUNT read %0d after the sweep with clears", data));
    check_status(32'h1, 1'b0, "three points with clears");
    adc_lock(1'b0);

    // a clear in the first cycle after each reset ends
    edge_settle();
    rst_n = 1'b0;
    held_clear();
    #(MIN_RESET_NS);
    frames_sent = 0;
    edge_settle();
    rst_n = 1'b1;
    release_edge = core_cycles + 1;
    clear_after_reset(release_edge, 35, "a reset of both domains");

    adc_stop();
    edge_settle();
    rst_n = 1'b0;
    held_clear();
    #(MIN_RESET_NS);
    frames_sent = 0;
    edge_settle();
    rst_n = 1'b1;
    release_edge = core_cycles + 1;
    fork
      clear_after_reset(release_edge, 36, "a reset with the ADC clock stopped");
      begin
        core_wait(100);
        adc_restart();
      end
    join

    core_clock(1'b0);
    edge_settle();
    rst_n = 1'b0;
    #(MIN_RESET_NS);
    frames_sent = 0;
    edge_settle();
    rst_n = 1'b1;
    #(3.0 * ADC_PERIOD_NS);
    edge_settle();
    held_clear();
    core_clock(1'b1);
    release_edge = core_cycles + 1;
    clear_after_reset(release_edge, 37, "a reset with the core clock stopped");
  endtask

  // RUN: ADC ASLEEP THROUGH A SWEEP
  // The ADC parks its clock two idle slots after the last frame of a sweep
  // and wakes with the first frame of the next one. A sweep that it sleeps
  // through ends as an ADC stop, and the sweep after it must be whole, with
  // the ADC streaming from WAKE_LEAD cycles before the edge that takes
  // swp_start or woken SLEEP_DELAYS[i] cycles after it.
  localparam int SLEEP_DELAYS [4] = '{21, 24, 27, 30};
  localparam int WAKE_LEAD = 300;

  // One point with the clock parked, woken delay cycles after the take
  task automatic parked_sweep(input bit to_half, input int delay, input int seed, input string what);
    logic [31:0] count_before;
    int frames;
    int first_frame;

    if (adc_parked !== 1'b1)
      fail($sformatf("%s: the ADC clock runs before swp_start", what));
    frames = 128 + taps - 1;
    fill_words(frames, seed);
    model_sweep(to_half, 1);
    cfg_read(SAMPLE_COUNT, count_before);
    first_frame = frames_sent;
    clear_points();
    pulse_start(to_half, 1);
    core_wait(delay);
    queue_words(0, frames);
    park_tail = 2;
    park_when_empty = 1'b1;
    adc_restart();
    wait (adc_parked == 1'b0);
    wait (adc_parked == 1'b1);
    finish_sweep(what);
    check_status(32'h1, 1'b0, what);
    check_points(1, what);
    cfg_check(START_FRAME, 32'(first_frame), $sformatf("START_FRAME after %s", what));
    cfg_check(SAMPLE_COUNT, count_before + 32'(4 * frames), $sformatf("SAMPLE_COUNT after %s", what));
  endtask

  // One point that gets no frame, so it stops 64 cycles after arming
  task automatic slept_sweep(input bit to_half, input string what);
    logic [31:0] count_before;
    longint start_edge;

    cfg_read(SAMPLE_COUNT, count_before);
    clear_points();
    pulse_start(to_half, 1);
    start_edge = core_cycles;
    while (core_cycles < start_edge + 64) begin
      edge_settle();
      if (stat_capture_done !== 1'b0)
        fail($sformatf("%s: stat_capture_done rose %0d cycles after swp_start", what, core_cycles - start_edge));
    end
    wait_level(CAPTURE_DONE, 1'b1, ARM_CYCLES + 40, $sformatf("stat_capture_done after %s", what));
    core_wait(2);
    if (dec_total != 0)
      fail($sformatf("%s: %0d points", what, dec_total));
    check_status(32'h25, 1'b1, what);
    cfg_check(SAMPLE_COUNT, count_before, $sformatf("SAMPLE_COUNT after %s", what));
  endtask

  // One point streamed, with the ADC clock parked before and after
  task automatic woken_stream(input bit to_half, input int seed, input string what);
    adc_stream = 1'b1;
    adc_restart();
    core_wait(WAKE_LEAD);
    streamed_sweep(to_half, 1, seed, what);
    adc_stream = 1'b0;
    adc_wait_idle(10_000);
    adc_stop();
  endtask

  task automatic run_adcsleep();
    string what;

    read_taps();
    adc_wait_idle(10_000);
    adc_stop();
    for (int i = 0; i <= $size(SLEEP_DELAYS); i++) begin
      slept_sweep(1'b1, $sformatf("sweep %0d that the ADC slept through", i));
      if (i == $size(SLEEP_DELAYS))
        woken_stream(1'b0, 61 + i, "a streamed sweep after one that the ADC slept through");
      else begin
        what = $sformatf("a sweep woken %0d cycles after swp_start, after one that the ADC slept through", SLEEP_DELAYS[i]);
        parked_sweep(1'b0, SLEEP_DELAYS[i], 61 + i, what);
        $display("adcsleep: %s matches the model", what);
      end
    end
    adc_restart();
  endtask

  // RUN: ADC STOPPED IN A SWEEP'S FIRST FRAMES
  // The parked ADC wakes SHORT_DELAYS[i][0] cycles after the edge that takes
  // swp_start with the sweep's first frame, and parks again right after its
  // first one or two frames. Neither sees the four rising edges that
  // complete it, so the sweep gets no word and ends as an ADC stop. Those
  // frames must then stay out of the next sweep, for which the ADC wakes
  // SHORT_DELAYS[i][1] cycles after the take or streams from long before.
  localparam int SHORT_DELAYS [3][2] = '{'{21, 30}, '{25, 23}, '{30, 21}};

  task automatic short_sweep(input bit to_half, input int delay, input int count, input int seed, input string what);
    logic [31:0] count_before;

    if (adc_parked !== 1'b1)
      fail($sformatf("%s: the ADC clock runs before swp_start", what));
    fill_words(count, seed);
    cfg_read(SAMPLE_COUNT, count_before);
    clear_points();
    pulse_start(to_half, 1);
    core_wait(delay);
    queue_words(0, count);
    park_tail = 0;
    park_when_empty = 1'b1;
    adc_restart();
    wait (adc_parked == 1'b0);
    wait (adc_parked == 1'b1);
    wait_level(CAPTURE_DONE, 1'b1, 64 + ARM_CYCLES + 20, $sformatf("stat_capture_done after %s", what));
    core_wait(2);
    if (dec_total != 0)
      fail($sformatf("%s: %0d points", what, dec_total));
    check_status(32'h25, 1'b1, what);
    cfg_check(SAMPLE_COUNT, count_before, $sformatf("SAMPLE_COUNT after %s", what));
  endtask

  task automatic run_adcshort();
    string what;
    bit streamed;
    int delay;
    int seed;

    read_taps();
    adc_wait_idle(10_000);
    adc_stop();
    seed = 70;
    for (int count = 1; count <= 2; count++)
      for (int i = 0; i <= $size(SHORT_DELAYS); i++) begin
        streamed = i == $size(SHORT_DELAYS);
        delay = streamed ? SEND_DELAY : SHORT_DELAYS[i][0];
        short_sweep(1'b1, delay, count, seed,
                    $sformatf("a sweep woken %0d cycles after swp_start whose ADC stopped after frame %0d", delay, count));
        if (streamed)
          woken_stream(1'b0, seed + 1, $sformatf("a streamed sweep after one whose ADC stopped after frame %0d", count));
        else begin
          what = $sformatf("a sweep woken %0d cycles after swp_start, after one whose ADC stopped after frame %0d",
                           SHORT_DELAYS[i][1], count);
          parked_sweep(1'b0, SHORT_DELAYS[i][1], seed + 1, what);
          $display("adcshort: %s matches the model", what);
        end
        seed += 2;
      end
    adc_restart();
  endtask

  // RUN: ARMING LEFT IN A STOPPED SYNCHRONIZER
  // The parked ADC wakes for a single slot whose first rising edge comes
  // half an ADC period before the partition arms, so that only its second
  // one follows the arming. The first stage of the arm synchronizer then
  // holds the arming while the clock is stopped, and the sweep ends as an ADC
  // stop that the core sees no start of. The next sweep arms with the same
  // sweep_odd, and the ADC streams its frames from a restart whose first
  // rising edge comes STALE_LEADS[i] ns before that arming. An arming left
  // from the stopped sweep would start the ADC side at the restart, ahead of
  // the new arming, and the sweep would then take a frame that began before
  // its arming reached the ADC side.
  localparam real STALE_LEADS [8] = '{-6.0, 2.0, 5.0, 8.0, 11.0, 14.0, 17.0, 23.0};
  localparam int  STALE_SETTLE = 20;     // core cycles from the ADC stop to the next swp_start

  int  adc_rises;                        // rising edges of adc_clk since time 0
  real adc_rise_ns;

  always @(posedge adc_clk) begin
    adc_rises++;
    adc_rise_ns = $realtime;
  end

  // With the partition idle and settled, it arms on the second edge after
  // the one that takes swp_start. The parked ADC restarts so that its first
  // rising edge comes lead_ns before that.
  task automatic timed_start(input bit to_half, input real lead_ns, output real arm_ns, output int rises_at_arm,
                             output real first_rise_ns);
    real wake_ns;
    int ahead;

    if (adc_parked !== 1'b1)
      fail("stalearm: the ADC clock runs before swp_start");
    ahead = int'($ceil((lead_ns + adc_half_ns) / period_ns));
    edge_settle();
    arm_ns = grid_edge_ns + real'(ahead + 4) * period_ns;
    wake_ns = arm_ns - lead_ns - adc_half_ns;
    if (wake_ns < $realtime)
      fail($sformatf("stalearm: an ADC restart %0.1f ns ahead of the arming is too early to plan", lead_ns));
    bound_ns = arm_ns;
    bound_frame = -1;
    fork
      begin
        core_wait(ahead);
        pulse_start(to_half, 1);
      end
      begin
        #(wake_ns - $realtime);
        adc_restart();
        wait (adc_rise_ns > wake_ns);
        first_rise_ns = adc_rise_ns;
      end
      begin
        #(arm_ns - $realtime);
        rises_at_arm = adc_rises;
      end
    join
  endtask

  task automatic stale_sweep(input real lead_ns, input int seed, inout int window_count);
    logic [31:0] count_before;
    logic [31:0] start_frame;
    longint done_edge;
    real arm_ns;
    real first_rise_ns;
    int rises_at_arm;
    int frames;
    int offset;
    bit in_window;
    string what;

    // one frame, whose second rising edge alone follows the arming
    fill_words(1, seed);
    cfg_read(SAMPLE_COUNT, count_before);
    clear_points();
    queue_words(0, 1);
    park_tail = 0;
    park_when_empty = 1'b1;
    timed_start(1'b1, adc_half_ns, arm_ns, rises_at_arm, first_rise_ns);
    wait (adc_parked == 1'b1);
    if (adc_rises - rises_at_arm != 1)
      fail($sformatf("stalearm: %0d rising edges of adc_clk after the arming of the stopped sweep, expected one",
                     adc_rises - rises_at_arm));
    wait_level(CAPTURE_DONE, 1'b1, 64 + ARM_CYCLES + 20, "stalearm: stat_capture_done after the ADC stop");
    done_edge = core_cycles;
    core_wait(2);
    if (dec_total != 0)
      fail($sformatf("stalearm: %0d points from the stopped sweep", dec_total));
    check_status(32'h25, 1'b1, "stalearm: the stopped sweep");
    cfg_check(SAMPLE_COUNT, count_before, "stalearm: SAMPLE_COUNT after the stopped sweep");

    // the next sweep, streamed from the restart
    frames = 128 + taps - 1;
    what = $sformatf("a sweep whose ADC restarts %0.1f ns before its arming, after an arming left in a clock stop",
                     lead_ns);
    fill_words(frames + STREAM_SPARE, seed + 1);
    cfg_read(SAMPLE_COUNT, count_before);
    clear_points();
    while (core_cycles < done_edge + STALE_SETTLE)
      edge_settle();
    mark_next = 1'b1;
    queue_words(0, frames + STREAM_SPARE);
    park_tail = 2;
    park_when_empty = 1'b1;
    timed_start(1'b0, lead_ns, arm_ns, rises_at_arm, first_rise_ns);

    // The core reads the ADC side back through two flops, so a start made on
    // the restart's first rising edge cannot reach the sweep_odd of an arming
    // less than two core cycles later. Such an arming shows a stale start.
    in_window = first_rise_ns < arm_ns && arm_ns - first_rise_ns < 2.0 * period_ns;
    wait_level(CAPTURE_DONE, 1'b1, 20 * frames, $sformatf("stat_capture_done after %s", what));
    core_wait(2);
    if (bound_frame < 0)
      fail($sformatf("%s: no frame began after the arming", what));
    cfg_read(START_FRAME, start_frame);
    $display("stalearm: first rising edge %0.3f ns before the arming, START_FRAME %0d, first frame after the arming %0d",
             arm_ns - first_rise_ns, start_frame, bound_frame);
    if (start_frame < 32'(bound_frame))
      fail($sformatf("%s: START_FRAME %0d began before the arming, the first frame after it is %0d", what, start_frame,
                     bound_frame));
    // the second flop of the synchronizer may put the start off by a frame
    if (start_frame > 32'(bound_frame + 1))
      fail($sformatf("%s: START_FRAME %0d, expected %0d or %0d", what, start_frame, bound_frame, bound_frame + 1));
    offset = int'(start_frame) - marked_frame;
    if (offset < 0 || offset > STREAM_SPARE)
      fail($sformatf("%s: START_FRAME %0d lies outside the streamed words from frame %0d", what, start_frame, marked_frame));
    for (int n = 0; n < frames; n++)
      sweep_words[n] = sweep_words[n + offset];
    model_sweep(1'b0, 1);
    check_points(1, what);
    cfg_check(SAMPLE_COUNT, count_before + 32'(4 * frames), $sformatf("SAMPLE_COUNT after %s", what));
    check_status(32'h1, 1'b0, what);
    adc_wait_idle(10_000);
    wait (adc_parked == 1'b1);
    if (in_window)
      window_count++;
  endtask

  task automatic run_stalearm();
    int window_count;

    read_taps();
    adc_wait_idle(10_000);
    adc_stop();
    window_count = 0;
    for (int i = 0; i < $size(STALE_LEADS); i++)
      stale_sweep(STALE_LEADS[i], 90 + 2 * i, window_count);
    if (window_count == 0)
      fail("stalearm: no restart came within two core cycles before the arming");
    $display("stalearm: %0d of %0d restarts came within two core cycles before the arming", window_count,
             $size(STALE_LEADS));
    adc_restart();
  endtask

  // RUN: GATE CLOSED BEFORE ARMING
  // The core clock stops ahead of the first or the second edge after the one
  // that takes swp_start, before the partition arms, as when FORCE_GATE
  // closes its gate right after a trigger. It returns at least GATE_GAPS[i]
  // cycles later at phase i of the locked ADC's frames, with the ADC
  // streaming. Either swp_abort is high by then, as the top holds it from
  // the hit on, and a sweep follows, or the next swp_start waits on the port
  // with swp_abort low and replaces the gated sweep. A partition that arms
  // for a single cycle there may show it to no adc_clk edge. The gated sweep
  // must be flagged or replaced, and every later sweep whole.
  localparam int GATE_GAPS [8] = '{120, 700, 235, 580, 350, 465, 160, 640};

  task automatic gated_sweep(input bit replace, input int seen, input int phase, input int seed);
    logic [31:0] count_before;
    logic [31:0] start_frame;
    longint open_edge;
    int frames;
    int first_frame;
    int earliest;
    int offset;
    string what;

    if (replace)
      what = $sformatf("a sweep gated from edge %0d after its take until phase %0d, with the next swp_start waiting",
                       seen + 1, phase);
    else
      what = $sformatf("a sweep gated from edge %0d after its take until phase %0d, with swp_abort high", seen + 1, phase);
    frames = 128 + taps - 1;
    wait (frame_queue.size() == 0);
    cfg_read(SAMPLE_COUNT, count_before);
    clear_points();
    pulse_start(1'b0, 1);
    repeat (seen)
      edge_settle();
    core_clock(1'b0);
    open_edge = grid_edges + GATE_GAPS[phase % $size(GATE_GAPS)];
    while ((open_edge - locked_edge) % word_cycles != phase)
      open_edge++;

    // the replacing sweep's words stream from before the gate opens
    if (replace) begin
      wait (grid_edges >= open_edge - 3 * word_cycles);
      fill_words(frames + STREAM_SPARE, seed);
      mark_next = 1'b1;
      queue_words(0, frames + STREAM_SPARE);
      wait (mark_next == 1'b0);
      first_frame = marked_frame;
      settle();
      swp_start = 1'b1;
      swp_half = 1'b1;
      swp_points = 8'd1;
    end else
      swp_abort = 1'b1;

    wait (grid_edges >= open_edge - 1);
    if (grid_edges != open_edge - 1)
      fail($sformatf("%s: the gate opening at grid edge %0d was planned too late", what, open_edge));
    core_clock(1'b1);
    edge_settle();
    if (grid_edges != open_edge)
      fail($sformatf("%s: the gate opened at grid edge %0d, planned for %0d", what, grid_edges, open_edge));

    if (!replace) begin
      edge_settle();
      wait_level(CAPTURE_DONE, 1'b1, 4, $sformatf("stat_capture_done after %s", what));
      core_wait(2);
      if (dec_total != 0)
        fail($sformatf("%s: %0d points", what, dec_total));
      check_status(32'h21, 1'b1, what);
      cfg_check(SAMPLE_COUNT, count_before, $sformatf("SAMPLE_COUNT after %s", what));
      core_wait(20);
      swp_abort = 1'b0;
      core_wait(2);
    end else begin
      swp_start = 1'b0;
      swp_half = 1'b0;
      swp_points = 8'h54;
      earliest = frames_sent;
      bound_ns = $realtime - period_ns / 4.0 + real'(ARM_CYCLES) * period_ns + 4.0 * adc_half_ns;
      bound_frame = -1;
      wait_level(CAPTURE_DONE, 1'b0, 4, $sformatf("stat_capture_done low after %s", what));
      wait_level(CAPTURE_DONE, 1'b1, 2 * (frames + STREAM_SPARE) * word_cycles,
                 $sformatf("stat_capture_done after the sweep that replaced %s", what));
      core_wait(2);
      frame_queue.delete();
      check_status(32'h1, 1'b0, $sformatf("the sweep that replaced %s", what));
      if (bound_frame < 0)
        fail($sformatf("%s: no frame sent after the arming bound", what));
      cfg_read(START_FRAME, start_frame);
      if (start_frame < 32'(earliest) || start_frame > 32'(bound_frame))
        fail($sformatf("%s: START_FRAME %0d, expected %0d to %0d", what, start_frame, earliest, bound_frame));
      offset = int'(start_frame) - first_frame;
      if (offset < 0 || offset > STREAM_SPARE)
        fail($sformatf("%s: START_FRAME %0d lies outside the streamed words from frame %0d", what, start_frame, first_frame));
      for (int n = 0; n < frames; n++)
        sweep_words[n] = sweep_words[n + offset];
      model_sweep(1'b1, 1);
      check_points(1, $sformatf("the sweep that replaced %s", what));
      cfg_check(SAMPLE_COUNT, count_before + 32'(4 * frames), $sformatf("SAMPLE_COUNT after the sweep that replaced %s", what));
    end
    streamed_sweep(1'(!replace), 1, seed + 1, $sformatf("a streamed sweep after %s", what));
    $display("gateshort: the sweeps after %s match the model", what);
  endtask

  task automatic run_gateshort();
    read_taps();
    adc_lock(1'b1);
    adc_stream = 1'b1;
    for (int replace = 0; replace < 2; replace++)
      for (int seen = 0; seen < 2; seen++)
        for (int phase = 0; phase < word_cycles; phase++)
          gated_sweep(1'(replace), seen, phase, 80 + phase + word_cycles * (seen + 2 * replace));
    adc_stream = 1'b0;
    adc_wait_idle(10_000);
    adc_lock(1'b0);
  endtask

  // RUN: A REPLACED CAPTURE'S LAST POINT
  // With the ADC locked, a capture of REPLACE_CASES[i][0] points is sent its
  // frames up to the end of point k = REPLACE_CASES[i][1]. The core clock
  // stops two edges before point k of channel REPLACE_CASES[i][2] leaves, as
  // under FORCE_GATE, and returns REPLACE_GAPS[i] cycles later with the next
  // swp_start on the port. That point then leaves on the edge that acts on
  // swp_start. With dec_valid it must stay in the old capture's half, and
  // the new sweep's half must keep its own points. The bench keeps its own
  // copy of both halves, and replays check every stored point.
  localparam int REPLACE_CASES [4][3] = '{'{2, 0, 0}, '{3, 1, 1}, '{3, 2, 2}, '{2, 1, 3}};
  localparam int REPLACE_GAPS [4] = '{40, 130, 300, 700};

  logic [31:0] stored_diff [2][4][128];  // D_k by half, channel and point

  task automatic store_points(input bit to_half, input int points);
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < points; k++)
        stored_diff[to_half][c][k] = 32'(model_diff[c][k]);
  endtask

  task automatic replay_stored(input bit from_half, input int points, input string what);
    logic signed [41:0] sum_y;
    logic signed [76:0] sum_xy;
    logic signed [76:0] x_wide;
    logic signed [76:0] y_wide;
    longint point_sum;

    reference_values(points, 0);
    broadcast(from_half, points, 0, points - 1, 4, what);
    for (int c = 0; c < 4; c++) begin
      sum_y = '0;
      sum_xy = '0;
      point_sum = 0;
      for (int k = 0; k < points; k++) begin
        point_sum = wrap(point_sum + longint'(signed'(stored_diff[from_half][c][k])), 35);
        x_wide = ref_values[k];
        y_wide = point_sum;
        sum_y += 42'(point_sum);
        sum_xy += x_wide * y_wide;
      end
      check_fit(c, sum_y, sum_xy, what);
    end
  endtask

  task automatic replaced_point(input int index, input int seed);
    logic [31:0] old_diff [4][128];
    logic [22:0] old_mag [4][128];
    logic [31:0] count_before;
    logic [31:0] start_frame;
    longint leave_edge;
    bit old_half;
    bit left_valid;
    int points;
    int point;
    int channel;
    int old_frames;
    int frames;
    int first_frame;
    int earliest;
    int offset;
    int expected;
    string what;

    points = REPLACE_CASES[index][0];
    point = REPLACE_CASES[index][1];
    channel = REPLACE_CASES[index][2];
    old_half = 1'(index % 2);
    what = $sformatf("point %0d of channel %0d in a capture of %0d points replaced after %0d gated cycles", point,
                     channel, points, REPLACE_GAPS[index]);
    old_frames = 128 * (point + 1) + taps - 1;
    frames = 128 + taps - 1;
    fill_words(old_frames, seed);
    model_sweep(old_half, point + 1);
    for (int c = 0; c < 4; c++)
      for (int k = 0; k <= point; k++) begin
        old_diff[c][k] = 32'(model_diff[c][k]);
        old_mag[c][k] = 23'(model_mag[c][k]);
      end
    cfg_read(SAMPLE_COUNT, count_before);
    clear_points();
    pulse_start(old_half, points);
    core_wait(SEND_DELAY - 1);
    mark_next = 1'b1;
    queue_words(0, old_frames);
    wait (mark_next == 1'b0);

    // the clock stops two edges before the point leaves
    leave_edge = marked_edge + quick_edge[channel] + 128 * point * word_cycles;
    wait (grid_edges >= leave_edge - 2);
    if (grid_edges != leave_edge - 2)
      fail($sformatf("%s: the gate for grid edge %0d was planned too late", what, leave_edge - 2));
    core_clock(1'b0);
    core_wait(REPLACE_GAPS[index]);
    settle();
    swp_start = 1'b1;
    swp_half = !old_half;
    swp_points = 8'd1;
    core_clock(1'b1);
    edge_settle();
    swp_start = 1'b0;
    swp_half = old_half;
    swp_points = 8'h54;

    // the new sweep's words stream from here on
    earliest = frames_sent;
    bound_ns = $realtime - period_ns / 4.0 + real'(ARM_CYCLES) * period_ns + 4.0 * adc_half_ns;
    bound_frame = -1;
    fill_words(frames + STREAM_SPARE, seed + 1);
    first_frame = frames_sent;
    queue_words(0, frames + STREAM_SPARE);

    // the point must leave on the edge that acts on swp_start
    edge_settle();
    left_valid = dec_valid === 1'b1;
    if (dec_channel !== 2'(channel) || dec_point !== 7'(point) || dec_diff !== old_diff[channel][point] ||
        dec_mag !== old_mag[channel][point])
      fail($sformatf("%s: channel %0d point %0d D 0x%08h M %0d on the edge that acts on swp_start, expected channel %0d point %0d D 0x%08h M %0d",
                     what, dec_channel, dec_point, dec_diff, dec_mag, channel, point, old_diff[channel][point],
                     old_mag[channel][point]));
    if (stat_capture_done !== 1'b0 || stat_flag !== 1'b0)
      fail($sformatf("%s: stat_capture_done %b and stat_flag %b after swp_start", what, stat_capture_done, stat_flag));

    // points of the old capture after that edge leave without dec_valid
    core_wait(ARM_CYCLES + 4);
    for (int c = 0; c < 4; c++) begin
      expected = c < channel || (c == channel && left_valid) ? point + 1 : point;
      if (dec_next[c] != expected)
        fail($sformatf("%s: %0d points of channel %0d with dec_valid, expected %0d", what, dec_next[c], c, expected));
      for (int k = 0; k < dec_next[c]; k++)
        stored_diff[old_half][c][k] = old_diff[c][k];
    end
    if (left_valid)
      $display("replacehalf: %s left with dec_valid", what);
    else
      $display("replacehalf: %s left without dec_valid", what);

    clear_points();
    wait_level(CAPTURE_DONE, 1'b1, 2 * (frames + STREAM_SPARE) * word_cycles, $sformatf("stat_capture_done after %s", what));
    core_wait(2);
    frame_queue.delete();
    cfg_read(START_FRAME, start_frame);
    if (start_frame < 32'(earliest) || start_frame > 32'(bound_frame))
      fail($sformatf("%s: START_FRAME %0d, expected %0d to %0d", what, start_frame, earliest, bound_frame));
    offset = int'(start_frame) - first_frame;
    if (offset < 0 || offset > STREAM_SPARE)
      fail($sformatf("%s: START_FRAME %0d lies outside the streamed words from frame %0d", what, start_frame, first_frame));
    for (int n = 0; n < frames; n++)
      sweep_words[n] = sweep_words[n + offset];
    model_sweep(!old_half, 1);
    check_points(1, $sformatf("the sweep after %s", what));
    store_points(!old_half, 1);
    cfg_check(SAMPLE_COUNT, count_before + 32'(4 * (old_frames + frames)), $sformatf("SAMPLE_COUNT after %s", what));
    check_status(32'h1, 1'b0, $sformatf("the sweep after %s", what));
    adc_wait_idle(10_000);

    for (int from_half = 0; from_half < 2; from_half++)
      replay_stored(1'(from_half), 3, $sformatf("replay of half %0d after %s", from_half, what));
  endtask

  task automatic run_replacehalf();
    read_taps();
    for (int to_half = 0; to_half < 2; to_half++) begin
      clean_sweep(1'(to_half), 3, 70 + to_half, $sformatf("three points into half %0d", to_half));
      store_points(1'(to_half), 3);
    end
    adc_lock(1'b1);
    quick_calibrate();
    store_points(1'b0, 1);
    foreach (REPLACE_CASES[i])
      replaced_point(i, 72 + 2 * i);
    adc_lock(1'b0);
  endtask

  // MAIN
  // rst_n falls after time 0, so that every asynchronous reset sees its edge.
  initial begin
    string run_name;
    int name_start;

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
    ack_edge = 0;
    request_edge = 0;
    dec_known = 1'b0;
    dec_held = '0;
    sweep_started = 1'b0;
    flag_seen = 1'b0;
    stray_open = 1'b0;
    stray_close = -1;
    stray_total = 0;
    for (int c = 0; c < 4; c++) begin
      sweep_next[c] = 0;
      stray_next[c] = 0;
      stray_seen[c] = 1'b0;
      dec_edge[c] = 0;
    end
    clear_points();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sweep";

    #0.5;
    rst_n = 1'b0;
    #(RESET_NS);
    edge_settle();
    rst_n = 1'b1;
    wait_level(READY, 1'b1, 20, "stat_ready after the first reset");

    // Runs named in a comma-separated list follow one another, each from the
    // state that the one before leaves.
    name_start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        run_name = test_name.substr(name_start, i - 1);
        name_start = i + 1;
        case (run_name)
          "workload": run_workload();
          "idle": run_idle();
          "sweep": run_sweep();
          "testreset": run_testreset();
          "testmode": run_testmode();
          "registers": run_registers();
          "adcstop": run_adcstop();
          "overflow": run_overflow();
          "abort": run_abort();
          "fit": run_fit();
          "resets": run_resets();
          "clear": run_clear();
          "adcsleep": run_adcsleep();
          "adcshort": run_adcshort();
          "stalearm": run_stalearm();
          "gateshort": run_gateshort();
          "replacehalf": run_replacehalf();
          default: fail($sformatf("unknown run %s", run_name));
        endcase
        $display("run %s ended at %0.0f ns after %0d core cycles", run_name, $realtime, core_cycles);
      end

    $display("BENCH PASS");
    $finish;
  end

endmodule
