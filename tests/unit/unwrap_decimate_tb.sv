// Unit testbench of unwrap_decimate against the unwrap and decimation rules.
module unwrap_decimate_tb;

  localparam int LATENCY = 4;
  localparam int SWEEPS = 16;

  logic        clk;
  logic        rst_n;
  logic        sweep_start;
  logic        cor_valid;
  logic [1:0]  cor_channel;
  logic [13:0] cor_phase;
  logic [15:0] cor_mag;
  logic        pt_valid;
  logic [1:0]  pt_channel;
  logic [6:0]  pt_index;
  logic [31:0] pt_diff;
  logic [22:0] pt_mag;

  unwrap_decimate dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------
  // REFERENCE
  // ---------------------------------------------------------------

  typedef struct {
    int          cycle;
    logic [1:0]  channel;
    logic [6:0]  index;
    logic [31:0] diff;
    logic [22:0] mag;
  } expect_t;

  logic   started   [4];
  longint previous  [4];
  longint unwrapped [4];
  int     position  [4];
  int     point     [4];
  longint sum       [4];
  longint mag_sum   [4];
  longint last_sum  [4];

  expect_t queue [$];
  int      cycle;
  int      passed;
  int      failed;

  function automatic longint wrap(longint value, int bits);
    longint m;
    m = value & ((64'sd1 <<< bits) - 1);
    if (m >= (64'sd1 <<< (bits - 1))) begin
      m -= 64'sd1 <<< bits;
    end
    return m;
  endfunction

  function automatic void take_output(logic [1:0] c, logic [13:0] phase, logic [15:0] mag, logic start);
    expect_t e;
    if (start || !started[c]) begin
      unwrapped[c] = longint'(phase);
      position[c] = 0;
      point[c] = 0;
    end else begin
      unwrapped[c] = wrap(unwrapped[c] + wrap(longint'(phase) - previous[c], 14), 28);
    end
    started[c] = 1'b1;
    previous[c] = longint'(phase);
    if (position[c] == 0) begin
      sum[c] = 0;
      mag_sum[c] = 0;
    end
    sum[c] += unwrapped[c];
    mag_sum[c] += longint'(mag);
    position[c]++;
    if (position[c] == 128) begin
      if (point[c] % 128 == 0) begin
        last_sum[c] = 0;
      end
      e.cycle = cycle;
      e.channel = c;
      e.index = 7'(point[c]);
      e.diff = 32'(sum[c] - last_sum[c]);
      e.mag = 23'(mag_sum[c]);
      queue.push_back(e);
      last_sum[c] = sum[c];
      point[c]++;
      position[c] = 0;
    end
  endfunction

  function automatic void sweep_reset();
    for (int c = 0; c < 4; c++) begin
      started[c] = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------
  // STIMULUS
  // ---------------------------------------------------------------

  logic [13:0] walk [4];

  function automatic logic [13:0] next_phase(logic [1:0] c, int style);
    int r;
    r = int'($urandom_range(0, 15));
    if (style == 0) begin
      walk[c] = walk[c] + 14'($urandom_range(0, 400)) - 14'd200;
    end else if (style == 1) begin
      walk[c] = walk[c] + 14'd8191;
    end else if (r == 0) begin
      walk[c] = walk[c] + 14'd8192;
    end else if (r == 1) begin
      walk[c] = walk[c] - 14'd8191;
    end else if (r < 8) begin
      walk[c] = walk[c] + 14'($urandom_range(0, 3000));
    end else begin
      walk[c] = 14'($urandom);
    end
    return walk[c];
  endfunction

  function automatic logic [15:0] pick_mag();
    int r;
    r = int'($urandom_range(0, 9));
    if (r == 0) begin
      return 16'hffff;
    end else begin
      return 16'($urandom);
    end
  endfunction

  task automatic drive(logic valid, logic [1:0] c, int style, logic start);
    sweep_start = start;
    cor_valid = valid;
    cor_channel = c;
    if (valid) begin
      cor_phase = next_phase(c, style);
      cor_mag = pick_mag();
      take_output(c, cor_phase, cor_mag, start);
    end else begin
      cor_phase = 14'($urandom);
      cor_mag = 16'($urandom);
    end
    @(negedge clk);
    sweep_start = 1'b0;
  endtask

  // A sweep of n outputs per channel, ending on a partial point when n is
  // not a multiple of 128
  task automatic run_sweep(int outputs, int style, int order, int start_mode);
    logic [1:0] c;
    if (start_mode == 1) begin
      repeat (int'($urandom_range(1, 8))) drive(1'b0, 2'd0, style, 1'b0);
    end
    sweep_reset();
    if (start_mode == 2) begin
      c = 2'($urandom);
      drive(1'b1, c, style, 1'b1);
    end else begin
      drive(1'b0, 2'd0, style, 1'b1);
    end
    for (int n = 0; n < outputs; n++) begin
      for (int k = 0; k < 4; k++) begin
        c = order == 0 ? 2'(k) : 2'($urandom);
        if (order == 2 || $urandom_range(0, 3) == 0) begin
          drive(1'b0, 2'd0, style, 1'b0);
        end
        drive(1'b1, c, style, 1'b0);
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    sweep_start = 1'b0;
    cor_valid = 1'b0;
    cor_channel = '0;
    cor_phase = '0;
    cor_mag = '0;
    for (int c = 0; c < 4; c++) begin
      walk[c] = 14'($urandom);
      started[c] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int s = 0; s < SWEEPS; s++) begin
      run_sweep(int'($urandom_range(100, 1600)), s % 3, s % 3, s % 3);
    end

    // Steady full steps over 300 points wrap the 28-bit phase
    run_sweep(300 * 128, 1, 0, 1);
    run_sweep(1000, 2, 1, 0);

    repeat (LATENCY + 2) drive(1'b0, 2'd0, 0, 1'b0);
    if (queue.size() != 0) begin
      failed++;
      $error("%0d points never came out", queue.size());
    end
    $display("unwrap_decimate_tb: %0d points", passed + failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unwrap_decimate_tb failed");
    end
    $finish;
  end

  // ---------------------------------------------------------------
  // CHECK
  // ---------------------------------------------------------------

  always @(posedge clk) begin
    expect_t e;
    if (rst_n) begin
      cycle <= cycle + 1;
    end
    if (rst_n && pt_valid) begin
      if (queue.size() == 0) begin
        failed++;
        $error("unexpected point");
      end else begin
        e = queue.pop_front();
        if (cycle - e.cycle != LATENCY || pt_channel != e.channel || pt_index != e.index ||
            pt_diff != e.diff || pt_mag != e.mag) begin
          failed++;
          $error("got ch %0d k %0d D %0d M %0d after %0d, expected ch %0d k %0d D %0d M %0d",
                 pt_channel, pt_index, signed'(pt_diff), pt_mag, cycle - e.cycle,
                 e.channel, e.index, signed'(e.diff), e.mag);
        end else begin
          passed++;
        end
      end
    end
  end

  initial cycle = 0;

endmodule
