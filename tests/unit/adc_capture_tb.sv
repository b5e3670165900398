// Unit test of the DDR capture, framing, arming and overflow of adc_capture.
`timescale 1ns / 1ps

module adc_capture_tb;

  logic        adc_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] adc_lane = '0;
  logic        adc_frame = 1'b0;
  logic        arm = 1'b0;
  logic        fifo_full = 1'b0;
  logic        fifo_write;
  logic [53:0] fifo_word;
  logic [31:0] start_frame;

  adc_capture dut (
    .adc_clk     (adc_clk),
    .rst_n       (rst_n),
    .adc_lane    (adc_lane),
    .adc_frame   (adc_frame),
    .arm         (arm),
    .fifo_full   (fifo_full),
    .fifo_write  (fifo_write),
    .fifo_word   (fifo_word),
    .start_frame (start_frame)
  );

  always #10 adc_clk = ~adc_clk;

  int errors = 0;

  // ---------------------------------------------------------------
  // STIMULUS
  // ---------------------------------------------------------------

  logic [47:0] sent [$];                 // samples of every good frame, by frame number

  // Each bit time is set up 5 ns after the opposite edge, the middle of its window
  task automatic send_frame(input logic [47:0] samples, input logic [3:0] pattern);
    for (int bit_time = 0; bit_time < 4; bit_time++) begin
      if (bit_time % 2 == 0) begin
        @(negedge adc_clk);
      end else begin
        @(posedge adc_clk);
      end
      #5;
      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j < 3; j++) begin
          adc_lane[3 * c + j] = samples[12 * c + 4 * j + 3 - bit_time];
        end
      end
      adc_frame = pattern[3 - bit_time];
    end
  endtask

  task automatic send_good(input int count);
    logic [47:0] samples;
    for (int n = 0; n < count; n++) begin
      samples = 48'({$urandom, $urandom});
      sent.push_back(samples);
      send_frame(samples, 4'b1100);
    end
  endtask

  // ---------------------------------------------------------------
  // MONITOR
  // ---------------------------------------------------------------

  int  words = 0;
  int  first_words = 0;
  int  overflow_words = 0;
  int  last_frame = 0;
  bit  expect_first = 1'b0;
  bit  full_seen = 1'b0;
  bit  writes_allowed = 1'b0;
  int  frame_of_word;

  // Samples are random, so a word is matched to its frame by content
  function automatic int find_frame(input logic [47:0] samples, input int from);
    for (int n = from; n < sent.size(); n++) begin
      if (sent[n] == samples) begin
        return n;
      end
    end
    return -1;
  endfunction

  always @(posedge adc_clk) begin
    if (fifo_write) begin
      words++;
      if (!writes_allowed) begin
        $display("ERROR write while disarmed at %0t", $time);
        errors++;
      end
      if (fifo_word[53] !== expect_first) begin
        $display("ERROR first flag %0b on word %0d", fifo_word[53], words);
        errors++;
      end
      if (fifo_word[52] !== full_seen) begin
        $display("ERROR overflow bit %0b on word %0d", fifo_word[52], words);
        errors++;
      end
      if (fifo_word[52]) begin
        overflow_words++;
      end
      if (expect_first) begin
        first_words++;
        frame_of_word = int'(start_frame);
        if (sent[frame_of_word] !== fifo_word[47:0]) begin
          $display("ERROR first word is not frame %0d", frame_of_word);
          errors++;
        end
      end else begin
        frame_of_word = find_frame(fifo_word[47:0], last_frame + 1);
        if (frame_of_word < 0 || (!full_seen && frame_of_word != last_frame + 1)) begin
          $display("ERROR word %0d is frame %0d after %0d", words, frame_of_word, last_frame);
          errors++;
        end
      end
      if (fifo_word[51:48] !== 4'(frame_of_word - int'(start_frame))) begin
        $display("ERROR tag %0d on frame %0d", fifo_word[51:48], frame_of_word);
        errors++;
      end
      expect_first = 1'b0;
      last_frame = frame_of_word;
    end
  end

  // ---------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------

  int saved_start;

  initial begin
    #35;
    rst_n = 1'b1;

    // Unarmed frames and frames with a wrong pattern are never written
    send_good(5);
    send_frame(48'h123456789abc, 4'b1110);
    send_frame(48'h123456789abc, 4'b1000);
    send_good(3);
    if (words != 0) begin
      $display("ERROR %0d words before arming", words);
      errors++;
    end

    // First sweep
    writes_allowed = 1'b1;
    expect_first = 1'b1;
    arm = 1'b1;
    send_good(20);
    if (first_words != 1 || words < 15) begin
      $display("ERROR first sweep gave %0d words, %0d first flags", words, first_words);
      errors++;
    end
    if (start_frame < 8 || start_frame > 12) begin
      $display("ERROR start frame %0d", start_frame);
      errors++;
    end
    saved_start = int'(start_frame);

    // A full FIFO drops more than one tag period; every later word carries overflow
    @(posedge adc_clk);
    fifo_full = 1'b1;
    full_seen = 1'b1;
    send_good(17);
    fifo_full = 1'b0;
    send_good(4);

    if (overflow_words < 4) begin
      $display("ERROR only %0d words after the overflow", overflow_words);
      errors++;
    end

    // Disarm, then check that nothing more is written
    arm = 1'b0;
    send_good(3);
    writes_allowed = 1'b0;
    send_good(6);

    // Second sweep restarts tag, first flag, overflow and start frame
    full_seen = 1'b0;
    writes_allowed = 1'b1;
    expect_first = 1'b1;
    arm = 1'b1;
    send_good(10);
    if (first_words != 2 || int'(start_frame) <= saved_start + 40) begin
      $display("ERROR second sweep: %0d first flags, start frame %0d", first_words, start_frame);
      errors++;
    end

    // Reset clears the frame counter
    rst_n = 1'b0;
    arm = 1'b0;
    writes_allowed = 1'b0;
    #15;
    rst_n = 1'b1;
    sent.delete();
    send_good(4);
    writes_allowed = 1'b1;
    expect_first = 1'b1;
    arm = 1'b1;
    send_good(6);
    if (first_words != 3 || start_frame > 6) begin
      $display("ERROR after reset: start frame %0d", start_frame);
      errors++;
    end

    if (errors == 0) begin
      $display("adc_capture_tb: 1 passed, 0 failed (%0d words)", words);
      $finish;
    end else begin
      $fatal(1, "adc_capture_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
