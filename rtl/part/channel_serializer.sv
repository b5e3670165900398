// Issues the four samples of a FIFO word on consecutive cycles.
module channel_serializer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        flush,             // sweep_start: drop the word in progress
  input  logic        word_load,
  input  logic [47:0] word_samples,      // channel c in bits 12c+11:12c
  output logic        word_ready,

  output logic        smp_valid,
  output logic [1:0]  smp_channel,
  output logic [11:0] smp_data
);

  logic [35:0] pending;                  // channels not yet issued
  logic [1:0]  remaining;

  // A word can load while the last sample of the previous one is out
  assign word_ready = remaining == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      remaining <= '0;
      smp_valid <= 1'b0;
      smp_channel <= '0;
      smp_data <= '0;
    end else begin
      if (word_load && word_ready) begin
        pending <= word_samples[47:12];
        remaining <= 2'd3;
        smp_valid <= 1'b1;
        smp_channel <= 2'd0;
        smp_data <= word_samples[11:0];
      end else if (remaining != 2'd0) begin
        pending <= {12'd0, pending[35:12]};
        remaining <= remaining - 2'd1;
        smp_valid <= 1'b1;
        smp_channel <= smp_channel + 2'd1;
        smp_data <= pending[11:0];
      end else begin
        smp_valid <= 1'b0;
      end
      if (flush) begin
        remaining <= '0;
        smp_valid <= 1'b0;
      end
    end
  end

endmodule
