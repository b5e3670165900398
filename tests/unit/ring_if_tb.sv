// Unit test of ring_if: forwarding latency, hop counts, statuses, the access crossing and reset.
`timescale 1ns / 1ps

module ring_if_tb;

  logic        ring_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  ring_in = 4'h0;
  logic        ring_in_frame = 1'b0;
  logic [3:0]  ring_out;
  logic        ring_out_frame;
  logic        acc_req;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done = 1'b0;
  logic [31:0] acc_rdata = 32'h0;

  ring_if dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .acc_req        (acc_req),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata)
  );

  always #25 ring_clk = ~ring_clk;
  always #3.333 core_clk = ~core_clk;

  // Both domains release on their second edge after rst_n rises, as the hub's synchronizers do.
  reset_sync u_ring_reset (.clk(ring_clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(ring_rst_n));
  reset_sync u_core_reset (.clk(core_clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));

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
  // RING LOG
  // ---------------------------------------------------------------

  // Values seen at each ring edge, on the input and on the output.
  int         edge_count = 0;
  logic [3:0] in_log [int];
  logic       in_frame_log [int];
  logic [3:0] out_log [int];
  logic       out_frame_log [int];
  logic       in_reset_log [int];

  always @(posedge ring_clk) begin
    in_log[edge_count] = ring_in;
    in_frame_log[edge_count] = ring_in_frame;
    out_log[edge_count] = ring_out;
    out_frame_log[edge_count] = ring_out_frame;
    in_reset_log[edge_count] = !ring_rst_n;
    edge_count++;
  end

  // Every nibble and frame bit sampled at edge e must leave on ring_out by edge e + 2, except that packets
  // modified by the chip are compared separately.
  logic modified [int];

  // ---------------------------------------------------------------
  // HOST
  // ---------------------------------------------------------------

  typedef logic [3:0] packet_t [16];

  function automatic packet_t make_packet(input logic [3:0] hop, input logic [3:0] command,
                                          input logic [15:0] addr, input logic [31:0] data,
                                          input logic [7:0] tag);
    packet_t p;
    p[0] = hop;
    p[1] = command;
    for (int i = 0; i < 4; i++) begin
      p[2 + i] = addr[15 - 4 * i -: 4];
    end
    for (int i = 0; i < 8; i++) begin
      p[6 + i] = data[31 - 4 * i -: 4];
    end
    p[14] = tag[7:4];
    p[15] = tag[3:0];
    return p;
  endfunction

  // Sends a packet and returns the edge at which its frame nibble was sampled.
  task automatic send(input packet_t p, input int length, output int start_edge);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      ring_in = p[i];
      ring_in_frame = (i == 0);
      if (i == 0) begin
        start_edge = edge_count;
      end
    end
    @(negedge ring_clk);
    ring_in = 4'h0;
    ring_in_frame = 1'b0;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge ring_clk);
      ring_in = 4'($urandom);
      ring_in_frame = 1'b0;
    end
  endtask

  task automatic compare_reply(input int start_edge, input packet_t expected, input string what);
    @(posedge ring_clk);
    while (edge_count <= start_edge + 2 + 16) begin
      @(posedge ring_clk);
    end
    #1;
    for (int i = 0; i < 16; i++) begin
      modified[start_edge + i] = 1'b1;
      check(out_log[start_edge + 2 + i] == expected[i],
            $sformatf("%s: nibble %0d is %h, expected %h", what, i, out_log[start_edge + 2 + i], expected[i]));
      check(out_frame_log[start_edge + 2 + i] == (i == 0), $sformatf("%s: frame at nibble %0d", what, i));
    end
  endtask

  // A transaction to this chip, and the reply that is expected.
  task automatic transact(input logic [3:0] command, input logic [15:0] addr, input logic [31:0] data,
                          input logic [3:0] status, input logic [31:0] reply_data, input string what);
    packet_t p;
    packet_t expected;
    int start_edge;
    logic [7:0] tag;
    tag = 8'($urandom);
    p = make_packet(4'h0, command, addr, data, tag);
    expected = make_packet(4'hF, status, addr, reply_data, tag);
    send(p, 16, start_edge);
    compare_reply(start_edge, expected, what);
  endtask

  // Fetches until the access is done and returns the data.
  task automatic fetch_done(input logic [15:0] addr, output logic [31:0] data, output int busy_count);
    packet_t p;
    int start_edge;
    busy_count = 0;
    forever begin
      p = make_packet(4'h0, 4'h3, addr, 32'h1234_5678, 8'h5A);
      send(p, 16, start_edge);
      @(posedge ring_clk);
      while (edge_count <= start_edge + 2 + 16) begin
        @(posedge ring_clk);
      end
      #1;
      for (int i = 0; i < 16; i++) begin
        modified[start_edge + i] = 1'b1;
      end
      if (out_log[start_edge + 3] == 4'hA) begin
        data = '0;
        for (int i = 0; i < 8; i++) begin
          data = {data[27:0], out_log[start_edge + 2 + 6 + i]};
        end
        check(out_log[start_edge + 2] == 4'hF, "fetch hop count");
        return;
      end
      check(out_log[start_edge + 3] == 4'h9, "fetch answers busy while pending");
      busy_count++;
      if (busy_count > 100) begin
        check(1'b0, "fetch never done");
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------
  // CORE SIDE
  // ---------------------------------------------------------------

  int          core_delay = 5;
  int          accesses = 0;
  logic        last_we;
  logic [15:0] last_addr;
  logic [31:0] last_wdata;
  logic [31:0] registers [logic [15:0]];

  function automatic logic [31:0] read_value(input logic [15:0] addr);
    if (registers.exists(addr)) begin
      return registers[addr];
    end
    return {addr, ~addr};
  endfunction

  always @(posedge core_clk) begin
    if (acc_req) begin
      accesses++;
      last_we = acc_we;
      last_addr = acc_addr;
      last_wdata = acc_wdata;
      fork
        begin
          logic        we;
          logic [15:0] addr;
          logic [31:0] wdata;
          we = acc_we;
          addr = acc_addr;
          wdata = acc_wdata;
          repeat (core_delay) @(posedge core_clk);
          if (we) begin
            registers[addr] = wdata;
          end
          acc_rdata <= we ? 32'hDEAD_BEEF : read_value(addr);
          acc_done <= 1'b1;
          @(posedge core_clk);
          acc_done <= 1'b0;
          acc_rdata <= 32'h0;
        end
      join_none
    end
  end

  // ---------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------

  initial begin
    packet_t     p;
    packet_t     expected;
    int          start_edge;
    int          rise_edge;
    int          busy_count;
    logic [31:0] data;
    int          accesses_before;

    // Packets during reset are dropped
    rst_n = 1'b0;
    idle(4);
    p = make_packet(4'h0, 4'h2, 16'h0042, 32'h0, 8'h11);
    send(p, 16, start_edge);
    idle(4);
    for (int e = start_edge; e < start_edge + 20; e++) begin
      check(out_frame_log[e] == 1'b0, "no frame leaves in reset");
    end
    check(accesses == 0, "no access from a packet in reset");

    // A frame on the second edge after reset release is dropped
    @(negedge ring_clk);
    #10;
    rst_n = 1'b1;
    rise_edge = edge_count;
    p = make_packet(4'h0, 4'h2, 16'h0042, 32'h0, 8'h22);
    send(p, 16, start_edge);
    check(start_edge == rise_edge + 1, "packet starts on the second edge after release");
    idle(4);
    for (int e = start_edge; e < start_edge + 20; e++) begin
      check(out_frame_log[e] == 1'b0, "frame on the second edge after release is dropped");
    end

    // A frame on the third edge after reset release is handled
    @(negedge ring_clk);
    rst_n = 1'b0;
    idle(3);
    @(negedge ring_clk);
    #10;
    rst_n = 1'b1;
    rise_edge = edge_count;
    @(negedge ring_clk);
    core_delay = 5;
    transact(4'h2, 16'h0042, 32'hCAFE_0000, 4'h8, 32'hCAFE_0000, "first packet after reset");
    check(in_frame_log[rise_edge + 2] && !in_frame_log[rise_edge + 1], "packet starts on the third edge after release");
    check(accesses == 1 && !last_we && last_addr == 16'h0042, "read after reset reaches the core side");
    fetch_done(16'h0042, data, busy_count);
    check(data == read_value(16'h0042), $sformatf("fetch after reset data %h", data));

    // Forwarding: hop count less one, everything else unchanged
    for (int hop = 1; hop < 16; hop++) begin
      logic [15:0] addr;
      logic [31:0] word;
      logic [7:0]  tag;
      addr = 16'($urandom);
      word = $urandom;
      tag = 8'($urandom);
      p = make_packet(4'(hop), 4'(hop), addr, word, tag);
      expected = make_packet(4'(hop - 1), 4'(hop), addr, word, tag);
      accesses_before = accesses;
      send(p, 16, start_edge);
      compare_reply(start_edge, expected, $sformatf("forward hop %0d", hop));
      check(accesses == accesses_before, "forwarded packet makes no access");
      idle($urandom_range(0, 3));
    end

    // Write accepted, then busy while pending
    core_delay = 2000;
    transact(4'h1, 16'h0008, 32'h0BAD_F00D, 4'h8, 32'h0BAD_F00D, "write accepted");
    transact(4'h1, 16'h0009, 32'h1111_2222, 4'h9, 32'h1111_2222, "second write busy");
    transact(4'h2, 16'h0009, 32'h3333_4444, 4'h9, 32'h3333_4444, "read busy");
    transact(4'h3, 16'h0009, 32'h5555_6666, 4'h9, 32'h5555_6666, "fetch busy");
    transact(4'h7, 16'h0009, 32'h7777_8888, 4'hB, 32'h7777_8888, "bad command while pending");
    fetch_done(16'h0000, data, busy_count);
    check(busy_count > 0, "write stays pending until the core side is done");
    check(data == 32'h0, "fetch after a write gives 0");
    check(accesses == 2 && last_we && last_addr == 16'h0008 && last_wdata == 32'h0BAD_F00D,
          "one write with its address and data");

    // Read, then fetch the data
    core_delay = 3;
    transact(4'h2, 16'h0008, 32'h0, 4'h8, 32'h0, "read accepted");
    fetch_done(16'h0008, data, busy_count);
    check(data == 32'h0BAD_F00D, $sformatf("read back %h", data));
    fetch_done(16'h0008, data, busy_count);
    check(data == 32'h0BAD_F00D && busy_count == 0, "a second fetch repeats the data");

    // Bad commands
    for (int command = 0; command < 16; command++) begin
      if (command >= 1 && command <= 3) begin
        continue;
      end
      transact(4'(command), 16'hABCD, 32'h0123_4567, 4'hB, 32'h0123_4567, $sformatf("command %h", command));
    end
    check(accesses == 3, "bad commands make no access");

    // Back-to-back packets
    p = make_packet(4'h0, 4'h2, 16'h1000, 32'h0, 8'h01);
    send(p, 16, start_edge);
    for (int i = 0; i < 16; i++) begin
      modified[start_edge + i] = 1'b1;
    end
    p = make_packet(4'h2, 4'h2, 16'h2000, 32'h0, 8'h02);
    send(p, 16, start_edge);
    modified[start_edge] = 1'b1;
    idle(4);
    #1;
    check(out_log[start_edge + 2] == 4'h1 && out_frame_log[start_edge + 2], "second back-to-back packet forwarded");
    fetch_done(16'h1000, data, busy_count);
    check(data == read_value(16'h1000), "back-to-back read data");

    // A packet cut short by a new frame launches no access
    accesses_before = accesses;
    p = make_packet(4'h0, 4'h1, 16'h0020, 32'hFFFF_FFFF, 8'h33);
    send(p, 9, start_edge);
    modified[start_edge] = 1'b1;
    modified[start_edge + 1] = 1'b1;
    transact(4'h2, 16'h0021, 32'h0, 4'h8, 32'h0, "read after a cut packet is accepted");
    fetch_done(16'h0021, data, busy_count);
    check(accesses == accesses_before + 1 && !last_we, "cut write launched nothing");

    // Random traffic keeps the two-cycle latency on every unmodified nibble
    idle(40);
    #1;
    for (int e = 0; e < edge_count - 2; e++) begin
      if (in_reset_log[e] || in_reset_log[e + 1] || in_reset_log[e + 2]) begin
        continue;
      end
      check(out_frame_log[e + 2] == in_frame_log[e], $sformatf("frame latency at edge %0d", e));
      if (!modified.exists(e)) begin
        check(out_log[e + 2] == in_log[e], $sformatf("nibble latency at edge %0d", e));
      end
    end

    if (errors == 0) begin
      $display("ring_if_tb: %0d passed, 0 failed", checks);
    end else begin
      $display("ring_if_tb: %0d passed, %0d failed", checks - errors, errors);
      $error("ring_if_tb failed");
    end
    $finish;
  end

endmodule
