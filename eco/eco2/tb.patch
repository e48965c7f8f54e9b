diff -ruN a/tb/tb_andrias_lpm.sv b/tb/tb_andrias_lpm.sv
--- a/tb/tb_andrias_lpm.sv
+++ b/tb/tb_andrias_lpm.sv
@@ -1,7 +1,7 @@
 module tb_andrias_lpm;
   timeunit 1ns;
   timeprecision 1ps;
-  import tb_lpm_irq_tests::*;
+  import tb_lpm_repair_tests::*;
 
   // CLOCKS
   real  clk_period = 0.909;
@@ -78,7 +78,7 @@
 
   // TESTS
   initial begin
-    lpm_irq_tests tests;
+    lpm_repair_tests tests;
     string name;
     name = "workload";
     void'($value$plusargs("test=%s", name));
diff -ruN a/tb/tb_lpm_bench.sv b/tb/tb_lpm_bench.sv
--- a/tb/tb_lpm_bench.sv
+++ b/tb/tb_lpm_bench.sv
@@ -606,7 +606,7 @@
     endfunction
 
     // Every run ends here. One that checked too little fails.
-    task finish(int minimum_checks, longint minimum_results);
+    virtual task finish(int minimum_checks, longint minimum_results);
       longint total_results;
       lookup.drain();
       total_results = earlier_results + lookup.results;
diff -ruN a/tb/tb_lpm_irq_tests.sv b/tb/tb_lpm_irq_tests.sv
--- a/tb/tb_lpm_irq_tests.sv
+++ b/tb/tb_lpm_irq_tests.sv
@@ -1092,10 +1092,13 @@
 
     // The first cycle after a core reset: IRQ_ENABLE written, and read right
     // behind the write, and IRQ_STATUS written 4, which clears nothing. The
-    // fabric registers stay in reset until the fabric sees the core reset
-    // end; the reads that follow show when, and are printed.
+    // fabric holds IRQ_ENABLE in reset until it sees the core reset end, so
+    // the write is refused with ERROR, or else it keeps its value. The reads
+    // that follow are printed.
     task test_core_reset_first_cycle();
       bit ok;
+      bit [31:0] kept;
+      string outcome;
       string text;
       lookup.streaming = 0;
       watch = 0;
@@ -1109,19 +1112,27 @@
       for (int i = 0; i < 12; i++)
         master.add(0, REG_IRQ_ENABLE);
       master.run_now();
+      kept = 32'h7;
+      outcome = "taken";
+      if (master.replies[0].error) begin
+        kept = 32'h0;
+        outcome = "refused";
+      end
       ok = 1;
       text = "";
       foreach (master.replies[i]) begin
-        if (master.replies[i].error)
+        if (i > 0 && master.replies[i].error)
+          ok = 0;
+        if ((i == 1 || i >= 4) && master.replies[i].rdata != kept)
           ok = 0;
         if (i >= 4)
           text = {text, $sformatf(" %0h", master.replies[i].rdata)};
       end
-      $display("NOTE IRQ_ENABLE written 7 in the first cycle after rst_n rose, read in the 5th to 16th cycles:%s", text);
-      check(ok && master.replies[1].rdata == 32'h7 && master.replies[3].rdata[2] == 0,
-            "irq core_reset_first_cycle_access",
-            $sformatf("IRQ_ENABLE read right behind %08h, IRQ_STATUS %08h", master.replies[1].rdata,
-                      master.replies[3].rdata));
+      $display("NOTE IRQ_ENABLE written 7 in the first cycle after rst_n rose (%s), read in the 12 reads behind:%s",
+               outcome, text);
+      check(ok && master.replies[3].rdata[2] == 0, "irq core_reset_first_cycle_access",
+            $sformatf("IRQ_ENABLE write %s, read right behind %08h, IRQ_STATUS %08h", outcome,
+                      master.replies[1].rdata, master.replies[3].rdata));
       quiet = 0;
       wait_core_ready("irq core_reset_ready_after_plain_reset");
       repair_error_paths();
diff -ruN a/tb/tb_lpm_repair_tests.sv b/tb/tb_lpm_repair_tests.sv
--- /dev/null
+++ b/tb/tb_lpm_repair_tests.sv
@@ -0,0 +1,234 @@
+package tb_lpm_repair_tests;
+  timeunit 1ns;
+  timeprecision 1ps;
+  import tb_lpm_scoreboard::*;
+  import tb_lpm_bench::*;
+  import tb_lpm_tests::*;
+  import tb_lpm_irq_tests::*;
+
+  localparam bit [7:0] COUNT_VRF = 8'd62;
+  localparam bit [31:0] COUNT_PREFIX = 32'h9ABC_DEF0;
+  localparam bit [19:0] SHORT_NEXTHOP = 20'h4242;
+  localparam bit [19:0] LONG_NEXTHOP = 20'h4444;
+  localparam int HELD_REGISTERS = 3;
+
+  class lpm_repair_tests extends lpm_irq_tests;
+
+    // Registers that the core reset holds, with the values written to them
+    bit [11:0] held_address[HELD_REGISTERS] = '{REG_IRQ_ENABLE, REG_CMD0, REG_CMD1};
+    bit [31:0] held_value[HELD_REGISTERS] = '{32'h4, 32'h1234_5678, 32'h0BAD_F00D};
+    bit [31:0] held_now[HELD_REGISTERS];
+    bit        also_done = 0;
+
+    function new(virtual tb_lpm_if vif, real clk_period, real hclk_period);
+      super.new(vif, clk_period, hclk_period);
+    endfunction
+
+    // PASSES AT THE END OF A RUN
+    // +also=count_bit7 or +also=reset_writes adds that pass to the end of the
+    // test that +test names, before its summary. Each pass starts with a core
+    // reset, so it finds the table empty whatever the test left.
+    virtual task finish(int minimum_checks, longint minimum_results);
+      string pass;
+      if (!also_done && $value$plusargs("also=%s", pass)) begin
+        also_done = 1;
+        $display("RUN also=%s", pass);
+        lookup.streaming = 0;
+        lookup.drain();
+        wait_idle();
+        case (pass)
+          "count_bit7": test_count_bit7();
+          "reset_writes": test_reset_writes();
+          default: report($sformatf("unknown pass %s", pass));
+        endcase
+      end
+      super.finish(minimum_checks, minimum_results);
+    endtask
+
+    // POINTER WITH BIT 7 SET AT A ONE-BANK LEVEL
+    // The count words of nodes 128 to 255 of a one-bank level belong to no
+    // node, so they keep what the macro held at the start. The run's plusargs
+    // start the macros from all ones or from random contents. The engine must
+    // read the count of node n for a pointer to node 128 + n, find it unshared
+    // and update the path in place.
+    task count_pass(int level);
+      string name;
+      int expected[8];
+      bit banks[8];
+      bit [10:0] words[8];
+      bit [38:0] entries[8];
+      bit [38:0] word;
+      bit [31:0] value;
+      int depth;
+
+      name = $sformatf("count_bit7 L%0d", level + 1);
+      check(banks_of(level + 1) == 1, {name, " one_bank_level"}, $sformatf("%0d banks", banks_of(level + 1)));
+      uniform_counts(expected, 0);
+      for (int step = 1; step <= 5; step++)
+        expected[step] = 1;
+
+      run_command(insert_command(COUNT_VRF, COUNT_PREFIX, 24, SHORT_NEXTHOP));
+      check_nodes({name, " path_of_short_route"}, expected);
+      walk(COUNT_VRF, COUNT_PREFIX, banks, words, entries, depth);
+      check(entries[level][31:30] == 2'd2 && entries[level][7:0] == 8'd0, {name, " pointer_to_node_0"},
+            $sformatf("entry %010h", entries[level]));
+
+      // the same pointer with bit 7 set and its check bits
+      word = encode(entries[level][31:0] | 32'h80);
+      run_command(write_raw_command(level, banks[level], words[level], word));
+      read_entry(level, banks[level], words[level], entries[level]);
+      check(entries[level] == word, {name, " pointer_written"}, $sformatf("entry %010h, expected %010h",
+                                                                       entries[level], word));
+      status_item(level + 1, value);
+      check(value == 1, {name, " in_use_before"}, $sformatf("%0d nodes", value));
+
+      // the /28 adds one L6 node below the path
+      run_command(insert_command(COUNT_VRF, COUNT_PREFIX, 28, LONG_NEXTHOP));
+      expected[6] = 1;
+      check_nodes({name, " updated_in_place"}, expected);
+      check_count({name, " node_kept"}, level + 1, 8'd0, 1);
+      read_entry(level, banks[level], words[level], entries[level]);
+      check(entries[level][31:30] == 2'd2 && entries[level][6:0] == 7'd0, {name, " pointer_unchanged"},
+            $sformatf("entry %010h", entries[level]));
+
+      lookup.send(COUNT_VRF, COUNT_PREFIX, 1, 0, LONG_NEXTHOP);
+      lookup.send(COUNT_VRF, COUNT_PREFIX | 32'hF, 1, 0, LONG_NEXTHOP);
+      lookup.send(COUNT_VRF, COUNT_PREFIX & 32'hFFFF_FF00, 1, 0, SHORT_NEXTHOP);
+      lookup.send(COUNT_VRF, COUNT_PREFIX ^ 32'h10, 1, 0, SHORT_NEXTHOP);
+      lookup.send(COUNT_VRF, COUNT_PREFIX ^ 32'h100, 0, 0, 0);
+      lookup.drain();
+    endtask
+
+    task test_count_bit7();
+      core_reset();
+      wait_core_ready("count_bit7 core_ready");
+      count_pass(1);
+      core_reset();
+      wait_core_ready("count_bit7 core_ready_again");
+      count_pass(0);
+      check(lookup.errors == 0, "count_bit7 lookups_match", $sformatf("%0d errors", lookup.errors));
+      check(errors == 0, "count_bit7 responses_match", $sformatf("%0d errors", errors));
+    endtask
+
+    // REGISTER WRITES IN A CORE RESET
+    // A write to CMD0, CMD1 or IRQ_ENABLE is refused with ERROR while the
+    // fabric holds them in the core reset, or else it takes effect. It is
+    // read in the three cycles behind it, and every read must show the
+    // register's value after the write. A refusal leaves the value before it.
+    function string outcome(bit refused);
+      if (refused)
+        return "refused";
+      return "taken";
+    endfunction
+
+    task held_write(int index, bit [31:0] value, output bit refused);
+      bit [31:0] mask;
+      bit [31:0] expected;
+      bit ok;
+      string text;
+      mask = (held_address[index] == REG_IRQ_ENABLE) ? 32'h7 : 32'hFFFF_FFFF;
+      master.add(1, held_address[index], value);
+      for (int i = 0; i < 3; i++)
+        master.add(0, held_address[index]);
+      master.run();
+      refused = master.replies[0].error;
+      if (!refused)
+        held_now[index] = value & mask;
+      expected = held_now[index];
+      ok = 1;
+      text = "";
+      for (int i = 1; i <= 3; i++) begin
+        if (master.replies[i].error || master.replies[i].rdata != expected)
+          ok = 0;
+        text = {text, $sformatf(" %08h", master.replies[i].rdata)};
+      end
+      if (!ok)
+        report($sformatf("write %08h to %03h %s, read behind it:%s, expected %08h", value, held_address[index],
+                         outcome(refused), text, expected));
+    endtask
+
+    task test_reset_writes();
+      bit [31:0] status;
+      bit refused;
+      int first_errors;
+      int in_reset_taken;
+      int after_rise_refused;
+      int after_rise_writes;
+      int index;
+      bit ok;
+      realtime rise;
+
+      foreach (held_now[i])
+        held_now[i] = 0;
+
+      // rst_n low for 60 ns with both clocks running
+      @(posedge vif.hclk);
+      rise = $realtime + 30.0 * hclk_period;
+      fork
+        core_reset(30);
+      join_none
+      do
+        bus_read(REG_STATUS, status);
+      while (status[16] && vif.rst_n == 0);
+      check(!status[16] && vif.rst_n == 0, "reset_writes core_ready_low_in_reset", $sformatf("STATUS %08h", status));
+
+      // once STATUS reads CORE_READY 0
+      first_errors = errors;
+      in_reset_taken = 0;
+      for (int i = 0; i < HELD_REGISTERS; i++) begin
+        held_write(i, held_value[i], refused);
+        if (!refused)
+          in_reset_taken++;
+      end
+      bus_write(REG_CMD2, 32'h0, 1);
+      bus_read(REG_STATUS, status);
+      check(in_reset_taken == 0 && errors == first_errors && !status[16], "reset_writes refused_in_reset",
+            $sformatf("%0d of %0d writes taken, %0d wrong reads, STATUS %08h, rst_n %0b", in_reset_taken,
+                      HELD_REGISTERS, errors - first_errors, status, vif.rst_n));
+
+      // from the rise of rst_n until STATUS reads CORE_READY 1
+      while (vif.rst_n == 0)
+        @(posedge vif.hclk);
+      first_errors = errors;
+      after_rise_refused = 0;
+      after_rise_writes = 0;
+      index = 0;
+      bus_read(REG_STATUS, status);
+      while (!status[16] && after_rise_writes < 200) begin
+        held_write(index, held_value[index] + 32'(after_rise_writes), refused);
+        if (refused)
+          after_rise_refused++;
+        after_rise_writes++;
+        index = (index + 1) % HELD_REGISTERS;
+        bus_read(REG_STATUS, status);
+      end
+      $display("NOTE reset_writes: %0d writes in the %0.1f ns between the rise of rst_n and CORE_READY 1, %0d refused",
+               after_rise_writes, $realtime - rise, after_rise_refused);
+      check(errors == first_errors && after_rise_refused > 0 && status[16], "reset_writes refused_or_kept_after_rise",
+            $sformatf("%0d wrong reads, %0d of %0d writes refused, STATUS %08h", errors - first_errors,
+                      after_rise_refused, after_rise_writes, status));
+
+      // CORE_READY 1: every write is taken and kept
+      wait_core_ready("reset_writes core_ready");
+      first_errors = errors;
+      ok = 1;
+      for (int i = 0; i < HELD_REGISTERS; i++) begin
+        held_write(i, held_value[i], refused);
+        if (refused)
+          ok = 0;
+      end
+      idle_hclk(8);
+      for (int i = 0; i < HELD_REGISTERS; i++) begin
+        bus_read(held_address[i], status);
+        if (status != held_now[i])
+          ok = 0;
+      end
+      check(ok && errors == first_errors, "reset_writes kept_when_ready",
+            $sformatf("%0d wrong reads", errors - first_errors));
+      bus_write(REG_IRQ_ENABLE, 32'h0);
+      check(errors == 0, "reset_writes responses_match", $sformatf("%0d errors", errors));
+    endtask
+
+  endclass
+
+endpackage
