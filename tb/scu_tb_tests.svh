// ============================================================================
// scu_tb_tests.svh  the runs of the testbench
// ============================================================================

   // =========================================================================
   // Shared steps
   // =========================================================================

   bit fib_refilled [2][MAXF];

   function void load_fibers(int op, int first, int last, int base, int cap, int density,
                             int style, int low, int high);
      for (int k = first; k <= last; k++) begin
         fiber_place(op, k, base + (k - first) * cap, cap);
         fiber_fill_density(op, k, density, style, low, high);
      end
   endfunction

   // Fibers whose descriptors are all complete get new, smaller chunk
   // contents at once, and each is used again right away.
   function void refill_free(int a_partner, int b_partner);
      for (int op = 0; op < 2; op++)
         for (int k = 0; k < MAXF; k++)
            if (fib_exists[op][k] && fib_mapped[op][k] && fib_last_user[op][k] >= 0 &&
                fiber_free(op, k) && !fib_refilled[op][k]) begin
               fiber_refill(op, k, CM_SUBSET, 1, 8);
               if (op == 0)
                  push_desc(k, b_partner, int'(rnd() % 8192), int'(rnd() % 16));
               else
                  push_desc(a_partner, k, int'(rnd() % 8192), int'(rnd() % 16));
               fib_refilled[op][k] = 1'b1;
            end
   endfunction

   function void clear_refilled();
      for (int op = 0; op < 2; op++)
         for (int k = 0; k < MAXF; k++)
            fib_refilled[op][k] = 1'b0;
   endfunction

   // Scratch slot writes to A slots 200 and up, which no fiber uses.
   function void push_scratch_slots(int count);
      repeat (count)
         push_slot(0, int'(rnd() % 4), range(200, 255), chunk_bits(0, 0, 0, 0, CM_RANDOM, 1, 8));
   endfunction

   // Map beats to pairs 16 to 31, which no fiber uses.
   function void push_scratch_maps(int count);
      repeat (count)
         push_map_beat(range(16, 31), {rnd128(), rnd128()});
   endfunction

   task release_hold(output longint start_edge, output real start_time);
      register_write(ADDR_CONTROL, 32'd0);
      start_edge = last_req_edge;
      start_time = last_req_time;
   endtask

   task lane_shuffle(int rounds, int period, int low, int high);
      repeat (rounds) begin
         for (int s = 0; s < SLICES; s++)
            lane_pct[s] = range(low, high);
         cycles(period);
      end
   endtask

   // =========================================================================
   // workload, sustained random fiber pairs for rate and power
   // =========================================================================

   task test_workload();
      longint start_edge;
      real    start_time;
      int     rate;
      watchdog_ns = 20000.0;
      register_write(ADDR_CONTROL, 32'd1);

      // Sixteen fibers per operand with 16 chunks in each class, so a pair
      // has about 32 matching chunks. Every pair of fibers is used once, in
      // random order, so no slice is favoured across the run.
      begin
         int sixteen [4] = '{16, 16, 16, 16};
         int pairs   [$];
         for (int op = 0; op < 2; op++)
            for (int k = 0; k < 16; k++) begin
               fiber_place(op, k, 16 * k, 16);
               fiber_fill(op, k, sixteen, sixteen, CM_WINDOW, 2, 6);
            end
         for (int i = 0; i < 256; i++)
            pairs.push_back(i);
         for (int i = 255; i > 0; i--) begin
            int j    = range(0, i);
            int swap = pairs[i];
            pairs[i] = pairs[j];
            pairs[j] = swap;
         end
         foreach (pairs[i])
            push_desc(pairs[i] / 16, pairs[i] % 16, int'(rnd() % 8192), int'(rnd() % 16));
      end
      wait_fills(4000);
      wait_descs(1000);
      busy_expect = 1;
      begin
         logic [31:0] value;
         register_read(ADDR_STATUS, value);
      end
      busy_expect = 2;
      if (words_seen != 0)
         fail("lane words left while CONTROL.HOLD was 1");

      // Measured window
      release_hold(start_edge, start_time);
      drain(8000);
      check_counters_idle();
      rate = rate_per_kcycle(chunk_pairs_total, start_edge, last_word_edge);
      $display("workload: %0d chunk pairs (own count, equal to CHUNK_PAIRS) from %0d descriptors in %0d cycles",
               chunk_pairs_total, accepted, last_word_edge - start_edge);
      begin
         longint busiest = 0;
         foreach (slice_pairs[s])
            if (slice_pairs[s] > busiest)
               busiest = slice_pairs[s];
         $display("workload: the busiest slice read %0d chunk pairs, which bounds this traffic at %0d per 1,000 cycles",
                  busiest, rate_per_kcycle(chunk_pairs_total, 0, busiest));
      end
      $display("FIGURE window_start_ns %0d", longint'(start_time));
      $display("FIGURE window_end_ns %0d", longint'(last_word_time));
      $display("FIGURE chunk_pairs_per_kcycle %0d", rate);
      if (rate < 3800)
         fail($sformatf("sustained rate %0d chunk pairs per 1,000 cycles, at least 3,800 required", rate));
   endtask

   // =========================================================================
   // rotate, matches per class rotating (8,4,4,4), (4,8,4,4) and on
   // =========================================================================

   task test_rotate();
      longint start_edge;
      real    start_time;
      int     rate;
      int     full [4] = '{100, 100, 100, 100};
      int     none [4] = '{-1, -1, -1, -1};
      watchdog_ns = 15000.0;
      register_write(ADDR_CONTROL, 32'd1);

      // A fibers hold every chunk, so the B map alone sets the matches
      for (int k = 0; k < 4; k++) begin
         fiber_place(0, k, 32 * k, 32);
         fiber_fill(0, k, full, none, CM_WINDOW, 2, 6);
      end
      for (int k = 0; k < 16; k++) begin
         int count [4] = '{4, 4, 4, 4};
         count[k / 4] = 8;
         fiber_place(1, k, 8 * k, 8);
         fiber_fill(1, k, full, count, CM_WINDOW, 2, 6);
      end
      for (int i = 0; i < 200; i++)
         push_desc(range(0, 3), 4 * (i % 4) + range(0, 3), int'(rnd() % 8192), int'(rnd() % 16));
      wait_fills(3000);
      wait_descs(1000);

      release_hold(start_edge, start_time);
      drain(6000);
      rate = rate_per_kcycle(chunk_pairs_total, start_edge, last_word_edge);
      $display("rotate: %0d chunk pairs (own count) in %0d cycles", chunk_pairs_total,
               last_word_edge - start_edge);
      $display("FIGURE rotate_chunk_pairs_per_kcycle %0d", rate);
      check_counters_idle();
   endtask

   // =========================================================================
   // mapburst, map beats while descriptors run and the map ordering rule
   // =========================================================================

   task test_mapburst();
      longint start_edge;
      real    start_time;
      int     rate;
      longint pairs_before;
      watchdog_ns = 25000.0;
      register_write(ADDR_CONTROL, 32'd1);
      for (int k = 0; k < 6; k++) begin
         fiber_place(0, k, 28 * k, 28);
         fiber_place(1, k, 28 * k, 28);
      end
      for (int k = 0; k < 4; k++) begin
         fiber_fill_density(0, k, 50, CM_WINDOW, 2, 6);
         fiber_fill_density(1, k, 50, CM_WINDOW, 2, 6);
      end
      repeat (140)
         push_random_desc(0, 3, 0, 3);
      wait_fills(3000);
      wait_descs(1000);

      // Bursts to unused pairs and two new fibers during dispatch
      release_hold(start_edge, start_time);
      cycles(100);
      push_scratch_maps(24);
      cycles(150);
      fiber_fill_density(0, 4, 50, CM_WINDOW, 2, 6);
      fiber_fill_density(1, 4, 50, CM_WINDOW, 2, 6);
      for (int i = 0; i < 4; i++) begin
         push_desc(4, i, int'(rnd() % 8192), int'(rnd() % 16));
         push_desc(i, 4, int'(rnd() % 8192), int'(rnd() % 16));
      end
      push_scratch_maps(24);
      cycles(150);
      push_scratch_maps(32);
      drain(8000);
      rate = rate_per_kcycle(chunk_pairs_total, start_edge, last_word_edge);
      $display("mapburst: %0d chunk pairs (own count) in %0d cycles with 80 map beats and 2 fibers written",
               chunk_pairs_total, last_word_edge - start_edge);
      $display("FIGURE mapburst_chunk_pairs_per_kcycle %0d", rate);
      check_counters_idle();

      // A descriptor right behind the map beat that it needs,
      // at the end or at the start of a burst, with other work queued
      for (int round = 0; round < 8; round++) begin
         int op = round % 2;
         int k  = 4 + (round / 2) % 2;
         int ka;
         int kb;
         wait_complete(4000);
         repeat (3)
            push_random_desc(0, 3, 0, 3);
         if (round % 4 < 2) begin
            push_scratch_maps(31);
            fiber_fill_density(op, k, range(30, 70), CM_WINDOW, 1, 8);
         end
         else begin
            fiber_fill_density(op, k, range(30, 70), CM_WINDOW, 1, 8);
            push_scratch_maps(31);
         end
         ka = op == 0 ? k : range(0, 3);
         kb = op == 1 ? k : range(0, 3);
         push_desc(ka, kb, int'(rnd() % 8192), int'(rnd() % 16));

         // Two beats to one pair, the later one stands
         if (round == 7) begin
            wait_complete(4000);
            push_map_beat(fib_pair[0][0], {rnd128(), rnd128()});
            push_map_beat(fib_pair[0][0], map_beat_data(fib_map[0][0], fib_half[0][0]));
            fib_ready[0][0] = fills_pushed;
            push_desc(0, 1, int'(rnd() % 8192), int'(rnd() % 16));
         end
      end
      drain(8000);
      check_counters_idle();
   endtask

   // =========================================================================
   // lanes, random lane_ready with slot writes to the same slices
   // =========================================================================

   task test_lanes();
      watchdog_ns = 30000.0;
      fill_gap_pct = 20;
      for (int k = 0; k < 6; k++) begin
         fiber_place(0, k, 24 * k, 24);
         fiber_place(1, k, 24 * k, 24);
      end
      for (int k = 0; k < 3; k++) begin
         fiber_fill_density(0, k, 45, CM_WINDOW, 1, 8);
         fiber_fill_density(1, k, 45, CM_WINDOW, 1, 8);
      end
      fork
         lane_shuffle(40, 100, 20, 95);
      join_none

      // Phases alternate the fiber sets. One set is read while the other
      // is written, once its descriptors are complete
      for (int phase = 0; phase < 4; phase++) begin
         int now   = 3 * (phase % 2);
         int other = 3 - now;
         repeat (36)
            push_random_desc(now, now + 2, now, now + 2);
         for (int waited = 0; ; waited += 32) begin
            bit free = 1'b1;
            for (int k = other; k < other + 3; k++)
               free &= fiber_free(0, k) && fiber_free(1, k);
            if (free)
               break;
            if (waited > 6000) begin
               fail("descriptors of the previous phase never completed");
               break;
            end
            poll_completed();
         end
         for (int k = other; k < other + 3; k++) begin
            fiber_fill_density(0, k, range(35, 55), CM_WINDOW, 1, 8);
            fiber_fill_density(1, k, range(35, 55), CM_WINDOW, 1, 8);
         end
      end
      repeat (20)
         push_random_desc(0, 5, 0, 5);
      wait_descs(8000);
      cycles(200);
      begin
         logic [31:0] value;
         register_read(ADDR_STALLS, value);
         register_read(ADDR_LANES, value);
      end
      drain(8000);
      check_counters_idle();
   endtask

   // =========================================================================
   // reuse, completion polling with one slice held and slots refilled
   // =========================================================================

   task test_reuse();
      int heavy [4] = '{30, 30, 100, 30};
      int none  [4] = '{-1, -1, -1, -1};
      int only0 [4] = '{60, 0, 0, 0};
      int only1 [4] = '{0, 60, 0, 0};
      int only3 [4] = '{0, 0, 0, 60};
      int stalled_at;
      watchdog_ns = 60000.0;

      // A0 and B0 fill slice 2 with 32 chunk pairs; A2 to A5 each hold one
      // class only
      fiber_place(0, 0, 0, 32);
      fiber_fill(0, 0, heavy, none, CM_WINDOW, 2, 6);
      fiber_place(0, 2, 32, 24);
      fiber_fill(0, 2, only0, none, CM_WINDOW, 2, 8);
      fiber_place(0, 3, 56, 24);
      fiber_fill(0, 3, only0, none, CM_WINDOW, 2, 8);
      fiber_place(0, 4, 80, 24);
      fiber_fill(0, 4, only1, none, CM_WINDOW, 2, 8);
      fiber_place(0, 5, 104, 24);
      fiber_fill(0, 5, only3, none, CM_WINDOW, 2, 8);
      fiber_place(1, 0, 0, 32);
      fiber_fill(1, 0, heavy, none, CM_WINDOW, 2, 6);
      for (int k = 2; k < 4; k++) begin
         fiber_place(1, k, 32 + 24 * (k - 2), 24);
         fiber_fill_density(1, k, 60, CM_WINDOW, 2, 8);
      end
      wait_fills(3000);
      clear_refilled();

      // Slice 2 held from here on
      lane_pct[2] = 0;
      repeat (6)
         push_desc(range(2, 3), 2, int'(rnd() % 8192), int'(rnd() % 16));
      stalled_at = accepted + desc_queue.size();
      push_desc(0, 0, int'(rnd() % 8192), int'(rnd() % 16));
      repeat (6)
         push_desc(range(4, 5), 3, int'(rnd() % 8192), int'(rnd() % 16));
      for (int poll = 0; poll < 24; poll++) begin
         poll_completed();
         refill_free(2, 2);
      end
      if (completed_known < stalled_at)
         fail($sformatf("DESC_COMPLETED %0d with slice 2 held, the %0d descriptors ahead of the held one read no slice 2 chunk",
                        completed_known, stalled_at));
      $display("reuse: DESC_COMPLETED %0d of %0d accepted while slice 2 was held", completed_known, accepted);
      begin
         logic [31:0] value;
         register_read(ADDR_STALLS, value);
         busy_expect = 1;
         register_read(ADDR_STATUS, value);
         busy_expect = 2;
      end

      // Slice 2 released at random, refilling at once as descriptors complete
      lane_pct[2] = 50;
      for (int poll = 0; poll < 30; poll++) begin
         poll_completed();
         refill_free(2, 2);
      end
      drain(6000);

      // Every fiber again with fewer bits, every pair of fibers
      clear_refilled();
      for (int op = 0; op < 2; op++)
         for (int k = 0; k < 6; k++)
            if (fib_exists[op][k])
               fiber_refill(op, k, CM_SUBSET, 1, 8);
      for (int ka = 0; ka < 6; ka++)
         for (int kb = 0; kb < 4; kb++)
            if (fib_exists[0][ka] && fib_exists[1][kb])
               push_desc(ka, kb, int'(rnd() % 8192), int'(rnd() % 16));
      drain(6000);
      check_counters_idle();

      // Slice 2 held and let go one word at a time, with a completion poll
      // after each. A descriptor counted complete has its B fiber rewritten
      // at once and is followed by a new one over it, so a completion that
      // comes before all six of its reads shows as a word with new contents.
      begin
         int class2 [4] = '{0, 0, 100, 0};
         int six2   [4] = '{0, 0, 6, 0};
         fiber_place(0, 6, 128, 32);
         fiber_fill(0, 6, class2, none, CM_WINDOW, 2, 8);
         for (int k = 6; k < 16; k++) begin
            fiber_place(1, k, 80 + 6 * (k - 6), 6);
            fiber_fill(1, k, class2, six2, CM_WINDOW, 1, 8);
         end
         wait_fills(3000);
         lane_pct[2] = 0;
         for (int k = 6; k < 16; k++)
            push_desc(6, k, int'(rnd() % 8192), int'(rnd() % 16));
         for (int step = 0; step < 240; step++) begin
            cycles(1);
            lane_pct[2] = 100;
            cycles(1);
            lane_pct[2] = 0;
            poll_completed();
            for (int k = 6; k < 16; k++)
               if (fiber_free(1, k)) begin
                  fiber_refill(1, k, CM_WINDOW, 1, 8);
                  push_desc(6, k, int'(rnd() % 8192), int'(rnd() % 16));
               end
         end
         drain(6000);
         check_counters_idle();
      end
   endtask

   // =========================================================================
   // core_reset, clk_core reset alone in mid-traffic
   // =========================================================================

   // Every map written again, a reserved descriptor and a read of ID at once,
   // then a descriptor that needs the first map beat.
   task accesses_after_core_reset(output logic [31:0] id);
      fiber_remap(0, 0, CM_WINDOW, 1, 6);
      push_desc_raw(64'h8000_0000_0000_0000 | desc_word(0, 0, 0, 0), 0);
      fiber_remap(1, 0, CM_WINDOW, 1, 6);
      push_desc(0, 0, int'(rnd() % 8192), int'(rnd() % 16));
      register_read(ADDR_ID, id);
   endtask

   task test_core_reset();
      watchdog_ns = 40000.0;
      hold_through = 1'b1;
      for (int k = 0; k < 6; k++) begin
         fiber_place(0, k, 24 * k, 24);
         fiber_place(1, k, 24 * k, 24);
         fiber_fill_density(0, k, 45, CM_WINDOW, 1, 6);
         fiber_fill_density(1, k, 45, CM_WINDOW, 1, 6);
      end
      wait_fills(3000);

      for (int round = 0; round < 2; round++) begin
         logic [31:0] id;
         logic [31:0] value;
         logic [31:0] rdata;
         bit          acked;
         real         delay = round == 0 ? 1.3 : 7.9;

         // Traffic with beats and descriptors queued, and in the second round
         // slice 1 stopped by lane_ready while its words stream
         for (int s = 0; s < SLICES; s++)
            lane_pct[s] = round == 0 ? 60 : 100;
         push_slot(0, 1, 201, 32'h0001_FF00);
         repeat (40 + 40 * round)
            push_random_desc(0, 5, 0, 5);
         fill_gap_pct = 30;
         cycles(150);
         push_scratch_slots(20);
         push_scratch_maps(2);
         push_scratch_slots(60);
         cycles(30);

         // Register access in progress at the reset
         fork
            if (round == 0)
               reg_access(1'b1, ADDR_CONTROL, 32'd1, rdata, acked);
            else
               reg_access(1'b0, ADDR_ID, 32'd0, rdata, acked);
            begin
               @(posedge bus.reg_req);
               if (round == 1)
                  lane_pct[1] = 0;
               #(delay);
               core_reset_pulse(40.0 + 0.37 * round);
               accesses_after_core_reset(id);
            end
         join
         fill_gap_pct = 0;
         if (!acked)
            fail("the access cut by the clk_core reset got no reg_ack");
         if (id != ID_VALUE)
            fail($sformatf("read of ID in the first cycle after the clk_core reset gave %08h", id));
         register_read(ADDR_REG_STATUS, value);
         if (round == 1 && !((rdata == ID_VALUE && !value[0]) || (rdata == 32'd0 && value[0])))
            fail($sformatf("read cut by the clk_core reset gave %08h with REG_STATUS.ABORT %0d", rdata, value[0]));
         $display("core_reset: access cut by the reset returned %08h, REG_STATUS %08h", rdata, value);
         if (value[0])
            register_write(ADDR_REG_STATUS, 32'd1);
         abort_expect = 0;
         register_expect(ADDR_CONTROL, 32'd0, "CONTROL after the clk_core reset");
         ctrl_expect = 0;
         register_expect(ADDR_REG_STATUS, 32'd0, "REG_STATUS after its W1C");
         register_read(ADDR_STATUS, value);
         if (value[0])
            fail("STATUS.FILL_ILLEGAL survived the clk_core reset");

         // Traffic again over slots kept through the reset
         for (int k = 1; k < 6; k++) begin
            fiber_remap(0, k, CM_WINDOW, 1, 6);
            fiber_remap(1, k, CM_WINDOW, 1, 6);
         end
         repeat (40)
            push_random_desc(0, 5, 0, 5);
         drain(8000);
         check_counters_idle();
      end

      // Every slice held through a reset while two words wait in it. Slot
      // writes are offered from the release on, and the first words of the
      // descriptor that reads them must show with lane_ready still low,
      // because an empty output is not held.
      begin
         int full   [4] = '{100, 100, 100, 100};
         int none   [4] = '{-1, -1, -1, -1};
         int single [4] = '{1, 1, 1, 1};
         fiber_place(0, 6, 144, 32);
         fiber_fill(0, 6, full, none, CM_WINDOW, 1, 6);
         fiber_place(1, 6, 144, 1);
         fiber_fill(1, 6, full, single, CM_WINDOW, 1, 6);
         wait_fills(3000);
         for (int s = 0; s < SLICES; s++)
            lane_pct[s] = 0;
         repeat (8)
            push_random_desc(0, 5, 0, 5);
         wait_descs(2000);
         cycles(120);
         core_reset_pulse(4.0 * REG_PERIOD + 0.21);
         fiber_refill(1, 6, CM_WINDOW, 1, 6);
         fiber_remap(1, 6, CM_WINDOW, 1, 6);
         fiber_remap(0, 6, CM_WINDOW, 1, 6);
         push_desc(6, 6, int'(rnd() % 8192), int'(rnd() % 16));
         wait_complete(3000);
         cycles(7);
         #(core_drive);
         for (int s = 0; s < SLICES; s++)
            if (out.lane_valid[8 * s +: 8] == 8'd0)
               fail($sformatf("slice %0d shows no word six edges after its only chunk pair was read, with lane_ready low since before the clk_core reset",
                              s));
         drain(8000);
         check_counters_idle();
      end
   endtask

   // =========================================================================
   // reg_reset, clk_reg reset alone in mid-traffic and across one access
   // =========================================================================

   task test_reg_reset();
      logic [31:0] value;
      logic [31:0] rdata;
      bit          acked;
      int          length;
      watchdog_ns = 40000.0;
      load_fibers(0, 0, 3, 0, 28, 50, CM_WINDOW, 1, 6);
      load_fibers(1, 0, 3, 0, 28, 50, CM_WINDOW, 1, 6);
      wait_fills(3000);
      for (int s = 0; s < SLICES; s++)
         lane_pct[s] = 70;

      // Long reset with traffic and a read in progress, then a read of ID
      // in the first clk_reg cycle after it
      repeat (60)
         push_random_desc(0, 3, 0, 3);
      push_scratch_slots(40);
      cycles(100);
      fork
         reg_access(1'b0, ADDR_FILLS, 32'd0, rdata, acked);
         begin
            @(posedge bus.reg_req);
            #(REG_PERIOD + 1.1);
            reg_reset_pulse(40.0);
            register_expect(ADDR_ID, ID_VALUE, "read of ID in the first cycle after the clk_reg reset");
         end
      join
      if (acked)
         fail("a read cut by a clk_reg reset was acknowledged");
      register_expect(ADDR_REG_STATUS, 32'd0, "REG_STATUS after the clk_reg reset");
      drain(8000);
      check_counters_idle();

      // One access length, then a reset in each of its cycles
      register_read(ADDR_ID, value);
      length = last_access_cycles;
      $display("reg_reset: one access takes %0d clk_reg cycles", length);
      for (int k = 0; k <= length + 1; k++) begin
         bit          hold   = k % 2 == 1;
         longint      count_before;
         logic [31:0] first;
         logic [31:0] second;
         int          beats  = 24;

         repeat (6)
            push_random_desc(0, 3, 0, 3);
         wait_fills(2000);
         cycles(4);
         count_before = cnt_lo[CNT_FILLS];
         fork
            reg_access(1'b1, ADDR_FILLS, 32'd0, rdata, acked, 1'b0, hold);
            begin
               @(posedge bus.reg_req);
               #(k * REG_PERIOD + 0.3 + 0.41 * k);
               reg_reset_pulse(4.0 * REG_PERIOD + 0.2);
               if (!hold)
                  register_read(ADDR_FILLS, first);
               push_scratch_slots(beats);
            end
         join
         if (!hold && !(first == 32'd0 || (!acked && longint'(first) == count_before)))
            fail($sformatf("clear of FILL_BEATS cut by a clk_reg reset in cycle %0d: FILL_BEATS read %0d, expected 0 or %0d",
                           k, first, count_before));
         wait_fills(2000);
         cycles(4);
         register_read(ADDR_FILLS, second);
         if (!hold && second != first + 32'(beats))
            fail($sformatf("FILL_BEATS went from %0d to %0d over %0d beats", first, second, beats));
         if (!(second == 32'(beats) || (!acked && longint'(second) == count_before + beats)))
            fail($sformatf("clear of FILL_BEATS cut by a clk_reg reset in cycle %0d (%s): FILL_BEATS read %0d, expected %0d or %0d",
                           k, hold ? "request held" : "request dropped", second, beats, count_before + beats));
         register_expect(ADDR_REG_STATUS, 32'd0, "REG_STATUS after the clk_reg reset");
         register_write(ADDR_FILLS, 32'd0);
      end
      drain(8000);
      check_counters_idle();
   endtask

   // =========================================================================
   // min_reset, resets of the minimum length in every cycle of one access
   // =========================================================================

   bit traffic_on = 1'b0;

   // Random traffic that picks up after every clk_core reset. The maps are
   // written again and a reserved descriptor is offered in the first cycle.
   task background_traffic();
      int epoch = core_epoch;
      while (traffic_on) begin
         if (bus.rst_core_n !== 1'b1) begin
            @(posedge bus.rst_core_n);
            for (int k = 0; k < 4; k++) begin
               fiber_remap(0, k, CM_WINDOW, 1, 6);
               fiber_remap(1, k, CM_WINDOW, 1, 6);
            end
            push_desc_raw(64'h0001_0000_0000_0000, 0);
            epoch = core_epoch;
         end
         if (desc_queue.size() < 2 && epoch == core_epoch)
            push_random_desc(0, 3, 0, 3);
         if (chance(5))
            push_scratch_slots(range(1, 8));
         if (chance(3))
            for (int s = 0; s < SLICES; s++)
               lane_pct[s] = range(30, 100);
         @(posedge bus.clk_core);
         #(core_drive);
      end
   endtask

   task test_min_reset();
      logic [31:0] value;
      int          length;
      int          aborts     = 0;
      bit          reg_cleared = 1'b0;
      real         min_length = 4.0 * (REG_PERIOD > core_period ? REG_PERIOD : core_period) + 0.05;
      watchdog_ns = 60000.0;
      hold_through = 1'b1;
      load_fibers(0, 0, 3, 0, 28, 45, CM_WINDOW, 1, 6);
      load_fibers(1, 0, 3, 0, 28, 45, CM_WINDOW, 1, 6);
      wait_fills(3000);
      traffic_on = 1'b1;
      fork
         background_traffic();
      join_none
      cycles(300);
      register_read(ADDR_ID, value);
      length = last_access_cycles;

      // Kind 0 resets clk_core, kind 1 clk_reg and kind 2 both
      for (int k = -1; k <= length; k++)
         for (int kind = 0; kind < 3; kind++) begin
            int          step    = (k + 1) * 3 + kind;
            bit          write   = step % 2 == 1;
            bit          hold    = (step / 2) % 2 == 1;
            real         offset  = k * REG_PERIOD + 0.9 + (step % 8) * core_period / 8.0 + 0.013;
            real         fall_time;
            real         ack_time = 0.0;
            logic [31:0] rdata;
            logic [31:0] id;
            logic [31:0] status;
            logic [31:0] control;
            bit          acked;
            bit          must_abort;

            cycles(range(20, 60));
            fork
               begin
                  if (k < 0)
                     #(0.2 + (step % 8) * core_period / 8.0);
                  reg_access(write, write ? ADDR_CONTROL : ADDR_ID, write ? 32'd1 : 32'd0, rdata, acked,
                             1'b0, kind != 0 && hold);
                  ack_time = last_ack_time;
               end
               begin
                  if (k >= 0) begin
                     @(posedge bus.reg_req);
                     #(offset);
                  end
                  fall_time = $realtime;
                  if (kind == 0)
                     core_reset_pulse(min_length);
                  else if (kind == 1)
                     reg_reset_pulse(min_length);
                  else
                     fork
                        core_reset_pulse(min_length);
                        reg_reset_pulse(min_length + (k % 2 == 0 ? 0.0 : 3.1));
                     join
               end
            join
            register_read(ADDR_ID, id);
            if (id != ID_VALUE)
               fail($sformatf("reset kind %0d in cycle %0d: next read of ID gave %08h", kind, k, id));
            register_read(ADDR_REG_STATUS, status);
            if (write) begin
               ctrl_expect = 2;
               register_read(ADDR_CONTROL, control);
               ctrl_expect = 0;
            end

            $display("min_reset: kind %0d cycle %0d %s acked %0d rdata %08h REG_STATUS %08h CONTROL %08h",
                     kind, k, write ? "write" : "read", acked, rdata, status, write ? control : 32'd0);

            // The access ends in one reg_ack (clk_core reset) or none (clk_reg reset)
            must_abort = kind == 0 && acked && k >= 0 && ack_time - fall_time > 5.0 * REG_PERIOD;
            if (kind == 0) begin
               if (!acked)
                  fail($sformatf("clk_core reset in cycle %0d: the access got no reg_ack", k));
               if (!write && !((rdata == ID_VALUE && !status[0]) || (rdata == 32'd0 && status[0])))
                  fail($sformatf("clk_core reset in cycle %0d: read gave %08h with REG_STATUS.ABORT %0d",
                                 k, rdata, status[0]));
               if (must_abort && !status[0])
                  fail($sformatf("clk_core reset in cycle %0d: reg_ack came %0.1f ns after the reset with REG_STATUS.ABORT 0",
                                 k, ack_time - fall_time));
               if (write && k >= 0 && control != 32'd0)
                  fail($sformatf("clk_core reset in cycle %0d: a write of CONTROL.HOLD cut by it left CONTROL at %08h",
                                 k, control));
               if (write && status[0] && control != 32'd0)
                  fail($sformatf("clk_core reset in cycle %0d: the aborted write of CONTROL was performed", k));
            end
            else begin
               if (status != 32'd0)
                  fail($sformatf("reset kind %0d in cycle %0d: REG_STATUS %08h after a clk_reg reset", kind, k, status));
               if (write && kind == 2 && k >= 0 && control != 32'd0)
                  fail($sformatf("both resets in cycle %0d: CONTROL %08h", k, control));
            end
            if (write && control != 32'd0)
               register_write(ADDR_CONTROL, 32'd0);
            ctrl_expect = 0;

            // The first abort is cleared by a clk_reg reset, later ones by W1C
            if (status[0]) begin
               aborts++;
               if (!reg_cleared) begin
                  cycles(4);
                  reg_reset_pulse(min_length);
                  reg_cleared = 1'b1;
               end
               else
                  register_write(ADDR_REG_STATUS, 32'd1);
               abort_expect = 0;
               register_expect(ADDR_REG_STATUS, 32'd0, "REG_STATUS after the clear of ABORT");
            end
         end
      $display("min_reset: %0d of the clk_core resets aborted their access", aborts);
      if (aborts == 0)
         fail("no clk_core reset during an access set REG_STATUS.ABORT");

      // A request raised in a clk_core reset waits for its end. A clk_reg
      // reset in that wait drops it, and reg_req held high across that
      // reset must not start it again.
      begin
         logic [31:0] rdata;
         bit          acked;
         fork
            core_reset_pulse(2.0 * min_length);
            begin
               #(4.0 * REG_PERIOD);
               reg_access(1'b0, ADDR_ID, 32'd0, rdata, acked, 1'b0, 1'b1);
            end
            begin
               @(posedge bus.reg_req);
               #(2.0 * REG_PERIOD);
               reg_reset_pulse(min_length);
            end
         join
         if (acked)
            fail("a read requested in a clk_core reset was acknowledged before that reset ended");
         register_expect(ADDR_REG_STATUS, 32'd0, "REG_STATUS after a waiting request was dropped by a clk_reg reset");
      end
      traffic_on = 1'b0;
      cycles(2);
      drain(8000);
      check_counters_idle();
   endtask

   // =========================================================================
   // illegal, illegal fill beats and descriptors with reserved bits
   // =========================================================================

   task test_illegal();
      int          only2 [4] = '{0, 0, 100, 0};
      int          none  [4] = '{-1, -1, -1, -1};
      logic [31:0] value;
      watchdog_ns = 30000.0;
      load_fibers(0, 0, 3, 0, 24, 50, CM_WINDOW, 1, 6);
      load_fibers(1, 0, 3, 0, 24, 50, CM_WINDOW, 1, 6);
      wait_fills(3000);

      // Slot writes of nine and more bits and map beats with bits 10:6 set,
      // all to slots and maps of A1; then exactly eight bits in A2 and B3
      for (int i = 0; i < 8; i++) begin
         logic [31:0] bits = '0;
         int          want = i == 0 ? 9 : (i == 1 ? 32 : range(9, 31));
         while ($countones(bits) < want)
            bits[rnd() % 32] = 1'b1;
         push_slot(0, i % 4, fib_base[0][1] + i / 4, bits);
      end
      for (int i = 0; i < 6; i++) begin
         logic [4:0] high = i < 5 ? 5'(1 << i) : 5'h1F;
         push_fill({1'b1, high, 6'(fib_pair[0][1])}, {rnd128(), rnd128()});
      end
      fiber_refill(0, 2, CM_FULL8, 8, 8);
      fiber_refill(1, 3, CM_FULL8, 8, 8);
      for (int kb = 0; kb < 4; kb++) begin
         push_desc(1, kb, int'(rnd() % 8192), int'(rnd() % 16));
         push_desc(2, kb, int'(rnd() % 8192), int'(rnd() % 16));
      end
      drain(4000);
      check_counters_idle();

      // FILL_ILLEGAL sticky and W1C
      register_expect(ADDR_STATUS, 32'h1, "STATUS after illegal beats");
      register_write(ADDR_STATUS, 32'hFFFF_FFFE);
      register_expect(ADDR_STATUS, 32'h1, "STATUS after a write of 0 to FILL_ILLEGAL");
      register_write(ADDR_STATUS, 32'h1);
      register_expect(ADDR_STATUS, 32'h0, "STATUS after W1C of FILL_ILLEGAL");

      // Reserved bits. Slice 2 is held behind a descriptor of 32 slice 2
      // chunk pairs, and fibers are refilled as soon as DESC_COMPLETED says
      fiber_place(0, 4, 96, 32);
      fiber_fill(0, 4, only2, none, CM_WINDOW, 2, 6);
      fiber_place(1, 4, 96, 32);
      fiber_fill(1, 4, only2, none, CM_WINDOW, 2, 6);
      wait_fills(2000);
      clear_refilled();
      lane_pct[2] = 0;
      push_desc(4, 4, 0, 0);
      for (int bit_index = 47; bit_index < 64; bit_index++) begin
         logic [63:0] d = desc_word(range(0, 3), range(0, 3), int'(rnd() % 8192), int'(rnd() % 16));
         d[bit_index] = 1'b1;
         push_desc_raw(d, 0);
         if (bit_index % 4 == 0)
            push_random_desc(0, 3, 0, 3);
      end
      for (int poll = 0; poll < 16; poll++) begin
         poll_completed();
         refill_free(0, 0);
      end
      lane_pct[2] = 100;
      for (int poll = 0; poll < 8; poll++) begin
         poll_completed();
         refill_free(0, 0);
      end
      drain(6000);
      check_counters_idle();
      register_expect(ADDR_STATUS, 32'h2, "STATUS after descriptors with reserved bits");
      register_write(ADDR_STATUS, 32'h2);
      register_expect(ADDR_STATUS, 32'h0, "STATUS after W1C of DESC_RESERVED");
   endtask

   // =========================================================================
   // registers, map, access types and counters
   // =========================================================================

   task test_registers();
      logic [15:0] unmapped [12] = '{16'h0024, 16'h0028, 16'h003C, 16'h0044, 16'h0048, 16'h0080,
                                     16'h0100, 16'h0400, 16'h1000, 16'h4010, 16'h8000, 16'hFFFC};
      logic [31:0] value;
      longint      seen_before;
      int          zero_map [4] = '{0, 0, 0, 0};
      int          none     [4] = '{-1, -1, -1, -1};
      watchdog_ns = 100000.0;

      // Reset values and the access types
      register_expect(ADDR_CONTROL, 32'd0, "CONTROL after reset");
      register_expect(ADDR_STATUS, 32'd0, "STATUS after reset");
      register_expect(ADDR_REG_STATUS, 32'd0, "REG_STATUS after reset");
      register_write(ADDR_ID, 32'd0);
      register_expect(ADDR_ID, ID_VALUE, "ID after a write");
      register_write(ADDR_CONTROL, 32'hFFFF_FFFF);
      register_expect(ADDR_CONTROL, 32'd1, "CONTROL after a write of all ones");
      register_write(ADDR_CONTROL, 32'hFFFF_FFFE);
      register_expect(ADDR_CONTROL, 32'd0, "CONTROL after a write of bit 0 at 0");
      for (int low = 1; low < 4; low++)
         register_expect(16'(low), ID_VALUE, "ID at a byte offset");
      register_write(16'h0007, 32'd1);
      register_expect(16'h0005, 32'd1, "CONTROL written and read at byte offsets");
      register_write(16'h0006, 32'd0);
      register_write(ADDR_STATUS, 32'hFFFF_FFFF);
      register_write(ADDR_REG_STATUS, 32'hFFFF_FFFF);
      register_expect(ADDR_STATUS, 32'd0, "STATUS after a write of all ones");
      register_expect(ADDR_REG_STATUS, 32'd0, "REG_STATUS after a write of all ones");
      foreach (unmapped[i])
         register_read(unmapped[i], value);
      register_write(16'h8004, 32'd1);
      register_write(16'h1004, 32'd1);
      register_write(16'h0044, 32'hFFFF_FFFF);
      register_expect(ADDR_CONTROL, 32'd0, "CONTROL after writes to unmapped addresses");

      // Counters while traffic runs, then exact
      load_fibers(0, 0, 3, 0, 28, 50, CM_WINDOW, 1, 8);
      load_fibers(1, 0, 3, 0, 28, 50, CM_WINDOW, 1, 8);
      fiber_place(0, 5, 200, 0);
      fiber_fill(0, 5, zero_map, none, CM_WINDOW, 1, 8);
      for (int s = 0; s < SLICES; s++)
         lane_pct[s] = 50;
      repeat (40)
         push_random_desc(0, 3, 0, 3);
      push_scratch_slots(100);
      for (int i = 0; i < 14; i++)
         register_read(16'(4 * (3 + i % 6)), value);
      register_write(ADDR_FILLS, 32'h0000_0055);
      register_write(ADDR_STALLS, 32'h1234_5678);
      register_write(ADDR_LANES, 32'hFFFF_FFFF);
      for (int i = 0; i < 6; i++)
         register_read(16'(4 * (3 + i)), value);
      drain(8000);
      check_counters_idle();
      register_write(16'h4014, 32'd0);
      register_write(ADDR_ACCEPTED, 32'd0);
      register_write(ADDR_COMPLETED, 32'd0);
      check_counters_idle();
      register_write(ADDR_CHUNKS, 32'hA5A5_A5A5);
      register_write(ADDR_LANES, 32'd7);
      register_write(ADDR_STALLS, 32'd0);
      register_write(ADDR_FILLS, 32'd1);
      check_counters_idle();

      // Descriptors taken under HOLD
      register_write(ADDR_CONTROL, 32'd1);
      seen_before = words_seen;
      repeat (20)
         push_random_desc(0, 3, 0, 3);
      wait_descs(500);
      cycles(300);
      if (words_seen != seen_before)
         fail("lane words while CONTROL.HOLD was 1");
      busy_expect = 1;
      register_read(ADDR_STATUS, value);
      busy_expect = 2;
      register_expect(ADDR_ACCEPTED, 32'(accepted), "DESC_ACCEPTED under HOLD");
      register_expect(ADDR_COMPLETED, 32'(completed_known), "DESC_COMPLETED under HOLD");
      register_write(ADDR_CONTROL, 32'd0);
      drain(6000);
      check_counters_idle();

      // Exactly 256 descriptors taken under HOLD
      register_write(ADDR_CONTROL, 32'd1);
      begin
         int count_before = accepted;
         int quiet  = 0;
         int taken  = accepted;
         for (int i = 0; i < 300; i++)
            push_desc(5, range(0, 3), 0, 0);
         while (quiet < 64) begin
            @(posedge bus.clk_core);
            quiet = accepted == taken ? quiet + 1 : 0;
            taken = accepted;
         end
         $display("registers: %0d descriptors taken under HOLD", accepted - count_before);
         if (accepted - count_before != 256)
            fail($sformatf("%0d descriptors taken under HOLD, the queue holds 256", accepted - count_before));
      end
      register_write(ADDR_CONTROL, 32'd0);
      drain(8000);
      check_counters_idle();

      // LANE_STALLS read every 2,048 cycles with every slice held on a word.
      // The count is taken past 0x30000, where a carry first has to stop at
      // a clear bit 16 below a set bit 17.
      register_write(ADDR_STALLS, 32'd0);
      for (int s = 0; s < SLICES; s++)
         lane_pct[s] = 0;
      repeat (8)
         push_random_desc(0, 3, 0, 3);
      for (int poll = 0; poll < 40 && cnt_lo[CNT_STALLS] < 32'h0003_0400; poll++) begin
         cycles(2048);
         register_read(ADDR_STALLS, value);
      end
      if (value < 32'h0003_0000)
         fail($sformatf("LANE_STALLS %0d after the slices were held, at least %0d expected", value, 32'h0003_0000));
      drain(8000);
      check_counters_idle();
   endtask

   // =========================================================================
   // edges, directed cases and fill and descriptor edge cases
   // =========================================================================

   // Chunk pair q of the dense set. Pairs 0 to 227 hold m matches (1 to 8)
   // from bit t on, and the rest a single match. The loaded operand puts
   // its 8 - m spare bits just below the matches, the other a random few.
   function void dense_maps(int q, int round, output logic [31:0] a_bits, output logic [31:0] b_bits);
      logic [31:0] match;
      logic [31:0] loaded;
      logic [31:0] other;
      int          m = 1;
      int          t = q;
      int          spare;
      while (m < 8 && t > 32 - m) begin
         t -= 33 - m;
         m++;
      end
      if (t > 32 - m) begin
         m = 1;
         t = int'(rnd() % 32);
      end
      match  = ((33'd1 << m) - 33'd1) << t;
      loaded = match;
      spare  = 8 - m;
      for (int p = t - 1; p >= 0 && spare > 0; p--) begin
         loaded[p] = 1'b1;
         spare--;
      end
      for (int p = t + m; p < 32 && spare > 0; p++) begin
         loaded[p] = 1'b1;
         spare--;
      end
      other = match;
      spare = range(0, 8 - m);
      while (spare > 0) begin
         int p = int'(rnd() % 32);
         if (!other[p]) begin
            other[p] = 1'b1;
            spare--;
         end
      end
      a_bits = round == 0 ? loaded : other;
      b_bits = round == 0 ? other : loaded;
   endfunction
   task case_idle();
      wait_fills(4000);
      wait_descs(4000);
      wait_words(4000);
      wait_complete(4000);
   endtask

   task run_case(string path);
      int          fd;
      string       line;
      word_t       building [SLICES];
      int          last_count = 0;
      logic [31:0] value;
      fd = $fopen(path, "r");
      if (fd == 0) begin
         fail($sformatf("cannot read case file %s", path));
         return;
      end
      for (int s = 0; s < SLICES; s++)
         building[s] = '0;
      case_active = 1'b1;
      while ($fgets(line, fd) > 0) begin
         logic [255:0] data;
         logic [63:0]  d;
         logic [15:0]  addr;
         logic [31:0]  word32;
         int           s;
         int           lane;
         int           a;
         int           b;
         int           idx;
         if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
            continue;
         case (line[0])
            "X": begin
               case_idle();
               core_reset_pulse(4.0 * REG_PERIOD + 0.05);
               cycles(14);
            end
            "F": begin
               void'($sscanf(line, "F %h %h", addr, data));
               push_fill(addr[11:0], data);
            end
            "D": begin
               void'($sscanf(line, "D %h", d));
               push_desc_raw(d, fills_pushed);
            end
            "P": begin
               void'($sscanf(line, "P %h %h", addr, word32));
               case_idle();
               register_write(addr, word32);
            end
            "R": begin
               void'($sscanf(line, "R %h %h", addr, word32));
               case_idle();
               register_read(addr, value, 1'b1);
               if (value != word32)
                  fail($sformatf("case %s: read of %04h gave %08h, the case expects %08h", path, addr, value, word32));
            end
            "E": begin
               void'($sscanf(line, "E %h %h %h %h %h", s, lane, a, b, idx));
               lane -= 8 * s;
               building[s].a[16 * lane +: 16]     = 16'(a);
               building[s].b[16 * lane +: 16]     = 16'(b);
               building[s].index[13 * lane +: 13] = 13'(idx);
               building[s].n++;
            end
            "W": begin
               void'($sscanf(line, "W %h", s));
               case_expected[s].push_back(building[s]);
               building[s] = '0;
            end
            "C": begin
               void'($sscanf(line, "C %h", last_count));
            end
            default:
               bench_error($sformatf("case %s: line %s", path, line));
         endcase
      end
      $fclose(fd);
      case_idle();
      if (completed_known != last_count)
         fail($sformatf("case %s: DESC_COMPLETED %0d, the case expects %0d", path, completed_known, last_count));
      case_active = 1'b0;
   endtask

   task test_edges();
      int    list;
      string name;
      int    only0 [4] = '{100, 0, 0, 0};
      int    only1 [4] = '{0, 100, 0, 0};
      int    none  [4] = '{-1, -1, -1, -1};
      int    half  [4] = '{50, 50, 50, 50};
      watchdog_ns = 60000.0;

      // Directed cases
      list = $fopen("tests/cases/top_cases.list", "r");
      if (list == 0)
         fail("cannot read tests/cases/top_cases.list");
      else begin
         int cases = 0;
         while ($fscanf(list, "%s", name) == 1) begin
            $display("edges: case %s", name);
            run_case({"tests/cases/", name});
            cases++;
         end
         $fclose(list);
         if (cases == 0)
            fail("tests/cases/top_cases.list names no case");
      end

      // Map 0 and map 127, a slot base that wraps past 255, 8 matches per
      // chunk pair, and a slot written at the edge of the descriptor
      core_reset_pulse(20.3);
      cycles(14);
      fib_pair[0][0] = 0;
      fiber_place(0, 0, 0, 24);
      fib_half[0][0] = 0;
      fiber_fill(0, 0, half, none, CM_FULL8, 8, 8);
      fib_pair[1][0] = 63;
      fiber_place(1, 0, 250, 24);
      fib_half[1][0] = 1;
      fiber_fill(1, 0, half, none, CM_FULL8, 8, 8);
      fiber_place(0, 1, 40, 32);
      fiber_fill(0, 1, only0, none, CM_RANDOM, 1, 8);
      fiber_place(1, 1, 40, 32);
      fiber_fill(1, 1, only1, none, CM_RANDOM, 1, 8);
      push_desc(0, 0, 8191, 0);
      push_desc(0, 0, 8100, 0);
      for (int shift = 12; shift < 16; shift++)
         push_desc(0, 0, 8190 + shift % 2, shift);
      push_desc(1, 1, 5, 3);
      push_desc(0, 1, 5, 3);
      push_desc(1, 0, 5, 3);
      drain(4000);
      check_counters_idle();

      // Matches at the last values of one operand and the first lanes
      fiber_place(0, 3, 120, 32);
      fiber_fill_density(0, 3, 100, CM_FULL8, 8, 8);
      fiber_place(1, 3, 120, 32);
      fiber_fill_density(1, 3, 100, CM_TOP3, 3, 3);
      fiber_place(0, 4, 160, 32);
      fiber_fill_density(0, 4, 100, CM_TOP3, 3, 3);
      fiber_place(1, 4, 160, 32);
      fiber_fill_density(1, 4, 100, CM_FULL8, 8, 8);
      push_desc(3, 3, int'(rnd() % 8192), 0);
      push_desc(4, 4, int'(rnd() % 8192), 0);
      push_desc(3, 4, int'(rnd() % 8192), 0);
      drain(4000);
      check_counters_idle();

      // Chunk pairs without a common coordinate
      fiber_place(0, 2, 80, 32);
      fiber_place(1, 2, 80, 32);
      begin
         int rank [4] = '{0, 0, 0, 0};
         fiber_fill(0, 2, half, none, CM_RANDOM, 1, 8);
         wait_fills(2000);
         fib_map[1][2] = fib_map[0][2];
         for (int c = 0; c < 128; c++)
            if (fib_map[1][2][c]) begin
               logic [31:0] a_bits = slot_cand[0][c % 4][(80 + rank[c % 4]) % 256][0].map;
               push_slot(1, c % 4, (80 + rank[c % 4]) % 256, ~a_bits & -(~a_bits));
               rank[c % 4]++;
            end
         push_map_beat(fib_pair[1][2], map_beat_data(fib_map[1][2], fib_half[1][2]));
         fib_mapped[1][2] = 1'b1;
         fib_ready[1][2]  = fills_pushed;
      end
      wait_fills(2000);
      push_desc(2, 2, 0, 0);
      drain(4000);
      check_counters_idle();

      // A slot write at the edge of the descriptor that reads it, and two
      // writes to one slot of which the later stands
      for (int round = 0; round < 6; round++) begin
         int c;
         int slot;
         wait_complete(2000);
         c = round;
         while (c < 127 && (!fib_map[0][0][c] || !fib_map[1][0][c]))
            c++;
         slot = fib_base[0][0];
         for (int below = c % 4; below < c; below += 4)
            if (fib_map[0][0][below])
               slot++;
         slot %= 256;
         if (round % 2 == 1)
            push_slot(0, c % 4, slot, 32'hFFFF_FFFF);
         push_slot(0, c % 4, slot, chunk_bits(0, c % 4, slot, c, CM_RANDOM, 1, 8));
         fib_ready[0][0] = fills_pushed;
         push_desc(0, 0, int'(rnd() % 8192), int'(rnd() % 16));
         wait_complete(2000);
         push_slot(0, c % 4, slot, 32'h0000_0001);
         push_slot(0, c % 4, slot, 32'h8000_0000);
         fib_ready[0][0] = fills_pushed;
         push_desc(0, 0, int'(rnd() % 8192), int'(rnd() % 16));
      end
      drain(4000);
      check_counters_idle();

      // Dense chunk pairs, every match count at every start in every slice,
      // so each lane meets each position. One operand carries its spare
      // bits below the matches to drive its value index to the top.
      for (int round = 0; round < 2; round++) begin
         logic [127:0] every = '1;
         for (int j = 0; j < 8; j++) begin
            for (int op = 0; op < 2; op++) begin
               fiber_place(op, 8 + j, 32 * j, 32);
               fib_map[op][8 + j] = every;
            end
            for (int s = 0; s < SLICES; s++)
               for (int r = 0; r < 32; r++) begin
                  logic [31:0] a_bits;
                  logic [31:0] b_bits;
                  dense_maps((32 * j + r + 57 * s) % 256, round, a_bits, b_bits);
                  push_slot(0, s, 32 * j + r, a_bits);
                  push_slot(1, s, 32 * j + r, b_bits);
               end
            for (int op = 0; op < 2; op++) begin
               push_map_beat(fib_pair[op][8 + j], map_beat_data(every, fib_half[op][8 + j]));
               fib_mapped[op][8 + j] = 1'b1;
               fib_ready[op][8 + j]  = fills_pushed;
            end
            push_desc(8 + j, 8 + j, int'(rnd() % 8192), 0);
         end
         drain(8000);
         check_counters_idle();
      end
   endtask

   // =========================================================================
   // random, every kind of traffic mixed
   // =========================================================================

   task test_random();
      logic [31:0] value;
      watchdog_ns = 40000.0;
      for (int k = 0; k < 8; k++) begin
         fiber_place(0, k, 24 * k, 24);
         fiber_place(1, k, 24 * k, 24);
         fiber_fill_density(0, k, range(20, 70), k % 3 == 0 ? CM_RANDOM : CM_WINDOW, 1, 8);
         fiber_fill_density(1, k, range(20, 70), k % 3 == 1 ? CM_RANDOM : CM_WINDOW, 1, 8);
      end
      clear_refilled();
      for (int step = 0; step < 60; step++) begin
         fill_gap_pct = range(0, 40);
         desc_gap_pct = range(0, 40);
         for (int s = 0; s < SLICES; s++)
            lane_pct[s] = range(10, 100);
         repeat (range(1, 6))
            push_random_desc(0, 7, 0, 7);
         case (rnd() % 6)
            0: begin
               poll_completed();
               refill_free(range(0, 7), range(0, 7));
            end
            1: register_read(16'(rnd() % 16'h0100) & 16'hFFFC, value);
            2: push_fill({1'b1, 5'(range(1, 31)), 6'(rnd())}, {rnd128(), rnd128()});
            3: push_scratch_slots(range(1, 10));
            4: register_read(16'(4 * range(3, 8)), value);
            default: cycles(range(10, 60));
         endcase
         cycles(range(10, 40));
      end
      fill_gap_pct = 0;
      desc_gap_pct = 0;
      drain(8000);
      check_counters_idle();
   endtask

   // =========================================================================
   // reg_abort, clk_core reset around the rise of reg_req
   // =========================================================================

   // A write of CONTROL.HOLD with rst_core_n falling from 3 ns before to 3 ns
   // after the rise of reg_req. Start 0 raises the request 0.4 ns after the
   // edge at which the previous reg_ack is seen low, start 1 makes it the
   // first access after a clk_reg reset, and start 2 the first after both
   // resets. A reset that falls first takes the request's place after the
   // edge, and the request follows it. The specification sets no time by
   // which the reset is seen in the clk_reg domain, so an access whose
   // reg_ack has not risen by the fall of rst_core_n is taken as not
   // acknowledged and must end as an abort. A request raised just after the
   // fall may end either way.
   //
   // The counts start at their declaration. Verilator carries a constant
   // that is set in the task before a loop holding a fork past that loop,
   // so a count cleared there reads 0 after it.
   int abort_count = 0;
   int abort_cases = 0;

   task test_reg_abort();
      real min_length = 4.0 * (REG_PERIOD > core_period ? REG_PERIOD : core_period) + 0.05;
      watchdog_ns = $realtime + 200000.0;

      for (int start = 0; start < 3; start++)
         for (int step = -60; step <= 60; step++) begin
            real         offset   = 0.05 * step;
            real         rise_time;
            real         fall_time;
            real         ack_time;
            longint      rises;
            bit          ack_at_fall;
            logic [31:0] rdata;
            logic [31:0] status;
            logic [31:0] control;
            bit          acked;

            // Lead-in, ending just after a clk_reg edge
            if (start == 0) begin
               register_write(ADDR_REG_STATUS, 32'd1);
               register_expect(ADDR_REG_STATUS, 32'd0, "REG_STATUS after the clear of ABORT");
               register_write(ADDR_REG_STATUS, 32'd1);
               #(0.4);
            end
            else begin
               cycles(20);
               if (start == 1)
                  reg_reset_pulse(min_length);
               else
                  fork
                     core_reset_pulse(min_length);
                     begin
                        #(2.4);
                        reg_reset_pulse(min_length);
                     end
                  join
               repeat (4)
                  @(posedge bus.clk_reg);
               #(reg_drive);
            end

            // The access and the reset
            fork
               begin
                  if (offset < 0.0)
                     #(-offset);
                  rise_time = $realtime;
                  reg_access(1'b1, ADDR_CONTROL, 32'd1, rdata, acked, 1'b0, 1'b0, 1'b1);
               end
               begin
                  if (offset > 0.0)
                     #(offset);
                  core_reset_pulse(min_length);
               end
            join
            fall_time   = core_fall_time;
            ack_time    = last_ack_time;
            ack_at_fall = acked && ack_time <= fall_time;

            // No second reg_ack while the request stays low, long enough
            // for the access to be carried to clk_core again after the reset
            rises = ack_rises;
            repeat (24)
               @(posedge bus.clk_reg);
            if (ack_rises != rises)
               fail($sformatf("reg_abort start %0d offset %0.2f ns: reg_ack rose again after the access had ended",
                              start, offset));

            ctrl_expect  = 2;
            abort_expect = 2;
            register_read(ADDR_REG_STATUS, status);
            register_read(ADDR_CONTROL, control);
            $display("reg_abort: start %0d offset %0.2f ns, reset %0.3f ns after reg_req: acked %0d, reg_ack %0.1f ns after the reset, REG_STATUS %08h CONTROL %08h",
                     start, offset, fall_time - rise_time, acked, ack_time - fall_time, status, control);
            abort_cases++;
            if (!acked)
               fail($sformatf("reg_abort start %0d offset %0.2f ns: the access got no reg_ack", start, offset));
            if (fall_time < rise_time) begin
               if (!(status[0] == 1'b1 && control == 32'd0) && !(status[0] == 1'b0 && control == 32'd1))
                  fail($sformatf("reg_abort start %0d offset %0.2f ns: REG_STATUS %08h with CONTROL %08h, neither performed nor aborted",
                                 start, offset, status, control));
            end
            else begin
               if (!ack_at_fall && status[0] != 1'b1)
                  fail($sformatf("reg_abort start %0d offset %0.2f ns: reg_ack had not risen when rst_core_n fell, but REG_STATUS.ABORT is 0 (reg_ack %0.1f ns after the reset)",
                                 start, offset, ack_time - fall_time));
               if (control != 32'd0)
                  fail($sformatf("reg_abort start %0d offset %0.2f ns: CONTROL %08h after the reset, the cut write was performed",
                                 start, offset, control));
            end
            if (status[0])
               abort_count++;

            // Clean state for the next case
            if (control != 32'd0)
               register_write(ADDR_CONTROL, 32'd0);
            ctrl_expect  = 0;
            abort_expect = int'(status[0]);
            if (start != 0 && status[0])
               register_write(ADDR_REG_STATUS, 32'd1);
         end
      $display("reg_abort: %0d of %0d accesses ended as an abort", abort_count, abort_cases);

      // Requests raised after rst_core_n falls. Up to four clk_core cycles
      // and two clk_reg cycles after the fall (taken as their sum) the access
      // may end as an abort or be performed after the reset. A later one
      // waits and is performed. Steps 0 to 24 raise the request 0.3 to
      // 24.3 ns into a reset of 40 ns. Steps 25 to 84 let the reset fall 0.5
      // to 15.25 ns after the previous reg_ack rises, and raise the request
      // 0.4 ns after that reg_ack is seen low.
      for (int step = 0; step <= 84; step++) begin
         real         delay  = 0.3 + 1.0 * step;
         real         window = 4.0 * core_period + 2.0 * REG_PERIOD;
         real         lead   = REG_PERIOD * (1 + $rtoi(delay / REG_PERIOD)) + reg_drive;
         real         fall_time;
         real         rise_time;
         real         ack_time;
         longint      rises;
         logic [31:0] rdata;
         logic [31:0] status;
         logic [31:0] control;
         bit          acked;
         bit          performed;
         bit          aborted;

         cycles(20);
         if (step <= 24) begin
            @(posedge bus.clk_reg);
            fork
               begin
                  #(lead - delay);
                  core_reset_pulse(40.0);
               end
               begin
                  #(lead);
                  rise_time = $realtime;
                  reg_access(1'b1, ADDR_CONTROL, 32'd1, rdata, acked, 1'b0, 1'b0, 1'b1);
               end
            join
         end
         else begin
            delay = 0.5 + 0.25 * (step - 25);
            fork
               begin
                  register_write(ADDR_REG_STATUS, 32'd1);
                  #(0.4);
                  rise_time = $realtime;
                  reg_access(1'b1, ADDR_CONTROL, 32'd1, rdata, acked, 1'b0, 1'b0, 1'b1);
               end
               begin
                  @(posedge out.reg_ack);
                  #(delay);
                  core_reset_pulse(min_length);
               end
            join
         end
         fall_time = core_fall_time;
         ack_time  = last_ack_time;
         rises     = ack_rises;
         repeat (24)
            @(posedge bus.clk_reg);
         if (ack_rises != rises)
            fail($sformatf("reg_abort request %0.1f ns after the fall of rst_core_n: reg_ack rose again after the access had ended",
                           rise_time - fall_time));

         ctrl_expect  = 2;
         abort_expect = 2;
         register_read(ADDR_REG_STATUS, status);
         register_read(ADDR_CONTROL, control);
         $display("reg_abort: request %0.3f ns after the fall of rst_core_n: acked %0d, reg_ack %0.1f ns after the fall, REG_STATUS %08h CONTROL %08h",
                  rise_time - fall_time, acked, ack_time - fall_time, status, control);
         performed = control == 32'd1 && status[0] == 1'b0;
         aborted   = control == 32'd0 && status[0] == 1'b1;
         if (!acked)
            fail($sformatf("reg_abort request %0.1f ns after the fall of rst_core_n: the access got no reg_ack",
                           rise_time - fall_time));
         if (rise_time - fall_time < window && !performed && !aborted)
            fail($sformatf("reg_abort request %0.1f ns after the fall of rst_core_n: REG_STATUS %08h with CONTROL %08h, neither performed nor aborted",
                           rise_time - fall_time, status, control));
         if (rise_time - fall_time >= window && !performed)
            fail($sformatf("reg_abort request %0.1f ns after the fall of rst_core_n: REG_STATUS %08h with CONTROL %08h, the access was not performed after the reset",
                           rise_time - fall_time, status, control));

         if (control != 32'd0)
            register_write(ADDR_CONTROL, 32'd0);
         ctrl_expect  = 0;
         abort_expect = int'(status[0]);
         if (status[0])
            register_write(ADDR_REG_STATUS, 32'd1);
      end
   endtask

   // =========================================================================
   // backtoback, a descriptor offered at every edge
   // =========================================================================

   // Fibers A k and B k share one first-level map with per_class chunks in
   // every class. Equal chunk maps give every chunk pair one word of all its
   // values, window maps a few matches.
   function void load_twin_fibers(int k, int base, int per_class, bit equal_maps);
      logic [127:0] map  = '0;
      int           rank [4] = '{0, 0, 0, 0};
      for (int op = 0; op < 2; op++)
         fiber_place(op, k, base, per_class);
      for (int s = 0; s < 4; s++)
         for (int placed = 0; placed < per_class; ) begin
            int c = 4 * int'(rnd() % 32) + s;
            if (!map[c]) begin
               map[c] = 1'b1;
               placed++;
            end
         end
      for (int c = 0; c < 128; c++)
         if (map[c]) begin
            int          s    = c % 4;
            int          slot = (base + rank[s]) % 256;
            logic [31:0] a_bits;
            logic [31:0] b_bits;
            if (equal_maps) begin
               a_bits = chunk_bits(0, s, slot, c, CM_RANDOM, 1, 8);
               b_bits = a_bits;
            end
            else begin
               a_bits = chunk_bits(0, s, slot, c, CM_WINDOW, 2, 6);
               b_bits = chunk_bits(1, s, slot, c, CM_WINDOW, 2, 6);
            end
            push_slot(0, s, slot, a_bits);
            push_slot(1, s, slot, b_bits);
            rank[s]++;
         end
      for (int op = 0; op < 2; op++) begin
         fib_map[op][k] = map;
         push_map_beat(fib_pair[op][k], map_beat_data(map, fib_half[op][k]));
         fib_mapped[op][k] = 1'b1;
         fib_ready[op][k]  = fills_pushed;
      end
   endfunction

   bit     ready_watch    = 1'b0;
   longint ready_low      = 0;
   longint ready_low_edge = -1;

   task watch_desc_ready();
      while (ready_watch) begin
         @(posedge bus.clk_core);
         if (ready_watch && out.desc_ready !== 1'b1) begin
            if (ready_low == 0)
               ready_low_edge = edge_count;
            ready_low++;
         end
      end
   endtask

   // Descriptors over twin fibers first to last, all queued at once with no
   // fill traffic, so the port offers one at every edge while desc_ready is
   // 1. The rate runs from the first transfer to the last lane word.
   task offer_back_to_back(int count, int first, int last, bit watch, output int rate);
      longint pairs_before = chunk_pairs_total;
      wait_fills(4000);
      cycles(8);
      slice_words_clear();
      desc_first_edge = -1;
      ready_low       = 0;
      ready_watch     = watch;
      if (watch)
         fork
            watch_desc_ready();
         join_none
      for (int i = 0; i < count; i++) begin
         int k = range(first, last);
         push_desc(k, k, int'(rnd() % 8192), int'(rnd() % 16));
      end
      wait_descs(8000);
      wait_words(8000);
      ready_watch = 1'b0;
      rate = rate_per_kcycle(chunk_pairs_total - pairs_before, desc_first_edge, last_word_edge);
      drain(8000);
   endtask

   task test_backtoback();
      int rate;
      int rates [3];
      int per_class [3] = '{2, 4, 8};
      watchdog_ns = $realtime + 60000.0;
      drain(8000);

      // One fiber pair, eight chunk pairs of one word each per slice and
      // descriptor, 56 descriptors from an idle block
      load_twin_fibers(0, 0, 8, 1'b1);
      offer_back_to_back(56, 0, 0, 1'b1, rate);
      $display("backtoback: 56 descriptors taken at edges %0d to %0d, desc_ready low at %0d edges",
               desc_first_edge, desc_last_edge, ready_low);
      if (ready_low != 0)
         fail($sformatf("desc_ready low at %0d edges from edge %0d, with at most 56 descriptors queued",
                        ready_low, ready_low_edge));
      if (desc_last_edge - desc_first_edge != 55)
         fail($sformatf("56 descriptors offered back to back took %0d edges", desc_last_edge - desc_first_edge + 1));
      for (int s = 0; s < SLICES; s++) begin
         $display("backtoback: slice %0d showed %0d words, longest distance between two %0d edges",
                  s, slice_words[s], slice_gap[s]);
         if (slice_words[s] != 448)
            fail($sformatf("slice %0d showed %0d words, 448 expected", s, slice_words[s]));
         if (slice_gap[s] > 2)
            fail($sformatf("slice %0d went %0d edges between two words while it had work queued",
                           s, slice_gap[s]));
      end
      check_counters_idle();

      // Rates over four twin pairs with 8, 16 and 32 matching chunks
      for (int i = 0; i < 3; i++) begin
         for (int k = 1; k <= 4; k++)
            load_twin_fibers(k, 8 + 8 * (k - 1), per_class[i], 1'b0);
         offer_back_to_back(300, 1, 4, 1'b0, rates[i]);
         $display("backtoback: 300 descriptors of %0d matching chunks taken over %0d edges, %0d chunk pairs per 1,000 cycles",
                  4 * per_class[i], desc_last_edge - desc_first_edge + 1, rates[i]);
      end
      check_counters_idle();
      $display("FIGURE backtoback_8_chunk_pairs_per_kcycle %0d", rates[0]);
      $display("FIGURE backtoback_16_chunk_pairs_per_kcycle %0d", rates[1]);
      $display("FIGURE backtoback_chunk_pairs_per_kcycle %0d", rates[2]);
      if (rates[2] < 3800)
         fail($sformatf("back-to-back rate %0d chunk pairs per 1,000 cycles with 32 matching chunks, at least 3,800 required",
                        rates[2]));
   endtask

   // =========================================================================
   // random_rate, sustained rate on random fiber pairs
   // =========================================================================

   // Twelve fibers per operand, each chunk non-empty with probability one
   // half. A class that would need more than its 21 slots is drawn again.
   task test_random_rate();
      longint start_edge;
      real    start_time;
      longint pairs_before = chunk_pairs_total;
      longint words_before;
      longint slice_before [SLICES];
      longint busiest = 0;
      longint pairs;
      int     none [4] = '{-1, -1, -1, -1};
      int     rate;
      watchdog_ns = $realtime + 40000.0;
      drain(8000);
      foreach (slice_before[s])
         slice_before[s] = slice_pairs[s];
      words_before = words_seen;
      register_write(ADDR_CONTROL, 32'd1);

      for (int op = 0; op < 2; op++)
         for (int k = 0; k < 12; k++) begin
            int count [4];
            foreach (count[s]) begin
               count[s] = 32;
               while (count[s] > 21) begin
                  count[s] = 0;
                  repeat (32)
                     count[s] += chance(50);
               end
            end
            fiber_place(op, k, 21 * k, 21);
            fiber_fill(op, k, none, count, CM_WINDOW, 1, 8);
         end
      repeat (250)
         push_random_desc(0, 11, 0, 11);
      wait_fills(6000);
      wait_descs(1000);
      if (words_seen != words_before)
         fail("lane words while CONTROL.HOLD was 1");

      // Measured window
      release_hold(start_edge, start_time);
      drain(8000);
      check_counters_idle();
      pairs = chunk_pairs_total - pairs_before;
      foreach (slice_before[s])
         if (slice_pairs[s] - slice_before[s] > busiest)
            busiest = slice_pairs[s] - slice_before[s];
      rate = rate_per_kcycle(pairs, start_edge, last_word_edge);
      $display("random_rate: %0d chunk pairs from 250 descriptors in %0d cycles, the busiest slice read %0d",
               pairs, last_word_edge - start_edge, busiest);
      $display("FIGURE random_chunk_pairs_per_kcycle %0d", rate);
      $display("FIGURE random_bound_chunk_pairs_per_kcycle %0d", rate_per_kcycle(pairs, 0, busiest));
   endtask
