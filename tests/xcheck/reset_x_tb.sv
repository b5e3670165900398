// Four-state check that no output pin of the chip is unknown once reset has been applied.
`timescale 1ns / 1ps

module reset_x_tb;

  // PINS
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic [11:0] adc_lane = 12'h000;
  logic        adc_frame = 1'b0;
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
    .adc_lane0      (adc_lane),
    .adc_lane1      (adc_lane),
    .adc_lane2      (adc_lane),
    .adc_lane3      (adc_lane),
    .adc_frame0     (adc_frame),
    .adc_frame1     (adc_frame),
    .adc_frame2     (adc_frame),
    .adc_frame3     (adc_frame),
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
    .scan_in        (10'h000),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always #3.333 core_clk = ~core_clk;
  always #25.0 ring_clk = ~ring_clk;
  always #10.0 adc_clk = ~adc_clk;

  // ADC FRAMES
  // The frame lane and the samples change midway between clock edges, so that
  // every frame reads 1, 1, 0, 0 from a rising edge on and is taken.
  logic [11:0] sample = 12'h000;

  always @(negedge adc_clk) begin
    #5.0;
    adc_frame = ~adc_frame;
    sample = sample + 12'h123;
    adc_lane = sample;
  end

  // PIN CHECK
  bit    watching = 1'b0;
  string phase = "reset";

  task automatic finish_fail(input string reason);
    $display("XCHECK FAIL %s", reason);
    $finish;
  endtask

  task automatic check_pins();
    bit bad;
    bad = 1'b0;
    if ($isunknown(ring_out)) begin
      $error("ring_out is %b %s", ring_out, phase);
      bad = 1'b1;
    end
    if ($isunknown(ring_out_frame)) begin
      $error("ring_out_frame is %b %s", ring_out_frame, phase);
      bad = 1'b1;
    end
    if ($isunknown(result_ready)) begin
      $error("result_ready is %b %s", result_ready, phase);
      bad = 1'b1;
    end
    if ($isunknown(scan_out)) begin
      $error("scan_out is %b %s", scan_out, phase);
      bad = 1'b1;
    end
    if (bad)
      finish_fail($sformatf("unknown output pin at %0.1f ns %s", $realtime, phase));
  endtask

  task automatic checkpoint();
    check_pins();
    $display("%0.1f ns: every output pin known %s", $realtime, phase);
  endtask

  // Every pin is checked on each falling core edge from the end of reset on,
  // besides the named checkpoints.
  always @(negedge core_clk)
    if (watching)
      check_pins();

  // RING ACCESS
  localparam logic [3:0] CMD_WRITE = 4'h1;
  localparam logic [3:0] CMD_READ  = 4'h2;
  localparam logic [3:0] CMD_FETCH = 4'h3;
  localparam logic [3:0] ST_BUSY   = 4'h9;
  localparam logic [3:0] ST_DONE   = 4'hA;

  localparam logic [15:0] CONTROL      = 16'h0001;
  localparam logic [15:0] SWEEP_POINTS = 16'h0002;
  localparam logic [15:0] STATUS       = 16'h0010;
  localparam logic [15:0] RESULT_DATA  = 16'h0014;
  localparam logic [15:0] LAST_MASK    = 16'h0017;
  localparam logic [15:0] CHIP_ID      = 16'h0000;

  logic [7:0] tag = 8'h00;

  // One hop-0 packet: nibbles are driven 10 ns after a rising ring edge, and
  // the returned ones are sampled on the falling edge, 25 ns after it.
  task automatic exchange(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
                          output logic [63:0] back);
    logic [63:0] packet;
    tag = tag + 8'h01;
    packet = {4'h0, command, address, data, tag};
    back = '0;
    fork
      begin
        for (int i = 0; i < 16; i++) begin
          @(posedge ring_clk);
          #10.0;
          ring_in_frame = (i == 0);
          ring_in = packet[63 - 4 * i -: 4];
        end
        @(posedge ring_clk);
        #10.0;
        ring_in_frame = 1'b0;
        ring_in = 4'h0;
      end
      begin
        int waited;
        waited = 0;
        do begin
          @(negedge ring_clk);
          waited++;
          if (waited > 40)
            finish_fail($sformatf("ring packet to 0x%04h never came back", address));
        end while (ring_out_frame !== 1'b1);
        back = {back[59:0], ring_out};
        for (int i = 1; i < 16; i++) begin
          @(negedge ring_clk);
          back = {back[59:0], ring_out};
        end
      end
    join
  endtask

  task automatic fetch(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] back;
    int tries;
    tries = 0;
    do begin
      exchange(CMD_FETCH, address, 32'h0, back);
      tries++;
      if (tries > 100)
        finish_fail($sformatf("access to 0x%04h still busy", address));
    end while (back[59:56] === ST_BUSY);
    if (back[59:56] !== ST_DONE)
      finish_fail($sformatf("fetch for 0x%04h returned status %h", address, back[59:56]));
    data = back[39:8];
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] back;
    logic [31:0] echo;
    exchange(CMD_WRITE, address, data, back);
    fetch(address, echo);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] back;
    exchange(CMD_READ, address, 32'h0, back);
    fetch(address, data);
  endtask

  // SWEEP TRIGGER
  // With +bad=1 sweep_dir is left unknown, which must make the check fail.
  int bad = 0;

  task automatic trigger(input logic up);
    if (bad == 0)
      sweep_dir = up;
    #100.0;
    sweep_trig = 1'b1;
    #200.0;
    sweep_trig = 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] data;

  initial begin
    void'($value$plusargs("bad=%d", bad));
    if (bad != 0)
      sweep_dir = 1'bx;

    #390.0;
    phase = "at the end of reset";
    checkpoint();
    watching = 1'b1;

    #10.0;
    rst_n = 1'b1;
    phase = "after reset";
    #2000.0;
    phase = "2 us after reset";
    checkpoint();

    phase = "during ring access";
    fetch(CHIP_ID, data);
    if (data !== 32'h0)
      finish_fail($sformatf("fetch before any access returned 0x%08h", data));
    read_register(CHIP_ID, data);
    if (data !== 32'hF510_0001)
      finish_fail($sformatf("CHIP_ID read 0x%08h", data));
    write_register(SWEEP_POINTS, 32'd1);
    write_register(CONTROL, 32'h1);
    phase = "after a ring packet";
    checkpoint();

    phase = "after an up-sweep trigger";
    trigger(1'b1);
    #20000.0;
    checkpoint();
    read_register(LAST_MASK, data);
    read_register(STATUS, data);

    phase = "after a down-sweep trigger";
    trigger(1'b0);
    fork
      wait (result_ready === 1'b1);
      begin
        #40000.0;
        finish_fail("result_ready did not rise after an up and down sweep pair");
      end
    join_any
    disable fork;
    checkpoint();

    phase = "while the record is read";
    for (int w = 0; w < 17; w++) begin
      read_register(RESULT_DATA, data);
      if (w == 0)
        $display("%0.1f ns: record word 0 is 0x%08h", $realtime, data);
    end
    read_register(LAST_MASK, data);
    $display("%0.1f ns: LAST_MASK is 0x%08h", $realtime, data);
    #1000.0;
    phase = "after the record was read";
    checkpoint();
    if (result_ready !== 1'b0)
      finish_fail("result_ready still high after the record was read");

    $display("XCHECK PASS no output pin unknown from the end of reset to %0.1f ns", $realtime);
    $finish;
  end

  // WATCHDOG
  initial begin
    #500000.0;
    finish_fail("watchdog at 500 us");
  end

endmodule
