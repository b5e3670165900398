// Sweep control: trigger acceptance, half masks and the capture, replay and solve sequence.
module sweep_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // TRIGGER AND REGISTERS
  input  logic        trig_rise,
  input  logic        trig_dir,
  input  logic        sweep_enable,
  input  logic [7:0]  sweep_points,
  input  logic [3:0]  ref_channel,
  input  logic [3:0]  gas_channel,
  input  logic [3:0]  soft_reset,
  input  logic [3:0]  force_gate,

  // CLOCK HUB
  input  logic [3:0]  part_ready,
  input  logic [3:0]  part_gate_ready,
  input  logic        top_gate_ready,
  output logic [3:0]  part_busy,
  output logic        top_busy,

  // PARTITIONS
  output logic [3:0]  swp_start,
  output logic [3:0]  swp_abort,
  input  logic [3:0]  stat_capture_done,
  input  logic [3:0]  stat_fit_done,
  input  logic [3:0]  stat_flag,

  // CAPTURE
  output logic        cap_start,
  output logic        cap_half,
  output logic [7:0]  cap_points,
  output logic [3:0]  cap_ref_channel,
  output logic [3:0]  cap_gas_channel,
  output logic        cap_end,
  input  logic        lines_done,

  // CALIBRATION AND REPLAY
  output logic        proc_half,
  output logic [7:0]  proc_points,
  output logic        proc_dir,
  output logic        cal_start,
  input  logic        cal_done,
  input  logic        cal_fail,
  input  logic [3:0]  cal_lines,
  input  logic [31:0] cal_length,
  output logic        bc_start,
  input  logic        bc_done,

  // SOLVER
  output logic        sv_start,
  input  logic        sv_len_valid,
  input  logic [3:0]  sv_len_channel,
  input  logic [31:0] sv_len_value,
  input  logic        sv_len_flag,
  input  logic        sv_done,
  input  logic        sv_fail,

  // RESULT WRITER
  output logic        rec_start,
  output logic        rec_dir,
  output logic        rec_len_valid,
  output logic [3:0]  rec_len_channel,
  output logic [31:0] rec_len_value,
  output logic        rec_end,
  output logic [15:0] rec_mask,

  // STATUS
  output logic        capture_running,
  output logic        process_running,
  output logic [15:0] sweeps,
  output logic [15:0] triggers_refused,
  input  logic        clear_sweeps,
  input  logic        clear_triggers_refused,
  output logic [21:0] last_status,
  output logic [31:0] last_ref_length
);

  // Partition status is ignored for this many cycles after a start, while the partition still shows the
  // previous sweep.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  // A hit on the partition that holds the reference or the gas channel flags the whole sweep.
  function automatic logic [15:0] spread(input logic [3:0] hits, input logic [3:0] key);
    if (|(hits & key)) begin
      spread = 16'hFFFF;
    end else begin
      spread = {{4{hits[3]}}, {4{hits[2]}}, {4{hits[1]}}, {4{hits[0]}}};
    end
  endfunction

  // PARTITION STATUS
  logic [3:0] capture_done_seen;
  logic [3:0] fit_done_seen;
  logic [3:0] flag_seen;
  logic [3:0] hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_done_seen <= 4'b0;
      fit_done_seen <= 4'b0;
      flag_seen <= 4'b0;
    end else begin
      capture_done_seen <= stat_capture_done;
      fit_done_seen <= stat_fit_done;
      flag_seen <= stat_flag;
    end
  end

  assign hit = soft_reset | force_gate;

  // ACCEPTANCE
  typedef enum logic [1:0] {
    CAP_IDLE,
    CAP_GATE,
    CAP_RUN,
    CAP_LINES
  } cap_state_t;

  typedef enum logic [2:0] {
    PROC_IDLE,
    PROC_CAL,
    PROC_GATE,
    PROC_BROADCAST,
    PROC_FIT,
    PROC_SOLVE,
    PROC_FILL,
    PROC_END
  } proc_state_t;

  cap_state_t  cap_state;
  proc_state_t proc_state;
  logic        next_half;
  logic [1:0]  waiting;
  logic        half_free;
  logic        accept;
  logic [7:0]  points_used;
  logic [3:0]  start_hit;
  logic [3:0]  key_now;

  assign capture_running = (cap_state != CAP_IDLE);
  assign process_running = (proc_state != PROC_IDLE);
  assign half_free = !waiting[next_half] && !(process_running && (proc_half == next_half));
  assign accept = trig_rise && sweep_enable && !capture_running && half_free;
  assign points_used = (sweep_points == 8'd0 || sweep_points > 8'd128) ? 8'd128 : sweep_points;
  assign start_hit = hit | ~part_ready;
  assign key_now = (4'b0001 << ref_channel[3:2]) | (4'b0001 << gas_channel[3:2]);

  // CAPTURE
  logic [3:0] finished;
  logic [3:0] cap_settle;
  logic       cap_settled;
  logic [3:0] flag_now;
  logic [3:0] done_now;
  logic       gates_ready;

  assign cap_settled = (cap_settle == 4'd0);
  assign flag_now = (cap_state == CAP_RUN && cap_settled) ? (flag_seen & ~finished) : 4'b0;
  assign done_now = (cap_state == CAP_RUN && cap_settled) ? capture_done_seen : 4'b0;
  assign gates_ready = top_gate_ready && ((part_gate_ready | finished | hit) == 4'hF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_state <= CAP_IDLE;
      next_half <= 1'b0;
      cap_half <= 1'b0;
      cap_points <= 8'd128;
      cap_ref_channel <= 4'd0;
      cap_gas_channel <= 4'd1;
      finished <= 4'b0;
      cap_settle <= 4'd0;
      swp_start <= 4'b0;
      swp_abort <= 4'b0;
      cap_start <= 1'b0;
      cap_end <= 1'b0;
    end else begin
      swp_start <= 4'b0;
      cap_start <= 1'b0;
      cap_end <= 1'b0;
      if (cap_settle != 4'd0) begin
        cap_settle <= cap_settle - 4'd1;
      end

      case (cap_state)
        CAP_IDLE: begin
          if (accept) begin
            cap_state <= CAP_GATE;
            cap_half <= next_half;
            next_half <= !next_half;
            cap_points <= points_used;
            cap_ref_channel <= ref_channel;
            cap_gas_channel <= gas_channel;
            finished <= start_hit;
            swp_abort <= start_hit;
          end
        end

        // Start pulses go out only once every gate has been open for two cycles.
        CAP_GATE: begin
          finished <= finished | hit;
          swp_abort <= swp_abort | hit;
          if (gates_ready) begin
            cap_state <= CAP_RUN;
            swp_start <= ~(finished | hit);
            cap_start <= 1'b1;
            cap_settle <= SETTLE_CYCLES;
          end
        end

        // A partition counts as finished when it reports done, or when it is hit or flagged and aborted.
        CAP_RUN: begin
          finished <= finished | hit | flag_now | done_now;
          swp_abort <= swp_abort | ((hit | flag_now) & ~finished);
          if (cap_settled && ((finished | hit | flag_now | done_now) == 4'hF)) begin
            cap_state <= CAP_LINES;
            cap_end <= 1'b1;
          end
        end

        CAP_LINES: begin
          if (lines_done) begin
            cap_state <= CAP_IDLE;
          end
        end

        default: cap_state <= CAP_IDLE;
      endcase
    end
  end

  // PROCESSING
  logic [1:0]  half_dir;
  logic [15:0] half_points;
  logic        replay_window;
  logic [3:0]  replay_hit;
  logic [3:0]  fit_settle;
  logic        fit_all;
  logic        failed;
  logic [15:0] solver_flags;
  logic [3:0]  fill_channel;
  logic        choose_half;

  assign replay_window = (proc_state == PROC_GATE) || (proc_state == PROC_BROADCAST) || (proc_state == PROC_FIT) ||
                         (proc_state == PROC_SOLVE);
  assign fit_all = (fit_settle == 4'd0) && ((fit_done_seen | replay_hit | hit) == 4'hF);
  assign choose_half = waiting[1] && !waiting[0];
  assign proc_dir = half_dir[proc_half];
  assign proc_points = half_points[8 * proc_half +: 8];
  assign rec_dir = proc_dir;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_dir <= 2'b0;
      half_points <= {2{8'd128}};
      waiting <= 2'b0;
      proc_state <= PROC_IDLE;
      proc_half <= 1'b0;
      replay_hit <= 4'b0;
      fit_settle <= 4'd0;
      failed <= 1'b0;
      solver_flags <= 16'h0;
      fill_channel <= 4'd0;
      cal_start <= 1'b0;
      bc_start <= 1'b0;
      sv_start <= 1'b0;
      rec_start <= 1'b0;
      rec_len_valid <= 1'b0;
      rec_len_channel <= 4'd0;
      rec_len_value <= 32'h0;
    end else begin
      cal_start <= 1'b0;
      bc_start <= 1'b0;
      sv_start <= 1'b0;
      rec_start <= 1'b0;
      rec_len_valid <= 1'b0;
      if (fit_settle != 4'd0) begin
        fit_settle <= fit_settle - 4'd1;
      end

      // Sweep parameters of each half
      if (accept) begin
        half_dir[next_half] <= trig_dir;

        // Constant part select, for the reason given in reg_bank
        for (int h = 0; h < 2; h++) begin
          if (next_half == h[0]) begin
            half_points[8 * h +: 8] <= points_used;
          end
        end
      end
      if (cap_state == CAP_LINES && lines_done) begin
        waiting[cap_half] <= 1'b1;
      end

      case (proc_state)
        // The previous sweep's solve has ended, so the oldest captured half goes next.
        PROC_IDLE: begin
          if (waiting != 2'b00 && top_gate_ready) begin
            proc_state <= PROC_CAL;
            proc_half <= choose_half;
            waiting[choose_half] <= 1'b0;
            failed <= 1'b0;
            solver_flags <= 16'h0;
            cal_start <= 1'b1;
          end
        end

        PROC_CAL: begin
          if (cal_done) begin
            if (cal_fail) begin
              proc_state <= PROC_FILL;
              failed <= 1'b1;
              fill_channel <= 4'd0;
              rec_start <= 1'b1;
            end else begin
              proc_state <= PROC_GATE;
              replay_hit <= 4'b0;
            end
          end
        end

        PROC_GATE: begin
          replay_hit <= replay_hit | hit;
          if (top_gate_ready && ((part_gate_ready | replay_hit | hit) == 4'hF)) begin
            proc_state <= PROC_BROADCAST;
            bc_start <= 1'b1;
            fit_settle <= SETTLE_CYCLES;
          end
        end

        PROC_BROADCAST: begin
          replay_hit <= replay_hit | hit;
          if (bc_done) begin
            proc_state <= PROC_FIT;
          end
        end

        // A partition hit during the replay counts as finished there.
        PROC_FIT: begin
          replay_hit <= replay_hit | hit;
          if (fit_all) begin
            proc_state <= PROC_SOLVE;
            sv_start <= 1'b1;
            rec_start <= 1'b1;
          end
        end

        PROC_SOLVE: begin
          replay_hit <= replay_hit | hit;
          rec_len_valid <= sv_len_valid;
          rec_len_channel <= sv_len_channel;
          rec_len_value <= sv_len_flag ? 32'h0 : sv_len_value;
          if (sv_len_valid && sv_len_flag) begin
            solver_flags[sv_len_channel] <= 1'b1;
          end
          if (sv_done) begin
            if (sv_fail) begin
              proc_state <= PROC_FILL;
              failed <= 1'b1;
              fill_channel <= 4'd0;
            end else begin
              proc_state <= PROC_END;
            end
          end
        end

        // A failed sweep still reaches the result writer, with every length 0.
        PROC_FILL: begin
          rec_len_valid <= 1'b1;
          rec_len_channel <= fill_channel;
          rec_len_value <= 32'h0;
          fill_channel <= fill_channel + 4'd1;
          if (fill_channel == 4'd15) begin
            proc_state <= PROC_END;
          end
        end

        PROC_END: begin
          proc_state <= PROC_IDLE;
        end

        default: proc_state <= PROC_IDLE;
      endcase
    end
  end

  // HALF MASKS
  // Each half keeps its own mask from acceptance to the hand-off, so a hit while one half captures and the
  // other replays marks both.
  logic [15:0] half_mask [2];
  logic [3:0]  half_key [2];
  logic [3:0]  capture_events;
  logic [3:0]  replay_events;
  logic [15:0] final_mask;

  assign capture_events = capture_running ? (hit | flag_now) : 4'b0;
  assign replay_events = replay_window ? hit : 4'b0;
  assign final_mask = half_mask[proc_half] | solver_flags | {16{failed}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_mask[0] <= 16'h0;
      half_mask[1] <= 16'h0;
      half_key[0] <= 4'b0;
      half_key[1] <= 4'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (accept && next_half == h[0]) begin
          half_mask[h] <= spread(start_hit, key_now);
          half_key[h] <= key_now;
        end else begin
          half_mask[h] <= half_mask[h] |
                          spread((cap_half == h[0]) ? capture_events : 4'b0, half_key[h]) |
                          spread((proc_half == h[0]) ? replay_events : 4'b0, half_key[h]);
        end
      end
    end
  end

  // HAND-OFF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_end <= 1'b0;
      rec_mask <= 16'h0;
      last_status <= 22'h0;
      last_ref_length <= 32'h0;
    end else begin
      rec_end <= 1'b0;
      if (proc_state == PROC_END) begin
        rec_end <= 1'b1;
        rec_mask <= final_mask;
        last_status <= {proc_dir, failed, cal_lines, final_mask};
        last_ref_length <= cal_fail ? 32'h0 : cal_length;
      end
    end
  end

  // GATE REQUESTS
  assign part_busy = {4{(cap_state == CAP_GATE) || (cap_state == CAP_RUN) || replay_window}};
  assign top_busy = capture_running || process_running || (waiting != 2'b00);

  // COUNTERS
  // Triggers while ENABLE is clear are ignored and not counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeps <= 16'h0;
      triggers_refused <= 16'h0;
    end else begin
      if (clear_sweeps) begin
        sweeps <= 16'h0;
      end else if (accept) begin
        sweeps <= sweeps + 16'h1;
      end
      if (clear_triggers_refused) begin
        triggers_refused <= 16'h0;
      end else if (trig_rise && sweep_enable && !accept) begin
        triggers_refused <= triggers_refused + 16'h1;
      end
    end
  end

endmodule
