// Result writer: up and down pairing, averaging and the record queue.
module result_writer (
  input  logic        clk,
  input  logic        rst_n,

  // SOLVED SWEEPS
  input  logic        rec_start,
  input  logic        rec_dir,
  input  logic        rec_len_valid,
  input  logic [3:0]  rec_len_channel,
  input  logic [31:0] rec_len_value,
  input  logic        rec_end,
  input  logic [15:0] rec_mask,

  // READ PORT
  input  logic        rd_req,
  output logic        rd_ack,
  output logic [31:0] rd_data,

  // STATUS
  output logic        result_ready,
  output logic        result_held,
  output logic [8:0]  result_words,
  output logic [15:0] unpaired,
  output logic [15:0] records_dropped,
  input  logic        clear_unpaired,
  input  logic        clear_records_dropped
);

  localparam logic [8:0] RECORD_WORDS = 9'd17;
  localparam logic [8:0] QUEUE_LIMIT = 9'd255;

  // INPUT STAGE
  // The held length of the arriving channel is picked here, a cycle ahead of the adder, and every other
  // input moves with it, so the order of lengths, header and commit is kept.
  logic [31:0] held_length [16];
  logic        start_in;
  logic        dir_in;
  logic        len_valid_in;
  logic [3:0]  len_channel_in;
  logic [31:0] len_value_in;
  logic [31:0] held_pick;
  logic        end_in;
  logic [15:0] mask_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_in <= 1'b0;
      dir_in <= 1'b0;
      len_valid_in <= 1'b0;
      len_channel_in <= 4'd0;
      len_value_in <= 32'h0;
      held_pick <= 32'h0;
      end_in <= 1'b0;
      mask_in <= 16'h0;
    end else begin
      start_in <= rec_start;
      dir_in <= rec_dir;
      len_valid_in <= rec_len_valid;
      len_channel_in <= rec_len_channel;
      len_value_in <= rec_len_value;
      held_pick <= held_length[rec_len_channel];
      end_in <= rec_end;
      mask_in <= rec_mask;
    end
  end

  // HELD SWEEP
  logic        held_dir;
  logic [15:0] held_mask;
  logic        stream_dir;
  logic        pairing;
  logic        writing;
  logic [15:0] pair_number;

  // AVERAGE
  logic [32:0] pair_sum;
  logic [31:0] average;

  assign pair_sum = {held_pick[31], held_pick} + {len_value_in[31], len_value_in} + 33'd1;
  assign average = pair_sum[32:1];

  // A pair is reserved in the queue when its sweep arrives. Reads can only free words meanwhile, so the
  // reserved words never overwrite unread ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        held_length[i] <= 32'h0;
      end
      result_held <= 1'b0;
      held_dir <= 1'b0;
      held_mask <= 16'h0;
      stream_dir <= 1'b0;
      pairing <= 1'b0;
      writing <= 1'b0;
      pair_number <= 16'h0;
      unpaired <= 16'h0;
      records_dropped <= 16'h0;
    end else begin
      if (start_in) begin
        stream_dir <= dir_in;
        pairing <= result_held && (held_dir != dir_in);
        writing <= result_held && (held_dir != dir_in) && (result_words + RECORD_WORDS <= QUEUE_LIMIT);
      end

      if (len_valid_in && !pairing) begin
        held_length[len_channel_in] <= len_value_in;
      end

      if (end_in) begin
        if (pairing) begin
          result_held <= 1'b0;
          pair_number <= pair_number + 16'h1;
          if (!writing) begin
            records_dropped <= records_dropped + 16'h1;
          end
        end else begin
          if (result_held) begin
            unpaired <= unpaired + 16'h1;
          end
          result_held <= 1'b1;
          held_dir <= stream_dir;
          held_mask <= mask_in;
        end
      end

      // A clear wins over an increment at the same edge
      if (clear_unpaired) begin
        unpaired <= 16'h0;
      end
      if (clear_records_dropped) begin
        records_dropped <= 16'h0;
      end
    end
  end

  // QUEUE PORT
  // Writes take the port first. A read waits for a free cycle, which comes within one record.
  logic        write_length;
  logic        write_header;
  logic        write_now;
  logic        read_pending;
  logic        read_now;
  logic        pop;
  logic [7:0]  head;
  logic [7:0]  tail;
  logic [8:0]  words_next;
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;

  assign write_length = len_valid_in && writing;
  assign write_header = end_in && writing;
  assign write_now = write_length || write_header;
  assign read_now = (read_pending || rd_req) && !write_now;
  assign pop = read_now && (result_words != 9'd0);
  assign words_next = result_words + (write_header ? RECORD_WORDS : 9'd0) - (pop ? 9'd1 : 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      head <= 8'h0;
      tail <= 8'h0;
      result_words <= 9'd0;
      result_ready <= 1'b0;
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_addr <= 8'h0;
      mem_wdata <= 32'h0;
    end else begin
      read_pending <= (read_pending || rd_req) && !read_now;
      result_words <= words_next;
      result_ready <= (words_next >= RECORD_WORDS);
      if (pop) begin
        head <= head + 8'h1;
      end
      if (write_header) begin
        tail <= tail + RECORD_WORDS[7:0];
      end

      mem_enable <= write_now || pop;
      mem_write <= write_now;
      if (write_header) begin
        mem_addr <= tail;
        mem_wdata <= {pair_number, held_mask | mask_in};
      end else if (write_length) begin
        mem_addr <= tail + 8'h1 + {4'h0, len_channel_in};
        mem_wdata <= average;
      end else begin
        mem_addr <= head;
      end
    end
  end

  sram_256x32 u_result_sram (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rdata  (mem_rdata)
  );

  // READ RESPONSE
  // Read data is registered beside the macro. A read of an empty queue answers 0 and pops nothing.
  logic read_issued;
  logic read_empty;
  logic read_in_macro;
  logic empty_in_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_empty <= 1'b0;
      read_in_macro <= 1'b0;
      empty_in_macro <= 1'b0;
      rd_ack <= 1'b0;
      rd_data <= 32'h0;
    end else begin
      read_issued <= read_now;
      read_empty <= read_now && !pop;
      read_in_macro <= read_issued;
      empty_in_macro <= read_empty;
      rd_ack <= read_in_macro;
      if (read_in_macro) begin
        rd_data <= empty_in_macro ? 32'h0 : mem_rdata;
      end
    end
  end

endmodule
