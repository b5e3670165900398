// Unit test of clock_hub: trigger-to-gated-edge latency, gate requests, forced gating, resets and test mode.
`timescale 1ns / 1ps

module clock_hub_tb;

  logic       core_clk = 1'b0;
  logic       ring_clk_pad = 1'b0;
  logic       rst_n_pad = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       sweep_trig_pad = 1'b0;
  logic       sweep_dir_pad = 1'b0;
  logic [3:0] soft_reset = 4'b0;
  logic [3:0] force_gate = 4'b0;
  logic [3:0] part_busy = 4'b0;
  logic [3:0] cfg_busy = 4'b0;
  logic       top_busy = 1'b0;
  logic [3:0] stat_ready = 4'b0;
  logic [3:0] stat_clk_req = 4'b0;
  logic [3:0] part_clk;
  logic       top_clk;
  logic       ring_clk;
  logic       core_rst_n;
  logic       ring_rst_n;
  logic [3:0] part_rst_n;
  logic       trig_rise;
  logic       trig_dir;
  logic [3:0] part_ready;
  logic [3:0] part_gate_ready;
  logic       top_gate_ready;

  clock_hub dut (.*);

  always #3.333 core_clk = ~core_clk;
  always #25 ring_clk_pad = ~ring_clk_pad;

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
  // EDGE COUNTS
  // ---------------------------------------------------------------

  int core_edge = 0;
  int part_edges [4] = '{0, 0, 0, 0};
  int top_edges = 0;
  int trig_sample_edge = -1;
  logic trig_seen = 1'b0;

  always @(posedge core_clk) begin
    core_edge++;
    if (sweep_trig_pad && !trig_seen) begin
      trig_sample_edge = core_edge;
    end
    trig_seen <= sweep_trig_pad;
  end

  for (genvar p = 0; p < 4; p++) begin : g_count
    always @(posedge part_clk[p]) begin
      part_edges[p]++;
    end
  end

  always @(posedge top_clk) begin
    top_edges++;
  end

  // ---------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------

  initial begin
    int edges_before [5];
    int first [5];

    // Reset release on the second edge of each clock
    repeat (5) @(posedge core_clk);
    check(!core_rst_n && !ring_rst_n && part_rst_n == 4'b0, "all resets asserted");
    @(negedge core_clk);
    rst_n_pad = 1'b1;
    #0.1;
    check(part_rst_n == 4'hF, "partition resets follow the pad at once");
    @(posedge core_clk);
    #0.1;
    check(!core_rst_n, "core reset held after the first edge");
    @(posedge core_clk);
    #0.1;
    check(core_rst_n, "core reset released on the second edge");
    @(posedge ring_clk_pad);
    #0.1;
    check(!ring_rst_n, "ring reset held after the first ring edge");
    @(posedge ring_clk_pad);
    #0.1;
    check(ring_rst_n, "ring reset released on the second ring edge");

    // Partitions not ready keep their gates open, ready ones close
    repeat (4) @(posedge core_clk);
    edges_before[0] = part_edges[0];
    repeat (5) @(posedge core_clk);
    check(part_edges[0] > edges_before[0], "gate open while the partition is not ready");
    stat_ready = 4'hF;
    repeat (4) @(posedge core_clk);
    edges_before[0] = part_edges[0];
    edges_before[4] = top_edges;
    repeat (20) @(posedge core_clk);
    check(part_edges[0] == edges_before[0] && top_edges == edges_before[4], "gates closed when idle");
    check(part_ready == 4'hF, "ready registered");

    // Trigger at random phases: the first gated edge is the fourth core edge after the pad is sampled
    for (int trial = 0; trial < 40; trial++) begin
      @(posedge core_clk);
      #($urandom_range(1, 6600) / 1000.0);
      sweep_dir_pad = trial[0];
      #21;
      sweep_trig_pad = 1'b1;
      for (int b = 0; b < 5; b++) begin
        edges_before[b] = (b < 4) ? part_edges[b] : top_edges;
      end
      repeat (8) @(posedge core_clk);
      #0.1;
      for (int b = 0; b < 5; b++) begin
        int edges;
        edges = (b < 4) ? part_edges[b] : top_edges;
        check(edges > edges_before[b], $sformatf("trial %0d: branch %0d opened", trial, b));
      end
      check(trig_dir == trial[0], "direction synchronized with the trigger");
      sweep_trig_pad = 1'b0;
      repeat (10) @(posedge core_clk);
    end

    // Exact latency, measured on one trigger with the gate edge logged per core edge
    @(posedge core_clk);
    #2.0;
    sweep_trig_pad = 1'b1;
    for (int b = 0; b < 5; b++) begin
      first[b] = -1;
      edges_before[b] = (b < 4) ? part_edges[b] : top_edges;
    end
    for (int k = 0; k < 8; k++) begin
      @(posedge core_clk);
      #0.1;
      for (int b = 0; b < 5; b++) begin
        int edges;
        edges = (b < 4) ? part_edges[b] : top_edges;
        if (edges > edges_before[b] && first[b] < 0) begin
          first[b] = core_edge;
        end
      end
    end
    for (int b = 0; b < 5; b++) begin
      check(first[b] == trig_sample_edge + 3,
            $sformatf("branch %0d: first gated edge %0d, pad sampled at %0d", b, first[b], trig_sample_edge));
    end
    check(first[0] - trig_sample_edge + 1 <= 5, "within five core cycles of the pad");
    sweep_trig_pad = 1'b0;
    repeat (10) @(posedge core_clk);

    // Each request opens its own partition's gate
    part_busy = 4'b0001;
    cfg_busy = 4'b0100;
    stat_clk_req = 4'b1000;
    repeat (3) @(posedge core_clk);
    #0.1;
    check(part_gate_ready == 4'b1101 && !top_gate_ready, "gate ready per request");
    for (int b = 0; b < 5; b++) begin
      edges_before[b] = (b < 4) ? part_edges[b] : top_edges;
    end
    repeat (10) @(posedge core_clk);
    #0.1;
    check(part_edges[0] == edges_before[0] + 10 && part_edges[1] == edges_before[1] && part_edges[2] == edges_before[2] + 10 &&
          part_edges[3] == edges_before[3] + 10, "gated edges follow the requests");
    top_busy = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.1;
    check(top_gate_ready, "top gate ready");

    // FORCE_GATE wins over every request, the trigger included
    force_gate = 4'b1111;
    repeat (3) @(posedge core_clk);
    for (int b = 0; b < 4; b++) begin
      edges_before[b] = part_edges[b];
    end
    sweep_trig_pad = 1'b1;
    repeat (10) @(posedge core_clk);
    sweep_trig_pad = 1'b0;
    check(part_edges[0] == edges_before[0] && part_edges[2] == edges_before[2] && part_edges[3] == edges_before[3],
          "no gated edge while forced");
    check(part_gate_ready == 4'b0, "no gate ready while forced");
    force_gate = 4'b0;
    part_busy = 4'b0;
    cfg_busy = 4'b0;
    stat_clk_req = 4'b0;
    top_busy = 1'b0;

    // Soft reset of one partition
    soft_reset = 4'b0100;
    #1;
    check(part_rst_n == 4'b1011, "soft reset asserts one partition");
    soft_reset = 4'b0;
    #1;
    check(part_rst_n == 4'hF, "soft reset released");

    // Test mode: every gate open, ring clock from core_clk, soft resets masked, synchronizers bypassed
    test_mode = 1'b1;
    soft_reset = 4'b1111;
    #1;
    check(part_rst_n == 4'hF, "soft reset masked in test mode");
    for (int b = 0; b < 5; b++) begin
      edges_before[b] = (b < 4) ? part_edges[b] : top_edges;
    end
    repeat (10) @(posedge core_clk);
    #0.1;
    check(part_edges[1] == edges_before[1] + 10 && top_edges == edges_before[4] + 10, "gates open in test mode");
    @(negedge core_clk);
    #0.1;
    check(ring_clk == core_clk, "ring clock from core_clk in test mode");
    rst_n_pad = 1'b0;
    #0.1;
    check(!core_rst_n && !ring_rst_n && part_rst_n == 4'h0, "resets follow the pad in test mode");
    rst_n_pad = 1'b1;
    #0.1;
    check(core_rst_n && ring_rst_n && part_rst_n == 4'hF, "synchronizers bypassed in test mode");
    test_mode = 1'b0;
    soft_reset = 4'b0;
    scan_en = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.1;
    edges_before[2] = part_edges[2];
    repeat (10) @(posedge core_clk);
    #0.1;
    check(part_edges[2] == edges_before[2] + 10, "gates open with scan_en");
    scan_en = 1'b0;

    if (errors == 0) begin
      $display("clock_hub_tb: %0d passed, 0 failed", checks);
    end else begin
      $display("clock_hub_tb: %0d passed, %0d failed", checks - errors, errors);
      $error("clock_hub_tb failed");
    end
    $finish;
  end

endmodule
