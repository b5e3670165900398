// DDR capture, frame alignment and FIFO word assembly of one quad ADC.
module adc_capture (
  input  logic        adc_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [11:0] adc_lane,
  input  logic        adc_frame,

  input  logic        arm,               // core domain, asynchronous here
  input  logic        sweep_odd,         // core domain, asynchronous here
  output logic        seen_arm,          // read back by the core
  output logic        seen_odd,
  output logic        seen_next,

  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [54:0] fifo_word,         // {odd, first, overflow, tag[3:0], samples[47:0]}

  output logic [31:0] start_frame
);

  // ---------------------------------------------------------------
  // EDGE CAPTURE
  // ---------------------------------------------------------------

  logic [11:0] rise_lane;
  logic        rise_frame;
  logic [11:0] fall_lane;
  logic        fall_frame;

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_lane <= '0;
      rise_frame <= 1'b0;
    end else begin
      rise_lane <= adc_lane;
      rise_frame <= adc_frame;
    end
  end

  always_ff @(negedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_lane <= '0;
      fall_frame <= 1'b0;
    end else begin
      fall_lane <= adc_lane;
      fall_frame <= adc_frame;
    end
  end

  // ---------------------------------------------------------------
  // RETIME TO THE RISING EDGE
  // ---------------------------------------------------------------

  // One pair is the bit time of a rising edge and the falling edge after it
  logic [11:0] pair_early;
  logic [11:0] pair_late;
  logic [1:0]  pair_frame;
  logic [11:0] last_early;
  logic [11:0] last_late;
  logic [1:0]  last_frame;

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_early <= '0;
      pair_late <= '0;
      pair_frame <= '0;
      last_early <= '0;
      last_late <= '0;
      last_frame <= '0;
    end else begin
      pair_early <= rise_lane;
      pair_late <= fall_lane;
      pair_frame <= {rise_frame, fall_frame};
      last_early <= pair_early;
      last_late <= pair_late;
      last_frame <= pair_frame;
    end
  end

  // ---------------------------------------------------------------
  // FRAME ALIGNMENT
  // ---------------------------------------------------------------

  logic        frame_match;
  logic [47:0] frame_samples;

  assign frame_match = last_frame == 2'b11 && pair_frame == 2'b00;

  // Lane 3c + j gives bits 4j + 3 .. 4j of channel c over bit times 0 .. 3
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 3; j++) begin
        frame_samples[12 * c + 4 * j + 3] = last_early[3 * c + j];
        frame_samples[12 * c + 4 * j + 2] = last_late[3 * c + j];
        frame_samples[12 * c + 4 * j + 1] = pair_early[3 * c + j];
        frame_samples[12 * c + 4 * j] = pair_late[3 * c + j];
      end
    end
  end

  logic        frame_valid;
  logic [47:0] samples;

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      samples <= '0;
    end else begin
      frame_valid <= frame_match;
      if (frame_match) begin
        samples <= frame_samples;
      end
    end
  end

  // ---------------------------------------------------------------
  // FRAME COUNTER
  // ---------------------------------------------------------------

  // A frame's number is the count of frames taken before it since reset
  logic [31:0] frame_count;

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (frame_valid) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // ---------------------------------------------------------------
  // ARMING
  // ---------------------------------------------------------------

  // A sweep starts on any armed code whose sweep_odd equals sweep_next, so
  // this side needs no edge while the sweep is disarmed and may have its
  // clock stopped then. The core reads sweep_next and the synchronized pair
  // back, and arms each sweep with the sweep_odd that this side starts next.
  // The first stage of arm clears while arm is low, so that an arming taken
  // just before a clock stop is not started after the core has disarmed it.
  logic arm_sync;
  logic armed;
  logic sweep_odd_sync;
  logic sweep_next;                      // sweep_odd of the next sweep to start
  logic arm_rise;                        // a new sweep starts
  logic start_q;

  sync_cell_clear u_arm_sync (
    .clk       (adc_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .d         (arm),
    .q         (arm_sync)
  );

  sync_cell u_sweep_odd_sync (
    .clk   (adc_clk),
    .rst_n (rst_n),
    .d     (sweep_odd),
    .q     (sweep_odd_sync)
  );

  assign arm_rise = arm_sync && sweep_odd_sync == sweep_next;
  assign seen_arm = arm_sync;
  assign seen_odd = sweep_odd_sync;
  assign seen_next = sweep_next;

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      sweep_next <= 1'b0;
      start_q <= 1'b0;
    end else begin
      armed <= arm_sync;
      start_q <= arm_rise;
      if (arm_rise) begin
        sweep_next <= !sweep_next;
      end
    end
  end

  // ---------------------------------------------------------------
  // WORD ASSEMBLY
  // ---------------------------------------------------------------

  logic       take;
  logic       at_start;                  // next armed frame is the sweep's first
  logic       first_pending;             // first flag not yet written
  logic       overflow;
  logic [3:0] tag;

  // A frame that completed before the start may be left over from a clock
  // stop, so neither it nor a take on the start edge is written.
  assign take = frame_valid && armed && !start_q;

  // The tag counts every armed frame, written or dropped, so that a loss shows as a gap
  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      at_start <= 1'b0;
      first_pending <= 1'b0;
      overflow <= 1'b0;
      tag <= '0;
      start_frame <= '0;
    end else if (arm_rise) begin
      at_start <= 1'b1;
      first_pending <= 1'b1;
      overflow <= 1'b0;
      tag <= '0;
    end else if (take) begin
      at_start <= 1'b0;
      tag <= tag + 4'd1;
      if (at_start) begin
        start_frame <= frame_count;
      end
      if (fifo_full) begin
        overflow <= 1'b1;
      end else begin
        first_pending <= 1'b0;
      end
    end
  end

  // Frames are at least two cycles apart, so fifo_full already counts the
  // previous write. Each word carries the sweep_odd of the sweep that took it,
  // and the core drops every word whose sweep_odd is not the armed one.
  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      fifo_word <= '0;
    end else begin
      fifo_write <= take && !fifo_full && !arm_rise;
      if (take) begin
        fifo_word <= {!sweep_next, first_pending, overflow, tag, samples};
      end
    end
  end

endmodule
