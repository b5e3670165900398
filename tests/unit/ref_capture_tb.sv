// Unit testbench of ref_capture with its line finder and both reference halves.
module ref_capture_tb;

  localparam int SWEEPS = 60;

  logic         clk;
  logic         rst_n;
  logic         cap_start;
  logic         cap_half;
  logic [7:0]   cap_points;
  logic [3:0]   ref_channel;
  logic [3:0]   gas_channel;
  logic [22:0]  threshold;
  logic         cap_end;
  logic [3:0]   dec_valid;
  logic [7:0]   dec_channel;
  logic [27:0]  dec_point;
  logic [127:0] dec_diff;
  logic [91:0]  dec_mag;
  logic         lines_done;
  logic [3:0]   lf_count0;
  logic [3:0]   lf_count1;
  logic [119:0] lf_centre0;
  logic [119:0] lf_centre1;
  logic         rb_rd_en;
  logic         rb_rd_half;
  logic [5:0]   rb_rd_addr;
  logic [63:0]  rb_rd_data;

  ref_capture dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int longest = 0;

  // ---------------------------------------------------------------
  // REFERENCE
  // ---------------------------------------------------------------

  typedef struct {
    logic [3:0]   count;
    logic [119:0] centres;
  } lines_t;

  function automatic lines_t reference(int unsigned level, int unsigned mags[$]);
    lines_t result;
    longint weight_sum;
    longint moment_sum;
    longint weight;
    int     dips;
    bit     open;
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

  // Reference words as written, per half and point
  logic [31:0] stored [2][128];
  bit          written [2][128];
  lines_t      held [2];

  task automatic compare_lines(logic half, lines_t expect_lines, string when);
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

  // ---------------------------------------------------------------
  // PARTITION STREAMS
  // ---------------------------------------------------------------

  int unsigned gas_mags [$];
  int          gas_select;
  int          ref_select;
  logic        half;

  // Each partition sends its four channels' points in point order, with
  // gaps that keep one channel's points at least 20 cycles apart.
  task automatic stream(int p, int sent, int unsigned level);
    logic [31:0] diff;
    logic [22:0] mag;
    int          spread;
    spread = $urandom_range(level / 4 + 1, 1);
    for (int k = 0; k < sent; k++) begin
      for (int c = 0; c < 4; c++) begin
        diff = $urandom();
        mag = 23'($urandom_range(level + spread, (level > spread) ? level - spread : 0));
        @(negedge clk);
        dec_valid[p] = 1'b1;
        dec_channel[2*p +: 2] = 2'(c);
        dec_point[7*p +: 7] = 7'(k);
        dec_diff[32*p +: 32] = diff;
        dec_mag[23*p +: 23] = mag;
        if (4 * p + c == ref_select) begin
          stored[half][k] = diff;
          written[half][k] = 1;
        end
        if (4 * p + c == gas_select) begin
          gas_mags.push_back(int'(mag));
        end
        @(negedge clk);
        dec_valid[p] = 1'b0;
        dec_channel[2*p +: 2] = 2'($urandom());
        dec_point[7*p +: 7] = 7'($urandom());
        dec_diff[32*p +: 32] = $urandom();
        repeat ($urandom_range(8, 4)) @(negedge clk);
      end
    end
  endtask

  // ---------------------------------------------------------------
  // READ PORT
  // ---------------------------------------------------------------

  // Reads all 64 words of a half in random order with random gaps. The
  // word of a read is checked two cycles after it was issued.
  task automatic read_half(logic read_half_select);
    int          order [64];
    logic [63:0] expect_word [$];
    logic [63:0] expect_mask [$];
    int          issued;
    int          address;
    for (int i = 0; i < 64; i++) order[i] = i;
    order.shuffle();
    issued = 0;
    for (int cycle = 0; issued < 64 || expect_mask.size() != 0; cycle++) begin
      @(negedge clk);
      if (expect_word.size() == 2 || issued == 64) begin
        if ((rb_rd_data & expect_mask[0]) !== (expect_word[0] & expect_mask[0])) begin
          failed++;
          $error("read of half %0d: got %h, expected %h under mask %h",
                 read_half_select, rb_rd_data, expect_word[0], expect_mask[0]);
        end else if (expect_mask[0] != '0) begin
          passed++;
        end
        void'(expect_word.pop_front());
        void'(expect_mask.pop_front());
      end
      if (issued < 64 && $urandom_range(3) != 0) begin
        address = order[issued];
        rb_rd_en = 1'b1;
        rb_rd_half = read_half_select;
        rb_rd_addr = 6'(address);
        expect_word.push_back({stored[read_half_select][2*address+1], stored[read_half_select][2*address]});
        expect_mask.push_back({{32{written[read_half_select][2*address+1]}}, {32{written[read_half_select][2*address]}}});
        issued++;
      end else begin
        rb_rd_en = 1'b0;
        rb_rd_half = 1'($urandom());
        rb_rd_addr = 6'($urandom());
        if (issued < 64) begin
          expect_word.push_back('0);
          expect_mask.push_back('0);
        end
      end
    end
    rb_rd_en = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // SWEEP
  // ---------------------------------------------------------------

  task automatic sweep(int points_register, bit read_other);
    int          points;
    int          sent [4];
    int unsigned level;
    lines_t      expect_lines;
    int          wait_cycles;
    points = (points_register == 0 || points_register > 128) ? 128 : points_register;
    ref_select = $urandom_range(15);
    gas_select = ($urandom_range(3) == 0) ? (ref_select ^ 1) : $urandom_range(15);
    level = $urandom_range(32'h7FFFFF);
    for (int p = 0; p < 4; p++) begin
      // One sweep in eight has a partition stop early
      sent[p] = ($urandom_range(7) == 0) ? $urandom_range(points) : points;
    end
    for (int k = 0; k < 128; k++) written[half][k] = 0;
    gas_mags = {};

    @(negedge clk);
    cap_start = 1'b1;
    cap_half = half;
    cap_points = 8'(points_register);
    ref_channel = 4'(ref_select);
    gas_channel = 4'(gas_select);
    threshold = 23'(level);
    @(negedge clk);
    cap_start = 1'b0;
    cap_half = 1'($urandom());
    ref_channel = 4'($urandom());
    gas_channel = 4'($urandom());
    threshold = 23'($urandom());

    fork
      stream(0, sent[0], level);
      stream(1, sent[1], level);
      stream(2, sent[2], level);
      stream(3, sent[3], level);
      if (read_other) read_half(~half);
    join

    repeat ($urandom_range(3, 1)) @(negedge clk);
    cap_end = 1'b1;
    @(negedge clk);
    cap_end = 1'b0;
    expect_lines = reference(level, gas_mags);

    fork
      begin
        wait_cycles = 0;
        while (!lines_done) begin
          @(negedge clk);
          wait_cycles++;
        end
        longest = (wait_cycles > longest) ? wait_cycles : longest;
        @(negedge clk);
      end
      begin
        repeat (200) @(negedge clk);
        failed++;
        $error("no lines_done");
      end
    join_any
    disable fork;
    compare_lines(half, expect_lines, "at lines_done");
    compare_lines(~half, held[~half], "other half");

    // A late point of the reference channel after cap_end must not be stored
    @(negedge clk);
    dec_valid[ref_select / 4] = 1'b1;
    dec_channel[2*(ref_select/4) +: 2] = 2'(ref_select % 4);
    dec_point[7*(ref_select/4) +: 7] = 7'($urandom_range(points - 1));
    dec_diff[32*(ref_select/4) +: 32] = $urandom();
    @(negedge clk);
    dec_valid = '0;
    held[half] = expect_lines;
    half = ~half;
  endtask

  // ---------------------------------------------------------------
  // RUN
  // ---------------------------------------------------------------

  initial begin
    cap_start = 1'b0;
    cap_half = 1'b0;
    cap_points = '0;
    ref_channel = '0;
    gas_channel = '0;
    threshold = '0;
    cap_end = 1'b0;
    dec_valid = '0;
    dec_channel = '0;
    dec_point = '0;
    dec_diff = '0;
    dec_mag = '0;
    rb_rd_en = 1'b0;
    rb_rd_half = 1'b0;
    rb_rd_addr = '0;
    half = 1'b0;
    held[0] = '{count: '0, centres: '0};
    held[1] = '{count: '0, centres: '0};
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Points stray before the first sweep
    @(negedge clk);
    dec_valid = 4'hF;
    @(negedge clk);
    dec_valid = 4'h0;

    // SWEEP_POINTS of 0 and over 128 act as 128
    sweep(0, 0);
    sweep(200, 1);
    sweep(1, 1);
    for (int s = 0; s < SWEEPS; s++) begin
      sweep($urandom_range(128, 1), 1);
    end
    read_half(~half);
    read_half(half);

    $display("ref_capture_tb: %0d passed, %0d failed, lines_done at most %0d cycles after cap_end", passed, failed, longest);
    if (failed != 0) begin
      $error("ref_capture_tb failed");
    end
    $finish;
  end

endmodule
