// ============================================================================
// scu_regs_port.sv  register port handshake on clk_reg
// ============================================================================

module scu_regs_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [13:0] reg_word,
  input  logic [1:0]  reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        held_write,
  output logic [13:0] held_word,
  output logic [1:0]  held_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_hold,
  input  logic        core_ready,
  input  logic        core_live
);

  localparam logic [13:0] REG_STATUS = 14'h010;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACK,
    RELEASE
  } state_t;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // The acknowledge synchronizer resets to 1, so that no access starts
  // before the clk_core side is seen to have dropped its acknowledge.
  logic acknowledge_synced;
  logic core_ready_synced;
  logic core_live_synced;

  scu_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clock    (clk_reg),
    .reset_n  (rst_reg_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  scu_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clock    (clk_reg),
    .reset_n  (rst_reg_n),
    .data_in  (core_ready),
    .data_out (core_ready_synced)
  );

  // The live level is sampled through a clk_reg reset as well, so that a
  // clk_core reset that begins while this side is still in reset is seen
  // once it ends.
  scu_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_live_sync (
    .clock    (clk_reg),
    .reset_n  (1'b1),
    .data_in  (core_live),
    .data_out (core_live_synced)
  );

  // ==========================================================================
  // Request detection
  // ==========================================================================

  // In reset, request_last stays 1 only while reg_req has been high since
  // the reset began. A request held across the reset is not taken again,
  // and one raised while the synchronized reset is still low is taken once
  // it ends.
  state_t state;
  logic   request_seen;
  logic   request_last;
  logic   reset_seen;
  logic   core_live_last;
  logic   core_reset_seen;
  logic   waiting;
  logic   drop;
  logic   start;

  always_ff @(posedge clk_reg) begin
    request_seen <= reg_req;
    reset_seen   <= rst_reg_n;
  end

  always_ff @(posedge clk_reg) begin
    core_live_last <= core_live_synced;
  end

  // A clk_core reset is seen here when the live level falls. A request that
  // is still waiting to start at that edge was raised before the reset was
  // seen, so it is ended as an abort rather than performed after the reset.
  assign core_reset_seen = core_live_last & ~core_live_synced;
  assign waiting         = ((state == IDLE) | (state == RELEASE)) & request_seen & ~request_last;
  assign drop            = waiting & core_reset_seen;
  assign start           = (state == IDLE) & request_seen & ~request_last & core_ready_synced & ~acknowledge_synced
                         & ~core_reset_seen;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n)
      request_last <= request_seen & (request_last | reset_seen);
    else if (start | drop)
      request_last <= 1'b1;
    else if (!request_seen)
      request_last <= 1'b0;
  end

  // ==========================================================================
  // Held access
  // ==========================================================================

  // The access is taken from the ports at the edge that raises the request
  logic held_clock;

  scu_clock_gate u_held_gate (
    .clock       (clk_reg),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_write <= reg_write;
    held_word  <= reg_word;
    held_wdata <= reg_wdata;
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A clk_core reset seen while the acknowledge is awaited, or while the
  // request waits to start, ends the access at once with zero data and sets
  // ABORT. The acknowledge wins if both arrive at one edge.
  logic finish;
  logic abort;
  logic abort_flag;
  logic status_access;
  logic status_clear;

  // Ends of an access
  assign finish        = (state == WAIT) & acknowledge_synced;
  assign abort         = ((state == WAIT) & ~acknowledge_synced & ~core_ready_synced) | drop;
  assign status_access = held_word == REG_STATUS;
  assign status_clear  = finish & held_write & status_access & held_wdata[0];

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      state      <= IDLE;
      request    <= 1'b0;
      reg_ack    <= 1'b0;
      abort_flag <= 1'b0;
    end else begin
      abort_flag <= (abort_flag & ~status_clear) | abort;
      case (state)
        IDLE: begin
          if (drop) begin
            state   <= ACK;
            reg_ack <= 1'b1;
          end else if (start) begin
            state   <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (finish | abort) begin
            state   <= ACK;
            reg_ack <= 1'b1;
          end
          if (abort)
            request <= 1'b0;
        end
        ACK: begin
          if (!request_seen) begin
            state   <= RELEASE;
            request <= 1'b0;
            reg_ack <= 1'b0;
          end
        end
        RELEASE: begin
          if (drop) begin
            state   <= ACK;
            reg_ack <= 1'b1;
          end else if (!acknowledge_synced) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        rdata_load;
  logic        rdata_clock;
  logic [31:0] rdata_next;

  // A write returns zero, and REG_STATUS is answered on this side
  assign rdata_load = ~rst_reg_n | finish | abort;

  always_comb begin
    if (abort | held_write)
      rdata_next = 32'd0;
    else if (status_access)
      rdata_next = {31'd0, abort_flag};
    else
      rdata_next = read_hold;
  end

  scu_clock_gate u_rdata_gate (
    .clock       (clk_reg),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clock (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (!rst_reg_n)
      reg_rdata <= 32'd0;
    else
      reg_rdata <= rdata_next;
  end

endmodule
