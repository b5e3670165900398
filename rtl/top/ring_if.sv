// Ring interface: packet forwarding, register access and the crossing to the core clock.
module ring_if (
  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [3:0]  ring_out,
  output logic        ring_out_frame,

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        acc_req,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic        acc_error,
  input  logic [31:0] acc_rdata
);

  localparam logic [3:0] CMD_WRITE = 4'h1;
  localparam logic [3:0] CMD_READ = 4'h2;
  localparam logic [3:0] CMD_FETCH = 4'h3;
  localparam logic [3:0] STATUS_ACCEPTED = 4'h8;
  localparam logic [3:0] STATUS_BUSY = 4'h9;
  localparam logic [3:0] STATUS_DONE = 4'hA;
  localparam logic [3:0] STATUS_ERROR = 4'hB;
  localparam logic [3:0] HOP_TAKEN = 4'hF;

  // INPUT STAGE
  // position numbers the nibble held in in_nibble while in_packet is set.
  logic [3:0] in_nibble;
  logic       in_frame;
  logic       in_packet;
  logic [3:0] position;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_nibble <= 4'h0;
      in_frame <= 1'b0;
      in_packet <= 1'b0;
      position <= 4'hF;
    end else begin
      in_nibble <= ring_in;
      in_frame <= ring_in_frame;
      if (ring_in_frame) begin
        in_packet <= 1'b1;
        position <= 4'h0;
      end else if (position == 4'hF) begin
        in_packet <= 1'b0;
      end else begin
        position <= position + 4'h1;
      end
    end
  end

  logic [2:0] data_index;
  logic at_hop;
  logic at_command;
  logic at_address;
  logic at_data;
  logic at_last_data;

  assign at_hop = in_packet && (position == 4'd0);
  assign at_command = in_packet && (position == 4'd1);
  assign at_address = in_packet && (position >= 4'd2) && (position <= 4'd5);
  assign at_data = in_packet && (position >= 4'd6) && (position <= 4'd13);
  assign at_last_data = in_packet && (position == 4'd13);
  assign data_index = position[2:0] - 3'd6;

  // PACKET STATE
  logic        taken;
  logic        fetch_done;
  logic        pending;
  logic        collect;
  logic        launch;
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [31:0] last_data;
  logic        done_pulse;
  logic [31:0] done_data;
  logic        done_error;
  logic        last_error;
  logic        command_access;

  assign command_access = (in_nibble == CMD_WRITE) || (in_nibble == CMD_READ);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      taken <= 1'b0;
      fetch_done <= 1'b0;
      pending <= 1'b0;
      collect <= 1'b0;
      launch <= 1'b0;
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= 16'h0;
      req_wdata <= 32'h0;
      last_data <= 32'h0;
      last_error <= 1'b0;
    end else begin
      // Hop count and command
      if (at_hop) begin
        taken <= (in_nibble == 4'h0);
        fetch_done <= 1'b0;
      end
      if (at_command && taken) begin
        if (command_access && !pending) begin
          pending <= 1'b1;
          collect <= 1'b1;
          req_write <= (in_nibble == CMD_WRITE);
        end
        if (in_nibble == CMD_FETCH) begin
          fetch_done <= !pending;
        end
      end

      // Address and data of an accepted access
      if (collect && at_address) begin
        req_addr <= {req_addr[11:0], in_nibble};
      end
      if (collect && at_data) begin
        req_wdata <= {req_wdata[27:0], in_nibble};
      end
      if (collect && at_last_data) begin
        collect <= 1'b0;
        launch <= 1'b1;
      end

      // A frame inside an accepted packet cuts it short, so its access is dropped before it is launched.
      if (collect && at_hop) begin
        collect <= 1'b0;
        pending <= 1'b0;
      end

      // The toggle flips one ring cycle after the last field, so every field is stable when it crosses.
      if (launch) begin
        launch <= 1'b0;
        req_toggle <= ~req_toggle;
      end

      // Completion
      if (done_pulse) begin
        pending <= 1'b0;
        last_data <= (req_write || done_error) ? 32'h0 : done_data;
        last_error <= done_error;
      end
    end
  end

  // OUTPUT STAGE
  logic [3:0] status;
  logic [3:0] next_nibble;

  always_comb begin
    if (command_access) begin
      status = pending ? STATUS_BUSY : STATUS_ACCEPTED;
    end else if (in_nibble == CMD_FETCH) begin
      status = pending ? STATUS_BUSY : (last_error ? STATUS_ERROR : STATUS_DONE);
    end else begin
      status = STATUS_ERROR;
    end
  end

  always_comb begin
    next_nibble = in_nibble;
    if (at_hop) begin
      next_nibble = (in_nibble == 4'h0) ? HOP_TAKEN : in_nibble - 4'h1;
    end else if (at_command && taken) begin
      next_nibble = status;
    end else if (at_data && taken && fetch_done) begin
      next_nibble = last_data[4 * (3'd7 - data_index) +: 4];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 4'h0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out <= next_nibble;
      ring_out_frame <= in_frame;
    end
  end

  // REQUEST CROSSING
  // The request fields stay stable from before the toggle until the done toggle returns, so the core side
  // samples them on the synchronized toggle edge.
  logic req_sync;
  logic req_seen;

  sync_cell u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  logic done_toggle;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_seen <= 1'b0;
      acc_req <= 1'b0;
      acc_we <= 1'b0;
      acc_addr <= 16'h0;
      acc_wdata <= 32'h0;
      done_toggle <= 1'b0;
      done_data <= 32'h0;
      done_error <= 1'b0;
    end else begin
      req_seen <= req_sync;
      acc_req <= req_sync ^ req_seen;
      if (req_sync ^ req_seen) begin
        acc_we <= req_write;
        acc_addr <= req_addr;
        acc_wdata <= req_wdata;
      end
      if (acc_done) begin
        done_toggle <= ~done_toggle;
        done_data <= acc_rdata;
        done_error <= acc_error;
      end
    end
  end

  // DONE CROSSING
  logic done_sync;
  logic done_seen;

  sync_cell u_done_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (done_toggle),
    .q     (done_sync)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_sync;
    end
  end

  assign done_pulse = done_sync ^ done_seen;

endmodule
