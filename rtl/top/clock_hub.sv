// Clock hub: root gates, ring scan clock mux and the top's synchronizers.
module clock_hub (
  // PADS
  input  logic       core_clk,
  input  logic       ring_clk_pad,
  input  logic       rst_n_pad,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       sweep_trig_pad,
  input  logic       sweep_dir_pad,

  // GATE REQUESTS
  input  logic [3:0] soft_reset,
  input  logic [3:0] force_gate,
  input  logic [3:0] part_busy,
  input  logic [3:0] cfg_busy,
  input  logic       top_busy,
  input  logic [3:0] stat_ready,
  input  logic [3:0] stat_clk_req,

  // CLOCKS AND RESETS
  output logic [3:0] part_clk,
  output logic       top_clk,
  output logic       ring_clk,
  output logic       core_rst_n,
  output logic       ring_rst_n,
  output logic [3:0] part_rst_n,

  // TRIGGER AND STATUS
  output logic       trig_rise,
  output logic       trig_dir,
  output logic [3:0] part_ready,
  output logic [3:0] part_gate_ready,
  output logic       top_gate_ready
);

  // RESETS
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n_pad),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  clock_mux u_ring_mux (
    .clk_func    (ring_clk_pad),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (ring_clk)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (rst_n_pad),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  // Soft reset bits are scan flops, so test mode masks them and each partition sees the pad alone. This is
  // written as an AND with no mux, so the reset can never glitch while one input changes.
  assign part_rst_n = {4{rst_n_pad}} & ({4{test_mode}} | ~soft_reset);

  // TRIGGER
  logic trig_level;
  logic trig_last;

  sync_cell u_trig_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (sweep_trig_pad),
    .q     (trig_level)
  );

  sync_cell u_dir_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (sweep_dir_pad),
    .q     (trig_dir)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trig_last <= 1'b0;
    end else begin
      trig_last <= trig_level;
    end
  end

  assign trig_rise = trig_level & ~trig_last;

  // PARTITION REQUESTS
  // Requests from the partitions cross the die, so they are registered here before they reach an enable.
  logic [3:0] clk_request;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_ready <= 4'b0;
      clk_request <= 4'b0;
    end else begin
      part_ready <= stat_ready;
      clk_request <= stat_clk_req;
    end
  end

  // ENABLE REGISTERS
  // The synchronized trigger enters every enable directly, so the first gated edge is the fourth core edge after
  // the trigger pad is sampled.
  logic [3:0] part_enable;
  logic [3:0] part_enable_last;
  logic       top_enable;
  logic       top_enable_last;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    // Gates stay open in reset, so every gated flop sees its reset with a running clock.
    if (!core_rst_n) begin
      part_enable <= 4'hF;
      part_enable_last <= 4'b0;
      top_enable <= 1'b1;
      top_enable_last <= 1'b0;
    end else begin
      part_enable <= ~force_gate & ({4{trig_rise}} | part_busy | cfg_busy | clk_request | ~part_ready);
      part_enable_last <= part_enable;
      top_enable <= trig_rise | top_busy;
      top_enable_last <= top_enable;
    end
  end

  assign part_gate_ready = part_enable & part_enable_last;
  assign top_gate_ready = top_enable & top_enable_last;

  // ROOT GATES
  logic test_enable;

  assign test_enable = test_mode | scan_en;

  clock_gate u_gate_part0 (
    .clk         (core_clk),
    .enable      (part_enable[0]),
    .test_enable (test_enable),
    .gclk        (part_clk[0])
  );

  clock_gate u_gate_part1 (
    .clk         (core_clk),
    .enable      (part_enable[1]),
    .test_enable (test_enable),
    .gclk        (part_clk[1])
  );

  clock_gate u_gate_part2 (
    .clk         (core_clk),
    .enable      (part_enable[2]),
    .test_enable (test_enable),
    .gclk        (part_clk[2])
  );

  clock_gate u_gate_part3 (
    .clk         (core_clk),
    .enable      (part_enable[3]),
    .test_enable (test_enable),
    .gclk        (part_clk[3])
  );

  clock_gate u_gate_top (
    .clk         (core_clk),
    .enable      (top_enable),
    .test_enable (test_enable),
    .gclk        (top_clk)
  );

  // TRIGGER LATENCY CHECK
  // No testbench can see a gated branch, so the trigger path is checked here. Every enable register not named
  // by FORCE_GATE is loaded with 1 on the second core edge after the synchronizer's first stage has taken a
  // rising trigger, which is within the three edges the trigger budget allows. FORCE_GATE is taken as that
  // load saw it, one edge before the check, because a write can change it on the loading edge.
  property trigger_opens(logic enable, logic forced);
    @(posedge core_clk) disable iff (!core_rst_n || test_mode)
    ($past(u_trig_sync.stage1, 2) && !$past(u_trig_sync.stage1, 3)) |-> (enable || $past(forced));
  endproperty

  assert property (trigger_opens(part_enable[0], force_gate[0]));
  assert property (trigger_opens(part_enable[1], force_gate[1]));
  assert property (trigger_opens(part_enable[2], force_gate[2]));
  assert property (trigger_opens(part_enable[3], force_gate[3]));
  assert property (trigger_opens(top_enable, 1'b0));

endmodule
