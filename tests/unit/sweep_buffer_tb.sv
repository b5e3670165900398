// Unit test of the sweep buffer: live writes, replay reads and their latency.
`timescale 1ns / 1ps

module sweep_buffer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        wr_en = 1'b0;
  logic        wr_half = 1'b0;
  logic [1:0]  wr_channel = '0;
  logic [6:0]  wr_point = '0;
  logic [31:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic        rd_half = 1'b0;
  logic [7:0]  rd_addr = '0;
  logic [31:0] rd_data0;
  logic [31:0] rd_data1;

  sweep_buffer dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_en      (wr_en),
    .wr_half    (wr_half),
    .wr_channel (wr_channel),
    .wr_point   (wr_point),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_half    (rd_half),
    .rd_addr    (rd_addr),
    .rd_data0   (rd_data0),
    .rd_data1   (rd_data1)
  );

  always #3.333 clk = ~clk;

  int          errors = 0;
  int          reads_checked = 0;
  logic [31:0] image [2][2][256];        // buffer, half, address

  // ---------------------------------------------------------------
  // READ CHECK
  // ---------------------------------------------------------------

  // Expected words are taken when rd_en is sampled and compared two cycles later
  logic [31:0] expected0 [3];
  logic [31:0] expected1 [3];
  logic        pending [3];

  always @(posedge clk) begin
    if (pending[2]) begin
      if (rd_data0 !== expected0[2] || rd_data1 !== expected1[2]) begin
        $display("ERROR read %h %h, expected %h %h", rd_data0, rd_data1, expected0[2], expected1[2]);
        errors++;
      end
      reads_checked++;
    end
    pending[2] = pending[1];
    expected0[2] = expected0[1];
    expected1[2] = expected1[1];
    pending[1] = rst_n && rd_en;
    expected0[1] = image[0][rd_half][rd_addr];
    expected1[1] = image[1][rd_half][rd_addr];
    if (rst_n && wr_en) begin
      image[wr_channel[1]][wr_half][{wr_channel[0], wr_point}] = wr_data;
    end
  end

  // ---------------------------------------------------------------
  // TRAFFIC
  // ---------------------------------------------------------------

  // Fill one half with every point of every channel
  task automatic fill(input logic half);
    for (int k = 0; k < 128; k++) begin
      for (int c = 0; c < 4; c++) begin
        @(posedge clk);
        #1;
        wr_en = 1'b1;
        wr_half = half;
        wr_channel = 2'(c);
        wr_point = 7'(k);
        wr_data = $urandom;
      end
    end
    @(posedge clk);
    #1;
    wr_en = 1'b0;
  endtask

  // Replay one half at random addresses while the other is written at random
  task automatic replay(input logic half, input int cycles);
    rd_half = half;
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      #1;
      rd_en = ($urandom_range(3) != 0);
      rd_addr = 8'($urandom);
      wr_en = ($urandom_range(3) == 0);
      wr_half = !half;
      wr_channel = 2'($urandom);
      wr_point = 7'($urandom);
      wr_data = $urandom;
    end
    @(posedge clk);
    #1;
    rd_en = 1'b0;
    wr_en = 1'b0;
  endtask

  initial begin
    for (int s = 0; s < 3; s++) begin
      pending[s] = 1'b0;
    end
    #10;
    rst_n = 1'b1;

    fill(1'b0);
    fill(1'b1);
    replay(1'b0, 2000);
    replay(1'b1, 2000);
    fill(1'b0);
    replay(1'b0, 1000);
    repeat (4) @(posedge clk);

    if (errors == 0 && reads_checked > 3000) begin
      $display("sweep_buffer_tb: 1 passed, 0 failed (%0d reads)", reads_checked);
      $finish;
    end else begin
      $fatal(1, "sweep_buffer_tb: 0 passed, 1 failed (%0d errors, %0d reads)", errors, reads_checked);
    end
  end

endmodule
