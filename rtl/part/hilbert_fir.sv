// Antisymmetric Hilbert filter over four interleaved channels.
module hilbert_fir #(
  parameter int TAPS = 11
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sweep_start,
  input  logic         smp_valid,
  input  logic [1:0]   smp_channel,
  input  logic [11:0]  smp_data,
  input  logic [159:0] coef,

  output logic         fir_valid,
  output logic [1:0]   fir_channel,
  output logic [15:0]  fir_x,
  output logic [20:0]  fir_y
);

  localparam int NPAIRS = (TAPS + 1) / 4;
  localparam int HALF = (TAPS - 1) / 2;
  localparam int PRODUCT_WIDTH = 28;     // |h * d| < 2^27

  // ---------------------------------------------------------------
  // ADDER TREE GEOMETRY
  // ---------------------------------------------------------------

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while ((1 << levels) < NPAIRS) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int level_count(int level);
    return (NPAIRS + (1 << level) - 1) >> level;
  endfunction

  function automatic int level_width(int level);
    return PRODUCT_WIDTH + level;
  endfunction

  function automatic int node_index(int level, int node);
    int index;
    index = node;
    for (int l = 0; l < level; l++) begin
      index += level_count(l);
    end
    return index;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam int TREE_LATENCY = LEVELS - 1;
  localparam int NODES = node_index(LEVELS, 0);

  // ---------------------------------------------------------------
  // INPUT REGISTER
  // ---------------------------------------------------------------

  logic               in_start;
  logic               in_valid;
  logic [1:0]         in_channel;
  logic signed [11:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_start <= 1'b0;
      in_valid <= 1'b0;
      in_channel <= '0;
      in_data <= '0;
    end else begin
      in_start <= sweep_start;
      in_valid <= smp_valid && !sweep_start;
      in_channel <= smp_channel;
      in_data <= signed'(smp_data);
    end
  end

  // ---------------------------------------------------------------
  // DELAY LINES AND FILL COUNTS
  // ---------------------------------------------------------------

  // Each line holds the TAPS - 1 samples before the newest, which is still in in_data
  logic signed [11:0] line  [4][TAPS - 1];
  logic        [5:0]  fill  [4];
  logic               full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j < TAPS - 1; j++) begin
          line[c][j] <= '0;
        end
      end
    end else if (in_valid) begin
      line[in_channel][0] <= in_data;
      for (int j = 1; j < TAPS - 1; j++) begin
        line[in_channel][j] <= line[in_channel][j - 1];
      end
    end
  end

  // A sample that comes with sweep_start is the first of the new sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        fill[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (in_valid && in_channel == 2'(c)) begin
          if (in_start) begin
            fill[c] <= 6'd1;
          end else if (fill[c] != 6'(TAPS - 1)) begin
            fill[c] <= fill[c] + 6'd1;
          end
        end else if (in_start) begin
          fill[c] <= '0;
        end
      end
    end
  end

  assign full = !in_start && fill[in_channel] == 6'(TAPS - 1);

  // ---------------------------------------------------------------
  // PRE-SUBTRACTION
  // ---------------------------------------------------------------

  logic signed [11:0] window [TAPS];
  logic signed [12:0] pair_diff [NPAIRS];
  logic signed [11:0] centre;
  logic               diff_valid;
  logic [1:0]         diff_channel;

  always_comb begin
    window[0] = in_data;
    for (int j = 1; j < TAPS; j++) begin
      window[j] = line[in_channel][j - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < NPAIRS; i++) begin
        pair_diff[i] <= '0;
      end
      centre <= '0;
      diff_valid <= 1'b0;
      diff_channel <= '0;
    end else begin
      for (int i = 0; i < NPAIRS; i++) begin
        pair_diff[i] <= 13'(window[HALF + 2 * i + 1]) - 13'(window[HALF - 2 * i - 1]);
      end
      centre <= window[HALF];
      diff_valid <= in_valid && full && !sweep_start;
      diff_channel <= in_channel;
    end
  end

  // ---------------------------------------------------------------
  // PRODUCTS
  // ---------------------------------------------------------------

  // Each node keeps only its own width in flops and shows up here sign-extended
  logic signed [31:0] tree [NODES];
  logic signed [11:0] product_centre;
  logic               product_valid;
  logic [1:0]         product_channel;

  for (genvar i = 0; i < NPAIRS; i++) begin : g_product
    logic signed [PRODUCT_WIDTH - 1:0] product;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product <= '0;
      end else begin
        product <= PRODUCT_WIDTH'(signed'(coef[16 * i +: 16]) * pair_diff[i]);
      end
    end

    assign tree[i] = 32'(product);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_centre <= '0;
      product_valid <= 1'b0;
      product_channel <= '0;
    end else begin
      product_centre <= centre;
      product_valid <= diff_valid && !sweep_start;
      product_channel <= diff_channel;
    end
  end

  // ---------------------------------------------------------------
  // ADDER TREE
  // ---------------------------------------------------------------

  // Levels 1 to LEVELS - 1 are registered here, the last one at the output
  for (genvar level = 1; level < LEVELS; level++) begin : g_level
    localparam int WIDTH = level_width(level);

    for (genvar node = 0; node < level_count(level); node++) begin : g_node
      localparam int LEFT = node_index(level - 1, 2 * node);

      logic signed [WIDTH - 1:0] sum;

      // An odd node passes through its level alone
      if (2 * node + 1 < level_count(level - 1)) begin : g_pair
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            sum <= '0;
          end else begin
            sum <= WIDTH'(tree[LEFT]) + WIDTH'(tree[LEFT + 1]);
          end
        end
      end else begin : g_single
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            sum <= '0;
          end else begin
            sum <= WIDTH'(tree[LEFT]);
          end
        end
      end

      assign tree[node_index(level, node)] = 32'(sum);
    end
  end

  logic signed [11:0] tree_centre  [TREE_LATENCY + 1];
  logic               tree_valid   [TREE_LATENCY + 1];
  logic [1:0]         tree_channel [TREE_LATENCY + 1];

  assign tree_centre[0] = product_centre;
  assign tree_valid[0] = product_valid;
  assign tree_channel[0] = product_channel;

  for (genvar s = 1; s <= TREE_LATENCY; s++) begin : g_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tree_centre[s] <= '0;
        tree_valid[s] <= 1'b0;
        tree_channel[s] <= '0;
      end else begin
        tree_centre[s] <= tree_centre[s - 1];
        tree_valid[s] <= tree_valid[s - 1] && !sweep_start;
        tree_channel[s] <= tree_channel[s - 1];
      end
    end
  end

  // ---------------------------------------------------------------
  // ROUNDING AND OUTPUT
  // ---------------------------------------------------------------

  localparam int LAST = node_index(LEVELS - 1, 0);

  logic signed [31:0] accumulator;

  // The rounding constant 1024 rides on the last addition
  assign accumulator = tree[LAST] + tree[LAST + 1] + 32'sd1024;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_valid <= 1'b0;
      fir_channel <= '0;
      fir_x <= '0;
      fir_y <= '0;
    end else begin
      fir_valid <= tree_valid[TREE_LATENCY] && !sweep_start;
      fir_channel <= tree_channel[TREE_LATENCY];
      fir_x <= {tree_centre[TREE_LATENCY], 4'b0000};
      fir_y <= accumulator[31:11];
    end
  end

endmodule
