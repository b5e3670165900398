// Smoke test of fsi_top at its pins: ring access to top and partition registers, and idle-ADC sweeps.
`timescale 1ns / 1ps

module fsi_top_tb;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic [3:0]  ring_in = 4'h0;
  logic        ring_in_frame = 1'b0;
  wire  [3:0]  ring_out;
  wire         ring_out_frame;
  logic        rst_n = 1'b0;
  logic        sweep_trig = 1'b0;
  logic        sweep_dir = 1'b0;
  wire         result_ready;
  wire  [9:0]  scan_out;

  fsi_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .adc_clk0       (adc_clk),
    .adc_clk1       (adc_clk),
    .adc_clk2       (adc_clk),
    .adc_clk3       (adc_clk),
    .adc_lane0      (12'h0),
    .adc_lane1      (12'h0),
    .adc_lane2      (12'h0),
    .adc_lane3      (12'h0),
    .adc_frame0     (1'b0),
    .adc_frame1     (1'b0),
    .adc_frame2     (1'b0),
    .adc_frame3     (1'b0),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .rst_n          (rst_n),
    .sweep_trig     (sweep_trig),
    .sweep_dir      (sweep_dir),
    .result_ready   (result_ready),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (10'h0),
    .scan_out       (scan_out)
  );

  always #3.333 core_clk = ~core_clk;
  always #25 ring_clk = ~ring_clk;
  always #10 adc_clk = ~adc_clk;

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
  // RING HOST
  // ---------------------------------------------------------------

  // Sends one packet and returns the packet that comes back, checking the two-cycle latency.
  task automatic exchange(input logic [63:0] packet, output logic [63:0] reply);
    int start_edge;
    int edge_index;
    logic [63:0] shifted;
    shifted = packet;
    edge_index = 0;
    reply = 64'h0;
    fork
      begin
        for (int i = 0; i < 16; i++) begin
          @(negedge ring_clk);
          ring_in = shifted[63:60];
          ring_in_frame = (i == 0);
          shifted = shifted << 4;
        end
        @(negedge ring_clk);
        ring_in = 4'h0;
        ring_in_frame = 1'b0;
      end
      begin
        // Frame sampled on edge 0 must come back on edge 2
        @(posedge ring_clk iff ring_in_frame);
        @(posedge ring_clk);
        @(posedge ring_clk);
        check(ring_out_frame == 1'b1, "reply frame two ring cycles after the request frame");
        for (int i = 0; i < 16; i++) begin
          reply = {reply[59:0], ring_out};
          if (i > 0) begin
            check(ring_out_frame == 1'b0, "frame on nibble 0 only");
          end
          @(posedge ring_clk);
        end
      end
    join
  endtask

  function automatic logic [63:0] make_packet(input logic [3:0] hop, input logic [3:0] command,
                                              input logic [15:0] addr, input logic [31:0] data);
    return {hop, command, addr, data, 8'hA5};
  endfunction

  task automatic ring_write(input logic [15:0] addr, input logic [31:0] data);
    logic [63:0] reply;
    int tries;
    exchange(make_packet(4'h0, 4'h1, addr, data), reply);
    check(reply[63:56] == 8'hF8, $sformatf("write %h accepted (%h)", addr, reply[63:56]));
    tries = 0;
    do begin
      exchange(make_packet(4'h0, 4'h3, addr, 32'h0), reply);
      tries++;
    end while (reply[59:56] == 4'h9 && tries < 200);
    check(reply[59:56] == 4'hA && reply[39:8] == 32'h0, $sformatf("write %h done", addr));
  endtask

  task automatic ring_read(input logic [15:0] addr, output logic [31:0] data);
    logic [63:0] reply;
    int tries;
    exchange(make_packet(4'h0, 4'h2, addr, 32'h0), reply);
    check(reply[63:56] == 8'hF8, $sformatf("read %h accepted (%h)", addr, reply[63:56]));
    tries = 0;
    do begin
      exchange(make_packet(4'h0, 4'h3, addr, 32'h0), reply);
      tries++;
    end while (reply[59:56] == 4'h9 && tries < 200);
    check(reply[59:56] == 4'hA && reply[55:40] == addr && reply[7:0] == 8'hA5, $sformatf("read %h done", addr));
    data = reply[39:8];
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(addr, data);
    check(data == expected, $sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  task automatic trigger(input logic dir);
    sweep_dir = dir;
    repeat (4) @(posedge core_clk);
    sweep_trig = 1'b1;
    repeat (8) @(posedge core_clk);
    sweep_trig = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------

  initial begin
    logic [63:0] reply;
    logic [31:0] data;
    logic [31:0] part_id;
    int          cycles;

    #500;
    rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    check(scan_out == 10'h0 && !result_ready, "outputs quiet after reset");

    // Top registers
    read_expect(16'h0000, 32'hF510_0001, "CHIP_ID");
    read_expect(16'h0010, 32'h0000_000F, "STATUS: partitions ready");
    ring_write(16'h0002, 32'd1);
    read_expect(16'h0002, 32'd1, "SWEEP_POINTS");
    ring_write(16'h000B, 32'h1234_5678);
    read_expect(16'h000B, 32'h1234_5678, "LINE_FREQ3");
    read_expect(16'h0100, 32'h0, "unmapped");

    // Packets for other chips
    exchange(make_packet(4'h4, 4'h2, 16'h0000, 32'hCAFE_F00D), reply);
    check(reply == make_packet(4'h3, 4'h2, 16'h0000, 32'hCAFE_F00D), "forwarded with hop count less one");

    // Partition registers over cfg_. PART_ID carries the filter length, which is legal and alike in all four.
    ring_read(16'h1013, part_id);
    check(part_id[31:8] == 24'h00_005A && part_id[7:0] >= 8'd11 && part_id[7:0] <= 8'd39 && part_id[1:0] == 2'd3,
          $sformatf("PART_ID %h", part_id));
    for (int p = 0; p < 4; p++) begin
      read_expect(16'h1013 + 16'(p) * 16'h100, part_id, $sformatf("PART_ID of partition %0d", p));
      read_expect(16'h1001 + 16'(p) * 16'h100, 32'd6954, $sformatf("COEF1 reset of partition %0d", p));
      ring_write(16'h1000 + 16'(p) * 16'h100, 32'(16'h4000 + p));
      read_expect(16'h1000 + 16'(p) * 16'h100, 32'(16'h4000 + p), $sformatf("COEF0 of partition %0d", p));
    end

    // Triggers are ignored while ENABLE is clear
    trigger(1'b1);
    repeat (20) @(posedge core_clk);
    read_expect(16'h0012, 32'h0, "SWEEPS without ENABLE");

    // With the ADCs quiet, every partition stops and the sweep fails. Two sweeps in opposite directions
    // still pair into a record with every channel flagged and lengths of 0.
    ring_write(16'h0001, 32'h1);
    trigger(1'b1);
    cycles = 0;
    do begin
      repeat (100) @(posedge core_clk);
      ring_read(16'h0010, data);
      cycles += 100;
    end while (data[5:4] != 2'b00 && cycles < 20000);
    read_expect(16'h0017, {1'b1, 1'b1, 4'd0, 16'hFFFF}, "LAST_MASK of a failed up-sweep");
    read_expect(16'h0010, 32'h0000_008F, "STATUS: a sweep held for pairing");
    trigger(1'b0);
    cycles = 0;
    while (!result_ready && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    check(result_ready, "result_ready after the pair");
    read_expect(16'h0012, 32'd2, "SWEEPS");
    read_expect(16'h0015, 32'd17, "RESULT_WORDS");
    read_expect(16'h0014, 32'h0000_FFFF, "record word 0");
    for (int ch = 0; ch < 16; ch++) begin
      read_expect(16'h0014, 32'h0, $sformatf("record length %0d", ch));
    end
    check(!result_ready, "result_ready drops once the record is read");
    read_expect(16'h0014, 32'h0, "empty buffer reads 0");
    read_expect(16'h0015, 32'd0, "RESULT_WORDS after the pops");

    if (errors == 0) begin
      $display("fsi_top_tb: %0d passed, 0 failed", checks);
    end else begin
      $display("fsi_top_tb: %0d passed, %0d failed", checks - errors, errors);
      $error("fsi_top_tb failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("fsi_top_tb: timeout");
    $error("fsi_top_tb timed out");
    $finish;
  end

endmodule
