// Unit test of result_writer: pairing, averaging, replacement, the queue limit and reads.
`timescale 1ns / 1ps

module result_writer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rec_start = 1'b0;
  logic        rec_dir = 1'b0;
  logic        rec_len_valid = 1'b0;
  logic [3:0]  rec_len_channel = 4'd0;
  logic [31:0] rec_len_value = 32'h0;
  logic        rec_end = 1'b0;
  logic [15:0] rec_mask = 16'h0;
  logic        rd_req = 1'b0;
  logic        rd_ack;
  logic [31:0] rd_data;
  logic        result_ready;
  logic        result_held;
  logic [8:0]  result_words;
  logic [15:0] unpaired;
  logic [15:0] records_dropped;

  result_writer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rec_start       (rec_start),
    .rec_dir         (rec_dir),
    .rec_len_valid   (rec_len_valid),
    .rec_len_channel (rec_len_channel),
    .rec_len_value   (rec_len_value),
    .rec_end         (rec_end),
    .rec_mask        (rec_mask),
    .rd_req          (rd_req),
    .rd_ack          (rd_ack),
    .rd_data         (rd_data),
    .result_ready    (result_ready),
    .result_held     (result_held),
    .result_words    (result_words),
    .unpaired        (unpaired),
    .records_dropped (records_dropped)
  );

  always #3.333 clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR %s (at %0t)", what, $time);
    end
  endtask

  // ---------------------------------------------------------------
  // MODEL
  // ---------------------------------------------------------------

  logic [31:0] model_queue [$];
  logic [31:0] model_held [16];
  logic        model_held_valid = 1'b0;
  logic        model_held_dir;
  logic [15:0] model_held_mask;
  int          model_pairs = 0;
  int          model_unpaired = 0;
  int          model_dropped = 0;

  function automatic logic [31:0] average(input logic [31:0] a, input logic [31:0] b);
    logic signed [32:0] sum;
    sum = $signed({a[31], a}) + $signed({b[31], b}) + 33'sd1;
    return 32'(sum >>> 1);
  endfunction

  function automatic void model_sweep(input logic dir, input logic [31:0] lengths [16], input logic [15:0] mask);
    if (model_held_valid && model_held_dir != dir) begin
      if (model_queue.size() + 17 <= 255) begin
        model_queue.push_back({16'(model_pairs), model_held_mask | mask});
        for (int ch = 0; ch < 16; ch++) begin
          model_queue.push_back(average(model_held[ch], lengths[ch]));
        end
      end else begin
        model_dropped++;
      end
      model_pairs++;
      model_held_valid = 1'b0;
    end else begin
      if (model_held_valid) begin
        model_unpaired++;
      end
      model_held_valid = 1'b1;
      model_held_dir = dir;
      model_held_mask = mask;
      model_held = lengths;
    end
  endfunction

  // ---------------------------------------------------------------
  // DRIVERS
  // ---------------------------------------------------------------

  // Lengths arrive in a shuffled order with random gaps, as the solver's timing is free.
  task automatic send_sweep(input logic dir, input logic [31:0] lengths [16], input logic [15:0] mask,
                            input int max_gap);
    int order [16];
    for (int i = 0; i < 16; i++) begin
      order[i] = i;
    end
    order.shuffle();
    @(posedge clk);
    rec_start <= 1'b1;
    rec_dir <= dir;
    @(posedge clk);
    rec_start <= 1'b0;
    for (int i = 0; i < 16; i++) begin
      repeat ($urandom_range(0, max_gap)) @(posedge clk);
      rec_len_valid <= 1'b1;
      rec_len_channel <= 4'(order[i]);
      rec_len_value <= lengths[order[i]];
      @(posedge clk);
      rec_len_valid <= 1'b0;
    end
    repeat ($urandom_range(0, max_gap)) @(posedge clk);
    rec_end <= 1'b1;
    rec_mask <= mask;
    @(posedge clk);
    rec_end <= 1'b0;
    model_sweep(dir, lengths, mask);
    @(posedge clk);
  endtask

  task automatic read_word(output logic [31:0] data);
    int wait_cycles;
    @(posedge clk);
    rd_req <= 1'b1;
    @(posedge clk);
    rd_req <= 1'b0;
    wait_cycles = 0;
    while (!rd_ack) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 100) begin
        check(1'b0, "read never acknowledged");
        return;
      end
    end
    data = rd_data;
  endtask

  task automatic read_and_compare(input int count);
    logic [31:0] data;
    logic [31:0] expected;
    for (int i = 0; i < count; i++) begin
      expected = (model_queue.size() == 0) ? 32'h0 : model_queue.pop_front();
      read_word(data);
      check(data == expected, $sformatf("read word %h, expected %h", data, expected));
    end
  endtask

  task automatic check_status(input string what);
    @(posedge clk);
    @(posedge clk);
    check(result_words == model_queue.size(), $sformatf("%s: words %0d, model %0d", what, result_words,
          model_queue.size()));
    check(result_ready == (model_queue.size() >= 17), $sformatf("%s: result_ready", what));
    check(result_held == model_held_valid, $sformatf("%s: held", what));
    check(unpaired == model_unpaired, $sformatf("%s: unpaired %0d", what, unpaired));
    check(records_dropped == model_dropped, $sformatf("%s: dropped %0d", what, records_dropped));
  endtask

  function automatic void random_lengths(output logic [31:0] lengths [16]);
    for (int ch = 0; ch < 16; ch++) begin
      lengths[ch] = $urandom;
    end
  endfunction

  // ---------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------

  initial begin
    logic [31:0] up [16];
    logic [31:0] down [16];
    logic [31:0] data;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Empty queue reads 0
    read_word(data);
    check(data == 32'h0, "empty read gives 0");
    check_status("after reset");

    // Rounding cases: half up on the 33-bit sum
    up[0] = 32'd1001;        down[0] = 32'd1002;
    up[1] = -32'sd3;         down[1] = -32'sd4;
    up[2] = 32'h7FFF_FFFF;   down[2] = 32'h7FFF_FFFF;
    up[3] = 32'h8000_0000;   down[3] = 32'h8000_0000;
    up[4] = 32'h8000_0000;   down[4] = 32'h7FFF_FFFF;
    up[5] = -32'sd1;         down[5] = 32'd0;
    up[6] = 32'd5;           down[6] = -32'sd6;
    for (int ch = 7; ch < 16; ch++) begin
      up[ch] = $urandom;
      down[ch] = $urandom;
    end
    send_sweep(1'b1, up, 16'h0010, 3);
    check_status("one up sweep held");
    send_sweep(1'b0, down, 16'h8001, 3);
    check_status("pair written");
    check(model_queue[1] == 32'd1002 && model_queue[2] == -32'sd3 && model_queue[4] == 32'h8000_0000,
          "model rounding");
    read_and_compare(5);
    check_status("part of a record read");
    read_and_compare(12);
    read_and_compare(2);
    check_status("record read");

    // Same direction twice replaces the held sweep
    random_lengths(up);
    send_sweep(1'b1, up, 16'h0000, 2);
    random_lengths(up);
    send_sweep(1'b1, up, 16'h0F00, 2);
    check_status("replaced");
    random_lengths(down);
    send_sweep(1'b0, down, 16'h0002, 2);
    random_lengths(down);
    send_sweep(1'b0, down, 16'h0000, 2);
    random_lengths(up);
    send_sweep(1'b1, up, 16'hFFFF, 2);
    check_status("two pairs after replacement");
    read_and_compare(34);

    // Fill the queue: fifteen records fit, the next pairs are dropped and counted
    for (int pair = 0; pair < 17; pair++) begin
      random_lengths(up);
      send_sweep(1'b1, up, 16'(pair), 0);
      random_lengths(down);
      send_sweep(1'b0, down, 16'(pair << 4), 0);
    end
    check_status("full queue");
    check(result_words == 9'd255 && records_dropped == 16'd2, "fifteen records held, two dropped");

    // Reads race the writes of the next pair
    fork
      read_and_compare(40);
      begin
        random_lengths(up);
        send_sweep(1'b1, up, 16'h1234, 1);
        random_lengths(down);
        send_sweep(1'b0, down, 16'h4321, 1);
      end
    join
    check_status("reads during writes");
    read_and_compare(model_queue.size() + 2);
    check_status("drained");

    // Reset empties the queue and clears the counts
    random_lengths(up);
    send_sweep(1'b1, up, 16'h0, 0);
    rst_n <= 1'b0;
    model_queue.delete();
    model_held_valid = 1'b0;
    model_pairs = 0;
    model_unpaired = 0;
    model_dropped = 0;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    check_status("after a second reset");
    random_lengths(down);
    send_sweep(1'b0, down, 16'h0, 0);
    random_lengths(up);
    send_sweep(1'b1, up, 16'h0, 0);
    read_and_compare(17);

    if (errors == 0) begin
      $display("result_writer_tb: %0d passed, 0 failed", checks);
    end else begin
      $display("result_writer_tb: %0d passed, %0d failed", checks - errors, errors);
      $error("result_writer_tb failed");
    end
    $finish;
  end

endmodule
