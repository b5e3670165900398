// Two-flop synchronizer for a level whose low time must be seen without a clock edge.
module sync_cell_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic d,
  output logic q
);

  // The first stage also clears while d is low, so that a high level that it
  // took just before the clock stopped cannot outlive a later low d. Scan
  // shifting toggles d, so test mode leaves only the reset on the clear.
  logic stage1;
  logic clear_n;

  assign clear_n = rst_n && (d || test_mode);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= stage1;
    end
  end

endmodule
