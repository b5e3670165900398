// Gas-cell line finder: dips below the threshold and their centroids.
module line_finder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sweep_start,      // one cycle, clears the results of sweep_half
  input  logic         sweep_half,
  input  logic [22:0]  threshold,        // taken with sweep_start

  input  logic         point_valid,      // gas channel points, in point order
  input  logic [6:0]   point_index,
  input  logic         point_last,       // point P - 1 of the sweep
  input  logic [22:0]  point_mag,
  input  logic         sweep_end,        // one cycle, no earlier than the last point

  output logic         lines_done,
  output logic [3:0]   lf_count0,
  output logic [3:0]   lf_count1,
  output logic [119:0] lf_centre0,
  output logic [119:0] lf_centre1
);

  // Gas points arrive at least 768 cycles apart and sweeps end further
  // apart still, while a centroid takes 17 cycles. One divider and one
  // held divisor are therefore enough, and the assertions at the end
  // check that the sequence keeps to this.

  // ---------------------------------------------------------------
  // WEIGHT
  // ---------------------------------------------------------------

  logic [22:0] level;
  logic [23:0] difference;
  logic        weight_valid;
  logic [6:0]  weight_index;
  logic        weight_last;
  logic [22:0] weight;

  assign difference = {1'b0, level} - {1'b0, point_mag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      weight_valid <= 1'b0;
      weight_index <= '0;
      weight_last <= 1'b0;
      weight <= '0;
    end else begin
      if (sweep_start) begin
        level <= threshold;
      end
      weight_valid <= point_valid;
      if (point_valid) begin
        weight_index <= point_index;
        weight_last <= point_last;
        weight <= difference[23] ? 23'd0 : difference[22:0];
      end
    end
  end

  // ---------------------------------------------------------------
  // MOMENT
  // ---------------------------------------------------------------

  logic        term_valid;
  logic        term_last;
  logic [22:0] term_weight;
  logic [29:0] term_moment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_last <= 1'b0;
      term_weight <= '0;
      term_moment <= '0;
    end else begin
      term_valid <= weight_valid;
      if (weight_valid) begin
        term_last <= weight_last;
        term_weight <= weight;
        term_moment <= weight_index * weight;
      end
    end
  end

  // ---------------------------------------------------------------
  // EVENT ORDER
  // ---------------------------------------------------------------

  // Start and end travel as far as the points do, so a start that
  // follows an end by a cycle or two still closes the old sweep first.
  logic [2:0] start_delay;
  logic [2:0] half_delay;
  logic [2:0] end_delay;
  logic       start_now;
  logic       end_now;
  logic       half;

  assign start_now = start_delay[2];
  assign end_now = end_delay[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      half_delay <= '0;
      end_delay <= '0;
      half <= 1'b0;
    end else begin
      start_delay <= {start_delay[1:0], sweep_start};
      half_delay <= {half_delay[1:0], sweep_half};
      end_delay <= {end_delay[1:0], sweep_end};
      if (start_now) begin
        half <= half_delay[2];
      end
    end
  end

  // ---------------------------------------------------------------
  // DIP SUMS
  // ---------------------------------------------------------------

  logic        open;
  logic        close_pending;
  logic        close;
  logic        extend;
  logic [30:0] weight_sum;       // W
  logic [37:0] moment_sum;       // A

  assign extend = term_valid & (term_weight != '0);
  assign close = open & (close_pending | end_now | (term_valid & (term_weight == '0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      close_pending <= 1'b0;
      weight_sum <= '0;
      moment_sum <= '0;
    end else begin
      close_pending <= extend & term_last;
      if (extend) begin
        open <= 1'b1;
        if (open & ~close) begin
          weight_sum <= weight_sum + 31'(term_weight);
          moment_sum <= moment_sum + 38'(term_moment);
        end else begin
          weight_sum <= 31'(term_weight);
          moment_sum <= 38'(term_moment);
        end
      end else if (close) begin
        open <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // CENTROID DIVISION
  // ---------------------------------------------------------------

  logic [3:0]  count [2];
  logic [14:0] centre [2][8];
  logic        divide;
  logic [45:0] dividend;
  logic [30:0] divisor;
  logic        target_half;
  logic [2:0]  target_slot;
  logic        divider_busy;
  logic        divider_done;
  logic [14:0] divider_quotient;

  // Only the first eight centres are kept, so later dips are counted
  // without a division. A centroid never exceeds 127 * 256, so the
  // divider cannot overflow here.
  assign divide = close & ~count[half][3];
  assign dividend = {moment_sum, 8'd0} + 46'(weight_sum[30:1]);

  seq_divider #(
    .NUM_WIDTH (46),
    .DEN_WIDTH (31),
    .QUO_WIDTH (15)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide),
    .numerator   (dividend),
    .denominator (divisor),
    .busy        (divider_busy),
    .done        (divider_done),
    .overflow    (),
    .quotient    (divider_quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      target_half <= 1'b0;
      target_slot <= '0;
    end else if (divide) begin
      divisor <= weight_sum;
      target_half <= half;
      target_slot <= count[half][2:0];
    end
  end

  // ---------------------------------------------------------------
  // RESULTS PER HALF
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        count[h] <= '0;
        for (int j = 0; j < 8; j++) begin
          centre[h][j] <= '0;
        end
      end
    end else begin
      if (close && count[half] != 4'd15) begin
        count[half] <= count[half] + 4'd1;
      end
      if (divider_done) begin
        centre[target_half][target_slot] <= divider_quotient;
      end
      if (start_now) begin
        count[half_delay[2]] <= '0;
        for (int j = 0; j < 8; j++) begin
          centre[half_delay[2]][j] <= '0;
        end
      end
    end
  end

  assign lf_count0 = count[0];
  assign lf_count1 = count[1];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lf_centre0[15*j +: 15] = centre[0][j];
      lf_centre1[15*j +: 15] = centre[1][j];
    end
  end

  // ---------------------------------------------------------------
  // COMPLETION
  // ---------------------------------------------------------------

  logic ending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ending <= 1'b0;
      lines_done <= 1'b0;
    end else begin
      lines_done <= 1'b0;
      if (end_now) begin
        ending <= 1'b1;
      end else if (ending && !divider_busy && !divide) begin
        ending <= 1'b0;
        lines_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // ASSERTIONS
  // ---------------------------------------------------------------

  divider_free: assert property (@(posedge clk) disable iff (!rst_n) !(divide && divider_busy));
  one_end: assert property (@(posedge clk) disable iff (!rst_n) !(end_now && ending));

endmodule
