// Restoring divider that returns one quotient bit per cycle.
module seq_divider #(
  parameter int NUM_WIDTH = 46,
  parameter int DEN_WIDTH = 31,
  parameter int QUO_WIDTH = 15
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start,
  input  logic [NUM_WIDTH-1:0] numerator,
  input  logic [DEN_WIDTH-1:0] denominator,   // held from start to done

  output logic                 busy,
  output logic                 done,
  output logic                 overflow,      // quotient needs more than QUO_WIDTH bits
  output logic [QUO_WIDTH-1:0] quotient
);

  localparam int HIGH_WIDTH = NUM_WIDTH - QUO_WIDTH;
  localparam int REM_WIDTH = (HIGH_WIDTH > DEN_WIDTH) ? HIGH_WIDTH : DEN_WIDTH;
  localparam int COUNT_WIDTH = bit_count(QUO_WIDTH);

  function automatic int bit_count(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width = width + 1;
    end
    return width;
  endfunction

  logic                   checking;
  logic                   running;
  logic [COUNT_WIDTH-1:0] count;
  logic [REM_WIDTH-1:0]   remainder;
  logic [QUO_WIDTH-1:0]   shifter;      // numerator bits still to bring down, then quotient bits
  logic [DEN_WIDTH:0]     shifted;
  logic [DEN_WIDTH:0]     trial;
  logic                   fits;

  assign busy = checking | running;
  assign quotient = shifter;

  // ---------------------------------------------------------------
  // ONE QUOTIENT BIT
  // ---------------------------------------------------------------

  assign shifted = {remainder[DEN_WIDTH-1:0], shifter[QUO_WIDTH-1]};
  assign trial = shifted - {1'b0, denominator};
  assign fits = ~trial[DEN_WIDTH];

  // ---------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------

  // The first cycle compares the numerator's upper bits with the
  // divisor, so a quotient too large for QUO_WIDTH bits (and a zero
  // divisor) ends as overflow instead of a wrong quotient.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      overflow <= 1'b0;
      count <= '0;
      remainder <= '0;
      shifter <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        checking <= 1'b1;
        running <= 1'b0;
        overflow <= 1'b0;
        remainder <= REM_WIDTH'(numerator[NUM_WIDTH-1:QUO_WIDTH]);
        shifter <= numerator[QUO_WIDTH-1:0];
      end else if (checking) begin
        checking <= 1'b0;
        if (remainder >= REM_WIDTH'(denominator)) begin
          overflow <= 1'b1;
          done <= 1'b1;
        end else begin
          running <= 1'b1;
          count <= COUNT_WIDTH'(QUO_WIDTH - 1);
        end
      end else if (running) begin
        if (fits) begin
          remainder <= REM_WIDTH'(trial[DEN_WIDTH-1:0]);
        end else begin
          remainder <= REM_WIDTH'(shifted[DEN_WIDTH-1:0]);
        end
        shifter <= {shifter[QUO_WIDTH-2:0], fits};
        count <= count - 1'b1;
        if (count == '0) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
