// Random test of the partition's sweep state crossing under bounded path delays.
`timescale 1ns / 1ps

module sweep_crossing_tb;

  // SETTINGS
  function automatic real real_arg(input string name, input real fallback);
    real value;
    if ($value$plusargs({name, "=%f"}, value))
      return value;
    return fallback;
  endfunction

  function automatic int int_arg(input string name, input int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  real core_ns = real_arg("core_ns", 6.666);
  real adc_ns = real_arg("adc_ns", 20.0);
  real bound_ns = real_arg("bound_ns", 6.0);
  real window_ns = real_arg("window_ns", 0.3);
  int  seed = int_arg("seed", 1);
  int  sweeps_wanted = int_arg("sweeps", 500);
  int  timeout_us = int_arg("timeout_us", 20000);
  real adc_phase_ns;                     // ADC edges after the core's, drawn from the seed by default

  // RANDOM NUMBERS
  // Each process keeps its own generator, so a seed repeats exactly.
  function automatic longint unsigned seed_for(input int stream);
    longint unsigned state;
    state = 64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) << 8) ^ longint'(stream);
    for (int i = 0; i < 4; i++)
      state = (state ^ (state >> 29)) * 64'hBF58_476D_1CE4_E5B9 + 1;
    return state == 0 ? 1 : state;
  endfunction

  function automatic int draw(ref longint unsigned state, input int low, input int high);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return low + int'(state % longint'(high - low + 1));
  endfunction

  // CLOCKS
  // The ADC clock is a gated copy of its own grid, so it parks and restarts on its own phase.
  logic core_clk = 1'b0;
  logic adc_grid = 1'b0;
  logic adc_run = 1'b1;
  logic adc_clk;

  assign adc_clk = adc_grid & adc_run;

  initial begin
    forever begin
      #(core_ns / 2.0);
      core_clk = 1'b1;
      #(core_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    longint unsigned state;
    state = seed_for(7);
    adc_phase_ns = real_arg("adc_phase_ns", real'(draw(state, 0, int'(adc_ns * 1000.0) - 1)) / 1000.0);
    #(core_ns / 2.0 + adc_phase_ns);
    forever begin
      adc_grid = 1'b1;
      #(adc_ns / 2.0);
      adc_grid = 1'b0;
      #(adc_ns / 2.0);
    end
  end

  // TOP
  logic        rst_n;
  logic        trig_random;
  logic        trig_gate;
  logic        trig_pad;
  logic [3:0]  force_gate;
  logic [3:0]  part_clk;
  logic        top_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic [3:0]  part_rst_n;
  logic        trig_rise;
  logic        trig_dir;
  logic [3:0]  part_ready;
  logic [3:0]  part_gate_ready;
  logic        top_gate_ready;
  logic [3:0]  part_busy;
  logic        top_busy;
  logic [3:0]  swp_start;
  logic [3:0]  swp_abort;
  logic        cap_start;
  logic        cap_half;
  logic [7:0]  cap_points;
  logic [3:0]  cap_ref_channel;
  logic [3:0]  cap_gas_channel;
  logic        cap_end;
  logic        lines_done;
  logic        proc_half;
  logic [7:0]  proc_points;
  logic        proc_dir;
  logic        cal_start;
  logic        cal_done;
  logic        bc_start;
  logic        sv_start;
  logic        rec_start;
  logic        rec_dir;
  logic        rec_len_valid;
  logic [3:0]  rec_len_channel;
  logic [31:0] rec_len_value;
  logic        rec_end;
  logic [15:0] rec_mask;
  logic        capture_running;
  logic        process_running;
  logic [15:0] sweep_count;
  logic [15:0] triggers_refused;
  logic [21:0] last_status;
  logic [31:0] last_ref_length;
  logic [11:0] adc_lane;
  logic        adc_frame;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        dec_valid;
  logic [1:0]  dec_channel;
  logic [6:0]  dec_point;
  logic [31:0] dec_diff;
  logic [22:0] dec_mag;
  logic [41:0] fit_sum_y;
  logic [76:0] fit_sum_xy;
  logic        stat_ready;
  logic        stat_capture_done;
  logic        stat_fit_done;
  logic        stat_flag;
  logic        stat_clk_req;
  logic [1:0]  scan_out;

  assign trig_pad = trig_random | trig_gate;

  // Partitions 1 to 3 never become ready, so every sweep counts them as finished at acceptance
  clock_hub u_hub (
    .core_clk        (core_clk),
    .ring_clk_pad    (1'b0),
    .rst_n_pad       (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .sweep_trig_pad  (trig_pad),
    .sweep_dir_pad   (1'b0),
    .soft_reset      (4'b0),
    .force_gate      (force_gate),
    .part_busy       (part_busy),
    .cfg_busy        (4'b0),
    .top_busy        (top_busy),
    .stat_ready      ({3'b0, stat_ready}),
    .stat_clk_req    ({3'b0, stat_clk_req}),
    .part_clk        (part_clk),
    .top_clk         (top_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .part_rst_n      (part_rst_n),
    .trig_rise       (trig_rise),
    .trig_dir        (trig_dir),
    .part_ready      (part_ready),
    .part_gate_ready (part_gate_ready),
    .top_gate_ready  (top_gate_ready)
  );

  sweep_ctrl u_sweep_ctrl (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .trig_rise              (trig_rise),
    .trig_dir               (trig_dir),
    .sweep_enable           (1'b1),
    .sweep_points           (8'd1),
    .ref_channel            (4'd0),
    .gas_channel            (4'd1),
    .soft_reset             (4'b0),
    .force_gate             (force_gate),
    .part_ready             (part_ready),
    .part_gate_ready        (part_gate_ready),
    .top_gate_ready         (top_gate_ready),
    .part_busy              (part_busy),
    .top_busy               (top_busy),
    .swp_start              (swp_start),
    .swp_abort              (swp_abort),
    .stat_capture_done      ({3'b0, stat_capture_done}),
    .stat_fit_done          (4'b0),
    .stat_flag              ({3'b0, stat_flag}),
    .cap_start              (cap_start),
    .cap_half               (cap_half),
    .cap_points             (cap_points),
    .cap_ref_channel        (cap_ref_channel),
    .cap_gas_channel        (cap_gas_channel),
    .cap_end                (cap_end),
    .lines_done             (lines_done),
    .proc_half              (proc_half),
    .proc_points            (proc_points),
    .proc_dir               (proc_dir),
    .cal_start              (cal_start),
    .cal_done               (cal_done),
    .cal_fail               (1'b1),
    .cal_lines              (4'd0),
    .cal_length             (32'd0),
    .bc_start               (bc_start),
    .bc_done                (1'b0),
    .sv_start               (sv_start),
    .sv_len_valid           (1'b0),
    .sv_len_channel         (4'd0),
    .sv_len_value           (32'd0),
    .sv_len_flag            (1'b0),
    .sv_done                (1'b0),
    .sv_fail                (1'b0),
    .rec_start              (rec_start),
    .rec_dir                (rec_dir),
    .rec_len_valid          (rec_len_valid),
    .rec_len_channel        (rec_len_channel),
    .rec_len_value          (rec_len_value),
    .rec_end                (rec_end),
    .rec_mask               (rec_mask),
    .capture_running        (capture_running),
    .process_running        (process_running),
    .sweeps                 (sweep_count),
    .triggers_refused       (triggers_refused),
    .clear_sweeps           (1'b0),
    .clear_triggers_refused (1'b0),
    .last_status            (last_status),
    .last_ref_length        (last_ref_length)
  );

  // Line finding and a failing calibration, to free each half soon after its capture
  logic [3:0] lines_delay;
  logic [3:0] cal_delay;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lines_delay <= '0;
      cal_delay <= '0;
    end else begin
      lines_delay <= {lines_delay[2:0], cap_end};
      cal_delay <= {cal_delay[2:0], cal_start};
    end
  end

  assign lines_done = lines_delay[3];
  assign cal_done = cal_delay[3];

  // PARTITION
  fsi_part dut (
    .core_clk          (part_clk[0]),
    .adc_clk           (adc_clk),
    .rst_n             (part_rst_n[0]),
    .adc_lane          (adc_lane),
    .adc_frame         (adc_frame),
    .cfg_req           (1'b0),
    .cfg_we            (1'b0),
    .cfg_addr          (8'd0),
    .cfg_wdata         (32'd0),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .swp_start         (swp_start[0]),
    .swp_half          (cap_half),
    .swp_points        (cap_points),
    .swp_abort         (swp_abort[0]),
    .dec_valid         (dec_valid),
    .dec_channel       (dec_channel),
    .dec_point         (dec_point),
    .dec_diff          (dec_diff),
    .dec_mag           (dec_mag),
    .ref_start         (1'b0),
    .ref_half          (1'b0),
    .ref_valid         (1'b0),
    .ref_point         (7'd0),
    .ref_window        (1'b0),
    .ref_last          (1'b0),
    .ref_x             (35'd0),
    .fit_sel           (2'd0),
    .fit_sum_y         (fit_sum_y),
    .fit_sum_xy        (fit_sum_xy),
    .stat_ready        (stat_ready),
    .stat_capture_done (stat_capture_done),
    .stat_fit_done     (stat_fit_done),
    .stat_flag         (stat_flag),
    .stat_clk_req      (stat_clk_req),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out)
  );

  // FAILURES
  string kinds [$] = '{"early start", "lost", "stale word", "pair never held", "pair out of order", "stall", "coverage"};
  int    failures;
  int    reported [string];

  initial
    foreach (kinds[i])
      reported[kinds[i]] = 0;

  task automatic fail(input string kind, input string message);
    if (!reported.exists(kind))
      $fatal(1, "unknown failure kind %s", kind);
    failures++;
    reported[kind]++;
    if (reported[kind] <= 10)
      $display("FAIL %s: %s (at %0.3f ns)", kind, message, $realtime);
  endtask

  // CORE STATE
  // {sweep_odd, arm} by the partition edge that made it
  typedef struct {
    realtime at;
    logic    odd;
    logic    arm;
    int      sweep;                      // the sweep armed in this state, or -1
    bit      both;                       // both bits changed on this edge
  } state_t;

  typedef struct {
    realtime armed_at;
    realtime disarmed_at;
    bit      disarmed;
    bit      by_start;                   // disarmed by the next swp_start
    bit      by_abort;                   // disarmed by swp_abort
    logic    odd;
    int      starts;
    realtime started_at;                 // ADC edge of the first start
    int      words;                      // words taken by the core
  } sweep_t;

  state_t states [$];
  sweep_t sweeps [$];
  int     still_armed;                   // swp_start acted on while arm was high
  int     kept_armings;                  // armings that left sweep_odd unchanged
  int     ahead_armings;                 // armings on a sweep_odd that the ADC side's sweep_next had not reached
  int     abort_disarms;

  initial begin
    states.push_back('{at: 0.0, odd: 1'b0, arm: 1'b0, sweep: -1, both: 1'b0});
    still_armed = 0;
    kept_armings = 0;
    ahead_armings = 0;
    abort_disarms = 0;
  end

  // The edge's inputs are read at the edge and the new state 1 ps after it
  always @(posedge dut.core_clk) begin
    realtime edge_at;
    bit      acting_on_start;
    bit      acting_on_abort;
    state_t  last;
    logic    odd;
    logic    arm;
    edge_at = $realtime;
    acting_on_start = dut.u_part_control.swp_start_q === 1'b1 && dut.u_part_control.arm === 1'b1;
    acting_on_abort = dut.u_part_control.swp_start_q !== 1'b1 && dut.u_part_control.swp_abort_q === 1'b1;
    #0.001;
    odd = dut.u_part_control.sweep_odd;
    arm = dut.u_part_control.arm;
    last = states[$];
    if (acting_on_start)
      still_armed++;
    if ((odd !== last.odd || arm !== last.arm) && !$isunknown({odd, arm})) begin
      state_t next;
      next.at = edge_at;
      next.odd = odd;
      next.arm = arm;
      next.both = odd !== last.odd && arm !== last.arm;
      next.sweep = -1;
      if (arm && !last.arm) begin
        sweeps.push_back('{armed_at: edge_at, disarmed_at: 0.0, disarmed: 1'b0, by_start: 1'b0, by_abort: 1'b0,
                           odd: odd, starts: 0, started_at: 0.0, words: 0});
        if (!next.both)
          kept_armings++;
        if (odd !== dut.u_adc_capture.sweep_next)
          ahead_armings++;
      end
      if (arm)
        next.sweep = sweeps.size() - 1;
      if (!arm && last.arm) begin
        sweeps[$].disarmed = 1'b1;
        sweeps[$].disarmed_at = edge_at;
        sweeps[$].by_start = acting_on_start;
        sweeps[$].by_abort = acting_on_abort;
        if (acting_on_abort)
          abort_disarms++;
      end
      states.push_back(next);
    end
  end

  // ADC SIDE
  // A read is placed in the core's history at the later source time of its two bits, and must be
  // the state that the core held there. An arming may change both bits, so a read just after it
  // may pair the new value of one bit with the old value of the other ({old sweep_odd, 1} or
  // {new sweep_odd, 0}). Such a read is allowed as long as it starts no sweep, because the old
  // sweep_odd is not the one that the ADC side starts next. A pair that the core held in the two
  // states before the place has gone back in the core's order, and any other pair was not held.
  realtime adc_edges [$];
  int      last_started;
  int      armed_sweep;                  // sweep whose arming the last edge read, or -1
  int      starts;
  int      reads;
  int      mixed_reads;
  int      cleared_reads;                // disarmed reads with an older sweep_odd

  // Each frame carries its own number on the lanes. A frame taken at an edge is owned by the sweep
  // whose arming the edge before it read, if that sweep was also the last one started.
  int      frame_armed [int];
  int      frame_started [int];

  initial begin
    last_started = -1;
    armed_sweep = -1;
    starts = 0;
    reads = 0;
    mixed_reads = 0;
    cleared_reads = 0;
  end

  function automatic int state_at(input realtime at);
    for (int i = states.size() - 1; i >= 0; i--)
      if (states[i].at <= at + 1.0e-6)
        return i;
    return 0;
  endfunction

  function automatic int frame_number(input logic [47:0] samples);
    logic [11:0] early;
    logic [11:0] late;
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < 3; j++) begin
        if (samples[12 * c + 4 * j + 3] !== samples[12 * c + 4 * j + 2] ||
            samples[12 * c + 4 * j + 1] !== samples[12 * c + 4 * j])
          return -1;
        early[3 * c + j] = samples[12 * c + 4 * j + 3];
        late[3 * c + j] = samples[12 * c + 4 * j + 1];
      end
    return int'({late, early});
  endfunction

  always @(posedge dut.u_adc_capture.adc_clk) begin
    logic    odd;
    logic    arm;
    logic    start;
    realtime arm_at;
    realtime odd_at;
    int      place;
    int      previous;
    bit      mixed;
    if (dut.adc_rst_n === 1'b1) begin
      adc_edges.push_back($realtime);
      reads++;

      if (dut.u_adc_capture.take === 1'b1) begin
        int frame;
        frame = frame_number(dut.u_adc_capture.samples);
        if (frame > 0) begin
          frame_armed[frame] = armed_sweep;
          frame_started[frame] = last_started;
        end
      end

      odd = dut.u_adc_capture.sweep_odd_sync;
      arm = dut.u_adc_capture.arm_sync;
      start = dut.u_adc_capture.arm_rise;
      arm_at = dut.u_adc_capture.u_arm_sync.q_launch;
      odd_at = dut.u_adc_capture.u_sweep_odd_sync.q_launch;
      place = state_at(arm_at > odd_at ? arm_at : odd_at);
      previous = place > 0 ? place - 1 : 0;
      mixed = states[place].both && states[place].arm === 1'b1 &&
              (arm_at > odd_at ? odd === states[previous].odd && arm === states[place].arm
                               : odd === states[place].odd && arm === states[previous].arm);

      // A clearing first stage lets a fall of arm overtake sweep_odd, so a disarmed read from it is
      // checked bit by bit.
      if (dut.u_adc_capture.u_arm_sync.CLEARS && arm === 1'b0 && arm_at > odd_at &&
          states[state_at(odd_at)].odd === odd && states[state_at(arm_at)].arm === 1'b0) begin
        if (states[place].odd !== odd)
          cleared_reads++;
      end else if (states[place].odd === odd && states[place].arm === arm) begin
        if (start) begin
          int sweep;
          sweep = states[place].sweep;
          starts++;
          if (sweep <= last_started)
            fail("early start", $sformatf("the ADC side started sweep %0d again, after sweep %0d", sweep, last_started));
          else begin
            if (sweeps[sweep].starts == 0)
              sweeps[sweep].started_at = $realtime;
            sweeps[sweep].starts++;
            last_started = sweep;
          end
        end
      end else begin
        string kind;
        string where;
        kind = "pair never held";
        for (int i = place - 1; i >= 0 && i >= place - 2; i--)
          if (states[i].odd === odd && states[i].arm === arm)
            kind = "pair out of order";
        where = $sformatf("read {sweep_odd, arm} = {%b, %b} with source times %0.3f and %0.3f ns, where the core held {%b, %b} from %0.3f ns after {%b, %b}",
                          odd, arm, odd_at, arm_at, states[place].odd, states[place].arm, states[place].at,
                          states[previous].odd, states[previous].arm);
        if (start)
          fail("early start", $sformatf("the ADC side started a sweep on a %s%s: %s",
                                        mixed ? "mixed " : "", kind, where));
        else if (mixed)
          mixed_reads++;
        else
          fail(kind, where);
      end

      armed_sweep = arm === 1'b1 ? states[state_at(arm_at)].sweep : -1;
    end
  end

  // CORE WORDS
  // Every word that the core takes must come from a frame that its own sweep took after its start,
  // and the core must drop no such word while that sweep is armed.
  always @(posedge dut.core_clk) begin
    int  frame;
    int  sweep;
    bit  known;
    bit  own;
    if (dut.u_part_control.held_valid === 1'b1 && dut.u_part_control.arm === 1'b1 && sweeps.size() > 0) begin
      frame = frame_number(dut.u_part_control.held_word[47:0]);
      sweep = sweeps.size() - 1;
      known = frame > 0 && frame_armed.exists(frame);
      own = known && frame_armed[frame] == sweep && frame_started[frame] == sweep;
      if (dut.u_part_control.accept === 1'b1) begin
        sweeps[sweep].words++;
        if (!known)
          fail("stale word", $sformatf("sweep %0d took a word of no frame that the ADC side took (frame %0d)", sweep, frame));
        else if (frame_armed[frame] == sweep && !own)
          fail("early start", $sformatf("sweep %0d took frame %0d, which the ADC side took before it started the sweep (last start: sweep %0d)",
                                        sweep, frame, frame_started[frame]));
        else if (!own)
          fail("stale word", $sformatf("sweep %0d took frame %0d, which the ADC side took on the arming of sweep %0d (last start: sweep %0d)",
                                       sweep, frame, frame_armed[frame], frame_started[frame]));
      end else if (own && dut.u_part_control.held_consumed === 1'b1 && dut.u_part_control.held_wanted !== 1'b1)
        fail("lost", $sformatf("sweep %0d dropped frame %0d, which the ADC side took for it", sweep, frame));
    end
  end

  // A sweep is sampled armed when an edge fell after both bits had surely arrived and before the
  // fall of arm could reach the window, and two more edges followed to carry it to the start.
  function automatic bit sampled_armed(input int sweep);
    realtime from;
    realtime latest;
    int low;
    int high;
    from = sweeps[sweep].armed_at + bound_ns + window_ns / 2.0;
    latest = sweeps[sweep].disarmed ? sweeps[sweep].disarmed_at - window_ns / 2.0 : 1.0e18;
    low = 0;
    high = adc_edges.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (adc_edges[middle] <= from)
        low = middle + 1;
      else
        high = middle;
    end
    // A clearing first stage drops an arming whose fall reaches it before the second stage takes
    // it, so the second stage's edge must fall inside the arming too.
    if (dut.u_adc_capture.u_arm_sync.CLEARS)
      return low + 2 < adc_edges.size() && adc_edges[low + 1] < latest;
    return low < adc_edges.size() && adc_edges[low] < latest && low + 2 < adc_edges.size();
  endfunction

  // PACING
  bit stopping;
  int gates;
  int aimed_releases;
  int parks;
  int accepted;

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Top registers change a quarter period after a core edge
  task automatic edge_settle();
    @(posedge core_clk);
    #(core_ns / 4.0);
  endtask

  always @(posedge core_clk)
    if (u_sweep_ctrl.accept === 1'b1)
      accepted++;

  // TRIGGERS
  // Half follow the end of a capture, half come at any time
  initial begin
    longint unsigned state;
    state = seed_for(1);
    trig_random = 1'b0;
    wait (core_rst_n === 1'b1 && stat_ready === 1'b1);
    while (!stopping) begin
      if (draw(state, 0, 1) == 1) begin
        while (capture_running === 1'b1 && !stopping)
          edge_settle();
        core_wait(draw(state, 0, 40));
      end else
        core_wait(draw(state, 20, 1500));
      if (stopping)
        break;
      edge_settle();
      trig_random = 1'b1;
      core_wait(3);
      edge_settle();
      trig_random = 1'b0;
      core_wait(3);
    end
  end

  // FORCE_GATE
  // Setting and clearing FORCE_GATE are two ring writes, at least one packet (800 ns) apart
  localparam real RING_WRITE_NS = 800.0;

  int shortest_hold;
  int early_sets;                        // holds set between a swp_start and the arming

  initial begin
    shortest_hold = int'($ceil(RING_WRITE_NS / core_ns));
    early_sets = 0;
  end

  // Waits, a quarter period after each edge, until the next trigger would be accepted
  task automatic wait_trigger_free();
    int waited;
    waited = 0;
    while ((capture_running !== 1'b0 || u_sweep_ctrl.half_free !== 1'b1 || trig_pad !== 1'b0) &&
           waited < 4000 && !stopping) begin
      edge_settle();
      waited++;
    end
  endtask

  // Holds at random times, and holds over an armed sweep released in the cycle in which the next
  // trigger is accepted, so that swp_start finds the partition still armed
  initial begin
    longint unsigned state;
    int waited;
    bit parked_only;
    state = seed_for(2);
    force_gate = 4'b0;
    trig_gate = 1'b0;
    wait (core_rst_n === 1'b1 && stat_ready === 1'b1);
    while (!stopping) begin
      core_wait(draw(state, 50, 2500));
      if (stopping)
        break;
      gates++;
      case (draw(state, 0, 4))
        0: begin
          edge_settle();
          force_gate[0] = 1'b1;
          core_wait(draw(state, shortest_hold, 3 * shortest_hold));
          edge_settle();
          force_gate[0] = 1'b0;
        end
        1: begin
          edge_settle();
          force_gate[0] = 1'b1;
          core_wait(draw(state, shortest_hold, 8 * shortest_hold));
          edge_settle();
          force_gate[0] = 1'b0;
        end
        // With the ADC parked the FIFO stays empty, so the partition can arm at once after the release
        2, 3: begin
          parked_only = draw(state, 0, 1) == 1;
          waited = 0;
          while ((dut.u_part_control.arm !== 1'b1 || (parked_only && adc_run !== 1'b0)) && waited < 4000 && !stopping) begin
            edge_settle();
            waited++;
          end
          if (!parked_only)
            core_wait(draw(state, 0, 200));
          edge_settle();
          force_gate[0] = 1'b1;
          core_wait(draw(state, shortest_hold, 2 * shortest_hold));
          wait_trigger_free();
          edge_settle();
          trig_gate = 1'b1;
          waited = 0;
          while (trig_rise !== 1'b1 && waited < 10) begin
            edge_settle();
            waited++;
          end
          force_gate[0] = 1'b0;
          aimed_releases++;
          core_wait(2);
          edge_settle();
          trig_gate = 1'b0;
        end

        // Set just after a swp_start, so that the partition arms only once its clock returns and
        // for one or two cycles, until it takes swp_abort or the next swp_start
        default: begin
          wait_trigger_free();
          edge_settle();
          trig_gate = 1'b1;
          waited = 0;
          while (swp_start[0] !== 1'b1 && waited < 10) begin
            edge_settle();
            waited++;
          end
          core_wait(draw(state, 0, 3));
          edge_settle();
          force_gate[0] = 1'b1;
          trig_gate = 1'b0;
          early_sets++;
          core_wait(draw(state, shortest_hold, 2 * shortest_hold));
          if (draw(state, 0, 1) == 1) begin
            wait_trigger_free();
            edge_settle();
            trig_gate = 1'b1;
            waited = 0;
            while (trig_rise !== 1'b1 && waited < 10) begin
              edge_settle();
              waited++;
            end
            force_gate[0] = 1'b0;
            aimed_releases++;
            core_wait(2);
            edge_settle();
            trig_gate = 1'b0;
          end else begin
            edge_settle();
            force_gate[0] = 1'b0;
          end
        end
      endcase
    end
    force_gate = 4'b0;
  end

  // ADC
  // One slot is two clock periods and one frame. Each rise of the trigger pad asks for a burst
  // that begins within 40 core cycles, as the interface allows. After a burst come two to four
  // idle slots, then the clock parks or sends filler frames. A short burst ends its sweep as an
  // ADC stop.
  // A frame sends its own number on the lanes, bits 11:0 in its first clock period and bits 23:12
  // in its second, so that every word that the core takes can be traced to its frame.
  longint unsigned burst_state;
  int              burst_frames;

  initial begin
    burst_state = seed_for(3);
    burst_frames = 0;
  end

  always @(posedge trig_pad) begin
    fork
      begin
        automatic realtime delay = real'(draw(burst_state, 0, int'((40.0 * core_ns - 2.0 * adc_ns) * 1000.0))) / 1000.0;
        automatic int frames = draw(burst_state, 0, 9) < 7 ? draw(burst_state, 140, 180) : draw(burst_state, 1, 137);
        #(delay);
        burst_frames = frames;
      end
    join_none
  end

  initial begin
    longint unsigned state;
    int  frames_left;
    int  idle_left;
    int  next_frame;
    bit  parked;
    bit  streaming;
    state = seed_for(4);
    adc_lane = '0;
    adc_frame = 1'b0;
    adc_run = 1'b1;
    parked = 1'b0;
    streaming = 1'b1;
    frames_left = 0;
    idle_left = 0;
    next_frame = 1;
    parks = 0;

    // decisions a quarter period before a rising edge, with the grid low
    @(posedge adc_grid);
    #(adc_ns * 0.75);
    forever begin
      bit frame;
      if (burst_frames != 0 || (stopping && parked)) begin
        frames_left = stopping ? 1 : burst_frames;
        burst_frames = 0;
        idle_left = 0;
        parked = 1'b0;
        streaming = 1'b0;
      end
      if (parked) begin
        frame = 1'b0;
        adc_run = 1'b0;
      end else if (frames_left > 0) begin
        frame = 1'b1;
        frames_left--;
        if (frames_left == 0) begin
          idle_left = draw(state, 2, 4);
          streaming = draw(state, 0, 9) < 4 || stopping;
        end
      end else if (idle_left > 0) begin
        frame = 1'b0;
        idle_left--;
        if (idle_left == 0 && !streaming) begin
          parked = 1'b1;
          parks++;
        end
      end else begin
        frame = 1'b1;
        if (!stopping && stat_ready === 1'b1 && draw(state, 0, 199) == 0) begin
          idle_left = 2;
          streaming = 1'b0;
        end
      end
      if (!parked)
        adc_run = 1'b1;
      adc_frame = frame;
      adc_lane = frame ? next_frame[11:0] : '0;
      #(adc_ns);
      adc_frame = 1'b0;
      adc_lane = frame ? next_frame[23:12] : '0;
      if (frame)
        next_frame++;
      #(adc_ns);
    end
  end

  // ARM FIRST STAGE OVER PARKS
  // An arming left in the first stage at a park must not outlive the disarming that comes
  // before the restart.
  int  parks_armed;
  int  parks_cleared;
  int  stale_restarts;
  bit  park_armed;

  initial begin
    parks_armed = 0;
    parks_cleared = 0;
    stale_restarts = 0;
    park_armed = 1'b0;
  end

  always @(adc_run) begin
    if (adc_run === 1'b0) begin
      park_armed = dut.u_adc_capture.u_arm_sync.stage1 === 1'b1;
      if (park_armed)
        parks_armed++;
    end else begin
      if (park_armed && dut.u_adc_capture.u_arm_sync.stage1 !== 1'b1)
        parks_cleared++;
      if (dut.u_adc_capture.u_arm_sync.stage1 === 1'b1 && sweeps.size() > 0 && sweeps[$].disarmed &&
          $realtime - sweeps[$].disarmed_at > bound_ns)
        stale_restarts++;
      park_armed = 1'b0;
    end
  end

  // MAIN
  realtime last_progress;

  initial begin
    rst_n = 1'b1;
    failures = 0;
    stopping = 1'b0;
    gates = 0;
    aimed_releases = 0;
    accepted = 0;
    #0.5;
    rst_n = 1'b0;
    #420.0;
    edge_settle();
    rst_n = 1'b1;

    $display("sweep crossing: seed %0d, core %0.3f ns, ADC %0.3f ns at phase %0.3f ns, bound %0.3f ns, window %0.3f ns",
             seed, core_ns, adc_ns, adc_phase_ns, bound_ns, window_ns);

    while (sweeps.size() < sweeps_wanted) begin
      int armed_before;
      armed_before = sweeps.size();
      last_progress = $realtime;
      while (sweeps.size() == armed_before && $realtime - last_progress < 200_000.0)
        core_wait(100);
      if (sweeps.size() == armed_before) begin
        fail("stall", $sformatf("no sweep armed for 200 us after sweep %0d", armed_before));
        break;
      end
    end

    // last sweep, with the gate open and the ADC streaming
    stopping = 1'b1;
    core_wait(20);
    edge_settle();
    force_gate = 4'b0;
    last_progress = $realtime;
    while ((dut.u_part_control.arm !== 1'b0 || capture_running !== 1'b0) && $realtime - last_progress < 100_000.0)
      core_wait(100);
    if (dut.u_part_control.arm !== 1'b0 || capture_running !== 1'b0)
      fail("stall", "the last sweep did not end");
    core_wait(200);

    // LOST SWEEPS
    foreach (sweeps[k]) begin
      if (sampled_armed(k) && sweeps[k].starts != 1)
        fail("lost", $sformatf("sweep %0d (sweep_odd %b, armed at %0.3f ns%s) was sampled armed and started %0d times%s",
                               k, sweeps[k].odd, sweeps[k].armed_at,
                               sweeps[k].disarmed ? $sformatf(" to %0.3f ns", sweeps[k].disarmed_at) : "",
                               sweeps[k].starts,
                               k > 0 && sweeps[k - 1].starts == 0 ?
                                 $sformatf(", after sweep %0d, which the ADC side never sampled armed (%0.3f to %0.3f ns)",
                                           k - 1, sweeps[k - 1].armed_at, sweeps[k - 1].disarmed_at) : ""));
    end

    // SUMMARY
    begin
      int required;
      int unsampled;
      int short_by_abort;
      int short_by_start;
      int words;
      int with_words;
      required = 0;
      unsampled = 0;
      short_by_abort = 0;
      short_by_start = 0;
      words = 0;
      with_words = 0;
      foreach (sweeps[k]) begin
        if (sampled_armed(k))
          required++;
        else if (sweeps[k].starts == 0)
          unsampled++;
        if (sweeps[k].disarmed && sweeps[k].disarmed_at - sweeps[k].armed_at < 3.5 * core_ns) begin
          if (sweeps[k].by_abort)
            short_by_abort++;
          if (sweeps[k].by_start)
            short_by_start++;
        end
        words += sweeps[k].words;
        if (sweeps[k].words > 0)
          with_words++;
      end
      $display("sweeps: %0d accepted by the top, %0d armed by the core, %0d of them sampled armed, %0d started by the ADC side, %0d never sampled",
               accepted, sweeps.size(), required, starts, unsampled);
      $display("sweeps with words: %0d, %0d words taken by the core, each traced to its frame", with_words, words);
      $display("armed for three core cycles or less: %0d ended by swp_abort, %0d by the next swp_start",
               short_by_abort, short_by_start);
      if (words == 0)
        fail("coverage", "the core took no word");
    end
    $display("armings: %0d kept sweep_odd, %0d ahead of the ADC side's sweep_next, %0d mixed reads after an arming, %0d cleared reads ahead of sweep_odd",
             kept_armings, ahead_armings, mixed_reads, cleared_reads);
    $display("still-armed starts: %0d", still_armed);
    $display("stimulus: %0d FORCE_GATE holds (%0d set just after a swp_start, %0d released on a trigger), %0d aborts taken armed, %0d ADC parks, %0d ADC reads",
             gates, early_sets, aimed_releases, abort_disarms, parks, reads);
    $display("first stages: arm %0d samples inside the window, %0d took the old value; sweep_odd %0d, %0d old",
             dut.u_adc_capture.u_arm_sync.randomized, dut.u_adc_capture.u_arm_sync.took_old,
             dut.u_adc_capture.u_sweep_odd_sync.randomized, dut.u_adc_capture.u_sweep_odd_sync.took_old);
    $display("parks: %0d with an arming in the first stage of arm, %0d of them cleared before the restart, %0d restarts with it set after the disarming",
             parks_armed, parks_cleared, stale_restarts);
    $display("ended at %0.1f us", $realtime / 1000.0);

    if (parks == 0)
      fail("coverage", "the ADC clock never parked");
    if (still_armed == 0)
      fail("coverage", "no swp_start found the partition armed");
    if (mixed_reads == 0)
      fail("coverage", "no read after an arming paired an old bit with a new one");
    if (early_sets == 0)
      fail("coverage", "FORCE_GATE was never set just after a swp_start");

    begin
      string counts;
      counts = "";
      foreach (kinds[i])
        counts = {counts, i == 0 ? "" : ", ", $sformatf("%s %0d", kinds[i], reported[kinds[i]])};
      $display("failures: %s", counts);
    end

    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d failures", failures);
      $error("%0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(real'(timeout_us) * 1000.0);
    $display("BENCH FAIL watchdog: still running after %0d us", timeout_us);
    $error("watchdog");
    $finish;
  end

endmodule
