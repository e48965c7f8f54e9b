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
@@ -0,0 +1,510 @@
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
+  localparam int EDGE_LEAD = 4;         // hclk edge of a stream after which rst_n falls
+  localparam int EDGE_HOLD = 24;        // hclk cycles of rst_n low under each stream
+
+  class lpm_repair_tests extends lpm_irq_tests;
+
+    // Registers that the core reset holds, with the values written to them
+    bit [11:0] held_address[HELD_REGISTERS] = '{REG_IRQ_ENABLE, REG_CMD0, REG_CMD1};
+    bit [31:0] held_value[HELD_REGISTERS] = '{32'h4, 32'h1234_5678, 32'h0BAD_F00D};
+    bit [31:0] held_now[HELD_REGISTERS];
+    bit        also_done = 0;
+    bit [31:0] edge_value = 0;          // IRQ_ENABLE as last written and kept
+
+    function new(virtual tb_lpm_if vif, real clk_period, real hclk_period);
+      super.new(vif, clk_period, hclk_period);
+    endfunction
+
+    // PASSES AT THE END OF A RUN
+    // +also=count_bit7, +also=reset_writes or +also=reset_edges adds that pass
+    // to the end of the test that +test names, before its summary. Each pass
+    // starts with a core reset, so it finds the table empty whatever the test
+    // left.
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
+          "reset_edges": test_reset_edges();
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
+    // START OF A CORE RESET
+    // A stream of back-to-back transfers runs across the fall of rst_n. In
+    // kinds, W is a write of IRQ_ENABLE, R a read of it and S a read of
+    // STATUS. Up to the first reply with ERROR, transfer i has its address
+    // phase in the cycle that begins at hclk edge i of the stream. The fabric
+    // sees the reset from a cycle s that begins between the second hclk edge
+    // after the second clk edge behind the fall and the third hclk edge after
+    // the third. Every reply bounds s, and together they must leave a cycle
+    // inside that window.
+    function automatic string repeat_kinds(string unit, int count);
+      string text;
+      text = "";
+      for (int i = 0; i < count; i++)
+        text = {text, unit};
+      return text;
+    endfunction
+
+    function int larger(int a, int b);
+      return a > b ? a : b;
+    endfunction
+
+    function int smaller(int a, int b);
+      return a < b ? a : b;
+    endfunction
+
+    // number of the first hclk edge of the stream after the moment
+    function int edge_after(realtime start, realtime moment);
+      longint span;
+      longint period;
+      span = longint'((moment - start) * 1000.0);
+      period = longint'(hclk_period * 1000.0);
+      return int'(span / period) + 1;
+    endfunction
+
+    // An hclk edge at the given time after the last clk edge, to within 2 ps,
+    // or the next edge for a negative phase. Streams that start at one phase
+    // see the same reset timing, so their bounds on s must agree.
+    task wait_phase(string name, inout realtime phase);
+      realtime now_phase;
+      int guard;
+      guard = 0;
+      forever begin
+        @(posedge vif.hclk);
+        now_phase = $realtime - last_clk_edge;
+        if (phase < 0.0) begin
+          phase = now_phase;
+          return;
+        end
+        if (now_phase > phase - 0.002 && now_phase < phase + 0.002)
+          return;
+        guard++;
+        if (guard > 2000) begin
+          report($sformatf("%s: no hclk edge %0.3f ns after a clk edge in 2000 cycles", name, phase));
+          return;
+        end
+      end
+    endtask
+
+    task edge_stream(string name, string kinds, realtime offset, bit after_fabric_reset, inout realtime phase,
+                     output int low, output int high);
+      bit [31:0] written[$];
+      bit [31:0] value;
+      bit [31:0] current;
+      bit [31:0] later;
+      realtime   start;
+      realtime   clk_second;
+      realtime   clk_third;
+      int        first_edge;
+      int        last_edge;
+      int        known;
+      int        refused;
+      int        write_low;
+      int        write_high;
+      int        read_low;
+      int        read_high;
+      int        status_low;
+      int        status_high;
+      int        taken_late;
+      bit        reads_ok;
+      bit        status_ok;
+      bit        ready;
+      string     trace;
+
+      // requests
+      value = edge_value;
+      for (int i = 0; i < kinds.len(); i++) begin
+        written.push_back(0);
+        if (kinds[i] == "W") begin
+          value = value % 7 + 1;
+          written[i] = value;
+          master.add(1, REG_IRQ_ENABLE, value);
+        end else if (kinds[i] == "R") begin
+          master.add(0, REG_IRQ_ENABLE);
+        end else begin
+          master.add(0, REG_STATUS);
+        end
+      end
+
+      // the stream, and rst_n falling offset ns after its edge EDGE_LEAD
+      wait_phase(name, phase);
+      if (after_fabric_reset) begin
+        vif.hresetn <= 0;
+        repeat (16) @(posedge vif.hclk);
+        vif.hresetn <= 1;
+        edge_value = 0;
+      end
+      start = $realtime;
+      fork
+        master.run_now();
+        begin
+          repeat (EDGE_LEAD) @(posedge vif.hclk);
+          #(offset);
+          fork
+            core_reset(EDGE_HOLD);
+          join_none
+          repeat (2) @(posedge vif.clk);
+          clk_second = $realtime;
+          @(posedge vif.clk);
+          clk_third = $realtime;
+        end
+      join
+      first_edge = edge_after(start, clk_second) + 1;
+      last_edge = edge_after(start, clk_third) + 2;
+
+      // bounds on s up to the first ERROR
+      known = kinds.len();
+      foreach (master.replies[i])
+        if (master.replies[i].error && known == kinds.len())
+          known = i;
+      refused = (known < kinds.len() && kinds[known] == "W") ? known : -1;
+      write_low = 0;
+      write_high = kinds.len() + 8;
+      read_low = 0;
+      read_high = write_high;
+      status_low = 0;
+      status_high = write_high;
+      reads_ok = 1;
+      status_ok = 1;
+      current = edge_value;
+      for (int i = 0; i < known; i++) begin
+        if (kinds[i] == "W") begin
+          current = written[i];
+          write_low = i + 1;
+        end else if (kinds[i] == "R") begin
+          if (current != 0 && master.replies[i].rdata == current)
+            read_low = larger(read_low, i);
+          else if (current != 0 && master.replies[i].rdata == 0)
+            read_high = smaller(read_high, i - 1);
+          else if (master.replies[i].rdata != current)
+            reads_ok = 0;
+        end else begin
+          ready = master.replies[i].rdata[16];
+          if (after_fabric_reset && ready)
+            status_ok = 0;
+          else if (!after_fabric_reset && ready)
+            status_low = larger(status_low, i + 1);
+          else if (!after_fabric_reset)
+            status_high = smaller(status_high, i);
+        end
+      end
+      if (refused >= 0)
+        write_high = refused;
+
+      // from the first ERROR on, in request order
+      taken_late = 0;
+      for (int i = known; i < kinds.len(); i++) begin
+        if (kinds[i] == "W" && !master.replies[i].error)
+          taken_late++;
+        if (kinds[i] == "R" && (master.replies[i].error || master.replies[i].rdata != 0))
+          reads_ok = 0;
+        if (kinds[i] == "S" && (master.replies[i].error || master.replies[i].rdata[16]))
+          status_ok = 0;
+      end
+
+      trace = "";
+      foreach (master.replies[i]) begin
+        if (kinds[i] == "W" && master.replies[i].error)
+          trace = {trace, $sformatf(" W%0dx", written[i])};
+        else if (kinds[i] == "W")
+          trace = {trace, $sformatf(" W%0d", written[i])};
+        else if (kinds[i] == "R")
+          trace = {trace, $sformatf(" R%0d", master.replies[i].rdata)};
+        else
+          trace = {trace, $sformatf(" S%0d", master.replies[i].rdata[16])};
+      end
+      low = larger(larger(larger(write_low, read_low), status_low), first_edge);
+      high = smaller(smaller(smaller(write_high, read_high), status_high), last_edge);
+      $display("NOTE %s: rst_n fell %0.2f ns after edge %0d, window edges %0d to %0d, %s%0d, s from edge %0d to %0d;%s",
+               name, offset, EDGE_LEAD, first_edge, last_edge, "first write refused at edge ", refused, low, high,
+               trace);
+
+      check(known >= first_edge, {name, " taken_before_window"},
+            $sformatf("first ERROR at edge %0d, window from edge %0d", known, first_edge));
+      check(refused >= 0 && taken_late == 0 && larger(write_low, first_edge) <= smaller(write_high, last_edge),
+            {name, " refused_in_window"},
+            $sformatf("last write taken at edge %0d, first refused at edge %0d, %0d taken after it, %s %0d to %0d",
+                      write_low - 1, refused, taken_late, "window edges", first_edge, last_edge));
+      check(reads_ok && larger(larger(write_low, read_low), first_edge) <=
+                        smaller(smaller(write_high, read_high), last_edge),
+            {name, " irq_enable_reads"},
+            $sformatf("reads allow s from edge %0d to %0d, writes from %0d to %0d", read_low, read_high, write_low,
+                      write_high));
+      check(status_ok && larger(larger(write_low, status_low), first_edge) <=
+                         smaller(smaller(write_high, status_high), last_edge),
+            {name, " core_ready_reads"},
+            $sformatf("STATUS reads allow s from edge %0d to %0d, writes from %0d to %0d", status_low, status_high,
+                      write_low, write_high));
+
+      // once CORE_READY reads 1, a write is taken and kept
+      while (vif.rst_n == 0)
+        @(posedge vif.hclk);
+      wait_core_ready({name, " core_ready_after"});
+      value = edge_value % 7 + 1;
+      master.add(1, REG_IRQ_ENABLE, value);
+      master.add(0, REG_IRQ_ENABLE);
+      master.run_now();
+      current = master.replies[1].rdata;
+      ready = !master.replies[0].error;
+      idle_hclk(4);
+      bus_read(REG_IRQ_ENABLE, later);
+      check(ready && current == value && later == value, {name, " write_after_reset"},
+            $sformatf("write of %0d %s, read behind it %0d, later %0d", value, outcome(!ready), current, later));
+      edge_value = later;
+    endtask
+
+    task test_reset_edges();
+      realtime phase;
+      int low[3];
+      int high[3];
+      int unused;
+
+      // clk edge times
+      fork
+        monitor_clk();
+      join_none
+      wait_core_ready("reset_edges core_ready");
+      edge_value = 32'h5;
+      bus_write(REG_IRQ_ENABLE, edge_value);
+
+      // rst_n falls 0.3 to 0.7 ns after edge 4, so the third clk edge behind
+      // it comes between edges 5 and 6 at any phase of clk. A core reset
+      // taken there is seen from edge 7, and the streams place writes, reads
+      // of IRQ_ENABLE and reads of STATUS at that edge and around it.
+
+      // hresetn high and CORE_READY 1 before the fall
+      phase = -1.0;
+      edge_stream("reset_edges writes", {repeat_kinds("W", 16), "RS"}, 0.3, 0, phase, unused, unused);
+
+      // The three streams start at one phase of clk, which puts all three
+      // kinds into every cycle. A CORE_READY that falls a cycle before or
+      // after the refusal starts leaves no s common to them.
+      phase = -1.0;
+      edge_stream("reset_edges write_read_status", {repeat_kinds("WRS", 6), "RS"}, 0.7, 0, phase, low[0], high[0]);
+      edge_stream("reset_edges read_status_write", {repeat_kinds("RSW", 6), "RS"}, 0.7, 0, phase, low[1], high[1]);
+      edge_stream("reset_edges status_write_read", {repeat_kinds("SWR", 6), "RS"}, 0.7, 0, phase, low[2], high[2]);
+      check(larger(larger(low[0], low[1]), low[2]) <= smaller(smaller(high[0], high[1]), high[2]),
+            "reset_edges one_first_cycle",
+            $sformatf("s from edge %0d to %0d, %0d to %0d and %0d to %0d at clk phase %0.3f ns", low[0], high[0],
+                      low[1], high[1], low[2], high[2], phase));
+
+      // rst_n falling while CORE_READY still reads 0 after a fabric reset
+      phase = -1.0;
+      edge_stream("reset_edges fabric_writes", {"S", repeat_kinds("W", 14), "RS"}, 0.3, 1, phase, unused, unused);
+      phase = -1.0;
+      edge_stream("reset_edges fabric_write_read", {"SR", repeat_kinds("WR", 8), "RS"}, 0.5, 1, phase, unused,
+                  unused);
+
+      bus_write(REG_IRQ_ENABLE, 32'h0);
+      check(errors == 0, "reset_edges responses_match", $sformatf("%0d errors", errors));
+    endtask
+
+  endclass
+
+endpackage
