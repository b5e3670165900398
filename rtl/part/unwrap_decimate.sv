// Phase unwrap and decimation by 128 for four interleaved channels.
module unwrap_decimate (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sweep_start,
  input  logic        cor_valid,
  input  logic [1:0]  cor_channel,
  input  logic [13:0] cor_phase,
  input  logic [15:0] cor_mag,

  output logic        pt_valid,
  output logic [1:0]  pt_channel,
  output logic [6:0]  pt_index,
  output logic [31:0] pt_diff,
  output logic [22:0] pt_mag
);

  // Each stage restarts its per-channel state from a first flag carried with
  // the data. sweep_start clears the step stage's state and every valid flag,
  // so that no output of the previous sweep still in flight reaches the new one.

  // ---------------------------------------------------------------
  // PHASE STEP
  // ---------------------------------------------------------------

  logic [13:0]        previous_phase [4];
  logic [3:0]         started;
  logic               first;
  logic [13:0]        step;

  logic               step_valid;
  logic [1:0]         step_channel;
  logic               step_first;
  logic signed [14:0] step_delta;
  logic [15:0]        step_mag;

  assign first = sweep_start || !started[cor_channel];
  assign step = cor_phase - previous_phase[cor_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        previous_phase[c] <= '0;
      end
      started <= '0;
    end else begin
      if (cor_valid) begin
        previous_phase[cor_channel] <= cor_phase;
      end
      // sweep_start wins: an output flushed in that cycle must not mark its channel started
      for (int c = 0; c < 4; c++) begin
        if (sweep_start) begin
          started[c] <= 1'b0;
        end else if (cor_valid && cor_channel == 2'(c)) begin
          started[c] <= 1'b1;
        end
      end
    end
  end

  // The first output enters zero-extended, every later one as a signed step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_channel <= '0;
      step_first <= 1'b0;
      step_delta <= '0;
      step_mag <= '0;
    end else begin
      step_valid <= cor_valid && !sweep_start;
      step_channel <= cor_channel;
      step_first <= first;
      step_delta <= first ? signed'({1'b0, cor_phase}) : 15'(signed'(step));
      step_mag <= cor_mag;
    end
  end

  // ---------------------------------------------------------------
  // UNWRAPPED PHASE
  // ---------------------------------------------------------------

  logic signed [27:0] unwrapped [4];
  logic signed [27:0] phase_next;

  logic               phase_valid;
  logic [1:0]         phase_channel;
  logic               phase_first;
  logic signed [27:0] phase_value;
  logic [15:0]        phase_mag;

  assign phase_next = (step_first ? 28'sd0 : unwrapped[step_channel]) + 28'(step_delta);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        unwrapped[c] <= '0;
      end
      phase_valid <= 1'b0;
      phase_channel <= '0;
      phase_first <= 1'b0;
      phase_value <= '0;
      phase_mag <= '0;
    end else begin
      if (step_valid) begin
        unwrapped[step_channel] <= phase_next;
      end
      phase_valid <= step_valid && !sweep_start;
      phase_channel <= step_channel;
      phase_first <= step_first;
      phase_value <= phase_next;
      phase_mag <= step_mag;
    end
  end

  // ---------------------------------------------------------------
  // POINT SUMS
  // ---------------------------------------------------------------

  // Sums are kept mod 2^32, which is all that D_k needs
  logic [31:0] phase_sum [4];
  logic [22:0] mag_sum   [4];
  logic [6:0]  position  [4];
  logic [6:0]  point     [4];

  logic [6:0]  position_now;
  logic [6:0]  point_now;
  logic        block_start;
  logic [31:0] phase_sum_next;
  logic [22:0] mag_sum_next;

  logic        sum_valid;
  logic [1:0]  sum_channel;
  logic [6:0]  sum_point;
  logic [31:0] sum_phase;
  logic [22:0] sum_mag;

  assign position_now = phase_first ? 7'd0 : position[phase_channel];
  assign point_now = phase_first ? 7'd0 : point[phase_channel];
  assign block_start = position_now == 7'd0;
  assign phase_sum_next = (block_start ? 32'd0 : phase_sum[phase_channel]) + 32'(phase_value);
  assign mag_sum_next = (block_start ? 23'd0 : mag_sum[phase_channel]) + 23'(phase_mag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        phase_sum[c] <= '0;
        mag_sum[c] <= '0;
        position[c] <= '0;
        point[c] <= '0;
      end
      sum_valid <= 1'b0;
      sum_channel <= '0;
      sum_point <= '0;
      sum_phase <= '0;
      sum_mag <= '0;
    end else begin
      if (phase_valid) begin
        phase_sum[phase_channel] <= phase_sum_next;
        mag_sum[phase_channel] <= mag_sum_next;
        position[phase_channel] <= position_now + 7'd1;
        point[phase_channel] <= point_now + 7'(position_now == 7'd127);
      end
      sum_valid <= phase_valid && position_now == 7'd127 && !sweep_start;
      sum_channel <= phase_channel;
      sum_point <= point_now;
      sum_phase <= phase_sum_next;
      sum_mag <= mag_sum_next;
    end
  end

  // ---------------------------------------------------------------
  // DIFFERENCE AND OUTPUT
  // ---------------------------------------------------------------

  logic [31:0] previous_sum [4];
  logic [31:0] base;

  assign base = sum_point == 7'd0 ? 32'd0 : previous_sum[sum_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        previous_sum[c] <= '0;
      end
      pt_valid <= 1'b0;
      pt_channel <= '0;
      pt_index <= '0;
      pt_diff <= '0;
      pt_mag <= '0;
    end else begin
      if (sum_valid) begin
        previous_sum[sum_channel] <= sum_phase;
      end
      pt_valid <= sum_valid && !sweep_start;
      pt_channel <= sum_channel;
      pt_index <= sum_point;
      pt_diff <= sum_phase - base;
      pt_mag <= sum_mag;
    end
  end

endmodule
