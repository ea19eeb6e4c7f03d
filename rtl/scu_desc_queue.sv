// ============================================================================
// scu_desc_queue.sv  descriptor queue in one single-port SRAM
// ============================================================================

module scu_desc_queue
  import scu_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_live,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  output logic        head_valid,
  output logic [46:0] head_data,
  output logic        head_reserved,
  input  logic        pop,

  output logic [31:0] desc_accepted,
  output logic        reserved_event,

  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data
);

  localparam int CAPACITY     = 256;
  localparam int TAIL_DEPTH   = 6;
  localparam int BUFFER_DEPTH = 4;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        offered;
  logic        seen_ready;
  logic [63:0] incoming;
  logic        transfer;

  always_ff @(posedge clk_core) begin
    offered  <= desc_valid;
    incoming <= desc_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      seen_ready <= 1'b0;
    else
      seen_ready <= desc_ready;
  end

  // Transfer and reserved check
  assign transfer       = offered & seen_ready;
  assign reserved_event = transfer & (|incoming[63:47]);

  // The low ten bits of this count also give each map beat its sequence
  // number, the count of descriptors transferred before it.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      desc_accepted <= 32'd0;
    else
      desc_accepted <= count_up32(desc_accepted, 6'(transfer));
  end

  // ==========================================================================
  // Occupancy and ready
  // ==========================================================================

  // Occupancy counts every descriptor taken and not yet popped, wherever it
  // is held. Ready is registered, so a transfer at the coming edge is
  // assumed whenever ready is already 1. Ready leaves out a pop of the same
  // cycle, which keeps the pop off its path, so a full queue opens one cycle
  // after the pop.
  logic [8:0] occupancy;
  logic [8:0] occupancy_taken;

  assign occupancy_taken = occupancy + 9'(transfer);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      occupancy  <= 9'd0;
      desc_ready <= 1'b0;
    end else begin
      occupancy  <= pop ? occupancy_taken - 9'd1 : occupancy_taken;
      desc_ready <= core_live & (occupancy_taken + 9'(desc_ready) < 9'(CAPACITY));
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // An entry keeps the descriptor fields and the check of its reserved bits,
  // 48 bits, so four entries fill three SRAM words. Packing leaves one port
  // cycle in four free while a descriptor is transferred at every edge, and
  // the reads that refill the output buffer take those cycles.
  localparam int ENTRY_BITS = 48;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  entry_t incoming_entry;

  assign incoming_entry = {|incoming[63:47], incoming[46:0]};

  // Order of the entries, oldest first: output buffer, words in the SRAM and
  // on their way out of it, the group being written, then the tail.
  logic [1:0] group_phase;
  logic [1:0] read_phase;
  logic [8:0] stored;
  logic       read_issued;
  logic       read_returning;
  logic       sram_empty;

  assign read_issued = ram_enable & ~ram_write;
  assign sram_empty  = (group_phase == 2'd0) & (stored == 9'd0) & ~read_issued & ~read_returning;

  // ==========================================================================
  // Tail
  // ==========================================================================

  // Entries wait here until four of them make a group of three words, and
  // pass straight to the output buffer while nothing older is in the SRAM.
  entry_t [TAIL_DEPTH-1:0] tail;
  logic   [2:0]            tail_count;
  logic   [2:0]            buffer_count;
  logic                    buffer_room;
  logic                    tail_bypass;
  logic                    direct_bypass;
  logic                    append;
  logic                    write_word;
  logic                    group_done;
  logic   [2:0]            shift;
  logic   [2:0]            append_slot;

  assign buffer_room   = buffer_count != 3'(BUFFER_DEPTH);
  assign tail_bypass   = sram_empty & buffer_room & (tail_count != 3'd0);
  assign direct_bypass = sram_empty & buffer_room & (tail_count == 3'd0) & transfer;
  assign append        = transfer & ~direct_bypass;

  // A group starts once four entries wait and none can pass, and its three
  // words go out in consecutive cycles.
  assign write_word = (group_phase != 2'd0) | ((tail_count >= 3'd4) & ~tail_bypass);
  assign group_done = write_word & (group_phase == 2'd2);

  always_comb begin
    if (group_done)
      shift = 3'd4;
    else if (tail_bypass)
      shift = 3'd1;
    else
      shift = 3'd0;
  end

  assign append_slot = tail_count - shift;

  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < TAIL_DEPTH; slot++) begin
      if (append && 3'(slot) == append_slot)
        tail[slot] <= incoming_entry;
      else if (slot + 4 < TAIL_DEPTH && shift == 3'd4)
        tail[slot] <= tail[slot + 4];
      else if (slot + 1 < TAIL_DEPTH && shift == 3'd1)
        tail[slot] <= tail[slot + 1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      tail_count <= 3'd0;
    else
      tail_count <= append_slot + 3'(append);
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  // A group's words take the port first, and a read uses a free cycle when
  // the output buffer has room for every entry already on its way.
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [63:0] group_word;
  logic [1:0]  ram_phase;
  logic [1:0]  returning_phase;
  logic [2:0]  expected;
  logic [2:0]  read_yield;
  logic        issue_read;

  always_comb begin
    case (group_phase)
      2'd0:    group_word = {tail[1][15:0], tail[0]};
      2'd1:    group_word = {tail[2][31:0], tail[1][47:16]};
      default: group_word = {tail[3], tail[2][47:32]};
    endcase
  end

  // The last word of a group completes two entries
  assign read_yield = (read_phase == 2'd2) ? 3'd2 : 3'd1;
  assign expected   = (read_issued ? ((ram_phase == 2'd2) ? 3'd2 : 3'd1) : 3'd0)
                    + (read_returning ? ((returning_phase == 2'd2) ? 3'd2 : 3'd1) : 3'd0);
  assign issue_read = ~write_word & (stored != 9'd0)
                    & (4'(buffer_count) + 4'(expected) + 4'(read_yield) <= 4'(BUFFER_DEPTH));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      group_phase    <= 2'd0;
      read_phase     <= 2'd0;
      stored         <= 9'd0;
      write_pointer  <= 8'd0;
      read_pointer   <= 8'd0;
      ram_enable     <= 1'b0;
      ram_write      <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      if (write_word)
        group_phase <= group_done ? 2'd0 : group_phase + 2'd1;
      if (issue_read)
        read_phase <= (read_phase == 2'd2) ? 2'd0 : read_phase + 2'd1;
      stored         <= stored + 9'(write_word) - 9'(issue_read);
      write_pointer  <= write_pointer + 8'(write_word);
      read_pointer   <= read_pointer + 8'(issue_read);
      ram_enable     <= write_word | issue_read;
      ram_write      <= write_word;
      read_returning <= read_issued;
    end
  end

  // Port register
  always_ff @(posedge clk_core) begin
    ram_address     <= write_word ? write_pointer : read_pointer;
    ram_write_data  <= group_word;
    ram_phase       <= read_phase;
    returning_phase <= ram_phase;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // The part of an entry that the next word completes
  logic [31:0] residue;
  entry_t      unpacked_first;
  entry_t      unpacked_second;

  always_comb begin
    case (returning_phase)
      2'd0:    unpacked_first = ram_read_data[47:0];
      2'd1:    unpacked_first = {ram_read_data[31:0], residue[15:0]};
      default: unpacked_first = {ram_read_data[15:0], residue};
    endcase
  end

  assign unpacked_second = ram_read_data[63:16];

  always_ff @(posedge clk_core) begin
    if (read_returning)
      residue <= (returning_phase == 2'd0) ? {16'd0, ram_read_data[63:48]} : ram_read_data[63:32];
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  entry_t [BUFFER_DEPTH-1:0] buffer;
  logic   [1:0]              buffer_write;
  logic   [1:0]              buffer_read;
  logic   [1:0]              inserted;
  entry_t                    insert_first;
  entry_t                    insert_second;
  entry_t                    head;

  // Insertion from a bypass or from the SRAM, never both in one cycle
  always_comb begin
    if (read_returning) begin
      inserted      = (returning_phase == 2'd2) ? 2'd2 : 2'd1;
      insert_first  = unpacked_first;
      insert_second = unpacked_second;
    end else begin
      inserted      = 2'(tail_bypass | direct_bypass);
      insert_first  = tail_bypass ? tail[0] : incoming_entry;
      insert_second = unpacked_second;
    end
  end

  always_ff @(posedge clk_core) begin
    if (inserted != 2'd0)
      buffer[buffer_write] <= insert_first;
    if (inserted == 2'd2)
      buffer[buffer_write + 2'd1] <= insert_second;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      buffer_count <= 3'd0;
      buffer_write <= 2'd0;
      buffer_read  <= 2'd0;
    end else begin
      buffer_count <= buffer_count + 3'(inserted) - 3'(pop);
      buffer_write <= buffer_write + inserted;
      buffer_read  <= buffer_read + 2'(pop);
    end
  end

  // Head
  assign head          = buffer[buffer_read];
  assign head_valid    = buffer_count != 3'd0;
  assign head_data     = head[46:0];
  assign head_reserved = head[47];

endmodule
