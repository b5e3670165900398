// Top registers and the configuration masters of the four partitions.
module reg_bank (
  input  logic         clk,
  input  logic         rst_n,

  // RING ACCESS
  input  logic         acc_req,
  input  logic         acc_we,
  input  logic [15:0]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic         acc_error,
  output logic [31:0]  acc_rdata,

  // CONTROL
  output logic         sweep_enable,
  output logic [3:0]   soft_reset,
  output logic [3:0]   force_gate,
  output logic [7:0]   sweep_points,
  output logic [3:0]   ref_channel,
  output logic [3:0]   gas_channel,
  output logic [22:0]  line_threshold,
  output logic [3:0]   line_count,
  output logic [31:0]  length_scale,
  output logic [255:0] line_freq,

  // PARTITION CONFIGURATION
  output logic [3:0]   cfg_req,
  output logic         cfg_we,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata,
  output logic [3:0]   cfg_busy,

  // STATUS
  input  logic [3:0]   part_ready,
  input  logic         capture_running,
  input  logic         process_running,
  input  logic         result_ready,
  input  logic         result_held,
  input  logic [15:0]  triggers_refused,
  input  logic [15:0]  sweeps,
  input  logic [15:0]  unpaired,
  input  logic [8:0]   result_words,
  input  logic [15:0]  records_dropped,
  input  logic [21:0]  last_status,
  input  logic [31:0]  last_ref_length,
  output logic         clear_triggers_refused,
  output logic         clear_sweeps,
  output logic         clear_unpaired,
  output logic         clear_records_dropped,

  // RESULT BUFFER
  output logic         result_rd_req,
  input  logic         result_rd_ack,
  input  logic [31:0]  result_rd_data
);

  localparam logic [31:0] CHIP_ID = 32'hF510_0001;

  localparam logic [15:0] ADDR_CHIP_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_SWEEP_POINTS = 16'h0002;
  localparam logic [15:0] ADDR_CHANNEL_SELECT = 16'h0003;
  localparam logic [15:0] ADDR_LINE_THRESHOLD = 16'h0004;
  localparam logic [15:0] ADDR_LINE_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_LENGTH_SCALE = 16'h0006;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_TRIGGERS_REFUSED = 16'h0011;
  localparam logic [15:0] ADDR_SWEEPS = 16'h0012;
  localparam logic [15:0] ADDR_UNPAIRED = 16'h0013;
  localparam logic [15:0] ADDR_RESULT_DATA = 16'h0014;
  localparam logic [15:0] ADDR_RESULT_WORDS = 16'h0015;
  localparam logic [15:0] ADDR_RECORDS_DROPPED = 16'h0016;
  localparam logic [15:0] ADDR_LAST_MASK = 16'h0017;
  localparam logic [15:0] ADDR_REF_LENGTH = 16'h0018;

  // DECODE
  // Partition p register a sits at 0x1000 + 0x100 p + a.
  logic       to_partition;
  logic [1:0] part_index;
  logic       is_line_freq;
  logic [2:0] freq_index;
  logic       result_pop;

  assign to_partition = (acc_addr[15:10] == 6'b000100);
  assign part_index = acc_addr[9:8];
  assign is_line_freq = (acc_addr[15:3] == 13'h0001);
  assign freq_index = acc_addr[2:0];
  assign result_pop = !acc_we && (acc_addr == ADDR_RESULT_DATA);

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'h0;
    case (acc_addr)
      ADDR_CHIP_ID:          read_value = CHIP_ID;
      ADDR_CONTROL:          read_value = {20'h0, force_gate, soft_reset, 3'b0, sweep_enable};
      ADDR_SWEEP_POINTS:     read_value = {24'h0, sweep_points};
      ADDR_CHANNEL_SELECT:   read_value = {24'h0, gas_channel, ref_channel};
      ADDR_LINE_THRESHOLD:   read_value = {9'h0, line_threshold};
      ADDR_LINE_COUNT:       read_value = {28'h0, line_count};
      ADDR_LENGTH_SCALE:     read_value = length_scale;
      ADDR_STATUS:           read_value = {24'h0, result_held, result_ready, process_running, capture_running, part_ready};
      ADDR_TRIGGERS_REFUSED: read_value = {16'h0, triggers_refused};
      ADDR_SWEEPS:           read_value = {16'h0, sweeps};
      ADDR_UNPAIRED:         read_value = {16'h0, unpaired};
      ADDR_RESULT_WORDS:     read_value = {23'h0, result_words};
      ADDR_RECORDS_DROPPED:  read_value = {16'h0, records_dropped};
      ADDR_LAST_MASK:        read_value = {10'h0, last_status};
      ADDR_REF_LENGTH:       read_value = last_ref_length;
      default: begin
        if (is_line_freq) begin
          read_value = line_freq[32 * freq_index +: 32];
        end
      end
    endcase
  end

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    PART_REQUEST,
    PART_RELEASE,
    RESULT_WAIT
  } access_state_t;

  access_state_t state;
  logic [1:0]    target;
  logic [3:0]    ack_seen;
  logic          write_top;

  assign write_top = (state == IDLE) && acc_req && acc_we && !to_partition;

  // COUNTER CLEARS
  assign clear_triggers_refused = write_top && (acc_addr == ADDR_TRIGGERS_REFUSED);
  assign clear_sweeps = write_top && (acc_addr == ADDR_SWEEPS);
  assign clear_unpaired = write_top && (acc_addr == ADDR_UNPAIRED);
  assign clear_records_dropped = write_top && (acc_addr == ADDR_RECORDS_DROPPED);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      target <= 2'd0;
      ack_seen <= 4'b0;
      acc_done <= 1'b0;
      acc_error <= 1'b0;
      acc_rdata <= 32'h0;
      cfg_req <= 4'b0;
      cfg_we <= 1'b0;
      cfg_addr <= 8'h0;
      cfg_wdata <= 32'h0;
      result_rd_req <= 1'b0;
    end else begin
      ack_seen <= cfg_ack;
      acc_done <= 1'b0;
      acc_error <= 1'b0;
      result_rd_req <= 1'b0;
      case (state)
        IDLE: begin
          if (acc_req) begin
            // A partition held by its soft reset or forced gate can only be released by a CONTROL write, which the ring would refuse behind a waiting access.
            if (to_partition && (soft_reset[part_index] || force_gate[part_index])) begin
              acc_done <= 1'b1;
              acc_error <= 1'b1;
              acc_rdata <= 32'h0;
            end else if (to_partition) begin
              state <= PART_REQUEST;
              target <= part_index;
              cfg_req[part_index] <= 1'b1;
              cfg_we <= acc_we;
              cfg_addr <= acc_addr[7:0];
              cfg_wdata <= acc_wdata;
            end else if (result_pop) begin
              state <= RESULT_WAIT;
              result_rd_req <= 1'b1;
            end else begin
              acc_done <= 1'b1;
              acc_rdata <= acc_we ? 32'h0 : read_value;
            end
          end
        end

        // Four-phase handshake: the access completes once the partition has dropped its acknowledge again.
        PART_REQUEST: begin
          if (ack_seen[target]) begin
            state <= PART_RELEASE;
            cfg_req[target] <= 1'b0;
            acc_rdata <= cfg_we ? 32'h0 : cfg_rdata[32 * target +: 32];
          end
        end

        PART_RELEASE: begin
          if (!ack_seen[target]) begin
            state <= IDLE;
            acc_done <= 1'b1;
          end
        end

        RESULT_WAIT: begin
          if (result_rd_ack) begin
            state <= IDLE;
            acc_done <= 1'b1;
            acc_rdata <= result_rd_data;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The hub keeps a partition's gate open from the request until its acknowledge has dropped.
  always_comb begin
    cfg_busy = 4'b0;
    if (state == PART_REQUEST || state == PART_RELEASE) begin
      cfg_busy[target] = 1'b1;
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_enable <= 1'b0;
      soft_reset <= 4'b0;
      force_gate <= 4'b0;
      sweep_points <= 8'd128;
      ref_channel <= 4'd0;
      gas_channel <= 4'd1;
      line_threshold <= 23'd0;
      line_count <= 4'd2;
      length_scale <= 32'd142952;
      line_freq <= 256'h0;
    end else if (write_top) begin
      case (acc_addr)
        ADDR_CONTROL: begin
          sweep_enable <= acc_wdata[0];
          soft_reset <= acc_wdata[7:4];
          force_gate <= acc_wdata[11:8];
        end
        ADDR_SWEEP_POINTS: sweep_points <= acc_wdata[7:0];
        ADDR_CHANNEL_SELECT: begin
          ref_channel <= acc_wdata[3:0];
          gas_channel <= acc_wdata[7:4];
        end
        ADDR_LINE_THRESHOLD: line_threshold <= acc_wdata[22:0];
        ADDR_LINE_COUNT: line_count <= acc_wdata[3:0];
        ADDR_LENGTH_SCALE: length_scale <= acc_wdata;
        // Constant part selects only: Yosys writes a variable one back as a slice at a
        // negative offset, which Verilator reads as offset 0 and so loses the word.
        default: begin
          for (int word = 0; word < 8; word++) begin
            if (is_line_freq && freq_index == word[2:0]) begin
              line_freq[32 * word +: 32] <= acc_wdata;
            end
          end
        end
      endcase
    end
  end

endmodule
