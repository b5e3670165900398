// Ring host that sends packets to the chip and checks every nibble that returns.
`timescale 1ns / 1ps

module ring_host (
  input  logic       ring_clk,
  input  logic       rst_n,
  output logic [3:0] ring_in,
  output logic       ring_in_frame,
  input  logic [3:0] ring_out,
  input  logic       ring_out_frame
);

  import fsi_tb_pkg::*;

  localparam int HISTORY = 64;
  localparam int SLOTS = 256;

  // TRANSMIT QUEUE
  logic [63:0] tx_packet [$];
  int          tx_gap [$];
  int          tx_length [$];             // nibbles sent, 16 unless a packet is cut short
  int          drive_length;
  int          next_seq;
  int          started_seq;              // last packet whose frame nibble the chip took
  int          drive_seq;
  int          drive_pos;
  int          gap_left;
  logic [63:0] drive_packet;

  // PER EDGE HISTORY
  longint      edge_count;
  int          hist_pos [HISTORY];
  int          hist_seq [HISTORY];
  bit          hist_last [HISTORY];      // last nibble of its packet
  logic [3:0]  hist_nibble [HISTORY];
  fate_t       hist_class [HISTORY];
  int          release_edges;
  bit          reset_event;
  bit          reset_seen;
  bit          powered;                  // rst_n has risen after a reset

  // PER PACKET RESULTS
  bit          rx_ready [SLOTS];
  int          rx_seq [SLOTS];
  fate_t       rx_fate [SLOTS];
  logic [63:0] rx_packet [SLOTS];
  realtime     rx_sent [SLOTS];
  bit          spoiled [SLOTS];
  fate_t       pkt_class [SLOTS];
  bit          pkt_taken [SLOTS];
  logic [3:0]  pkt_command [SLOTS];
  logic [3:0]  pkt_status [SLOTS];
  logic [63:0] pkt_back [SLOTS];
  int          packets_handled;
  int          packets_dropped;
  logic [7:0]  tag_next;
  realtime     last_transfer_time;       // when the chip took the last transfer's frame nibble
  realtime     last_access_time;         // the same for the last read or write

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // SENDING
  task automatic post(input logic [63:0] packet, input int gap, output int seq, input int length = 16);
    tx_packet.push_back(packet);
    tx_gap.push_back(gap);
    tx_length.push_back(length);
    seq = next_seq;
    next_seq++;
    rx_ready[seq % SLOTS] = 1'b0;
    rx_seq[seq % SLOTS] = seq;
  endtask

  task automatic collect(input int seq, output logic [63:0] back, output fate_t fate);
    int waited;
    waited = 0;
    while (!(rx_ready[seq % SLOTS] && rx_seq[seq % SLOTS] == seq)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 40 + 20 * (tx_packet.size() + 1) + (next_seq - seq) * 20)
        fail($sformatf("ring packet %0d never came back", seq));
    end
    back = rx_packet[seq % SLOTS];
    fate = rx_fate[seq % SLOTS];
  endtask

  // Return at the edge where the chip takes the frame nibble of packet seq.
  task automatic wait_started(input int seq);
    int waited;
    waited = 0;
    while (!(started_seq >= seq)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 40 + 20 * (tx_packet.size() + 1))
        fail($sformatf("ring packet %0d was never sent", seq));
    end
  endtask

  function automatic realtime sent_time(input int seq);
    return rx_sent[seq % SLOTS];
  endfunction

  function automatic logic [63:0] make_packet(input logic [3:0] hop, input logic [3:0] command,
                                              input logic [15:0] address, input logic [31:0] data,
                                              input logic [7:0] tag);
    return {hop, command, address, data, tag};
  endfunction

  // One hop-0 packet, sent after gap idle cycles, and what the chip made of it.
  task automatic transfer(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
                          output logic [3:0] status, output logic [31:0] data_back, input int gap = 1);
    int seq;
    logic [63:0] back;
    fate_t fate;
    tag_next++;
    post(make_packet(4'h0, command, address, data, tag_next), gap, seq);
    collect(seq, back, fate);
    if (fate != FATE_HANDLED)
      fail($sformatf("ring packet %0d to 0x%04h was not handled", seq, address));
    last_transfer_time = sent_time(seq);
    status = back[59:56];
    data_back = back[39:8];
  endtask

  // REGISTER ACCESS
  task automatic fetch(input logic [15:0] address, output logic [3:0] status, output logic [31:0] data);
    int fetches;
    fetches = 0;
    do begin
      transfer(CMD_FETCH, address, 32'h0, status, data, 0);
      fetches++;
      if (fetches > 2000)
        fail($sformatf("access to 0x%04h still busy after 2000 fetches", address));
    end while (status == ST_BUSY);
  endtask

  task automatic fetch_until_done(input logic [15:0] address, output logic [31:0] data);
    logic [3:0] status;
    fetch(address, status, data);
    if (status != ST_DONE)
      fail($sformatf("fetch for 0x%04h returned status %h", address, status));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [3:0] status;
    logic [31:0] echo;
    transfer(CMD_WRITE, address, data, status, echo);
    last_access_time = last_transfer_time;
    if (status != ST_ACCEPTED)
      fail($sformatf("write of 0x%04h returned status %h, expected 8", address, status));
    fetch_until_done(address, echo);
    if (echo != 32'h0)
      fail($sformatf("fetch after a write of 0x%04h returned 0x%08h, expected 0", address, echo));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [3:0] status;
    logic [31:0] echo;
    transfer(CMD_READ, address, 32'h0, status, echo);
    last_access_time = last_transfer_time;
    if (status != ST_ACCEPTED)
      fail($sformatf("read of 0x%04h returned status %h, expected 8", address, status));
    fetch_until_done(address, data);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  // DRIVE AND CHECK
  // Nibbles for edge n are driven 10 ns after edge n-1 and ring_out is
  // sampled 25 ns after it, as the next chip would see it at edge n.
  always @(negedge rst_n) begin
    reset_event = 1'b1;
    reset_seen = 1'b1;
  end

  always @(posedge rst_n)
    powered = reset_seen;

  initial begin
    ring_in = 4'h0;
    ring_in_frame = 1'b0;
    next_seq = 0;
    started_seq = -1;
    drive_seq = 0;
    drive_pos = -1;
    gap_left = 0;
    edge_count = 0;
    release_edges = 0;
    reset_event = 1'b0;
    powered = 1'b0;
    reset_seen = 1'b0;
    packets_handled = 0;
    packets_dropped = 0;
    tag_next = 8'h00;
    last_transfer_time = 0.0;
    last_access_time = 0.0;
    for (int i = 0; i < HISTORY; i++) begin
      hist_pos[i] = -1;
      hist_seq[i] = 0;
      hist_last[i] = 1'b0;
      hist_nibble[i] = 4'h0;
      hist_class[i] = FATE_NONE;
    end
    for (int i = 0; i < SLOTS; i++) begin
      rx_ready[i] = 1'b0;
      rx_seq[i] = -1;
      spoiled[i] = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    int n;
    int index;
    edge_count++;
    index = int'(edge_count % HISTORY);
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < 1000)
      release_edges++;
    if (!rst_n)
      hist_class[index] = FATE_DROPPED;
    else if (release_edges >= 3)
      hist_class[index] = FATE_HANDLED;
    else
      hist_class[index] = FATE_UNKNOWN;
    if (hist_pos[index] == 0) begin
      pkt_class[hist_seq[index] % SLOTS] = hist_class[index];
      rx_sent[hist_seq[index] % SLOTS] = $realtime;
      started_seq = hist_seq[index];
    end

    #10;
    n = int'((edge_count + 1) % HISTORY);
    drive_nibble(n);

    #15;
    check_output(edge_count + 1);
  end

  task automatic next_packet();
    drive_packet = tx_packet.pop_front();
    drive_length = tx_length.pop_front();
    void'(tx_gap.pop_front());
    drive_pos = 0;
  endtask

  task automatic drive_nibble(input int index);
    if (drive_pos < 0 && gap_left == 0 && tx_packet.size() > 0) begin
      gap_left = tx_gap[0];
      if (gap_left == 0)
        next_packet();
    end else if (drive_pos < 0 && gap_left > 0) begin
      gap_left--;
      if (gap_left == 0)
        next_packet();
    end

    if (drive_pos >= 0) begin
      ring_in_frame = (drive_pos == 0);
      ring_in = drive_packet[63 - 4 * drive_pos -: 4];
      hist_pos[index] = drive_pos;
      hist_seq[index] = drive_seq;
      hist_nibble[index] = ring_in;
      hist_last[index] = (drive_pos == drive_length - 1);
      if (drive_pos == 0)
        spoiled[drive_seq % SLOTS] = 1'b0;
      if (drive_pos == drive_length - 1) begin
        drive_pos = -1;
        drive_seq++;
      end else begin
        drive_pos++;
      end
    end else begin
      ring_in_frame = 1'b0;
      ring_in = 4'h0;
      hist_pos[index] = -1;
    end
  endtask

  task automatic check_output(input longint edge_number);
    int source;
    int pos;
    int seq;
    int slot;
    logic [3:0] nibble_in;
    logic [3:0] expected;

    // A reset cuts off the packets already taken in, whatever they were.
    if (reset_event) begin
      for (longint e = edge_number - 3; e < edge_number; e++)
        if (e > 0 && hist_pos[int'(e % HISTORY)] >= 0)
          if (pkt_class[hist_seq[int'(e % HISTORY)] % SLOTS] != FATE_DROPPED)
            spoiled[hist_seq[int'(e % HISTORY)] % SLOTS] = 1'b1;
      reset_event = 1'b0;
    end
    if (!rst_n && ring_out_frame)
      fail("ring_out_frame is 1 while rst_n is low");

    if (edge_number < 3 || !powered)
      return;
    source = int'((edge_number - 2) % HISTORY);
    pos = hist_pos[source];
    if (pos < 0) begin
      if (ring_out_frame)
        fail($sformatf("ring_out_frame at %0t with no packet sent two cycles before", $realtime));
      return;
    end

    seq = hist_seq[source];
    slot = seq % SLOTS;
    nibble_in = hist_nibble[source];
    if (pos == 0)
      pkt_back[slot] = '0;
    pkt_back[slot] = {pkt_back[slot][59:0], ring_out};

    if (spoiled[slot] || pkt_class[slot] == FATE_UNKNOWN) begin
      if (hist_last[source])
        finish_packet(seq, FATE_UNKNOWN, pos);
      return;
    end

    if (pkt_class[slot] == FATE_DROPPED) begin
      if (ring_out_frame)
        fail($sformatf("ring packet %0d arrived in reset but was forwarded", seq));
      if (hist_last[source])
        finish_packet(seq, FATE_DROPPED, pos);
      return;
    end

    if (ring_out_frame != (pos == 0))
      fail($sformatf("ring packet %0d nibble %0d: ring_out_frame %b two cycles after arrival, expected %b",
                     seq, pos, ring_out_frame, pos == 0));

    case (pos)
      0: begin
        pkt_taken[slot] = (nibble_in == 4'h0);
        expected = pkt_taken[slot] ? 4'hF : nibble_in - 4'h1;
        if (ring_out !== expected)
          fail($sformatf("ring packet %0d: hop count %h returned as %h, expected %h", seq, nibble_in, ring_out, expected));
      end
      1: begin
        pkt_command[slot] = nibble_in;
        pkt_status[slot] = ring_out;
        if (!pkt_taken[slot]) begin
          if (ring_out !== nibble_in)
            fail($sformatf("forwarded ring packet %0d: command %h changed to %h", seq, nibble_in, ring_out));
        end else begin
          case (nibble_in)
            CMD_WRITE, CMD_READ:
              if (ring_out !== ST_ACCEPTED && ring_out !== ST_BUSY)
                fail($sformatf("ring packet %0d: command %h got status %h", seq, nibble_in, ring_out));
            CMD_FETCH:
              if (ring_out !== ST_DONE && ring_out !== ST_BUSY && ring_out !== ST_ERROR)
                fail($sformatf("ring packet %0d: fetch got status %h", seq, ring_out));
            default:
              if (ring_out !== ST_ERROR)
                fail($sformatf("ring packet %0d: bad command %h got status %h, expected B", seq, nibble_in, ring_out));
          endcase
        end
      end
      default: begin
        // A done fetch carries the last read's data, and a refused one 0.
        if (pkt_taken[slot] && pkt_command[slot] == CMD_FETCH && pkt_status[slot] == ST_ERROR && pos >= 6 && pos <= 13) begin
          if (ring_out !== 4'h0)
            fail($sformatf("ring packet %0d: fetch with status B returned data nibble %h", seq, ring_out));
        end else if (!(pkt_taken[slot] && pkt_command[slot] == CMD_FETCH && pkt_status[slot] == ST_DONE && pos >= 6 && pos <= 13)) begin
          if (ring_out !== nibble_in)
            fail($sformatf("ring packet %0d nibble %0d: %h returned as %h", seq, pos, nibble_in, ring_out));
        end
      end
    endcase

    if (hist_last[source]) begin
      packets_handled++;
      finish_packet(seq, FATE_HANDLED, pos);
    end
  endtask

  // A packet cut short is returned with its nibbles in place.
  task automatic finish_packet(input int seq, input fate_t fate, input int last);
    int slot;
    slot = seq % SLOTS;
    if (fate == FATE_DROPPED)
      packets_dropped++;
    rx_packet[slot] = pkt_back[slot] << (4 * (15 - last));
    rx_fate[slot] = fate;
    rx_seq[slot] = seq;
    rx_ready[slot] = 1'b1;
  endtask

endmodule
