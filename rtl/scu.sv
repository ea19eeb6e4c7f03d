// ============================================================================
// scu.sv  sparse coordinate unit top level
// ============================================================================

module scu (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [11:0]  fill_addr,
  input  logic [255:0] fill_data,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  output logic [31:0]  lane_valid,
  output logic [511:0] lane_a,
  output logic [511:0] lane_b,
  output logic [415:0] lane_index,
  input  logic [3:0]   lane_ready,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic reg_reset_n;
  logic core_live;

  scu_reset_sync u_reset_core (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  scu_reset_sync u_reset_reg (
    .clock       (clk_reg),
    .reset_in_n  (rst_reg_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_reset_n)
  );

  // The slices register their reset once more, so the ports stay closed for
  // one edge longer than the top logic needs.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n)
      core_live <= 1'b0;
    else
      core_live <= 1'b1;
  end

  // ==========================================================================
  // Fill
  // ==========================================================================

  logic         fill_ready_q;
  logic [9:0]   accept_sequence;
  logic [3:0]   wr_valid;
  logic         wr_operand;
  logic [7:0]   wr_slot;
  logic [31:0]  wr_map;
  logic [127:0] wr_values;
  logic         fetch_request;
  logic [7:0]   fetch_address;
  logic         fetch_grant;
  logic         map_pending_next;
  logic [9:0]   map_sequence_next;
  logic         map_enable;
  logic         map_write;
  logic [7:0]   map_address;
  logic [63:0]  map_write_data;
  logic [63:0]  map_read_data;
  logic         fill_beat;
  logic         illegal_event;

  scu_fill u_fill (
    .clk_core             (clk_core),
    .rst_core_n           (core_reset_n),
    .core_live            (core_live),
    .scan_en              (scan_en),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready_q),
    .fill_addr            (fill_addr),
    .fill_data            (fill_data),
    .accept_sequence      (accept_sequence),
    .wr_valid             (wr_valid),
    .wr_operand           (wr_operand),
    .wr_slot              (wr_slot),
    .wr_map               (wr_map),
    .wr_values            (wr_values),
    .fetch_request        (fetch_request),
    .fetch_address        (fetch_address),
    .fetch_grant          (fetch_grant),
    .map_pending_next     (map_pending_next),
    .map_sequence_next    (map_sequence_next),
    .map_enable           (map_enable),
    .map_write            (map_write),
    .map_address          (map_address),
    .map_write_data       (map_write_data),
    .beat_event           (fill_beat),
    .illegal_event        (illegal_event)
  );

  scu_sram_256x64 u_map_ram (
    .clk        (clk_core),
    .enable     (map_enable),
    .write      (map_write),
    .address    (map_address),
    .write_data (map_write_data),
    .read_data  (map_read_data)
  );

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  logic        desc_ready_q;
  logic        head_valid;
  logic [46:0] head_data;
  logic        head_reserved;
  logic        pop;
  logic [31:0] desc_accepted;
  logic        reserved_event;
  logic        desc_enable;
  logic        desc_write;
  logic [7:0]  desc_address;
  logic [63:0] desc_write_data;
  logic [63:0] desc_read_data;

  scu_desc_queue u_desc_queue (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .core_live      (core_live),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready_q),
    .desc_data      (desc_data),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_reserved  (head_reserved),
    .pop            (pop),
    .desc_accepted  (desc_accepted),
    .reserved_event (reserved_event),
    .ram_enable     (desc_enable),
    .ram_write      (desc_write),
    .ram_address    (desc_address),
    .ram_write_data (desc_write_data),
    .ram_read_data  (desc_read_data)
  );

  assign accept_sequence = desc_accepted[9:0];

  scu_sram_256x64 u_desc_ram (
    .clk        (clk_core),
    .enable     (desc_enable),
    .write      (desc_write),
    .address    (desc_address),
    .write_data (desc_write_data),
    .read_data  (desc_read_data)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  logic             hold;
  logic [3:0]       disp_valid;
  logic [3:0]       disp_ready;
  logic [3:0][7:0]  disp_a_slot;
  logic [3:0][7:0]  disp_b_slot;
  logic [3:0][6:0]  disp_chunk;
  logic [3:0][12:0] disp_acc_base;
  logic [3:0][3:0]  disp_acc_shift;
  logic [3:0]       disp_last;
  logic [3:0]       read_done;
  logic [3:0]       chunk_transfer;
  logic [31:0]      desc_completed;

  scu_dispatch u_dispatch (
    .clk_core             (clk_core),
    .rst_core_n           (core_reset_n),
    .scan_en              (scan_en),
    .hold                 (hold),
    .head_valid           (head_valid),
    .head_data            (head_data),
    .head_reserved        (head_reserved),
    .pop                  (pop),
    .fetch_request        (fetch_request),
    .fetch_address        (fetch_address),
    .fetch_grant          (fetch_grant),
    .map_pending_next     (map_pending_next),
    .map_sequence_next    (map_sequence_next),
    .map_read_data        (map_read_data),
    .disp_valid           (disp_valid),
    .disp_ready           (disp_ready),
    .disp_a_slot          (disp_a_slot),
    .disp_b_slot          (disp_b_slot),
    .disp_chunk           (disp_chunk),
    .disp_acc_base        (disp_acc_base),
    .disp_acc_shift       (disp_acc_shift),
    .disp_last            (disp_last),
    .read_done            (read_done),
    .chunk_transfer       (chunk_transfer),
    .desc_completed       (desc_completed)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [31:0] slice_lane_valid;
  logic [7:0]  slice_scan_out;

  scu_slice u_slice0 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .wr_valid       (wr_valid[0]),
    .wr_operand     (wr_operand),
    .wr_slot        (wr_slot),
    .wr_map         (wr_map),
    .wr_values      (wr_values),
    .disp_valid     (disp_valid[0]),
    .disp_ready     (disp_ready[0]),
    .disp_a_slot    (disp_a_slot[0]),
    .disp_b_slot    (disp_b_slot[0]),
    .disp_chunk     (disp_chunk[0]),
    .disp_acc_base  (disp_acc_base[0]),
    .disp_acc_shift (disp_acc_shift[0]),
    .disp_last      (disp_last[0]),
    .read_done      (read_done[0]),
    .lane_valid     (slice_lane_valid[7:0]),
    .lane_a         (lane_a[127:0]),
    .lane_b         (lane_b[127:0]),
    .lane_index     (lane_index[103:0]),
    .lane_ready     (lane_ready[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (slice_scan_out[1:0])
  );

  scu_slice u_slice1 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .wr_valid       (wr_valid[1]),
    .wr_operand     (wr_operand),
    .wr_slot        (wr_slot),
    .wr_map         (wr_map),
    .wr_values      (wr_values),
    .disp_valid     (disp_valid[1]),
    .disp_ready     (disp_ready[1]),
    .disp_a_slot    (disp_a_slot[1]),
    .disp_b_slot    (disp_b_slot[1]),
    .disp_chunk     (disp_chunk[1]),
    .disp_acc_base  (disp_acc_base[1]),
    .disp_acc_shift (disp_acc_shift[1]),
    .disp_last      (disp_last[1]),
    .read_done      (read_done[1]),
    .lane_valid     (slice_lane_valid[15:8]),
    .lane_a         (lane_a[255:128]),
    .lane_b         (lane_b[255:128]),
    .lane_index     (lane_index[207:104]),
    .lane_ready     (lane_ready[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (slice_scan_out[3:2])
  );

  scu_slice u_slice2 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .wr_valid       (wr_valid[2]),
    .wr_operand     (wr_operand),
    .wr_slot        (wr_slot),
    .wr_map         (wr_map),
    .wr_values      (wr_values),
    .disp_valid     (disp_valid[2]),
    .disp_ready     (disp_ready[2]),
    .disp_a_slot    (disp_a_slot[2]),
    .disp_b_slot    (disp_b_slot[2]),
    .disp_chunk     (disp_chunk[2]),
    .disp_acc_base  (disp_acc_base[2]),
    .disp_acc_shift (disp_acc_shift[2]),
    .disp_last      (disp_last[2]),
    .read_done      (read_done[2]),
    .lane_valid     (slice_lane_valid[23:16]),
    .lane_a         (lane_a[383:256]),
    .lane_b         (lane_b[383:256]),
    .lane_index     (lane_index[311:208]),
    .lane_ready     (lane_ready[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (slice_scan_out[5:4])
  );

  scu_slice u_slice3 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .wr_valid       (wr_valid[3]),
    .wr_operand     (wr_operand),
    .wr_slot        (wr_slot),
    .wr_map         (wr_map),
    .wr_values      (wr_values),
    .disp_valid     (disp_valid[3]),
    .disp_ready     (disp_ready[3]),
    .disp_a_slot    (disp_a_slot[3]),
    .disp_b_slot    (disp_b_slot[3]),
    .disp_chunk     (disp_chunk[3]),
    .disp_acc_base  (disp_acc_base[3]),
    .disp_acc_shift (disp_acc_shift[3]),
    .disp_last      (disp_last[3]),
    .read_done      (read_done[3]),
    .lane_valid     (slice_lane_valid[31:24]),
    .lane_a         (lane_a[511:384]),
    .lane_b         (lane_b[511:384]),
    .lane_index     (lane_index[415:312]),
    .lane_ready     (lane_ready[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (slice_scan_out[7:6])
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic reg_ack_q;

  scu_regs u_regs (
    .clk_reg        (clk_reg),
    .rst_reg_n      (reg_reset_n),
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .scan_en        (scan_en),
    .core_live      (core_live),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_word       (reg_addr[15:2]),
    .reg_wdata      (reg_wdata[1:0]),
    .reg_ack        (reg_ack_q),
    .reg_rdata      (reg_rdata),
    .hold           (hold),
    .desc_accepted  (desc_accepted),
    .desc_completed (desc_completed),
    .reserved_event (reserved_event),
    .fill_beat      (fill_beat),
    .illegal_event  (illegal_event),
    .chunk_transfer (chunk_transfer),
    .lane_valid     (slice_lane_valid),
    .lane_ready     (lane_ready)
  );

  // ==========================================================================
  // Port gating and scan
  // ==========================================================================

  // The raw resets close the handshakes in the same cycle that they fall,
  // ahead of the synchronized reset.
  assign fill_ready = fill_ready_q & rst_core_n;
  assign desc_ready = desc_ready_q & rst_core_n;
  assign lane_valid = slice_lane_valid & {32{rst_core_n}};
  assign reg_ack    = reg_ack_q & rst_reg_n;

  // Chains are stitched in the flow
  assign scan_out = 12'd0;

endmodule
