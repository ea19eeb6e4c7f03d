// ============================================================================
// scu_tb_agents.svh  port drivers, monitors and the register master
// ============================================================================

   // =========================================================================
   // Driver and monitor state
   // =========================================================================

   int     fill_gap_pct        = 0;
   int     desc_gap_pct        = 0;
   int     lane_pct [SLICES]   = '{100, 100, 100, 100};
   bit     hold_through        = 1'b0;
   bit     fill_taken          = 1'b0;
   bit     desc_taken          = 1'b0;
   bit     started             = 1'b0;
   bit     checks_on           = 1'b0;
   real    watchdog_ns         = 100000.0;

   longint since_release       = 0;
   bit     ready_fill_seen     = 1'b0;
   bit     ready_desc_seen     = 1'b0;
   real    core_fall_time      = -1000.0;
   real    last_core_edge_time = -1.0;
   real    last_reg_edge_time  = -1.0;
   longint desc_first_edge     = -1;
   longint desc_last_edge      = -1;

   bit           held      [SLICES];
   logic [7:0]   held_mask [SLICES];
   logic [127:0] held_a    [SLICES];
   logic [127:0] held_b    [SLICES];
   logic [103:0] held_idx  [SLICES];

   // =========================================================================
   // Watchdog and verdict
   // =========================================================================

   task watchdog();
      forever begin
         #(1000.0);
         if ($realtime > watchdog_ns) begin
            $display("BENCH FAIL at %0.3f ns: watchdog, run %s did not finish", $realtime, test_name);
            $finish;
         end
      end
   endtask

   task finish_run();
      $display("checked %0d lane words, %0d chunk pairs and %0d register reads", words_seen,
               chunk_pairs_total, reads_checked);
      $display("FIGURE cycles %0d", edge_count);
      if (errors == 0)
         $display("BENCH PASS");
      else
         $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $finish;
   endtask

   // =========================================================================
   // Fill, descriptor and lane_ready driver
   // =========================================================================

   // A descriptor is offered once the fill beats it needs are taken, or
   // when the last of them will be taken at the coming edge.
   function bit desc_dep_met(longint dep);
      if (fills_done >= dep)
         return 1'b1;
      return fills_done + 1 == dep && bus.fill_valid && out.fill_ready === 1'b1 &&
             fill_queue.size() > 0 && fill_queue[0].index == dep - 1;
   endfunction

   // Inputs change an eighth of a cycle after the edge, so that no input
   // races the edge at which the block samples it, in RTL or in a netlist.
   task port_driver();
      forever begin
         @(posedge bus.clk_core);
         #(core_drive);
         for (int s = 0; s < SLICES; s++)
            bus.lane_ready[s] = chance(lane_pct[s]);
         if (bus.rst_core_n !== 1'b1) begin
            bus.desc_valid = 1'b0;
            continue;
         end

         if (fill_taken) begin
            bus.fill_valid = 1'b0;
            fill_taken     = 1'b0;
         end
         if (!bus.fill_valid) begin
            if (fill_queue.size() > 0 && !chance(fill_gap_pct)) begin
               bus.fill_valid = 1'b1;
               bus.fill_addr  = fill_queue[0].addr;
               bus.fill_data  = fill_queue[0].data;
            end
            else begin
               bus.fill_addr = 12'(rnd());
               bus.fill_data = {rnd128(), rnd128()};
            end
         end

         if (desc_taken) begin
            bus.desc_valid = 1'b0;
            desc_taken     = 1'b0;
         end
         if (!bus.desc_valid) begin
            if (desc_queue.size() > 0 && !chance(desc_gap_pct) && desc_dep_met(desc_queue[0].dep)) begin
               bus.desc_valid = 1'b1;
               bus.desc_data  = desc_queue[0].data;
            end
            else
               bus.desc_data = {rnd(), rnd()};
         end
      end
   endtask

   // =========================================================================
   // clk_core monitor
   // =========================================================================

   function void core_edge();
      edge_count++;
      last_core_edge_time = $realtime;
      if (bus.rst_core_n !== 1'b1) begin
         // No transfer in reset
         if (started && (out.fill_ready !== 1'b0 || out.desc_ready !== 1'b0 || out.lane_valid !== 32'd0))
            fail($sformatf("handshake output up while rst_core_n is low (fill_ready %b desc_ready %b lane_valid %h)",
                           out.fill_ready, out.desc_ready, out.lane_valid));
         for (int s = 0; s < SLICES; s++)
            held[s] = 1'b0;
      end
      else begin
         since_release++;
         if (out.fill_ready === 1'b1)
            ready_fill_seen = 1'b1;
         if (out.desc_ready === 1'b1)
            ready_desc_seen = 1'b1;
         if (since_release == 13 && (!ready_fill_seen || !ready_desc_seen))
            fail($sformatf("fill_ready %b desc_ready %b still low twelve edges after the release of rst_core_n",
                           ready_fill_seen, ready_desc_seen));

         // No unknown control output
         if (checks_on && ($isunknown(out.fill_ready) || $isunknown(out.desc_ready) || $isunknown(out.lane_valid)))
            fail("unknown value on fill_ready, desc_ready or lane_valid");

         if (bus.fill_valid && out.fill_ready === 1'b1) begin
            if (fill_queue.size() == 0 || fill_queue[0].addr != bus.fill_addr || fill_queue[0].data != bus.fill_data)
               bench_error("fill beat on the port is not the head of the fill queue");
            model_fill(bus.fill_addr, bus.fill_data);
            void'(fill_queue.pop_front());
            fills_done++;
            fill_taken = 1'b1;
         end
         if (bus.desc_valid && out.desc_ready === 1'b1) begin
            if (desc_queue.size() == 0 || desc_queue[0].data != bus.desc_data)
               bench_error("descriptor on the port is not the head of the descriptor queue");
            model_descriptor(bus.desc_data);
            void'(desc_queue.pop_front());
            desc_taken = 1'b1;
            if (desc_first_edge < 0)
               desc_first_edge = edge_count;
            desc_last_edge = edge_count;
         end

         for (int s = 0; s < SLICES; s++) begin
            logic [7:0]   mask = out.lane_valid[8 * s +: 8];
            logic [127:0] a    = out.lane_a[128 * s +: 128];
            logic [127:0] b    = out.lane_b[128 * s +: 128];
            logic [103:0] idx  = out.lane_index[104 * s +: 104];

            // Held word unchanged
            if (held[s]) begin
               bit same = (mask == held_mask[s]);
               for (int lane = 0; lane < 8; lane++)
                  if (held_mask[s][lane] &&
                      (a[16 * lane +: 16] != held_a[s][16 * lane +: 16] ||
                       b[16 * lane +: 16] != held_b[s][16 * lane +: 16] ||
                       idx[13 * lane +: 13] != held_idx[s][13 * lane +: 13]))
                     same = 1'b0;
               if (!same)
                  fail($sformatf("slice %0d word changed while lane_ready was low (lanes %08b, were %08b)",
                                 s, mask, held_mask[s]));
            end

            held[s] = 1'b0;
            if (mask != 8'd0) begin
               for (int lane = 0; lane < 8; lane++)
                  if (checks_on && mask[lane] && ($isunknown(a[16 * lane +: 16]) ||
                                                  $isunknown(b[16 * lane +: 16]) ||
                                                  $isunknown(idx[13 * lane +: 13])))
                     fail($sformatf("slice %0d lane %0d valid with unknown contents", s, lane));
               if (bus.lane_ready[s]) begin
                  model_word(s, mask, a, b, idx);
               end
               else begin
                  held[s]      = 1'b1;
                  held_mask[s] = mask;
                  held_a[s]    = a;
                  held_b[s]    = b;
                  held_idx[s]  = idx;
                  cnt_lo[CNT_STALLS]++;
                  cnt_hi[CNT_STALLS]++;
               end
            end
         end
         prune_recent_writes();
      end
   endfunction

   // =========================================================================
   // Resets
   // =========================================================================

   function void core_reset_fall();
      if (started) begin
         bit keep = hold_through && bus.fill_valid && !fill_taken && chance(50);
         core_epoch++;
         core_fall_time = $realtime;
         model_core_reset(bus.fill_valid && !fill_taken, bus.fill_addr, bus.fill_data);
         if (keep) begin
            fill_t head = fill_queue[0];
            fill_queue.delete();
            fill_queue.push_back(head);
         end
         else begin
            fill_queue.delete();
            bus.fill_valid = 1'b0;
         end
         fill_taken     = 1'b0;
         fills_pushed   = fills_done + (keep ? 1 : 0);
         desc_queue.delete();
         bus.desc_valid = 1'b0;
         desc_taken     = 1'b0;
         if (bus.reg_req && !ack_this_request)
            abort_expect = 2;
      end
   endfunction

   function void core_release();
      since_release   = 0;
      ready_fill_seen = 1'b0;
      ready_desc_seen = 1'b0;
   endfunction

   function void reg_reset_fall();
      if (started) begin
         reg_epoch++;
         abort_expect = 0;
         if (reg_busy && !reg_hold_on_reset)
            bus.reg_req = 1'b0;
      end
   endfunction

   // A reset edge is moved off any clock edge that falls at the same
   // instant, where the order of events in the simulator would decide.
   function bit on_clock_edge();
      real    now     = $realtime;
      longint now_ps  = $rtoi(now * 1000.0 + 0.5);
      longint half_ps = $rtoi(core_period * 500.0 + 0.5);
      longint reg_ps  = $rtoi((now - REG_PHASE) * 1000.0 + 0.5);
      return now_ps % half_ps == 0 || reg_ps % $rtoi(REG_PERIOD * 500.0 + 0.5) == 0 ||
             now == last_core_edge_time || now == last_reg_edge_time;
   endfunction

   task off_clock_edge();
      while (on_clock_edge())
         #(0.013);
   endtask

   task core_reset_pulse(real length);
      off_clock_edge();
      bus.rst_core_n = 1'b0;
      core_reset_fall();
      #(length);
      off_clock_edge();
      bus.rst_core_n = 1'b1;
      core_release();
   endtask

   task reg_reset_pulse(real length);
      off_clock_edge();
      bus.rst_reg_n = 1'b0;
      reg_reset_fall();
      #(length);
      off_clock_edge();
      bus.rst_reg_n = 1'b1;
   endtask

   task core_monitor();
      forever begin
         @(posedge bus.clk_core);
         core_edge();
      end
   endtask

   task reg_monitor();
      forever begin
         @(posedge bus.clk_reg);
         reg_edge();
      end
   endtask

   // Both resets start low at time 0 and are released off the clock edges.
   task start_up();
      logic [31:0] id;
      started = 1'b1;
      #(25.3);
      bus.rst_core_n = 1'b1;
      core_release();
      #(2.4);
      bus.rst_reg_n = 1'b1;
      repeat (24)
         @(posedge bus.clk_core);
      checks_on = 1'b1;
      register_read(ADDR_ID, id);
      if (id[31:8] != ID_VALUE[31:8] || id[7:0] < 8'd4 || id[7:0] > 8'd8)
         bench_error($sformatf("ID reads %08h, expected 5c1001LL", id));
      lanes = int'(id[7:0]);
      if (id != ID_VALUE)
         fail($sformatf("ID reads %08h, the specification gives eight lanes in this build (%08h)", id, ID_VALUE));
   endtask

   // =========================================================================
   // Register port monitor
   // =========================================================================

   bit     prev_ack         = 1'b0;
   bit     ack_this_request = 1'b0;
   longint ack_rises        = 0;

   function void reg_edge();
      last_reg_edge_time = $realtime;
      if (bus.rst_reg_n !== 1'b1) begin
         // No acknowledge in reset
         if (started && out.reg_ack !== 1'b0)
            fail("reg_ack up while rst_reg_n is low");
         prev_ack = 1'b0;
      end
      else begin
         if (checks_on && $isunknown(out.reg_ack))
            fail("unknown value on reg_ack");
         if (out.reg_ack === 1'b1 && !prev_ack) begin
            ack_rises++;
            if (bus.reg_req !== 1'b1)
               fail("reg_ack rose while reg_req was low");
            else if (ack_this_request)
               fail("second reg_ack for one request");
            ack_this_request = 1'b1;
            if (bus.reg_write && out.reg_rdata !== 32'd0)
               fail($sformatf("write acknowledged with reg_rdata %08h", out.reg_rdata));
         end
         if (prev_ack && out.reg_ack === 1'b0 && bus.reg_req === 1'b1)
            fail("reg_ack fell while reg_req was still high");
         prev_ack = (out.reg_ack === 1'b1);
      end
   endfunction

   // =========================================================================
   // Register master
   // =========================================================================

   bit     reg_busy           = 1'b0;
   bit     reg_hold_on_reset  = 1'b0;
   longint last_req_edge      = 0;
   real    last_req_time      = 0.0;
   real    last_ack_time      = 0.0;
   int     last_access_cycles = 0;
   int     busy_expect        = 2;

   localparam int SETTLE = 40;

   function int counter_of(logic [15:0] addr);
      return int'(addr[15:2]) - 3;
   endfunction

   function bit is_clearable(logic [15:0] addr);
      return addr[15:2] >= 14'h5 && addr[15:2] <= 14'h8;
   endfunction

   function bit all_complete();
      return desc_queue.size() == 0 && completed_known == accepted;
   endfunction

   // Generic judgement of a read against the model, with counters held to
   // the bounds taken at the rise of reg_req and at reg_ack.
   function void check_read(logic [15:0] addr, logic [31:0] value, longint snap_lo [6],
                            longint snap_hi [6], longint req_edge, bit idle);
      string name = $sformatf("read of %04h", addr);
      case (addr[15:2])
         14'h0:
            if (value != ID_VALUE)
               fail($sformatf("%s (ID) gave %08h", name, value));
         14'h1:
            if (ctrl_expect != 2 && value != 32'(ctrl_expect))
               fail($sformatf("%s (CONTROL) gave %08h, expected %08h", name, value, ctrl_expect));
         14'h2: begin
            if (value[31:9] != '0 || value[7:2] != '0)
               fail($sformatf("%s (STATUS) gave %08h, bits other than 0, 1 and 8 must be 0", name, value));
            if (illegal_expect != 2 && illegal_edge < req_edge - SETTLE && value[0] != illegal_expect[0])
               fail($sformatf("%s (STATUS) FILL_ILLEGAL is %0d, expected %0d", name, value[0], illegal_expect));
            if (reserved_expect != 2 && reserved_edge < req_edge - SETTLE && idle && value[1] != reserved_expect[0])
               fail($sformatf("%s (STATUS) DESC_RESERVED is %0d, expected %0d", name, value[1], reserved_expect));
            if (busy_expect != 2 && value[8] != busy_expect[0])
               fail($sformatf("%s (STATUS) BUSY is %0d, expected %0d", name, value[8], busy_expect));
         end
         14'h3, 14'h4, 14'h5, 14'h6, 14'h7, 14'h8: begin
            int     i    = counter_of(addr);
            longint low  = snap_lo[i];
            longint high = snap_hi[i];
            if (idle && (i == CNT_COMPLETED || i == CNT_CHUNKS))
               low = high;
            if (cnt_known[i] && (longint'(value) < low || longint'(value) > high))
               fail($sformatf("%s gave %0d, expected %0d to %0d", name, value, low, high));
            if (i == CNT_COMPLETED) begin
               if (longint'(value) < completed_known)
                  fail($sformatf("DESC_COMPLETED went back from %0d to %0d", completed_known, value));
               else if (longint'(value) <= accepted)
                  completed_known = int'(value);
               cnt_lo[CNT_COMPLETED] = completed_known;
            end
         end
         14'h10: begin
            if (value[31:1] != '0)
               fail($sformatf("%s (REG_STATUS) gave %08h, bits 31:1 must be 0", name, value));
            if (abort_expect != 2 && value[0] != abort_expect[0])
               fail($sformatf("%s (REG_STATUS) ABORT is %0d, expected %0d", name, value[0], abort_expect));
         end
         default:
            if (value != 32'd0)
               fail($sformatf("%s (not a register) gave %08h", name, value));
      endcase
   endfunction

   // One four-phase access. An access that meets a clk_core reset is not
   // judged here (its outcome is open until the caller reads back), and one
   // cut by a clk_reg reset returns with acked at 0. With raise_now the
   // request rises at once, for a caller placed just after the edge at which
   // the previous reg_ack was seen low.
   task reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                   output logic [31:0] rdata, output bit acked, input bit idle = 1'b0,
                   input bit hold_on_reset = 1'b0, input bit raise_now = 1'b0);
      longint snap_lo [6];
      longint snap_hi [6];
      int     core_epoch_start;
      int     reg_epoch_start;
      int     cycles = 0;
      bit     core_hit;
      bit     reg_hit;
      longint req_edge;
      real    now;

      if (!raise_now) begin
         @(posedge bus.clk_reg);
         #(reg_drive);
      end
      while (bus.rst_reg_n !== 1'b1) begin
         @(posedge bus.clk_reg);
         #(reg_drive);
      end
      core_epoch_start = core_epoch;
      reg_epoch_start  = reg_epoch;
      now      = $realtime;
      core_hit = bus.rst_core_n !== 1'b1 && now - core_fall_time < 6.0 * REG_PERIOD;
      reg_busy          = 1'b1;
      reg_hold_on_reset = hold_on_reset;
      bus.reg_write         = write;
      bus.reg_addr          = addr;
      bus.reg_wdata         = wdata;
      ack_this_request  = 1'b0;
      bus.reg_req           = 1'b1;
      req_edge          = edge_count;
      last_req_edge     = edge_count;
      last_req_time     = $realtime;
      for (int i = 0; i < 6; i++)
         snap_lo[i] = cnt_lo[i];
      if (write && is_clearable(addr))
         cnt_hi[counter_of(addr)] = 0;
      acked = 1'b0;
      rdata = 32'd0;

      // Wait for reg_ack
      forever begin
         @(posedge bus.clk_reg);
         cycles++;
         if (reg_epoch != reg_epoch_start)
            break;
         if (bus.rst_reg_n === 1'b1 && out.reg_ack === 1'b1) begin
            acked         = 1'b1;
            rdata         = out.reg_rdata;
            last_ack_time = $realtime;
            for (int i = 0; i < 6; i++)
               snap_hi[i] = cnt_hi[i];
            break;
         end
         if (cycles > 400) begin
            fail($sformatf("no reg_ack for the access to %04h", addr));
            break;
         end
      end
      if (core_epoch != core_epoch_start)
         core_hit = 1'b1;

      // Handshake end, or the reset path
      if (acked) begin
         #(reg_drive);
         bus.reg_req   = 1'b0;
         bus.reg_write = rnd() % 2 == 0;
         bus.reg_addr  = 16'(rnd());
         bus.reg_wdata = rnd();
         forever begin
            @(posedge bus.clk_reg);
            cycles++;
            if (out.reg_ack !== 1'b1 || reg_epoch != reg_epoch_start)
               break;
            if (cycles > 800) begin
               fail($sformatf("reg_ack stayed up after the access to %04h", addr));
               break;
            end
         end
      end
      else if (reg_epoch != reg_epoch_start && hold_on_reset) begin
         longint rises = ack_rises;
         // The request stays up well past the release synchronizer and one
         // whole access, so that an access started again would be seen.
         while (bus.rst_reg_n !== 1'b1)
            @(posedge bus.clk_reg);
         repeat (24)
            @(posedge bus.clk_reg);
         if (ack_rises != rises)
            fail("a request held across a clk_reg reset was acknowledged");
         #(reg_drive);
         bus.reg_req = 1'b0;
         @(posedge bus.clk_reg);
      end
      else begin
         bus.reg_req = 1'b0;
      end
      reg_busy           = 1'b0;
      last_access_cycles = cycles;
      reg_hit            = reg_epoch != reg_epoch_start;

      // Model effects
      if (reg_hit) begin
         if (write && is_clearable(addr))
            cnt_known[counter_of(addr)] = 1'b0;
         if (write && addr[15:2] == 14'h1)
            ctrl_expect = 2;
         if (write && addr[15:2] == 14'h2)
            illegal_expect = 2;
      end
      else if (core_hit) begin
         if (write && is_clearable(addr))
            cnt_known[counter_of(addr)] = 1'b0;
         if (write && addr[15:2] == 14'h1)
            ctrl_expect = 2;
         abort_expect = 2;
      end
      else if (acked && write) begin
         if (is_clearable(addr)) begin
            int i = counter_of(addr);
            cnt_lo[i]    = 0;
            cnt_known[i] = i != CNT_CHUNKS || (all_complete() && expected_left() == 0);
         end
         case (addr[15:2])
            14'h1: ctrl_expect = int'(wdata[0]);
            14'h2: begin
               if (wdata[0])
                  illegal_expect = (illegal_edge >= req_edge - SETTLE) ? 2 : 0;
               if (wdata[1])
                  reserved_expect = (reserved_edge >= req_edge - SETTLE || !all_complete()) ? 2 : 0;
            end
            14'h10:
               if (wdata[0])
                  abort_expect = 0;
            default: ;
         endcase
      end
      else if (acked && checks_on) begin
         reads_checked++;
         check_read(addr, rdata, snap_lo, snap_hi, req_edge, idle);
      end
   endtask

   task register_read(input logic [15:0] addr, output logic [31:0] value, input bit idle = 1'b0);
      bit acked;
      reg_access(1'b0, addr, 32'd0, value, acked, idle);
   endtask

   task register_write(input logic [15:0] addr, input logic [31:0] value);
      logic [31:0] rdata;
      bit          acked;
      reg_access(1'b1, addr, value, rdata, acked);
   endtask

   task register_expect(input logic [15:0] addr, input logic [31:0] want, input string what);
      logic [31:0] value;
      bit          acked;
      reg_access(1'b0, addr, 32'd0, value, acked);
      if (value != want)
         fail($sformatf("%s: read of %04h gave %08h, expected %08h", what, addr, value, want));
   endtask
