--- a/tb/fsi_tb.sv
+++ b/tb/fsi_tb.sv
@@ -104,10 +104,27 @@
     end
   end
 
+  // The clear_edges run locks the ring clock to 7.5 core periods, with each
+  // ring edge an eighth of a core period from the nearest core edge, so that
+  // every crossing from the ring to the core takes the same number of cycles.
   initial begin
+    string name;
+    real core_period;
+    real next_edge;
     ring_clk = 1'b0;
-    #12.0;
-    forever #25.0 ring_clk = ~ring_clk;
+    if (!$value$plusargs("period_ns=%f", core_period))
+      core_period = 6.666;
+    if ($value$plusargs("test=%s", name) && name == "clear_edges") begin
+      next_edge = 1.0 + 5.625 * core_period;
+      forever begin
+        #(next_edge - $realtime);
+        ring_clk = ~ring_clk;
+        next_edge += 3.75 * core_period;
+      end
+    end else begin
+      #12.0;
+      forever #25.0 ring_clk = ~ring_clk;
+    end
   end
 
   // ADC MODELS
@@ -1275,6 +1292,633 @@
     $display("testmode: ADC domains reset by the pad, a capture on core_clk across a one-cycle slip");
   endtask
 
+  // COUNTERS
+  // Counters 0 to 3 are the top's and 4 to 7 are SAMPLE_COUNT of partitions
+  // 0 to 3. The bench keeps the range that each one must read in.
+  localparam int COUNTERS = 8;
+  localparam int REFUSED_INDEX = 0;
+  localparam int SWEEPS_INDEX = 1;
+  localparam int UNPAIRED_INDEX = 2;
+  localparam int DROPPED_INDEX = 3;
+  localparam int SAMPLES_INDEX = 4;
+
+  longint count_low [COUNTERS];
+  longint count_high [COUNTERS];
+  int     capture_frames [4];            // frames sent when the sweep in capture began
+  bit     capture_cleared [4];
+  int     words_low [4];                 // words taken before a clear in mid-capture
+  int     words_high [4];
+
+  function automatic logic [15:0] counter_address(input int index);
+    case (index)
+      REFUSED_INDEX: return TRIGGERS_REFUSED;
+      SWEEPS_INDEX: return SWEEPS;
+      UNPAIRED_INDEX: return UNPAIRED;
+      DROPPED_INDEX: return RECORDS_DROPPED;
+      default: return part_address(index - SAMPLES_INDEX, SAMPLE_COUNT);
+    endcase
+  endfunction
+
+  function automatic string counter_name(input int index);
+    case (index)
+      REFUSED_INDEX: return "TRIGGERS_REFUSED";
+      SWEEPS_INDEX: return "SWEEPS";
+      UNPAIRED_INDEX: return "UNPAIRED";
+      DROPPED_INDEX: return "RECORDS_DROPPED";
+      default: return $sformatf("SAMPLE_COUNT of partition %0d", index - SAMPLES_INDEX);
+    endcase
+  endfunction
+
+  task automatic counts_reset();
+    for (int i = 0; i < COUNTERS; i++) begin
+      count_low[i] = 0;
+      count_high[i] = 0;
+    end
+    for (int p = 0; p < 4; p++) begin
+      capture_frames[p] = 0;
+      capture_cleared[p] = 1'b0;
+      words_low[p] = 0;
+      words_high[p] = 0;
+    end
+  endtask
+
+  task automatic count(input int index, input longint amount = 1);
+    count_low[index] += amount;
+    count_high[index] += amount;
+  endtask
+
+  task automatic check_counts(input string what);
+    logic [31:0] value;
+    for (int i = 0; i < COUNTERS; i++) begin
+      reg_read(counter_address(i), value);
+      if ($isunknown(value) || value < count_low[i] || value > count_high[i]) begin
+        if (count_low[i] == count_high[i])
+          fail($sformatf("%s: %s read %0d, expected %0d", what, counter_name(i), value, count_low[i]));
+        else
+          fail($sformatf("%s: %s read %0d, expected %0d to %0d", what, counter_name(i), value, count_low[i], count_high[i]));
+      end
+      count_low[i] = value;
+      count_high[i] = value;
+    end
+    $display("clears: after %s: %0d refused, %0d sweeps, %0d unpaired, %0d dropped, samples %0d %0d %0d %0d",
+             what, count_low[0], count_low[1], count_low[2], count_low[3], count_low[4], count_low[5], count_low[6], count_low[7]);
+  endtask
+
+  task automatic clear_count(input int index, input logic [31:0] data);
+    reg_write(counter_address(index), data);
+    count_low[index] = 0;
+    count_high[index] = 0;
+  endtask
+
+  task automatic wait_idle(input string what);
+    logic [31:0] status;
+    int reads;
+    reads = 0;
+    do begin
+      reg_read(STATUS, status);
+      reads++;
+      if (reads > 200)
+        fail($sformatf("%s: STATUS still 0x%08h, the capture or solve does not end", what, status));
+    end while (status[5:4] !== 2'b00);
+    core_wait(100);
+  endtask
+
+  // TONE SWEEPS WITH CLEARS
+  task automatic start_sweep(input bit up);
+    for (int p = 0; p < 4; p++) begin
+      capture_frames[p] = adc_frames_sent(p);
+      capture_cleared[p] = 1'b0;
+    end
+    send_sweep(up);
+    count(SWEEPS_INDEX);
+  endtask
+
+  // A clear in mid-capture lands after the words of the frames sent before
+  // its packet, and before the end of the frame in flight when its fetch is
+  // done.
+  task automatic clear_samples_in_capture(input int p, input logic [31:0] data);
+    words_low[p] = adc_frames_sent(p) - capture_frames[p];
+    clear_count(SAMPLES_INDEX + p, data);
+    words_high[p] = adc_frames_sent(p) - capture_frames[p] + 1;
+    capture_cleared[p] = 1'b1;
+    if (words_high[p] >= sweep_frames - 4)
+      fail($sformatf("the clear of SAMPLE_COUNT of partition %0d came after %0d frames, at the end of the capture", p, words_high[p]));
+  endtask
+
+  task automatic check_capture_running(input string what);
+    logic [31:0] status;
+    reg_read(STATUS, status);
+    if (status[4] !== 1'b1)
+      fail($sformatf("%s: the capture ended before the clears were done (STATUS 0x%08h)", what, status));
+  endtask
+
+  task automatic end_sweep();
+    int words;
+    words = sweep_frames - 4;
+    finish_sweep();
+    for (int p = 0; p < 4; p++) begin
+      if (capture_cleared[p]) begin
+        count_low[SAMPLES_INDEX + p] = 4 * (words - words_high[p]);
+        count_high[SAMPLES_INDEX + p] = 4 * (words - words_low[p]);
+      end else begin
+        count(SAMPLES_INDEX + p, 4 * words);
+      end
+      capture_cleared[p] = 1'b0;
+    end
+  endtask
+
+  task automatic refused_trigger();
+    trigger(1'b1);
+    count(REFUSED_INDEX);
+  endtask
+
+  // CLEARS AT RESETS
+  // The clear is the first packet after rst_n rises that the chip handles.
+  task automatic reset_with_clear(input int index, input logic [31:0] data);
+    int seq;
+    logic [63:0] back;
+    fate_t fate;
+    logic [31:0] echo;
+    assert_reset();
+    #400.0;
+    @(posedge ring_clk);
+    #20.0;
+    rst_n = 1'b1;
+    ring_edges(2);
+    #2.0;
+    u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, counter_address(index), data, 8'hE1), 0, seq);
+    u_ring.collect(seq, back, fate);
+    if (fate != FATE_HANDLED || back[59:56] !== ST_ACCEPTED)
+      fail($sformatf("clear of %s as the first packet after reset: fate %0d, status %h", counter_name(index), fate, back[59:56]));
+    u_ring.fetch_until_done(CHIP_ID, echo);
+    if (echo !== 32'h0)
+      fail($sformatf("fetch after the first clear of %s returned 0x%08h", counter_name(index), echo));
+    counts_reset();
+    pairs_done = 0;
+  endtask
+
+  // Two clears follow the release of a soft reset back to back. The ring
+  // answers busy to one that meets the release still pending, so the first
+  // that it takes is the earliest that the ring allows.
+  task automatic release_with_clear(input int p, input logic [31:0] data);
+    int seqs [3];
+    logic [63:0] back;
+    fate_t fate;
+    logic [3:0] statuses [3];
+    logic [31:0] echo;
+    u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, CONTROL, 32'h1, 8'hE2), 1, seqs[0]);
+    u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, part_address(p, SAMPLE_COUNT), data, 8'hE3), 0, seqs[1]);
+    u_ring.post(u_ring.make_packet(4'h0, CMD_WRITE, part_address(p, SAMPLE_COUNT), ~data, 8'hE4), 0, seqs[2]);
+    for (int i = 0; i < 3; i++) begin
+      u_ring.collect(seqs[i], back, fate);
+      if (fate != FATE_HANDLED)
+        fail($sformatf("packet %0d of the release of partition %0d was not handled", i, p));
+      statuses[i] = back[59:56];
+    end
+    soft_reset_bits = 4'h0;
+    if (statuses[0] !== ST_ACCEPTED)
+      fail($sformatf("release of the soft reset of partition %0d got status %h", p, statuses[0]));
+    if (statuses[1] !== ST_ACCEPTED && statuses[2] !== ST_ACCEPTED)
+      fail($sformatf("clears behind the release of partition %0d got status %h and %h", p, statuses[1], statuses[2]));
+    u_ring.fetch_until_done(CHIP_ID, echo);
+    if (echo !== 32'h0)
+      fail($sformatf("fetch after the clears behind the release of partition %0d returned 0x%08h", p, echo));
+    count_low[SAMPLES_INDEX + p] = 0;
+    count_high[SAMPLES_INDEX + p] = 0;
+    $display("clears: release of partition %0d, the clears behind it got status %h and %h", p, statuses[1], statuses[2]);
+  endtask
+
+  // DIRECTED RUN: CLEARS
+  task automatic run_clears();
+    logic [31:0] mask;
+    logic [15:0] others [14];
+
+    read_taps();
+    fill_tone_frames(TONE_POINTS, 24);
+    configure_lines(TONE_POINTS);
+    counts_reset();
+
+    // every counter but RECORDS_DROPPED counting
+    start_sweep(1'b1);
+    core_wait(300);
+    refused_trigger();
+    end_sweep();
+    start_sweep(1'b0);
+    end_sweep();
+    check_tone_record(16'h0000, "first pair");
+    start_sweep(1'b1);
+    end_sweep();
+    start_sweep(1'b1);
+    end_sweep();
+    wait_idle("second up-sweep");
+    count(UNPAIRED_INDEX);
+    check_counts("counting");
+
+    // one counter at a time cleared in mid-capture
+    start_sweep(1'b0);
+    core_wait(400);
+    clear_samples_in_capture(1, 32'hFFFF_FFFF);
+    check_capture_running("clear of SAMPLE_COUNT of partition 1");
+    end_sweep();
+    check_tone_record(16'h0000, "pair across a clear of SAMPLE_COUNT");
+    check_counts("a clear of SAMPLE_COUNT of partition 1 in mid-capture");
+
+    start_sweep(1'b1);
+    core_wait(300);
+    refused_trigger();
+    clear_count(REFUSED_INDEX, 32'h0000_0001);
+    refused_trigger();
+    check_capture_running("clear of TRIGGERS_REFUSED");
+    end_sweep();
+    check_counts("a clear of TRIGGERS_REFUSED between refused triggers");
+
+    start_sweep(1'b0);
+    core_wait(400);
+    clear_count(SWEEPS_INDEX, 32'h0);
+    check_capture_running("clear of SWEEPS");
+    end_sweep();
+    check_tone_record(16'h0000, "pair across a clear of SWEEPS");
+    check_counts("a clear of SWEEPS in mid-capture");
+
+    start_sweep(1'b1);
+    core_wait(400);
+    clear_count(UNPAIRED_INDEX, 32'h8000_0000);
+    check_capture_running("clear of UNPAIRED");
+    end_sweep();
+    start_sweep(1'b1);
+    core_wait(400);
+    clear_samples_in_capture(3, 32'h5A5A_A5A5);
+    check_capture_running("clear of SAMPLE_COUNT of partition 3");
+    end_sweep();
+    count(UNPAIRED_INDEX);
+    start_sweep(1'b0);
+    end_sweep();
+    check_tone_record(16'h0000, "pair after an unpaired sweep");
+    wait_idle("pair after an unpaired sweep");
+    check_counts("clears of UNPAIRED and of SAMPLE_COUNT of partition 3 in mid-capture");
+    $display("clears: each counter but RECORDS_DROPPED cleared in mid-capture");
+
+    // full result buffer, and RECORDS_DROPPED cleared inside a dropped pair
+    for (int k = 0; k < 34; k++) begin
+      quiet_sweep(k % 2 == 0, period_ns / 4.0);
+      count(SWEEPS_INDEX);
+    end
+    count(DROPPED_INDEX, 2);
+    pairs_done += 17;
+    reg_check(RESULT_WORDS, 32'd255, "RESULT_WORDS after fifteen quiet pairs");
+    check_counts("a full result buffer");
+    start_sweep(1'b1);
+    core_wait(400);
+    clear_count(DROPPED_INDEX, 32'h0000_FFFF);
+    check_capture_running("clear of RECORDS_DROPPED");
+    end_sweep();
+    start_sweep(1'b0);
+    end_sweep();
+    wait_idle("dropped pair");
+    count(DROPPED_INDEX);
+    pairs_done++;
+    check_counts("a clear of RECORDS_DROPPED in mid-capture");
+    $display("clears: RECORDS_DROPPED cleared with a full result buffer");
+
+    // writes beside the counters and to aliases of their addresses
+    others = '{STATUS, RESULT_DATA, RESULT_WORDS, LAST_MASK, REF_LENGTH, 16'h001F, 16'h0111, 16'h0812,
+               16'h8013, 16'h4016, 16'h1410, part_address(0, 8'h0F), part_address(1, START_FRAME),
+               part_address(2, PART_STATUS)};
+    reg_read(LAST_MASK, mask);
+    foreach (others[i])
+      reg_write(others[i], 32'hFFFF_FFFF);
+    for (int p = 0; p < 4; p++) begin
+      reg_write(part_address(p, 8'h90), 32'h0);
+      reg_write(part_address(p, 8'h30), 32'h0);
+    end
+    reg_check(RESULT_WORDS, 32'd255, "RESULT_WORDS after writes beside the counters");
+    reg_check(LAST_MASK, mask, "LAST_MASK after writes beside the counters");
+    check_counts("writes beside the counters");
+
+    // clear refused by FORCE_GATE
+    reg_write(CONTROL, 32'h0000_0401);
+    expect_status(CMD_WRITE, part_address(2, SAMPLE_COUNT), 32'h0, ST_ACCEPTED, "clear of a force-gated partition");
+    fetch_check(ST_ERROR, 32'h0, "fetch after a clear of a force-gated partition");
+    reg_write(CONTROL, 32'h1);
+    check_counts("a clear refused by FORCE_GATE");
+    $display("clears: other addresses and a refused clear checked");
+
+    // clears as the first packets after pad resets
+    reset_with_clear(SWEEPS_INDEX, 32'hFFFF_FFFF);
+    for (int i = 0; i < COUNTERS; i++)
+      if (i != SWEEPS_INDEX)
+        clear_count(i, 32'(i));
+    configure_lines(TONE_POINTS);
+    start_sweep(1'b1);
+    core_wait(300);
+    refused_trigger();
+    end_sweep();
+    wait_idle("first sweep after a pad reset");
+    check_counts("a clear of SWEEPS as the first packet after a pad reset");
+
+    reset_with_clear(SAMPLES_INDEX + 2, 32'h0);
+    for (int i = 0; i < COUNTERS; i++)
+      if (i != SAMPLES_INDEX + 2)
+        clear_count(i, 32'hFFFF_0000);
+    configure_lines(TONE_POINTS);
+    start_sweep(1'b1);
+    end_sweep();
+    start_sweep(1'b1);
+    core_wait(300);
+    refused_trigger();
+    end_sweep();
+    count(UNPAIRED_INDEX);
+    start_sweep(1'b0);
+    end_sweep();
+    check_tone_record(16'h0000, "pair after a pad reset");
+    wait_idle("pair after a pad reset");
+    check_counts("a clear of SAMPLE_COUNT of partition 2 as the first packet after a pad reset");
+    $display("clears: clears right after pad resets checked");
+
+    // each soft reset with a refused clear inside it and clears right behind its release
+    for (int p = 0; p < 4; p++) begin
+      reg_write(CONTROL, 32'h1 | (32'h10 << p));
+      expect_status(CMD_WRITE, part_address(p, SAMPLE_COUNT), 32'h0000_FFFF, ST_ACCEPTED,
+                    $sformatf("clear of partition %0d in soft reset", p));
+      fetch_check(ST_ERROR, 32'h0, $sformatf("fetch after a clear of partition %0d in soft reset", p));
+      release_with_clear(p, 32'(p) << 28);
+      check_counts($sformatf("a soft reset of partition %0d and clears right behind its release", p));
+    end
+    start_sweep(1'b1);
+    end_sweep();
+    start_sweep(1'b0);
+    end_sweep();
+    check_tone_record(16'h0000, "pair after the soft resets");
+    check_counts("a pair after the soft resets");
+    $display("clears: clears right after soft resets checked");
+  endtask
+
+  // DIRECTED RUN: CLEAR EDGES
+  // Each timed step starts 2 ns after an even ring edge, the anchor. Its
+  // packet reaches the chip on the next ring edge, and its event is raised a
+  // given offset in core cycles after the anchor. With the ring clock locked
+  // to the core clock, an offset puts the event at the same core edge against
+  // the access every time. A read that sees the event raised at offset e - 1
+  // and misses the one raised at e samples the counter at the edge where the
+  // event at e counts. A write sent the same way acts at that edge too, which
+  // the run checks with ENABLE against an accepted trigger.
+  localparam int REFUSE_LEAD = 30;       // accepted trigger ahead of a refused one
+  localparam int BURST_FRAMES = 30;
+  localparam int BURST_LEAD = 36;        // trigger ahead of the burst's first frame
+  localparam int EVENT_SETTLE = 400;
+
+  task automatic ring_anchor();
+    do begin
+      @(posedge ring_clk);
+      #2.0;
+    end while (u_ring.edge_count % 2 != 0);
+  endtask
+
+  task automatic trigger_pulse(input int offset);
+    core_wait(offset);
+    settle();
+    sweep_trig = 1'b1;
+    core_wait(8);
+    settle();
+    sweep_trig = 1'b0;
+  endtask
+
+  // The ADC's edges fall an eighth of a core period away from the core's.
+  task automatic burst_at(input int p, input int offset);
+    core_wait(offset);
+    #(period_ns / 8.0);
+    adc_start(p);
+  endtask
+
+  task automatic raise_event(input int index, input int offset);
+    case (index)
+      REFUSED_INDEX:
+        fork
+          trigger_pulse(offset - REFUSE_LEAD);
+          trigger_pulse(offset);
+        join
+      SWEEPS_INDEX, UNPAIRED_INDEX, DROPPED_INDEX:
+        trigger_pulse(offset);
+      default:
+        fork
+          trigger_pulse(offset - BURST_LEAD);
+          burst_at(index - SAMPLES_INDEX, offset);
+        join
+    endcase
+  endtask
+
+  // Every sweep of the run is a quiet up-sweep, so each one after the first
+  // is unpaired, except the down-sweeps that close pairs for RECORDS_DROPPED.
+  task automatic prepare_event(input int index);
+    sweep_dir = 1'b1;
+    if (index == DROPPED_INDEX) begin
+      trigger_pulse(0);
+      core_wait(EVENT_SETTLE);
+      sweep_dir = 1'b0;
+    end else if (index >= SAMPLES_INDEX) begin
+      adc_halt(index - SAMPLES_INDEX);
+      adc_send(index - SAMPLES_INDEX, BURST_FRAMES);
+    end
+  endtask
+
+  function automatic int event_size(input int index);
+    return index >= SAMPLES_INDEX ? 4 * BURST_FRAMES : 1;
+  endfunction
+
+  task automatic timed_access(input int index, input logic [15:0] address, input logic [3:0] command,
+                              input logic [31:0] data, input int offset, output logic [31:0] result);
+    int seq;
+    logic [63:0] back;
+    fate_t fate;
+    ring_anchor();
+    fork
+      begin
+        u_ring.post(u_ring.make_packet(4'h0, command, address, data, 8'hA7), 0, seq);
+        u_ring.collect(seq, back, fate);
+      end
+      raise_event(index, offset);
+    join
+    if (fate != FATE_HANDLED || back[59:56] !== ST_ACCEPTED)
+      fail($sformatf("timed access to 0x%04h: fate %0d, status %h", address, fate, back[59:56]));
+    u_ring.fetch_until_done(address, result);
+    if (index >= SAMPLES_INDEX)
+      adc_wait(index - SAMPLES_INDEX, 100_000);
+    core_wait(EVENT_SETTLE);
+  endtask
+
+  // Events that a read from the anchor sees, with the event raised at offset
+  task automatic read_probe(input int index, input int offset, output int seen);
+    logic [31:0] first_value;
+    logic [31:0] value;
+    logic [31:0] last_value;
+    prepare_event(index);
+    reg_read(counter_address(index), first_value);
+    timed_access(index, counter_address(index), CMD_READ, 32'h0, offset, value);
+    reg_read(counter_address(index), last_value);
+    if ($isunknown({first_value, value, last_value}))
+      fail($sformatf("%s read 0x%08h, 0x%08h and 0x%08h around an event at offset %0d",
+                     counter_name(index), first_value, value, last_value, offset));
+    if (last_value - first_value != event_size(index))
+      fail($sformatf("%s grew by %0d with an event at offset %0d, expected %0d",
+                     counter_name(index), last_value - first_value, offset, event_size(index)));
+    seen = (value - first_value) / (index >= SAMPLES_INDEX ? 4 : 1);
+  endtask
+
+  // First offset whose event a read from the anchor misses
+  task automatic find_top_edge(input int index, input int low, input int high, output int read_edge);
+    int seen;
+    read_probe(index, low, seen);
+    if (seen != 1)
+      fail($sformatf("%s: a read misses an event at offset %0d", counter_name(index), low));
+    read_probe(index, high, seen);
+    if (seen != 0)
+      fail($sformatf("%s: a read sees an event at offset %0d", counter_name(index), high));
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      read_probe(index, middle, seen);
+      if (seen != 0)
+        low = middle;
+      else
+        high = middle;
+    end
+    read_edge = high;
+    $display("clear_edges: a read of %s sees an event at offset %0d and misses one at %0d",
+             counter_name(index), low, high);
+  endtask
+
+  // A burst's words count six core cycles apart. The first offset at which a
+  // read sees one word less puts the next word on the read's edge.
+  task automatic find_word_edge(input int index, input int start, output int read_edge, output int word);
+    int first_seen;
+    int seen;
+    int low;
+    int high;
+    read_probe(index, start, first_seen);
+    read_probe(index, start + 6, seen);
+    if (seen != first_seen - 1)
+      fail($sformatf("%s: reads saw %0d and %0d words with the burst six cycles later",
+                     counter_name(index), first_seen, seen));
+    low = start;
+    high = start + 6;
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      read_probe(index, middle, seen);
+      if (seen == first_seen)
+        low = middle;
+      else
+        high = middle;
+    end
+    read_edge = high;
+    word = first_seen - 1;
+    $display("clear_edges: a read of %s sees %0d words with the burst at offset %0d and %0d at %0d",
+             counter_name(index), first_seen, low, word, high);
+  endtask
+
+  task automatic raise_untimed(input int index);
+    prepare_event(index);
+    raise_event(index, BURST_LEAD);
+    if (index >= SAMPLES_INDEX)
+      adc_wait(index - SAMPLES_INDEX, 100_000);
+    core_wait(EVENT_SETTLE);
+  endtask
+
+  // A counter at 0 first gets one event, so that a write that clears
+  // nothing cannot pass.
+  task automatic clear_probe(input int index, input int offset, input logic [31:0] data,
+                             input logic [31:0] expected, input string placement);
+    logic [31:0] first_value;
+    logic [31:0] value;
+    reg_read(counter_address(index), first_value);
+    if (first_value === 32'h0) begin
+      raise_untimed(index);
+      reg_read(counter_address(index), first_value);
+    end
+    prepare_event(index);
+    timed_access(index, counter_address(index), CMD_WRITE, data, offset, value);
+    if (value !== 32'h0)
+      fail($sformatf("fetch after a clear of %s returned 0x%08h", counter_name(index), value));
+    reg_read(counter_address(index), value);
+    if (value !== expected)
+      fail($sformatf("%s read 0x%08h after a clearing write with %s, expected 0x%08h (0x%08h before)",
+                     counter_name(index), value, placement, expected, first_value));
+    $display("clear_edges: %s reads %0d after a clear with %s", counter_name(index), value, placement);
+  endtask
+
+  task automatic clear_top_edges(input int index, input int read_edge);
+    clear_probe(index, read_edge - 1, 32'hFFFF_FFFF, 32'h0, "the event one cycle before the clear's edge");
+    clear_probe(index, read_edge, 32'h0, 32'h0, "the event at the clear's edge");
+    clear_probe(index, read_edge + 1, 32'h0000_0001, 32'h1, "the event one cycle after the clear's edge");
+  endtask
+
+  task automatic enable_probe(input int offset, output bit accepted);
+    logic [31:0] first_value;
+    logic [31:0] value;
+    reg_write(CONTROL, 32'h0);
+    reg_read(SWEEPS, first_value);
+    sweep_dir = 1'b1;
+    timed_access(SWEEPS_INDEX, CONTROL, CMD_WRITE, 32'h1, offset, value);
+    reg_read(SWEEPS, value);
+    if ($isunknown({first_value, value}))
+      fail($sformatf("SWEEPS read 0x%08h and 0x%08h around a write of ENABLE", first_value, value));
+    accepted = value != first_value;
+  endtask
+
+  task automatic run_clear_edges();
+    int read_edge;
+    int word;
+    bit accepted;
+
+    read_taps();
+    fill_tone_frames(1, 2);
+    reg_write(SWEEP_POINTS, 32'd1);
+    reg_write(CONTROL, 32'h1);
+
+    // SWEEPS, with ENABLE written at the edge where the read samples
+    find_top_edge(SWEEPS_INDEX, 0, 240, read_edge);
+    enable_probe(read_edge, accepted);
+    if (accepted)
+      fail($sformatf("ENABLE written from the anchor took a trigger at offset %0d, which a read misses", read_edge));
+    enable_probe(read_edge + 1, accepted);
+    if (!accepted)
+      fail($sformatf("ENABLE written from the anchor did not take a trigger at offset %0d", read_edge + 1));
+    $display("clear_edges: ENABLE written from the anchor takes a trigger at offset %0d but not at %0d",
+             read_edge + 1, read_edge);
+    clear_top_edges(SWEEPS_INDEX, read_edge);
+
+    find_top_edge(REFUSED_INDEX, REFUSE_LEAD + 10, 240, read_edge);
+    clear_top_edges(REFUSED_INDEX, read_edge);
+
+    find_top_edge(UNPAIRED_INDEX, 0, 240, read_edge);
+    clear_top_edges(UNPAIRED_INDEX, read_edge);
+
+    // fifteen pairs fill the result buffer, so that each later pair is dropped
+    sweep_dir = 1'b0;
+    for (int k = 0; k < 29; k++) begin
+      trigger_pulse(0);
+      core_wait(EVENT_SETTLE);
+      sweep_dir = ~sweep_dir;
+    end
+    reg_check(RESULT_WORDS, 32'd255, "RESULT_WORDS after fifteen pairs");
+    find_top_edge(DROPPED_INDEX, 0, 240, read_edge);
+    clear_top_edges(DROPPED_INDEX, read_edge);
+    $display("clear_edges: clears of the four top counters checked");
+
+    for (int p = 0; p < 4; p++) begin
+      int index;
+      index = SAMPLES_INDEX + p;
+      find_word_edge(index, 48, read_edge, word);
+      clear_probe(index, read_edge - 1, 32'hFFFF_FFFF, 32'(4 * (BURST_FRAMES - word - 1)),
+                  $sformatf("word %0d one cycle before the clear's edge", word));
+      clear_probe(index, read_edge, 32'h0, 32'(4 * (BURST_FRAMES - word - 1)),
+                  $sformatf("word %0d at the clear's edge", word));
+      clear_probe(index, read_edge + 1, 32'h1234_5678, 32'(4 * (BURST_FRAMES - word)),
+                  $sformatf("word %0d one cycle after the clear's edge", word));
+    end
+    $display("clear_edges: clears of SAMPLE_COUNT of every partition checked");
+  endtask
+
   // MAIN
   // rst_n falls after time 0, so that every asynchronous reset sees its edge
   // whatever state the flops start in.
@@ -1307,6 +1951,8 @@
       "testmode": run_testmode();
       "resets": run_resets();
       "trigger": run_trigger();
+      "clears": run_clears();
+      "clear_edges": run_clear_edges();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
