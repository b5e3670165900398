// Register stage for the fit sums on their way from the partitions to the solver.
module fit_sum_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [167:0] part_sum_y,
  input  logic [307:0] part_sum_xy,
  output logic [167:0] fit_sum_y,
  output logic [307:0] fit_sum_xy
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_sum_y <= 168'h0;
      fit_sum_xy <= 308'h0;
    end else begin
      fit_sum_y <= part_sum_y;
      fit_sum_xy <= part_sum_xy;
    end
  end

endmodule
