// Unit testbench of line_finder against the dip and centroid rules.
module line_finder_tb;

  localparam int SWEEPS = 400;
  localparam int unsigned MAG_MAX = 32'h7FFFFF;

  logic         clk;
  logic         rst_n;
  logic         sweep_start;
  logic         sweep_half;
  logic [22:0]  threshold;
  logic         point_valid;
  logic [6:0]   point_index;
  logic         point_last;
  logic [22:0]  point_mag;
  logic         sweep_end;
  logic         lines_done;
  logic [3:0]   lf_count0;
  logic [3:0]   lf_count1;
  logic [119:0] lf_centre0;
  logic [119:0] lf_centre1;

  line_finder dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  // ---------------------------------------------------------------
  // REFERENCE
  // ---------------------------------------------------------------

  typedef struct {
    logic [3:0]   count;
    logic [119:0] centres;
  } lines_t;

  function automatic lines_t reference(int unsigned level, int unsigned mags[$]);
    lines_t      result;
    longint      weight_sum;
    longint      moment_sum;
    longint      weight;
    int          dips;
    bit          open;
    result.count = '0;
    result.centres = '0;
    dips = 0;
    open = 0;
    weight_sum = 0;
    moment_sum = 0;
    for (int k = 0; k <= mags.size(); k++) begin
      weight = (k < mags.size() && mags[k] < level) ? longint'(level) - longint'(mags[k]) : 0;
      if (weight > 0) begin
        if (!open) begin
          weight_sum = 0;
          moment_sum = 0;
        end
        open = 1;
        weight_sum += weight;
        moment_sum += k * weight;
      end else if (open) begin
        open = 0;
        if (dips < 8) begin
          result.centres[15*dips +: 15] = 15'((moment_sum * 256 + weight_sum / 2) / weight_sum);
        end
        dips++;
      end
    end
    result.count = (dips > 15) ? 4'd15 : 4'(dips);
    return result;
  endfunction

  // ---------------------------------------------------------------
  // CHECKER
  // ---------------------------------------------------------------

  lines_t expect_queue [$];
  logic   half_queue [$];
  lines_t held [2];

  task automatic compare(logic half, lines_t expect_lines, string when);
    logic [3:0]   count;
    logic [119:0] centres;
    count = half ? lf_count1 : lf_count0;
    centres = half ? lf_centre1 : lf_centre0;
    if (count !== expect_lines.count || centres !== expect_lines.centres) begin
      failed++;
      $error("%s, half %0d: count %0d centres %h, expected %0d %h",
             when, half, count, centres, expect_lines.count, expect_lines.centres);
    end else begin
      passed++;
    end
  endtask

  always @(posedge clk) begin
    if (lines_done) begin
      if (expect_queue.size() == 0) begin
        failed++;
        $error("lines_done without a sweep");
      end else begin
        #1;
        compare(half_queue[0], expect_queue[0], "at lines_done");
        held[half_queue[0]] = expect_queue[0];
        void'(expect_queue.pop_front());
        void'(half_queue.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------
  // STIMULUS
  // ---------------------------------------------------------------

  logic half_next = 1'b0;

  task automatic sweep(int unsigned level, int points, int unsigned mags[$], bit early_start);
    // The next sweep may start before the last one's centroids are done
    if (!early_start) begin
      while (expect_queue.size() != 0) @(negedge clk);
      repeat ($urandom_range(3)) @(negedge clk);
      compare(1'b0, held[0], "held");
      compare(1'b1, held[1], "held");
    end
    @(negedge clk);
    sweep_start = 1'b1;
    sweep_half = half_next;
    threshold = 23'(level);
    @(negedge clk);
    sweep_start = 1'b0;
    threshold = 23'($urandom());
    repeat ($urandom_range(60, 30)) @(negedge clk);

    for (int k = 0; k < mags.size(); k++) begin
      point_valid = 1'b1;
      point_index = 7'(k);
      point_last = (k == points - 1);
      point_mag = 23'(mags[k]);
      if (k == mags.size() - 1 && $urandom_range(1) == 1) begin
        sweep_end = 1'b1;
      end
      @(negedge clk);
      point_valid = 1'b0;
      point_mag = 23'($urandom());
      point_index = 7'($urandom());
      point_last = 1'b0;
      if (!sweep_end) begin
        repeat ($urandom_range(40, 19)) @(negedge clk);
      end
    end
    if (!sweep_end) begin
      sweep_end = 1'b1;
      @(negedge clk);
    end
    sweep_end = 1'b0;
    expect_queue.push_back(reference(level, mags));
    half_queue.push_back(half_next);
    half_next = ~half_next;
    repeat ($urandom_range(3)) @(negedge clk);
  endtask

  // Magnitude within spread of the threshold, clipped to 23 bits
  function automatic int unsigned near(int unsigned level, int unsigned spread);
    longint value;
    value = longint'(level) + longint'($urandom_range(2 * spread)) - longint'(spread);
    value = (value < 0) ? 0 : (value > longint'(MAG_MAX)) ? longint'(MAG_MAX) : value;
    return int'(value);
  endfunction

  // ---------------------------------------------------------------
  // RUN
  // ---------------------------------------------------------------

  initial begin
    int unsigned mags [$];
    int unsigned level;
    int          points;
    int          sent;
    int unsigned spread;
    sweep_start = 1'b0;
    sweep_half = 1'b0;
    threshold = '0;
    point_valid = 1'b0;
    point_index = '0;
    point_last = 1'b0;
    point_mag = '0;
    sweep_end = 1'b0;
    held[0] = '{count: '0, centres: '0};
    held[1] = '{count: '0, centres: '0};
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Largest weights, one dip over the whole sweep
    mags = {};
    for (int k = 0; k < 128; k++) mags.push_back(0);
    sweep(MAG_MAX, 128, mags, 0);

    // Threshold 0 finds nothing
    sweep(0, 128, mags, 1);

    // Dips at both ends of the sweep
    mags = {};
    for (int k = 0; k < 40; k++) mags.push_back((k < 3 || k > 36) ? 100 : 5000);
    sweep(1000, 40, mags, 1);

    // Rounding tie: weights 1 and 511 put the centroid at k + 255.5 / 256
    mags = {};
    for (int k = 0; k < 20; k++) mags.push_back((k == 7) ? 999 : (k == 8) ? 489 : 2000);
    sweep(1000, 20, mags, 0);

    // 64 one-point dips: count saturates at 15, eight centres kept
    mags = {};
    for (int k = 0; k < 128; k++) mags.push_back(k[0] ? 20 : 10);
    sweep(15, 128, mags, 1);

    // One point, in and out of a dip
    sweep(10, 1, '{5}, 0);
    sweep(10, 1, '{50}, 1);

    // Aborted sweep: the open dip closes at the end
    mags = {};
    for (int k = 0; k < 30; k++) mags.push_back((k > 25) ? 3 : 300);
    sweep(100, 60, mags, 0);

    for (int s = 0; s < SWEEPS; s++) begin
      points = $urandom_range(128, 1);
      sent = ($urandom_range(9) == 0) ? $urandom_range(points, 1) : points;
      level = $urandom_range(MAG_MAX);
      spread = ($urandom_range(4) == 0) ? MAG_MAX : $urandom_range(level / 4 + 1, 1);
      mags = {};
      for (int k = 0; k < sent; k++) begin
        mags.push_back(near(level, spread));
      end
      sweep(level, points, mags, $urandom_range(1) == 1);
    end

    while (expect_queue.size() != 0) @(negedge clk);
    repeat (3) @(negedge clk);
    compare(1'b0, held[0], "at the end");
    compare(1'b1, held[1], "at the end");

    $display("line_finder_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("line_finder_tb failed");
    end
    $finish;
  end

endmodule
