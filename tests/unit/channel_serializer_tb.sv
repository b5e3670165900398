// Unit test of the word-to-sample serializer.
`timescale 1ns / 1ps

module channel_serializer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        word_load = 1'b0;
  logic [47:0] word_samples = '0;
  logic        word_ready;
  logic        smp_valid;
  logic [1:0]  smp_channel;
  logic [11:0] smp_data;

  channel_serializer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .word_load    (word_load),
    .word_samples (word_samples),
    .word_ready   (word_ready),
    .smp_valid    (smp_valid),
    .smp_channel  (smp_channel),
    .smp_data     (smp_data)
  );

  always #3.333 clk = ~clk;

  int          errors = 0;
  logic [11:0] expected [$];
  int          samples = 0;
  int          offered_percent = 100;
  int          run_length = 0;
  int          longest_run = 0;

  // ---------------------------------------------------------------
  // SOURCE AND CHECK
  // ---------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && word_load && word_ready) begin
      for (int c = 0; c < 4; c++) begin
        expected.push_back(word_samples[12 * c +: 12]);
      end
    end
    if (smp_valid) begin
      if (expected.size() == 0 || smp_data !== expected[0]) begin
        $display("ERROR sample %0d is %h", samples, smp_data);
        errors++;
      end else begin
        void'(expected.pop_front());
      end
      if (smp_channel !== 2'(samples % 4)) begin
        $display("ERROR sample %0d on channel %0d", samples, smp_channel);
        errors++;
      end
      samples++;
      run_length++;
      if (run_length > longest_run) begin
        longest_run = run_length;
      end
    end else begin
      if (samples % 4 != 0) begin
        $display("ERROR gap inside a word after sample %0d", samples);
        errors++;
      end
      run_length = 0;
    end
    #1;
    if (!word_load || word_ready) begin
      word_load = ($urandom_range(99) < offered_percent);
      word_samples = 48'({$urandom, $urandom});
    end
  end

  // ---------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------

  initial begin
    #10;
    rst_n = 1'b1;

    // Words offered every cycle go out back to back
    #2000;
    if (longest_run < 200) begin
      $display("ERROR longest run of samples %0d", longest_run);
      errors++;
    end

    offered_percent = 20;
    #5000;
    offered_percent = 0;
    #100;

    if (errors == 0 && expected.size() == 0) begin
      $display("channel_serializer_tb: 1 passed, 0 failed (%0d samples)", samples);
      $finish;
    end else begin
      $fatal(1, "channel_serializer_tb: 0 passed, 1 failed (%0d errors, %0d left)", errors, expected.size());
    end
  end

endmodule
