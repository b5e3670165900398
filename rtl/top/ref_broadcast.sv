// Reference replay to the partitions with the window sums of x and x squared.
module ref_broadcast (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                bc_start,
  input  logic                bc_half,
  input  logic [7:0]          bc_points,
  input  logic [6:0]          bc_k_lo,
  input  logic [6:0]          bc_k_hi,

  // Reference buffer read port
  output logic                rb_rd_en,
  output logic                rb_rd_half,
  output logic [5:0]          rb_rd_addr,
  input  logic [63:0]         rb_rd_data,

  // Broadcast to the partitions
  output logic                ref_start,
  output logic                ref_half,
  output logic                ref_valid,
  output logic [6:0]          ref_point,
  output logic                ref_window,
  output logic                ref_last,
  output logic signed [34:0]  ref_x,

  output logic                bc_done,
  output logic signed [41:0]  bc_sum_x,
  output logic signed [76:0]  bc_sum_xx
);

  // ---------------------------------------------------------------
  // POINT SLOTS
  // ---------------------------------------------------------------

  // Point k owns a slot of four cycles. Its read leaves in phase 0, the
  // word returns in phase 3, and x_k is sent in phase 0 of the next
  // slot. Two slots after the last point the sums are complete.
  logic       running;
  logic [1:0] phase;
  logic [7:0] slot;
  logic [6:0] last_point;
  logic [6:0] window_lo;
  logic [6:0] window_hi;
  logic       reading;
  logic       finishing;

  assign reading = running && (slot <= {1'b0, last_point});
  assign finishing = running && (slot == {1'b0, last_point} + 8'd2) && (phase == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= '0;
      slot <= '0;
      last_point <= '0;
      window_lo <= '0;
      window_hi <= '0;
      ref_start <= 1'b0;
      ref_half <= 1'b0;
      bc_done <= 1'b0;
    end else begin
      ref_start <= bc_start;
      bc_done <= finishing;
      if (bc_start) begin
        running <= 1'b1;
        phase <= '0;
        slot <= '0;
        ref_half <= bc_half;
        window_lo <= bc_k_lo;
        window_hi <= bc_k_hi;
        if (bc_points == 8'd0 || bc_points > 8'd128) begin
          last_point <= 7'd127;
        end else begin
          last_point <= 7'(bc_points - 8'd1);
        end
      end else if (finishing) begin
        running <= 1'b0;
      end else if (running) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          slot <= slot + 8'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // BUFFER READ
  // ---------------------------------------------------------------

  logic issue;

  assign issue = reading && (phase == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rd_en <= 1'b0;
      rb_rd_half <= 1'b0;
      rb_rd_addr <= '0;
    end else begin
      rb_rd_en <= issue;
      rb_rd_half <= issue & ref_half;
      rb_rd_addr <= issue ? slot[6:1] : 6'd0;
    end
  end

  // ---------------------------------------------------------------
  // REFERENCE SUM
  // ---------------------------------------------------------------

  logic               arrive;
  logic signed [31:0] diff;
  logic [6:0]         point;

  assign arrive = reading && (phase == 2'd3);
  assign point = slot[6:0];
  assign diff = point[0] ? rb_rd_data[63:32] : rb_rd_data[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_point <= '0;
      ref_window <= 1'b0;
      ref_last <= 1'b0;
      ref_x <= '0;
    end else begin
      ref_valid <= arrive;
      if (bc_start) begin
        ref_x <= '0;
      end else if (arrive) begin
        ref_point <= point;
        ref_window <= (point >= window_lo) && (point <= window_hi);
        ref_last <= (point == last_point);
        ref_x <= ref_x + 35'(diff);
      end
    end
  end

  // ---------------------------------------------------------------
  // WINDOW SUMS
  // ---------------------------------------------------------------

  logic               square;
  logic               square_done;
  logic signed [70:0] square_product;

  assign square = ref_valid & ref_window;

  seq_multiplier #(
    .A_WIDTH     (35),
    .B_WIDTH     (36),
    .DIGIT_WIDTH (12)
  ) u_square (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (square),
    .multiplicand (ref_x),
    .multiplier   (36'(ref_x)),
    .done         (square_done),
    .product      (square_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_sum_x <= '0;
      bc_sum_xx <= '0;
    end else if (bc_start) begin
      bc_sum_x <= '0;
      bc_sum_xx <= '0;
    end else begin
      if (square) begin
        bc_sum_x <= bc_sum_x + 42'(ref_x);
      end
      if (square_done) begin
        bc_sum_xx <= bc_sum_xx + 77'(square_product[69:0]);
      end
    end
  end

endmodule
