module ring_node
  import lsync_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       core_busy,
  output logic       reg_write,
  output logic       reg_read,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  localparam int POS_BITS = $clog2(PACKET_BYTES);
  localparam logic [POS_BITS-1:0] POS_HOP = POS_BITS'(0);
  localparam logic [POS_BITS-1:0] POS_COMMAND = POS_BITS'(1);
  localparam logic [POS_BITS-1:0] POS_ADDRESS = POS_BITS'(2);
  localparam logic [POS_BITS-1:0] POS_DATA = POS_BITS'(3);
  localparam logic [POS_BITS-1:0] POS_STATUS = POS_BITS'(PACKET_BYTES - 1);

  // ring side: input register
  logic [RING_BITS-1:0] in_data_q;
  logic                 in_frame_q;
  logic [POS_BITS-1:0]  in_pos_q;
  logic [POS_BITS-1:0]  in_pos_next;

  // ring side: packet fields
  logic                 hop_zero_q;
  logic [RING_BITS-1:0] command_q;
  logic [RING_BITS-1:0] address_q;
  logic [RING_BITS-1:0] data_q;
  logic [RING_BITS-1:0] status_q;
  logic [RING_BITS-1:0] status_next;

  // ring side: handshake and held values
  logic                 request_q;
  logic                 request_write_q;
  logic [RING_BITS-1:0] held_address_q;
  logic [RING_BITS-1:0] held_data_q;
  logic [RING_BITS-1:0] read_value_q;
  logic                 read_valid_q;
  logic                 acknowledge_ring;
  logic                 busy_ring;
  logic                 request_idle;
  logic                 at_data;
  logic                 at_status;
  logic                 perform;
  logic                 request_take;

  // core side
  logic                 request_core;
  logic                 request_seen_q;
  logic                 request_start;
  logic                 started_q;
  logic                 step_q;
  logic                 acknowledge_q;
  logic [RING_BITS-1:0] fetch_value_q;

  // synchronizers
  sync_cell u_sync_acknowledge (
    .clk (ring_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_ring)
  );

  sync_cell u_sync_busy (
    .clk (ring_clk),
    .d   (core_busy),
    .q   (busy_ring)
  );

  sync_cell u_sync_request (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_core)
  );

  // byte position
  always_comb begin
    if (in_frame_q && in_pos_q != POS_STATUS) begin
      in_pos_next = in_pos_q + POS_BITS'(1);
    end else begin
      in_pos_next = POS_HOP;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_data_q <= '0;
      in_frame_q <= 1'b0;
      in_pos_q <= POS_HOP;
    end else begin
      in_data_q <= ring_in_data;
      in_frame_q <= ring_in_frame;
      in_pos_q <= in_pos_next;
    end
  end

  // field capture
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      hop_zero_q <= 1'b0;
      command_q <= RING_COMMAND_NONE;
      address_q <= '0;
    end else if (in_frame_q) begin
      if (in_pos_q == POS_HOP) begin
        hop_zero_q <= (in_data_q == '0);
      end
      if (in_pos_q == POS_COMMAND) begin
        command_q <= in_data_q;
      end
      if (in_pos_q == POS_ADDRESS) begin
        address_q <= in_data_q;
      end
    end
  end

  assign request_idle = !request_q && !acknowledge_ring;
  assign at_data = in_frame_q && in_pos_q == POS_DATA;
  assign at_status = in_frame_q && in_pos_q == POS_STATUS;

  // the outcome is fixed with the data byte, so the data and status bytes agree
  always_comb begin
    status_next = RING_STATUS_NONE;
    if (hop_zero_q && command_q == RING_COMMAND_WRITE) begin
      if (busy_ring) begin
        status_next = RING_STATUS_IN_RESET;
      end else if (request_idle) begin
        status_next = RING_STATUS_WRITE_OK;
      end else begin
        status_next = RING_STATUS_BUSY;
      end
    end
    if (hop_zero_q && command_q == RING_COMMAND_READ) begin
      if (busy_ring) begin
        status_next = RING_STATUS_IN_RESET;
      end else if (read_valid_q && held_address_q == address_q) begin
        status_next = RING_STATUS_READ_OK;
      end else if (request_idle) begin
        status_next = RING_STATUS_PENDING;
      end else begin
        status_next = RING_STATUS_BUSY;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_q <= RING_STATUS_NONE;
      data_q <= '0;
    end else if (at_data) begin
      status_q <= status_next;
      data_q <= in_data_q;
    end
  end

  // the request is taken only when the fifth byte arrives
  assign perform = at_status && hop_zero_q;

  // held address and data
  always_ff @(posedge ring_clk) begin
    if (perform && status_q == RING_STATUS_WRITE_OK) begin
      held_address_q <= address_q;
      held_data_q <= data_q;
    end
    if (perform && status_q == RING_STATUS_PENDING) begin
      held_address_q <= address_q;
    end
  end

  // request; a write and a read are taken in one arm, since two arms on
  // exclusive statuses are written by the equivalence reference with an x
  // for neither
  assign request_take = perform && (status_q == RING_STATUS_WRITE_OK || status_q == RING_STATUS_PENDING);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_q <= 1'b0;
      request_write_q <= 1'b0;
    end else if (request_take) begin
      request_q <= 1'b1;
      request_write_q <= (status_q == RING_STATUS_WRITE_OK);
    end else if (request_q && acknowledge_ring) begin
      request_q <= 1'b0;
    end
  end

  // read value
  always_ff @(posedge ring_clk) begin
    if (ring_reset || busy_ring) begin
      read_valid_q <= 1'b0;
    end else if (perform && status_q != RING_STATUS_NONE && status_q != RING_STATUS_BUSY) begin
      read_valid_q <= 1'b0;
    end else if (request_q && acknowledge_ring && !request_write_q) begin
      read_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_q && acknowledge_ring && !request_write_q) begin
      read_value_q <= fetch_value_q;
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_frame <= in_frame_q;
      if (!in_frame_q) begin
        ring_out_data <= '0;
      end else if (in_pos_q == POS_HOP) begin
        ring_out_data <= in_data_q - RING_BITS'(1);
      end else if (at_data && status_next == RING_STATUS_READ_OK) begin
        ring_out_data <= read_value_q;
      end else if (perform && status_q != RING_STATUS_NONE) begin
        ring_out_data <= status_q;
      end else begin
        ring_out_data <= in_data_q;
      end
    end
  end

  // core side: request edge
  assign request_start = request_core && !request_seen_q;

  // no reset on the core side, so a request taken during core reset is still acknowledged
  always_ff @(posedge core_clk) begin
    request_seen_q <= request_core;
    started_q <= request_start;
    step_q <= started_q;
    reg_write <= request_start && request_write_q && !core_reset;
    reg_read <= request_start && !request_write_q && !core_reset;
  end

  always_ff @(posedge core_clk) begin
    if (request_start) begin
      reg_addr <= held_address_q;
      reg_wdata <= held_data_q;
    end
  end

  // reg_rdata is taken in the cycle after reg_read, so a register file may answer from a register
  always_ff @(posedge core_clk) begin
    if (step_q) begin
      fetch_value_q <= reg_rdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (step_q) begin
      acknowledge_q <= 1'b1;
    end else if (!request_core) begin
      acknowledge_q <= 1'b0;
    end
  end

endmodule
