// ============================================================================
// scu_dispatch_resolved.sv  proof that an early resolved bit is never seen
// ============================================================================

// The mutant makes entry ENTRY of the completion table load 1 into its
// resolved bit whenever the entry is loaded without an allocation, in place
// of the bit or the entry's own resolve (scu_dispatch_complete.sv line 85).
//
// The proof has two parts, which share the item flags below. Item flag s is
// set when the selector of slice s is pushed a descriptor of tag ENTRY, and
// cleared by a read_done of slice s that names tag ENTRY.
//
//   scu_dispatch_resolved_slice, one selector and its slice input:
//     assumes P, a push of tag ENTRY finds the item flag clear, and
//             R, a push finds room in the selector queue,
//     proves  D, a read_done names tag ENTRY only while the flag is set.
//   scu_dispatch_resolved, the dispatch with free read_done inputs:
//     assumes D for each slice,
//     proves  P and R for each slice, and that the mutant's retire term
//             equals the design's.
//
// D in a cycle depends only on registers, so only on P and R in the cycles
// before it. In the first cycle where any of D, P, R or the retire term
// failed, D would therefore hold in that cycle and every one before it, and
// the second part shows that none of P, R and the retire term fails there.
// So none fails at all.
//
// Each part carries a strengthening that makes its assertions inductive, and
// STRENGTHEN = 0 leaves it out, so that a task that must fail shows D or the
// retire term failing rather than a helper.

// ============================================================================
// Reset assumptions, shared by both parts
// ============================================================================

// The distributed reset starts low and every pulse lasts at least MIN_RESET
// cycles. In the block it lasts at least twenty, the specification's four
// clk_reg cycles, and the proof takes four, as the tag queue bound does. A
// one-cycle pulse would let a read_done from before the reset reach the
// cleared tag queue. The slice reset is one register behind the distributed
// reset, as in scu_slice.
//
// Resetting is high after an edge that saw the reset asserted, and low_cycles
// counts those edges. From the third edge on, running is high after an edge
// that saw the reset released, and ready while the reset is released.
module scu_dispatch_resolved_reset #(
  parameter int MIN_RESET  = 4,
  parameter bit STRENGTHEN = 1'b1
) (
  input  logic       clk_core,
  input  logic       rst_core_n,
  output logic       slice_reset,
  output logic [2:0] low_cycles,
  output logic       running,
  output logic       resetting,
  output logic       ready
);

  logic [1:0] age        = 2'd0;
  logic       reset_last = 1'b0;

  initial begin
    slice_reset = 1'b1;
    low_cycles  = 3'd0;
  end

  always_ff @(posedge clk_core) begin
    if (age != 2'd3)
      age <= age + 2'd1;
    reset_last  <= rst_core_n;
    slice_reset <= ~rst_core_n;
    if (rst_core_n)
      low_cycles <= 3'd0;
    else if (low_cycles != 3'd7)
      low_cycles <= low_cycles + 3'd1;
  end

  always_comb begin
    if (age != 2'd3)
      assume (!rst_core_n);
    if (!reset_last && rst_core_n)
      assume (low_cycles >= 3'(MIN_RESET));
  end

  assign running   = age == 2'd3 && low_cycles == 3'd0;
  assign resetting = age != 2'd0 && low_cycles != 3'd0;
  assign ready     = age == 2'd3 && rst_core_n;

  // Every edge before the third saw the reset asserted, and from the first
  // edge on the three registers record the same edge
  if (STRENGTHEN) begin : g_strengthen
    always_comb begin
      assert (age == 2'd3 || low_cycles == 3'(age));
      if (age == 2'd0)
        assert (slice_reset && !reset_last);
      else
        assert (reset_last == (low_cycles == 3'd0) && slice_reset == (low_cycles != 3'd0));
    end
  end

endmodule

// ============================================================================
// Item flag of one slice, shared by both parts
// ============================================================================

module scu_dispatch_resolved_item #(
  parameter int ENTRY = 4
) (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       push,
  input  logic [3:0] push_tag,
  input  logic       read_done,
  input  logic [3:0] done_tag,
  output logic       pushed,
  output logic       done,
  output logic       item
);

  assign pushed = push & (push_tag == 4'(ENTRY));
  assign done   = read_done & (done_tag == 4'(ENTRY));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      item <= 1'b0;
    else if (pushed)
      item <= 1'b1;
    else if (done)
      item <= 1'b0;
  end

endmodule

// ============================================================================
// Part one: a read_done names tag ENTRY only while its item is open
// ============================================================================

// The selectors differ only in the chunk number they put out, so slice 0
// stands for all four.
module scu_dispatch_resolved_slice #(
  parameter int ENTRY      = 4,
  parameter int MIN_RESET  = 4,
  parameter bit STRENGTHEN = 1'b1
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        push,
  input  logic [31:0] push_match,
  input  logic [15:0] push_counts,
  input  logic [31:0] push_a_class,
  input  logic [31:0] push_b_class,
  input  logic [3:0]  push_tag,
  input  logic        issue_allowed
);

  logic [2:0]  entries;
  logic        disp_valid;
  logic        disp_ready;
  logic [7:0]  disp_a_slot;
  logic [7:0]  disp_b_slot;
  logic [6:0]  disp_chunk;
  logic [12:0] disp_acc_base;
  logic [3:0]  disp_acc_shift;
  logic        disp_last;
  logic        read_done;
  logic [3:0]  done_tag;
  logic        issue;
  logic        head_valid;
  logic        slice_reset;
  logic [2:0]  low_cycles;
  logic        running;
  logic        resetting;
  logic        ready;
  logic        pushed;
  logic        done;
  logic        item;

  // ==========================================================================
  // Selector and slice input
  // ==========================================================================

  // Every input that steers the selector is free; bases and accumulator
  // fields only ride along. A read may issue in any cycle with a valid head:
  // the capture stage of scu_slice issues only from a valid head
  // (issue = head_valid & ...). Slot writes reach the read side only through
  // that condition, so none is made. Scan ports stay at 0 in operation, as
  // sign-off holds them.
  scu_dispatch_select #(
    .SLICE (0)
  ) u_select (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (1'b0),
    .push           (push),
    .push_match     (push_match),
    .push_counts    (push_counts),
    .push_a_class   (push_a_class),
    .push_b_class   (push_b_class),
    .push_a_base    (8'd0),
    .push_b_base    (8'd0),
    .push_acc_base  (13'd0),
    .push_acc_shift (4'd0),
    .push_tag       (push_tag),
    .entries        (entries),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_a_slot    (disp_a_slot),
    .disp_b_slot    (disp_b_slot),
    .disp_chunk     (disp_chunk),
    .disp_acc_base  (disp_acc_base),
    .disp_acc_shift (disp_acc_shift),
    .disp_last      (disp_last),
    .read_done      (read_done),
    .done_tag       (done_tag)
  );

  assign issue = head_valid & issue_allowed;

  scu_slice_input u_input (
    .clk_core          (clk_core),
    .reset             (slice_reset),
    .scan_en           (1'b0),
    .wr_valid          (1'b0),
    .wr_operand        (1'b0),
    .wr_slot           (8'd0),
    .wr_map            (32'd0),
    .wr_values         (128'd0),
    .disp_valid        (disp_valid),
    .disp_ready        (disp_ready),
    .disp_a_slot       (disp_a_slot),
    .disp_b_slot       (disp_b_slot),
    .disp_chunk        (disp_chunk),
    .disp_acc_base     (disp_acc_base),
    .disp_acc_shift    (disp_acc_shift),
    .disp_last         (disp_last),
    .read_done         (read_done),
    .issue             (issue),
    .head_valid        (head_valid),
    .head_info         (),
    .write_busy        (),
    .sram_a_enable     (),
    .sram_a_write      (),
    .sram_a_address    (),
    .sram_b_enable     (),
    .sram_b_write      (),
    .sram_b_address    (),
    .sram_write_map    (),
    .sram_write_values ()
  );

  scu_dispatch_resolved_reset #(
    .MIN_RESET  (MIN_RESET),
    .STRENGTHEN (STRENGTHEN)
  ) u_reset (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .slice_reset (slice_reset),
    .low_cycles  (low_cycles),
    .running     (running),
    .resetting   (resetting),
    .ready       (ready)
  );

  scu_dispatch_resolved_item #(
    .ENTRY (ENTRY)
  ) u_item (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .push       (push),
    .push_tag   (push_tag),
    .read_done  (read_done),
    .done_tag   (done_tag),
    .pushed     (pushed),
    .done       (done),
    .item       (item)
  );

  // ==========================================================================
  // P and R, which part two proves of the dispatch
  // ==========================================================================

  always_comb begin
    if (ready && pushed)
      assume (!item);
    if (ready && push)
      assume (entries < 3'd4);
  end

  // ==========================================================================
  // D
  // ==========================================================================

  always_comb begin
    if (ready && done)
      assert (item);
  end

  // ==========================================================================
  // Inductive strengthening
  // ==========================================================================

  // Last pairs between the pick and the read_done, one tag queued for each
  logic [3:0] lasts;

  assign lasts = 4'(u_select.pick_valid & u_select.picked_last)
               + 4'(u_select.count_valid & u_select.counted_last)
               + 4'(disp_valid & disp_last)
               + 4'(head_valid & u_input.head.last)
               + 4'(u_input.tail_valid & u_input.tail.last)
               + 4'(read_done);

  // Descriptors of tag ENTRY in the selector queue and in the tag queue,
  // found from their offsets to the read pointers
  logic [3:0] queue_hits;
  logic [7:0] tag_hits;
  logic [3:0] queued;

  for (genvar index = 0; index < 4; index++) begin : g_queue_hit
    logic [1:0] offset;

    assign offset            = 2'(index) - u_select.read_pointer;
    assign queue_hits[index] = (3'(offset) < entries) & (u_select.queue[index].tag == 4'(ENTRY));
  end

  for (genvar index = 0; index < 8; index++) begin : g_tag_hit
    logic [2:0] offset;

    assign offset          = 3'(index) - u_select.tag_read_pointer;
    assign tag_hits[index] = (4'(offset) < u_select.tag_count) & (u_select.tags[index] == 4'(ENTRY));
  end

  assign queued = 4'($countones(queue_hits)) + 4'($countones(tag_hits));

  // While running, both queues hold their entries between the pointers, the
  // selector picks only from a queued entry, the tag queue holds one tag for
  // each last pair still to be read, the slice input's two-entry queue does
  // not overflow, and tag ENTRY is queued once while its item is open and
  // not at all otherwise. D follows: a read_done finds a tag queued, at the
  // read pointer. While resetting, the selector and the item are clear, and
  // the slice input from the second edge on. Before the first edge the slice
  // input has not seen a reset.
  if (STRENGTHEN) begin : g_strengthen
    always_comb begin
      if (running) begin
        assert (entries <= 3'd4);
        assert (u_select.write_pointer == u_select.read_pointer + 2'(entries));
        assert (!u_select.current_valid || entries != 3'd0);
        assert (u_select.tag_count <= 4'd8);
        assert (u_select.tag_write_pointer == u_select.tag_read_pointer + 3'(u_select.tag_count));
        assert (u_select.tag_count == lasts);
        assert (!u_input.tail_valid || head_valid);
        assert (queued == 4'(item));
      end
      if (resetting) begin
        assert (entries == 3'd0 && u_select.write_pointer == 2'd0 && u_select.read_pointer == 2'd0);
        assert (!u_select.current_valid && !u_select.pick_valid && !u_select.count_valid && !disp_valid);
        assert (u_select.tag_count == 4'd0 && u_select.tag_write_pointer == 3'd0 && u_select.tag_read_pointer == 3'd0);
        assert (!item);
        if (low_cycles != 3'd1)
          assert (!head_valid && !u_input.tail_valid && !read_done && !disp_ready);
      end
      if (running || resetting)
        assert (!disp_ready || !(head_valid && u_input.tail_valid));
      else
        assert (!u_input.reset_seen);
    end
  end

endmodule

// ============================================================================
// Part two: the mutant's retire term equals the design's
// ============================================================================

// The table reads a resolved bit only in its retire term, so a shadow below
// repeats the bit as the mutant would hold it, on the entry's own gated
// clock, and the retire term is rebuilt with the shadow in its place. While
// the two retire terms agree, every other register of the mutant holds the
// same value as in the design, so the shadow's inputs are the mutant's and
// no output of the mutant differs.
module scu_dispatch_resolved #(
  parameter int ENTRY       = 4,
  parameter int MIN_RESET   = 4,
  parameter bit ASSUME_DONE = 1'b1,
  parameter bit STRENGTHEN  = 1'b1
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hold,
  input  logic        head_valid,
  input  logic [46:0] head_data,
  input  logic        head_reserved,
  input  logic        grant_allowed,
  input  logic        map_pending_next,
  input  logic [9:0]  map_sequence_next,
  input  logic [63:0] map_read_data,
  input  logic [3:0]  disp_ready,
  input  logic [3:0]  read_done
);

  logic       fetch_request;
  logic       fetch_grant;
  logic [2:0] low_cycles;
  logic       running;
  logic       resetting;
  logic       ready;

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  // The map port of scu_fill grants a read only to a pending request
  // (fetch_grant = fetch_request & ...), and the fill side of its arbiter is
  // left free. The descriptor queue's head, the map data and the slices'
  // ready and read_done are free, and D of part one bounds read_done. Scan
  // ports stay at 0 in operation, as sign-off holds them.
  assign fetch_grant = fetch_request & grant_allowed;

  scu_dispatch u_dispatch (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_en           (1'b0),
    .hold              (hold),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_reserved     (head_reserved),
    .pop               (),
    .fetch_request     (fetch_request),
    .fetch_address     (),
    .fetch_grant       (fetch_grant),
    .map_pending_next  (map_pending_next),
    .map_sequence_next (map_sequence_next),
    .map_read_data     (map_read_data),
    .disp_valid        (),
    .disp_ready        (disp_ready),
    .disp_a_slot       (),
    .disp_b_slot       (),
    .disp_chunk        (),
    .disp_acc_base     (),
    .disp_acc_shift    (),
    .disp_last         (),
    .read_done         (read_done),
    .chunk_transfer    (),
    .desc_completed    ()
  );

  scu_dispatch_resolved_reset #(
    .MIN_RESET  (MIN_RESET),
    .STRENGTHEN (STRENGTHEN)
  ) u_reset (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .slice_reset (),
    .low_cycles  (low_cycles),
    .running     (running),
    .resetting   (resetting),
    .ready       (ready)
  );

  // ==========================================================================
  // Mutant's resolved bit and retire term
  // ==========================================================================

  // Loaded on the entry's gated clock, like the entry itself
  logic       mutant_resolved;
  logic [3:0] retire_pointer;
  logic       mutant_retire;

  always_ff @(posedge u_dispatch.u_complete.g_entry[ENTRY].gated_clock) begin
    if (!rst_core_n)
      mutant_resolved <= 1'b0;
    else if (u_dispatch.u_complete.g_entry[ENTRY].allocate_here)
      mutant_resolved <= head_reserved;
    else
      mutant_resolved <= 1'b1;
  end

  assign retire_pointer = u_dispatch.u_complete.retire_pointer;
  assign mutant_retire  = u_dispatch.u_complete.valid[retire_pointer]
                        & (retire_pointer == 4'(ENTRY) ? mutant_resolved : u_dispatch.u_complete.resolved[retire_pointer])
                        & (u_dispatch.u_complete.pending[retire_pointer] == 4'd0);

  always_comb begin
    if (ready)
      assert (mutant_retire == u_dispatch.u_complete.retire);
  end

  // ==========================================================================
  // Items of the slices
  // ==========================================================================

  logic       entry_valid;
  logic       entry_resolved;
  logic [3:0] entry_pending;
  logic [3:0] items;

  assign entry_valid    = u_dispatch.u_complete.valid[ENTRY];
  assign entry_resolved = u_dispatch.u_complete.resolved[ENTRY];
  assign entry_pending  = u_dispatch.u_complete.pending[ENTRY];

  // A selector is pushed with the resolve (push = split_valid & targets)
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic push;
    logic pushed;
    logic done;
    logic item;

    assign push = u_dispatch.u_complete.resolve & u_dispatch.u_complete.resolve_pending[slice];

    scu_dispatch_resolved_item #(
      .ENTRY (ENTRY)
    ) u_item (
      .clk_core   (clk_core),
      .rst_core_n (rst_core_n),
      .push       (push),
      .push_tag   (u_dispatch.u_complete.resolve_tag),
      .read_done  (read_done[slice]),
      .done_tag   (u_dispatch.u_complete.done_tag[slice]),
      .pushed     (pushed),
      .done       (done),
      .item       (item)
    );

    assign items[slice] = item;

    // D, which part one proves of a selector and its slice input
    if (ASSUME_DONE) begin : g_done
      always_comb begin
        if (ready && done)
          assume (item);
      end
    end

    // P and R
    always_comb begin
      if (ready && pushed)
        assert (!item);
      if (ready && push)
        assert (u_dispatch.entries[slice] < 3'd4);
    end

    // While running, an open item belongs to the entry, resolved and
    // waiting for the slice, the selector's queue and the descriptors in
    // flight fit in that queue, and the selector picks only from a queued
    // entry. While resetting, the selector is clear.
    if (STRENGTHEN) begin : g_strengthen
      always_comb begin
        if (running) begin
          assert (!item || (entry_valid && entry_resolved && entry_pending[slice]));
          assert (4'(u_dispatch.entries[slice]) + 4'(u_dispatch.in_flight) <= 4'd4);
          assert (!u_dispatch.g_slice[slice].u_select.current_valid || u_dispatch.entries[slice] != 3'd0);
        end
        if (resetting)
          assert (!u_dispatch.g_slice[slice].u_select.current_valid && u_dispatch.entries[slice] == 3'd0);
      end
    end
  end

  // ==========================================================================
  // Inductive strengthening
  // ==========================================================================

  // Map reads in flight: the fields wait in split_fields from the grant of
  // the last word to the resolve
  logic issued_last;
  logic returning_last;
  logic splitting;

  assign issued_last    = u_dispatch.issued_valid & (u_dispatch.issued_word == 2'd3);
  assign returning_last = u_dispatch.returning_valid & (u_dispatch.returning_word == 2'd3);
  assign splitting      = issued_last | returning_last | u_dispatch.split_valid;

  // Entries from the retire pointer on, as many as are occupied
  logic [15:0] window;

  for (genvar entry = 0; entry < 16; entry++) begin : g_window
    logic [3:0] offset;

    assign offset        = 4'(entry) - retire_pointer;
    assign window[entry] = 5'(offset) < u_dispatch.u_complete.occupied;
  end

  // While running, the table holds its descriptors from the retire pointer
  // on, a fetched descriptor is in flight from its fetch to its resolve, at
  // most one in the fetch and one after it, with its entry allocated and not
  // yet resolved, and the mutant's bit equals the design's while the entry
  // is allocated. While resetting, all of it is clear.
  if (STRENGTHEN) begin : g_strengthen
    always_comb begin
      if (running) begin
        assert (u_dispatch.u_complete.occupied <= 5'd16);
        assert (u_dispatch.u_complete.allocate_tag == retire_pointer + u_dispatch.u_complete.occupied[3:0]);
        assert (window == u_dispatch.u_complete.valid);
        assert (2'(u_dispatch.fetch_busy) + 2'(splitting) == u_dispatch.in_flight);
        assert ($countones({issued_last, returning_last, u_dispatch.split_valid}) <= 1);
        assert (!issued_last || u_dispatch.fetch_word == 2'd0);
        assert (!returning_last || u_dispatch.fetch_word <= 2'd1);
        assert (!u_dispatch.split_valid || u_dispatch.fetch_word <= 2'd2);
        assert (!(u_dispatch.fetch_busy && u_dispatch.fetch_fields.tag == 4'(ENTRY))
                || (entry_valid && !entry_resolved));
        assert (!(splitting && u_dispatch.split_fields.tag == 4'(ENTRY))
                || (entry_valid && !entry_resolved));
        assert (!(u_dispatch.fetch_busy && splitting
                  && u_dispatch.fetch_fields.tag == 4'(ENTRY) && u_dispatch.split_fields.tag == 4'(ENTRY)));
        assert (!entry_valid || mutant_resolved == entry_resolved);
      end
      if (resetting) begin
        assert (u_dispatch.u_complete.occupied == 5'd0);
        assert (u_dispatch.u_complete.allocate_tag == 4'd0 && retire_pointer == 4'd0);
        assert (u_dispatch.u_complete.valid == 16'd0 && !entry_resolved && !mutant_resolved);
        assert (!u_dispatch.fetch_busy && u_dispatch.fetch_word == 2'd0 && u_dispatch.in_flight == 2'd0);
        assert (!u_dispatch.issued_valid && !u_dispatch.returning_valid && !u_dispatch.split_valid);
        assert (items == 4'd0);
      end
    end
  end

endmodule
