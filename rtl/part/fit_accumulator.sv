// Least-squares sums of four channels against the broadcast reference phase.
module fit_accumulator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ref_start,
  input  logic        ref_valid,
  input  logic [6:0]  ref_point,
  input  logic        ref_window,
  input  logic        ref_last,
  input  logic [34:0] ref_x,

  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data0,
  input  logic [31:0] rd_data1,

  input  logic [1:0]  fit_sel,
  output logic [41:0] fit_sum_y,
  output logic [76:0] fit_sum_xy,
  output logic        fit_done
);

  // ---------------------------------------------------------------
  // POINT INTAKE AND READS
  // ---------------------------------------------------------------

  // A point is read on two cycles, channels 0 and 2 first, then 1 and 3
  logic [6:0]  point;
  logic [34:0] point_x;
  logic        point_window;
  logic        point_last;
  logic        read_first;
  logic        read_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point <= '0;
      point_x <= '0;
      point_window <= 1'b0;
      point_last <= 1'b0;
    end else if (ref_valid) begin
      point <= ref_point;
      point_x <= ref_x;
      point_window <= ref_window;
      point_last <= ref_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
      rd_en <= 1'b0;
      rd_addr <= '0;
    end else begin
      read_first <= ref_valid;
      read_second <= read_first && !ref_start;
      rd_en <= ref_valid || (read_first && !ref_start);
      rd_addr <= ref_valid ? {1'b0, ref_point} : {1'b1, point};
    end
  end

  // ---------------------------------------------------------------
  // POINT SUMS REBUILT
  // ---------------------------------------------------------------

  logic [1:0]         return_first;
  logic [1:0]         return_second;
  logic signed [34:0] y [4];
  logic signed [34:0] y_buffer0_next;
  logic signed [34:0] y_buffer1_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_first <= '0;
      return_second <= '0;
    end else if (ref_start) begin
      return_first <= '0;
      return_second <= '0;
    end else begin
      return_first <= {return_first[0], read_first};
      return_second <= {return_second[0], read_second};
    end
  end

  // rd_data0 carries channel 0 or 1, rd_data1 channel 2 or 3
  assign y_buffer0_next = y[{1'b0, return_second[1]}] + 35'(signed'(rd_data0));
  assign y_buffer1_next = y[{1'b1, return_second[1]}] + 35'(signed'(rd_data1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        y[c] <= '0;
      end
    end else if (ref_start) begin
      for (int c = 0; c < 4; c++) begin
        y[c] <= '0;
      end
    end else if (return_first[1] || return_second[1]) begin
      y[{1'b0, return_second[1]}] <= y_buffer0_next;
      y[{1'b1, return_second[1]}] <= y_buffer1_next;
    end
  end

  // ---------------------------------------------------------------
  // MULTIPLIER FEED
  // ---------------------------------------------------------------

  // Channels are fed in the order 0, 2, 1, 3 from the cycle in which the
  // second read returns. x moves to its own register then, so the next point
  // may arrive while this one is still being fed.
  logic [34:0] feed_x;
  logic        feed_window;
  logic        feed_last;
  logic [2:0]  feed_later;
  logic [3:0]  feed_slot;
  logic [1:0]  feed_channel;

  assign feed_slot = {feed_later, return_second[1]};
  assign feed_channel = {feed_slot[1] | feed_slot[3], feed_slot[2] | feed_slot[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_x <= '0;
      feed_window <= 1'b0;
      feed_last <= 1'b0;
    end else if (return_second[1]) begin
      feed_x <= point_x;
      feed_window <= point_window;
      feed_last <= point_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_later <= '0;
    end else if (ref_start) begin
      feed_later <= '0;
    end else begin
      feed_later <= feed_slot[2:0];
    end
  end

  // feed_x is the other operand, and is steady over the four cycles
  logic signed [34:0] operand_y;
  logic               operand_valid;
  logic [1:0]         operand_channel;
  logic               operand_last;
  logic               operand_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_y <= '0;
      operand_valid <= 1'b0;
      operand_channel <= '0;
      operand_last <= 1'b0;
    end else begin
      operand_y <= y[feed_channel];
      operand_valid <= |feed_slot && !ref_start;
      operand_channel <= feed_channel;
      operand_last <= feed_slot[3] && feed_last && !ref_start;
    end
  end

  assign operand_used = operand_valid && feed_window;

  // ---------------------------------------------------------------
  // SUM OF Y
  // ---------------------------------------------------------------

  logic signed [41:0] sum_y [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        sum_y[c] <= '0;
      end
    end else if (ref_start) begin
      for (int c = 0; c < 4; c++) begin
        sum_y[c] <= '0;
      end
    end else if (operand_used) begin
      sum_y[operand_channel] <= sum_y[operand_channel] + 42'(operand_y);
    end
  end

  // ---------------------------------------------------------------
  // SUM OF X TIMES Y
  // ---------------------------------------------------------------

  logic signed [69:0] product;
  logic [1:0]         product_valid;
  logic [1:0]         product_channel [2];
  logic [1:0]         product_last;

  mult_35x35 u_mult (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (signed'(feed_x)),
    .multiplier   (operand_y),
    .product      (product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= '0;
      product_channel[0] <= '0;
      product_channel[1] <= '0;
      product_last <= '0;
    end else if (ref_start) begin
      product_valid <= '0;
      product_last <= '0;
    end else begin
      product_valid <= {product_valid[0], operand_used};
      product_channel[0] <= operand_channel;
      product_channel[1] <= product_channel[0];
      product_last <= {product_last[0], operand_last};
    end
  end

  // The 77-bit sum is split at bit 39, and the carry of the low part is
  // added to the high part one cycle later. A channel is fed once in four
  // cycles, so the carry is always consumed before its next product.
  logic [38:0]        sum_low  [4];
  logic signed [37:0] sum_high [4];
  logic [39:0]        low_next;

  logic               high_valid;
  logic [1:0]         high_channel;
  logic               high_last;
  logic               high_carry;
  logic signed [30:0] high_term;
  logic               done_pending;

  assign low_next = {1'b0, sum_low[product_channel[1]]} + {1'b0, product[38:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        sum_low[c] <= '0;
      end
      high_valid <= 1'b0;
      high_channel <= '0;
      high_last <= 1'b0;
      high_carry <= 1'b0;
      high_term <= '0;
    end else if (ref_start) begin
      for (int c = 0; c < 4; c++) begin
        sum_low[c] <= '0;
      end
      high_valid <= 1'b0;
      high_last <= 1'b0;
    end else begin
      if (product_valid[1]) begin
        sum_low[product_channel[1]] <= low_next[38:0];
      end
      high_valid <= product_valid[1];
      high_channel <= product_channel[1];
      high_last <= product_last[1];
      high_carry <= low_next[39];
      high_term <= product[69:39];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        sum_high[c] <= '0;
      end
      done_pending <= 1'b0;
    end else if (ref_start) begin
      for (int c = 0; c < 4; c++) begin
        sum_high[c] <= '0;
      end
      done_pending <= 1'b0;
    end else begin
      if (high_valid) begin
        sum_high[high_channel] <= sum_high[high_channel] + 38'(high_term) + 38'(high_carry);
      end
      done_pending <= high_last;
    end
  end

  // ---------------------------------------------------------------
  // READOUT
  // ---------------------------------------------------------------

  logic [1:0] select_delay [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_delay[0] <= '0;
      select_delay[1] <= '0;
      fit_sum_y <= '0;
      fit_sum_xy <= '0;
    end else begin
      select_delay[0] <= fit_sel;
      select_delay[1] <= select_delay[0];
      fit_sum_y <= sum_y[select_delay[1]];
      fit_sum_xy <= {sum_high[select_delay[1]], sum_low[select_delay[1]]};
    end
  end

  // Done rises together with the readout of the final sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_done <= 1'b0;
    end else if (ref_start) begin
      fit_done <= 1'b0;
    end else if (done_pending) begin
      fit_done <= 1'b1;
    end
  end

endmodule
