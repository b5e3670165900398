// Point store of two buffers, each of a live and a replay half.
module sweep_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_en,
  input  logic        wr_half,
  input  logic [1:0]  wr_channel,
  input  logic [6:0]  wr_point,
  input  logic [31:0] wr_data,

  input  logic        rd_en,
  input  logic        rd_half,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data0,
  output logic [31:0] rd_data1
);

  // ---------------------------------------------------------------
  // PORT SELECTION
  // ---------------------------------------------------------------

  // Macro 2b + h is buffer b, half h
  logic [3:0]  write_select;
  logic [3:0]  read_select;
  logic [3:0]  enable;
  logic [7:0]  address [4];
  logic [31:0] dout [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_select[m] = wr_en && wr_channel[1] == m[1] && wr_half == m[0];
      read_select[m] = rd_en && rd_half == m[0];
      enable[m] = write_select[m] || read_select[m];
      address[m] = write_select[m] ? {wr_channel[0], wr_point} : rd_addr;
    end
  end

  // ---------------------------------------------------------------
  // MACROS
  // ---------------------------------------------------------------

  sram_256x32 u_sram_b0_h0 (
    .clk    (clk),
    .enable (enable[0]),
    .write  (write_select[0]),
    .addr   (address[0]),
    .wdata  (wr_data),
    .rdata  (dout[0])
  );

  sram_256x32 u_sram_b0_h1 (
    .clk    (clk),
    .enable (enable[1]),
    .write  (write_select[1]),
    .addr   (address[1]),
    .wdata  (wr_data),
    .rdata  (dout[1])
  );

  sram_256x32 u_sram_b1_h0 (
    .clk    (clk),
    .enable (enable[2]),
    .write  (write_select[2]),
    .addr   (address[2]),
    .wdata  (wr_data),
    .rdata  (dout[2])
  );

  sram_256x32 u_sram_b1_h1 (
    .clk    (clk),
    .enable (enable[3]),
    .write  (write_select[3]),
    .addr   (address[3]),
    .wdata  (wr_data),
    .rdata  (dout[3])
  );

  // ---------------------------------------------------------------
  // READ CAPTURE
  // ---------------------------------------------------------------

  // Clock to A_DOUT leaves under 1 ns of the cycle, so each macro output is
  // taken straight into its own register and the half is chosen after it.
  logic [3:0]  read_issued;
  logic [31:0] dout_hold [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      for (int m = 0; m < 4; m++) begin
        dout_hold[m] <= '0;
      end
    end else begin
      read_issued <= read_select & ~write_select;
      for (int m = 0; m < 4; m++) begin
        if (read_issued[m]) begin
          dout_hold[m] <= dout[m];
        end
      end
    end
  end

  logic [1:0] read_half;                 // rd_half one and two cycles back

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= '0;
    end else begin
      read_half <= {read_half[0], rd_half};
    end
  end

  assign rd_data0 = read_half[1] ? dout_hold[1] : dout_hold[0];
  assign rd_data1 = read_half[1] ? dout_hold[3] : dout_hold[2];

endmodule
