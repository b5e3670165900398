// Chip-level testbench of fsi_top, driven and checked at its pins.
`timescale 1ns / 1ps

module fsi_tb;

  import fsi_tb_pkg::*;

  // PINS
  logic        core_clk;
  logic        ring_clk;
  logic        rst_n;
  logic [3:0]  adc_clk;
  logic [11:0] adc_lane [4];
  logic [3:0]  adc_frame;
  logic [3:0]  ring_in;
  logic        ring_in_frame;
  logic [3:0]  ring_out;
  logic        ring_out_frame;
  logic        sweep_trig;
  logic        sweep_dir;
  logic        result_ready;
  logic        test_mode;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  fsi_top dut (
    .core_clk       (core_clk),
    .adc_clk0       (adc_clk[0]),
    .adc_clk1       (adc_clk[1]),
    .adc_clk2       (adc_clk[2]),
    .adc_clk3       (adc_clk[3]),
    .adc_lane0      (adc_lane[0]),
    .adc_lane1      (adc_lane[1]),
    .adc_lane2      (adc_lane[2]),
    .adc_lane3      (adc_lane[3]),
    .adc_frame0     (adc_frame[0]),
    .adc_frame1     (adc_frame[1]),
    .adc_frame2     (adc_frame[2]),
    .adc_frame3     (adc_frame[3]),
    .ring_clk       (ring_clk),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .rst_n          (rst_n),
    .sweep_trig     (sweep_trig),
    .sweep_dir      (sweep_dir),
    .result_ready   (result_ready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // REGISTER MAP
  localparam logic [15:0] CHIP_ID          = 16'h0000;
  localparam logic [15:0] CONTROL          = 16'h0001;
  localparam logic [15:0] SWEEP_POINTS     = 16'h0002;
  localparam logic [15:0] CHANNEL_SELECT   = 16'h0003;
  localparam logic [15:0] LINE_THRESHOLD   = 16'h0004;
  localparam logic [15:0] LINE_COUNT       = 16'h0005;
  localparam logic [15:0] LENGTH_SCALE     = 16'h0006;
  localparam logic [15:0] LINE_FREQ        = 16'h0008;
  localparam logic [15:0] STATUS           = 16'h0010;
  localparam logic [15:0] TRIGGERS_REFUSED = 16'h0011;
  localparam logic [15:0] SWEEPS           = 16'h0012;
  localparam logic [15:0] UNPAIRED         = 16'h0013;
  localparam logic [15:0] RESULT_DATA      = 16'h0014;
  localparam logic [15:0] RESULT_WORDS     = 16'h0015;
  localparam logic [15:0] RECORDS_DROPPED  = 16'h0016;
  localparam logic [15:0] LAST_MASK        = 16'h0017;
  localparam logic [15:0] REF_LENGTH       = 16'h0018;

  localparam logic [7:0] SAMPLE_COUNT = 8'h10;
  localparam logic [7:0] START_FRAME  = 8'h11;
  localparam logic [7:0] PART_STATUS  = 8'h12;
  localparam logic [7:0] PART_ID      = 8'h13;

  localparam logic [31:0] CHIP_ID_VALUE = 32'hF510_0001;
  localparam int COEF_RESET [10] = '{20861, 6954, 4172, 2980, 2318, 1896, 1605, 1391, 1227, 1098};

  function automatic logic [15:0] part_address(input int p, input logic [7:0] register);
    return 16'h1000 + 16'(p) * 16'h0100 + 16'(register);
  endfunction

  // CLOCKS
  real     period_ns;
  longint  core_cycles;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.666;
    core_clk = 1'b0;
    #1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    core_cycles = 0;
    forever begin
      @(posedge core_clk);
      core_cycles++;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #12.0;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // ADC MODELS
  logic [3:0] soft_reset_bits;           // SOFT_RESET<3:0> as last written
  logic [3:0] adc_clear;

  assign adc_clear[0] = !rst_n || soft_reset_bits[0];
  assign adc_clear[1] = !rst_n || soft_reset_bits[1];
  assign adc_clear[2] = !rst_n || soft_reset_bits[2];
  assign adc_clear[3] = !rst_n || soft_reset_bits[3];

  adc_source #(.INDEX(0), .START_NS(2.3)) u_adc0 (
    .count_clear (adc_clear[0]),
    .adc_clk     (adc_clk[0]),
    .adc_lane    (adc_lane[0]),
    .adc_frame   (adc_frame[0])
  );

  adc_source #(.INDEX(1), .START_NS(7.1)) u_adc1 (
    .count_clear (adc_clear[1]),
    .adc_clk     (adc_clk[1]),
    .adc_lane    (adc_lane[1]),
    .adc_frame   (adc_frame[1])
  );

  adc_source #(.INDEX(2), .START_NS(13.9)) u_adc2 (
    .count_clear (adc_clear[2]),
    .adc_clk     (adc_clk[2]),
    .adc_lane    (adc_lane[2]),
    .adc_frame   (adc_frame[2])
  );

  adc_source #(.INDEX(3), .START_NS(31.7)) u_adc3 (
    .count_clear (adc_clear[3]),
    .adc_clk     (adc_clk[3]),
    .adc_lane    (adc_lane[3]),
    .adc_frame   (adc_frame[3])
  );

  // RING HOST
  ring_host u_ring (
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame)
  );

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
      timeout_us = 5000;
    #(real'(timeout_us) * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, timeout_us));
  end

  // PIN HELPERS
  // Asynchronous inputs change a quarter period after a core edge, so that
  // no simulator has to order them against the edge.
  task automatic core_wait(input longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic settle();
    #(period_ns / 4.0);
  endtask

  task automatic ring_edges(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // The trigger rises phase_ns after a core edge.
  task automatic trigger_at(input bit up, input real phase_ns);
    @(posedge core_clk);
    settle();
    sweep_dir = up;
    core_wait(4);
    #(phase_ns);
    sweep_trig = 1'b1;
    core_wait(8);
    settle();
    sweep_trig = 1'b0;
  endtask

  task automatic trigger(input bit up);
    trigger_at(up, period_ns / 4.0);
  endtask

  task automatic assert_reset();
    rst_n = 1'b0;
    soft_reset_bits = 4'h0;
  endtask

  // Release rst_n between ring edges and send a read of CHIP_ID whose frame
  // nibble reaches the chip on the third ring edge after the release.
  task automatic release_with_read(input string what);
    int seq;
    logic [63:0] back;
    fate_t fate;
    logic [31:0] data;
    @(posedge ring_clk);
    #20.0;
    rst_n = 1'b1;
    ring_edges(2);
    #2.0;
    u_ring.post(u_ring.make_packet(4'h0, CMD_READ, CHIP_ID, 32'h0, 8'hC3), 0, seq);
    u_ring.collect(seq, back, fate);
    if (fate != FATE_HANDLED || back[59:56] != ST_ACCEPTED)
      fail($sformatf("%s: the first packet after reset was not accepted (fate %0d, status %h)", what, fate, back[59:56]));
    u_ring.fetch_until_done(CHIP_ID, data);
    if (data !== CHIP_ID_VALUE)
      fail($sformatf("%s: the first read after reset returned 0x%08h", what, data));
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    if (address == CONTROL)
      soft_reset_bits = soft_reset_bits | data[7:4];
    u_ring.write_register(address, data);
    if (address == CONTROL)
      soft_reset_bits = data[7:4];
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    u_ring.read_register(address, data);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    u_ring.check_register(address, expected, name);
  endtask

  task automatic ring_transfer(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
                               output logic [3:0] status, output logic [31:0] data_back);
    u_ring.transfer(command, address, data, status, data_back);
  endtask

  task automatic expect_status(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
                               input logic [3:0] expected, input string what);
    logic [3:0] status;
    logic [31:0] data_back;
    ring_transfer(command, address, data, status, data_back);
    if (status !== expected)
      fail($sformatf("%s: command %h to 0x%04h returned status %h, expected %h", what, command, address, status, expected));
  endtask

  task automatic fetch_check(input logic [3:0] expected, input logic [31:0] expected_data, input string what);
    logic [3:0] status;
    logic [31:0] data;
    u_ring.fetch(CHIP_ID, status, data);
    if (status !== expected || data !== expected_data)
      fail($sformatf("%s: status %h data 0x%08h, expected %h and 0x%08h", what, status, data, expected, expected_data));
  endtask

  // ADC HELPERS
  task automatic adc_load(input int p, input string path);
    case (p)
      0: u_adc0.load(path);
      1: u_adc1.load(path);
      2: u_adc2.load(path);
      default: u_adc3.load(path);
    endcase
  endtask

  task automatic adc_send(input int p, input int count);
    case (p)
      0: u_adc0.send(count);
      1: u_adc1.send(count);
      2: u_adc2.send(count);
      default: u_adc3.send(count);
    endcase
  endtask

  task automatic adc_stream(input int p);
    case (p)
      0: u_adc0.stream();
      1: u_adc1.stream();
      2: u_adc2.stream();
      default: u_adc3.stream();
    endcase
  endtask

  task automatic adc_stop(input int p);
    case (p)
      0: u_adc0.stop();
      1: u_adc1.stop();
      2: u_adc2.stop();
      default: u_adc3.stop();
    endcase
  endtask

  task automatic adc_start(input int p);
    case (p)
      0: u_adc0.start();
      1: u_adc1.start();
      2: u_adc2.start();
      default: u_adc3.start();
    endcase
  endtask

  task automatic adc_period(input int p, input int period_ps);
    case (p)
      0: u_adc0.set_period(period_ps);
      1: u_adc1.set_period(period_ps);
      2: u_adc2.set_period(period_ps);
      default: u_adc3.set_period(period_ps);
    endcase
  endtask

  task automatic adc_wait(input int p, input int limit_ns);
    case (p)
      0: u_adc0.wait_sent(limit_ns);
      1: u_adc1.wait_sent(limit_ns);
      2: u_adc2.wait_sent(limit_ns);
      default: u_adc3.wait_sent(limit_ns);
    endcase
  endtask

  task automatic adc_slip(input int p);
    case (p)
      0: u_adc0.slip();
      1: u_adc1.slip();
      2: u_adc2.slip();
      default: u_adc3.slip();
    endcase
  endtask

  task automatic adc_halt(input int p);
    adc_stop(p);
    case (p)
      0: u_adc0.wait_stopped(100);
      1: u_adc1.wait_stopped(100);
      2: u_adc2.wait_stopped(100);
      default: u_adc3.wait_stopped(100);
    endcase
  endtask

  // In test mode the partitions take the lanes on core_clk. The ADC then runs
  // at the core period with its edges on core edges, so that its lanes change
  // midway between them.
  task automatic adc_follow_core(input int p);
    adc_halt(p);
    adc_period(p, $rtoi(period_ns * 1000.0 + 0.5));
    @(posedge core_clk);
    #(period_ns * 0.75);
    adc_start(p);
  endtask

  // Drop the rest of the send in progress, so that the next send still
  // begins on a sweep boundary of the frame store.
  task automatic adc_flush(input int p);
    case (p)
      0: begin u_adc0.send_next += u_adc0.queued; u_adc0.queued = 0; end
      1: begin u_adc1.send_next += u_adc1.queued; u_adc1.queued = 0; end
      2: begin u_adc2.send_next += u_adc2.queued; u_adc2.queued = 0; end
      default: begin u_adc3.send_next += u_adc3.queued; u_adc3.queued = 0; end
    endcase
  endtask

  task automatic adc_set_frame(input int p, input int index, input logic [47:0] word);
    case (p)
      0: u_adc0.set_frame(index, word);
      1: u_adc1.set_frame(index, word);
      2: u_adc2.set_frame(index, word);
      default: u_adc3.set_frame(index, word);
    endcase
  endtask

  task automatic adc_clear_frames(input int p);
    case (p)
      0: u_adc0.clear_frames();
      1: u_adc1.clear_frames();
      2: u_adc2.clear_frames();
      default: u_adc3.clear_frames();
    endcase
  endtask

  function automatic int adc_frames_sent(input int p);
    case (p)
      0: return u_adc0.frames_sent;
      1: return u_adc1.frames_sent;
      2: return u_adc2.frames_sent;
      default: return u_adc3.frames_sent;
    endcase
  endfunction

  function automatic int adc_send_start(input int p);
    case (p)
      0: return u_adc0.send_start;
      1: return u_adc1.send_start;
      2: return u_adc2.send_start;
      default: return u_adc3.send_start;
    endcase
  endfunction

  // RESULT RECORDS
  logic [31:0] record [17];

  task automatic wait_result_ready(input longint limit_cycles, input string what);
    longint waited;
    waited = 0;
    while (result_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit_cycles)
        fail($sformatf("%s: result_ready not raised within %0d core cycles", what, limit_cycles));
    end
  endtask

  task automatic read_record();
    for (int w = 0; w < 17; w++)
      reg_read(RESULT_DATA, record[w]);
  endtask

  // CASE RUNNER
  localparam int COMMAND_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 65536;

  logic [63:0] commands [COMMAND_DEPTH];
  logic [63:0] expected_words [EXPECT_DEPTH];
  int          expect_next;
  int          expect_total;
  logic [31:0] measure_count [4];
  realtime     measure_time [4];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string folder);
    string path;
    path = {folder, "cmd.hex"};
    if (!file_exists(path))
      fail($sformatf("case file %s not found", path));
    for (int i = 0; i < COMMAND_DEPTH; i++)
      commands[i] = '1;
    $readmemh(path, commands);

    for (int p = 0; p < 4; p++) begin
      path = {folder, $sformatf("adc%0d.hex", p)};
      if (file_exists(path))
        adc_load(p, path);
    end

    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected_words[i] = '1;
    expect_total = 0;
    expect_next = 0;
    path = {folder, "expect.hex"};
    if (file_exists(path)) begin
      $readmemh(path, expected_words);
      while (expect_total < EXPECT_DEPTH && expected_words[expect_total][63:32] == 32'h0)
        expect_total++;
    end
  endtask

  task automatic check_results(input longint limit_cycles, input int record_number);
    logic [31:0] want;
    int wrong;
    if (expect_next + 17 > expect_total)
      fail($sformatf("RESULTS %0d: expect.hex holds only %0d words", record_number, expect_total));
    wait_result_ready(limit_cycles, $sformatf("RESULTS %0d", record_number));
    read_record();

    wrong = 0;
    for (int w = 0; w < 17; w++) begin
      want = expected_words[expect_next + w][31:0];
      if (w == 0 ? record[0] !== want : (!expected_words[expect_next][w - 1] && record[w] !== want)) begin
        $display("record %0d word %0d: chip 0x%08h, model 0x%08h", record_number, w, record[w], want);
        wrong++;
      end
    end
    if (wrong != 0)
      fail($sformatf("record %0d differs from the model in %0d words", record_number, wrong));
    $display("record %0d matches (pair %0d, mask 0x%04h)", record_number, record[0][31:16], record[0][15:0]);
    expect_next += 17;
  endtask

  task automatic measure_start();
    for (int p = 0; p < 4; p++) begin
      reg_read(part_address(p, SAMPLE_COUNT), measure_count[p]);
      measure_time[p] = u_ring.last_access_time;
    end
  endtask

  task automatic measure_end();
    logic [31:0] count;
    real rate;
    rate = 0.0;
    for (int p = 0; p < 4; p++) begin
      reg_read(part_address(p, SAMPLE_COUNT), count);
      rate += real'(count - measure_count[p]) / ((u_ring.last_access_time - measure_time[p]) / period_ns);
    end
    $display("FIGURE samples_per_kcycle %0d", longint'(rate * 1000.0));
  endtask

  task automatic run_case(input string name);
    string folder;
    logic [63:0] command;
    logic [7:0] op;
    logic [7:0] a;
    logic [15:0] b;
    logic [31:0] c;
    logic [31:0] data;
    int pc;
    int records;

    folder = {"tests/cases/", name, "/"};
    load_case(folder);
    records = 0;
    pc = 0;

    forever begin
      if (pc >= COMMAND_DEPTH)
        fail("cmd.hex has no END");
      command = commands[pc];
      op = command[63:56];
      a = command[55:48];
      b = command[47:32];
      c = command[31:0];
      pc++;

      case (op)
        8'h00: return;
        8'h01: core_wait(c);
        8'h02: begin
          if (b == CONTROL)
            $display("cycle %0d: CONTROL 0x%08h", core_cycles, c);
          reg_write(b, c);
        end
        8'h03: begin
          reg_read(b, data);
          if (data !== c)
            fail($sformatf("command %0d: register 0x%04h read 0x%08h, model 0x%08h", pc - 1, b, data, c));
          $display("cycle %0d: register 0x%04h reads 0x%08h as the model", core_cycles, b, data);
        end
        8'h04: begin
          $display("cycle %0d: trigger, %0s-sweep", core_cycles, a[0] ? "up" : "down");
          trigger(a[0]);
        end
        8'h05: adc_send(a, c);
        8'h06: begin
          adc_stop(a);
          $display("cycle %0d: ADC %0d stops", core_cycles, a);
        end
        8'h07: begin
          adc_start(a);
          $display("cycle %0d: ADC %0d restarts", core_cycles, a);
        end
        8'h08: begin
          if (a == 8'hFF)
            for (int p = 0; p < 4; p++)
              adc_wait(p, 20_000_000);
          else
            adc_wait(a, 20_000_000);
        end
        8'h09: begin
          check_results(c, records);
          records++;
        end
        8'h0A: measure_start();
        8'h0B: measure_end();
        8'h0C: begin
          @(posedge core_clk);
          settle();
          rst_n = 1'b0;
          soft_reset_bits = 4'h0;
          core_wait(c);
          settle();
          rst_n = 1'b1;
          ring_edges(3);
        end
        8'h0D: adc_stream(a);
        8'h0E: begin
          reg_read(part_address(a, START_FRAME), data);
          if (data !== c)
            fail($sformatf("command %0d: START_FRAME of partition %0d is %0d, model %0d (the last send began after frame %0d)",
                           pc - 1, a, data, c, adc_send_start(a)));
          $display("cycle %0d: START_FRAME of partition %0d is %0d as the model", core_cycles, a, data);
        end
        8'h0F: begin
          if (a == 8'h00)
            $display("FIGURE idle_start_ns %0d", longint'($realtime));
          else
            $display("FIGURE idle_end_ns %0d", longint'($realtime));
        end
        8'h10: adc_period(a, c);
        default: fail($sformatf("command %0d: unknown op 0x%02h in %016h", pc - 1, op, command));
      endcase
    end
  endtask

  // DIRECTED SWEEPS
  // Fifteen channels carry one tone, so each of them fits the reference
  // with a ratio of exactly one and returns the reference length. The gas
  // channel (channel 1) carries the same tone with its amplitude cut to a
  // sixth over the first and the last point, which gives two lines.
  localparam real TONE_CYCLES = 0.1;
  localparam real TONE_AMPLITUDE = 1800.0;
  localparam int  TONE_POINTS = 3;

  int taps;
  int npairs;
  int sweep_frames;
  int pairs_done;

  function automatic logic [11:0] tone_sample(input int n, input real amplitude);
    return 12'($rtoi($floor(amplitude * $cos(2.0 * 3.14159265358979 * TONE_CYCLES * n) + 0.5)));
  endfunction

  task automatic read_taps();
    logic [31:0] id;
    reg_read(part_address(0, PART_ID), id);
    taps = int'(id) - 32'h5A00;
    if (id[31:8] != 24'h5A || taps < 11 || taps > 39 || taps % 4 != 3)
      fail($sformatf("PART_ID 0x%08h does not give a filter length", id));
    npairs = (taps + 1) / 4;
  endtask

  task automatic fill_tone_frames(input int points, input int sweeps);
    int half;
    logic [11:0] full;
    logic [11:0] gas;
    sweep_frames = 128 * points + taps - 1 + 4;
    half = (taps - 1) / 2;
    for (int p = 0; p < 4; p++)
      adc_clear_frames(p);
    for (int n = 0; n < sweep_frames; n++) begin
      full = tone_sample(n, TONE_AMPLITUDE);
      if (n < half + 128 + half || n >= half + 128 * (points - 1) - half)
        gas = tone_sample(n, TONE_AMPLITUDE / 6.0);
      else
        gas = full;
      for (int s = 0; s < sweeps; s++) begin
        adc_set_frame(0, s * sweep_frames + n, {full, full, gas, full});
        for (int p = 1; p < 4; p++)
          adc_set_frame(p, s * sweep_frames + n, {full, full, full, full});
      end
    end
  endtask

  // A point of the full tone sums to a magnitude of about 95,000 and a
  // dipped point to about 16,000. The line spacing gives a reference length
  // near 1,800,000.
  task automatic configure_lines(input int points);
    reg_write(SWEEP_POINTS, points);
    reg_write(LINE_THRESHOLD, 32'd60000);
    reg_write(LINE_FREQ + 0, 32'd1_000_000);
    reg_write(LINE_FREQ + 1, 32'd5_194_304);
    reg_write(CONTROL, 32'h1);
  endtask

  // A partition arms about 8 core cycles after the trigger edge, or about
  // 40 when its quiet count was cut short by the gate after the last sweep.
  // The first frame must complete after the arm reaches the ADC side and
  // its word must reach the core within 64 cycles of arming, which leaves
  // first-frame starts from 37 to 53 cycles after the edge. A send 32
  // cycles after the trigger command starts its first frame 41 to 47
  // cycles after the edge.
  localparam int SEND_DELAY = 32;

  task automatic send_sweep(input bit up);
    trigger(up);
    core_wait(SEND_DELAY);
    for (int p = 0; p < 4; p++)
      adc_send(p, sweep_frames);
  endtask

  // The capture ends once the last point has left the pipeline, after the
  // ADCs are done.
  task automatic finish_sweep();
    for (int p = 0; p < 4; p++)
      adc_wait(p, 1_000_000);
    core_wait(100);
  endtask

  task automatic check_start_frames(input int expected [4]);
    logic [31:0] data;
    for (int p = 0; p < 4; p++) begin
      reg_read(part_address(p, START_FRAME), data);
      if (data !== expected[p])
        fail($sformatf("START_FRAME of partition %0d is %0d, expected %0d", p, data, expected[p]));
    end
  endtask

  // Read the next record and hold it to the tone: the mask must be exactly
  // the expected one and every unflagged tone channel returns REF_LENGTH.
  task automatic check_tone_record(input logic [15:0] expected_mask, input string what);
    logic [31:0] reference;
    longint difference;
    wait_result_ready(200_000, what);
    read_record();
    if (record[0] !== {16'(pairs_done), expected_mask}) begin
      reg_read(LAST_MASK, reference);
      fail($sformatf("%s: record word 0 is 0x%08h, expected 0x%04h%04h (LAST_MASK 0x%08h)",
                     what, record[0], 16'(pairs_done), expected_mask, reference));
    end
    pairs_done++;
    reg_read(RESULT_WORDS, reference);
    if (result_ready !== (reference >= 17))
      fail($sformatf("%s: result_ready is %b with %0d words held", what, result_ready, reference));
    if (expected_mask == 16'hFFFF)
      return;
    reg_read(REF_LENGTH, reference);
    if (reference == 0 || reference[31])
      fail($sformatf("%s: REF_LENGTH is 0x%08h", what, reference));
    for (int ch = 0; ch < 16; ch++) begin
      if (expected_mask[ch])
        continue;
      if (ch == 1) begin
        difference = longint'(signed'(record[1 + ch])) - longint'(reference);
        if (difference > longint'(reference) / 50 || difference < -longint'(reference) / 50)
          fail($sformatf("%s: gas channel length %0d, reference %0d", what, signed'(record[2]), reference));
      end else if (record[1 + ch] !== reference) begin
        fail($sformatf("%s: channel %0d length %0d, expected the reference length %0d",
                       what, ch, signed'(record[1 + ch]), reference));
      end
    end
  endtask

  task automatic tone_pair(input string what);
    int starts [4];
    send_sweep(1'b1);
    finish_sweep();
    for (int p = 0; p < 4; p++)
      starts[p] = adc_frames_sent(p);
    send_sweep(1'b0);
    finish_sweep();
    check_start_frames(starts);
    check_tone_record(16'h0000, what);
  endtask

  // DIRECTED RUN: RING
  task automatic run_ring();
    logic [31:0] data;
    int seq;
    int seqs [$];
    logic [63:0] back;
    fate_t fate;
    logic [15:0] unmapped [13];
    logic [3:0] statuses [4];
    logic [3:0] followers [4];

    unmapped = '{16'h0007, 16'h0019, 16'h001F, 16'h0020, 16'h00FF, 16'h0100, 16'h0801, 16'h0FFF,
                 16'h1400, 16'h1FFF, 16'h2001, 16'h8000, 16'hFFFF};

    // a fetch before any access
    fetch_check(ST_DONE, 32'h0, "first fetch after reset");

    // reset values
    read_taps();
    reg_check(CHIP_ID, CHIP_ID_VALUE, "CHIP_ID");
    reg_check(CONTROL, 32'h0, "CONTROL");
    reg_check(SWEEP_POINTS, 32'd128, "SWEEP_POINTS");
    reg_check(CHANNEL_SELECT, 32'h10, "CHANNEL_SELECT");
    reg_check(LINE_THRESHOLD, 32'h0, "LINE_THRESHOLD");
    reg_check(LINE_COUNT, 32'd2, "LINE_COUNT");
    reg_check(LENGTH_SCALE, 32'd142952, "LENGTH_SCALE");
    for (int i = 0; i < 8; i++)
      reg_check(LINE_FREQ + 16'(i), 32'h0, $sformatf("LINE_FREQ%0d", i));
    reg_check(STATUS, 32'h0000_000F, "STATUS");
    reg_check(TRIGGERS_REFUSED, 32'h0, "TRIGGERS_REFUSED");
    reg_check(SWEEPS, 32'h0, "SWEEPS");
    reg_check(UNPAIRED, 32'h0, "UNPAIRED");
    reg_check(RESULT_DATA, 32'h0, "RESULT_DATA");
    reg_check(RESULT_WORDS, 32'h0, "RESULT_WORDS");
    reg_check(RECORDS_DROPPED, 32'h0, "RECORDS_DROPPED");
    reg_check(LAST_MASK, 32'h0, "LAST_MASK");
    reg_check(REF_LENGTH, 32'h0, "REF_LENGTH");
    for (int p = 0; p < 4; p++) begin
      reg_check(part_address(p, PART_ID), 32'h5A00 + taps, $sformatf("PART_ID of partition %0d", p));
      reg_check(part_address(p, SAMPLE_COUNT), 32'h0, $sformatf("SAMPLE_COUNT of partition %0d", p));
      reg_check(part_address(p, START_FRAME), 32'h0, $sformatf("START_FRAME of partition %0d", p));
      reg_check(part_address(p, PART_STATUS), 32'h1, $sformatf("PART_STATUS of partition %0d", p));
    end
    for (int i = 0; i < npairs; i++)
      reg_check(part_address(2, 8'(i)), COEF_RESET[i], $sformatf("COEF%0d of partition 2", i));
    $display("ring: reset values checked");

    // top registers, written and read back
    reg_write(SWEEP_POINTS, 32'hFFFF_FFFF);
    reg_check(SWEEP_POINTS, 32'hFF, "SWEEP_POINTS");
    reg_write(SWEEP_POINTS, 32'h0);
    reg_check(SWEEP_POINTS, 32'h0, "SWEEP_POINTS");
    reg_write(SWEEP_POINTS, 32'h0000_0185);
    reg_check(SWEEP_POINTS, 32'h85, "SWEEP_POINTS");
    reg_write(CHANNEL_SELECT, 32'hFFFF_FFFF);
    reg_check(CHANNEL_SELECT, 32'hFF, "CHANNEL_SELECT");
    reg_write(CHANNEL_SELECT, 32'h0000_035A);
    reg_check(CHANNEL_SELECT, 32'h5A, "CHANNEL_SELECT");
    reg_write(LINE_THRESHOLD, 32'hFFFF_FFFF);
    reg_check(LINE_THRESHOLD, 32'h007F_FFFF, "LINE_THRESHOLD");
    reg_write(LINE_THRESHOLD, 32'h1234_5678);
    reg_check(LINE_THRESHOLD, 32'h0034_5678, "LINE_THRESHOLD");
    reg_write(LINE_COUNT, 32'hFFFF_FFF3);
    reg_check(LINE_COUNT, 32'h3, "LINE_COUNT");
    reg_write(LINE_COUNT, 32'h0000_0008);
    reg_check(LINE_COUNT, 32'h8, "LINE_COUNT");
    reg_write(LENGTH_SCALE, 32'hFFFF_FFFF);
    reg_check(LENGTH_SCALE, 32'hFFFF_FFFF, "LENGTH_SCALE");
    reg_write(LENGTH_SCALE, 32'h8765_4321);
    reg_check(LENGTH_SCALE, 32'h8765_4321, "LENGTH_SCALE");
    for (int i = 0; i < 8; i++)
      reg_write(LINE_FREQ + 16'(i), 32'h1357_9BDF ^ (32'h1111_1111 << i) ^ 32'(i));
    for (int i = 0; i < 8; i++)
      reg_check(LINE_FREQ + 16'(i), 32'h1357_9BDF ^ (32'h1111_1111 << i) ^ 32'(i), $sformatf("LINE_FREQ%0d", i));
    reg_write(CONTROL, 32'hFFFF_FFFF);
    reg_check(CONTROL, 32'h0000_0FF1, "CONTROL");
    reg_write(CONTROL, 32'h0000_0001);
    reg_check(CONTROL, 32'h0000_0001, "CONTROL");
    reg_write(CONTROL, 32'h0);

    // read-only and unmapped addresses
    reg_write(CHIP_ID, 32'h0);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(SWEEPS, 32'h1234);
    reg_write(RESULT_WORDS, 32'h55);
    reg_write(REF_LENGTH, 32'h77);
    reg_check(CHIP_ID, CHIP_ID_VALUE, "CHIP_ID after a write");
    reg_check(STATUS, 32'h0000_000F, "STATUS after a write");
    reg_check(SWEEPS, 32'h0, "SWEEPS after a write");
    reg_check(RESULT_WORDS, 32'h0, "RESULT_WORDS after a write");
    reg_check(REF_LENGTH, 32'h0, "REF_LENGTH after a write");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hDEAD_BEEF);
      reg_check(unmapped[i], 32'h0, $sformatf("unmapped 0x%04h", unmapped[i]));
    end
    for (int p = 0; p < 4; p++) begin
      reg_write(part_address(p, 8'(npairs)), 32'h0000_1111);
      reg_check(part_address(p, 8'(npairs)), 32'h0, $sformatf("COEF%0d of partition %0d", npairs, p));
      reg_write(part_address(p, 8'h0F), 32'h0000_2222);
      reg_check(part_address(p, 8'h0F), 32'h0, $sformatf("register 0x0F of partition %0d", p));
      reg_write(part_address(p, 8'h14), 32'h0000_3333);
      reg_check(part_address(p, 8'h14), 32'h0, $sformatf("register 0x14 of partition %0d", p));
      reg_write(part_address(p, PART_ID), 32'h0);
      reg_write(part_address(p, SAMPLE_COUNT), 32'h5);
      reg_check(part_address(p, PART_ID), 32'h5A00 + taps, $sformatf("PART_ID of partition %0d after a write", p));
      reg_check(part_address(p, SAMPLE_COUNT), 32'h0, $sformatf("SAMPLE_COUNT of partition %0d after a write", p));
    end
    reg_check(LINE_FREQ + 16'd7, 32'h1357_9BDF ^ (32'h1111_1111 << 7) ^ 32'd7, "LINE_FREQ7 after unmapped writes");
    $display("ring: top registers checked");

    // coefficients of idle-gated partitions
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < npairs; i++)
        reg_write(part_address(p, 8'(i)), 32'hA5A5_0000 | 32'(p * 16 + i + 1));
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < npairs; i++)
        reg_check(part_address(p, 8'(i)), 32'(p * 16 + i + 1), $sformatf("COEF%0d of partition %0d", i, p));
    reg_write(part_address(3, 8'h1), 32'h0000_8001);
    reg_read(part_address(3, 8'h1), data);
    if (data !== 32'h0000_8001)
      fail($sformatf("COEF1 of partition 3 read 0x%08h after a write of 0x8001", data));

    // soft reset, and an access right after it
    for (int p = 0; p < 4; p++) begin
      reg_write(CONTROL, 32'h10 << p);
      reg_check(CONTROL, 32'h10 << p, "CONTROL with a soft reset");
      reg_check(part_address((p + 1) % 4, 8'h0), p < 3 ? 32'((p + 1) * 16 + 1) : COEF_RESET[0],
                "COEF0 of a partition beside a soft reset");
      reg_write(CONTROL, 32'h0);
      reg_write(part_address(p, 8'h2), 32'h0000_4321);
      reg_check(part_address(p, 8'h2), 32'h0000_4321, $sformatf("COEF2 of partition %0d after its soft reset", p));
      reg_check(part_address(p, 8'h0), COEF_RESET[0], $sformatf("COEF0 of partition %0d after its soft reset", p));
      reg_check(part_address(p, PART_STATUS), 32'h1, $sformatf("PART_STATUS of partition %0d after its soft reset", p));
    end
    $display("ring: coefficients and soft resets checked");

    // a packet in reset is dropped, and the first one after it is handled
    @(posedge ring_clk);
    #20.0;
    assert_reset();
    u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, LINE_FREQ, 32'h0000_0042, 8'h51), 0, seq);
    u_ring.post(u_ring.make_packet(4'h3, CMD_READ, CHIP_ID, 32'h0, 8'h52), 0, seq);
    ring_edges(30);
    u_ring.collect(seq, back, fate);
    if (fate != FATE_DROPPED)
      fail("a packet sent in reset was not dropped");
    u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, LINE_FREQ, 32'h0000_0043, 8'h54), 0, seq);
    ring_edges(14);
    release_with_read("ring");
    reg_check(LINE_FREQ, 32'h0, "LINE_FREQ0 after a write sent in reset");
    $display("ring: packets in and after reset checked");

    // fetches repeat the last read, and return 0 after a write
    reg_read(part_address(1, PART_ID), data);
    u_ring.fetch_until_done(CHIP_ID, data);
    if (data !== 32'h5A00 + taps)
      fail($sformatf("a second fetch returned 0x%08h, not the last read's data", data));
    reg_write(LINE_FREQ + 16'd4, 32'h0404_0404);
    u_ring.fetch_until_done(CHIP_ID, data);
    if (data !== 32'h0)
      fail($sformatf("a fetch after a write returned 0x%08h", data));

    // bad commands
    for (int command = 0; command < 16; command++) begin
      if (command >= 1 && command <= 3)
        continue;
      expect_status(4'(command), LINE_FREQ + 16'd5, 32'h0BAD_0000 | 32'(command), ST_ERROR, "bad command");
    end
    reg_check(LINE_FREQ + 16'd5, 32'h0, "LINE_FREQ5 after bad commands");

    // packets for other chips, back to back and spaced
    for (int hop = 1; hop < 16; hop++) begin
      u_ring.post(u_ring.make_packet(4'(hop), CMD_WRITE, LINE_FREQ + 16'd6, {4'(hop), 28'h5A5_A5A5}, 8'(hop * 17)),
                  hop % 3 == 0 ? 2 : 0, seq);
      seqs.push_back(seq);
    end
    u_ring.post(u_ring.make_packet(4'h7, 4'hC, 16'hFFFF, 32'hFFFF_FFFF, 8'hFF), 0, seq);
    seqs.push_back(seq);
    u_ring.post(u_ring.make_packet(4'h1, 4'h0, 16'h0000, 32'h0000_0000, 8'h00), 0, seq);
    seqs.push_back(seq);
    while (seqs.size() > 0) begin
      u_ring.collect(seqs.pop_front(), back, fate);
      if (fate != FATE_HANDLED)
        fail("a forwarded packet was not returned");
    end
    reg_check(LINE_FREQ + 16'd6, 32'h0, "LINE_FREQ6 after packets for other chips");

    // accesses to partitions held by FORCE_GATE or SOFT_RESET are refused
    reg_write(CONTROL, 32'h0000_0420);
    expect_status(CMD_WRITE, part_address(2, 8'h1), 32'h0000_0777, ST_ACCEPTED, "write to a force-gated partition");
    fetch_check(ST_ERROR, 32'h0, "fetch after a write to a force-gated partition");
    fetch_check(ST_ERROR, 32'h0, "second fetch after a refused write");
    expect_status(CMD_READ, part_address(1, PART_ID), 32'h0, ST_ACCEPTED, "read of a partition in soft reset");
    fetch_check(ST_ERROR, 32'h0, "fetch after a read of a partition in soft reset");
    reg_check(CHIP_ID, CHIP_ID_VALUE, "CHIP_ID after a refused access");
    reg_write(CONTROL, 32'h0);
    reg_check(part_address(2, 8'h1), COEF_RESET[1], "COEF1 of partition 2 after a refused write");
    reg_check(part_address(1, PART_ID), 32'h5A00 + taps, "PART_ID of partition 1 after its soft reset");

    // A packet right behind a partition access meets it pending, since the
    // access crosses to the core clock and back.
    followers = '{CMD_WRITE, CMD_READ, 4'h7, CMD_FETCH};
    statuses = '{ST_BUSY, ST_BUSY, ST_ERROR, ST_BUSY};
    foreach (followers[i]) begin
      u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, part_address(0, 8'h1), 32'(16'h0100 + i), 8'h61), 1, seq);
      seqs.push_back(seq);
      u_ring.post(u_ring.make_packet(4'h0, followers[i], part_address(0, 8'h1), 32'h0000_0BAD, 8'h62), 0, seq);
      u_ring.collect(seqs.pop_front(), back, fate);
      if (back[59:56] !== ST_ACCEPTED)
        fail($sformatf("write ahead of command %h got status %h", followers[i], back[59:56]));
      u_ring.collect(seq, back, fate);
      if (back[59:56] !== statuses[i])
        fail($sformatf("command %h behind a pending access got status %h, expected %h", followers[i], back[59:56], statuses[i]));
      fetch_check(ST_DONE, 32'h0, "fetch after a write");
      reg_check(part_address(0, 8'h1), 32'(16'h0100 + i), "COEF1 of partition 0 after a busy access");
    end

    // a frame before nibble 13 drops the access
    reg_check(CHIP_ID, CHIP_ID_VALUE, "CHIP_ID");
    u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, LINE_FREQ + 16'd5, 32'h5555_5555, 8'h65), 1, seq, 10);
    seqs.push_back(seq);
    u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, LINE_FREQ + 16'd6, 32'h6666_6666, 8'h66), 0, seq, 13);
    seqs.push_back(seq);
    u_ring.post(u_ring.make_packet(4'h0, CMD_FETCH, CHIP_ID, 32'h0, 8'h67), 0, seq);
    for (int i = 0; i < 2; i++) begin
      u_ring.collect(seqs.pop_front(), back, fate);
      if (fate != FATE_HANDLED || back[59:56] !== ST_ACCEPTED)
        fail($sformatf("a packet cut short returned status %h", back[59:56]));
    end
    u_ring.collect(seq, back, fate);
    if (back[59:56] !== ST_DONE || back[39:8] !== CHIP_ID_VALUE)
      fail($sformatf("fetch after accesses cut short: status %h data 0x%08h", back[59:56], back[39:8]));
    reg_check(LINE_FREQ + 16'd5, 32'h0, "LINE_FREQ5 after a write cut short");
    reg_check(LINE_FREQ + 16'd6, 32'h0, "LINE_FREQ6 after a write cut short");
    $display("ring: forwarding, bad commands, refused and busy accesses checked");
  endtask

  // DIRECTED RUN: RESETS
  task automatic soft_reset_in_sweep(input int p, input bit up);
    send_sweep(up);
    core_wait(500);
    adc_flush(p);
    reg_write(CONTROL, 32'h1 | (32'h10 << p));
    reg_write(CONTROL, 32'h1);
    reg_write(part_address(p, 8'h1), 32'h0000_1234);
    reg_check(part_address(p, 8'h1), 32'h0000_1234, $sformatf("COEF1 of partition %0d after its soft reset", p));
    reg_check(part_address(p, 8'h0), COEF_RESET[0], $sformatf("COEF0 of partition %0d after its soft reset", p));
    reg_check(part_address(p, START_FRAME), 32'h0, $sformatf("START_FRAME of partition %0d after its soft reset", p));
    reg_write(part_address(p, 8'h1), COEF_RESET[1]);
    finish_sweep();
  endtask

  task automatic run_resets();
    logic [31:0] data;
    int seq;
    int offset;
    logic [63:0] back;
    fate_t fate;

    read_taps();
    fill_tone_frames(TONE_POINTS, 24);
    configure_lines(TONE_POINTS);

    // each partition soft reset alone during a sweep
    soft_reset_in_sweep(1, 1'b1);
    soft_reset_in_sweep(2, 1'b0);
    check_tone_record(16'h0FF0, "soft resets of partitions 1 and 2");
    soft_reset_in_sweep(3, 1'b1);

    // a partition that leaves reset with its ADC clock stopped
    adc_stop(2);
    u_adc2.wait_stopped(100);
    reg_write(CONTROL, 32'h41);
    reg_write(CONTROL, 32'h1);
    reg_check(part_address(2, PART_STATUS), 32'h0, "PART_STATUS of partition 2 with its ADC clock stopped");
    reg_read(STATUS, data);
    if (data[4:0] !== 5'h0B)
      fail($sformatf("STATUS 0x%08h with ADC 2 stopped, expected partitions 0, 1 and 3 ready", data));
    trigger(1'b0);
    core_wait(SEND_DELAY);
    for (int p = 0; p < 4; p++)
      if (p != 2)
        adc_send(p, sweep_frames);
    finish_sweep();
    adc_flush(2);
    adc_start(2);
    core_wait(200);
    check_tone_record(16'hFF00, "soft reset of partition 3, partition 2 not ready");
    reg_check(part_address(2, PART_STATUS), 32'h1, "PART_STATUS of partition 2 with its ADC clock running");
    reg_check(STATUS, 32'h0000_000F, "STATUS with every ADC running");

    soft_reset_in_sweep(0, 1'b1);
    send_sweep(1'b0);
    finish_sweep();
    check_tone_record(16'hFFFF, "soft reset of partition 0");
    tone_pair("pair after the soft resets");
    $display("resets: soft resets checked");

    // chip reset in mid-sweep, with a ring packet in flight
    send_sweep(1'b1);
    core_wait(900);
    u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, LINE_FREQ + 16'd2, 32'h0000_2222, 8'h71), 0, seq);
    u_ring.wait_started(seq);
    ring_edges(6);
    #3.0;
    assert_reset();
    for (int p = 0; p < 4; p++)
      adc_flush(p);
    #400.0;
    release_with_read("chip reset in mid-sweep");
    u_ring.collect(seq, back, fate);
    pairs_done = 0;
    reg_check(SWEEPS, 32'h0, "SWEEPS after reset");
    reg_check(RESULT_WORDS, 32'h0, "RESULT_WORDS after reset");
    reg_check(SWEEP_POINTS, 32'd128, "SWEEP_POINTS after reset");
    reg_check(LINE_FREQ + 16'd2, 32'h0, "LINE_FREQ2 after reset");
    reg_check(STATUS, 32'h0000_000F, "STATUS after reset");
    finish_sweep();
    configure_lines(TONE_POINTS);
    tone_pair("pair after a chip reset");
    $display("resets: chip reset in mid-sweep checked");

    // every reset at once, at the minimum length
    reg_write(CONTROL, 32'h0000_00F1);
    @(posedge ring_clk);
    #20.0;
    assert_reset();
    #400.0;
    release_with_read("all resets at once");
    reg_check(CONTROL, 32'h0, "CONTROL after reset");
    reg_check(STATUS, 32'h0000_000F, "STATUS after reset");
    for (int p = 0; p < 4; p++)
      reg_check(part_address(p, 8'h1), COEF_RESET[1], $sformatf("COEF1 of partition %0d after reset", p));
    $display("resets: all resets at once checked");

    // rst_n asserted in each core cycle of an access crossing into the core
    for (offset = 0; offset < 64; offset++) begin
      int p;
      p = offset % 4;
      if (offset % 2 == 0)
        u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, part_address(p, 8'h2), 32'h0000_0F0F, 8'(offset)), 0, seq);
      else
        u_ring.post(u_ring.make_packet(4'h0, CMD_READ, part_address(p, PART_ID), 32'h0, 8'(offset)), 0, seq);
      u_ring.wait_started(seq);
      ring_edges(12);
      core_wait(offset);
      settle();
      assert_reset();
      #400.0;
      release_with_read($sformatf("reset %0d cycles into an access", offset));
      u_ring.collect(seq, back, fate);
      u_ring.fetch_until_done(CHIP_ID, data);
      if (data !== CHIP_ID_VALUE)
        fail($sformatf("reset %0d cycles into an access: fetch returned 0x%08h", offset, data));
      reg_check(part_address(p, 8'h2), COEF_RESET[2], $sformatf("COEF2 of partition %0d after a reset", p));
    end
    $display("resets: reset across an access checked");
  endtask

  // DIRECTED RUN: TRIGGER
  task automatic quiet_sweep(input bit up, input real phase_ns);
    trigger_at(up, phase_ns);
    core_wait(300);
  endtask

  task automatic run_trigger();
    logic [31:0] data;
    int sweeps;
    int refused;

    read_taps();

    // triggers are ignored while ENABLE is 0
    trigger(1'b1);
    core_wait(100);
    reg_check(SWEEPS, 32'h0, "SWEEPS with ENABLE 0");
    reg_check(TRIGGERS_REFUSED, 32'h0, "TRIGGERS_REFUSED with ENABLE 0");
    reg_check(STATUS, 32'h0000_000F, "STATUS with ENABLE 0");

    // a trigger during a capture is refused
    reg_write(SWEEP_POINTS, 32'd1);
    reg_write(CONTROL, 32'h1);
    fill_tone_frames(1, 4);
    send_sweep(1'b1);
    core_wait(300);
    reg_check(STATUS, 32'h0000_001F, "STATUS during a capture");
    trigger(1'b0);
    finish_sweep();
    core_wait(100);
    reg_check(SWEEPS, 32'h1, "SWEEPS after a trigger inside a capture");
    reg_check(TRIGGERS_REFUSED, 32'h1, "TRIGGERS_REFUSED after a trigger inside a capture");
    reg_check(part_address(3, START_FRAME), 32'h0, "START_FRAME of partition 3");
    reg_check(part_address(1, SAMPLE_COUNT), 32'(4 * (sweep_frames - 4)), "SAMPLE_COUNT of partition 1");
    send_sweep(1'b0);
    finish_sweep();
    check_tone_record(16'hFFFF, "pair of one-point sweeps");
    $display("trigger: refusal during a capture checked");

    // Quiet sweeps at every phase of the trigger against core_clk. Each
    // ends on the ADC stop timeout, and a second trigger inside it is
    // refused. Sixteen pairs fill the result buffer, so the last is dropped.
    sweeps = 2;
    refused = 1;
    for (int k = 0; k < 32; k++) begin
      real phase;
      phase = period_ns * (real'(k) + 0.5) / 32.0;
      trigger_at(k % 2 == 0, phase);
      trigger_at(k % 2 == 0, period_ns - phase);
      sweeps++;
      refused++;
      core_wait(300);
    end
    reg_check(SWEEPS, 32'(sweeps), "SWEEPS after quiet sweeps");
    reg_check(TRIGGERS_REFUSED, 32'(refused), "TRIGGERS_REFUSED after quiet sweeps");
    reg_check(UNPAIRED, 32'h0, "UNPAIRED after quiet sweeps");
    reg_check(RESULT_WORDS, 32'd255, "RESULT_WORDS with a full buffer");
    reg_check(RECORDS_DROPPED, 32'd1, "RECORDS_DROPPED with a full buffer");
    reg_check(STATUS, 32'h0000_004F, "STATUS with records waiting");
    if (result_ready !== 1'b1)
      fail("result_ready is low with records waiting");
    check_tone_record(16'hFFFF, "first quiet pair");
    for (int w = 1; w < 17; w++)
      if (record[w] !== 32'h0)
        fail($sformatf("quiet pair: length %0d is 0x%08h, expected 0", w - 1, record[w]));
    reg_check(RESULT_WORDS, 32'd238, "RESULT_WORDS after one record");

    // a sweep in the same direction as the held one is unpaired
    quiet_sweep(1'b1, period_ns / 3.0);
    quiet_sweep(1'b1, period_ns / 5.0);
    quiet_sweep(1'b0, period_ns / 7.0);
    reg_check(UNPAIRED, 32'h1, "UNPAIRED after two up-sweeps");
    reg_check(RESULT_WORDS, 32'd255, "RESULT_WORDS after one more pair");
    reg_check(RECORDS_DROPPED, 32'd1, "RECORDS_DROPPED after one more pair");
    reg_read(LAST_MASK, data);
    if (data[21:0] !== 22'h10FFFF)
      fail($sformatf("LAST_MASK 0x%08h after a failed down-sweep", data));
    $display("trigger: phases, pairing and a full result buffer checked");
  endtask

  // DIRECTED RUN: TEST MODE
  // The ring domain runs on core_clk in test mode, so the ring cannot be used
  // there and every check reads registers after test_mode has fallen again.
  localparam int COUNTED_FRAMES = 37;    // frames counted before the reset in test mode
  localparam int IDLE_FRAMES = 5;        // frames counted after it, ahead of the sweep
  localparam int GROUP_FRAMES = 4;

  task automatic set_test_mode(input bit value);
    @(negedge core_clk);
    test_mode = value;
    core_wait(4);
  endtask

  task automatic run_testmode();
    read_taps();
    fill_tone_frames(1, 1);

    // custom coefficients and a running frame count in every partition
    for (int p = 0; p < 4; p++)
      reg_write(part_address(p, 8'h1), 32'h0000_0100 + 32'(p));
    for (int p = 0; p < 4; p++)
      adc_send(p, COUNTED_FRAMES);
    for (int p = 0; p < 4; p++)
      adc_wait(p, 100_000);
    for (int p = 0; p < 4; p++)
      adc_halt(p);

    // rst_n alone resets every domain, with no synchronizer
    set_test_mode(1'b1);
    core_wait(20);
    settle();
    assert_reset();
    #400.0;
    rst_n = 1'b1;
    core_wait(20);
    set_test_mode(1'b0);
    core_wait(20);
    reg_check(CONTROL, 32'h0, "CONTROL after a reset in test mode");
    for (int p = 0; p < 4; p++)
      reg_check(part_address(p, 8'h1), COEF_RESET[1], $sformatf("COEF1 of partition %0d after a reset in test mode", p));
    $display("testmode: core domains reset by the pad");

    // A capture on core_clk, with the second group of frames one core cycle
    // later than the frame grid. The ADC side numbers frames from the reset
    // in test mode.
    reg_write(SWEEP_POINTS, 32'd1);
    reg_write(CONTROL, 32'h1);
    set_test_mode(1'b1);
    for (int p = 0; p < 4; p++)
      adc_follow_core(p);
    for (int p = 0; p < 4; p++)
      adc_send(p, IDLE_FRAMES);
    for (int p = 0; p < 4; p++)
      adc_wait(p, 10_000);
    trigger(1'b1);
    core_wait(SEND_DELAY);
    for (int p = 0; p < 4; p++)
      adc_send(p, GROUP_FRAMES);
    for (int p = 0; p < 4; p++)
      adc_wait(p, 10_000);
    for (int p = 0; p < 4; p++) begin
      adc_slip(p);
      adc_send(p, GROUP_FRAMES);
    end
    for (int p = 0; p < 4; p++)
      adc_wait(p, 10_000);
    core_wait(600);
    for (int p = 0; p < 4; p++)
      adc_halt(p);
    set_test_mode(1'b0);
    core_wait(20);

    // every partition ends on the ADC stop, with no gap and every word taken
    reg_check(SWEEPS, 32'h1, "SWEEPS after the capture in test mode");
    for (int p = 0; p < 4; p++) begin
      reg_check(part_address(p, PART_STATUS), 32'h25, $sformatf("PART_STATUS of partition %0d after the capture in test mode", p));
      reg_check(part_address(p, START_FRAME), 32'(IDLE_FRAMES), $sformatf("START_FRAME of partition %0d after the reset in test mode", p));
      reg_check(part_address(p, SAMPLE_COUNT), 32'(8 * GROUP_FRAMES), $sformatf("SAMPLE_COUNT of partition %0d after the capture in test mode", p));
    end
    $display("testmode: ADC domains reset by the pad, a capture on core_clk across a one-cycle slip");
  endtask

  // MAIN
  // rst_n falls after time 0, so that every asynchronous reset sees its edge
  // whatever state the flops start in.
  initial begin
    rst_n = 1'b1;
    sweep_trig = 1'b0;
    sweep_dir = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    soft_reset_bits = 4'h0;
    pairs_done = 0;
    taps = 31;
    npairs = 8;
    sweep_frames = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    #0.5;
    rst_n = 1'b0;
    #500.0;
    @(posedge ring_clk);
    #20.0;
    rst_n = 1'b1;
    ring_edges(3);

    case (test_name)
      "workload", "restart", "idle", "lines", "fringe", "margins": run_case(test_name);
      "ring": run_ring();
      "testmode": run_testmode();
      "resets": run_resets();
      "trigger": run_trigger();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("run %s ended at %0.0f ns after %0d core cycles and %0d ring packets (%0d dropped)",
             test_name, $realtime, core_cycles, u_ring.packets_handled, u_ring.packets_dropped);
    $display("BENCH PASS");
    $finish;
  end

endmodule
