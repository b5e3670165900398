// Registers, sweep sequencing and boundary registers of one partition.
module part_control #(
  parameter int TAPS = 11
) (
  input  logic         clk,              // gated core branch
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         core_rst_n,

  input  logic         adc_rst_n,        // ADC domain reset, asynchronous here
  output logic         arm,
  output logic         sweep_odd,
  input  logic         seen_arm,         // ADC domain, asynchronous here
  input  logic         seen_odd,         // ADC domain, asynchronous here
  input  logic         seen_next,        // ADC domain, asynchronous here
  input  logic [31:0]  start_frame,

  input  logic         fifo_empty,
  input  logic [54:0]  fifo_word,
  output logic         fifo_read,

  output logic         word_load,
  output logic [47:0]  word_samples,
  input  logic         word_ready,

  output logic         sweep_start,
  output logic [159:0] coef,

  input  logic         pt_valid,
  input  logic [1:0]   pt_channel,
  input  logic [6:0]   pt_index,
  input  logic [31:0]  pt_diff,
  input  logic [22:0]  pt_mag,
  output logic         live_half,

  input  logic         fit_done,
  output logic         ref_start_q,
  output logic         replay_half,
  output logic         ref_valid_q,
  output logic [6:0]   ref_point_q,
  output logic         ref_window_q,
  output logic         ref_last_q,
  output logic [34:0]  ref_x_q,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         swp_start,
  input  logic         swp_half,
  input  logic [7:0]   swp_points,
  input  logic         swp_abort,

  output logic         dec_valid,
  output logic [1:0]   dec_channel,
  output logic [6:0]   dec_point,
  output logic [31:0]  dec_diff,
  output logic [22:0]  dec_mag,

  input  logic         ref_start,
  input  logic         ref_half,
  input  logic         ref_valid,
  input  logic [6:0]   ref_point,
  input  logic         ref_window,
  input  logic         ref_last,
  input  logic [34:0]  ref_x,

  output logic         stat_ready,
  output logic         stat_capture_done,
  output logic         stat_fit_done,
  output logic         stat_flag,
  output logic         stat_clk_req
);

  localparam int NPAIRS = (TAPS + 1) / 4;

  // After a capture the clock request stays up this long, so that the filter,
  // CORDIC and unwrap pipeline drains. An accepted swp_start ends the quiet
  // time at once: sweep_start flushes that pipeline, and the ADC side starts
  // a sweep on its sweep_odd code, so that it needs no low time of arm.
  localparam int QUIET_CYCLES = 64;
  localparam int STOP_CYCLES = 64;

  // A new arming waits this long after arm falls, so that a start that the
  // ADC side makes on the last arming, up to three ADC periods later, has
  // reached adc_next. Otherwise a short arming and the next one would share
  // one start and one sweep_odd.
  localparam int SETTLE_CYCLES = 16;

  // Q1.15 ideal Hilbert coefficients
  localparam logic [15:0] COEF_RESET [10] = '{
    16'd20861, 16'd6954, 16'd4172, 16'd2980, 16'd2318,
    16'd1896,  16'd1605, 16'd1391, 16'd1227, 16'd1098
  };

  localparam logic [7:0] ADDR_SAMPLE_COUNT = 8'h10;
  localparam logic [7:0] ADDR_START_FRAME = 8'h11;
  localparam logic [7:0] ADDR_PART_STATUS = 8'h12;
  localparam logic [7:0] ADDR_PART_ID = 8'h13;

  // ---------------------------------------------------------------
  // RESET AND ADC DOMAIN READY
  // ---------------------------------------------------------------

  logic adc_ready;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  sync_cell u_adc_ready_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (adc_rst_n),
    .q     (adc_ready)
  );

  // ---------------------------------------------------------------
  // INPUT REGISTERS
  // ---------------------------------------------------------------

  logic        cfg_req_q;
  logic        cfg_we_q;
  logic [7:0]  cfg_addr_q;
  logic [15:0] cfg_wdata_q;             // only coefficients are writable
  logic        swp_start_q;
  logic        swp_half_q;
  logic [7:0]  swp_points_q;
  logic        swp_abort_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_req_q <= 1'b0;
      cfg_we_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      swp_start_q <= 1'b0;
      swp_half_q <= 1'b0;
      swp_points_q <= '0;
      swp_abort_q <= 1'b0;
      ref_start_q <= 1'b0;
      replay_half <= 1'b0;
      ref_valid_q <= 1'b0;
      ref_point_q <= '0;
      ref_window_q <= 1'b0;
      ref_last_q <= 1'b0;
      ref_x_q <= '0;
    end else begin
      cfg_req_q <= cfg_req;
      cfg_we_q <= cfg_we;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata[15:0];
      swp_start_q <= swp_start;
      swp_half_q <= swp_half;
      swp_points_q <= swp_points;
      swp_abort_q <= swp_abort;
      ref_start_q <= ref_start;
      if (ref_start) begin
        replay_half <= ref_half;
      end
      ref_valid_q <= ref_valid;
      ref_point_q <= ref_point;
      ref_window_q <= ref_window;
      ref_last_q <= ref_last;
      ref_x_q <= ref_x;
    end
  end

  // ---------------------------------------------------------------
  // FIFO WORD STAGE
  // ---------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    QUIET,
    CAPTURE,
    DRAIN
  } state_t;

  state_t      state;
  logic        held_valid;
  logic [54:0] held_word;
  logic        seen_first;
  logic [3:0]  expected_tag;

  logic        held_odd;
  logic        held_first;
  logic        held_overflow;
  logic [3:0]  held_tag;
  logic        held_wanted;
  logic        held_gap;
  logic        held_error;
  logic        held_consumed;
  logic        accept;

  assign held_odd = held_word[54];
  assign held_first = held_word[53];
  assign held_overflow = held_word[52];
  assign held_tag = held_word[51:48];
  assign word_samples = held_word[47:0];

  // Words of another sweep, words before the first flag and words while disarmed are dropped
  assign held_wanted = held_valid && state == CAPTURE && held_odd == sweep_odd && (seen_first || held_first);
  assign held_gap = seen_first && held_tag != expected_tag;
  assign held_error = held_wanted && (held_overflow || held_gap);
  assign accept = held_wanted && !held_error && word_ready;
  assign held_consumed = held_valid && (!held_wanted || held_error || word_ready);
  assign word_load = accept;
  assign fifo_read = !fifo_empty && (!held_valid || held_consumed);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
      held_word <= '0;
    end else begin
      if (fifo_read) begin
        held_valid <= 1'b1;
        held_word <= fifo_word;
      end else if (held_consumed) begin
        held_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // ADC SIDE SWEEP STATE
  // ---------------------------------------------------------------

  // Each sweep arms with the sweep_odd value that the ADC side will start
  // next. That is its sweep_next, flipped once more while its synchronized
  // pair shows an armed code that it has not started yet, which a clock stop
  // can hold for any time. The three bits can change on one ADC edge, so a
  // reading counts only once it is the same on two core edges in a row.
  logic       seen_arm_sync;
  logic       seen_odd_sync;
  logic       seen_next_sync;
  logic [2:0] seen_last;
  logic       seen_stable;
  logic       seen_pending;
  logic       adc_next;                  // sweep_odd of the ADC side's next sweep
  logic       adc_next_d;

  sync_cell u_seen_arm_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (seen_arm),
    .q     (seen_arm_sync)
  );

  sync_cell u_seen_odd_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (seen_odd),
    .q     (seen_odd_sync)
  );

  sync_cell u_seen_next_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (seen_next),
    .q     (seen_next_sync)
  );

  assign seen_stable = seen_last == {seen_arm_sync, seen_odd_sync, seen_next_sync};
  assign seen_pending = seen_arm_sync && seen_odd_sync == seen_next_sync;
  assign adc_next_d = seen_stable ? seen_next_sync ^ seen_pending : adc_next;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seen_last <= '0;
      adc_next <= 1'b0;
    end else begin
      seen_last <= {seen_arm_sync, seen_odd_sync, seen_next_sync};
      adc_next <= adc_next_d;
    end
  end

  // ---------------------------------------------------------------
  // SWEEP SEQUENCE
  // ---------------------------------------------------------------

  logic [7:0]  points;                   // P of the sweep, 1 to 128
  logic [14:0] words_left;
  logic [9:0]  points_left;
  logic [6:0]  quiet_count;
  logic [3:0]  settle_count;
  logic [5:0]  stop_count;
  logic        capture_done;
  logic        aborted;
  logic        adc_stopped;
  logic        overflow_seen;
  logic        gap_seen;
  logic [31:0] sample_count;
  logic [31:0] start_frame_q;

  logic [7:0]  points_request;
  logic        quiet_done;
  logic        settled;
  logic        stop_expired;
  logic        point_live;
  logic        point_valid;
  logic        last_word;
  logic        last_point;

  assign points_request = (swp_points_q == 8'd0 || swp_points_q > 8'd128) ? 8'd128 : swp_points_q;
  assign quiet_done = quiet_count == 7'(QUIET_CYCLES);
  assign settled = settle_count == 4'(SETTLE_CYCLES - 1);
  assign stop_expired = state == CAPTURE && !accept && stop_count == 6'(STOP_CYCLES - 1);
  // A point of an aborted sweep that arrives in the sweep_start cycle itself
  // is too late for the flush and must not count in the new sweep.
  assign point_valid = pt_valid && !sweep_start;
  assign point_live = point_valid && (state == CAPTURE || state == DRAIN);
  assign last_word = accept && words_left == 15'd1;
  assign last_point = point_live && points_left == 10'd1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      arm <= 1'b0;
      sweep_odd <= 1'b0;
      sweep_start <= 1'b0;
      live_half <= 1'b0;
      points <= 8'd128;
      capture_done <= 1'b0;
      aborted <= 1'b0;
      adc_stopped <= 1'b0;
      overflow_seen <= 1'b0;
      gap_seen <= 1'b0;
    end else begin
      sweep_start <= 1'b0;

      if (swp_start_q) begin
        live_half <= swp_half_q;
        points <= points_request;
        capture_done <= 1'b0;
        adc_stopped <= 1'b0;
        overflow_seen <= 1'b0;
        gap_seen <= 1'b0;
        arm <= 1'b0;
        if (!adc_ready || swp_abort_q) begin
          state <= IDLE;
          aborted <= 1'b1;
          capture_done <= 1'b1;
        end else begin
          state <= QUIET;
          aborted <= 1'b0;
        end
      end else if (swp_abort_q && state != IDLE) begin
        state <= IDLE;
        arm <= 1'b0;
        aborted <= 1'b1;
        capture_done <= 1'b1;
      end else begin
        case (state)
          QUIET: begin
            if (quiet_done && settled && fifo_empty && !held_valid) begin
              state <= CAPTURE;
              arm <= 1'b1;
              sweep_odd <= adc_next_d;
              sweep_start <= 1'b1;
            end
          end

          CAPTURE: begin
            if (stop_expired || held_error) begin
              state <= IDLE;
              arm <= 1'b0;
              aborted <= 1'b1;
              capture_done <= 1'b1;
              adc_stopped <= stop_expired;
              overflow_seen <= held_error && held_overflow;
              gap_seen <= held_error && held_gap;
            end else if (last_word) begin
              state <= DRAIN;
              arm <= 1'b0;
            end
          end

          DRAIN: begin
            if (last_point) begin
              state <= IDLE;
              capture_done <= 1'b1;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------
  // SWEEP COUNTERS
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge core_rst_n) begin
    // Reset leaves the pipeline empty, so the first sweep after it may arm at once.
    if (!core_rst_n) begin
      quiet_count <= 7'(QUIET_CYCLES);
    end else if (swp_start_q) begin
      quiet_count <= 7'(QUIET_CYCLES);
    end else if (arm) begin
      quiet_count <= '0;
    end else if (!quiet_done) begin
      quiet_count <= quiet_count + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_count <= 4'(SETTLE_CYCLES - 1);
    end else if (arm) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      words_left <= '0;
      points_left <= '0;
      stop_count <= '0;
      seen_first <= 1'b0;
      expected_tag <= '0;
    end else if (sweep_start) begin
      words_left <= {points, 7'd0} + 15'(TAPS - 1);
      points_left <= {points, 2'd0};
      stop_count <= '0;
      seen_first <= 1'b0;
      expected_tag <= '0;
    end else begin
      if (accept) begin
        words_left <= words_left - 15'd1;
        seen_first <= 1'b1;
        expected_tag <= held_tag + 4'd1;
      end
      if (point_live) begin
        points_left <= points_left - 10'd1;
      end
      if (accept || state != CAPTURE) begin
        stop_count <= '0;
      end else begin
        stop_count <= stop_count + 6'd1;
      end
    end
  end

  // START_FRAME is stable in the ADC domain before the first word can leave the FIFO
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_frame_q <= '0;
    end else if (accept && !seen_first) begin
      start_frame_q <= start_frame;
    end
  end

  // The count trails the accept by a cycle to keep the adder off the word checks
  logic word_taken;
  logic sample_count_clear;

  // A write clears the count at the edge that acknowledges it, and an increment at that edge is lost
  assign sample_count_clear = cfg_req_q && !cfg_ack && cfg_we_q && cfg_addr_q == ADDR_SAMPLE_COUNT;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_taken <= 1'b0;
      sample_count <= '0;
    end else begin
      word_taken <= accept;
      if (sample_count_clear) begin
        sample_count <= '0;
      end else if (word_taken) begin
        sample_count <= sample_count + 32'd4;
      end
    end
  end

  // ---------------------------------------------------------------
  // DECIMATED POINTS
  // ---------------------------------------------------------------

  // Points after an abort reach neither the buffer nor the top, and a point
  // of a replaced capture leaves without dec_valid on the edge that ends it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dec_valid <= 1'b0;
      dec_channel <= '0;
      dec_point <= '0;
      dec_diff <= '0;
      dec_mag <= '0;
    end else begin
      dec_valid <= point_live && !swp_start_q;
      if (point_valid) begin
        dec_channel <= pt_channel;
        dec_point <= pt_index;
        dec_diff <= pt_diff;
        dec_mag <= pt_mag;
      end
    end
  end

  // ---------------------------------------------------------------
  // CONFIGURATION REGISTERS
  // ---------------------------------------------------------------

  logic [15:0] coefficient [NPAIRS];
  logic [5:0]  status;
  logic [31:0] read_value;

  assign status = {aborted, gap_seen, overflow_seen, adc_stopped, state != IDLE, adc_ready};

  always_comb begin
    coef = '0;
    for (int i = 0; i < NPAIRS; i++) begin
      coef[16 * i +: 16] = coefficient[i];
    end
  end

  always_comb begin
    case (cfg_addr_q)
      ADDR_SAMPLE_COUNT: read_value = sample_count;
      ADDR_START_FRAME:  read_value = start_frame_q;
      ADDR_PART_STATUS:  read_value = {26'd0, status};
      ADDR_PART_ID:      read_value = 32'h5A00 + 32'(TAPS);
      default:           read_value = '0;
    endcase
    for (int i = 0; i < NPAIRS; i++) begin
      if (cfg_addr_q == 8'(i)) begin
        read_value = {16'd0, coefficient[i]};
      end
    end
  end

  // Four-phase slave: one access per rising request, ack drops after the request
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      for (int i = 0; i < NPAIRS; i++) begin
        coefficient[i] <= COEF_RESET[i];
      end
    end else if (cfg_req_q && !cfg_ack) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= cfg_we_q ? 32'd0 : read_value;
      for (int i = 0; i < NPAIRS; i++) begin
        if (cfg_we_q && cfg_addr_q == 8'(i)) begin
          coefficient[i] <= cfg_wdata_q;
        end
      end
    end else if (!cfg_req_q) begin
      cfg_ack <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // STATUS OUTPUTS
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_ready <= 1'b0;
      stat_fit_done <= 1'b0;
      stat_clk_req <= 1'b0;
    end else begin
      stat_ready <= adc_ready;
      stat_fit_done <= fit_done;
      // The quiet count runs on the gated clock, so it keeps the clock until it is done, or the next sweep would arm late.
      stat_clk_req <= state != IDLE || swp_start_q || cfg_req_q || cfg_ack || held_valid || !fifo_empty || !quiet_done;
    end
  end

  assign stat_capture_done = capture_done;
  assign stat_flag = aborted;

endmodule
