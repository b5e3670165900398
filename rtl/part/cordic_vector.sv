// Unrolled vectoring CORDIC giving phase and magnitude of each filter output.
module cordic_vector (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        flush,             // sweep_start: drop every output in flight
  input  logic        fir_valid,
  input  logic [1:0]  fir_channel,
  input  logic [15:0] fir_x,
  input  logic [20:0] fir_y,

  output logic        cor_valid,
  output logic [1:0]  cor_channel,
  output logic [13:0] cor_phase,
  output logic [15:0] cor_mag
);

  localparam int ITERATIONS = 16;
  localparam int STAGES = 8;             // registers after iterations 0, 2, 4 .. 14

  // Arctangent table in 2^-18 turn
  localparam logic [17:0] ANGLE [ITERATIONS] = '{
    18'd32768, 18'd19344, 18'd10221, 18'd5188,
    18'd2604,  18'd1303,  18'd652,   18'd326,
    18'd163,   18'd81,    18'd41,    18'd20,
    18'd10,    18'd5,     18'd3,     18'd1
  };

  // ---------------------------------------------------------------
  // QUADRANT FOLD
  // ---------------------------------------------------------------

  typedef struct packed {
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic        [17:0] z;
  } vector_t;

  logic signed [23:0] x_input;
  logic signed [23:0] y_input;
  vector_t            folded;

  assign x_input = 24'(signed'(fir_x));
  assign y_input = 24'(signed'(fir_y));

  always_comb begin
    if (fir_x[15]) begin
      folded.x = -x_input;
      folded.y = -y_input;
      folded.z = 18'h20000;
    end else begin
      folded.x = x_input;
      folded.y = y_input;
      folded.z = 18'h00000;
    end
  end

  // ---------------------------------------------------------------
  // ITERATIONS
  // ---------------------------------------------------------------

  function automatic vector_t rotate(vector_t v, int i);
    vector_t r;
    if (!v.y[23]) begin
      r.x = v.x + (v.y >>> i);
      r.y = v.y - (v.x >>> i);
      r.z = v.z + ANGLE[i];
    end else begin
      r.x = v.x - (v.y >>> i);
      r.y = v.y + (v.x >>> i);
      r.z = v.z - ANGLE[i];
    end
    return r;
  endfunction

  vector_t     stage_vector  [STAGES];
  logic [STAGES-1:0] stage_valid;       // a packed chain, so every reader numbers it alike
  logic [1:0]  stage_channel [STAGES];

  // Two iterations per stage after the first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_vector[s] <= '0;
        stage_valid[s] <= 1'b0;
        stage_channel[s] <= '0;
      end
    end else begin
      stage_vector[0] <= rotate(folded, 0);
      stage_valid[0] <= fir_valid;
      stage_channel[0] <= fir_channel;
      for (int s = 1; s < STAGES; s++) begin
        stage_vector[s] <= rotate(rotate(stage_vector[s - 1], 2 * s - 1), 2 * s);
        stage_valid[s] <= stage_valid[s - 1];
        stage_channel[s] <= stage_channel[s - 1];
      end
      if (flush) begin
        stage_valid <= '0;
      end
    end
  end

  // ---------------------------------------------------------------
  // ROUNDING AND OUTPUT
  // ---------------------------------------------------------------

  vector_t     final_vector;
  logic [17:0] z_rounded;
  logic [23:0] x_rounded;

  assign final_vector = rotate(stage_vector[STAGES - 1], ITERATIONS - 1);
  assign z_rounded = final_vector.z + 18'd8;
  assign x_rounded = final_vector.x + 24'd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_valid <= 1'b0;
      cor_channel <= '0;
      cor_phase <= '0;
      cor_mag <= '0;
    end else begin
      cor_valid <= stage_valid[STAGES - 1] && !flush;
      cor_channel <= stage_channel[STAGES - 1];
      cor_phase <= z_rounded[17:4];
      cor_mag <= x_rounded[21:6];
    end
  end

endmodule
