// Latency from the trigger pad to the first edge of each gated branch, at the clock hub's pins.
`timescale 1ns / 1ps

module trigger_gate_tb;

  localparam real LIMIT = 5.0;           // core cycles, pad to first gated edge
  localparam int  PHASES = 64;

  logic       core_clk;
  logic       ring_clk;
  logic       rst_n;
  logic       sweep_trig;
  logic [3:0] force_gate;
  logic [3:0] part_clk;
  logic       top_clk;

  clock_hub dut (
    .core_clk        (core_clk),
    .ring_clk_pad    (ring_clk),
    .rst_n_pad       (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .sweep_trig_pad  (sweep_trig),
    .sweep_dir_pad   (1'b1),
    .soft_reset      (4'h0),
    .force_gate      (force_gate),
    .part_busy       (4'h0),
    .cfg_busy        (4'h0),
    .top_busy        (1'b0),
    .stat_ready      (4'hF),
    .stat_clk_req    (4'h0),
    .part_clk        (part_clk),
    .top_clk         (top_clk),
    .ring_clk        (),
    .core_rst_n      (),
    .ring_rst_n      (),
    .part_rst_n      (),
    .trig_rise       (),
    .trig_dir        (),
    .part_ready      (),
    .part_gate_ready (),
    .top_gate_ready  ()
  );

  // CLOCKS
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.666;
    core_clk = 1'b0;
    #1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #12.0;
    forever #25.0 ring_clk = ~ring_clk;
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  initial begin
    #1_000_000.0;
    fail("watchdog: still running after 1 ms");
  end

  // EDGE RECORD
  realtime    edge_time [5];             // last rising edge of each branch
  realtime    first_time [5];            // first rising edge since the pad rose
  int         edge_count [5];
  bit         waiting [5];
  logic [4:0] branch;

  assign branch = {top_clk, part_clk};

  for (genvar b = 0; b < 5; b++) begin : g_branch
    always @(posedge branch[b]) begin
      edge_time[b] = $realtime;
      edge_count[b]++;
      if (waiting[b]) begin
        first_time[b] = $realtime;
        waiting[b] = 1'b0;
      end
    end
  end

  // MEASUREMENT
  real worst;
  real best;
  int  measured;

  // Raise the trigger phase_ns after a core edge, once every branch has been
  // stopped for a while, and time the first edge of each branch that is not forced off.
  task automatic trigger_at(input real phase_ns);
    realtime pad;
    int edges_at_pad [5];
    real cycles;
    @(posedge core_clk);
    #(phase_ns);
    for (int b = 0; b < 5; b++) begin
      edges_at_pad[b] = edge_count[b];
      if ($realtime - edge_time[b] < 4.0 * period_ns)
        fail($sformatf("branch %0d was running before the trigger", b));
      waiting[b] = 1'b1;
    end
    pad = $realtime;
    sweep_trig = 1'b1;
    repeat (12) @(posedge core_clk);
    #(period_ns / 4.0);
    sweep_trig = 1'b0;

    for (int b = 0; b < 5; b++) begin
      if (b < 4 && force_gate[b]) begin
        if (edge_count[b] != edges_at_pad[b])
          fail($sformatf("partition %0d gave an edge while FORCE_GATE named it", b));
        continue;
      end
      if (edge_count[b] == edges_at_pad[b])
        fail($sformatf("branch %0d gave no edge after the trigger", b));
      cycles = (first_time[b] - pad) / period_ns;
      measured++;
      if (cycles > LIMIT)
        fail($sformatf("branch %0d: first gated edge %0.2f core cycles after the pad", b, cycles));
      if (cycles > worst)
        worst = cycles;
      if (cycles < best)
        best = cycles;
    end
    repeat (8) @(posedge core_clk);
  endtask

  // MAIN
  initial begin
    for (int b = 0; b < 5; b++) begin
      edge_time[b] = 0.0;
      first_time[b] = 0.0;
      edge_count[b] = 0;
      waiting[b] = 1'b0;
    end
    worst = 0.0;
    best = LIMIT;
    measured = 0;
    rst_n = 1'b1;
    sweep_trig = 1'b0;
    force_gate = 4'h0;

    #0.5;
    rst_n = 1'b0;
    #500.0;
    @(posedge ring_clk);
    #20.0;
    rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    // every phase of the pad against core_clk
    for (int k = 0; k < PHASES; k++)
      trigger_at(period_ns * (real'(k) + 0.5) / real'(PHASES));

    // a forced gate stays shut, and the others open as before
    force_gate = 4'b0100;
    trigger_at(period_ns / 3.0);
    force_gate = 4'h0;

    if (measured != 5 * PHASES + 4)
      fail($sformatf("%0d edges measured", measured));
    $display("trigger: first gated edge %0.2f to %0.2f core cycles after the pad, over %0d edges",
             best, worst, measured);
    $display("BENCH PASS");
    $finish;
  end

endmodule
