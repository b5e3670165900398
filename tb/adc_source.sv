// Quad ADC with a forwarded DDR clock that can stop or change period between frames.
`timescale 1ns / 1ps

module adc_source #(
  parameter int  INDEX    = 0,
  parameter real START_NS = 0.0
) (
  input  logic        count_clear,      // frames since reset stay 0 while high
  output logic        adc_clk,
  output logic [11:0] adc_lane,
  output logic        adc_frame
);

  localparam int DEPTH = 131072;
  localparam logic [63:0] EMPTY = 64'hFFFF_0000_0000_0000;

  logic [63:0] frames [DEPTH];
  int          frame_total;              // valid entries in frames
  int          send_next;                // next frame an ADC_SEND takes
  int          stream_next;
  int          queued;
  bit          streaming;
  bit          stop_request;
  bit          stopped;
  bit          slip_request;
  bit          in_frame;                 // a data frame is on the lanes
  int          frames_sent;              // since the last reset, as the chip counts them
  int          send_start;               // frames_sent when the last send began
  bit          clear_seen;
  real         quarter_ns;               // a quarter of the clock period

  // FRAME STORE
  task automatic clear_frames();
    for (int i = 0; i < DEPTH; i++)
      frames[i] = EMPTY;
    frame_total = 0;
    send_next = 0;
    stream_next = 0;
  endtask

  task automatic load(input string path);
    int handle;
    clear_frames();
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
    $readmemh(path, frames);
    while (frame_total < DEPTH && frames[frame_total][63:48] == 16'h0000)
      frame_total++;
  endtask

  task automatic set_frame(input int index, input logic [47:0] word);
    frames[index] = {16'h0000, word};
    if (index >= frame_total)
      frame_total = index + 1;
  endtask

  // CONTROL
  task automatic send(input int count);
    streaming = 1'b0;
    if (send_next + queued + count > frame_total)
      fail($sformatf("ADC %0d: %0d frames asked, %0d left", INDEX, count, frame_total - send_next - queued));
    send_start = frames_sent + queued + int'(in_frame);
    queued += count;
  endtask

  task automatic stream();
    if (frame_total == 0)
      fail($sformatf("ADC %0d: no frames to stream", INDEX));
    streaming = 1'b1;
  endtask

  task automatic stop();
    streaming = 1'b0;
    stop_request = 1'b1;
  endtask

  task automatic start();
    stop_request = 1'b0;
  endtask

  // In test mode the chip takes the lanes on core_clk, so one idle clock
  // period here moves every later frame by one core cycle.
  task automatic slip();
    slip_request = 1'b1;
  endtask

  task automatic set_period(input int period_ps);
    if (period_ps < 4000)
      fail($sformatf("ADC %0d: clock period of %0d ps is too short", INDEX, period_ps));
    quarter_ns = real'(period_ps) / 4000.0;
  endtask

  task automatic wait_sent(input int limit_ns);
    int waited;
    waited = 0;
    while (queued != 0 || in_frame) begin
      #10;
      waited += 10;
      if (waited > limit_ns)
        fail($sformatf("ADC %0d: %0d frames still queued after %0d ns", INDEX, queued, limit_ns));
    end
  endtask

  task automatic wait_stopped(input int limit_ns);
    int waited;
    waited = 0;
    while (!stopped) begin
      #1;
      waited += 1;
      if (waited > limit_ns)
        fail($sformatf("ADC %0d: clock did not stop", INDEX));
    end
  endtask

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // LANE MAPPING
  function automatic logic [11:0] lanes_for(input logic [47:0] word, input int bit_time);
    logic [11:0] lanes;
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < 3; j++)
        lanes[3 * c + j] = word[12 * c + 4 * j + 3 - bit_time];
    return lanes;
  endfunction

  // FRAME COUNT
  always @(posedge count_clear) begin
    frames_sent = 0;
    clear_seen = 1'b1;
  end

  // CLOCK AND LANES
  // Each pass starts a quarter period before a rising edge, so data changes
  // midway between edges, and a stop, restart or new period falls on a frame
  // boundary.
  initial begin
    logic [47:0] word;
    adc_clk = 1'b0;
    adc_lane = '0;
    adc_frame = 1'b0;
    queued = 0;
    streaming = 1'b0;
    stop_request = 1'b0;
    stopped = 1'b0;
    slip_request = 1'b0;
    in_frame = 1'b0;
    frames_sent = 0;
    send_start = 0;
    clear_seen = 1'b0;
    quarter_ns = 5.0;
    clear_frames();
    #(START_NS);

    forever begin
      if (stop_request) begin
        adc_lane = '0;
        adc_frame = 1'b0;
        stopped = 1'b1;
        wait (!stop_request);
        stopped = 1'b0;
      end

      if (slip_request) begin
        #(quarter_ns) adc_clk = 1'b1;
        #(2.0 * quarter_ns) adc_clk = 1'b0;
        #(quarter_ns);
        slip_request = 1'b0;
      end

      in_frame = 1'b0;
      word = '0;
      if (streaming) begin
        word = frames[stream_next][47:0];
        stream_next = (stream_next + 1) % frame_total;
        in_frame = 1'b1;
      end else if (queued > 0) begin
        word = frames[send_next][47:0];
        send_next++;
        queued--;
        in_frame = 1'b1;
      end
      clear_seen = count_clear;

      adc_frame = in_frame;
      adc_lane = in_frame ? lanes_for(word, 0) : '0;
      #(quarter_ns) adc_clk = 1'b1;
      #(quarter_ns) adc_lane = in_frame ? lanes_for(word, 1) : '0;
      #(quarter_ns) adc_clk = 1'b0;
      #(quarter_ns) adc_frame = 1'b0;
      adc_lane = in_frame ? lanes_for(word, 2) : '0;
      #(quarter_ns) adc_clk = 1'b1;
      #(quarter_ns) adc_lane = in_frame ? lanes_for(word, 3) : '0;
      #(quarter_ns) adc_clk = 1'b0;
      #(quarter_ns);

      if (in_frame) begin
        if (!count_clear && !clear_seen)
          frames_sent++;
      end
      in_frame = 1'b0;
    end
  end

endmodule
