// Unit testbench of cordic_vector against the vectoring rules.
module cordic_vector_tb;

  localparam int LATENCY = 9;
  localparam int SAMPLES = 40000;

  logic        clk;
  logic        rst_n;
  logic        fir_valid;
  logic [1:0]  fir_channel;
  logic [15:0] fir_x;
  logic [20:0] fir_y;
  logic        cor_valid;
  logic [1:0]  cor_channel;
  logic [13:0] cor_phase;
  logic [15:0] cor_mag;

  cordic_vector dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------
  // REFERENCE
  // ---------------------------------------------------------------

  localparam longint ANGLE [16] = '{
    32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
    163, 81, 41, 20, 10, 5, 3, 1
  };

  typedef struct {
    int     cycle;
    logic [1:0]  channel;
    logic [13:0] phase;
    logic [15:0] mag;
    longint x0;
    longint y0;
  } expect_t;

  function automatic expect_t reference(longint x0, longint y0);
    expect_t e;
    longint x;
    longint y;
    longint z;
    longint x_next;
    if (x0 < 0) begin
      x = -x0;
      y = -y0;
      z = 131072;
    end else begin
      x = x0;
      y = y0;
      z = 0;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + ANGLE[i];
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - ANGLE[i];
      end
      x = x_next;
      if (x >= 64'sd8388608 || x < 0 || y >= 64'sd8388608 || y < -64'sd8388608) begin
        $error("X or Y leaves 24 bits for x0=%0d y0=%0d", x0, y0);
      end
    end
    z = z & 64'h3ffff;
    e.phase = 14'(((z + 8) >> 4) & 64'h3fff);
    e.mag = 16'((x + 32) >> 6);
    e.x0 = x0;
    e.y0 = y0;
    return e;
  endfunction

  // ---------------------------------------------------------------
  // STIMULUS
  // ---------------------------------------------------------------

  expect_t queue [$];
  int      cycle;
  int      passed;
  int      failed;
  int      rough;

  function automatic longint pick_x();
    int r;
    r = int'($urandom_range(0, 19));
    if (r == 0) begin
      return -32768;
    end else if (r == 1) begin
      return 32752;
    end else if (r == 2) begin
      return 0;
    end else begin
      return 16 * (longint'($urandom_range(0, 4095)) - 2048);
    end
  endfunction

  function automatic longint pick_y();
    int r;
    r = int'($urandom_range(0, 19));
    if (r == 0) begin
      return -1048576;
    end else if (r == 1) begin
      return 1048575;
    end else if (r == 2) begin
      return 0;
    end else if (r < 8) begin
      return longint'($urandom_range(0, 4095)) - 2048;
    end else begin
      return longint'($urandom_range(0, 2097151)) - 1048576;
    end
  endfunction

  initial begin
    expect_t e;
    longint  x0;
    longint  y0;
    rst_n = 1'b0;
    fir_valid = 1'b0;
    fir_channel = '0;
    fir_x = '0;
    fir_y = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < SAMPLES; n++) begin
      @(negedge clk);
      if ($urandom_range(0, 3) != 0) begin
        x0 = pick_x();
        y0 = pick_y();
        e = reference(x0, y0);
        e.cycle = cycle;
        e.channel = 2'($urandom_range(0, 3));
        queue.push_back(e);
        fir_valid = 1'b1;
        fir_channel = e.channel;
        fir_x = 16'(x0);
        fir_y = 21'(y0);
      end else begin
        fir_valid = 1'b0;
        fir_x = 16'($urandom);
        fir_y = 21'($urandom);
      end
    end

    @(negedge clk);
    fir_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    if (queue.size() != 0) begin
      failed++;
      $error("%0d results never came out", queue.size());
    end
    $display("cordic_vector_tb: %0d results, %0d outside the atan2 bound", passed + failed, rough);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cordic_vector_tb failed");
    end
    $finish;
  end

  // ---------------------------------------------------------------
  // CHECK
  // ---------------------------------------------------------------

  // Outputs are compared exactly. Vectors of length 4096 and more are also
  // held to atan2 within three steps, as a cross-check of the rules themselves.
  always @(posedge clk) begin
    expect_t e;
    real     angle;
    real     error;
    if (rst_n) begin
      cycle <= cycle + 1;
    end
    if (rst_n && cor_valid) begin
      if (queue.size() == 0) begin
        failed++;
        $error("unexpected output");
      end else begin
        e = queue.pop_front();
        if (cycle - e.cycle != LATENCY || cor_channel != e.channel || cor_phase != e.phase || cor_mag != e.mag) begin
          failed++;
          $error("x0=%0d y0=%0d: got ch %0d phase %0d mag %0d after %0d, expected ch %0d phase %0d mag %0d",
                 e.x0, e.y0, cor_channel, cor_phase, cor_mag, cycle - e.cycle, e.channel, e.phase, e.mag);
        end else begin
          passed++;
        end
        if (e.x0 * e.x0 + e.y0 * e.y0 >= 64'sd16777216) begin
          angle = $atan2(real'(e.y0), real'(e.x0)) / (2.0 * 3.14159265358979) * 16384.0;
          error = real'(cor_phase) - angle;
          while (error > 8192.0) error -= 16384.0;
          while (error < -8192.0) error += 16384.0;
          if (error > 3.0 || error < -3.0) begin
            rough++;
            failed++;
            $error("x0=%0d y0=%0d: phase %0d is %f from atan2", e.x0, e.y0, cor_phase, error);
          end
        end
      end
    end
  end

  initial cycle = 0;

endmodule
