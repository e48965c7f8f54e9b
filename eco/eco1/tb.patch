diff -ruN a/tb/tb_andrias_lpm.sv b/tb/tb_andrias_lpm.sv
--- a/tb/tb_andrias_lpm.sv
+++ b/tb/tb_andrias_lpm.sv
@@ -1,7 +1,7 @@
 module tb_andrias_lpm;
   timeunit 1ns;
   timeprecision 1ps;
-  import tb_lpm_tests::*;
+  import tb_lpm_irq_tests::*;
 
   // CLOCKS
   real  clk_period = 0.909;
@@ -78,7 +78,7 @@
 
   // TESTS
   initial begin
-    lpm_tests tests;
+    lpm_irq_tests tests;
     string name;
     name = "workload";
     void'($value$plusargs("test=%s", name));
diff -ruN a/tb/tb_lpm_bench.sv b/tb/tb_lpm_bench.sv
--- a/tb/tb_lpm_bench.sv
+++ b/tb/tb_lpm_bench.sv
@@ -14,7 +14,7 @@
   localparam bit [11:0] REG_RSP_POP = 12'h028;
   localparam bit [11:0] REG_IRQ_ENABLE = 12'h030;
   localparam bit [11:0] REG_IRQ_STATUS = 12'h034;
-  localparam bit [31:0] ID_VALUE = 32'h4C50_4D01;
+  localparam bit [31:0] ID_VALUE = 32'h4C50_4D02;
 
   // OPCODES AND STATUS
   localparam bit [3:0] OP_INSERT = 4'd1;
diff -ruN a/tb/tb_lpm_irq_tests.sv b/tb/tb_lpm_irq_tests.sv
--- /dev/null
+++ b/tb/tb_lpm_irq_tests.sv
@@ -0,0 +1,1152 @@
+package tb_lpm_irq_tests;
+  timeunit 1ns;
+  timeprecision 1ps;
+  import tb_lpm_scoreboard::*;
+  import tb_lpm_bench::*;
+  import tb_lpm_tests::*;
+
+  // LOOKUP-ERROR INTERRUPT
+  // IRQ_STATUS and IRQ_ENABLE bit 2. The bit is set within SET_BOUND hclk
+  // edges of the clk edge at which a result leaves with result_error, and a
+  // write of 1 clears it, the set winning at one edge.
+  localparam bit [31:0] LOOKUP_ERROR = 32'h4;
+  localparam int SET_BOUND = 8;
+  localparam int HISTORY = 256;         // hclk edges the monitor keeps
+  localparam int STRETCH = 16;          // hclk cycles that the fabric reset is stretched
+  localparam bit [7:0] ERROR_VRF = 8'd5;
+  localparam int DEEP_LEVEL = 5;
+
+  typedef struct {
+    realtime leave;        // clk edge at which the result left
+    int      first_edge;   // number of the first hclk edge after it
+    bit      exempt;       // near a reset: the specification drops it or lets the reset clear it
+  } error_result_t;
+
+  class lpm_irq_tests extends lpm_tests;
+
+    // KEYS
+    // The root entry of nibble 14 of VRF 5 and the level-5 entry on the path of
+    // host 3 hold two flipped bits each; keys through them return result_error.
+    bit [31:0] root_error_address = 32'hE123_4567;
+    bit [31:0] deep_error_address;
+    bit [31:0] good_addresses[$];
+    bit        saved_valid = 0;
+    bit        saved_banks[8];
+    bit [10:0] saved_words[8];
+    bit [38:0] saved_entries[8];
+    bit [38:0] saved_root;
+    bit [10:0] root_word;
+    int        keys_scheduled = 0;
+
+    // MONITOR
+    // The monitor follows the ports: the clk edge of every error result, and
+    // at every hclk edge the clears (data phases of writes of 1 to bit 2 of
+    // IRQ_STATUS), IRQ_ENABLE bit 2 as written, and LOOKUP_ERROR as the edge
+    // leaves it, seen through irq one cycle later while IRQ_ENABLE is 4, and
+    // through reads of IRQ_STATUS.
+    bit        monitor_on = 0;
+    bit        watch = 0;              // irq shows the bit (IRQ_ENABLE is 4)
+    bit        quiet = 0;              // a reset is near: edge rules wait
+    realtime   exempt_from = -1.0;     // errors in this window are not held to the bound
+    realtime   exempt_to = -1.0;
+    realtime   last_clk_edge = 0;
+    int        hclk_edges = 0;
+    realtime   edge_time[HISTORY];
+    bit        edge_clear[HISTORY];
+    bit        edge_quiet[HISTORY];
+    bit        edge_enable[HISTORY];
+    bit        edge_reset[HISTORY];
+    int        edge_bit[HISTORY];      // 0, 1, or -1 when not seen
+    int        edge_read[HISTORY];     // IRQ_STATUS bit 2 read with its address phase at the edge, or -1
+    bit        enable_state = 0;
+    error_result_t recent[$];
+    error_result_t trial_errors[$];
+    realtime   last_clear_time = -1.0;
+    int        clears = 0;
+
+    // statistics of the monitor
+    int        error_results = 0;
+    int        bound_checked = 0;
+    int        bound_unchecked = 0;
+    int        bound_failures = 0;
+    int        step_checked = 0;
+    int        step_failures = 0;
+    int        rises = 0;
+    int        read_checked = 0;
+    int        disagreements = 0;
+    int        read_lagged = 0;
+    int        delay_max = 0;
+    int        delay_count = 0;
+    int        delay_histogram[SET_BOUND + 1];
+
+    function new(virtual tb_lpm_if vif, real clk_period, real hclk_period);
+      super.new(vif, clk_period, hclk_period);
+    endfunction
+
+    task run(string name);
+      real limit_us;
+      if (name != "irq" && name != "irq_reset") begin
+        super.run(name);
+        return;
+      end
+      test = name;
+      $display("RUN test=%s clk %0.3f ns hclk %0.3f ns", test, clk_period, hclk_period);
+      // a run that hangs stops at about twice its normal length
+      limit_us = (name == "irq") ? 80.0 : 150.0;
+      void'($value$plusargs("watchdog_us=%f", limit_us));
+      fork
+        begin
+          #(limit_us * 1000.0);
+          $display("ERROR watchdog: run still going after %0.0f us of simulated time", limit_us);
+          $display("BENCH FAIL");
+          $finish;
+        end
+      join_none
+      if (name == "irq")
+        test_irq();
+      else
+        test_irq_reset();
+    endtask
+
+    // MONITOR PROCESSES
+    task monitor_clk();
+      forever begin
+        @(posedge vif.clk);
+        last_clk_edge = $realtime;
+        @(negedge vif.clk);
+        if (monitor_on && vif.result_valid_pin === 1'b1 && vif.result_error_pin === 1'b1)
+          record_error(last_clk_edge);
+      end
+    endtask
+
+    function void record_error(realtime leave);
+      error_result_t item;
+      item.leave = leave;
+      item.first_edge = (edge_time[hclk_edges % HISTORY] > leave) ? hclk_edges : hclk_edges + 1;
+      item.exempt = exempt_from >= 0.0 && leave >= exempt_from && (exempt_to < 0.0 || leave <= exempt_to);
+      recent.push_back(item);
+      trial_errors.push_back(item);
+      error_results++;
+    endfunction
+
+    // AHB pins at each rising edge of hclk: inputs are staged at the falling
+    // edge, and hreadyout, hresp and hrdata are the bench's samples of the
+    // cycle that ends at this edge
+    task monitor_hclk();
+      bit        data_phase;
+      bit        data_write;
+      bit [11:0] data_address;
+      int        slot;
+      data_phase = 0;
+      data_write = 0;
+      data_address = 0;
+      forever begin
+        @(posedge vif.hclk);
+        hclk_edges++;
+        slot = hclk_edges % HISTORY;
+        edge_time[slot] = $realtime;
+        edge_clear[slot] = 0;
+        edge_quiet[slot] = quiet;
+        edge_reset[slot] = !vif.hresetn_pin;
+        edge_bit[slot] = -1;
+        edge_read[slot] = -1;
+        if (!vif.hresetn_pin) begin
+          enable_state = 0;
+          data_phase = 0;
+        end else if (data_phase && vif.hreadyout) begin
+          data_phase = 0;
+          if (!vif.hresp) begin
+            if (data_write && data_address == REG_IRQ_STATUS && vif.hwdata_pin[2]) begin
+              edge_clear[slot] = 1;
+              last_clear_time = $realtime;
+              clears++;
+            end
+            if (data_write && data_address == REG_IRQ_ENABLE)
+              enable_state = vif.hwdata_pin[2];
+            if (!data_write && data_address == REG_IRQ_STATUS && monitor_on)
+              edge_read[(hclk_edges - 1) % HISTORY] = int'(vif.hrdata[2]);
+          end
+        end
+        edge_enable[slot] = enable_state;
+        if (vif.hresetn_pin && vif.hsel_pin && vif.htrans_pin[1] && vif.hreadyout && !vif.other_stall_pin) begin
+          data_phase = 1;
+          data_write = vif.hwrite_pin;
+          data_address = vif.haddr_pin;
+        end
+      end
+    endtask
+
+    // irq after edge e is LOOKUP_ERROR and IRQ_ENABLE bit 2 after edge e - 1
+    // (bits 0 and 1 of IRQ_ENABLE are 0 while watch is set)
+    task monitor_irq();
+      int e;
+      forever begin
+        @(negedge vif.hclk);
+        e = hclk_edges;
+        if (monitor_on && e > 3) begin
+          if (watch && edge_enable[(e - 1) % HISTORY] && !edge_reset[e % HISTORY] && !edge_reset[(e - 1) % HISTORY])
+            edge_bit[(e - 1) % HISTORY] = int'(vif.irq_pin === 1'b1);
+          compare_read(e - 1);
+          evaluate(e - 1);
+        end
+      end
+    endtask
+
+    // A read of IRQ_STATUS returns bit 2 as the edge that ends its address
+    // phase leaves it when that edge ends a write of 1 to it (a read right
+    // behind a clear). The specification gives no edge for other reads: such a
+    // read may return the bit from before or after that edge. Where irq does
+    // not show the bit, the read stands for it.
+    function void compare_read(int x);
+      int slot;
+      int read_value;
+      int previous_bit;
+      slot = x % HISTORY;
+      read_value = edge_read[slot];
+      previous_bit = edge_bit[(x - 1) % HISTORY];
+      if (read_value < 0)
+        return;
+      if (edge_bit[slot] < 0) begin
+        edge_bit[slot] = read_value;
+        return;
+      end
+      read_checked++;
+      if (read_value == edge_bit[slot])
+        return;
+      if (!edge_clear[slot] && previous_bit == read_value) begin
+        read_lagged++;
+        return;
+      end
+      disagreements++;
+      report($sformatf("IRQ_STATUS read at the hclk edge at %0.3f ns returned %0d; irq shows %0d after it and %0d before (clear at the edge %0b)",
+                       edge_time[slot], read_value, edge_bit[slot], previous_bit, edge_clear[slot]));
+    endfunction
+
+    // Whether an error result may set the bit at edge x: its result left
+    // before edge x, and x is at most its eighth edge
+    function bit possible_set(int x);
+      foreach (recent[i])
+        if (recent[i].first_edge <= x && x <= recent[i].first_edge + SET_BOUND - 1)
+          return 1;
+      return 0;
+    endfunction
+
+    function void evaluate(int x);
+      int slot;
+      int previous_bit;
+      int this_bit;
+      bit possible;
+      slot = x % HISTORY;
+      this_bit = edge_bit[slot];
+      previous_bit = edge_bit[(x - 1) % HISTORY];
+      possible = possible_set(x);
+      // Rules at one edge: a rise needs an error result in the eight edges
+      // previous_bit, a write of 1 clears unless such a set meets it, and the bit
+      // falls only at a write of 1
+      if (this_bit >= 0 && previous_bit >= 0 && !edge_quiet[slot] && !edge_quiet[(x - 1) % HISTORY] &&
+          !edge_reset[slot] && !edge_reset[(x - 1) % HISTORY]) begin
+        step_checked++;
+        if (this_bit == 1 && previous_bit == 0) begin
+          rises++;
+          if (!possible) begin
+            step_failures++;
+            report($sformatf("LOOKUP_ERROR set at the hclk edge at %0.3f ns with no error result in the %0d edges previous_bit",
+                             edge_time[slot], SET_BOUND));
+          end
+        end
+        if (this_bit == 1 && previous_bit == 1 && edge_clear[slot] && !possible) begin
+          step_failures++;
+          report($sformatf("a write of 1 to IRQ_STATUS bit 2 ending at %0.3f ns did not clear LOOKUP_ERROR",
+                           edge_time[slot]));
+        end
+        if (this_bit == 0 && previous_bit == 1 && !edge_clear[slot]) begin
+          step_failures++;
+          report($sformatf("LOOKUP_ERROR fell at the hclk edge at %0.3f ns with no write of 1 and no reset",
+                           edge_time[slot]));
+        end
+      end
+      // The bound: every error result is in the bit by its eighth edge
+      foreach (recent[i])
+        if (recent[i].first_edge + SET_BOUND - 1 == x && !recent[i].exempt)
+          check_bound(recent[i]);
+      while (recent.size() > 0 && recent[0].first_edge + SET_BOUND - 1 <= x)
+        void'(recent.pop_front());
+    endfunction
+
+    function void check_bound(error_result_t item);
+      int found;
+      bit unknown;
+      int value;
+      found = -1;
+      unknown = 0;
+      for (int s = item.first_edge; s < item.first_edge + SET_BOUND; s++) begin
+        value = edge_bit[s % HISTORY];
+        if (value == 1 && found < 0)
+          found = s;
+        if (value < 0 || edge_reset[s % HISTORY])
+          unknown = 1;
+      end
+      if (found >= 0) begin
+        bound_checked++;
+        // the delay of a set seen from a cleared bit
+        if (edge_bit[(item.first_edge - 1) % HISTORY] == 0) begin
+          delay_count++;
+          delay_histogram[found - item.first_edge + 1]++;
+          if (found - item.first_edge + 1 > delay_max)
+            delay_max = found - item.first_edge + 1;
+        end
+      end else if (unknown) begin
+        bound_unchecked++;
+      end else begin
+        bound_failures++;
+        report($sformatf("error result at %0.3f ns not in LOOKUP_ERROR by the %0dth hclk edge after it (%0.3f ns)",
+                         item.leave, SET_BOUND, edge_time[(item.first_edge + SET_BOUND - 1) % HISTORY]));
+      end
+    endfunction
+
+    task start_monitor();
+      foreach (edge_bit[i]) begin
+        edge_bit[i] = -1;
+        edge_read[i] = -1;
+        edge_quiet[i] = 1;
+        edge_reset[i] = 0;
+        edge_enable[i] = 0;
+        edge_clear[i] = 0;
+        edge_time[i] = 0;
+      end
+      fork
+        monitor_clk();
+        monitor_hclk();
+        monitor_irq();
+      join_none
+      repeat (4) @(posedge vif.hclk);
+      monitor_on = 1;
+    endtask
+
+    // KEYS
+    // A key whose result leaves at the first clk edge after the given time,
+    // or one cycle later when key_ready is low at its acceptance. A key
+    // handed to the port just after edge q is offered from edge q + 1, taken
+    // at q + 2 and leaves at q + 14.
+    task key_at(realtime leave_after, bit error, bit [31:0] address);
+      forever begin
+        @(posedge vif.clk);
+        if ($realtime + 14.0 * clk_period > leave_after)
+          break;
+      end
+      #(clk_period / 4.0);
+      if (error)
+        lookup.send(ERROR_VRF, address, 0, 1, 0);
+      else
+        lookup.send_checked(ERROR_VRF, address);
+    endtask
+
+    task schedule_key(realtime leave_after, bit error, bit [31:0] address);
+      keys_scheduled++;
+      fork
+        begin
+          key_at(leave_after, error, address);
+          keys_scheduled--;
+        end
+      join_none
+    endtask
+
+    function bit [31:0] error_address(int index);
+      return (index % 3 == 2) ? deep_error_address : root_error_address;
+    endfunction
+
+    function bit [31:0] good_address();
+      return good_addresses[$urandom_range(good_addresses.size() - 1)];
+    endfunction
+
+    task wait_keys();
+      while (keys_scheduled > 0)
+        @(posedge vif.clk);
+      lookup.drain();
+    endtask
+
+    // TABLE
+    // VRF 5: a default route and eight host routes with their covers. The
+    // root entry of nibble 14 and the level-5 entry on host 3's path get two
+    // flipped bits by WRITE_RAW.
+    task setup_error_paths(string name);
+      int depth;
+      bit [38:0] word;
+      bit ok;
+      lookup.addresses.delete();
+      build_host_table(ERROR_VRF, 8, 20'h500);
+      deep_error_address = host_address(3);
+      good_addresses.delete();
+      for (int i = 0; i < 8; i++)
+        if (i != 3)
+          good_addresses.push_back(host_address(i));
+      good_addresses.push_back(32'h9000_0001);
+      good_addresses.push_back(32'hC0A8_0101);
+      good_addresses.push_back(host_address(5) ^ 32'h0000_0100);
+      walk(ERROR_VRF, deep_error_address, saved_banks, saved_words, saved_entries, depth);
+      ok = depth == 7;
+      root_word = {ERROR_VRF[6:0], nibble_of(root_error_address, 0)};
+      read_entry(0, ERROR_VRF[7], root_word, saved_root);
+      saved_valid = 1;
+      run_command(write_raw_command(0, ERROR_VRF[7], root_word, saved_root ^ 39'h00_0010_0008));
+      run_command(write_raw_command(DEEP_LEVEL, saved_banks[DEEP_LEVEL], saved_words[DEEP_LEVEL],
+                                    saved_entries[DEEP_LEVEL] ^ 39'h04_0000_0200));
+      read_entry(0, ERROR_VRF[7], root_word, word);
+      ok = ok && word == (saved_root ^ 39'h00_0010_0008);
+      // each error key errs, and the keys beside them do not
+      lookup.send(ERROR_VRF, root_error_address, 0, 1, 0);
+      lookup.send(ERROR_VRF, deep_error_address, 0, 1, 0);
+      foreach (good_addresses[i])
+        lookup.send_checked(ERROR_VRF, good_addresses[i]);
+      lookup.drain();
+      check(ok && lookup.errors == 0, name, $sformatf("path depth %0d, %0d lookup errors", depth, lookup.errors));
+    endtask
+
+    task repair_error_paths();
+      if (!saved_valid)
+        return;
+      run_command(write_raw_command(0, ERROR_VRF[7], root_word, saved_root));
+      run_command(write_raw_command(DEEP_LEVEL, saved_banks[DEEP_LEVEL], saved_words[DEEP_LEVEL],
+                                    saved_entries[DEEP_LEVEL]));
+      saved_valid = 0;
+    endtask
+
+    task read_bit(output int value);
+      bit [31:0] data;
+      bus_read(REG_IRQ_STATUS, data);
+      value = int'(data[2]);
+    endtask
+
+    // Clears the bit with no error in flight, and sees it read 0
+    task clear_bit();
+      int value;
+      wait_keys();
+      idle_hclk(SET_BOUND + 2);
+      bus_write(REG_IRQ_STATUS, LOOKUP_ERROR);
+      read_bit(value);
+      if (value != 0)
+        report("LOOKUP_ERROR reads 1 after a clear with no error in flight");
+    endtask
+
+    task watch_on();
+      bus_write(REG_IRQ_ENABLE, LOOKUP_ERROR);
+      idle_hclk(2);
+      watch = 1;
+    endtask
+
+    // Every run prints what the monitor saw, and its checks
+    task monitor_summary(int minimum_bound, int minimum_rises);
+      string text;
+      text = "";
+      for (int i = 1; i <= SET_BOUND; i++)
+        text = {text, $sformatf(" %0d:%0d", i, delay_histogram[i])};
+      $display("NOTE monitor: %0d error results, %0d held to the bound, %0d in windows the bound skips (reset, unseen), %0d edge steps, %0d rises, %0d clears, %0d IRQ_STATUS reads compared with irq (%0d returned the bit from before a set at their edge)",
+               error_results, bound_checked, bound_unchecked, step_checked, rises, clears, read_checked, read_lagged);
+      $display("NOTE set delay in hclk edges from a cleared bit (edge:count):%s, over %0d errors", text, delay_count);
+      $display("FIGURE lookup_error_set_edges_max %0d", delay_max);
+      check(bound_failures == 0 && bound_checked >= minimum_bound, "E3 set_within_8_hclk_edges",
+            $sformatf("%0d of %0d error results late (at least %0d must be checked)", bound_failures,
+                      bound_checked + bound_failures, minimum_bound));
+      check(step_failures == 0 && rises >= minimum_rises, "E1 set_clear_edge_rules",
+            $sformatf("%0d failures, %0d rises (at least %0d)", step_failures, rises, minimum_rises));
+      check(disagreements == 0 && read_checked > 0, "irq status_read_matches_irq",
+            $sformatf("%0d disagreements in %0d reads", disagreements, read_checked));
+    endtask
+
+    // REGISTERS
+    task test_registers();
+      bit [31:0] value;
+      bit ok;
+      bit [1:0] seen;
+      command_t command;
+
+      clear_bit();
+      // enables and their unused bits
+      master.add(1, REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+      master.add(0, REG_IRQ_ENABLE);
+      master.add(1, REG_IRQ_ENABLE, 32'h0000_0004);
+      master.add(0, REG_IRQ_ENABLE);
+      master.add(0, REG_IRQ_STATUS);
+      master.run();
+      check(!master.replies[0].error && master.replies[1].rdata == 32'h7 && master.replies[3].rdata == 32'h4 &&
+            master.replies[4].rdata == 32'h2, "irq enable_bits",
+            $sformatf("IRQ_ENABLE %08h then %08h, IRQ_STATUS %08h", master.replies[1].rdata, master.replies[3].rdata,
+                      master.replies[4].rdata));
+      bus_write(REG_IRQ_ENABLE, 0);
+
+      // one error sets the bit and nothing else does
+      lookup.send(ERROR_VRF, root_error_address, 0, 1, 0);
+      wait_keys();
+      idle_hclk(SET_BOUND + 1);
+      bus_read(REG_IRQ_STATUS, value);
+      check(value == 32'h6, "irq error_sets_bit", $sformatf("IRQ_STATUS %08h", value));
+
+      // writes that change nothing: 0 to bit 2, anything to bits 0, 1 and 31 to 3
+      master.add(1, REG_IRQ_STATUS, 32'h0);
+      master.add(0, REG_IRQ_STATUS);
+      master.add(1, REG_IRQ_STATUS, 32'h3);
+      master.add(0, REG_IRQ_STATUS);
+      master.add(1, REG_IRQ_STATUS, 32'hFFFF_FFFB);
+      master.add(0, REG_IRQ_STATUS);
+      master.add(1, REG_IRQ_STATUS, 32'h2);
+      master.add(0, REG_IRQ_STATUS);
+      master.run();
+      ok = 1;
+      foreach (master.replies[i])
+        if (master.replies[i].error || (i % 2 == 1 && master.replies[i].rdata != 32'h6))
+          ok = 0;
+      check(ok, "irq write_of_zero_and_bits_0_1_change_nothing",
+            $sformatf("IRQ_STATUS %08h %08h %08h %08h", master.replies[1].rdata, master.replies[3].rdata,
+                      master.replies[5].rdata, master.replies[7].rdata));
+
+      // a clear with a read right behind it, and a read before it
+      master.add(0, REG_IRQ_STATUS);
+      master.add(1, REG_IRQ_STATUS, LOOKUP_ERROR);
+      master.add(0, REG_IRQ_STATUS);
+      master.add(0, REG_IRQ_STATUS);
+      master.run();
+      check(!master.replies[1].error && master.replies[0].rdata == 32'h6 && master.replies[2].rdata == 32'h2 &&
+            master.replies[3].rdata == 32'h2, "irq read_right_behind_clear",
+            $sformatf("IRQ_STATUS %08h, write error %0b, then %08h %08h", master.replies[0].rdata,
+                      master.replies[1].error, master.replies[2].rdata, master.replies[3].rdata));
+
+      // a write of all ones clears bit 2 only; writes to bit 0 leave a waiting response
+      lookup.send(ERROR_VRF, deep_error_address, 0, 1, 0);
+      wait_keys();
+      command = read_status_command(12);
+      post(command);
+      idle_hclk(200);
+      master.add(0, REG_IRQ_STATUS);
+      master.add(1, REG_IRQ_STATUS, 32'h1);
+      master.add(0, REG_IRQ_STATUS);
+      master.add(1, REG_IRQ_STATUS, 32'hFFFF_FFFF);
+      master.add(0, REG_IRQ_STATUS);
+      master.add(0, REG_RSP0);
+      master.run();
+      check(master.replies[0].rdata == 32'h7 && master.replies[2].rdata == 32'h7 && master.replies[4].rdata == 32'h3 &&
+            !master.replies[1].error && !master.replies[3].error && master.replies[5].rdata[31],
+            "irq write_of_ones_clears_only_bit_2",
+            $sformatf("IRQ_STATUS %08h %08h %08h RSP0 %08h", master.replies[0].rdata, master.replies[2].rdata,
+                      master.replies[4].rdata, master.replies[5].rdata));
+      wait_idle();
+
+      // IRQ_ENABLE bit 2 into irq, one cycle after each change
+      lookup.send(ERROR_VRF, root_error_address, 0, 1, 0);
+      wait_keys();
+      idle_hclk(SET_BOUND + 1);
+      idle_hclk(2);
+      ok = vif.irq == 0;
+      master.add(1, REG_IRQ_ENABLE, LOOKUP_ERROR);
+      master.run();
+      @(posedge vif.hclk);
+      seen[0] = vif.irq;
+      @(posedge vif.hclk);
+      seen[1] = vif.irq;
+      check(ok && seen == 2'b10, "irq enable_bit_2_raises_irq", $sformatf("irq %0b, then %0b then %0b", !ok, seen[0], seen[1]));
+      master.add(1, REG_IRQ_STATUS, LOOKUP_ERROR);
+      master.run();
+      @(posedge vif.hclk);
+      seen[0] = vif.irq;
+      @(posedge vif.hclk);
+      seen[1] = vif.irq;
+      check(seen == 2'b01, "irq clear_lowers_irq", $sformatf("irq %0b then %0b", seen[0], seen[1]));
+      lookup.send(ERROR_VRF, root_error_address, 0, 1, 0);
+      wait_keys();
+      idle_hclk(SET_BOUND + 1);
+      ok = vif.irq == 1;
+      master.add(1, REG_IRQ_ENABLE, 32'h0);
+      master.run();
+      @(posedge vif.hclk);
+      seen[0] = vif.irq;
+      @(posedge vif.hclk);
+      seen[1] = vif.irq;
+      bus_read(REG_IRQ_STATUS, value);
+      check(ok && seen == 2'b01 && value == 32'h6, "irq enable_off_lowers_irq_keeps_bit",
+            $sformatf("irq %0b, then %0b then %0b, IRQ_STATUS %08h", ok, seen[0], seen[1], value));
+      clear_bit();
+      watch_on();
+    endtask
+
+    // CLEAR SWEEP
+    // One trial: a clear at a known hclk edge with a read right behind it, and
+    // error results at the given core-cycle offsets from that edge, after a
+    // first error 20 hclk cycles before it that sets the bit. After the last
+    // result and eight hclk cycles, an error that left after the clear must be
+    // in the bit, and errors that all left eight or more hclk cycles before it
+    // must not.
+    localparam int LEAD = 30;
+    int sweep_after = 0;
+    int sweep_after_lost = 0;
+    int sweep_before = 0;
+    int sweep_before_kept = 0;
+    int sweep_free_zero = 0;
+    int sweep_free_one = 0;
+    int sweep_behind = 0;
+    int sweep_behind_wrong = 0;
+    int sweep_misplaced = 0;
+
+    task clear_trial(int offsets[$], output int first_offset);
+      realtime start;
+      realtime clear_edge;
+      bit after;
+      bit early;
+      bit near_clear;
+      int value;
+      int offset;
+      bit write_error;
+      bit [31:0] behind;
+      @(posedge vif.hclk);
+      start = $realtime;
+      clear_edge = start + real'(LEAD + 2) * hclk_period;
+      trial_errors.delete();
+      schedule_key(clear_edge - 20.0 * hclk_period, 1, root_error_address);
+      foreach (offsets[i])
+        schedule_key(clear_edge + real'(offsets[i]) * clk_period, 1, error_address(i));
+      repeat (LEAD) @(posedge vif.hclk);
+      master.add(1, REG_IRQ_STATUS, LOOKUP_ERROR);
+      master.add(0, REG_IRQ_STATUS);
+      master.run_now();
+      write_error = master.replies[0].error;
+      behind = master.replies[1].rdata;
+      wait_keys();
+      idle_hclk(SET_BOUND + 2);
+      read_bit(value);
+      if (write_error || last_clear_time < clear_edge - 0.01 || last_clear_time > clear_edge + 0.01)
+        sweep_misplaced++;
+      after = 0;
+      early = 1;
+      near_clear = 0;
+      first_offset = 1000;
+      foreach (trial_errors[i]) begin
+        offset = int'($floor((trial_errors[i].leave - clear_edge) / clk_period));
+        if (i == 1)
+          first_offset = offset;
+        if (trial_errors[i].leave > clear_edge)
+          after = 1;
+        if (trial_errors[i].leave >= clear_edge - real'(SET_BOUND) * hclk_period)
+          early = 0;
+        if (trial_errors[i].leave < clear_edge && trial_errors[i].leave >= clear_edge - real'(SET_BOUND + 1) * hclk_period)
+          near_clear = 1;
+      end
+      if (trial_errors.size() != offsets.size() + 1)
+        sweep_misplaced++;
+      if (after) begin
+        sweep_after++;
+        if (value != 1) begin
+          sweep_after_lost++;
+          report($sformatf("error result %0d core cycles after the clear's edge is not in LOOKUP_ERROR", first_offset));
+        end
+      end else if (early) begin
+        sweep_before++;
+        if (value != 0) begin
+          sweep_before_kept++;
+          report($sformatf("errors at least 8 hclk cycles before the clear's edge (first at %0d cycles) kept the bit",
+                           first_offset));
+        end
+      end else if (value == 0) begin
+        sweep_free_zero++;
+      end else begin
+        sweep_free_one++;
+      end
+      // the read right behind the clear: 0 unless a set can meet the clear
+      if (!near_clear) begin
+        sweep_behind++;
+        if (behind[2] != 0) begin
+          sweep_behind_wrong++;
+          report($sformatf("read right behind a clear at %0.3f ns returned LOOKUP_ERROR 1", clear_edge));
+        end
+      end
+    endtask
+
+    task test_clear_sweep();
+      int offsets[$];
+      int got;
+      bit covered;
+      int missing;
+      // one error at each offset from 26 core cycles before the clear's edge to 20 after
+      missing = 0;
+      for (int k = -26; k <= 20; k++) begin
+        covered = 0;
+        for (int attempt = 0; attempt < 4 && !covered; attempt++) begin
+          offsets = '{k};
+          clear_trial(offsets, got);
+          covered = got == k;
+        end
+        if (!covered)
+          missing++;
+      end
+      check(missing == 0 && sweep_misplaced == 0, "E1 sweep_covers_every_offset",
+            $sformatf("%0d offsets of -26..20 not reached, %0d trials misplaced", missing, sweep_misplaced));
+      // pairs: a second error 1 to 5 cycles after the first, the later one around the clear
+      for (int k = -4; k <= 20; k++) begin
+        offsets = '{k - 1 - (k + 4) % 5, k};
+        clear_trial(offsets, got);
+      end
+      // bursts of six back-to-back errors ending around the clear
+      for (int k = -6; k <= 20; k += 2) begin
+        offsets = '{k - 5, k - 4, k - 3, k - 2, k - 1, k};
+        clear_trial(offsets, got);
+      end
+      $display("NOTE clear sweep: %0d trials with an error after the clear, %0d with all errors 8 or more hclk cycles before, %0d and %0d in the free window reading 0 and 1",
+               sweep_after, sweep_before, sweep_free_zero, sweep_free_one);
+      check(sweep_after_lost == 0 && sweep_after >= 50, "E1 error_after_clear_sets_bit",
+            $sformatf("%0d of %0d trials lost the error", sweep_after_lost, sweep_after));
+      check(sweep_before_kept == 0 && sweep_before >= 6, "E1 error_8_cycles_before_clear_is_cleared",
+            $sformatf("%0d of %0d trials kept the bit", sweep_before_kept, sweep_before));
+      check(sweep_behind_wrong == 0 && sweep_behind >= 40, "E1 read_right_behind_clear_reads_0",
+            $sformatf("%0d of %0d reads returned 1", sweep_behind_wrong, sweep_behind));
+      check(sweep_misplaced == 0, "E1 sweep_trials_placed", $sformatf("%0d", sweep_misplaced));
+    endtask
+
+    // RANDOM SPACING
+    // Keys at random spacing, in bursts of one to eight with errors among
+    // them, while the AHB side clears the bit, reads it, and writes values that
+    // change nothing, at random. The monitor holds every error to the bound.
+    bit random_running = 0;
+
+    task random_keys(int cycles);
+      int left;
+      int burst;
+      int gap;
+      int pick;
+      left = cycles;
+      while (left > 0) begin
+        @(posedge vif.clk);
+        #(clk_period / 4.0);
+        burst = $urandom_range(8, 1);
+        for (int i = 0; i < burst; i++)
+          if ($urandom_range(99) < 60)
+            lookup.send(ERROR_VRF, error_address($urandom_range(2)), 0, 1, 0);
+          else
+            lookup.send_checked(ERROR_VRF, good_address());
+        pick = $urandom_range(99);
+        if (pick < 55)
+          gap = $urandom_range(8);
+        else if (pick < 85)
+          gap = $urandom_range(60, 9);
+        else
+          gap = $urandom_range(250, 61);
+        repeat (burst + gap - 1) @(posedge vif.clk);
+        left -= burst + gap;
+      end
+    endtask
+
+    task random_bus();
+      int pick;
+      while (random_running) begin
+        idle_hclk($urandom_range(30, 1));
+        pick = $urandom_range(99);
+        if (pick < 45) begin
+          master.add(1, REG_IRQ_STATUS, LOOKUP_ERROR | 32'($urandom_range(3)));
+        end else if (pick < 70) begin
+          master.add(1, REG_IRQ_STATUS, LOOKUP_ERROR);
+          master.add(0, REG_IRQ_STATUS);
+        end else if (pick < 85) begin
+          master.add(0, REG_IRQ_STATUS);
+        end else if (pick < 95) begin
+          master.add(1, REG_IRQ_STATUS, 32'($urandom_range(3)));
+        end else begin
+          master.add(0, REG_IRQ_ENABLE);
+        end
+        master.run();
+        foreach (master.replies[i])
+          if (master.replies[i].error)
+            report("ERROR response to an access of IRQ_STATUS or IRQ_ENABLE");
+      end
+    endtask
+
+    task test_random_spacing(int cycles);
+      int before_checked;
+      before_checked = bound_checked;
+      random_running = 1;
+      fork
+        begin
+          random_keys(cycles);
+          wait_keys();
+          idle_hclk(SET_BOUND + 2);
+          random_running = 0;
+        end
+        random_bus();
+      join
+      $display("NOTE random spacing: %0d error results held to the bound", bound_checked - before_checked);
+    endtask
+
+    // RUN irq
+    task test_irq();
+      power_up();
+      start_monitor();
+      setup_error_paths("irq error_paths");
+      test_registers();
+      test_clear_sweep();
+      test_random_spacing(16000);
+      // the bit still follows errors after all that
+      clear_bit();
+      lookup.send(ERROR_VRF, deep_error_address, 0, 1, 0);
+      wait_keys();
+      idle_hclk(SET_BOUND + 1);
+      begin
+        int value;
+        read_bit(value);
+        check(value == 1, "irq set_after_run", $sformatf("LOOKUP_ERROR %0d", value));
+      end
+      monitor_summary(600, 150);
+      check(lookup.errors == 0, "irq lookups_match", $sformatf("%0d errors", lookup.errors));
+      check(errors == 0, "irq responses_match", $sformatf("%0d errors", errors));
+      finish(16, 1500);
+    endtask
+
+    // FABRIC RESET
+    // One trial: the bit set, then hresetn low for 16 hclk cycles, and one
+    // error result at a chosen clk edge near the fall, the rise, or the 16th
+    // hclk edge with hresetn high (H16). In the first two cycles with hresetn
+    // high IRQ_ENABLE is written 4 and IRQ_STATUS read (either first), then
+    // IRQ_STATUS is written 4 (which clears nothing) and read in every cycle. Errors that leave from the first
+    // edge with hresetn low up to the second clk edge after H16 are dropped;
+    // from the third on they set the bit.
+    localparam int FALL_LEAD = 20;
+    int fabric_trials = 0;
+    int fabric_wrong = 0;
+    int fabric_held_wrong = 0;
+    int fabric_access_wrong = 0;
+    int fabric_irq_wrong = 0;
+    int fabric_misplaced = 0;
+    bit fabric_seen[int];
+
+    // anchor: 0 near the fall, 1 at the first clk edge after hresetn rises,
+    // 2 near H16. Offset j is the j-th clk edge after the first hclk edge
+    // with hresetn low (anchor 0) or after H16 (anchor 2); j <= 0 is the
+    // (1 - j)-th clk edge at or before it. stream: errors in every
+    // other cycle from 30 cycles before the fall to 40 after H16.
+    task fabric_trial(int anchor, int offset, bit stream, output int got);
+      realtime start;
+      realtime low_edge;
+      realtime rise;
+      realtime h16;
+      realtime target;
+      realtime leave;
+      int value;
+      int expected;
+      bit ok;
+      bit irq_low;
+      clear_bit();
+      lookup.send(ERROR_VRF, root_error_address, 0, 1, 0);
+      wait_keys();
+      idle_hclk(SET_BOUND + 1);
+      @(posedge vif.hclk);
+      start = $realtime;
+      low_edge = start + real'(FALL_LEAD + 1) * hclk_period;
+      rise = start + real'(FALL_LEAD + STRETCH) * hclk_period + hclk_period / 2.0;
+      h16 = start + real'(FALL_LEAD + 2 * STRETCH) * hclk_period;
+      exempt_from = low_edge - real'(SET_BOUND + 1) * hclk_period;
+      exempt_to = h16 + 2.0 * clk_period + 0.001;
+      trial_errors.delete();
+      if (stream) begin
+        for (int i = -30; i < 120; i += 2)
+          schedule_key(low_edge + real'(i) * clk_period, 1, error_address(i + 30));
+      end else begin
+        case (anchor)
+          0: target = low_edge + real'(offset - 1) * clk_period;
+          1: target = rise;
+          default: target = h16 + real'(offset - 1) * clk_period;
+        endcase
+        schedule_key(target, 1, error_address(offset + 10));
+      end
+      repeat (FALL_LEAD) @(posedge vif.hclk);
+      quiet = 1;
+      vif.hresetn <= 0;
+      @(posedge vif.hclk);
+      @(posedge vif.hclk);
+      @(negedge vif.hclk);
+      irq_low = vif.irq_pin === 1'b0;
+      repeat (STRETCH - 2) @(posedge vif.hclk);
+      vif.hresetn <= 1;
+      fork
+        begin
+          repeat (STRETCH + 1) @(posedge vif.hclk);
+          quiet = 0;
+        end
+      join_none
+      // in turn, the first access is the write of IRQ_ENABLE or a read of IRQ_STATUS
+      if (fabric_trials % 2 == 0) begin
+        master.add(1, REG_IRQ_ENABLE, LOOKUP_ERROR);
+        master.add(0, REG_IRQ_STATUS);
+      end else begin
+        master.add(0, REG_IRQ_STATUS);
+        master.add(1, REG_IRQ_ENABLE, LOOKUP_ERROR);
+      end
+      master.add(1, REG_IRQ_STATUS, LOOKUP_ERROR);
+      master.add(0, REG_IRQ_ENABLE);
+      for (int i = 0; i < 30; i++)
+        master.add(0, REG_IRQ_STATUS);
+      master.run_now();
+      ok = 1;
+      foreach (master.replies[i])
+        if (master.replies[i].error)
+          ok = 0;
+      if (!ok || master.replies[3].rdata != LOOKUP_ERROR) begin
+        fabric_access_wrong++;
+        report($sformatf("first cycle after hresetn rose: error %0b, IRQ_ENABLE %08h", !ok, master.replies[3].rdata));
+      end
+      // access k has its address phase at the (k + 1)th edge with hresetn high
+      for (int k = 0; k < STRETCH; k++)
+        if ((k == 1 - fabric_trials % 2 || k >= 4) && master.replies[k].rdata[2] != 0) begin
+          fabric_held_wrong++;
+          report($sformatf("LOOKUP_ERROR read 1 at the %0dth hclk edge with hresetn high", k + 1));
+        end
+      if (!irq_low) begin
+        fabric_irq_wrong++;
+        report("irq high two cycles after hresetn fell");
+      end
+      wait_keys();
+      idle_hclk(SET_BOUND + 2);
+      read_bit(value);
+      exempt_from = -1.0;
+      exempt_to = -1.0;
+      fabric_trials++;
+      if (stream) begin
+        got = 0;
+        if (value != 1) begin
+          fabric_wrong++;
+          report("errors streaming through a fabric reset did not set LOOKUP_ERROR after it");
+        end
+        return;
+      end
+      if (trial_errors.size() != 1) begin
+        fabric_misplaced++;
+        got = -1000;
+        return;
+      end
+      leave = trial_errors[0].leave;
+      case (anchor)
+        0: got = int'($ceil((leave - low_edge) / clk_period - 0.0001));
+        1: got = (leave > rise && leave <= rise + clk_period) ? 1 : 0;
+        default: got = int'($ceil((leave - h16) / clk_period - 0.0001));
+      endcase
+      // dropped up to and including the second clk edge after H16
+      expected = (leave > h16 + 2.0 * clk_period + 0.001) ? 1 : 0;
+      if (anchor == 2)
+        fabric_seen[got] = 1;
+      $display("NOTE fabric reset trial: anchor %0d offset %0d: result at %0.3f ns from H16 (clk edge %0d from its anchor), LOOKUP_ERROR %0d, expected %0d",
+               anchor, offset, leave - h16, got, value, expected);
+      if (value != expected) begin
+        fabric_wrong++;
+        report($sformatf("error result %0.3f ns from H16 (clk edge %0d after it): LOOKUP_ERROR %0d, expected %0d",
+                         leave - h16, got, value, expected));
+      end
+    endtask
+
+    task test_fabric_sweep();
+      int got;
+      bit covered;
+      int missing;
+      missing = 0;
+      // errors that left before the fall, or from the fall on
+      for (int k = -8; k <= 2; k++) begin
+        covered = 0;
+        for (int attempt = 0; attempt < 3 && !covered; attempt++) begin
+          fabric_trial(0, k, 0, got);
+          covered = got == k;
+        end
+        if (!covered)
+          missing++;
+      end
+      // the first clk edge after hresetn rises
+      covered = 0;
+      for (int attempt = 0; attempt < 3 && !covered; attempt++) begin
+        fabric_trial(1, 0, 0, got);
+        covered = got == 1;
+      end
+      if (!covered)
+        missing++;
+      // around the end of the stretch: c-2 to c6 from H16
+      for (int j = -2; j <= 6; j++) begin
+        covered = 0;
+        for (int attempt = 0; attempt < 3 && !covered; attempt++) begin
+          fabric_trial(2, j, 0, got);
+          covered = got == j;
+        end
+        if (!covered)
+          missing++;
+      end
+      // errors in every other cycle through the reset
+      fabric_trial(0, 0, 1, got);
+      check(missing == 0 && fabric_misplaced == 0 && fabric_seen.exists(2) && fabric_seen.exists(3) && fabric_seen.exists(4),
+            "E2 fabric_reset_offsets_reached", $sformatf("%0d offsets not reached, %0d trials misplaced", missing,
+                                                         fabric_misplaced));
+      check(fabric_wrong == 0 && fabric_trials >= 21, "E2 fabric_reset_drops_to_c2_sets_from_c3",
+            $sformatf("%0d of %0d trials wrong", fabric_wrong, fabric_trials));
+      check(fabric_held_wrong == 0 && fabric_irq_wrong == 0, "irq fabric_reset_clears_and_holds_bit",
+            $sformatf("%0d reads of 1 within the stretch, %0d irq high in reset", fabric_held_wrong, fabric_irq_wrong));
+      check(fabric_access_wrong == 0, "irq fabric_reset_first_cycle_access",
+            $sformatf("%0d trials", fabric_access_wrong));
+    endtask
+
+    // CORE RESET
+    // Error and hit lookups in turn with the bit set and irq high, then rst_n
+    // low for 16 hclk cycles (with hresetn low too, released 10 cycles
+    // earlier, when both is set), with STATUS and IRQ_STATUS read in turn in
+    // every cycle from the fall. From the cycle after STATUS first reads
+    // CORE_READY 0, IRQ_STATUS reads 0, through the release, until the first
+    // error of a lookup taken after it, which sets the bit.
+    realtime fabric_release = -1.0;
+
+    task test_core_reset_bit(bit both);
+      realtime fall;
+      realtime edge_at;
+      bit [31:0] enable;
+      int first_zero;
+      int zero_reads;
+      bit ready_again;
+      bit ok;
+      int value;
+      string name;
+      name = both ? "both_resets" : "core_reset";
+      clear_bit();
+      watch_on();
+      for (int i = 0; i < 60; i++)
+        schedule_key(0.0, i % 2 == 0, (i % 4 == 0) ? root_error_address : ((i % 4 == 2) ? deep_error_address : good_address()));
+      // the keys are all taken before the fall; their results may be dropped
+      while (keys_scheduled > 0 || lookup.directed.size() > 0)
+        @(posedge vif.clk);
+      repeat (3) @(posedge vif.clk);
+      @(posedge vif.hclk);
+      fall = $realtime;
+      fabric_release = -1.0;
+      exempt_from = fall - real'(SET_BOUND + 1) * hclk_period;
+      exempt_to = -1.0;
+      quiet = 1;
+      watch = 0;
+      lookup.core_reset_seen();
+      lookup.ready_check = 0;
+      fork
+        begin
+          #(0.25);
+          vif.rst_n = 0;
+          if (both)
+            vif.hresetn <= 0;
+          repeat (6) @(posedge vif.clk);
+          lookup.expect_not_ready = 1;
+          #(real'(STRETCH) * hclk_period);
+          lookup.expect_not_ready = 0;
+          core_reset_scoreboard();
+          if (both) begin
+            vif.hresetn <= 1;
+            fabric_release = $realtime;
+            #(10.0 * hclk_period);
+          end
+          vif.rst_n = 1;
+          lookup.reset_window = 0;
+        end
+      join_none
+      for (int i = 0; i < 60; i++) begin
+        master.add(0, REG_STATUS);
+        master.add(0, REG_IRQ_STATUS);
+      end
+      master.run_now();
+      // read n has its address phase at the (n + 1)th edge after the fall
+      ok = 1;
+      first_zero = -1;
+      zero_reads = 0;
+      ready_again = 0;
+      for (int i = 0; i < 60; i++) begin
+        edge_at = fall + real'(2 * i + 2) * hclk_period;
+        // while hresetn is low no transfer is taken
+        if (both && (fabric_release < 0.0 || edge_at < fabric_release + hclk_period))
+          continue;
+        if (master.replies[2 * i].error || master.replies[2 * i + 1].error)
+          ok = 0;
+        if (first_zero < 0 && !master.replies[2 * i].rdata[16])
+          first_zero = i;
+        if (first_zero >= 0) begin
+          zero_reads++;
+          if (master.replies[2 * i + 1].rdata[2] != 0)
+            ok = 0;
+          if (master.replies[2 * i].rdata[16])
+            ready_again = 1;
+        end
+      end
+      $display("NOTE %s: CORE_READY first read 0 in STATUS read %0d after the fall, IRQ_STATUS before it %08h", name,
+               first_zero, (first_zero > 0) ? master.replies[2 * first_zero - 1].rdata : 32'h0);
+      check(ok && first_zero >= 0 && (both || first_zero <= 6) && zero_reads >= 20,
+            {"irq ", name, "_clears_bit_until_new_error"},
+            $sformatf("CORE_READY 0 from read %0d, %0d IRQ_STATUS reads after it, ready again %0b", first_zero,
+                      zero_reads, ready_again));
+      exempt_from = -1.0;
+      quiet = 0;
+      wait_core_ready({"irq ", name, "_core_ready_again"});
+      bus_read(REG_IRQ_ENABLE, enable);
+      read_bit(value);
+      check(enable == 0 && value == 0, {"irq ", name, "_clears_enable_and_bit"},
+            $sformatf("IRQ_ENABLE %08h LOOKUP_ERROR %0d", enable, value));
+      // the table is empty: undo the flipped bits and build the error paths
+      // again; the first error of a lookup taken after the reset sets the bit
+      repair_error_paths();
+      watch_on();
+      trial_errors.delete();
+      setup_error_paths({"irq ", name, "_error_paths_again"});
+      idle_hclk(SET_BOUND + 1);
+      read_bit(value);
+      check(value == 1 && trial_errors.size() > 0, {"E2 ", name, "_first_error_after_sets_bit"},
+            $sformatf("LOOKUP_ERROR %0d after %0d errors", value, trial_errors.size()));
+    endtask
+
+    // The first cycle after a core reset: IRQ_ENABLE written, and read right
+    // behind the write, and IRQ_STATUS written 4, which clears nothing. The
+    // fabric registers stay in reset until the fabric sees the core reset
+    // end; the reads that follow show when, and are printed.
+    task test_core_reset_first_cycle();
+      bit ok;
+      string text;
+      lookup.streaming = 0;
+      watch = 0;
+      quiet = 1;
+      core_reset();
+      @(posedge vif.hclk);
+      master.add(1, REG_IRQ_ENABLE, 32'h7);
+      master.add(0, REG_IRQ_ENABLE);
+      master.add(1, REG_IRQ_STATUS, LOOKUP_ERROR);
+      master.add(0, REG_IRQ_STATUS);
+      for (int i = 0; i < 12; i++)
+        master.add(0, REG_IRQ_ENABLE);
+      master.run_now();
+      ok = 1;
+      text = "";
+      foreach (master.replies[i]) begin
+        if (master.replies[i].error)
+          ok = 0;
+        if (i >= 4)
+          text = {text, $sformatf(" %0h", master.replies[i].rdata)};
+      end
+      $display("NOTE IRQ_ENABLE written 7 in the first cycle after rst_n rose, read in the 5th to 16th cycles:%s", text);
+      check(ok && master.replies[1].rdata == 32'h7 && master.replies[3].rdata[2] == 0,
+            "irq core_reset_first_cycle_access",
+            $sformatf("IRQ_ENABLE read right behind %08h, IRQ_STATUS %08h", master.replies[1].rdata,
+                      master.replies[3].rdata));
+      quiet = 0;
+      wait_core_ready("irq core_reset_ready_after_plain_reset");
+      repair_error_paths();
+    endtask
+
+    // RUN irq_reset
+    task test_irq_reset();
+      power_up();
+      start_monitor();
+      setup_error_paths("irq_reset error_paths");
+      watch_on();
+      test_fabric_sweep();
+      wait_core_ready("irq_reset core_ready_after_fabric_resets");
+      test_core_reset_bit(0);
+      test_core_reset_bit(1);
+      test_core_reset_first_cycle();
+      watch_on();
+      setup_error_paths("irq_reset error_paths_last");
+      test_random_spacing(3000);
+      monitor_summary(150, 30);
+      check(lookup.errors == 0, "irq_reset lookups_match", $sformatf("%0d errors", lookup.errors));
+      check(errors == 0, "irq_reset responses_match", $sformatf("%0d errors", errors));
+      finish(16, 400);
+    endtask
+
+  endclass
+
+endpackage
diff -ruN a/tb/tb_lpm_tests.sv b/tb/tb_lpm_tests.sv
--- a/tb/tb_lpm_tests.sv
+++ b/tb/tb_lpm_tests.sv
@@ -910,7 +910,7 @@
           ok = 0;
       check(ok && master.replies[3].rdata == 32'hA5A5_0001 && master.replies[4].rdata == 32'h5A5A_0002 &&
             master.replies[5].rdata == ID_VALUE && master.replies[6].rdata[16] && master.replies[6].rdata[3:0] == 8 &&
-            master.replies[7].rdata == 32'h3 && master.replies[9].rdata == 32'h2,
+            master.replies[7].rdata == 32'h7 && master.replies[9].rdata == 32'h2,
             "ahb back_to_back",
             $sformatf("CMD0 %08h CMD1 %08h STATUS %08h IRQ_ENABLE %08h IRQ_STATUS %08h", master.replies[3].rdata,
                       master.replies[4].rdata, master.replies[6].rdata, master.replies[7].rdata, master.replies[9].rdata));
@@ -974,7 +974,7 @@
         bit        unchanged;
         addresses = '{REG_CMD0, REG_CMD0, REG_CMD0, REG_ID, 12'h012, 12'h011, 12'h008, 12'h00C, 12'h01C, 12'h02C,
                       12'h038, 12'h03C, 12'h100, 12'hFFC, 12'h008, REG_ID, REG_STATUS, REG_RSP0, REG_RSP1,
-                      REG_IRQ_STATUS, REG_CMD2, REG_RSP_POP, REG_CMD2};
+                      12'h038, REG_CMD2, REG_RSP_POP, REG_CMD2};
         writes = '{1, 1, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 0, 0, 1};
         sizes = '{3'd1, 3'd0, 3'd3, 3'd1, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2,
                   3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd0};
