// Reference point store and gas channel tap on the decimated streams.
module ref_capture (
  input  logic         clk,
  input  logic         rst_n,

  // Sweep
  input  logic         cap_start,
  input  logic         cap_half,
  input  logic [7:0]   cap_points,
  input  logic [3:0]   ref_channel,
  input  logic [3:0]   gas_channel,
  input  logic [22:0]  threshold,
  input  logic         cap_end,

  // Decimated points, partition p in slice p
  input  logic [3:0]   dec_valid,
  input  logic [7:0]   dec_channel,
  input  logic [27:0]  dec_point,
  input  logic [127:0] dec_diff,
  input  logic [91:0]  dec_mag,

  // Line centres per half
  output logic         lines_done,
  output logic [3:0]   lf_count0,
  output logic [3:0]   lf_count1,
  output logic [119:0] lf_centre0,
  output logic [119:0] lf_centre1,

  // Reference buffer read port
  input  logic         rb_rd_en,
  input  logic         rb_rd_half,
  input  logic [5:0]   rb_rd_addr,
  output logic [63:0]  rb_rd_data
);

  // ---------------------------------------------------------------
  // SWEEP SETTINGS
  // ---------------------------------------------------------------

  logic       active;
  logic       half;
  logic [6:0] last_point;
  logic [3:0] ref_select;
  logic [3:0] gas_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      half <= 1'b0;
      last_point <= '0;
      ref_select <= '0;
      gas_select <= '0;
    end else begin
      if (cap_start) begin
        active <= 1'b1;
        half <= cap_half;
        ref_select <= ref_channel;
        gas_select <= gas_channel;
        if (cap_points == 8'd0 || cap_points > 8'd128) begin
          last_point <= 7'd127;
        end else begin
          last_point <= 7'(cap_points - 8'd1);
        end
      end else if (cap_end) begin
        active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // CHANNEL SELECT
  // ---------------------------------------------------------------

  logic [1:0]  ref_part;
  logic [1:0]  gas_part;
  logic        ref_hit;
  logic        gas_hit;
  logic [6:0]  ref_point;
  logic [6:0]  gas_point;

  assign ref_part = ref_select[3:2];
  assign gas_part = gas_select[3:2];
  assign ref_hit = active & dec_valid[ref_part] & (dec_channel[2*ref_part +: 2] == ref_select[1:0]);
  assign gas_hit = active & dec_valid[gas_part] & (dec_channel[2*gas_part +: 2] == gas_select[1:0]);
  assign ref_point = dec_point[7*ref_part +: 7];
  assign gas_point = dec_point[7*gas_part +: 7];

  logic        write_valid;
  logic [6:0]  write_point;
  logic [31:0] write_diff;
  logic        gas_valid;
  logic [6:0]  gas_index;
  logic        gas_last;
  logic [22:0] gas_mag;
  logic        sweep_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_point <= '0;
      write_diff <= '0;
      gas_valid <= 1'b0;
      gas_index <= '0;
      gas_last <= 1'b0;
      gas_mag <= '0;
      sweep_end <= 1'b0;
    end else begin
      write_valid <= ref_hit;
      if (ref_hit) begin
        write_point <= ref_point;
        write_diff <= dec_diff[32*ref_part +: 32];
      end
      gas_valid <= gas_hit;
      if (gas_hit) begin
        gas_index <= gas_point;
        gas_last <= (gas_point == last_point);
        gas_mag <= dec_mag[23*gas_part +: 23];
      end
      sweep_end <= cap_end & active;
    end
  end

  // ---------------------------------------------------------------
  // LINE FINDER
  // ---------------------------------------------------------------

  line_finder u_line_finder (
    .clk         (clk),
    .rst_n       (rst_n),
    .sweep_start (cap_start),
    .sweep_half  (cap_half),
    .threshold   (threshold),
    .point_valid (gas_valid),
    .point_index (gas_index),
    .point_last  (gas_last),
    .point_mag   (gas_mag),
    .sweep_end   (sweep_end),
    .lines_done  (lines_done),
    .lf_count0   (lf_count0),
    .lf_count1   (lf_count1),
    .lf_centre0  (lf_centre0),
    .lf_centre1  (lf_centre1)
  );

  // ---------------------------------------------------------------
  // REFERENCE BUFFER
  // ---------------------------------------------------------------

  // Point k is the low word of address k >> 1 when k is even and the
  // high word when it is odd. A write wins over a read of the same
  // half, which the sweep sequence never asks for.
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [5:0]  macro_addr [2];
  logic [63:0] macro_mask;
  logic [63:0] macro_rdata [2];
  logic [63:0] read_word [2];
  logic [1:0]  read_half;

  assign macro_mask = write_point[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      macro_write[h] = write_valid & (half == h[0]);
      macro_enable[h] = macro_write[h] | (rb_rd_en & (rb_rd_half == h[0]));
      macro_addr[h] = macro_write[h] ? write_point[6:1] : rb_rd_addr;
    end
  end

  sram_64x64 u_ref_sram0 (
    .clk    (clk),
    .enable (macro_enable[0]),
    .write  (macro_write[0]),
    .addr   (macro_addr[0]),
    .wdata  ({write_diff, write_diff}),
    .wmask  (macro_mask),
    .rdata  (macro_rdata[0])
  );

  sram_64x64 u_ref_sram1 (
    .clk    (clk),
    .enable (macro_enable[1]),
    .write  (macro_write[1]),
    .addr   (macro_addr[1]),
    .wdata  ({write_diff, write_diff}),
    .wmask  (macro_mask),
    .rdata  (macro_rdata[1])
  );

  // Each macro output is registered beside its macro, because clock to
  // output leaves under 1 ns of the cycle at the slow corner. The macro
  // holds its last read word, so the registers load every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word[0] <= '0;
      read_word[1] <= '0;
      read_half <= '0;
    end else begin
      read_word[0] <= macro_rdata[0];
      read_word[1] <= macro_rdata[1];
      read_half <= {read_half[0], rb_rd_half};
    end
  end

  assign rb_rd_data = read_half[1] ? read_word[1] : read_word[0];

endmodule
