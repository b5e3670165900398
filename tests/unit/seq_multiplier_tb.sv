// Unit testbench of seq_multiplier at the three sizes the top uses.
module seq_multiplier_tb;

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

  // Solver, broadcast square and calibrator
  localparam int A_WIDTH [3] = '{48, 35, 37};
  localparam int B_WIDTH [3] = '{78, 36, 36};
  localparam int DIGITS [3] = '{13, 3, 9};

  logic                 start [3];
  logic                 done [3];
  logic signed [47:0]   factor_a [3];
  logic signed [77:0]   factor_b [3];
  logic signed [125:0]  product [3];
  logic signed [70:0]   product_square;
  logic signed [72:0]   product_calibration;

  seq_multiplier #(.A_WIDTH(48), .B_WIDTH(78), .DIGIT_WIDTH(6)) u_solver (
    .clk (clk), .rst_n (rst_n), .start (start[0]),
    .multiplicand (factor_a[0]), .multiplier (factor_b[0]),
    .done (done[0]), .product (product[0])
  );

  seq_multiplier #(.A_WIDTH(35), .B_WIDTH(36), .DIGIT_WIDTH(12)) u_square (
    .clk (clk), .rst_n (rst_n), .start (start[1]),
    .multiplicand (factor_a[1][34:0]), .multiplier (factor_b[1][35:0]),
    .done (done[1]), .product (product_square)
  );

  seq_multiplier #(.A_WIDTH(37), .B_WIDTH(36), .DIGIT_WIDTH(4)) u_calibration (
    .clk (clk), .rst_n (rst_n), .start (start[2]),
    .multiplicand (factor_a[2][36:0]), .multiplier (factor_b[2][35:0]),
    .done (done[2]), .product (product_calibration)
  );

  assign product[1] = 126'(product_square);
  assign product[2] = 126'(product_calibration);

  // ---------------------------------------------------------------
  // STIMULUS
  // ---------------------------------------------------------------

  function automatic logic signed [127:0] random_signed(int width);
    logic [127:0] value;
    value = {$urandom(), $urandom(), $urandom(), $urandom()};
    width = ($urandom_range(3) == 0) ? width : $urandom_range(width, 1);
    value = value & ((128'd1 << width) - 1);
    // Sign-extend from the chosen width
    if (value[width-1]) begin
      value = value | ~((128'd1 << width) - 1);
    end
    return signed'(value);
  endfunction

  task automatic multiply(int unit, logic signed [127:0] a, logic signed [127:0] b);
    logic signed [127:0] expect_product;
    logic signed [127:0] got;
    int                  cycles;
    expect_product = a * b;
    @(negedge clk);
    factor_a[unit] = 48'(a);
    factor_b[unit] = 78'(b);
    start[unit] = 1'b1;
    @(negedge clk);
    start[unit] = 1'b0;
    cycles = 1;
    while (!done[unit]) begin
      @(negedge clk);
      cycles++;
    end
    got = 128'(product[unit]);
    if (got !== expect_product) begin
      failed++;
      $error("unit %0d: %0d * %0d gave %0d, expected %0d", unit, a, b, got, expect_product);
    end else if (cycles != DIGITS[unit] + 1) begin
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
    logic signed [127:0] most_a;
    logic signed [127:0] least_a;
    logic signed [127:0] most_b;
    logic signed [127:0] least_b;
    for (int u = 0; u < 3; u++) begin
      start[u] = 1'b0;
      factor_a[u] = '0;
      factor_b[u] = '0;
    end
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int u = 0; u < 3; u++) begin
      most_a = (128'sd1 <<< (A_WIDTH[u] - 1)) - 1;
      least_a = -(128'sd1 <<< (A_WIDTH[u] - 1));
      most_b = (128'sd1 <<< (B_WIDTH[u] - 1)) - 1;
      least_b = -(128'sd1 <<< (B_WIDTH[u] - 1));
      multiply(u, least_a, least_b);
      multiply(u, least_a, most_b);
      multiply(u, most_a, least_b);
      multiply(u, most_a, most_b);
      multiply(u, -1, -1);
      multiply(u, 0, least_b);
      multiply(u, least_a, 1);
      for (int i = 0; i < RUNS; i++) begin
        multiply(u, random_signed(A_WIDTH[u]), random_signed(B_WIDTH[u]));
      end
    end

    $display("seq_multiplier_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("seq_multiplier_tb failed");
    end
    $finish;
  end

endmodule
