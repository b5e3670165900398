// Unit testbench of hilbert_fir against the filter rules.
module hilbert_fir_tb #(
  parameter int TAPS = 31
);

  localparam int NPAIRS = (TAPS + 1) / 4;
  localparam int HALF = (TAPS - 1) / 2;
  localparam int SWEEPS = 60;

  // Input register, pre-subtraction, products, the tree levels and the output
  function automatic int latency();
    int levels;
    levels = 0;
    while ((1 << levels) < NPAIRS) begin
      levels++;
    end
    return 3 + levels;
  endfunction

  logic         clk;
  logic         rst_n;
  logic         sweep_start;
  logic         smp_valid;
  logic [1:0]   smp_channel;
  logic [11:0]  smp_data;
  logic [159:0] coef;
  logic         fir_valid;
  logic [1:0]   fir_channel;
  logic [15:0]  fir_x;
  logic [20:0]  fir_y;

  hilbert_fir #(.TAPS(TAPS)) dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------
  // REFERENCE
  // ---------------------------------------------------------------

  typedef struct {
    int          cycle;
    logic [1:0]  channel;
    logic [15:0] x;
    logic [20:0] y;
  } expect_t;

  longint  history [4][$];                 // current sweep, newest first
  expect_t queue [$];
  int      cycle;
  int      passed;
  int      failed;
  int      starts_with_sample;

  function automatic void take_sample(logic [1:0] channel, logic [11:0] data);
    expect_t e;
    longint  acc;
    longint  y0;
    longint  d;
    longint  h;
    history[channel].push_front(longint'(signed'(data)));
    if (history[channel].size() > TAPS) begin
      void'(history[channel].pop_back());
    end
    if (history[channel].size() == TAPS) begin
      acc = 0;
      for (int i = 0; i < NPAIRS; i++) begin
        d = history[channel][HALF + 2 * i + 1] - history[channel][HALF - 2 * i - 1];
        h = longint'(signed'(coef[16 * i +: 16]));
        acc += h * d;
      end
      if (acc >= 64'sd2147483648 || acc < -64'sd2147483648) begin
        $error("acc leaves 32 bits");
      end
      y0 = (acc + 1024) >>> 11;
      e.cycle = cycle;
      e.channel = channel;
      e.x = 16'(history[channel][HALF] * 16);
      e.y = 21'(y0);
      queue.push_back(e);
    end
  endfunction

  // ---------------------------------------------------------------
  // STIMULUS
  // ---------------------------------------------------------------

  function automatic logic [11:0] pick_sample(int style);
    int r;
    r = int'($urandom_range(0, 9));
    if (style == 1) begin
      return r < 5 ? 12'h800 : 12'h7ff;
    end else if (r == 0) begin
      return 12'h800;
    end else if (r == 1) begin
      return 12'h7ff;
    end else begin
      return 12'($urandom);
    end
  endfunction

  function automatic logic [15:0] pick_coef(int i, int style);
    if (style == 0) begin
      return 16'($rtoi(2.0 / (3.14159265358979 * real'(2 * i + 1)) * 32768.0 + 0.5));
    end else if (style == 1) begin
      return ($urandom_range(0, 1) == 1) ? 16'h8000 : 16'h7fff;
    end else begin
      return 16'($urandom);
    end
  endfunction

  task automatic run_sweep(int length, logic change_coef);
    int style;
    int run;
    logic [1:0] channel;
    style = int'($urandom_range(0, 3));

    // Coefficients change only with the pipeline empty
    if (change_coef) begin
      smp_valid = 1'b0;
      repeat (latency() + 2) @(negedge clk);
      for (int i = 0; i < 10; i++) begin
        coef[16 * i +: 16] = pick_coef(i, style % 3);
      end
    end

    // The start may come with the first sample of the sweep
    sweep_start = 1'b1;
    for (int c = 0; c < 4; c++) begin
      history[c].delete();
    end
    if ($urandom_range(0, 2) == 0) begin
      starts_with_sample++;
      smp_valid = 1'b1;
      smp_channel = 2'($urandom);
      smp_data = pick_sample(style);
      take_sample(smp_channel, smp_data);
    end else begin
      smp_valid = 1'b0;
      smp_data = 12'($urandom);
    end
    @(negedge clk);
    sweep_start = 1'b0;

    // Channels in turn, in bursts of one channel, or at random
    run = 0;
    channel = 2'($urandom);
    for (int n = 0; n < length; n++) begin
      if (style == 3 || $urandom_range(0, 4) == 0) begin
        smp_valid = 1'b0;
        smp_data = 12'($urandom);
        smp_channel = 2'($urandom);
        @(negedge clk);
      end
      if (style == 2) begin
        channel = 2'($urandom);
      end else if (style == 1 && run < 40) begin
        run++;
      end else begin
        run = 0;
        channel = channel + 2'd1;
      end
      smp_valid = 1'b1;
      smp_channel = channel;
      smp_data = pick_sample(style);
      take_sample(smp_channel, smp_data);
      @(negedge clk);
    end
    smp_valid = 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    sweep_start = 1'b0;
    smp_valid = 1'b0;
    smp_channel = '0;
    smp_data = '0;
    coef = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int s = 0; s < SWEEPS; s++) begin
      run_sweep(int'($urandom_range(0, 600)), s % 4 == 0);
    end

    repeat (latency() + 2) @(negedge clk);
    if (queue.size() != 0) begin
      failed++;
      $error("%0d outputs never came out", queue.size());
    end
    $display("hilbert_fir_tb TAPS=%0d: %0d outputs, %0d starts with a sample", TAPS, passed + failed, starts_with_sample);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "hilbert_fir_tb failed");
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
    if (rst_n && fir_valid) begin
      if (queue.size() == 0) begin
        failed++;
        $error("unexpected output on channel %0d", fir_channel);
      end else begin
        e = queue.pop_front();
        if (cycle - e.cycle != latency() || fir_channel != e.channel || fir_x != e.x || fir_y != e.y) begin
          failed++;
          $error("got ch %0d x %0d y %0d after %0d, expected ch %0d x %0d y %0d after %0d",
                 fir_channel, signed'(fir_x), signed'(fir_y), cycle - e.cycle,
                 e.channel, signed'(e.x), signed'(e.y), latency());
        end else begin
          passed++;
        end
      end
    end
  end

  initial cycle = 0;

endmodule
