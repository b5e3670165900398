// Signed multiplier that takes one digit of the multiplier per cycle.
module seq_multiplier #(
  parameter int A_WIDTH = 48,
  parameter int B_WIDTH = 78,
  parameter int DIGIT_WIDTH = 6      // B_WIDTH must be a multiple
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               start,
  input  logic signed [A_WIDTH-1:0]          multiplicand,
  input  logic signed [B_WIDTH-1:0]          multiplier,

  output logic                               done,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  product   // held until the next start
);

  localparam int DIGITS = B_WIDTH / DIGIT_WIDTH;
  localparam int COUNT_WIDTH = bit_count(DIGITS);
  localparam int SUM_WIDTH = A_WIDTH + DIGIT_WIDTH + 1;

  function automatic int bit_count(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width = width + 1;
    end
    return width;
  endfunction

  logic                          running;
  logic [COUNT_WIDTH-1:0]        count;
  logic signed [A_WIDTH-1:0]     operand;
  logic signed [A_WIDTH:0]       high;       // upper partial product
  logic [B_WIDTH-1:0]            low;        // digits still to use, then low product bits
  logic                          last;
  logic signed [DIGIT_WIDTH:0]   digit;
  logic signed [SUM_WIDTH-1:0]   partial;
  logic signed [SUM_WIDTH-1:0]   sum;

  assign product = {high[A_WIDTH-1:0], low};

  // ---------------------------------------------------------------
  // ONE DIGIT
  // ---------------------------------------------------------------

  // Lower digits are unsigned. The top digit carries the sign of the
  // multiplier.
  assign last = (count == COUNT_WIDTH'(DIGITS - 1));
  assign digit = {last & low[DIGIT_WIDTH-1], low[DIGIT_WIDTH-1:0]};
  assign partial = operand * digit;
  assign sum = SUM_WIDTH'(high) + partial;

  // ---------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      count <= '0;
      operand <= '0;
      high <= '0;
      low <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        count <= '0;
        operand <= multiplicand;
        high <= '0;
        low <= multiplier;
      end else if (running) begin
        high <= (A_WIDTH + 1)'(sum >>> DIGIT_WIDTH);
        low <= {sum[DIGIT_WIDTH-1:0], low[B_WIDTH-1:DIGIT_WIDTH]};
        count <= count + 1'b1;
        if (last) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
