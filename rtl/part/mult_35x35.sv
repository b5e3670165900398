// Signed 35 x 35 multiplier in two pipeline stages.
module mult_35x35 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [34:0] multiplicand,
  input  logic signed [34:0] multiplier,
  output logic signed [69:0] product
);

  // ---------------------------------------------------------------
  // PARTIAL PRODUCTS
  // ---------------------------------------------------------------

  // Each operand splits into an unsigned low half of 18 bits and a signed
  // high half of 17 bits, so every partial product is at most 19 x 19.
  logic signed [18:0] a_low;
  logic signed [16:0] a_high;
  logic signed [18:0] b_low;
  logic signed [16:0] b_high;

  assign a_low = signed'({1'b0, multiplicand[17:0]});
  assign a_high = multiplicand[34:18];
  assign b_low = signed'({1'b0, multiplier[17:0]});
  assign b_high = multiplier[34:18];

  logic        [35:0] low_low;
  logic signed [35:0] low_high;
  logic signed [35:0] high_low;
  logic signed [33:0] high_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_low <= '0;
      low_high <= '0;
      high_low <= '0;
      high_high <= '0;
    end else begin
      low_low <= multiplicand[17:0] * multiplier[17:0];
      low_high <= 36'(a_low * b_high);
      high_low <= 36'(a_high * b_low);
      high_high <= 34'(a_high * b_high);
    end
  end

  // ---------------------------------------------------------------
  // FINAL SUM
  // ---------------------------------------------------------------

  // The outer products do not overlap and are joined without an adder
  logic signed [69:0] outer;

  assign outer = signed'({high_high, low_low});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= outer + (70'(low_high) <<< 18) + (70'(high_low) <<< 18);
    end
  end

endmodule
