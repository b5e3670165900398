// Reference calibration against the first and last gas line of a sweep.
module calibrator (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cal_start,
  input  logic         cal_half,
  input  logic [7:0]   cal_points,
  input  logic         cal_dir,

  // Line centres and settings
  input  logic [3:0]   lf_count0,
  input  logic [3:0]   lf_count1,
  input  logic [119:0] lf_centre0,
  input  logic [119:0] lf_centre1,
  input  logic [3:0]   line_count,
  input  logic [255:0] line_freq,
  input  logic [31:0]  length_scale,

  // Reference buffer read port
  output logic         rb_rd_en,
  output logic         rb_rd_half,
  output logic [5:0]   rb_rd_addr,
  input  logic [63:0]  rb_rd_data,

  // Result, held from cal_done to the next cal_start
  output logic         cal_done,
  output logic         cal_fail,
  output logic [6:0]   cal_k_lo,
  output logic [6:0]   cal_k_hi,
  output logic [7:0]   cal_n,
  output logic [31:0]  cal_length,
  output logic [3:0]   cal_lines
);

  // cal_points and cal_dir are not read. The window never reaches past
  // point P - 1, and both spans are taken as magnitudes, so neither
  // changes the result.

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    STREAM,
    FIRST_START,
    FIRST_WAIT,
    LAST_START,
    LAST_WAIT,
    SPAN,
    SCALE_START,
    SCALE_WAIT,
    DIVIDE_WAIT,
    FINISH
  } state_t;

  state_t state;

  // ---------------------------------------------------------------
  // SETTINGS AT START
  // ---------------------------------------------------------------

  logic [3:0]         found;
  logic [119:0]       centres;
  logic [2:0]         last_line;
  logic signed [32:0] freq_span_next;

  assign found = cal_half ? lf_count1 : lf_count0;
  assign centres = cal_half ? lf_centre1 : lf_centre0;
  assign last_line = 3'(line_count - 4'd1);
  assign freq_span_next = signed'({1'b0, line_freq[32*last_line +: 32]}) - signed'({1'b0, line_freq[31:0]});

  logic               half;
  logic               lines_ok;
  logic [14:0]        centre_first;
  logic [14:0]        centre_last;
  logic signed [32:0] freq_span;      // LINE_FREQ<E-1> - LINE_FREQ<0>, then its magnitude
  logic [31:0]        scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      lines_ok <= 1'b0;
      centre_first <= '0;
      centre_last <= '0;
      freq_span <= '0;
      scale <= '0;
      cal_lines <= '0;
    end else if (cal_start) begin
      half <= cal_half;
      lines_ok <= (found == line_count) && (line_count >= 4'd2) && (line_count <= 4'd8);
      centre_first <= centres[14:0];
      centre_last <= centres[15*last_line +: 15];
      freq_span <= freq_span_next;
      scale <= length_scale;
      cal_lines <= found;
    end else if (state == CHECK && freq_span[32]) begin
      freq_span <= -freq_span;
    end
  end

  // ---------------------------------------------------------------
  // WINDOW
  // ---------------------------------------------------------------

  logic [7:0] window_lo;
  logic [7:0] window_hi;
  logic       window_short;

  assign window_lo = {1'b0, centre_first[14:8]} + 8'(centre_first[7:0] != 8'd0);
  assign window_hi = {1'b0, centre_last[14:8]};
  assign window_short = (window_hi <= window_lo);

  // Sums needed at each centre and at the point after it
  logic [7:0] first_index;
  logic [7:0] last_index;

  assign first_index = {1'b0, centre_first[14:8]};
  assign last_index = {1'b0, centre_last[14:8]};

  // ---------------------------------------------------------------
  // REFERENCE SUMS
  // ---------------------------------------------------------------

  logic [7:0]         issue_index;
  logic [7:0]         sum_index;
  logic               read_valid1;
  logic               read_valid2;
  logic signed [31:0] diff;
  logic signed [34:0] sum_next;
  logic signed [34:0] sum;
  logic signed [34:0] x_first0;
  logic signed [34:0] x_first1;
  logic signed [34:0] x_last0;
  logic signed [34:0] x_last1;
  logic               issuing;

  assign issuing = (state == STREAM) && (issue_index <= last_index + 8'd1);
  assign diff = sum_index[0] ? rb_rd_data[63:32] : rb_rd_data[31:0];
  assign sum_next = sum + 35'(diff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rd_en <= 1'b0;
      rb_rd_half <= 1'b0;
      rb_rd_addr <= '0;
      issue_index <= '0;
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      rb_rd_en <= issuing;
      rb_rd_half <= issuing & half;
      rb_rd_addr <= issuing ? issue_index[6:1] : 6'd0;
      read_valid1 <= rb_rd_en;
      read_valid2 <= read_valid1;
      if (state == CHECK) begin
        issue_index <= '0;
      end else if (issuing) begin
        issue_index <= issue_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_index <= '0;
      sum <= '0;
      x_first0 <= '0;
      x_first1 <= '0;
      x_last0 <= '0;
      x_last1 <= '0;
    end else if (state == CHECK) begin
      sum_index <= '0;
      sum <= '0;
    end else if (read_valid2) begin
      sum_index <= sum_index + 8'd1;
      sum <= sum_next;
      if (sum_index == first_index) begin
        x_first0 <= sum_next;
      end
      if (sum_index == first_index + 8'd1) begin
        x_first1 <= sum_next;
      end
      if (sum_index == last_index) begin
        x_last0 <= sum_next;
      end
      if (sum_index == last_index + 8'd1) begin
        x_last1 <= sum_next;
      end
    end
  end

  // ---------------------------------------------------------------
  // MULTIPLIER
  // ---------------------------------------------------------------

  logic                multiply;
  logic signed [36:0]  factor_a;
  logic signed [35:0]  factor_b;
  logic                product_done;
  logic signed [72:0]  product;
  logic signed [36:0]  phase_first;
  logic signed [36:0]  phase_last;     // phase at the last line, then the span

  always_comb begin
    multiply = 1'b0;
    factor_a = '0;
    factor_b = '0;
    case (state)
      FIRST_START: begin
        multiply = 1'b1;
        // A centre on a point needs no neighbour, and past the last point that word was never written.
        factor_a = (centre_first[7:0] == 8'd0) ? '0 : 37'(x_first1) - 37'(x_first0);
        factor_b = 36'(centre_first[7:0]);
      end
      LAST_START: begin
        multiply = 1'b1;
        factor_a = (centre_last[7:0] == 8'd0) ? '0 : 37'(x_last1) - 37'(x_last0);
        factor_b = 36'(centre_last[7:0]);
      end
      SCALE_START: begin
        multiply = (phase_last != '0);
        factor_a = phase_last[36] ? -phase_last : phase_last;
        factor_b = 36'(scale);
      end
      default: begin
      end
    endcase
  end

  seq_multiplier #(
    .A_WIDTH     (37),
    .B_WIDTH     (36),
    .DIGIT_WIDTH (4)
  ) u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply),
    .multiplicand (factor_a),
    .multiplier   (factor_b),
    .done         (product_done),
    .product      (product)
  );

  // Interpolated phase x_i + ((x_(i+1) - x_i) * f + 128) >>> 8, formed
  // in one addition because x_i * 256 + 128 is a concatenation.
  logic signed [44:0] phase_sum;
  logic signed [34:0] phase_base;

  assign phase_base = (state == FIRST_WAIT) ? x_first0 : x_last0;
  assign phase_sum = {phase_base[34], phase_base[34], phase_base, 8'h80} + signed'(product[44:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_first <= '0;
      phase_last <= '0;
    end else if (state == FIRST_WAIT && product_done) begin
      phase_first <= phase_sum[44:8];
    end else if (state == LAST_WAIT && product_done) begin
      phase_last <= phase_sum[44:8];
    end else if (state == SPAN) begin
      phase_last <= phase_last - phase_first;
    end
  end

  // ---------------------------------------------------------------
  // DIVIDER
  // ---------------------------------------------------------------

  logic        divide;
  logic [66:0] dividend;
  logic        quotient_done;
  logic        quotient_overflow;
  logic [31:0] quotient;

  assign divide = (state == SCALE_WAIT) && product_done;
  assign dividend = product[66:0] + 67'(freq_span[31:1]);

  seq_divider #(
    .NUM_WIDTH (67),
    .DEN_WIDTH (32),
    .QUO_WIDTH (32)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide),
    .numerator   (dividend),
    .denominator (freq_span[31:0]),
    .busy        (),
    .done        (quotient_done),
    .overflow    (quotient_overflow),
    .quotient    (quotient)
  );

  // ---------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------

  logic fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fail <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (cal_start) begin
            state <= CHECK;
            fail <= 1'b0;
          end
        end
        CHECK: begin
          if (!lines_ok || window_short || freq_span == '0) begin
            fail <= 1'b1;
            state <= FINISH;
          end else begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (read_valid2 && sum_index == last_index + 8'd1) begin
            state <= FIRST_START;
          end
        end
        FIRST_START: state <= FIRST_WAIT;
        FIRST_WAIT: begin
          if (product_done) begin
            state <= LAST_START;
          end
        end
        LAST_START: state <= LAST_WAIT;
        LAST_WAIT: begin
          if (product_done) begin
            state <= SPAN;
          end
        end
        SPAN: state <= SCALE_START;
        SCALE_START: begin
          if (phase_last == '0) begin
            fail <= 1'b1;
            state <= FINISH;
          end else begin
            state <= SCALE_WAIT;
          end
        end
        SCALE_WAIT: begin
          if (product_done) begin
            state <= DIVIDE_WAIT;
          end
        end
        DIVIDE_WAIT: begin
          if (quotient_done) begin
            fail <= quotient_overflow;
            state <= FINISH;
          end
        end
        FINISH: state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------
  // RESULT
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_done <= 1'b0;
      cal_fail <= 1'b0;
      cal_k_lo <= '0;
      cal_k_hi <= '0;
      cal_n <= '0;
      cal_length <= '0;
    end else begin
      cal_done <= (state == FINISH);
      if (state == CHECK) begin
        cal_k_lo <= window_lo[6:0];
        cal_k_hi <= window_hi[6:0];
        cal_n <= window_hi - window_lo + 8'd1;
      end
      if (state == DIVIDE_WAIT && quotient_done) begin
        cal_length <= quotient;
      end
      if (state == FINISH) begin
        cal_fail <= fail;
        if (fail) begin
          cal_k_lo <= '0;
          cal_k_hi <= '0;
          cal_n <= '0;
          cal_length <= '0;
        end
      end
    end
  end

endmodule
