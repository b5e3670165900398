// Unit test of sweep_ctrl: trigger acceptance, halves, interrupted masks and the processing sequence.
`timescale 1ns / 1ps

module sweep_ctrl_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        trig_rise = 1'b0;
  logic        trig_dir = 1'b0;
  logic        sweep_enable = 1'b0;
  logic [7:0]  sweep_points = 8'd128;
  logic [3:0]  ref_channel = 4'd0;
  logic [3:0]  gas_channel = 4'd1;
  logic [3:0]  soft_reset = 4'b0;
  logic [3:0]  force_gate = 4'b0;
  logic [3:0]  part_ready;
  logic [3:0]  part_gate_ready;
  logic        top_gate_ready;
  logic [3:0]  part_busy;
  logic        top_busy;
  logic [3:0]  swp_start;
  logic [3:0]  swp_abort;
  logic [3:0]  stat_capture_done;
  logic [3:0]  stat_fit_done;
  logic [3:0]  stat_flag;
  logic        cap_start;
  logic        cap_half;
  logic [7:0]  cap_points;
  logic [3:0]  cap_ref_channel;
  logic [3:0]  cap_gas_channel;
  logic        cap_end;
  logic        lines_done = 1'b0;
  logic        proc_half;
  logic [7:0]  proc_points;
  logic        proc_dir;
  logic        cal_start;
  logic        cal_done = 1'b0;
  logic        cal_fail = 1'b0;
  logic [3:0]  cal_lines = 4'd0;
  logic [31:0] cal_length = 32'h0;
  logic        bc_start;
  logic        bc_done = 1'b0;
  logic        sv_start;
  logic        sv_len_valid = 1'b0;
  logic [3:0]  sv_len_channel = 4'd0;
  logic [31:0] sv_len_value = 32'h0;
  logic        sv_len_flag = 1'b0;
  logic        sv_done = 1'b0;
  logic        sv_fail = 1'b0;
  logic        rec_start;
  logic        rec_dir;
  logic        rec_len_valid;
  logic [3:0]  rec_len_channel;
  logic [31:0] rec_len_value;
  logic        rec_end;
  logic [15:0] rec_mask;
  logic        capture_running;
  logic        process_running;
  logic [15:0] sweeps;
  logic [15:0] triggers_refused;
  logic [21:0] last_status;
  logic [31:0] last_ref_length;

  sweep_ctrl dut (.*);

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
  // GATES
  // ---------------------------------------------------------------

  // The hub's enable registers: a start pulse is legal only while its gate has been open for two cycles.
  logic [3:0] part_enable = 4'b0;
  logic [3:0] part_enable_last = 4'b0;
  logic       top_enable = 1'b0;
  logic       top_enable_last = 1'b0;

  always @(posedge clk) begin
    part_enable <= ~force_gate & ({4{trig_rise}} | part_busy | ~part_ready);
    part_enable_last <= part_enable;
    top_enable <= trig_rise | top_busy;
    top_enable_last <= top_enable;
  end

  assign part_gate_ready = part_enable & part_enable_last;
  assign top_gate_ready = top_enable & top_enable_last;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (swp_start[p]) begin
          check(part_enable[p] && part_enable_last[p], $sformatf("swp_start %0d with its gate open", p));
        end
      end
      if (cap_start || cal_start || bc_start || sv_start) begin
        check(top_enable && top_enable_last, "top start pulse with the gate open");
      end
      if (bc_start) begin
        for (int p = 0; p < 4; p++) begin
          check((part_enable[p] && part_enable_last[p]) || force_gate[p] || soft_reset[p],
                $sformatf("replay start with partition %0d open", p));
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // PARTITIONS
  // ---------------------------------------------------------------

  int         capture_length [4] = '{300, 310, 320, 330};
  logic [3:0] inject_flag = 4'b0;
  logic [3:0] hold_not_ready = 4'b0;
  logic       ref_start = 1'b0;
  logic       replay_end = 1'b0;
  logic [3:0] start_seen = 4'b0;
  logic [3:0] ref_start_seen = 4'b0;
  int         capture_timer [4] = '{-1, -1, -1, -1};
  int         reset_timer [4] = '{3, 3, 3, 3};
  int         fit_timer [4] = '{-1, -1, -1, -1};
  logic [3:0] ready_state = 4'b0;
  logic [3:0] done_state = 4'b1111;
  logic [3:0] fit_state = 4'b0;
  logic [3:0] flag_state = 4'b0;

  assign part_ready = ready_state;
  assign stat_capture_done = done_state;
  assign stat_fit_done = fit_state;
  assign stat_flag = flag_state;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (soft_reset[p] || !rst_n) begin
        ready_state[p] <= 1'b0;
        done_state[p] <= 1'b0;
        fit_state[p] <= 1'b0;
        flag_state[p] <= 1'b0;
        start_seen[p] <= 1'b0;
        ref_start_seen[p] <= 1'b0;
        capture_timer[p] = -1;
        fit_timer[p] = -1;
        reset_timer[p] = 3;
      end else if (!force_gate[p]) begin
        start_seen[p] <= swp_start[p];
        ref_start_seen[p] <= ref_start;
        if (reset_timer[p] > 0) begin
          reset_timer[p]--;
        end
        ready_state[p] <= (reset_timer[p] == 0) && !hold_not_ready[p];
        if (start_seen[p]) begin
          done_state[p] <= 1'b0;
          flag_state[p] <= 1'b0;
          capture_timer[p] = capture_length[p];
        end else if (capture_timer[p] >= 0) begin
          if (swp_abort[p]) begin
            capture_timer[p] = 0;
          end
          if (inject_flag[p]) begin
            flag_state[p] <= 1'b1;
            capture_timer[p] = 0;
          end
          if (capture_timer[p] == 0) begin
            done_state[p] <= 1'b1;
          end
          capture_timer[p]--;
        end
        if (ref_start_seen[p]) begin
          fit_state[p] <= 1'b0;
          fit_timer[p] = -2;
        end
        if (replay_end && fit_timer[p] == -2) begin
          fit_timer[p] = 6;
        end
        if (fit_timer[p] >= 0) begin
          if (fit_timer[p] == 0) begin
            fit_state[p] <= 1'b1;
          end
          fit_timer[p]--;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // GATED UNITS
  // ---------------------------------------------------------------

  logic        next_cal_fail = 1'b0;
  logic        next_sv_fail = 1'b0;
  logic [15:0] next_sv_flags = 16'h0;
  int          solver_interval = 7;
  int          sweep_id = 0;
  int          half_id [2] = '{0, 0};
  int          cal_starts = 0;
  int          bc_starts = 0;
  int          sv_starts = 0;
  logic        capture_open = 1'b0;

  // Reference capture: cap_end only once every partition is done or aborted
  always @(posedge clk) begin
    if (!rst_n) begin
      capture_open <= 1'b0;
    end
    if (cap_start) begin
      half_id[cap_half] = sweep_id;
      check(!capture_open, "cap_start while a capture is open");
      capture_open <= 1'b1;
    end
    if (cap_end) begin
      check(capture_open, "cap_end without cap_start");
      for (int p = 0; p < 4; p++) begin
        check(done_state[p] || swp_abort[p], $sformatf("cap_end before partition %0d ended", p));
      end
      capture_open <= 1'b0;
      fork
        begin
          repeat (20) @(posedge clk);
          lines_done <= 1'b1;
          @(posedge clk);
          lines_done <= 1'b0;
        end
      join_none
    end
  end

  always @(posedge clk) begin
    if (cal_start) begin
      cal_starts++;
      fork
        begin
          repeat (25) @(posedge clk);
          cal_done <= 1'b1;
          cal_fail <= next_cal_fail;
          cal_lines <= 4'd3;
          cal_length <= 32'h1000 + 32'(half_id[proc_half]);
          @(posedge clk);
          cal_done <= 1'b0;
        end
      join_none
    end
  end

  always @(posedge clk) begin
    if (bc_start) begin
      bc_starts++;
      fork
        begin
          @(posedge clk);
          ref_start <= 1'b1;
          @(posedge clk);
          ref_start <= 1'b0;
          repeat (4 * proc_points) @(posedge clk);
          replay_end <= 1'b1;
          bc_done <= 1'b1;
          @(posedge clk);
          replay_end <= 1'b0;
          bc_done <= 1'b0;
        end
      join_none
    end
  end

  always @(posedge clk) begin
    if (sv_start) begin
      sv_starts++;
      for (int p = 0; p < 4; p++) begin
        check(fit_state[p] || force_gate[p] || soft_reset[p], $sformatf("sv_start before fit %0d done", p));
      end
      fork
        begin
          int id;
          id = half_id[proc_half];
          sv_fail <= next_sv_fail;
          repeat (10) @(posedge clk);
          if (!next_sv_fail) begin
            for (int ch = 0; ch < 16; ch++) begin
              sv_len_valid <= 1'b1;
              sv_len_channel <= 4'(ch);
              sv_len_flag <= next_sv_flags[ch];
              sv_len_value <= next_sv_flags[ch] ? 32'h0 : {16'(id), 16'(ch)};
              @(posedge clk);
              sv_len_valid <= 1'b0;
              repeat (solver_interval) @(posedge clk);
            end
          end
          sv_done <= 1'b1;
          @(posedge clk);
          sv_done <= 1'b0;
        end
      join_none
    end
  end

  // ---------------------------------------------------------------
  // RECORDS
  // ---------------------------------------------------------------

  typedef struct {
    logic        dir;
    logic [15:0] mask;
    logic [31:0] lengths [16];
    int          count;
  } record_t;

  record_t records [$];
  record_t current;

  always @(posedge clk) begin
    if (rec_start) begin
      current.dir = rec_dir;
      current.count = 0;
      for (int ch = 0; ch < 16; ch++) begin
        current.lengths[ch] = 32'hXXXX_XXXX;
      end
    end
    if (rec_len_valid) begin
      current.lengths[rec_len_channel] = rec_len_value;
      current.count++;
    end
    if (rec_end) begin
      current.mask = rec_mask;
      records.push_back(current);
    end
  end

  // ---------------------------------------------------------------
  // HELPERS
  // ---------------------------------------------------------------

  task automatic trigger(input logic dir);
    @(posedge clk);
    trig_rise <= 1'b1;
    trig_dir <= dir;
    @(posedge clk);
    trig_rise <= 1'b0;
  endtask

  task automatic wait_record(input int limit);
    int start_count;
    int cycles;
    start_count = records.size();
    cycles = 0;
    while (records.size() == start_count) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit) begin
        check(1'b0, "no record within the limit");
        return;
      end
    end
    @(posedge clk);
  endtask

  // Masked channels keep whatever the solver gave, so only unmasked lengths and failed sweeps are compared.
  task automatic expect_record(input logic dir, input logic [15:0] mask, input logic zero_lengths,
                               input int id, input string what);
    record_t r;
    if (records.size() == 0) begin
      check(1'b0, {what, ": no record"});
      return;
    end
    r = records.pop_front();
    check(r.dir == dir, $sformatf("%s: dir %0d", what, r.dir));
    check(r.mask == mask, $sformatf("%s: mask %h, expected %h", what, r.mask, mask));
    check(r.count == 16, $sformatf("%s: %0d lengths", what, r.count));
    for (int ch = 0; ch < 16; ch++) begin
      if (zero_lengths) begin
        check(r.lengths[ch] == 32'h0, $sformatf("%s: length %0d not 0", what, ch));
      end else if (!mask[ch]) begin
        check(r.lengths[ch] == {16'(id), 16'(ch)}, $sformatf("%s: length %0d is %h", what, ch, r.lengths[ch]));
      end
    end
  endtask

  task automatic run_sweep(input logic dir, input int id);
    sweep_id = id;
    trigger(dir);
  endtask

  // ---------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------

  initial begin
    int refused;
    int starts;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);

    // Triggers are ignored while ENABLE is clear
    trigger(1'b1);
    repeat (10) @(posedge clk);
    check(sweeps == 0 && triggers_refused == 0 && !capture_running, "trigger ignored without ENABLE");

    // A clean sweep, and a trigger refused during its capture
    sweep_enable <= 1'b1;
    sweep_points <= 8'd0;
    run_sweep(1'b1, 1);
    repeat (3) @(posedge clk);
    check(sweeps == 1 && capture_running, "first trigger accepted");
    repeat (20) @(posedge clk);
    check(cap_half == 1'b0 && cap_points == 8'd128, "first sweep in half 0 with 128 points");
    check(part_busy == 4'hF && top_busy, "gates requested during capture");
    trigger(1'b0);
    repeat (3) @(posedge clk);
    check(triggers_refused == 1 && sweeps == 1, "trigger during capture refused and counted");
    wait_record(5000);
    expect_record(1'b1, 16'h0000, 1'b0, 1, "clean sweep");
    check(last_status == {1'b1, 1'b0, 4'd3, 16'h0000} && last_ref_length == 32'h1001, "last status of a clean sweep");
    repeat (5) @(posedge clk);
    check(!top_busy && part_busy == 4'h0, "gates released when idle");

    // Soft reset of a partition during capture flags its four channels
    sweep_points <= 8'd5;
    run_sweep(1'b0, 2);
    repeat (100) @(posedge clk);
    check(cap_half == 1'b1 && cap_points == 8'd5, "second sweep in half 1 with 5 points");
    soft_reset[2] <= 1'b1;
    repeat (20) @(posedge clk);
    check(swp_abort[2] && !swp_abort[0], "aborted partition gets swp_abort");
    soft_reset[2] <= 1'b0;
    wait_record(5000);
    expect_record(1'b0, 16'h0F00, 1'b0, 2, "soft reset of partition 2");

    // A partition not ready at the start is skipped and flagged
    sweep_points <= 8'd200;
    hold_not_ready[3] <= 1'b1;
    repeat (5) @(posedge clk);
    starts = 0;
    fork
      begin
        repeat (200) begin
          @(posedge clk);
          if (swp_start[3]) begin
            starts++;
          end
        end
      end
    join_none
    run_sweep(1'b1, 3);
    repeat (50) @(posedge clk);
    check(swp_abort[3] && cap_points == 8'd128, "not-ready partition aborted, 200 points act as 128");
    hold_not_ready[3] <= 1'b0;
    wait_record(5000);
    check(starts == 0, "no start pulse to a partition that is not ready");
    expect_record(1'b1, 16'hF000, 1'b0, 3, "partition 3 not ready");

    // A flag from the partition that holds the gas channel flags every channel
    sweep_points <= 8'd4;
    gas_channel <= 4'd5;
    run_sweep(1'b0, 4);
    repeat (80) @(posedge clk);
    gas_channel <= 4'd1;
    inject_flag[1] <= 1'b1;
    @(posedge clk);
    inject_flag[1] <= 1'b0;
    wait_record(5000);
    expect_record(1'b0, 16'hFFFF, 1'b0, 4, "flag on the gas partition");

    // A flag from another partition flags its own four channels
    run_sweep(1'b1, 5);
    repeat (80) @(posedge clk);
    inject_flag[1] <= 1'b1;
    @(posedge clk);
    inject_flag[1] <= 1'b0;
    wait_record(5000);
    expect_record(1'b1, 16'h00F0, 1'b0, 5, "flag on partition 1");

    // Soft reset of the reference partition flags every channel
    run_sweep(1'b0, 6);
    repeat (80) @(posedge clk);
    soft_reset[0] <= 1'b1;
    repeat (5) @(posedge clk);
    soft_reset[0] <= 1'b0;
    wait_record(5000);
    expect_record(1'b0, 16'hFFFF, 1'b0, 6, "soft reset of the reference partition");

    // Calibration failure skips the replay and the solver
    starts = bc_starts + sv_starts;
    next_cal_fail <= 1'b1;
    run_sweep(1'b1, 7);
    wait_record(5000);
    next_cal_fail <= 1'b0;
    expect_record(1'b1, 16'hFFFF, 1'b1, 7, "calibration failure");
    check(bc_starts + sv_starts == starts, "no replay or solve after a failed calibration");
    check(last_status == {1'b1, 1'b1, 4'd3, 16'hFFFF} && last_ref_length == 32'h0, "last status of a failed calibration");

    // Solver failure
    next_sv_fail <= 1'b1;
    run_sweep(1'b0, 8);
    wait_record(5000);
    next_sv_fail <= 1'b0;
    expect_record(1'b0, 16'hFFFF, 1'b1, 8, "solver failure");
    check(last_status[20] && last_ref_length == 32'h1008, "last status of a failed solve");

    // A channel that overflows in the solver
    next_sv_flags <= 16'h0020;
    run_sweep(1'b1, 9);
    wait_record(5000);
    next_sv_flags <= 16'h0;
    check(records.size() > 0 && records[0].lengths[5] == 32'h0, "flagged channel has length 0");
    expect_record(1'b1, 16'h0020, 1'b0, 9, "solver flag on channel 5");
    check(records.size() == 0, "one record per sweep");

    // Forced gating during the replay: flagged, and the solve does not wait for the partition
    run_sweep(1'b0, 10);
    @(posedge clk iff bc_start);
    force_gate[3] <= 1'b1;
    repeat (40) @(posedge clk);
    force_gate[3] <= 1'b0;
    wait_record(5000);
    expect_record(1'b0, 16'hF000, 1'b0, 10, "forced gate during replay");

    // Overlap: one half replays while the other captures, and a hit marks both
    solver_interval = 60;
    capture_length = '{150, 150, 150, 150};
    refused = triggers_refused;
    run_sweep(1'b1, 11);
    @(posedge clk iff bc_start);
    sweep_id = 12;
    trigger(1'b0);
    repeat (30) @(posedge clk);
    check(capture_running && process_running, "capture and replay overlap");
    soft_reset[2] <= 1'b1;
    repeat (4) @(posedge clk);
    soft_reset[2] <= 1'b0;
    @(posedge clk iff (!capture_running));
    trigger(1'b1);
    repeat (3) @(posedge clk);
    check(triggers_refused == refused + 1, "trigger refused while both halves hold sweeps");
    wait_record(5000);
    expect_record(1'b1, 16'h0F00, 1'b0, 11, "overlap, replaying half");
    sweep_id = 13;
    trigger(1'b1);
    repeat (3) @(posedge clk);
    check(sweeps == 13 && triggers_refused == refused + 1, "trigger accepted once the half is free");
    wait_record(5000);
    expect_record(1'b0, 16'h0F00, 1'b0, 12, "overlap, capturing half");
    wait_record(5000);
    expect_record(1'b1, 16'h0000, 1'b0, 13, "sweep after the overlap");

    // Reset in the middle of a sweep returns everything to idle
    solver_interval = 7;
    run_sweep(1'b0, 14);
    repeat (100) @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    check(!capture_running && !process_running && sweeps == 0 && triggers_refused == 0 && swp_abort == 4'b0,
          "reset clears the sequence and the counters");
    sweep_enable <= 1'b1;
    records.delete();
    sweep_id = 15;
    trigger(1'b0);
    repeat (3) @(posedge clk);
    check(sweeps == 1, "trigger accepted after reset");
    wait_record(8000);
    expect_record(1'b0, 16'h0000, 1'b0, 15, "sweep after reset");

    if (errors == 0) begin
      $display("sweep_ctrl_tb: %0d passed, 0 failed", checks);
    end else begin
      $display("sweep_ctrl_tb: %0d passed, %0d failed", checks - errors, errors);
      $error("sweep_ctrl_tb failed");
    end
    $finish;
  end

endmodule
