// Unit test of reg_bank: register map, reset values, the four-phase masters and result reads.
`timescale 1ns / 1ps

module reg_bank_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         acc_req = 1'b0;
  logic         acc_we = 1'b0;
  logic [15:0]  acc_addr = 16'h0;
  logic [31:0]  acc_wdata = 32'h0;
  logic         acc_done;
  logic         acc_error;
  logic [31:0]  acc_rdata;
  logic         sweep_enable;
  logic [3:0]   soft_reset;
  logic [3:0]   force_gate;
  logic [7:0]   sweep_points;
  logic [3:0]   ref_channel;
  logic [3:0]   gas_channel;
  logic [22:0]  line_threshold;
  logic [3:0]   line_count;
  logic [31:0]  length_scale;
  logic [255:0] line_freq;
  logic [3:0]   cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;
  logic [3:0]   cfg_busy;
  logic [3:0]   part_ready = 4'b1010;
  logic         capture_running = 1'b1;
  logic         process_running = 1'b0;
  logic         result_ready = 1'b1;
  logic         result_held = 1'b1;
  logic [15:0]  triggers_refused = 16'h1111;
  logic [15:0]  sweeps = 16'h2222;
  logic [15:0]  unpaired = 16'h3333;
  logic [8:0]   result_words = 9'h144;
  logic [15:0]  records_dropped = 16'h5555;
  logic [21:0]  last_status = 22'h2A_BCDE;
  logic [31:0]  last_ref_length = 32'h7777_8888;
  logic         result_rd_req;
  logic         result_rd_ack = 1'b0;
  logic [31:0]  result_rd_data = 32'h0;

  reg_bank dut (.*);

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
  // PARTITIONS
  // ---------------------------------------------------------------

  // Each model registers its request, answers after a random delay, and holds its acknowledge at 0 in reset.
  logic [3:0]  part_in_reset = 4'b0;
  logic [31:0] part_regs [4][256];
  int          performed [4] = '{0, 0, 0, 0};

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic        req_seen = 1'b0;
    logic        ack = 1'b0;
    logic [31:0] rdata = 32'h0;
    int          delay = 0;

    assign cfg_ack[p] = ack;
    assign cfg_rdata[32 * p +: 32] = rdata;

    always @(posedge clk) begin
      if (part_in_reset[p]) begin
        req_seen <= 1'b0;
        ack <= 1'b0;
        delay = $urandom_range(0, 6);
      end else begin
        req_seen <= cfg_req[p];
        if (req_seen && !ack) begin
          if (delay > 0) begin
            delay--;
          end else begin
            if (cfg_we) begin
              part_regs[p][cfg_addr] = cfg_wdata;
              rdata <= 32'hFFFF_FFFF;
            end else begin
              rdata <= part_regs[p][cfg_addr];
            end
            performed[p]++;
            ack <= 1'b1;
          end
        end
        if (!req_seen && ack) begin
          ack <= 1'b0;
          delay = $urandom_range(0, 6);
        end
      end
    end
  end

  // Request fields hold while a request is up, and one partition at a time is asked.
  logic [3:0]  req_last = 4'b0;
  logic        we_last;
  logic [7:0]  addr_last;
  logic [31:0] wdata_last;

  always @(posedge clk) begin
    check($countones(cfg_req) <= 1, "one configuration request at a time");
    if ((cfg_req & req_last) != 4'b0) begin
      check(cfg_we == we_last && cfg_addr == addr_last && cfg_wdata == wdata_last, "request fields held");
    end
    for (int p = 0; p < 4; p++) begin
      if (cfg_req[p] || cfg_ack[p]) begin
        check(cfg_busy[p], $sformatf("gate of partition %0d requested while its access is pending", p));
      end
    end
    req_last <= cfg_req;
    we_last <= cfg_we;
    addr_last <= cfg_addr;
    wdata_last <= cfg_wdata;
  end

  // ---------------------------------------------------------------
  // RESULT BUFFER
  // ---------------------------------------------------------------

  int result_reads = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  always @(posedge clk) begin
    if (result_rd_req) begin
      result_reads++;
      fork
        begin
          repeat ($urandom_range(1, 20)) @(posedge clk);
          result_rd_ack <= 1'b1;
          result_rd_data <= 32'hABC0_0000 + 32'(result_reads);
          @(posedge clk);
          result_rd_ack <= 1'b0;
          result_rd_data <= 32'h0;
        end
      join_none
    end
  end

  // ---------------------------------------------------------------
  // ACCESS
  // ---------------------------------------------------------------

  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles;
    @(posedge clk);
    acc_req <= 1'b1;
    acc_we <= we;
    acc_addr <= addr;
    acc_wdata <= wdata;
    @(posedge clk);
    acc_req <= 1'b0;
    cycles = 0;
    while (!acc_done) begin
      @(posedge clk);
      cycles++;
      if (cycles > 2000) begin
        check(1'b0, $sformatf("access to %h never done", addr));
        return;
      end
    end
    rdata = acc_rdata;
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    access(1'b0, addr, 32'h0, data);
    check(data == expected, $sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, addr, data, ignored);
  endtask

  // ---------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic [31:0] expected;
    int          count;

    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 256; a++) begin
        part_regs[p][a] = {8'(p), 8'(a), 16'hC0DE};
      end
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Reset values
    read_expect(16'h0000, 32'hF510_0001, "CHIP_ID");
    read_expect(16'h0001, 32'h0, "CONTROL");
    read_expect(16'h0002, 32'd128, "SWEEP_POINTS");
    read_expect(16'h0003, 32'h10, "CHANNEL_SELECT");
    read_expect(16'h0004, 32'h0, "LINE_THRESHOLD");
    read_expect(16'h0005, 32'd2, "LINE_COUNT");
    read_expect(16'h0006, 32'd142952, "LENGTH_SCALE");
    for (int i = 0; i < 8; i++) begin
      read_expect(16'h0008 + 16'(i), 32'h0, $sformatf("LINE_FREQ%0d", i));
    end

    // Status and counters
    read_expect(16'h0010, 32'hDA, "STATUS");
    read_expect(16'h0011, 32'h1111, "TRIGGERS_REFUSED");
    read_expect(16'h0012, 32'h2222, "SWEEPS");
    read_expect(16'h0013, 32'h3333, "UNPAIRED");
    read_expect(16'h0015, 32'h144, "RESULT_WORDS");
    read_expect(16'h0016, 32'h5555, "RECORDS_DROPPED");
    read_expect(16'h0017, 32'h2A_BCDE, "LAST_MASK");
    read_expect(16'h0018, 32'h7777_8888, "REF_LENGTH");

    // Writes and read-back, with the bits each register keeps
    write(16'h0001, 32'hFFFF_FFFF);
    read_expect(16'h0001, 32'h0000_0FF1, "CONTROL keeps bits 11:4 and 0");
    check(sweep_enable && soft_reset == 4'hF && force_gate == 4'hF, "CONTROL fields");
    write(16'h0001, 32'h0000_0521);
    check(sweep_enable && soft_reset == 4'h2 && force_gate == 4'h5, "CONTROL fields again");
    write(16'h0001, 32'h0);
    write(16'h0002, 32'h0000_01C8);
    read_expect(16'h0002, 32'hC8, "SWEEP_POINTS keeps 8 bits as written");
    write(16'h0003, 32'hFFFF_FF5A);
    read_expect(16'h0003, 32'h5A, "CHANNEL_SELECT");
    check(ref_channel == 4'hA && gas_channel == 4'h5, "channel fields");
    write(16'h0004, 32'hFFFF_FFFF);
    read_expect(16'h0004, 32'h007F_FFFF, "LINE_THRESHOLD keeps 23 bits");
    write(16'h0005, 32'hFFFF_FFF9);
    read_expect(16'h0005, 32'h9, "LINE_COUNT keeps 4 bits");
    write(16'h0006, 32'hDEAD_BEEF);
    read_expect(16'h0006, 32'hDEAD_BEEF, "LENGTH_SCALE");
    for (int i = 0; i < 8; i++) begin
      write(16'h0008 + 16'(i), 32'h1000_0000 * 32'(i + 1) + 32'(i));
    end
    for (int i = 0; i < 8; i++) begin
      expected = 32'h1000_0000 * 32'(i + 1) + 32'(i);
      read_expect(16'h0008 + 16'(i), expected, $sformatf("LINE_FREQ%0d", i));
      check(line_freq[32 * i +: 32] == expected, "line_freq output");
    end

    // Read-only and unmapped addresses
    write(16'h0000, 32'h0);
    write(16'h0010, 32'hFFFF_FFFF);
    write(16'h0012, 32'hFFFF_FFFF);
    read_expect(16'h0000, 32'hF510_0001, "CHIP_ID after a write");
    for (int i = 0; i < 8; i++) begin
      logic [15:0] unmapped [8] = '{16'h0007, 16'h001F, 16'h0019, 16'h0100, 16'h0FFF, 16'h1400, 16'h8000, 16'hFFFF};
      write(unmapped[i], 32'h1234_5678);
      read_expect(unmapped[i], 32'h0, $sformatf("unmapped %h", unmapped[i]));
    end
    check(performed[0] + performed[1] + performed[2] + performed[3] == 0, "no partition touched so far");
    read_expect(16'h0006, 32'hDEAD_BEEF, "registers unchanged by unmapped writes");

    // Partition registers through the four-phase masters
    for (int p = 0; p < 4; p++) begin
      read_expect(16'h1000 + 16'(p) * 16'h100 + 16'h13, {8'(p), 8'h13, 16'hC0DE}, $sformatf("part %0d read", p));
      write(16'h1000 + 16'(p) * 16'h100 + 16'h02, 32'h5000_0000 + 32'(p));
      check(part_regs[p][2] == 32'h5000_0000 + 32'(p), $sformatf("part %0d write", p));
      access(1'b1, 16'h1000 + 16'(p) * 16'h100 + 16'h03, 32'h1, data);
      check(data == 32'h0, "write answers 0");
    end
    check(performed[0] == 3 && performed[1] == 3 && performed[2] == 3 && performed[3] == 3,
          "each access performed exactly once");

    // An access to a partition in reset waits and is performed after the reset
    part_in_reset[2] <= 1'b1;
    fork
      begin
        repeat (200) @(posedge clk);
        check(performed[2] == 3, "nothing performed in reset");
        part_in_reset[2] <= 1'b0;
      end
    join_none
    count = cycle;
    write(16'h1200 + 16'h05, 32'h0000_00AB);
    count = cycle - count;
    check(count >= 200 && performed[2] == 4 && part_regs[2][5] == 32'hAB,
          $sformatf("access after the reset ends (%0d cycles, %0d performed)", count, performed[2]));

    // RESULT_DATA goes to the result buffer. A write to it does not.
    count = result_reads;
    read_expect(16'h0014, 32'hABC0_0000 + 32'(count + 1), "RESULT_DATA first pop");
    read_expect(16'h0014, 32'hABC0_0000 + 32'(count + 2), "RESULT_DATA second pop");
    write(16'h0014, 32'h0);
    check(result_reads == count + 2, "a write to RESULT_DATA pops nothing");

    // Reset returns the registers to their reset values
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    read_expect(16'h0006, 32'd142952, "LENGTH_SCALE after reset");
    read_expect(16'h0009, 32'h0, "LINE_FREQ1 after reset");
    check(!sweep_enable && soft_reset == 4'h0 && cfg_req == 4'h0, "controls after reset");

    if (errors == 0) begin
      $display("reg_bank_tb: %0d passed, 0 failed", checks);
    end else begin
      $display("reg_bank_tb: %0d passed, %0d failed", checks - errors, errors);
      $error("reg_bank_tb failed");
    end
    $finish;
  end

endmodule
