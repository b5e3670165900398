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

  // The clear_edges and gate runs lock the ring clock to the core clock,
  // with each ring edge an eighth of a core period from the nearest core
  // edge, so that every crossing from the ring to the core takes the same
  // number of cycles. Its half period is 7.5 half core periods at 6.666 ns,
  // and grows by one half core period at a time until the ring clock is
  // 50 ns or slower.
  // Each ring edge is timed from the core edge before it, because half a
  // core period need not be a whole number of picoseconds (6.333 ns), and
  // edges timed from the start then drift against the core's.
  initial begin
    string name;
    real core_period;
    real position;                       // next ring edge in half core periods after time 1
    real step;
    int  core_edges;
    ring_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.666;
    if ($value$plusargs("test=%s", name) && (name == "clear_edges" || name == "gate_release" || name == "gate_arming")) begin
      step = 7.5;
      while (step * core_period < 49.99)
        step += 1.0;
      position = 11.25;
      core_edges = 0;
      #1.0;
      forever begin
        while (core_edges < int'($floor(position))) begin
          @(core_clk);
          core_edges++;
        end
        #((position - $floor(position)) * core_period / 2.0);
        ring_clk = ~ring_clk;
        position += step;
      end
    end else begin
      #12.0;
      forever #25.0 ring_clk = ~ring_clk;
    end
  end

  // ADC MODELS
  localparam real FRAME_NS = 40.0;       // two periods of a 20 ns ADC clock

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

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // Each run's watchdog in core cycles from the bench's start, about half as
  // much again as the run takes at 6.0 ns. The restart run must end within
  // 50,000 cycles at any core period.
  function automatic longint run_cycle_limit(input string name);
    case (name)
      "restart": return 50_000;
      "idle", "testmode": return 20_000;
      "workload", "fringe": return 100_000;
      "lines", "margins": return 120_000;
      "ring": return 130_000;
      "resets": return 220_000;
      "trigger", "clears": return 270_000;
      "gate_release": return 200_000;
      "clear_edges": return 420_000;
      "gate_arming": return 450_000;
      default: return 300_000;
    endcase
  endfunction

  initial begin
    string  name;
    longint limit;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    limit = run_cycle_limit(name);
    repeat (limit) @(posedge core_clk);
    fail($sformatf("watchdog: run %s still going after %0d core cycles", name, limit));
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

  realtime trigger_time;                 // last rising edge of sweep_trig

  // The trigger rises phase_ns after a core edge.
  task automatic trigger_at(input bit up, input real phase_ns);
    @(posedge core_clk);
    settle();
    sweep_dir = up;
    core_wait(4);
    #(phase_ns);
    sweep_trig = 1'b1;
    trigger_time = $realtime;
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

  // FIRST FRAMES
  // An ADC with nothing to send when a sweep is triggered must begin the
  // sweep's first frame within 40 core cycles of the edge of sweep_trig. Its
  // frame starts where adc_frame rises, a quarter ADC period before the first
  // rising edge of adc_clk.
  localparam real FIRST_FRAME_CYCLES = 40.0;

  bit  first_due [4];
  bit  first_sent [4];                   // a send followed the trigger
  int  first_frames;                     // first frames checked in the run
  real first_latest;                     // largest latency in core cycles

  function automatic bit adc_quiet(input int p);
    case (p)
      0: return u_adc0.queued == 0 && !u_adc0.in_frame && !u_adc0.streaming;
      1: return u_adc1.queued == 0 && !u_adc1.in_frame && !u_adc1.streaming;
      2: return u_adc2.queued == 0 && !u_adc2.in_frame && !u_adc2.streaming;
      default: return u_adc3.queued == 0 && !u_adc3.in_frame && !u_adc3.streaming;
    endcase
  endfunction

  // A send after the last trigger whose first frame never began fails here.
  task automatic close_first_frames();
    for (int p = 0; p < 4; p++) begin
      if (first_due[p] && first_sent[p])
        fail($sformatf("ADC %0d sent no frame after the trigger at %0.3f ns", p, trigger_time));
      first_due[p] = 1'b0;
      first_sent[p] = 1'b0;
    end
  endtask

  task automatic expect_first_frames();
    close_first_frames();
    for (int p = 0; p < 4; p++)
      first_due[p] = adc_quiet(p);
  endtask

  task automatic first_frame_begins(input int p);
    real latency;
    if (!first_due[p])
      return;
    first_due[p] = 1'b0;
    latency = ($realtime - trigger_time) / period_ns;
    first_frames++;
    if (latency > first_latest)
      first_latest = latency;
    if (latency > FIRST_FRAME_CYCLES)
      fail($sformatf("ADC %0d began the first frame of a sweep %0.2f core cycles after the trigger, more than %0.0f",
                     p, latency, FIRST_FRAME_CYCLES));
  endtask

  always @(posedge adc_frame[0]) first_frame_begins(0);
  always @(posedge adc_frame[1]) first_frame_begins(1);
  always @(posedge adc_frame[2]) first_frame_begins(2);
  always @(posedge adc_frame[3]) first_frame_begins(3);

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
  localparam string CASE_FOLDER = "tests/cases/";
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

    folder = {CASE_FOLDER, name, "/"};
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
        8'h00: begin
          close_first_frames();
          return;
        end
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
          expect_first_frames();
          trigger(a[0]);
        end
        8'h05: begin
          first_sent[a[1:0]] = 1'b1;
          adc_send(a, c);
        end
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

  // The trigger task returns 8 core cycles after the rise of sweep_trig, and
  // a send starts at the ADC's next frame boundary, up to 40 ns later. A send
  // 25 cycles after the task therefore starts its first frame 32.75 cycles
  // and at most 40 ns after the edge, inside the 40 cycles that the interface
  // allows at any core period down to 5.5 ns.
  localparam int SEND_DELAY = 25;

  task automatic send_sweep(input bit up);
    expect_first_frames();
    trigger(up);
    core_wait(SEND_DELAY);
    for (int p = 0; p < 4; p++) begin
      first_sent[p] = 1'b1;
      adc_send(p, sweep_frames);
    end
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

    run_abort_restarts();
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

  // COUNTERS
  // Counters 0 to 3 are the top's and 4 to 7 are SAMPLE_COUNT of partitions
  // 0 to 3. The bench keeps the range that each one must read in.
  localparam int COUNTERS = 8;
  localparam int REFUSED_INDEX = 0;
  localparam int SWEEPS_INDEX = 1;
  localparam int UNPAIRED_INDEX = 2;
  localparam int DROPPED_INDEX = 3;
  localparam int SAMPLES_INDEX = 4;

  longint count_low [COUNTERS];
  longint count_high [COUNTERS];
  int     capture_frames [4];            // frames sent when the sweep in capture began
  bit     capture_cleared [4];
  int     words_low [4];                 // words taken before a clear in mid-capture
  int     words_high [4];

  function automatic logic [15:0] counter_address(input int index);
    case (index)
      REFUSED_INDEX: return TRIGGERS_REFUSED;
      SWEEPS_INDEX: return SWEEPS;
      UNPAIRED_INDEX: return UNPAIRED;
      DROPPED_INDEX: return RECORDS_DROPPED;
      default: return part_address(index - SAMPLES_INDEX, SAMPLE_COUNT);
    endcase
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      REFUSED_INDEX: return "TRIGGERS_REFUSED";
      SWEEPS_INDEX: return "SWEEPS";
      UNPAIRED_INDEX: return "UNPAIRED";
      DROPPED_INDEX: return "RECORDS_DROPPED";
      default: return $sformatf("SAMPLE_COUNT of partition %0d", index - SAMPLES_INDEX);
    endcase
  endfunction

  task automatic counts_reset();
    for (int i = 0; i < COUNTERS; i++) begin
      count_low[i] = 0;
      count_high[i] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      capture_frames[p] = 0;
      capture_cleared[p] = 1'b0;
      words_low[p] = 0;
      words_high[p] = 0;
    end
  endtask

  task automatic count(input int index, input longint amount = 1);
    count_low[index] += amount;
    count_high[index] += amount;
  endtask

  task automatic check_counts(input string what);
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(counter_address(i), value);
      if ($isunknown(value) || value < count_low[i] || value > count_high[i]) begin
        if (count_low[i] == count_high[i])
          fail($sformatf("%s: %s read %0d, expected %0d", what, counter_name(i), value, count_low[i]));
        else
          fail($sformatf("%s: %s read %0d, expected %0d to %0d", what, counter_name(i), value, count_low[i], count_high[i]));
      end
      count_low[i] = value;
      count_high[i] = value;
    end
    $display("clears: after %s: %0d refused, %0d sweeps, %0d unpaired, %0d dropped, samples %0d %0d %0d %0d",
             what, count_low[0], count_low[1], count_low[2], count_low[3], count_low[4], count_low[5], count_low[6], count_low[7]);
  endtask

  task automatic clear_count(input int index, input logic [31:0] data);
    reg_write(counter_address(index), data);
    count_low[index] = 0;
    count_high[index] = 0;
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_read(STATUS, status);
      reads++;
      if (reads > 200)
        fail($sformatf("%s: STATUS still 0x%08h, the capture or solve does not end", what, status));
    end while (status[5:4] !== 2'b00);
    core_wait(100);
  endtask

  // TONE SWEEPS WITH CLEARS
  task automatic start_sweep(input bit up);
    for (int p = 0; p < 4; p++) begin
      capture_frames[p] = adc_frames_sent(p);
      capture_cleared[p] = 1'b0;
    end
    send_sweep(up);
    count(SWEEPS_INDEX);
  endtask

  // A clear in mid-capture lands after the words of the frames sent before
  // its packet, and before the end of the frame in flight when its fetch is
  // done.
  task automatic clear_samples_in_capture(input int p, input logic [31:0] data);
    words_low[p] = adc_frames_sent(p) - capture_frames[p];
    clear_count(SAMPLES_INDEX + p, data);
    words_high[p] = adc_frames_sent(p) - capture_frames[p] + 1;
    capture_cleared[p] = 1'b1;
    if (words_high[p] >= sweep_frames - 4)
      fail($sformatf("the clear of SAMPLE_COUNT of partition %0d came after %0d frames, at the end of the capture", p, words_high[p]));
  endtask

  task automatic check_capture_running(input string what);
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status[4] !== 1'b1)
      fail($sformatf("%s: the capture ended before the clears were done (STATUS 0x%08h)", what, status));
  endtask

  task automatic end_sweep();
    int words;
    words = sweep_frames - 4;
    finish_sweep();
    for (int p = 0; p < 4; p++) begin
      if (capture_cleared[p]) begin
        count_low[SAMPLES_INDEX + p] = 4 * (words - words_high[p]);
        count_high[SAMPLES_INDEX + p] = 4 * (words - words_low[p]);
      end else begin
        count(SAMPLES_INDEX + p, 4 * words);
      end
      capture_cleared[p] = 1'b0;
    end
  endtask

  task automatic refused_trigger();
    trigger(1'b1);
    count(REFUSED_INDEX);
  endtask

  // CLEARS AT RESETS
  // The clear is the first packet after rst_n rises that the chip handles.
  task automatic reset_with_clear(input int index, input logic [31:0] data);
    int seq;
    logic [63:0] back;
    fate_t fate;
    logic [31:0] echo;
    assert_reset();
    #400.0;
    @(posedge ring_clk);
    #20.0;
    rst_n = 1'b1;
    ring_edges(2);
    #2.0;
    u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, counter_address(index), data, 8'hE1), 0, seq);
    u_ring.collect(seq, back, fate);
    if (fate != FATE_HANDLED || back[59:56] !== ST_ACCEPTED)
      fail($sformatf("clear of %s as the first packet after reset: fate %0d, status %h", counter_name(index), fate, back[59:56]));
    u_ring.fetch_until_done(CHIP_ID, echo);
    if (echo !== 32'h0)
      fail($sformatf("fetch after the first clear of %s returned 0x%08h", counter_name(index), echo));
    counts_reset();
    pairs_done = 0;
  endtask

  // Two clears follow the release of a soft reset back to back. The ring
  // answers busy to one that meets the release still pending, so the first
  // that it takes is the earliest that the ring allows.
  task automatic release_with_clear(input int p, input logic [31:0] data);
    int seqs [3];
    logic [63:0] back;
    fate_t fate;
    logic [3:0] statuses [3];
    logic [31:0] echo;
    u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, CONTROL, 32'h1, 8'hE2), 1, seqs[0]);
    u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, part_address(p, SAMPLE_COUNT), data, 8'hE3), 0, seqs[1]);
    u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, part_address(p, SAMPLE_COUNT), ~data, 8'hE4), 0, seqs[2]);
    for (int i = 0; i < 3; i++) begin
      u_ring.collect(seqs[i], back, fate);
      if (fate != FATE_HANDLED)
        fail($sformatf("packet %0d of the release of partition %0d was not handled", i, p));
      statuses[i] = back[59:56];
    end
    soft_reset_bits = 4'h0;
    if (statuses[0] !== ST_ACCEPTED)
      fail($sformatf("release of the soft reset of partition %0d got status %h", p, statuses[0]));
    if (statuses[1] !== ST_ACCEPTED && statuses[2] !== ST_ACCEPTED)
      fail($sformatf("clears behind the release of partition %0d got status %h and %h", p, statuses[1], statuses[2]));
    u_ring.fetch_until_done(CHIP_ID, echo);
    if (echo !== 32'h0)
      fail($sformatf("fetch after the clears behind the release of partition %0d returned 0x%08h", p, echo));
    count_low[SAMPLES_INDEX + p] = 0;
    count_high[SAMPLES_INDEX + p] = 0;
    $display("clears: release of partition %0d, the clears behind it got status %h and %h", p, statuses[1], statuses[2]);
  endtask

  // DIRECTED RUN: CLEARS
  task automatic run_clears();
    logic [31:0] mask;
    logic [15:0] others [14];

    read_taps();
    fill_tone_frames(TONE_POINTS, 24);
    configure_lines(TONE_POINTS);
    counts_reset();

    // every counter but RECORDS_DROPPED counting
    start_sweep(1'b1);
    core_wait(300);
    refused_trigger();
    end_sweep();
    start_sweep(1'b0);
    end_sweep();
    check_tone_record(16'h0000, "first pair");
    start_sweep(1'b1);
    end_sweep();
    start_sweep(1'b1);
    end_sweep();
    wait_idle("second up-sweep");
    count(UNPAIRED_INDEX);
    check_counts("counting");

    // one counter at a time cleared in mid-capture
    start_sweep(1'b0);
    core_wait(400);
    clear_samples_in_capture(1, 32'hFFFF_FFFF);
    check_capture_running("clear of SAMPLE_COUNT of partition 1");
    end_sweep();
    check_tone_record(16'h0000, "pair across a clear of SAMPLE_COUNT");
    check_counts("a clear of SAMPLE_COUNT of partition 1 in mid-capture");

    start_sweep(1'b1);
    core_wait(300);
    refused_trigger();
    clear_count(REFUSED_INDEX, 32'h0000_0001);
    refused_trigger();
    check_capture_running("clear of TRIGGERS_REFUSED");
    end_sweep();
    check_counts("a clear of TRIGGERS_REFUSED between refused triggers");

    start_sweep(1'b0);
    core_wait(400);
    clear_count(SWEEPS_INDEX, 32'h0);
    check_capture_running("clear of SWEEPS");
    end_sweep();
    check_tone_record(16'h0000, "pair across a clear of SWEEPS");
    check_counts("a clear of SWEEPS in mid-capture");

    start_sweep(1'b1);
    core_wait(400);
    clear_count(UNPAIRED_INDEX, 32'h8000_0000);
    check_capture_running("clear of UNPAIRED");
    end_sweep();
    start_sweep(1'b1);
    core_wait(400);
    clear_samples_in_capture(3, 32'h5A5A_A5A5);
    check_capture_running("clear of SAMPLE_COUNT of partition 3");
    end_sweep();
    count(UNPAIRED_INDEX);
    start_sweep(1'b0);
    end_sweep();
    check_tone_record(16'h0000, "pair after an unpaired sweep");
    wait_idle("pair after an unpaired sweep");
    check_counts("clears of UNPAIRED and of SAMPLE_COUNT of partition 3 in mid-capture");
    $display("clears: each counter but RECORDS_DROPPED cleared in mid-capture");

    // full result buffer, and RECORDS_DROPPED cleared inside a dropped pair
    for (int k = 0; k < 34; k++) begin
      quiet_sweep(k % 2 == 0, period_ns / 4.0);
      count(SWEEPS_INDEX);
    end
    count(DROPPED_INDEX, 2);
    pairs_done += 17;
    reg_check(RESULT_WORDS, 32'd255, "RESULT_WORDS after fifteen quiet pairs");
    check_counts("a full result buffer");
    start_sweep(1'b1);
    core_wait(400);
    clear_count(DROPPED_INDEX, 32'h0000_FFFF);
    check_capture_running("clear of RECORDS_DROPPED");
    end_sweep();
    start_sweep(1'b0);
    end_sweep();
    wait_idle("dropped pair");
    count(DROPPED_INDEX);
    pairs_done++;
    check_counts("a clear of RECORDS_DROPPED in mid-capture");
    $display("clears: RECORDS_DROPPED cleared with a full result buffer");

    // writes beside the counters and to aliases of their addresses
    others = '{STATUS, RESULT_DATA, RESULT_WORDS, LAST_MASK, REF_LENGTH, 16'h001F, 16'h0111, 16'h0812,
               16'h8013, 16'h4016, 16'h1410, part_address(0, 8'h0F), part_address(1, START_FRAME),
               part_address(2, PART_STATUS)};
    reg_read(LAST_MASK, mask);
    foreach (others[i])
      reg_write(others[i], 32'hFFFF_FFFF);
    for (int p = 0; p < 4; p++) begin
      reg_write(part_address(p, 8'h90), 32'h0);
      reg_write(part_address(p, 8'h30), 32'h0);
    end
    reg_check(RESULT_WORDS, 32'd255, "RESULT_WORDS after writes beside the counters");
    reg_check(LAST_MASK, mask, "LAST_MASK after writes beside the counters");
    check_counts("writes beside the counters");

    // clear refused by FORCE_GATE
    reg_write(CONTROL, 32'h0000_0401);
    expect_status(CMD_WRITE, part_address(2, SAMPLE_COUNT), 32'h0, ST_ACCEPTED, "clear of a force-gated partition");
    fetch_check(ST_ERROR, 32'h0, "fetch after a clear of a force-gated partition");
    reg_write(CONTROL, 32'h1);
    check_counts("a clear refused by FORCE_GATE");
    $display("clears: other addresses and a refused clear checked");

    // clears as the first packets after pad resets
    reset_with_clear(SWEEPS_INDEX, 32'hFFFF_FFFF);
    for (int i = 0; i < COUNTERS; i++)
      if (i != SWEEPS_INDEX)
        clear_count(i, 32'(i));
    configure_lines(TONE_POINTS);
    start_sweep(1'b1);
    core_wait(300);
    refused_trigger();
    end_sweep();
    wait_idle("first sweep after a pad reset");
    check_counts("a clear of SWEEPS as the first packet after a pad reset");

    reset_with_clear(SAMPLES_INDEX + 2, 32'h0);
    for (int i = 0; i < COUNTERS; i++)
      if (i != SAMPLES_INDEX + 2)
        clear_count(i, 32'hFFFF_0000);
    configure_lines(TONE_POINTS);
    start_sweep(1'b1);
    end_sweep();
    start_sweep(1'b1);
    core_wait(300);
    refused_trigger();
    end_sweep();
    count(UNPAIRED_INDEX);
    start_sweep(1'b0);
    end_sweep();
    check_tone_record(16'h0000, "pair after a pad reset");
    wait_idle("pair after a pad reset");
    check_counts("a clear of SAMPLE_COUNT of partition 2 as the first packet after a pad reset");
    $display("clears: clears right after pad resets checked");

    // each soft reset with a refused clear inside it and clears right behind its release
    for (int p = 0; p < 4; p++) begin
      reg_write(CONTROL, 32'h1 | (32'h10 << p));
      expect_status(CMD_WRITE, part_address(p, SAMPLE_COUNT), 32'h0000_FFFF, ST_ACCEPTED,
                    $sformatf("clear of partition %0d in soft reset", p));
      fetch_check(ST_ERROR, 32'h0, $sformatf("fetch after a clear of partition %0d in soft reset", p));
      release_with_clear(p, 32'(p) << 28);
      check_counts($sformatf("a soft reset of partition %0d and clears right behind its release", p));
    end
    start_sweep(1'b1);
    end_sweep();
    start_sweep(1'b0);
    end_sweep();
    check_tone_record(16'h0000, "pair after the soft resets");
    check_counts("a pair after the soft resets");
    $display("clears: clears right after soft resets checked");
  endtask

  // DIRECTED RUN: CLEAR EDGES
  // Each timed step starts 2 ns after an even ring edge, the anchor. Its
  // packet reaches the chip on the next ring edge, and its event is raised a
  // given offset in core cycles after the anchor. With the ring clock locked
  // to the core clock, an offset puts the event at the same core edge against
  // the access every time. A read that sees the event raised at offset e - 1
  // and misses the one raised at e samples the counter at the edge where the
  // event at e counts. A write sent the same way acts at that edge too, which
  // the run checks with ENABLE against an accepted trigger.
  localparam int REFUSE_LEAD = 30;       // accepted trigger ahead of a refused one
  localparam int BURST_FRAMES = 30;
  localparam int BURST_LEAD = 36;        // trigger ahead of the burst's first frame
  localparam int EVENT_SETTLE = 400;

  task automatic ring_anchor();
    do begin
      @(posedge ring_clk);
      #2.0;
    end while (u_ring.edge_count % 2 != 0);
  endtask

  task automatic trigger_pulse(input int offset);
    core_wait(offset);
    settle();
    sweep_trig = 1'b1;
    trigger_time = $realtime;
    core_wait(8);
    settle();
    sweep_trig = 1'b0;
  endtask

  // The ADC's edges fall an eighth of a core period away from the core's.
  task automatic burst_at(input int p, input int offset);
    core_wait(offset);
    #(period_ns / 8.0);
    adc_start(p);
  endtask

  task automatic raise_event(input int index, input int offset);
    case (index)
      REFUSED_INDEX:
        fork
          trigger_pulse(offset - REFUSE_LEAD);
          trigger_pulse(offset);
        join
      SWEEPS_INDEX, UNPAIRED_INDEX, DROPPED_INDEX:
        trigger_pulse(offset);
      default:
        fork
          trigger_pulse(offset - BURST_LEAD);
          burst_at(index - SAMPLES_INDEX, offset);
        join
    endcase
  endtask

  // Every sweep of the run is a quiet up-sweep, so each one after the first
  // is unpaired, except the down-sweeps that close pairs for RECORDS_DROPPED.
  task automatic prepare_event(input int index);
    sweep_dir = 1'b1;
    if (index == DROPPED_INDEX) begin
      trigger_pulse(0);
      core_wait(EVENT_SETTLE);
      sweep_dir = 1'b0;
    end else if (index >= SAMPLES_INDEX) begin
      adc_halt(index - SAMPLES_INDEX);
      adc_send(index - SAMPLES_INDEX, BURST_FRAMES);
    end
  endtask

  function automatic int event_size(input int index);
    return index >= SAMPLES_INDEX ? 4 * BURST_FRAMES : 1;
  endfunction

  task automatic timed_access(input int index, input logic [15:0] address, input logic [3:0] command,
                              input logic [31:0] data, input int offset, output logic [31:0] result);
    int seq;
    logic [63:0] back;
    fate_t fate;
    ring_anchor();
    fork
      begin
        u_ring.post(u_ring.make_packet(4'h0, command, address, data, 8'hA7), 0, seq);
        u_ring.collect(seq, back, fate);
      end
      raise_event(index, offset);
    join
    if (fate != FATE_HANDLED || back[59:56] !== ST_ACCEPTED)
      fail($sformatf("timed access to 0x%04h: fate %0d, status %h", address, fate, back[59:56]));
    u_ring.fetch_until_done(address, result);
    if (index >= SAMPLES_INDEX)
      adc_wait(index - SAMPLES_INDEX, 100_000);
    core_wait(EVENT_SETTLE);
  endtask

  // Events that a read from the anchor sees, with the event raised at offset
  task automatic read_probe(input int index, input int offset, output int seen);
    logic [31:0] first_value;
    logic [31:0] value;
    logic [31:0] last_value;
    prepare_event(index);
    reg_read(counter_address(index), first_value);
    timed_access(index, counter_address(index), CMD_READ, 32'h0, offset, value);
    reg_read(counter_address(index), last_value);
    if ($isunknown({first_value, value, last_value}))
      fail($sformatf("%s read 0x%08h, 0x%08h and 0x%08h around an event at offset %0d",
                     counter_name(index), first_value, value, last_value, offset));
    if (last_value - first_value != event_size(index))
      fail($sformatf("%s grew by %0d with an event at offset %0d, expected %0d",
                     counter_name(index), last_value - first_value, offset, event_size(index)));
    seen = (value - first_value) / (index >= SAMPLES_INDEX ? 4 : 1);
  endtask

  // First offset whose event a read from the anchor misses
  task automatic find_top_edge(input int index, input int low, input int high, output int read_edge);
    int seen;
    read_probe(index, low, seen);
    if (seen != 1)
      fail($sformatf("%s: a read misses an event at offset %0d", counter_name(index), low));
    read_probe(index, high, seen);
    if (seen != 0)
      fail($sformatf("%s: a read sees an event at offset %0d", counter_name(index), high));
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      read_probe(index, middle, seen);
      if (seen != 0)
        low = middle;
      else
        high = middle;
    end
    read_edge = high;
    $display("clear_edges: a read of %s sees an event at offset %0d and misses one at %0d",
             counter_name(index), low, high);
  endtask

  // A burst's words count one frame apart, 6.0 to 6.67 core cycles. The first
  // offset at which a read sees one word less puts the next word on the
  // read's edge, and a step of one cycle moves exactly one word past it.
  task automatic find_word_edge(input int index, input int start, output int read_edge, output int word);
    int first_seen;
    int seen;
    int high_seen;
    int low;
    int high;
    low = start;
    high = start + int'($ceil(FRAME_NS / period_ns));
    read_probe(index, low, first_seen);
    read_probe(index, high, high_seen);
    if (high_seen >= first_seen)
      fail($sformatf("%s: reads saw %0d and %0d words with the burst a frame later",
                     counter_name(index), first_seen, high_seen));
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      read_probe(index, middle, seen);
      if (seen == first_seen) begin
        low = middle;
      end else begin
        high = middle;
        high_seen = seen;
      end
    end
    if (high_seen != first_seen - 1)
      fail($sformatf("%s: reads saw %0d and %0d words with the burst one cycle later",
                     counter_name(index), first_seen, high_seen));
    read_edge = high;
    word = first_seen - 1;
    $display("clear_edges: a read of %s sees %0d words with the burst at offset %0d and %0d at %0d",
             counter_name(index), first_seen, low, word, high);
  endtask

  task automatic raise_untimed(input int index);
    prepare_event(index);
    raise_event(index, BURST_LEAD);
    if (index >= SAMPLES_INDEX)
      adc_wait(index - SAMPLES_INDEX, 100_000);
    core_wait(EVENT_SETTLE);
  endtask

  // A counter at 0 first gets one event, so that a write that clears
  // nothing cannot pass.
  task automatic clear_probe(input int index, input int offset, input logic [31:0] data,
                             input logic [31:0] expected, input string placement);
    logic [31:0] first_value;
    logic [31:0] value;
    reg_read(counter_address(index), first_value);
    if (first_value === 32'h0) begin
      raise_untimed(index);
      reg_read(counter_address(index), first_value);
    end
    prepare_event(index);
    timed_access(index, counter_address(index), CMD_WRITE, data, offset, value);
    if (value !== 32'h0)
      fail($sformatf("fetch after a clear of %s returned 0x%08h", counter_name(index), value));
    reg_read(counter_address(index), value);
    if (value !== expected)
      fail($sformatf("%s read 0x%08h after a clearing write with %s, expected 0x%08h (0x%08h before)",
                     counter_name(index), value, placement, expected, first_value));
    $display("clear_edges: %s reads %0d after a clear with %s", counter_name(index), value, placement);
  endtask

  task automatic clear_top_edges(input int index, input int read_edge);
    clear_probe(index, read_edge - 1, 32'hFFFF_FFFF, 32'h0, "the event one cycle before the clear's edge");
    clear_probe(index, read_edge, 32'h0, 32'h0, "the event at the clear's edge");
    clear_probe(index, read_edge + 1, 32'h0000_0001, 32'h1, "the event one cycle after the clear's edge");
  endtask

  task automatic enable_probe(input int offset, output bit accepted);
    logic [31:0] first_value;
    logic [31:0] value;
    reg_write(CONTROL, 32'h0);
    reg_read(SWEEPS, first_value);
    sweep_dir = 1'b1;
    timed_access(SWEEPS_INDEX, CONTROL, CMD_WRITE, 32'h1, offset, value);
    reg_read(SWEEPS, value);
    if ($isunknown({first_value, value}))
      fail($sformatf("SWEEPS read 0x%08h and 0x%08h around a write of ENABLE", first_value, value));
    accepted = value != first_value;
  endtask

  task automatic run_clear_edges();
    int read_edge;
    int word;
    bit accepted;

    read_taps();
    fill_tone_frames(1, 2);
    reg_write(SWEEP_POINTS, 32'd1);
    reg_write(CONTROL, 32'h1);

    // SWEEPS, with ENABLE written at the edge where the read samples
    find_top_edge(SWEEPS_INDEX, 0, 240, read_edge);
    enable_probe(read_edge, accepted);
    if (accepted)
      fail($sformatf("ENABLE written from the anchor took a trigger at offset %0d, which a read misses", read_edge));
    enable_probe(read_edge + 1, accepted);
    if (!accepted)
      fail($sformatf("ENABLE written from the anchor did not take a trigger at offset %0d", read_edge + 1));
    $display("clear_edges: ENABLE written from the anchor takes a trigger at offset %0d but not at %0d",
             read_edge + 1, read_edge);
    clear_top_edges(SWEEPS_INDEX, read_edge);

    find_top_edge(REFUSED_INDEX, REFUSE_LEAD + 10, 240, read_edge);
    clear_top_edges(REFUSED_INDEX, read_edge);

    find_top_edge(UNPAIRED_INDEX, 0, 240, read_edge);
    clear_top_edges(UNPAIRED_INDEX, read_edge);

    // fifteen pairs fill the result buffer, so that each later pair is dropped
    sweep_dir = 1'b0;
    for (int k = 0; k < 29; k++) begin
      trigger_pulse(0);
      core_wait(EVENT_SETTLE);
      sweep_dir = ~sweep_dir;
    end
    reg_check(RESULT_WORDS, 32'd255, "RESULT_WORDS after fifteen pairs");
    find_top_edge(DROPPED_INDEX, 0, 240, read_edge);
    clear_top_edges(DROPPED_INDEX, read_edge);
    $display("clear_edges: clears of the four top counters checked");

    for (int p = 0; p < 4; p++) begin
      int index;
      index = SAMPLES_INDEX + p;
      find_word_edge(index, 48, read_edge, word);
      clear_probe(index, read_edge - 1, 32'hFFFF_FFFF, 32'(4 * (BURST_FRAMES - word - 1)),
                  $sformatf("word %0d one cycle before the clear's edge", word));
      clear_probe(index, read_edge, 32'h0, 32'(4 * (BURST_FRAMES - word - 1)),
                  $sformatf("word %0d at the clear's edge", word));
      clear_probe(index, read_edge + 1, 32'h1234_5678, 32'(4 * (BURST_FRAMES - word)),
                  $sformatf("word %0d one cycle after the clear's edge", word));
    end
    $display("clear_edges: clears of SAMPLE_COUNT of every partition checked");
  endtask

  // DIRECTED RUN: MARGINS, PARKED ADC CLOCKS
  // Every ADC stops its clock two idle slots after a sweep's last frame and
  // restarts it with the next sweep's first frame, exactly 40 core cycles
  // after the edge of sweep_trig. Each sweep sends exactly 128 P + TAPS - 1
  // frames, as the margins case does.
  localparam int  PARK_SLOTS = 2;
  localparam int  WAKE_CYCLES = 40;

  task automatic parked_sweep(input bit up, input int frames, input string what);
    int starts [4];
    logic [31:0] counts [4];
    for (int p = 0; p < 4; p++) begin
      starts[p] = adc_frames_sent(p);
      reg_read(part_address(p, SAMPLE_COUNT), counts[p]);
      adc_send(p, frames);
    end
    trigger(up);
    #(trigger_time + WAKE_CYCLES * period_ns - $realtime);
    for (int p = 0; p < 4; p++)
      adc_start(p);

    // A stop acts at the next frame boundary, so every ADC is asked before any is waited for.
    #((frames + PARK_SLOTS - 1) * FRAME_NS + FRAME_NS / 2.0);
    for (int p = 0; p < 4; p++)
      adc_stop(p);
    for (int p = 0; p < 4; p++)
      adc_halt(p);
    core_wait(150);

    for (int p = 0; p < 4; p++) begin
      reg_check(part_address(p, PART_STATUS), 32'h1, $sformatf("PART_STATUS of partition %0d, %s", p, what));
      reg_check(part_address(p, START_FRAME), 32'(starts[p]), $sformatf("START_FRAME of partition %0d, %s", p, what));
      reg_check(part_address(p, SAMPLE_COUNT), counts[p] + 32'(4 * frames),
                $sformatf("SAMPLE_COUNT of partition %0d, %s", p, what));
    end

    // skip the spare frames of the store
    for (int p = 0; p < 4; p++) begin
      adc_send(p, sweep_frames - frames);
      adc_flush(p);
    end
  endtask

  task automatic run_parked_clocks();
    @(posedge ring_clk);
    #20.0;
    assert_reset();
    #400.0;
    release_with_read("parked ADC clocks");
    pairs_done = 0;
    read_taps();
    fill_tone_frames(TONE_POINTS, 4);
    configure_lines(TONE_POINTS);
    for (int p = 0; p < 4; p++)
      adc_halt(p);

    for (int s = 0; s < 4; s++) begin
      parked_sweep(s % 2 == 0, sweep_frames - 4, $sformatf("sweep %0d with the ADC clocks parked", s));
      if (s % 2 == 1)
        check_tone_record(16'h0000, $sformatf("pair %0d with the ADC clocks parked", s / 2));
    end
    for (int p = 0; p < 4; p++)
      adc_start(p);
    $display("margins: four sweeps with the ADC clocks parked between them, first frames 40 cycles after the trigger");
  endtask

  // DIRECTED RUN: TRIGGER, RESTARTS AFTER AN ABORT
  // Each trial aborts a sweep and triggers the next one an offset in core
  // cycles after a reference edge. arm cannot be seen from the pins, so every
  // ADC streams when that trigger rises and the first frame that a partition
  // takes (START_FRAME) shows when it armed. The ADCs restart from parked
  // clocks an eighth of a core period after a core edge, so that a trial
  // repeats exactly, and a search finds the first offset whose trigger is
  // taken. The ring clock is not locked to the core, so the gate trial's
  // offset from its packet may vary by a cycle.
  typedef enum int {ABORT_STOP, ABORT_OVERFLOW, ABORT_GATE} abort_t;

  localparam int RESTART_POINTS = 2;
  localparam int ABORT_WAKE = 30;        // first frame of the aborted sweep after the reference edge
  localparam int SILENT_AFTER = 30;      // frames before the ADCs fall silent
  localparam real FAST_QUARTER_NS = 1.0;  // an ADC period of 4 ns

  // A 16 ns frame takes 2.4 to 2.67 core cycles against the 4 in which a
  // partition drains a FIFO word, so 36 fast frames leave at least 12 words
  // for the 8-word FIFO at any core period from 6.0 to 6.666 ns.
  localparam int FAST_FRAMES = 36;
  localparam int GATE_AFTER = 200;
  localparam int ARM_CYCLES = 20;

  // A partition takes swp_start on the fifth core edge after the one that
  // samples sweep_trig (the gates open on the fourth). It arms within 20
  // cycles of that edge and the ADC side sees the arming two ADC periods
  // later, so the first frame that begins after then is the latest that the
  // sweep may start with.
  localparam int TRIGGER_TO_START = 5;

  int restart_earliest [4];
  int restart_latest [4];
  int late_armings;

  // Each event takes a constant index. With adc_frame[p] the simulator made
  // every run of the bench about four times slower.
  task automatic frame_after(input int p, input realtime when, output int number);
    #(when - $realtime);
    case (p)
      0: @(posedge adc_frame[0]);
      1: @(posedge adc_frame[1]);
      2: @(posedge adc_frame[2]);
      default: @(posedge adc_frame[3]);
    endcase
    number = adc_frames_sent(p);
  endtask

  // The restart's trigger rises a quarter period after the current core edge.
  task automatic restart_trigger();
    realtime edge_time;
    realtime bound;
    edge_time = $realtime;
    bound = edge_time + real'(TRIGGER_TO_START + 1 + ARM_CYCLES) * period_ns + FRAME_NS;
    fork
      trigger_pulse(0);
      frame_after(0, edge_time + period_ns / 4.0, restart_earliest[0]);
      frame_after(1, edge_time + period_ns / 4.0, restart_earliest[1]);
      frame_after(2, edge_time + period_ns / 4.0, restart_earliest[2]);
      frame_after(3, edge_time + period_ns / 4.0, restart_earliest[3]);
      frame_after(0, bound, restart_latest[0]);
      frame_after(1, bound, restart_latest[1]);
      frame_after(2, bound, restart_latest[2]);
      frame_after(3, bound, restart_latest[3]);
    join
  endtask

  task automatic abort_trial(input abort_t kind, input int offset, output bit accepted);
    logic [31:0] sweeps_start;
    logic [31:0] sweeps_end;
    logic [31:0] data;
    logic [3:0]  enabled;
    string       what;
    int          seq;
    logic [63:0] back;
    fate_t       fate;

    what = kind == ABORT_STOP ? "ADC stop" : kind == ABORT_OVERFLOW ? "FIFO overflow" : "FORCE_GATE release";
    reg_read(SWEEPS, sweeps_start);
    for (int p = 0; p < 4; p++) begin
      if (kind == ABORT_OVERFLOW)
        adc_period(p, $rtoi(4000.0 * FAST_QUARTER_NS));
      adc_stream(p);
    end
    sweep_dir = 1'b1;
    @(posedge core_clk);

    // the aborted sweep, and the restart
    case (kind)
      ABORT_STOP, ABORT_OVERFLOW:
        fork
          trigger_pulse(0);
          begin
            core_wait(ABORT_WAKE);
            #(period_ns / 8.0);
            for (int p = 0; p < 4; p++)
              adc_start(p);
            if (kind == ABORT_STOP) begin
              #(SILENT_AFTER * FRAME_NS - FRAME_NS / 2.0);
              for (int p = 0; p < 4; p++)
                adc_send(p, 0);
            end else begin
              // The new period must land inside the last quarter of the last fast frame.
              #(FAST_FRAMES * 8.0 * FAST_QUARTER_NS - FAST_QUARTER_NS / 2.0);
              for (int p = 0; p < 4; p++)
                adc_period(p, 20_000);
            end
          end
          begin
            core_wait(offset);
            if (kind == ABORT_STOP)
              for (int p = 0; p < 4; p++)
                adc_stream(p);
            restart_trigger();
          end
        join
      default: begin
        fork
          trigger_pulse(0);
          begin
            core_wait(ABORT_WAKE);
            #(period_ns / 8.0);
            for (int p = 0; p < 4; p++)
              adc_start(p);
          end
        join
        // The write that releases partitions 2 and 3 gates 0 and 1, which ends the capture on its edge.
        core_wait(GATE_AFTER);
        reg_write(CONTROL, 32'h0000_0C01);
        u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, CONTROL, 32'h0000_0301, 8'hB5), 0, seq);
        fork
          begin
            u_ring.collect(seq, back, fate);
            u_ring.fetch_until_done(CHIP_ID, data);
          end
          begin
            u_ring.wait_started(seq);
            @(posedge core_clk);
            core_wait(offset);
            restart_trigger();
          end
        join
        if (fate != FATE_HANDLED || back[59:56] !== ST_ACCEPTED)
          fail($sformatf("release of FORCE_GATE: fate %0d, status %h", fate, back[59:56]));
      end
    endcase

    reg_read(SWEEPS, sweeps_end);
    if (sweeps_end - sweeps_start != 1 && sweeps_end - sweeps_start != 2)
      fail($sformatf("%s at offset %0d: SWEEPS grew by %0d", what, offset, sweeps_end - sweeps_start));
    accepted = sweeps_end - sweeps_start == 2;
    wait_idle($sformatf("restart after an abort on %s", what));

    // Every enabled partition must take its first frame between the trigger and the arming bound.
    enabled = kind == ABORT_GATE ? 4'b1100 : 4'b1111;
    if (accepted) begin
      for (int p = 0; p < 4; p++) begin
        if (!enabled[p])
          continue;
        reg_check(part_address(p, PART_STATUS), 32'h1, $sformatf("PART_STATUS of partition %0d after a restart on %s", p, what));
        reg_read(part_address(p, START_FRAME), data);
        if (data < 32'(restart_earliest[p]))
          fail($sformatf("%s at offset %0d: partition %0d took frame %0d, sent before the trigger (first after it %0d)",
                         what, offset, p, data, restart_earliest[p]));
        if (data > 32'(restart_latest[p])) begin
          late_armings++;
          $display("restart after %s at offset %0d: partition %0d took frame %0d, after frame %0d at the arming bound",
                   what, offset, p, data, restart_latest[p]);
        end
      end
    end

    // park the ADCs again
    if (kind == ABORT_GATE)
      reg_write(CONTROL, 32'h1);
    for (int p = 0; p < 4; p++)
      adc_send(p, 0);
    for (int p = 0; p < 4; p++)
      adc_halt(p);
    wait_idle($sformatf("end of a trial on %s", what));
  endtask

  // First offset whose trigger is taken
  task automatic restart_search(input abort_t kind, input int low, input int high, input string what);
    bit accepted;
    abort_trial(kind, low, accepted);
    if (accepted)
      fail($sformatf("%s: a trigger at offset %0d was taken", what, low));
    abort_trial(kind, high, accepted);
    if (!accepted)
      fail($sformatf("%s: a trigger at offset %0d was refused", what, high));
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      abort_trial(kind, middle, accepted);
      if (accepted)
        high = middle;
      else
        low = middle;
    end
    $display("trigger: after %s a trigger at offset %0d is refused and one at %0d taken", what, low, high);
  endtask

  // The ADCs of an aborted sweep fall silent SILENT_AFTER frames after they
  // wake, a time in ns. The search for an ADC stop starts just after that, so
  // that no trial streams again before the silence.
  function automatic int silent_offset();
    return ABORT_WAKE + int'($ceil(SILENT_AFTER * FRAME_NS / period_ns)) + 1;
  endfunction

  task automatic run_abort_restarts();
    @(posedge ring_clk);
    #20.0;
    assert_reset();
    #400.0;
    release_with_read("restarts after an abort");
    read_taps();
    fill_tone_frames(RESTART_POINTS, 1);
    reg_write(SWEEP_POINTS, RESTART_POINTS);
    reg_write(CONTROL, 32'h1);
    for (int p = 0; p < 4; p++)
      adc_halt(p);
    late_armings = 0;

    // A trigger at every offset of the FORCE_GATE release, one of them on the
    // release's own edge. The clock hub's trigger_opens assertion fails there
    // (Errata), so only make force-gate-trigger asks for it.
    if ($test$plusargs("gate_sweep"))
      for (int offset = 100; offset <= 120; offset++) begin
        bit accepted;
        abort_trial(ABORT_GATE, offset, accepted);
      end

    restart_search(ABORT_STOP, silent_offset(), 700, "an ADC stop");
    restart_search(ABORT_OVERFLOW, 20, 400, "a FIFO overflow");
    restart_search(ABORT_GATE, 0, 400, "a FORCE_GATE release");
    if (late_armings != 0)
      fail($sformatf("%0d partitions armed more than %0d cycles after swp_start in restarts after an abort",
                     late_armings, ARM_CYCLES));
    for (int p = 0; p < 4; p++)
      adc_start(p);
    $display("trigger: restarts at once after an ADC stop, an overflow and a FORCE_GATE release armed in time");
  endtask

  // DIRECTED RUNS: FORCE_GATE AROUND A TRIGGER
  // A CONTROL write goes out with a trigger an offset in core cycles after
  // the packet starts. The ring clock is locked to the core in these runs and
  // every such packet starts on a ring edge just after a falling core edge,
  // so one offset always puts the write on the same core edge. A release of
  // FORCE_GATE<3> that acts no later than the edge at which the synchronized
  // trigger loads the clock hub's enables leaves partition 3 forced off at
  // acceptance, so it is hit and takes no word, and one that acts earlier
  // gives it the sweep. The last offset that is hit therefore lands the
  // release on that edge. The search runs one-point sweeps and reads
  // partition 3 alone. The chip is reset after it, so that the sweeps that
  // are checked in full start with an empty result buffer.
  localparam int GATED_PART = 3;
  localparam logic [31:0] GATE_ON = 32'h0000_0801;     // ENABLE and FORCE_GATE<3>
  localparam logic [31:0] GATE_OFF = 32'h0000_0001;
  localparam int GATE_SEARCH_HIGH = 400;

  int          gate_landing;             // offset of the release that lands on the enable edge
  int          gate_sweeps;              // sweeps since reset, up and down in turn
  bit          gate_records;             // check every partition and every record
  logic [15:0] gate_pair_mask;
  logic [31:0] gate_counts [4];          // SAMPLE_COUNT before the sweep
  logic [31:0] gate_frames [4];          // START_FRAME before the sweep
  int          gate_starts [4];          // first frame of the sweep's send

  function automatic logic [15:0] part_bits(input logic [3:0] parts);
    return {{4{parts[3]}}, {4{parts[2]}}, {4{parts[1]}}, {4{parts[0]}}};
  endfunction

  // Partitions in skip are held by FORCE_GATE and cannot be read.
  task automatic gate_snapshot(input logic [3:0] skip);
    for (int p = 0; p < 4; p++) begin
      if (skip[p] || !(gate_records || p == GATED_PART))
        continue;
      reg_read(part_address(p, SAMPLE_COUNT), gate_counts[p]);
      reg_read(part_address(p, START_FRAME), gate_frames[p]);
    end
  endtask

  task automatic gate_sweep(input logic [31:0] control, input int offset, input string what);
    int seq;
    logic [63:0] back;
    fate_t fate;
    logic [31:0] data;
    logic        phase;                  // core_clk at the packet's first ring edge

    sweep_dir = gate_sweeps % 2 == 0;
    expect_first_frames();
    do
      @(posedge ring_clk);
    while (core_clk !== 1'b1);
    u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, CONTROL, control, 8'hB6), 0, seq);
    soft_reset_bits = control[7:4];
    fork
      begin
        u_ring.collect(seq, back, fate);
        u_ring.fetch_until_done(CHIP_ID, data);
      end
      begin
        @(posedge ring_clk);
        phase = core_clk;
        #(period_ns / 8.0);
        if (u_ring.started_seq != seq || phase !== 1'b0)
          fail($sformatf("%s: the CONTROL packet did not start on the ring edge after a falling core edge", what));
        @(posedge core_clk);
        trigger_pulse(offset);
        core_wait(SEND_DELAY);
        for (int p = 0; p < 4; p++) begin
          first_sent[p] = 1'b1;
          adc_send(p, sweep_frames);
          gate_starts[p] = adc_send_start(p);
        end
      end
    join
    if (fate != FATE_HANDLED || back[59:56] !== ST_ACCEPTED)
      fail($sformatf("%s: CONTROL write 0x%08h had fate %0d, status %h", what, control, fate, back[59:56]));
    finish_sweep();
    wait_idle(what);
    gate_sweeps++;
    reg_read(SWEEPS, data);
    if (data !== 32'(gate_sweeps))
      fail($sformatf("%s: SWEEPS is %0d after %0d triggers", what, data, gate_sweeps));
  endtask

  // A partition in may_skip either takes the sweep whole or takes no word of
  // it, and then it must be flagged. One in flagged must be flagged and is
  // not read. Every other partition takes the sweep whole with its own first
  // frame.
  task automatic gate_check(input logic [3:0] may_skip, input logic [3:0] flagged, output logic [3:0] skipped,
                            input string what);
    logic [31:0] count;
    logic [31:0] frame;
    logic [31:0] mask;
    skipped = 4'b0;
    for (int p = 0; p < 4; p++) begin
      if (flagged[p] || !(gate_records || p == GATED_PART))
        continue;
      reg_read(part_address(p, SAMPLE_COUNT), count);
      reg_read(part_address(p, START_FRAME), frame);
      if (may_skip[p] && count == gate_counts[p] && frame == gate_frames[p]) begin
        skipped[p] = 1'b1;
        continue;
      end
      reg_check(part_address(p, PART_STATUS), 32'h1, $sformatf("%s: PART_STATUS of partition %0d", what, p));
      if (frame !== 32'(gate_starts[p]))
        fail($sformatf("%s: START_FRAME of partition %0d is %0d, expected %0d (before the sweep %0d)",
                       what, p, frame, gate_starts[p], gate_frames[p]));
      if (count !== gate_counts[p] + 32'(4 * (sweep_frames - 4)))
        fail($sformatf("%s: partition %0d took %0d samples, expected %0d",
                       what, p, count - gate_counts[p], 4 * (sweep_frames - 4)));
    end

    if (!gate_records)
      return;
    reg_read(LAST_MASK, mask);
    if (mask[15:0] !== part_bits(skipped | flagged))
      fail($sformatf("%s: LAST_MASK 0x%08h, expected the mask 0x%04h", what, mask, part_bits(skipped | flagged)));
    gate_pair_mask |= mask[15:0];
    if (gate_sweeps % 2 == 0) begin
      check_tone_record(gate_pair_mask, what);
      gate_pair_mask = 16'h0;
    end
  endtask

  // One sweep with partition 3 forced off until a release at offset
  task automatic release_trial(input int offset, output bit hit);
    logic [3:0] skipped;
    string what;
    what = $sformatf("FORCE_GATE release at offset %0d", offset);
    gate_snapshot(4'b0000);
    reg_write(CONTROL, GATE_ON);
    core_wait(50);
    gate_sweep(GATE_OFF, offset, what);
    gate_check(4'b1000, 4'b0000, skipped, what);
    hit = skipped[GATED_PART];
  endtask

  // The trigger rises long before the write, which changes nothing.
  task automatic whole_sweep(input string what);
    logic [3:0] skipped;
    gate_snapshot(4'b0000);
    gate_sweep(GATE_OFF, 30, what);
    gate_check(4'b0000, 4'b0000, skipped, what);
  endtask

  task automatic gate_setup(input bit records, input int points, input string what);
    @(posedge ring_clk);
    #20.0;
    assert_reset();
    #400.0;
    release_with_read(what);
    pairs_done = 0;
    gate_sweeps = 0;
    gate_records = records;
    gate_pair_mask = 16'h0;
    read_taps();
    fill_tone_frames(points, 40);
    configure_lines(points);
  endtask

  // Last offset whose sweep is hit
  task automatic gate_search(input string what);
    bit hit;
    int low;
    int high;
    gate_setup(1'b0, 1, what);
    low = 0;
    high = GATE_SEARCH_HIGH;
    release_trial(low, hit);
    if (!hit)
      fail($sformatf("a FORCE_GATE release at offset %0d missed the trigger", low));
    release_trial(high, hit);
    if (hit)
      fail($sformatf("a FORCE_GATE release at offset %0d still hit the trigger", high));
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      release_trial(middle, hit);
      if (hit)
        low = middle;
      else
        high = middle;
    end
    gate_landing = low;
    $display("gate: a release at offset %0d is hit, one at %0d takes the sweep", low, high);
    gate_setup(1'b1, TONE_POINTS, what);
  endtask

  task automatic run_gate_release();
    bit hit;
    gate_search("FORCE_GATE release");

    // the landing again, and the offsets beside it
    release_trial(gate_landing + 1, hit);
    if (hit)
      fail($sformatf("the FORCE_GATE release at offset %0d was hit after the reset", gate_landing + 1));
    release_trial(gate_landing - 1, hit);
    if (!hit)
      fail($sformatf("the FORCE_GATE release at offset %0d took the sweep after the reset", gate_landing - 1));
    release_trial(gate_landing, hit);
    if (!hit)
      fail($sformatf("the FORCE_GATE release at offset %0d took the sweep after the reset", gate_landing));

    for (int s = 0; s < 2 || gate_sweeps % 2 == 1; s++)
      whole_sweep($sformatf("sweep %0d after a release on the enable edge", s));
    $display("gate: a release on the trigger's enable edge leaves partition %0d hit, and later sweeps are whole",
             GATED_PART);
  endtask

  // Partition 3 is forced off a few edges after a sweep is accepted, where
  // it may have taken swp_start but not armed, and released either between
  // sweeps, while the top still holds swp_abort, or on the enable edge of the
  // next trigger. The next sweep that nothing hits must be whole in it.
  task automatic run_gate_arming();
    logic [3:0] skipped;
    gate_search("FORCE_GATE after a trigger");
    for (int early = 1; early <= 4; early++) begin
      for (int on_trigger = 0; on_trigger < 2; on_trigger++) begin
        string what;
        what = $sformatf("FORCE_GATE %0d edges after acceptance, released %s", early,
                         on_trigger ? "on the next trigger" : "between sweeps");
        gate_snapshot(4'b0000);
        gate_sweep(GATE_ON, gate_landing - early, what);
        gate_check(4'b0000, 4'b1000, skipped, what);
        if (on_trigger) begin
          gate_snapshot(4'b1000);
          gate_sweep(GATE_OFF, gate_landing, {what, ", release"});
          gate_check(4'b0000, 4'b1000, skipped, {what, ", release"});
        end else begin
          core_wait(200);
          reg_write(CONTROL, GATE_OFF);
          core_wait(100);
        end
        whole_sweep({what, ", next sweep"});
      end
    end
    if (gate_sweeps % 2 == 1)
      whole_sweep("last sweep");
    $display("gate: sweeps after a FORCE_GATE around an accepted trigger are whole");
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
    first_due = '{default: 1'b0};
    first_sent = '{default: 1'b0};
    first_frames = 0;
    first_latest = 0.0;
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
      "workload", "restart", "idle", "lines", "fringe": run_case(test_name);
      "margins": begin
        run_case(test_name);
        run_parked_clocks();
      end
      "ring": run_ring();
      "testmode": run_testmode();
      "resets": run_resets();
      "trigger": run_trigger();
      "clears": run_clears();
      "clear_edges": begin
        run_clear_edges();
        run_gate_release();
      end
      "gate_release": run_gate_release();
      "gate_arming": run_gate_arming();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    if (first_frames > 0)
      $display("run %s: %0d first frames checked, the latest %0.2f core cycles after the trigger",
               test_name, first_frames, first_latest);
    $display("run %s ended at %0.0f ns after %0d core cycles and %0d ring packets (%0d dropped)",
             test_name, $realtime, core_cycles, u_ring.packets_handled, u_ring.packets_dropped);
    $display("BENCH PASS");
    $finish;
  end

endmodule
