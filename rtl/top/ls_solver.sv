// Least-squares phase ratio and length of every channel, one channel at a time.
module ls_solver (
  input  logic                clk,
  input  logic                rst_n,

  // Sweep values, held from sv_start to sv_done
  input  logic                sv_start,
  input  logic [7:0]          sv_n,
  input  logic signed [41:0]  sv_sum_x,
  input  logic signed [76:0]  sv_sum_xx,
  input  logic [31:0]         sv_length,

  // Fit sums of the partitions, partition p in slice p
  output logic [1:0]          fit_sel,
  input  logic [167:0]        fit_sum_y,
  input  logic [307:0]        fit_sum_xy,

  output logic                sv_len_valid,
  output logic [3:0]          sv_len_channel,
  output logic [31:0]         sv_len_value,
  output logic                sv_len_flag,
  output logic                sv_done,
  output logic                sv_fail
);

  typedef enum logic [4:0] {
    IDLE,
    DEN_FIRST,
    DEN_FIRST_WAIT,
    DEN_SECOND,
    DEN_SECOND_WAIT,
    DEN_CHECK,
    SELECT,
    NUM_FIRST,
    NUM_FIRST_WAIT,
    NUM_SECOND,
    NUM_SECOND_WAIT,
    MAGNITUDE,
    DIVIDE,
    DIVIDE_WAIT,
    SCALE,
    SCALE_WAIT,
    EMIT,
    FINISH
  } state_t;

  state_t state;

  logic [3:0]         channel;
  logic [2:0]         settle;           // cycles left until the fit sums follow fit_sel
  logic signed [85:0] den;              // N Sxx - Sx Sx
  logic signed [85:0] num;              // N Sxy - Sx Sy, then |num|, then l
  logic               negative;
  logic               too_large;        // q of 2^47 or more

  // ---------------------------------------------------------------
  // FIT SUMS OF THE CHANNEL
  // ---------------------------------------------------------------

  logic signed [41:0] sum_y;
  logic signed [76:0] sum_xy;

  assign sum_y = fit_sum_y[42*channel[3:2] +: 42];
  assign sum_xy = fit_sum_xy[77*channel[3:2] +: 77];

  // ---------------------------------------------------------------
  // MULTIPLIER
  // ---------------------------------------------------------------

  logic                multiply;
  logic signed [47:0]  factor_a;
  logic signed [77:0]  factor_b;
  logic                product_done;
  logic signed [125:0] product;
  logic [46:0]         quotient;

  always_comb begin
    multiply = 1'b1;
    factor_a = '0;
    factor_b = '0;
    case (state)
      DEN_FIRST: begin
        factor_a = 48'(sv_n);
        factor_b = 78'(sv_sum_xx);
      end
      DEN_SECOND: begin
        factor_a = 48'(sv_sum_x);
        factor_b = 78'(sv_sum_x);
      end
      NUM_FIRST: begin
        factor_a = 48'(sv_sum_x);
        factor_b = 78'(sum_y);
      end
      NUM_SECOND: begin
        factor_a = 48'(sv_n);
        factor_b = 78'(sum_xy);
      end
      SCALE: begin
        factor_a = 48'(quotient);
        factor_b = 78'(sv_length);
      end
      default: begin
        multiply = 1'b0;
      end
    endcase
  end

  seq_multiplier #(
    .A_WIDTH     (48),
    .B_WIDTH     (78),
    .DIGIT_WIDTH (6)
  ) u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply),
    .multiplicand (factor_a),
    .multiplier   (factor_b),
    .done         (product_done),
    .product      (product)
  );

  // ---------------------------------------------------------------
  // DIVIDER
  // ---------------------------------------------------------------

  // q = (|num| * 2^24 + den / 2) / den. Quotients of 2^47 and more end
  // as overflow, which also covers the flag on q.
  logic         divide;
  logic [109:0] dividend;
  logic         quotient_done;
  logic         quotient_overflow;

  assign divide = (state == DIVIDE);
  assign dividend = {num, 24'd0} + 110'(den[85:1]);

  seq_divider #(
    .NUM_WIDTH (110),
    .DEN_WIDTH (85),
    .QUO_WIDTH (47)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide),
    .numerator   (dividend),
    .denominator (den[84:0]),
    .busy        (),
    .done        (quotient_done),
    .overflow    (quotient_overflow),
    .quotient    (quotient)
  );

  // ---------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------

  logic [78:0] rounded;

  assign rounded = product[78:0] + 79'(1 << 23);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= '0;
      settle <= '0;
      fit_sel <= '0;
      den <= '0;
      num <= '0;
      negative <= 1'b0;
      too_large <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (sv_start) begin
            state <= DEN_FIRST;
          end
        end
        DEN_FIRST: state <= DEN_FIRST_WAIT;
        DEN_FIRST_WAIT: begin
          if (product_done) begin
            den <= product[85:0];
            state <= DEN_SECOND;
          end
        end
        DEN_SECOND: state <= DEN_SECOND_WAIT;
        DEN_SECOND_WAIT: begin
          if (product_done) begin
            den <= den - product[85:0];
            state <= DEN_CHECK;
          end
        end
        DEN_CHECK: begin
          if (den[85] || den == '0) begin
            state <= FINISH;
          end else begin
            channel <= '0;
            fit_sel <= 2'd0;
            settle <= 3'd5;
            state <= SELECT;
          end
        end
        SELECT: begin
          if (settle == '0) begin
            state <= NUM_FIRST;
          end else begin
            settle <= settle - 3'd1;
          end
        end
        NUM_FIRST: state <= NUM_FIRST_WAIT;
        NUM_FIRST_WAIT: begin
          if (product_done) begin
            num <= -product[85:0];
            state <= NUM_SECOND;
          end
        end
        NUM_SECOND: state <= NUM_SECOND_WAIT;
        NUM_SECOND_WAIT: begin
          if (product_done) begin
            num <= num + product[85:0];
            state <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          negative <= num[85];
          if (num[85]) begin
            num <= -num;
          end
          state <= DIVIDE;
        end
        DIVIDE: state <= DIVIDE_WAIT;
        DIVIDE_WAIT: begin
          if (quotient_done) begin
            too_large <= quotient_overflow;
            state <= quotient_overflow ? EMIT : SCALE;
          end
        end
        SCALE: state <= SCALE_WAIT;
        SCALE_WAIT: begin
          if (product_done) begin
            num <= 86'(rounded[78:24]);
            state <= EMIT;
          end
        end
        EMIT: begin
          if (channel == 4'd15) begin
            state <= FINISH;
          end else begin
            channel <= channel + 4'd1;
            fit_sel <= 2'(channel + 4'd1);
            settle <= 3'd5;
            state <= SELECT;
          end
        end
        FINISH: state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------
  // OUTPUTS
  // ---------------------------------------------------------------

  logic [31:0] length;
  logic        flag;

  assign length = negative ? -num[31:0] : num[31:0];
  assign flag = too_large | (num[54:31] != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_len_valid <= 1'b0;
      sv_len_channel <= '0;
      sv_len_value <= '0;
      sv_len_flag <= 1'b0;
      sv_done <= 1'b0;
      sv_fail <= 1'b0;
    end else begin
      sv_len_valid <= (state == EMIT);
      sv_done <= (state == FINISH);
      if (state == EMIT) begin
        sv_len_channel <= channel;
        sv_len_flag <= flag;
        sv_len_value <= flag ? 32'd0 : length;
      end
      if (sv_start) begin
        sv_fail <= 1'b0;
      end else if (state == DEN_CHECK) begin
        sv_fail <= den[85] || den == '0;
      end
    end
  end

endmodule
