// Unit testbench of ls_solver against the solver rules.
module ls_solver_tb;

  localparam int RUNS = 60;
  localparam int FIT_DELAY = 5;

  logic               clk;
  logic               rst_n;
  logic               sv_start;
  logic [7:0]         sv_n;
  logic signed [41:0] sv_sum_x;
  logic signed [76:0] sv_sum_xx;
  logic [31:0]        sv_length;
  logic [1:0]         fit_sel;
  logic [167:0]       fit_sum_y;
  logic [307:0]       fit_sum_xy;
  logic               sv_len_valid;
  logic [3:0]         sv_len_channel;
  logic [31:0]        sv_len_value;
  logic               sv_len_flag;
  logic               sv_done;
  logic               sv_fail;

  ls_solver dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int longest = 0;

  // ---------------------------------------------------------------
  // PARTITION FIT SUMS
  // ---------------------------------------------------------------

  // Sums of channel fit_sel appear FIT_DELAY cycles after it changes,
  // the latest that the partition and the top register stage allow.
  logic signed [41:0] sum_y [16];
  logic signed [76:0] sum_xy [16];
  logic [1:0]         sel_delay [FIT_DELAY];

  always @(posedge clk) begin
    sel_delay[0] <= fit_sel;
    for (int i = 1; i < FIT_DELAY; i++) sel_delay[i] <= sel_delay[i-1];
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fit_sum_y[42*p +: 42] = sum_y[4*p + int'(sel_delay[FIT_DELAY-1])];
      fit_sum_xy[77*p +: 77] = sum_xy[4*p + int'(sel_delay[FIT_DELAY-1])];
    end
  end

  // ---------------------------------------------------------------
  // REFERENCE
  // ---------------------------------------------------------------

  typedef logic signed [159:0] wide_t;

  function automatic wide_t denominator();
    return wide_t'(sv_n) * wide_t'(sv_sum_xx) - wide_t'(sv_sum_x) * wide_t'(sv_sum_x);
  endfunction

  function automatic void reference(int ch, output logic flag, output logic [31:0] value);
    wide_t num;
    wide_t den;
    wide_t magnitude;
    wide_t q;
    wide_t l;
    num = wide_t'(sv_n) * wide_t'(sum_xy[ch]) - wide_t'(sv_sum_x) * wide_t'(sum_y[ch]);
    den = denominator();
    magnitude = (num < 0) ? -num : num;
    q = ((magnitude <<< 24) + (den >>> 1)) / den;
    l = (q * wide_t'(sv_length) + (wide_t'(1) <<< 23)) >>> 24;
    flag = (q >= (wide_t'(1) <<< 47)) || (l >= (wide_t'(1) <<< 31));
    value = flag ? 32'd0 : (num < 0) ? 32'(-l) : 32'(l);
  endfunction

  // ---------------------------------------------------------------
  // ONE SOLVE
  // ---------------------------------------------------------------

  task automatic solve_sweep(string name);
    logic        expect_flag;
    logic [31:0] expect_value;
    bit          expect_fail;
    int          channel;
    int          cycles;
    expect_fail = (denominator() <= 0);
    @(negedge clk);
    sv_start = 1'b1;
    @(negedge clk);
    sv_start = 1'b0;
    channel = 0;
    cycles = 1;
    while (!sv_done && cycles < 5000) begin
      if (sv_len_valid) begin
        reference(channel, expect_flag, expect_value);
        if (expect_fail || sv_len_channel !== 4'(channel) || sv_len_flag !== expect_flag ||
            sv_len_value !== expect_value) begin
          failed++;
          $error("%s: channel %0d got ch %0d flag %0b value %0d, expected flag %0b value %0d (fail %0b)",
                 name, channel, sv_len_channel, sv_len_flag, signed'(sv_len_value),
                 expect_flag, signed'(expect_value), expect_fail);
        end else begin
          passed++;
        end
        channel++;
      end
      @(negedge clk);
      cycles++;
    end
    longest = (cycles > longest) ? cycles : longest;
    if (!sv_done || sv_fail !== expect_fail || channel != (expect_fail ? 0 : 16)) begin
      failed++;
      $error("%s: done %0b fail %0b after %0d channels, expected fail %0b", name, sv_done, sv_fail, channel, expect_fail);
    end else begin
      passed++;
    end
    repeat ($urandom_range(3)) @(negedge clk);
    if (sv_fail !== expect_fail) begin
      failed++;
      $error("%s: sv_fail not held", name);
    end
  endtask

  // ---------------------------------------------------------------
  // STIMULUS
  // ---------------------------------------------------------------

  function automatic logic [127:0] random_bits(int width);
    logic [127:0] value;
    value = {$urandom(), $urandom(), $urandom(), $urandom()};
    return value & ((128'd1 << width) - 1);
  endfunction

  // Sums of a real fit: common window x_k, per channel y_k = r x_k + c + noise
  task automatic fit_data(int points, int x_bits, int y_bits);
    longint x [128];
    longint sx;
    logic signed [127:0] sxx;
    longint y;
    longint ratio;
    longint offset;
    longint sy;
    logic signed [127:0] sxy;
    sx = 0;
    sxx = '0;
    for (int k = 0; k < points; k++) begin
      x[k] = longint'(random_bits(x_bits)) - (longint'(1) << (x_bits - 1));
      sx += x[k];
      sxx += 128'(x[k]) * 128'(x[k]);
    end
    sv_n = 8'(points);
    sv_sum_x = 42'(sx);
    sv_sum_xx = 77'(sxx);
    for (int ch = 0; ch < 16; ch++) begin
      ratio = longint'($urandom_range(32'h0004_0000)) - longint'(32'h0002_0000);
      offset = longint'(random_bits(y_bits)) - (longint'(1) << (y_bits - 1));
      sy = 0;
      sxy = '0;
      for (int k = 0; k < points; k++) begin
        y = (x[k] * ratio) / 65536 + offset + longint'($urandom_range(2000)) - 1000;
        y = (y >= (longint'(1) << 34)) ? (longint'(1) << 34) - 1 : (y < -(longint'(1) << 34)) ? -(longint'(1) << 34) : y;
        sy += y;
        sxy += 128'(x[k]) * 128'(y);
      end
      sum_y[ch] = 42'(sy);
      sum_xy[ch] = 77'(sxy);
    end
  endtask

  // Unrelated sums of any width, which may give den <= 0
  task automatic raw_data();
    sv_n = 8'($urandom_range(128, 1));
    sv_sum_x = 42'(signed'(random_bits($urandom_range(42, 1))));
    sv_sum_xx = 77'(random_bits($urandom_range(76, 1)));
    for (int ch = 0; ch < 16; ch++) begin
      sum_y[ch] = 42'(signed'(random_bits($urandom_range(42, 1))));
      sum_xy[ch] = 77'(signed'(random_bits($urandom_range(77, 1))));
    end
  endtask

  // Two points x = 0 and x = 2, channel y = (0, y1): q = y1 * 2^23 exactly
  task automatic two_points(longint x1, longint y1 [16]);
    sv_n = 8'd2;
    sv_sum_x = 42'(x1);
    sv_sum_xx = 77'(x1 * x1);
    for (int ch = 0; ch < 16; ch++) begin
      sum_y[ch] = 42'(y1[ch]);
      sum_xy[ch] = 77'(x1 * y1[ch]);
    end
  endtask

  // ---------------------------------------------------------------
  // RUN
  // ---------------------------------------------------------------

  initial begin
    longint y1 [16];
    sv_start = 1'b0;
    sv_length = 32'd123456789;
    for (int i = 0; i < FIT_DELAY; i++) sel_delay[i] = '0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // den = 0: one point, and equal x
    fit_data(1, 30, 30);
    solve_sweep("one point");
    sv_n = 8'd3;
    sv_sum_x = 42'd15;
    sv_sum_xx = 77'd75;
    solve_sweep("equal x");

    // Ratios of +-0.5 and +-1 with L_ref around 2^31: ties and the flag on l
    for (int ch = 0; ch < 16; ch++) y1[ch] = ch[0] ? -1 : 1;
    for (int ch = 8; ch < 16; ch++) y1[ch] = ch[0] ? -2 : 2;
    two_points(2, y1);
    sv_length = 32'h7FFF_FFFF;
    solve_sweep("half and whole ratio, L_ref 2^31 - 1");
    sv_length = 32'h8000_0000;
    solve_sweep("half and whole ratio, L_ref 2^31");
    sv_length = 32'd1001;
    solve_sweep("half ratio, odd L_ref");

    // q at and past 2^47: x = (0, 1), y1 = +-(2^23 - 1), +-2^23
    for (int ch = 0; ch < 16; ch++) y1[ch] = ch[0] ? -((longint'(1) << 23) - 1) : (longint'(1) << 23) - 1;
    for (int ch = 8; ch < 16; ch++) y1[ch] = ch[0] ? -(longint'(1) << 23) : (longint'(1) << 23);
    two_points(1, y1);
    sv_length = 32'd1;
    solve_sweep("q at 2^47");

    // Tie in q: den = 2^25 and odd Sxy
    sv_n = 8'd1;
    sv_sum_x = '0;
    sv_sum_xx = 77'(longint'(1) << 25);
    for (int ch = 0; ch < 16; ch++) begin
      y1[ch] = 2 * longint'($urandom_range(1000)) + 1;
      if (ch[0]) y1[ch] = -y1[ch];
      sum_y[ch] = 42'($urandom());
      sum_xy[ch] = 77'(y1[ch]);
    end
    sv_length = 32'd33554432;
    solve_sweep("q tie");

    for (int i = 0; i < RUNS; i++) begin
      sv_length = ($urandom_range(3) == 0) ? $urandom() : $urandom_range(32'h1000_0000);
      if ($urandom_range(3) == 0) begin
        raw_data();
      end else begin
        fit_data($urandom_range(128, 2), $urandom_range(35, 2), $urandom_range(35, 2));
      end
      solve_sweep("random");
    end

    $display("ls_solver_tb: %0d passed, %0d failed, longest solve %0d cycles", passed, failed, longest);
    if (failed != 0) begin
      $error("ls_solver_tb failed");
    end
    $finish;
  end

endmodule
