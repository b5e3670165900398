// Unit test of the asynchronous FIFO: order, full, empty and reset.
`timescale 1ns / 1ps

module adc_fifo_tb;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst_n = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic        wr_en = 1'b0;
  logic [53:0] wr_data = '0;
  logic        wr_full;
  logic        rd_en = 1'b0;
  logic [53:0] rd_data;
  logic        rd_empty;

  adc_fifo dut (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_empty (rd_empty)
  );

  // ADC clock 20 ns, core clock 6.666 ns
  always #10 wr_clk = ~wr_clk;
  always #3.333 rd_clk = ~rd_clk;

  int          errors = 0;
  logic [53:0] expected [$];
  int          written = 0;
  int          read = 0;
  int          write_percent = 50;
  int          read_percent = 50;
  int          full_cycles = 0;

  // ---------------------------------------------------------------
  // WRITER AND READER
  // ---------------------------------------------------------------

  always @(posedge wr_clk) begin
    if (wr_rst_n && wr_en && !wr_full) begin
      expected.push_back(wr_data);
      written++;
    end
    if (wr_full) begin
      full_cycles++;
    end
    if (expected.size() > 8) begin
      $display("ERROR %0d words held", expected.size());
      errors++;
    end
    #1;
    wr_en = ($urandom_range(99) < write_percent);
    wr_data = 54'({$urandom, $urandom});
  end

  always @(posedge rd_clk) begin
    if (rd_rst_n && rd_en && !rd_empty) begin
      if (expected.size() == 0) begin
        $display("ERROR read from an empty FIFO");
        errors++;
      end else if (rd_data !== expected[0]) begin
        $display("ERROR read %h, expected %h", rd_data, expected[0]);
        errors++;
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
      read++;
    end
    #1;
    rd_en = ($urandom_range(99) < read_percent);
  end

  // ---------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------

  initial begin
    #25;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;

    // Random traffic
    #20000;

    // Reader stops: the FIFO fills to exactly eight words and holds them
    read_percent = 0;
    write_percent = 100;
    #2000;
    if (expected.size() != 8 || wr_full !== 1'b1) begin
      $display("ERROR full FIFO holds %0d words", expected.size());
      errors++;
    end

    // Drain
    write_percent = 0;
    read_percent = 100;
    #1000;
    if (expected.size() != 0 || rd_empty !== 1'b1) begin
      $display("ERROR %0d words left after the drain", expected.size());
      errors++;
    end

    // Reset with words inside empties both sides
    write_percent = 100;
    read_percent = 0;
    #300;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    expected.delete();
    #50;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    write_percent = 0;
    @(posedge rd_clk);
    if (rd_empty !== 1'b1) begin
      $display("ERROR FIFO not empty after reset");
      errors++;
    end

    // Random traffic again, reader slower than the writer
    write_percent = 60;
    read_percent = 20;
    #20000;
    write_percent = 0;
    read_percent = 100;
    #1000;

    if (read < 500 || full_cycles == 0 || expected.size() != 0) begin
      $display("ERROR %0d read, %0d full cycles, %0d left", read, full_cycles, expected.size());
      errors++;
    end

    if (errors == 0) begin
      $display("adc_fifo_tb: 1 passed, 0 failed (%0d words)", read);
      $finish;
    end else begin
      $fatal(1, "adc_fifo_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
