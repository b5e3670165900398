// Unit testbench of fit_accumulator against the fit rules.
module fit_accumulator_tb;

  localparam int REPLAYS = 60;

  logic        clk;
  logic        rst_n;
  logic        ref_start;
  logic        ref_valid;
  logic [6:0]  ref_point;
  logic        ref_window;
  logic        ref_last;
  logic [34:0] ref_x;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data0;
  logic [31:0] rd_data1;
  logic [1:0]  fit_sel;
  logic [41:0] fit_sum_y;
  logic [76:0] fit_sum_xy;
  logic        fit_done;

  fit_accumulator dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------
  // SWEEP BUFFER MODEL
  // ---------------------------------------------------------------

  // Two-cycle read, junk on the data lines in every other cycle
  logic [31:0] buffer [4][128];
  logic        read_enable [2];
  logic [7:0]  read_address [2];
  logic [31:0] junk0;
  logic [31:0] junk1;

  always @(posedge clk) begin
    read_enable[0] <= rd_en;
    read_address[0] <= rd_addr;
    read_enable[1] <= read_enable[0];
    read_address[1] <= read_address[0];
    junk0 <= $urandom;
    junk1 <= $urandom;
  end

  assign rd_data0 = read_enable[1] ? buffer[{1'b0, read_address[1][7]}][read_address[1][6:0]] : junk0;
  assign rd_data1 = read_enable[1] ? buffer[{1'b1, read_address[1][7]}][read_address[1][6:0]] : junk1;

  // ---------------------------------------------------------------
  // REFERENCE
  // ---------------------------------------------------------------

  logic signed [34:0] y      [4];
  logic signed [41:0] sum_y  [4];
  logic signed [76:0] sum_xy [4];

  int passed;
  int failed;

  task automatic check(logic condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  function automatic void reference_clear();
    for (int c = 0; c < 4; c++) begin
      y[c] = '0;
      sum_y[c] = '0;
      sum_xy[c] = '0;
    end
  endfunction

  function automatic void reference_point(int k, logic window, logic [34:0] x);
    logic signed [69:0] product;
    for (int c = 0; c < 4; c++) begin
      y[c] = y[c] + 35'(signed'(buffer[c][k]));
      if (window) begin
        product = 70'(signed'(x)) * 70'(y[c]);
        sum_y[c] = sum_y[c] + 42'(y[c]);
        sum_xy[c] = sum_xy[c] + 77'(product);
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // STIMULUS
  // ---------------------------------------------------------------

  function automatic void fill_buffer(int style);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 128; k++) begin
        if (style == 0) begin
          buffer[c][k] = 32'($urandom_range(0, 32'h0fffffff)) - 32'h08000000;
        end else if (style == 1) begin
          buffer[c][k] = (c % 2 == 0) ? 32'h7fffffff : 32'h80000000;
        end else begin
          buffer[c][k] = $urandom;
        end
      end
    end
  endfunction

  function automatic logic [34:0] pick_x(int style);
    int r;
    r = int'($urandom_range(0, 9));
    if (style == 1) begin
      return (r < 5) ? 35'h400000000 : 35'h3ffffffff;
    end else begin
      return {3'($urandom), 32'($urandom)};
    end
  endfunction

  // Points of one replay, cut off after abort_after points if that is below
  // the point count
  task automatic replay(int points, int abort_after, logic start_with_point);
    int          style;
    int          k_low;
    int          k_high;
    logic        window;
    logic [34:0] x;
    logic        seen_early;
    style = int'($urandom_range(0, 2));
    fill_buffer(style);
    k_low = int'($urandom_range(0, points - 1));
    k_high = int'($urandom_range(k_low, points - 1));
    reference_clear();
    seen_early = 1'b0;

    ref_start = 1'b1;
    for (int k = 0; k < points && k < abort_after; k++) begin
      if (k > 0 || !start_with_point) begin
        @(negedge clk);
        ref_start = 1'b0;
        repeat (int'($urandom_range(0, 3))) begin
          seen_early |= fit_done;
          @(negedge clk);
        end
      end
      seen_early |= fit_done && k > 0;
      window = k >= k_low && k <= k_high;
      x = pick_x(style);
      ref_valid = 1'b1;
      ref_point = 7'(k);
      ref_window = window;
      ref_last = k == points - 1;
      ref_x = x;
      reference_point(k, window, x);
      @(negedge clk);
      ref_start = 1'b0;
      ref_valid = 1'b0;
      ref_last = 1'b0;
      ref_point = 7'($urandom);
      ref_x = {3'($urandom), 32'($urandom)};
      repeat (2) begin
        seen_early |= fit_done;
        @(negedge clk);
      end
    end
    check(!seen_early, "fit_done before the last point");
    if (abort_after < points) begin
      repeat (int'($urandom_range(0, 12))) @(negedge clk);
      return;
    end

    // Done must rise with the final sums already on the outputs
    for (int n = 0; n < 40 && !fit_done; n++) begin
      @(negedge clk);
    end
    check(fit_done == 1'b1, "fit_done never rose");
    check(fit_sum_y == sum_y[fit_sel] && fit_sum_xy == sum_xy[fit_sel], "sums not final when fit_done rose");

    // Readout exactly three cycles after each change of fit_sel
    for (int n = 0; n < 8; n++) begin
      logic [1:0] old_sel;
      logic [1:0] new_sel;
      old_sel = fit_sel;
      new_sel = 2'($urandom);
      fit_sel = new_sel;
      @(negedge clk);
      @(negedge clk);
      check(fit_sum_y == sum_y[old_sel] && fit_sum_xy == sum_xy[old_sel], "readout changed early");
      @(negedge clk);
      check(fit_sum_y == sum_y[new_sel], $sformatf("Sy of channel %0d: got %0d expected %0d",
                                                   new_sel, signed'(fit_sum_y), sum_y[new_sel]));
      check(fit_sum_xy == sum_xy[new_sel], $sformatf("Sxy of channel %0d: got %0d expected %0d",
                                                     new_sel, signed'(fit_sum_xy), sum_xy[new_sel]));
      repeat (int'($urandom_range(0, 2))) @(negedge clk);
    end
    check(fit_done == 1'b1, "fit_done fell before ref_start");
  endtask

  initial begin
    int points;
    rst_n = 1'b0;
    ref_start = 1'b0;
    ref_valid = 1'b0;
    ref_point = '0;
    ref_window = 1'b0;
    ref_last = 1'b0;
    ref_x = '0;
    fit_sel = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int r = 0; r < REPLAYS; r++) begin
      points = r % 5 == 0 ? 128 : int'($urandom_range(1, 128));
      if (r % 3 == 2) begin
        replay(points, int'($urandom_range(0, points)), 1'b0);
      end
      replay(points, points, r % 4 == 1);
      repeat (int'($urandom_range(0, 5))) @(negedge clk);
    end

    // ref_start clears done at once
    ref_start = 1'b1;
    @(negedge clk);
    ref_start = 1'b0;
    check(fit_done == 1'b0, "fit_done stays after ref_start");

    $display("fit_accumulator_tb: %0d replays", REPLAYS);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fit_accumulator_tb failed");
    end
    $finish;
  end

endmodule
