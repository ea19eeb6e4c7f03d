// ============================================================================
// scu_tb_pkg.sv  testbench class with its model and runs
// ============================================================================

`timescale 1ns/1ps

package scu_tb_pkg;

   // The bench lives in a class because the simulator makes each method a
   // function of its own, while it copies a module's tasks into every place
   // that calls them.
   class scu_bench;

      localparam int  SLICES     = 4;
      localparam real REG_PERIOD = 5.0;
      localparam real REG_PHASE  = 0.317;

      virtual scu_tb_if     bus;
      virtual scu_tb_out_if out;

      real   core_period = 0.9375;
      real   core_drive  = 0.1;
      real   reg_drive   = 0.5;
      string test_name   = "workload";
      int    seed        = 1;
      int    lanes       = 8;

      `include "scu_tb_model.svh"
      `include "scu_tb_agents.svh"
      `include "scu_tb_traffic.svh"
      `include "scu_tb_tests.svh"

      function new(virtual scu_tb_if bus, virtual scu_tb_out_if out);
         this.bus = bus;
         this.out = out;
      endfunction

      // One run may chain several tests (+test=rotate,backtoback), because
      // sign-off takes at most twelve runs.
      task run();
         string tests [$];
         int    from = 0;
         void'($value$plusargs("test=%s", test_name));
         for (int i = 0; i <= test_name.len(); i++)
            if (i == test_name.len() || test_name[i] == ",") begin
               tests.push_back(test_name.substr(from, i - 1));
               from = i + 1;
            end
         void'($value$plusargs("seed=%d", seed));
         void'($value$plusargs("period_ns=%f", core_period));
         core_drive = core_period / 8.0;
         rng_seed(seed);
         model_init();
         $display("run %s seed %0d clk_core period %0.4f ns", test_name, seed, core_period);
         fork
            watchdog();
            core_monitor();
            reg_monitor();
            port_driver();
         join_none
         start_up();
         foreach (tests[i])
            case (tests[i])
               "workload":    test_workload();
               "rotate":      test_rotate();
               "mapburst":    test_mapburst();
               "lanes":       test_lanes();
               "reuse":       test_reuse();
               "core_reset":  test_core_reset();
               "reg_reset":   test_reg_reset();
               "min_reset":   test_min_reset();
               "illegal":     test_illegal();
               "registers":   test_registers();
               "edges":       test_edges();
               "random":      test_random();
               "reg_abort":   test_reg_abort();
               "backtoback":  test_backtoback();
               "random_rate": test_random_rate();
               default:       fail($sformatf("unknown test %s", tests[i]));
            endcase
         finish_run();
      endtask

   endclass

endpackage
