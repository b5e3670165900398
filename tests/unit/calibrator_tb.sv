// Unit testbench of calibrator against the calibration rules.
module calibrator_tb;

  localparam int RUNS = 600;

  logic         clk;
  logic         rst_n;
  logic         cal_start;
  logic         cal_half;
  logic [7:0]   cal_points;
  logic         cal_dir;
  logic [3:0]   lf_count0;
  logic [3:0]   lf_count1;
  logic [119:0] lf_centre0;
  logic [119:0] lf_centre1;
  logic [3:0]   line_count;
  logic [255:0] line_freq;
  logic [31:0]  length_scale;
  logic         rb_rd_en;
  logic         rb_rd_half;
  logic [5:0]   rb_rd_addr;
  logic [63:0]  rb_rd_data;
  logic         cal_done;
  logic         cal_fail;
  logic [6:0]   cal_k_lo;
  logic [6:0]   cal_k_hi;
  logic [7:0]   cal_n;
  logic [31:0]  cal_length;
  logic [3:0]   cal_lines;

  calibrator dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int longest = 0;

  // ---------------------------------------------------------------
  // REFERENCE BUFFER
  // ---------------------------------------------------------------

  // Point k of a half is word k >> 1, low half for even k. Read data
  // appears two cycles after the read, as from ref_capture.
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
  // REFERENCE
  // ---------------------------------------------------------------

  typedef struct {
    logic        fail;
    logic [6:0]  k_lo;
    logic [6:0]  k_hi;
    logic [7:0]  n;
    logic [31:0] length;
    logic [3:0]  lines;
  } result_t;

  function automatic longint point_sum(logic half, int k);
    longint sum;
    sum = 0;
    for (int i = 0; i <= k; i++) begin
      sum = sum + longint'(signed'(diffs[half][i]));
      // Keep 35 bits, read as signed
      sum = sum & ((longint'(1) << 35) - 1);
      if (sum >= (longint'(1) << 34)) sum = sum - (longint'(1) << 35);
    end
    return sum;
  endfunction

  function automatic longint phase(logic half, int centre);
    longint x0;
    longint x1;
    int     i;
    int     f;
    i = centre >> 8;
    f = centre & 255;
    x0 = point_sum(half, i);
    if (f == 0) return x0;
    x1 = point_sum(half, i + 1);
    return x0 + (((x1 - x0) * f + 128) >>> 8);
  endfunction

  function automatic result_t reference(logic half);
    result_t      r;
    logic [3:0]   count_bits;
    logic [119:0] centre_bits;
    int           found;
    int           expected;
    int           first;
    int           last;
    int           k_lo;
    int           k_hi;
    longint       df;
    longint       dphi;
    logic [127:0] scaled;
    logic [127:0] length;
    count_bits = half ? lf_count1 : lf_count0;
    centre_bits = half ? lf_centre1 : lf_centre0;
    found = int'(count_bits);
    expected = int'(line_count);
    r = '{fail: 1'b1, k_lo: '0, k_hi: '0, n: '0, length: '0, lines: 4'(found)};
    if (found != expected || expected < 2 || expected > 8) return r;
    first = int'(centre_bits[14:0]);
    last = int'(centre_bits[15*(found-1) +: 15]);
    k_lo = (first + 255) >> 8;
    k_hi = last >> 8;
    if (k_hi - k_lo + 1 < 2) return r;
    df = longint'(line_freq[32*(expected-1) +: 32]) - longint'(line_freq[31:0]);
    df = (df < 0) ? -df : df;
    dphi = phase(half, last) - phase(half, first);
    dphi = (dphi < 0) ? -dphi : dphi;
    if (df == 0 || dphi == 0) return r;
    scaled = 128'(dphi) * 128'(length_scale) + 128'(df / 2);
    length = scaled / 128'(df);
    if (length >= (128'd1 << 32)) return r;
    r = '{fail: 1'b0, k_lo: 7'(k_lo), k_hi: 7'(k_hi), n: 8'(k_hi - k_lo + 1), length: 32'(length), lines: 4'(found)};
    return r;
  endfunction

  // ---------------------------------------------------------------
  // ONE CALIBRATION
  // ---------------------------------------------------------------

  task automatic calibrate(logic half, string name);
    result_t expect_result;
    int      cycles;
    expect_result = reference(half);
    @(negedge clk);
    cal_start = 1'b1;
    cal_half = half;
    cal_dir = 1'($urandom());
    cal_points = 8'($urandom());
    @(negedge clk);
    cal_start = 1'b0;
    cal_half = 1'($urandom());
    cycles = 1;
    while (!cal_done && cycles < 1000) begin
      @(negedge clk);
      cycles++;
    end
    longest = (cycles > longest) ? cycles : longest;
    repeat ($urandom_range(2)) @(negedge clk);
    if (!cal_done && cycles >= 1000) begin
      failed++;
      $error("%s: no cal_done", name);
    end else if (cal_fail !== expect_result.fail || cal_k_lo !== expect_result.k_lo ||
                 cal_k_hi !== expect_result.k_hi || cal_n !== expect_result.n ||
                 cal_length !== expect_result.length || cal_lines !== expect_result.lines) begin
      failed++;
      $error("%s: got fail %0b k %0d..%0d n %0d L %0d lines %0d, expected fail %0b k %0d..%0d n %0d L %0d lines %0d",
             name, cal_fail, cal_k_lo, cal_k_hi, cal_n, cal_length, cal_lines,
             expect_result.fail, expect_result.k_lo, expect_result.k_hi, expect_result.n,
             expect_result.length, expect_result.lines);
    end else begin
      passed++;
    end
  endtask

  // ---------------------------------------------------------------
  // STIMULUS
  // ---------------------------------------------------------------

  // Decimated differences as the partitions make them, or any 32 bits
  task automatic fill(logic half, bit realistic);
    for (int k = 0; k < 128; k++) begin
      diffs[half][k] = realistic ? 32'(signed'($urandom_range(32'h1000_0000)) - signed'(32'h0800_0000)) : $urandom();
    end
  endtask

  task automatic set_lines(logic half, int found, int centres[$]);
    logic [119:0] packed_centres;
    packed_centres = '0;
    foreach (centres[j]) begin
      if (j < 8) packed_centres[15*j +: 15] = 15'(centres[j]);
    end
    if (half) begin
      lf_count1 = 4'(found);
      lf_centre1 = packed_centres;
    end else begin
      lf_count0 = 4'(found);
      lf_centre0 = packed_centres;
    end
  endtask

  // Sorted centres inside a sweep of the given points
  function automatic void random_centres(int lines, int points, ref int centres[$]);
    centres = {};
    for (int j = 0; j < lines; j++) begin
      centres.push_back($urandom_range((points - 1) * 256));
    end
    centres.sort();
  endfunction

  task automatic set_freq(int index, int unsigned value);
    line_freq[32*index +: 32] = value;
  endtask

  // ---------------------------------------------------------------
  // RUN
  // ---------------------------------------------------------------

  initial begin
    int centres [$];
    int lines;
    int points;
    logic half;
    cal_start = 1'b0;
    cal_half = 1'b0;
    cal_points = '0;
    cal_dir = 1'b1;
    lf_count0 = '0;
    lf_count1 = '0;
    lf_centre0 = '0;
    lf_centre1 = '0;
    line_count = 4'd2;
    line_freq = '0;
    length_scale = 32'd142952;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    fill(0, 1);
    fill(1, 0);
    set_freq(0, 32'd1000000);
    set_freq(1, 32'd1750000);

    // Two lines, window of exactly two points and of one point
    set_lines(0, 2, '{256, 512});
    calibrate(0, "window of two");
    set_lines(0, 2, '{256, 511});
    calibrate(0, "window of one");
    set_lines(0, 2, '{300, 511});
    calibrate(0, "empty window");

    // Line counts that fail
    line_count = 4'd2;
    set_lines(0, 3, '{300, 2000, 9000});
    calibrate(0, "count differs");
    line_count = 4'd1;
    set_lines(0, 1, '{3000});
    calibrate(0, "one line");
    line_count = 4'd0;
    centres = {};
    set_lines(0, 0, centres);
    calibrate(0, "no line");
    line_count = 4'd9;
    set_lines(0, 9, '{100, 200, 300, 400, 500, 600, 700, 800, 900});
    calibrate(0, "nine lines");
    line_count = 4'd10;
    set_lines(0, 10, '{100, 2000, 3000, 4000, 5000, 6000, 7000, 8000});
    calibrate(0, "ten lines");

    // Equal frequencies
    line_count = 4'd2;
    set_freq(1, 32'd1000000);
    set_lines(1, 2, '{1000, 20000});
    calibrate(1, "no frequency span");
    set_freq(1, 32'd1750000);

    // Flat reference phase
    for (int k = 0; k < 128; k++) diffs[0][k] = '0;
    set_lines(0, 2, '{1000, 20000});
    calibrate(0, "no phase span");

    // L_ref at and past 2^32: df = 1, LENGTH_SCALE = 1, dphi = -(D_1 + D_2)
    set_freq(0, 32'd5);
    set_freq(1, 32'd6);
    length_scale = 32'd1;
    diffs[0][1] = 32'h8000_0000;
    diffs[0][2] = 32'h8000_0001;
    set_lines(0, 2, '{0, 512});
    calibrate(0, "largest L_ref");
    diffs[0][2] = 32'h8000_0000;
    calibrate(0, "L_ref of 2^32");

    // Ties: (d f + 128) >>> 8 with d f = +-128, and dphi * LS + df / 2 on a half
    set_freq(1, 32'd7);
    diffs[0][1] = 32'd1;
    diffs[0][2] = 32'hFFFF_FFFF;
    diffs[0][3] = 32'hFFFF_FFFF;
    set_lines(0, 2, '{128, 640});
    calibrate(0, "phase ties");
    diffs[0][4] = 32'd7;
    set_lines(0, 2, '{768, 1024});
    calibrate(0, "length tie");

    // Lines at the first and last point of a full sweep
    fill(0, 1);
    set_freq(0, 32'd1000000);
    set_freq(1, 32'd1750000);
    length_scale = 32'd142952;
    set_lines(0, 2, '{0, 127 * 256});
    calibrate(0, "lines at both ends");

    // Down-sweep with frequencies in falling order
    line_count = 4'd3;
    set_freq(0, 32'd2000000);
    set_freq(2, 32'd1200000);
    set_lines(1, 3, '{2500, 9000, 17000});
    cal_dir = 1'b0;
    calibrate(1, "down-sweep");

    for (int i = 0; i < RUNS; i++) begin
      half = 1'($urandom());
      points = $urandom_range(128, 2);
      lines = $urandom_range(8, 2);
      fill(half, $urandom_range(3) != 0);
      random_centres(lines, points, centres);
      line_count = 4'(lines);
      if ($urandom_range(9) == 0) begin
        line_count = 4'($urandom_range(15));
      end
      set_lines(half, lines, centres);
      for (int j = 0; j < 8; j++) set_freq(j, $urandom());
      if ($urandom_range(9) == 0) set_freq(lines - 1, line_freq[31:0]);
      length_scale = ($urandom_range(3) == 0) ? $urandom() : $urandom_range(1000000);
      calibrate(half, "random");
    end

    $display("calibrator_tb: %0d passed, %0d failed, longest calibration %0d cycles", passed, failed, longest);
    if (failed != 0) begin
      $error("calibrator_tb failed");
    end
    $finish;
  end

endmodule
