// Two-flop synchronizers with a random path delay and a capture window, compiled in place of
// sync_cell and sync_cell_clear.
`timescale 1ns / 1ps

module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  localparam bit CLEARS = 1'b0;

  // SETTINGS
  real bound_ns;
  real window_ns;
  int  end_share;                        // percent of delays drawn at exactly 0 or the bound

  longint unsigned rng;

  function automatic longint unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  initial begin
    int seed;
    string name;
    if (!$value$plusargs("bound_ns=%f", bound_ns))
      bound_ns = 6.0;
    if (!$value$plusargs("window_ns=%f", window_ns))
      window_ns = 0.3;
    if (!$value$plusargs("end_share=%d", end_share))
      end_share = 20;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    name = $sformatf("%m");
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20);
    foreach (name[i])
      rng = (rng ^ longint'(name[i])) * 64'h0000_0100_0000_01B3;
    if (rng == 0)
      rng = 1;
  end

  // Each change gets its own delay, from 0 to the bound. A later change never overtakes an
  // earlier one, so two that would land together are kept 1 ps apart in their own order.
  function automatic real draw_delay();
    int pick;
    pick = int'(next_random() % 100);
    if (pick < end_share / 2)
      return 0.0;
    if (pick < end_share)
      return bound_ns;
    return bound_ns * real'(next_random() % 1_000_001) / 1.0e6;
  endfunction

  // PATH
  // The value at the first flop's pin, with the time it arrived and the time its source changed
  localparam int KEPT = 4;

  logic    pin [KEPT];
  realtime pin_at [KEPT];
  realtime pin_launch [KEPT];
  realtime last_arrival;

  initial begin
    for (int i = 0; i < KEPT; i++) begin
      pin[i] = 1'b0;
      pin_at[i] = -1.0e9;
      pin_launch[i] = 0.0;
    end
    last_arrival = 0.0;
  end

  task automatic arrive(input logic value, input realtime launch, input realtime wait_ns);
    #(wait_ns);
    for (int i = KEPT - 1; i > 0; i--) begin
      pin[i] = pin[i - 1];
      pin_at[i] = pin_at[i - 1];
      pin_launch[i] = pin_launch[i - 1];
    end
    pin[0] = value;
    pin_at[0] = $realtime;
    pin_launch[0] = launch;
  endtask

  always @(d) begin
    realtime arrival;
    arrival = $realtime + draw_delay();
    if (arrival <= last_arrival)
      arrival = last_arrival + 0.001;
    last_arrival = arrival;
    fork
      arrive(d, $realtime, arrival - $realtime);
    join_none
  end

  // FIRST STAGE
  // The first flop is settled 1 ps after its window closes. A change inside the window, ends
  // included, gives it the value from before the window or the one at its end, at random.
  logic    stage1;
  realtime stage1_launch;
  int      randomized;                   // samples with a change inside the window
  int      took_old;                     // of those, the ones that kept the earlier value

  always @(negedge rst_n) begin
    stage1 = 1'b0;
    stage1_launch = 0.0;
  end

  always @(posedge clk) begin
    realtime opens;
    realtime closes;
    int newer;
    int older;
    opens = $realtime - window_ns / 2.0 - 1.0e-6;
    closes = $realtime + window_ns / 2.0 + 1.0e-6;
    #(window_ns / 2.0 + 0.001);
    if (rst_n) begin
      newer = 0;
      while (newer < KEPT - 1 && pin_at[newer] > closes)
        newer++;
      older = newer;
      while (older < KEPT - 1 && pin_at[older] >= opens)
        older++;
      if (older == newer) begin
        stage1 = pin[newer];
        stage1_launch = pin_launch[newer];
      end else begin
        randomized++;
        if (next_random() % 2 == 0) begin
          took_old++;
          stage1 = pin[older];
          stage1_launch = pin_launch[older];
        end else begin
          stage1 = pin[newer];
          stage1_launch = pin_launch[newer];
        end
      end
    end
  end

  initial begin
    randomized = 0;
    took_old = 0;
  end

  // SECOND STAGE
  // The second flop takes the first as it stands: a first stage that went metastable is taken to
  // have settled within the ADC period, to one of the two values chosen above.
  realtime q_launch;                     // source time of the value on q

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
      q_launch <= 0.0;
    end else begin
      q <= stage1;
      q_launch <= stage1_launch;
    end
  end

endmodule

module sync_cell_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic d,
  output logic q
);

  localparam bit CLEARS = 1'b1;

  // SETTINGS
  real bound_ns;
  real window_ns;
  int  end_share;

  longint unsigned rng;

  function automatic longint unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  initial begin
    int seed;
    string name;
    if (!$value$plusargs("bound_ns=%f", bound_ns))
      bound_ns = 6.0;
    if (!$value$plusargs("window_ns=%f", window_ns))
      window_ns = 0.3;
    if (!$value$plusargs("end_share=%d", end_share))
      end_share = 20;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    name = $sformatf("%m");
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20);
    foreach (name[i])
      rng = (rng ^ longint'(name[i])) * 64'h0000_0100_0000_01B3;
    if (rng == 0)
      rng = 1;
  end

  function automatic real draw_delay();
    int pick;
    pick = int'(next_random() % 100);
    if (pick < end_share / 2)
      return 0.0;
    if (pick < end_share)
      return bound_ns;
    return bound_ns * real'(next_random() % 1_000_001) / 1.0e6;
  endfunction

  // PATH
  localparam int KEPT = 4;

  logic    pin [KEPT];
  realtime pin_at [KEPT];
  realtime pin_launch [KEPT];
  realtime last_arrival;

  initial begin
    for (int i = 0; i < KEPT; i++) begin
      pin[i] = 1'b0;
      pin_at[i] = -1.0e9;
      pin_launch[i] = 0.0;
    end
    last_arrival = 0.0;
  end

  // FIRST STAGE
  logic    stage1;
  realtime stage1_launch;
  int      randomized;                   // samples with a change inside the window, both stages
  int      took_old;
  int      clears;                       // first stage cleared from 1
  realtime cleared_at;
  realtime cleared_launch;
  logic    before_clear;
  realtime before_clear_launch;
  realtime q_launch;

  initial begin
    randomized = 0;
    took_old = 0;
    clears = 0;
    cleared_at = -1.0e9;
  end

  // The clear acts on the delayed d, so it takes effect when a fall reaches the pin, with or
  // without a clock.
  function automatic void clear_if_low();
    if (pin[0] === 1'b0 && test_mode !== 1'b1 && rst_n === 1'b1 && stage1 === 1'b1) begin
      clears++;
      cleared_at = pin_at[0];
      cleared_launch = pin_launch[0];
      before_clear = stage1;
      before_clear_launch = stage1_launch;
      stage1 = 1'b0;
      stage1_launch = pin_launch[0];
    end
  endfunction

  task automatic arrive(input logic value, input realtime launch, input realtime wait_ns);
    #(wait_ns);
    for (int i = KEPT - 1; i > 0; i--) begin
      pin[i] = pin[i - 1];
      pin_at[i] = pin_at[i - 1];
      pin_launch[i] = pin_launch[i - 1];
    end
    pin[0] = value;
    pin_at[0] = $realtime;
    pin_launch[0] = launch;
    clear_if_low();
  endtask

  always @(d) begin
    realtime arrival;
    arrival = $realtime + draw_delay();
    if (arrival <= last_arrival)
      arrival = last_arrival + 0.001;
    last_arrival = arrival;
    fork
      arrive(d, $realtime, arrival - $realtime);
    join_none
  end

  always @(negedge rst_n) begin
    stage1 = 1'b0;
    stage1_launch = 0.0;
  end

  // A sample is taken as in sync_cell, and then the clear is applied. A low pin at the end of the
  // window leaves the stage cleared. A low level that came and went inside the window is the old
  // value, because the stage was cleared before the pin rose again.
  always @(posedge clk) begin
    realtime opens;
    realtime closes;
    int newer;
    int older;
    bit clearing;
    opens = $realtime - window_ns / 2.0 - 1.0e-6;
    closes = $realtime + window_ns / 2.0 + 1.0e-6;
    #(window_ns / 2.0 + 0.001);
    if (rst_n) begin
      clearing = test_mode !== 1'b1;
      newer = 0;
      while (newer < KEPT - 1 && pin_at[newer] > closes)
        newer++;
      older = newer;
      while (older < KEPT - 1 && pin_at[older] >= opens)
        older++;
      if (clearing)
        for (int i = newer + 1; i < older; i++)
          if (pin[i] === 1'b0) begin
            older = i;
            break;
          end
      if (older == newer || (clearing && pin[newer] === 1'b0)) begin
        stage1 = pin[newer];
        stage1_launch = pin_launch[newer];
      end else begin
        randomized++;
        if (next_random() % 2 == 0) begin
          took_old++;
          stage1 = pin[older];
          stage1_launch = pin_launch[older];
        end else begin
          stage1 = pin[newer];
          stage1_launch = pin_launch[newer];
        end
      end

      // A fall that reaches the pin just after the window, in this same step, must still clear
      clear_if_low();

      // A clear inside the window of an edge gives the second stage the value from before the
      // clear or the cleared one, at random, on whichever side of the edge the clear fell.
      if (cleared_at >= opens && cleared_at <= closes) begin
        randomized++;
        if (next_random() % 2 == 0) begin
          took_old++;
          q = before_clear;
          q_launch = before_clear_launch;
        end else begin
          q = 1'b0;
          q_launch = cleared_launch;
        end
      end
    end
  end

  // SECOND STAGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
      q_launch <= 0.0;
    end else begin
      q <= stage1;
      q_launch <= stage1_launch;
    end
  end

endmodule
