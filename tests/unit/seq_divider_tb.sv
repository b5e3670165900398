// Unit testbench of seq_divider at the three sizes the top uses.
module seq_divider_tb;

  localparam int RUNS = 3000;

  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  // ---------------------------------------------------------------
  // DEVICES
  // ---------------------------------------------------------------

  // Line centroid, reference length and channel ratio
  logic         start [3];
  logic         busy [3];
  logic         done [3];
  logic         overflow [3];
  logic [109:0] numerator [3];
  logic [84:0]  denominator [3];
  logic [46:0]  quotient [3];

  localparam int NUM_WIDTH [3] = '{46, 67, 110};
  localparam int DEN_WIDTH [3] = '{31, 32, 85};
  localparam int QUO_WIDTH [3] = '{15, 32, 47};

  logic [14:0] quotient_centroid;
  logic [31:0] quotient_length;

  seq_divider #(.NUM_WIDTH(46), .DEN_WIDTH(31), .QUO_WIDTH(15)) u_centroid (
    .clk (clk), .rst_n (rst_n), .start (start[0]),
    .numerator (numerator[0][45:0]), .denominator (denominator[0][30:0]),
    .busy (busy[0]), .done (done[0]), .overflow (overflow[0]), .quotient (quotient_centroid)
  );

  seq_divider #(.NUM_WIDTH(67), .DEN_WIDTH(32), .QUO_WIDTH(32)) u_length (
    .clk (clk), .rst_n (rst_n), .start (start[1]),
    .numerator (numerator[1][66:0]), .denominator (denominator[1][31:0]),
    .busy (busy[1]), .done (done[1]), .overflow (overflow[1]), .quotient (quotient_length)
  );

  seq_divider #(.NUM_WIDTH(110), .DEN_WIDTH(85), .QUO_WIDTH(47)) u_ratio (
    .clk (clk), .rst_n (rst_n), .start (start[2]),
    .numerator (numerator[2]), .denominator (denominator[2]),
    .busy (busy[2]), .done (done[2]), .overflow (overflow[2]), .quotient (quotient[2])
  );

  assign quotient[0] = 47'(quotient_centroid);
  assign quotient[1] = 47'(quotient_length);

  // ---------------------------------------------------------------
  // STIMULUS
  // ---------------------------------------------------------------

  function automatic logic [127:0] random_wide(int width);
    logic [127:0] value;
    value = {$urandom(), $urandom(), $urandom(), $urandom()};
    // Bias towards short operands so that both outcomes are common
    width = ($urandom_range(3) == 0) ? width : $urandom_range(width, 1);
    return (width >= 128) ? value : (value & ((128'd1 << width) - 1));
  endfunction

  task automatic divide(int unit, logic [127:0] num, logic [127:0] den);
    logic [127:0] expect_q;
    logic         expect_over;
    int           cycles;
    num = num & ((128'd1 << NUM_WIDTH[unit]) - 1);
    den = den & ((128'd1 << DEN_WIDTH[unit]) - 1);
    expect_over = (den == '0) || ((num >> QUO_WIDTH[unit]) >= den);
    expect_q = (den == '0) ? '0 : num / den;
    @(negedge clk);
    numerator[unit] = 110'(num);
    denominator[unit] = 85'(den);
    start[unit] = 1'b1;
    @(negedge clk);
    start[unit] = 1'b0;
    cycles = 1;
    while (!done[unit]) begin
      @(negedge clk);
      cycles++;
    end
    if (overflow[unit] !== expect_over || (!expect_over && 128'(quotient[unit]) !== expect_q)) begin
      failed++;
      $error("unit %0d: %0d / %0d gave q %0d overflow %0b, expected %0d overflow %0b",
             unit, num, den, quotient[unit], overflow[unit], expect_q, expect_over);
    end else if (!expect_over && cycles != QUO_WIDTH[unit] + 2) begin
      failed++;
      $error("unit %0d: took %0d cycles", unit, cycles);
    end else begin
      passed++;
    end
  endtask

  // ---------------------------------------------------------------
  // RUN
  // ---------------------------------------------------------------

  initial begin
    logic [127:0] num;
    logic [127:0] den;
    logic [127:0] limit;
    for (int u = 0; u < 3; u++) begin
      start[u] = 1'b0;
      numerator[u] = '0;
      denominator[u] = '0;
    end
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int u = 0; u < 3; u++) begin
      // Boundaries: zero divisor, largest quotient, first overflow
      den = (128'd1 << DEN_WIDTH[u]) - 1;
      limit = den << QUO_WIDTH[u];
      divide(u, 128'd5, '0);
      divide(u, limit - 1, den);
      divide(u, limit, den);
      divide(u, '0, 128'd1);
      divide(u, (128'd1 << QUO_WIDTH[u]) - 1, 128'd1);
      divide(u, 128'd1 << QUO_WIDTH[u], 128'd1);
      divide(u, (128'd1 << NUM_WIDTH[u]) - 1, den);

      for (int i = 0; i < RUNS; i++) begin
        num = random_wide(NUM_WIDTH[u]);
        den = random_wide(DEN_WIDTH[u]);
        divide(u, num, den);
      end
    end

    $display("seq_divider_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("seq_divider_tb failed");
    end
    $finish;
  end

endmodule
