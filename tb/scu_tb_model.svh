// ============================================================================
// scu_tb_model.svh  reference model and scoreboard of the testbench
// ============================================================================

   // =========================================================================
   // Verdict
   // =========================================================================

   int errors = 0;

   function void fail(string message);
      errors++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      if (errors >= 20) begin
         $display("BENCH FAIL: stopped after %0d errors", errors);
         $finish;
      end
   endfunction

   function void note(string message);
      $display("note at %0.3f ns: %s", $realtime, message);
   endfunction

   // A fault of the bench's own bookkeeping ends the run, since every later
   // expectation would rest on it.
   function void bench_error(string message);
      $display("BENCH FAIL at %0.3f ns: testbench error: %s", $realtime, message);
      $finish;
   endfunction

   // =========================================================================
   // Random numbers
   // =========================================================================

   longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

   function void rng_seed(int value);
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(value) * 64'h0000_0100_0000_01B3);
      if (rng_state == 0)
         rng_state = 1;
      repeat (4)
         void'(rnd());
   endfunction

   function int unsigned rnd();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[63:32];
   endfunction

   function int range(int low, int high);
      return low + int'(rnd() % (high - low + 1));
   endfunction

   function bit chance(int percent);
      return int'(rnd() % 100) < percent;
   endfunction

   function logic [127:0] rnd128();
      return {rnd(), rnd(), rnd(), rnd()};
   endfunction

   // =========================================================================
   // Memory model
   // =========================================================================

   // A chunk is held as a slot write carries it in fill_data[159:0], with
   // the chunk map in the low 32 bits and value v at values[16*v +: 16].
   typedef struct packed {
      logic [127:0] values;
      logic [31:0]  map;
   } chunk_t;

   // A slot holds one content, or two after a reset that may or may not have
   // let a write through. Zero candidates means the content is unknown.
   chunk_t       slot_cand  [2][4][256][2];
   int           slot_ncand [2][4][256];
   logic [127:0] map_ram    [128];
   bit           map_known  [128];

   typedef struct packed {
      longint edge_number;
      int     op;
      int     slice;
      int     slot;
      chunk_t new_content;
      chunk_t old0;
      chunk_t old1;
      int     nold;
   } slot_write_t;

   slot_write_t recent_writes [$];

   // =========================================================================
   // Expected lane words
   // =========================================================================

   typedef struct packed {
      logic [3:0]   n;
      logic [127:0] a;
      logic [127:0] b;
      logic [103:0] index;
   } word_t;

   typedef struct packed {
      word_t [3:0] alt;
      logic [2:0]  nalt;
      logic        optional;
      logic        first;
      logic [31:0] desc;
      logic [7:0]  chunk;
   } entry_t;

   entry_t expected [SLICES][$];
   word_t  case_expected [SLICES][$];
   bit     case_active = 1'b0;

   // =========================================================================
   // Counters and registers
   // =========================================================================

   localparam int CNT_ACCEPTED  = 0;
   localparam int CNT_COMPLETED = 1;
   localparam int CNT_CHUNKS    = 2;
   localparam int CNT_LANES     = 3;
   localparam int CNT_STALLS    = 4;
   localparam int CNT_FILLS     = 5;

   localparam logic [15:0] ADDR_ID         = 16'h0000;
   localparam logic [15:0] ADDR_CONTROL    = 16'h0004;
   localparam logic [15:0] ADDR_STATUS     = 16'h0008;
   localparam logic [15:0] ADDR_ACCEPTED   = 16'h000C;
   localparam logic [15:0] ADDR_COMPLETED  = 16'h0010;
   localparam logic [15:0] ADDR_CHUNKS     = 16'h0014;
   localparam logic [15:0] ADDR_LANES      = 16'h0018;
   localparam logic [15:0] ADDR_STALLS     = 16'h001C;
   localparam logic [15:0] ADDR_FILLS      = 16'h0020;
   localparam logic [15:0] ADDR_REG_STATUS = 16'h0040;

   localparam logic [31:0] ID_VALUE = 32'h5C10_0108;

   // Each counter is bounded by lo and hi. The register is never below lo
   // and never above hi, whatever the unseen commit edge of an access.
   longint cnt_lo    [6];
   longint cnt_hi    [6];
   bit     cnt_known [6];

   // Expected register bits are 0 or 1, and 2 while the outcome is open.
   int ctrl_expect        = 0;
   int abort_expect       = 0;
   int illegal_expect     = 0;
   int reserved_expect    = 0;
   longint illegal_edge   = -1000;
   longint reserved_edge  = -1000;

   // =========================================================================
   // Traffic state
   // =========================================================================

   typedef struct packed {
      logic [11:0]  addr;
      logic [255:0] data;
      longint       index;
   } fill_t;

   typedef struct packed {
      logic [63:0] data;
      longint      dep;
   } desc_t;

   fill_t  fill_queue [$];
   desc_t  desc_queue [$];
   longint fills_pushed    = 0;
   longint fills_done      = 0;
   int     accepted        = 0;
   int     completed_known = 0;
   longint edge_count      = 0;
   longint words_seen      = 0;
   longint last_word_edge  = 0;
   real    last_word_time  = 0.0;
   longint chunk_pairs_total = 0;
   longint slice_pairs [SLICES] = '{0, 0, 0, 0};
   longint reads_checked = 0;
   longint slice_words     [SLICES] = '{0, 0, 0, 0};
   longint slice_word_edge [SLICES] = '{0, 0, 0, 0};
   longint slice_gap       [SLICES] = '{0, 0, 0, 0};
   int     core_epoch      = 0;
   int     reg_epoch       = 0;

   // =========================================================================
   // Model start
   // =========================================================================

   function void model_init();
      for (int op = 0; op < 2; op++)
         for (int s = 0; s < 4; s++)
            for (int slot = 0; slot < 256; slot++) begin
               slot_ncand[op][s][slot] = 0;
               slot_cand[op][s][slot][0] = '0;
               slot_cand[op][s][slot][1] = '0;
            end
      for (int m = 0; m < 128; m++) begin
         map_ram[m]   = '0;
         map_known[m] = 1'b0;
      end
      for (int i = 0; i < 6; i++) begin
         cnt_lo[i]    = 0;
         cnt_hi[i]    = 0;
         cnt_known[i] = 1'b1;
      end
      for (int s = 0; s < SLICES; s++) begin
         expected[s].delete();
         case_expected[s].delete();
         held[s]      = 1'b0;
         held_mask[s] = '0;
         held_a[s]    = '0;
         held_b[s]    = '0;
         held_idx[s]  = '0;
      end
      recent_writes.delete();
      fill_queue.delete();
      desc_queue.delete();
      fibers_init();
      clear_refilled();
   endfunction

   // =========================================================================
   // Fill beats
   // =========================================================================

   function bit beat_illegal(logic [11:0] addr, logic [255:0] data);
      if (addr[11])
         return addr[10:6] != 5'd0;
      return $countones(data[31:0]) > 8;
   endfunction

   function void model_fill(logic [11:0] addr, logic [255:0] data);
      cnt_lo[CNT_FILLS]++;
      cnt_hi[CNT_FILLS]++;
      if (beat_illegal(addr, data)) begin
         illegal_expect = 1;
         illegal_edge   = edge_count;
         return;
      end
      if (addr[11]) begin
         map_ram[2 * addr[5:0]]       = data[127:0];
         map_ram[2 * addr[5:0] + 1]   = data[255:128];
         map_known[2 * addr[5:0]]     = 1'b1;
         map_known[2 * addr[5:0] + 1] = 1'b1;
      end
      else begin
         slot_write_t record;
         int op    = int'(addr[10]);
         int s     = int'(addr[9:8]);
         int slot  = int'(addr[7:0]);
         record.edge_number = edge_count;
         record.op          = op;
         record.slice       = s;
         record.slot        = slot;
         record.new_content = data[159:0];
         record.old0        = slot_cand[op][s][slot][0];
         record.old1        = slot_cand[op][s][slot][1];
         record.nold        = slot_ncand[op][s][slot];
         recent_writes.push_back(record);
         slot_cand[op][s][slot][0] = data[159:0];
         slot_ncand[op][s][slot]   = 1;
      end
   endfunction

   function void prune_recent_writes();
      while (recent_writes.size() > 0 && recent_writes[0].edge_number <= edge_count - 8)
         void'(recent_writes.pop_front());
   endfunction

   // Add one more possible content to a slot. A third possibility makes the
   // slot unknown, and the traffic code then writes it again before use.
   function void slot_add_candidate(int op, int s, int slot, chunk_t content);
      int n = slot_ncand[op][s][slot];
      if (n == 0)
         return;
      for (int i = 0; i < n; i++)
         if (slot_cand[op][s][slot][i] == content)
            return;
      if (n == 2) begin
         slot_ncand[op][s][slot] = 0;
         return;
      end
      slot_cand[op][s][slot][1] = content;
      slot_ncand[op][s][slot]   = 2;
   endfunction

   // A slot write in the eight cycles before a clk_core reset, or offered
   // during it, is either written whole or not at all.
   function void model_core_reset(bit offered, logic [11:0] addr, logic [255:0] data);
      bit touched [2][4][256];
      for (int op = 0; op < 2; op++)
         for (int s = 0; s < 4; s++)
            for (int slot = 0; slot < 256; slot++)
               touched[op][s][slot] = 1'b0;
      prune_recent_writes();
      foreach (recent_writes[i]) begin
         slot_write_t record = recent_writes[i];
         if (!touched[record.op][record.slice][record.slot]) begin
            touched[record.op][record.slice][record.slot] = 1'b1;
            slot_ncand[record.op][record.slice][record.slot] = record.nold;
            slot_cand[record.op][record.slice][record.slot][0] = record.old0;
            slot_cand[record.op][record.slice][record.slot][1] = record.old1;
         end
         slot_add_candidate(record.op, record.slice, record.slot, record.new_content);
      end
      recent_writes.delete();
      if (offered && !addr[11] && !beat_illegal(addr, data))
         slot_add_candidate(int'(addr[10]), int'(addr[9:8]), int'(addr[7:0]), data[159:0]);
      for (int m = 0; m < 128; m++)
         map_known[m] = 1'b0;
      for (int s = 0; s < SLICES; s++)
         expected[s].delete();
      for (int i = 0; i < 6; i++) begin
         cnt_lo[i]    = 0;
         cnt_hi[i]    = 0;
         cnt_known[i] = 1'b1;
      end
      accepted        = 0;
      completed_known = 0;
      ctrl_expect     = 0;
      illegal_expect  = 0;
      reserved_expect = 0;
      fibers_release_all();
   endfunction

   // =========================================================================
   // Descriptors
   // =========================================================================

   function word_t build_word(chunk_t a_chunk, chunk_t b_chunk, int chunk,
                              int acc_base, int acc_shift, int skip, int count);
      word_t       word = '0;
      logic [31:0] match = a_chunk.map & b_chunk.map;
      int          seen = 0;
      for (int j = 0; j < 32; j++) begin
         if (match[j]) begin
            if (seen >= skip && seen < skip + count) begin
               int lane = seen - skip;
               int pa   = $countones(a_chunk.map & ((32'd1 << j) - 32'd1));
               int pb   = $countones(b_chunk.map & ((32'd1 << j) - 32'd1));
               int idx  = (acc_base + ((32 * chunk + j) >> acc_shift)) % 8192;
               word.a[16 * lane +: 16]     = a_chunk.values[16 * pa +: 16];
               word.b[16 * lane +: 16]     = b_chunk.values[16 * pb +: 16];
               word.index[13 * lane +: 13] = 13'(idx);
            end
            seen++;
         end
      end
      word.n = 4'(count);
      return word;
   endfunction

   function bit word_equal(word_t x, word_t y);
      if (x.n != y.n)
         return 1'b0;
      for (int lane = 0; lane < int'(x.n); lane++)
         if (x.a[16 * lane +: 16] != y.a[16 * lane +: 16] ||
             x.b[16 * lane +: 16] != y.b[16 * lane +: 16] ||
             x.index[13 * lane +: 13] != y.index[13 * lane +: 13])
            return 1'b0;
      return 1'b1;
   endfunction

   function string word_text(word_t word);
      string text = $sformatf("%0d lanes", word.n);
      for (int lane = 0; lane < int'(word.n); lane++)
         text = {text, $sformatf(" (%04h %04h %04h)", word.a[16 * lane +: 16],
                                 word.b[16 * lane +: 16], word.index[13 * lane +: 13])};
      return text;
   endfunction

   // One chunk pair gives up to two words per slice (more matches than
   // LANES), and each possible slot content gives its own alternative.
   function void expect_chunk_pair(int s, int index, int chunk, int a_slot, int b_slot,
                                   int acc_base, int acc_shift);
      int     na = slot_ncand[0][s][a_slot];
      int     nb = slot_ncand[1][s][b_slot];
      entry_t part [2];
      if (na == 0 || nb == 0)
         bench_error($sformatf("descriptor %0d reads slice %0d slots %0d/%0d of unknown content",
                               index, s, a_slot, b_slot));
      for (int k = 0; k < 2; k++) begin
         part[k]       = '0;
         part[k].desc  = 32'(index);
         part[k].chunk = 8'(chunk);
         part[k].first = (k == 0);
      end
      for (int ia = 0; ia < na; ia++)
         for (int ib = 0; ib < nb; ib++) begin
            chunk_t ca = slot_cand[0][s][a_slot][ia];
            chunk_t cb = slot_cand[1][s][b_slot][ib];
            int     match_count = $countones(ca.map & cb.map);
            for (int k = 0; k < 2; k++) begin
               int skip  = k * lanes;
               int count = match_count - skip;
               if (count > lanes)
                  count = lanes;
               if (count <= 0)
                  part[k].optional = 1'b1;
               else begin
                  word_t word = build_word(ca, cb, chunk, acc_base, acc_shift, skip, count);
                  bit    known = 1'b0;
                  for (int i = 0; i < int'(part[k].nalt); i++)
                     if (word_equal(part[k].alt[i], word))
                        known = 1'b1;
                  if (!known) begin
                     part[k].alt[part[k].nalt] = word;
                     part[k].nalt++;
                  end
               end
            end
         end
      for (int k = 0; k < 2; k++)
         if (part[k].nalt > 0)
            expected[s].push_back(part[k]);
   endfunction

   function void model_descriptor(logic [63:0] d);
      int           index     = accepted;
      int           a_map     = int'(d[6:0]);
      int           b_map     = int'(d[13:7]);
      int           a_base    = int'(d[21:14]);
      int           b_base    = int'(d[29:22]);
      int           acc_base  = int'(d[42:30]);
      int           acc_shift = int'(d[46:43]);
      logic [127:0] both;
      int           rank_a [4];
      int           rank_b [4];
      int           pairs = 0;
      accepted++;
      cnt_lo[CNT_ACCEPTED]++;
      cnt_hi[CNT_ACCEPTED]++;
      cnt_hi[CNT_COMPLETED]++;
      if (d[63:47] != '0) begin
         reserved_expect = 1;
         reserved_edge   = edge_count;
         return;
      end
      if (!map_known[a_map] || !map_known[b_map])
         bench_error($sformatf("descriptor %0d names map %0d or %0d of unknown content",
                               index, a_map, b_map));
      both = map_ram[a_map] & map_ram[b_map];
      for (int s = 0; s < 4; s++) begin
         rank_a[s] = 0;
         rank_b[s] = 0;
      end
      for (int c = 0; c < 128; c++) begin
         int s = c % 4;
         if (both[c]) begin
            expect_chunk_pair(s, index, c, (a_base + rank_a[s]) % 256, (b_base + rank_b[s]) % 256,
                              acc_base, acc_shift);
            pairs++;
            slice_pairs[s]++;
         end
         if (map_ram[a_map][c])
            rank_a[s]++;
         if (map_ram[b_map][c])
            rank_b[s]++;
      end
      cnt_hi[CNT_CHUNKS] += pairs;
      chunk_pairs_total += pairs;
   endfunction

   // =========================================================================
   // Scoreboard
   // =========================================================================

   function void model_word(int s, logic [7:0] mask, logic [127:0] a, logic [127:0] b,
                            logic [103:0] index);
      word_t seen;
      int    n = $countones(mask);
      seen.n     = 4'(n);
      seen.a     = a;
      seen.b     = b;
      seen.index = index;
      cnt_lo[CNT_LANES] += n;
      cnt_hi[CNT_LANES] += n;
      words_seen++;
      last_word_edge = edge_count;
      if (slice_words[s] > 0 && edge_count - slice_word_edge[s] > slice_gap[s])
         slice_gap[s] = edge_count - slice_word_edge[s];
      slice_words[s]++;
      slice_word_edge[s] = edge_count;
      last_word_time = $realtime;
      if (mask != 8'((16'd1 << n) - 16'd1))
         fail($sformatf("slice %0d valid lanes %08b are not the lowest ones", s, mask));
      if (n > lanes)
         fail($sformatf("slice %0d has %0d valid lanes, LANES is %0d", s, n, lanes));
      if (case_active) begin
         if (case_expected[s].size() == 0)
            fail($sformatf("slice %0d word %s not in the case file", s, word_text(seen)));
         else begin
            word_t want = case_expected[s].pop_front();
            if (!word_equal(want, seen))
               fail($sformatf("slice %0d case file word %s, seen %s", s, word_text(want),
                              word_text(seen)));
         end
      end
      forever begin
         entry_t head;
         bit     hit = 1'b0;
         if (expected[s].size() == 0) begin
            fail($sformatf("slice %0d unexpected word %s", s, word_text(seen)));
            return;
         end
         head = expected[s][0];
         for (int i = 0; i < int'(head.nalt); i++)
            if (word_equal(head.alt[i], seen))
               hit = 1'b1;
         if (hit) begin
            void'(expected[s].pop_front());
            if (head.first)
               cnt_lo[CNT_CHUNKS]++;
            return;
         end
         if (head.optional) begin
            void'(expected[s].pop_front());
            continue;
         end
         fail($sformatf("slice %0d descriptor %0d chunk %0d expected %s, seen %s", s, head.desc,
                        head.chunk, word_text(head.alt[0]), word_text(seen)));
         void'(expected[s].pop_front());
         return;
      end
   endfunction

   // Words and the longest distance in edges between two words of a slice
   function void slice_words_clear();
      for (int s = 0; s < SLICES; s++) begin
         slice_words[s]     = 0;
         slice_word_edge[s] = 0;
         slice_gap[s]       = 0;
      end
   endfunction

   function int expected_left();
      int left = 0;
      for (int s = 0; s < SLICES; s++)
         foreach (expected[s][i])
            if (!expected[s][i].optional)
               left++;
      return left;
   endfunction

   function int case_left();
      int left = 0;
      for (int s = 0; s < SLICES; s++)
         left += case_expected[s].size();
      return left;
   endfunction

   function void drop_optional();
      for (int s = 0; s < SLICES; s++) begin
         entry_t keep [$];
         foreach (expected[s][i])
            if (!expected[s][i].optional)
               keep.push_back(expected[s][i]);
         expected[s] = keep;
      end
   endfunction
