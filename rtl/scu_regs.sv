// ============================================================================
// scu_regs.sv  register port across clk_reg and clk_core
// ============================================================================

module scu_regs (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        core_live,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [13:0] reg_word,
  input  logic [1:0]  reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        hold,

  input  logic [31:0] desc_accepted,
  input  logic [31:0] desc_completed,
  input  logic        reserved_event,
  input  logic        fill_beat,
  input  logic        illegal_event,
  input  logic [3:0]  chunk_transfer,
  input  logic [31:0] lane_valid,
  input  logic [3:0]  lane_ready
);

  // ==========================================================================
  // Crossing signals
  // ==========================================================================

  logic        request;
  logic        held_write;
  logic [13:0] held_word;
  logic [1:0]  held_wdata;
  logic        acknowledge;
  logic [31:0] read_hold;
  logic        core_ready;

  // ==========================================================================
  // clk_reg side
  // ==========================================================================

  scu_regs_port u_port (
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_word    (reg_word),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .held_write  (held_write),
    .held_word   (held_word),
    .held_wdata  (held_wdata),
    .acknowledge (acknowledge),
    .read_hold   (read_hold),
    .core_ready  (core_ready),
    .core_live   (core_live)
  );

  // ==========================================================================
  // clk_core side
  // ==========================================================================

  scu_regs_core u_core (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .request        (request),
    .held_write     (held_write),
    .held_word      (held_word),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .read_hold      (read_hold),
    .core_ready     (core_ready),
    .hold           (hold),
    .desc_accepted  (desc_accepted),
    .desc_completed (desc_completed),
    .reserved_event (reserved_event),
    .fill_beat      (fill_beat),
    .illegal_event  (illegal_event),
    .chunk_transfer (chunk_transfer),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready)
  );

endmodule
