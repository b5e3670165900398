// Unit testbench of ref_broadcast: point timing, reference sums and window sums.
module ref_broadcast_tb;

  localparam int RUNS = 150;

  logic               clk;
  logic               rst_n;
  logic               bc_start;
  logic               bc_half;
  logic [7:0]         bc_points;
  logic [6:0]         bc_k_lo;
  logic [6:0]         bc_k_hi;
  logic               rb_rd_en;
  logic               rb_rd_half;
  logic [5:0]         rb_rd_addr;
  logic [63:0]        rb_rd_data;
  logic               ref_start;
  logic               ref_half;
  logic               ref_valid;
  logic [6:0]         ref_point;
  logic               ref_window;
  logic               ref_last;
  logic signed [34:0] ref_x;
  logic               bc_done;
  logic signed [41:0] bc_sum_x;
  logic signed [76:0] bc_sum_xx;

  ref_broadcast dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  // ---------------------------------------------------------------
  // REFERENCE BUFFER
  // ---------------------------------------------------------------

  logic [31:0] diffs [2][128];
  logic [63:0] read_stage;

  always @(posedge clk) begin
    if (rb_rd_en) begin
      read_stage <= {diffs[rb_rd_half][2*rb_rd_addr+1], diffs[rb_rd_half][2*rb_rd_addr]};
    end
    rb_rd_data <= read_stage;
    if (!rb_rd_en && (rb_rd_half !== 1'b0 || rb_rd_addr !== '0)) begin
      failed++;
      $error("read port not idle at 0");
    end
  end

  // ---------------------------------------------------------------
  // ONE BROADCAST
  // ---------------------------------------------------------------

  task automatic check(bit condition, string message);
    if (!condition) begin
      failed++;
      $error("%s", message);
    end else begin
      passed++;
    end
  endtask

  task automatic broadcast(logic half, int points_register, int k_lo, int k_hi, string name);
    int                  points;
    longint              x;
    longint              sum_x;
    logic signed [127:0] sum_xx;
    logic signed [127:0] square;
    int                  cycle;
    int                  next_point;
    int                  last_valid;
    bit                  done_seen;
    points = (points_register == 0 || points_register > 128) ? 128 : points_register;

    @(negedge clk);
    bc_start = 1'b1;
    bc_half = half;
    bc_points = 8'(points_register);
    bc_k_lo = 7'(k_lo);
    bc_k_hi = 7'(k_hi);
    @(negedge clk);
    bc_start = 1'b0;
    bc_half = 1'($urandom());
    bc_points = 8'($urandom());
    bc_k_lo = 7'($urandom());
    bc_k_hi = 7'($urandom());

    // ref_start in the first cycle after bc_start
    check(ref_start === 1'b1 && ref_half === half, {name, ": ref_start"});

    x = 0;
    sum_x = 0;
    sum_xx = '0;
    next_point = 0;
    last_valid = 0;
    done_seen = 0;
    for (cycle = 1; cycle < 4 * points + 20 && !done_seen; cycle++) begin
      if (cycle > 1) begin
        check(ref_start === 1'b0, {name, ": ref_start longer than a cycle"});
      end
      if (ref_valid) begin
        x = x + longint'(signed'(diffs[half][next_point]));
        x = x & ((longint'(1) << 35) - 1);
        if (x >= (longint'(1) << 34)) x = x - (longint'(1) << 35);
        check(next_point < points, {name, ": too many points"});
        check(cycle == 5 + 4 * next_point, $sformatf("%s: point %0d in cycle %0d", name, next_point, cycle));
        check(ref_point === 7'(next_point) && ref_x === 35'(x) && ref_half === half &&
              ref_window === (next_point >= k_lo && next_point <= k_hi) &&
              ref_last === (next_point == points - 1),
              $sformatf("%s: point %0d got k %0d x %0d window %0b last %0b, expected x %0d",
                        name, next_point, ref_point, ref_x, ref_window, ref_last, x));
        if (next_point >= k_lo && next_point <= k_hi) begin
          sum_x += x;
          square = 128'(x) * 128'(x);
          sum_xx += square;
        end
        next_point++;
        last_valid = cycle;
      end
      if (bc_done) begin
        done_seen = 1;
        check(next_point == points, {name, ": bc_done before the last point"});
        check(bc_sum_x === 42'(sum_x) && bc_sum_xx === 77'(sum_xx),
              $sformatf("%s: sums %0d %0d, expected %0d %0d", name, bc_sum_x, bc_sum_xx, sum_x, sum_xx));
        check(cycle == last_valid + 5, $sformatf("%s: bc_done %0d cycles after the last point", name, cycle - last_valid));
      end
      @(negedge clk);
    end
    check(done_seen, {name, ": no bc_done"});

    // Sums hold after the broadcast
    repeat ($urandom_range(6)) @(negedge clk);
    check(bc_done === 1'b0 && ref_valid === 1'b0 && bc_sum_x === 42'(sum_x) && bc_sum_xx === 77'(sum_xx),
          {name, ": sums not held"});
  endtask

  // ---------------------------------------------------------------
  // RUN
  // ---------------------------------------------------------------

  initial begin
    int lo;
    int hi;
    bc_start = 1'b0;
    bc_half = 1'b0;
    bc_points = '0;
    bc_k_lo = '0;
    bc_k_hi = '0;
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 128; k++) diffs[h][k] = $urandom();
    end
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    broadcast(0, 0, 0, 127, "128 points, full window");
    broadcast(1, 200, 5, 100, "over 128 points");
    broadcast(0, 1, 0, 0, "one point");
    broadcast(1, 2, 1, 1, "window on the last point");
    broadcast(0, 40, 20, 10, "empty window");

    // Largest magnitudes: x runs through -2^34 and 2^34 - 1
    for (int k = 0; k < 128; k++) diffs[0][k] = (k < 16) ? 32'h8000_0000 : (k < 32) ? 32'h7FFF_FFFF : 32'h8000_0000;
    broadcast(0, 128, 0, 127, "largest values");

    for (int i = 0; i < RUNS; i++) begin
      for (int k = 0; k < 128; k++) diffs[i % 2][k] = ($urandom_range(1) == 1) ? $urandom() : $urandom_range(32'h0100_0000);
      lo = $urandom_range(127);
      hi = $urandom_range(127, lo);
      broadcast(1'(i % 2), $urandom_range(128, 1), lo, hi, "random");
    end

    $display("ref_broadcast_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("ref_broadcast_tb failed");
    end
    $finish;
  end

endmodule
