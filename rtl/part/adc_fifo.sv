// Eight-word asynchronous FIFO from the ADC domain to the core domain.
module adc_fifo #(
  parameter int WIDTH = 54
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // ---------------------------------------------------------------
  // WRITE SIDE
  // ---------------------------------------------------------------

  logic [WIDTH-1:0] memory [DEPTH];
  logic [3:0]       wr_binary;
  logic [3:0]       wr_gray;
  logic [3:0]       rd_gray_sync;
  logic [3:0]       wr_binary_next;

  assign wr_binary_next = wr_binary + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= '0;
      end
    end else if (wr_en && !wr_full) begin
      memory[wr_binary[2:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_en && !wr_full) begin
      wr_binary <= wr_binary_next;
      wr_gray <= to_gray(wr_binary_next);
    end
  end

  assign wr_full = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};

  // ---------------------------------------------------------------
  // READ SIDE
  // ---------------------------------------------------------------

  logic [3:0] rd_binary;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_sync;
  logic [3:0] rd_binary_next;

  assign rd_binary_next = rd_binary + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_binary <= rd_binary_next;
      rd_gray <= to_gray(rd_binary_next);
    end
  end

  assign rd_empty = rd_gray == wr_gray_sync;

  // The read mux crosses without a synchronizer. A word is read only after its
  // write pointer has passed the synchronizer, so it is stable by then.
  assign rd_data = memory[rd_binary[2:0]];

  // ---------------------------------------------------------------
  // POINTER SYNCHRONIZERS
  // ---------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_pointer_sync
    sync_cell u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );

    sync_cell u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

endmodule
