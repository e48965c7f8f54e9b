--- a/rtl/andrias_lpm.sv
+++ b/rtl/andrias_lpm.sv
@@ -71,6 +71,9 @@
   logic [63:0] rsp_head;
   logic [3:0]  rsp_count;
   logic        rsp_fabric_flush;
+  logic        lookup_error;
+  logic        lookup_error_set;
+  logic        lookup_error_clear;
 
   lpm_ahb_port u_ahb (
     .hclk(hclk),
@@ -87,6 +90,9 @@
     .ahb_hresp(ahb_hresp),
     .ahb_hrdata(ahb_hrdata),
     .irq(irq),
+    .lookup_error(lookup_error),
+    .lookup_error_set(lookup_error_set),
+    .lookup_error_clear(lookup_error_clear),
     .cmd_push(cmd_push),
     .cmd_data(cmd_push_data),
     .cmd_free(cmd_free),
@@ -182,6 +188,24 @@
   assign rsp_ready = response_drop || !rsp_full;
   assign rsp_accept = rsp_push && !response_drop;
 
+  // LOOKUP-ERROR INTERRUPT
+  // Each side is held in reset by its own domain's reset or the other's,
+  // synchronized, as the queue sides are.
+  logic lookup_error_event;
+
+  lpm_error_irq u_error (
+    .clk(clk),
+    .core_reset(core_reset),
+    .fabric_reset_core(fabric_reset_core),
+    .error_event(lookup_error_event),
+    .hclk(hclk),
+    .fabric_reset_stretched(fabric_reset_stretched),
+    .core_reset_fabric(core_reset_fabric),
+    .clear(lookup_error_clear),
+    .lookup_error(lookup_error),
+    .lookup_error_set(lookup_error_set)
+  );
+
   // UPDATE ENGINE
   logic                 mem_req_valid;
   logic [2:0]           mem_req_level;
@@ -293,7 +317,8 @@
     .stat_lookups(stat_lookups),
     .stat_misses(stat_misses),
     .stat_corrected(stat_corrected),
-    .stat_uncorrectable(stat_uncorrectable)
+    .stat_uncorrectable(stat_uncorrectable),
+    .error_event(lookup_error_event)
   );
 
   // COUNT UNITS AND FREE MAPS
--- a/rtl/lpm_ahb_port.sv
+++ b/rtl/lpm_ahb_port.sv
@@ -17,6 +17,11 @@
   output logic [31:0] ahb_hrdata,
   output logic        irq,
 
+  // LOOKUP-ERROR INTERRUPT
+  input  logic        lookup_error,
+  input  logic        lookup_error_set,      // sets the bit at the next edge
+  output logic        lookup_error_clear,
+
   // COMMAND QUEUE
   output logic        cmd_push,
   output logic [95:0] cmd_data,
@@ -31,7 +36,7 @@
   input  logic        rsp_flush
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4C50_4D01;
+  localparam logic [31:0] BLOCK_ID = 32'h4C50_4D02;
 
   // REGISTER MAP (word offsets)
   localparam logic [9:0] WORD_ID = 10'h000;
@@ -48,24 +53,25 @@
   // Registers and data-phase flags
   logic [31:0] command_word0;
   logic [31:0] command_word1;
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_enable;
   logic        write_cmd0;
   logic        write_cmd1;
   logic        write_cmd2;
   logic        write_irq_enable;
+  logic        write_irq_status;
 
   // QUEUE STATE
   // A CMD2 write in its data phase is not yet in cmd_free, so it is taken off
   // here. STATUS and the refusal of the next CMD2 then agree.
   logic       core_ready;
   logic [3:0] command_space;
-  logic [1:0] irq_status;
+  logic [2:0] irq_status;
 
   assign core_ready = !cmd_flush && !rsp_flush;
   assign command_space = (write_cmd2 && cmd_free != 4'd0) ? cmd_free - 4'd1
                        : write_cmd2 ? 4'd0
                        : cmd_free;
-  assign irq_status = {command_space != 4'd0, rsp_valid};
+  assign irq_status = {lookup_error, command_space != 4'd0, rsp_valid};
 
   // ADDRESS PHASE DECODE
   logic [9:0] word;
@@ -85,7 +91,7 @@
   // bench's simulator (version 5.046) miscompiled this decode written as a case
   // with several labels per item and as a chain of compares, hence the lookup.
   localparam logic [15:0] READ_MAP = 16'h3333;   // ID, STATUS, CMD0, CMD1, RSP0, RSP1, IRQ_ENABLE, IRQ_STATUS
-  localparam logic [15:0] WRITE_MAP = 16'h1470;  // CMD0, CMD1, CMD2, RSP_POP, IRQ_ENABLE
+  localparam logic [15:0] WRITE_MAP = 16'h3470;  // CMD0, CMD1, CMD2, RSP_POP, IRQ_ENABLE, IRQ_STATUS
   logic first_page;
 
   assign first_page = word[9:4] == 6'd0;
@@ -99,8 +105,12 @@
   assign accepted = transfer && !error;
 
   // READ DATA
-  // A read right behind a write of the same register takes the write data.
+  // A read right behind a write of the same register takes the write data. For
+  // IRQ_STATUS bit 2 that is the value that a clear leaves, set or not.
   logic [31:0] read_value;
+  logic        lookup_error_read;
+
+  assign lookup_error_read = lookup_error_clear ? lookup_error_set : lookup_error;
 
   always_comb begin
     case (word)
@@ -110,8 +120,8 @@
       WORD_CMD1: read_value = write_cmd1 ? ahb_hwdata : command_word1;
       WORD_RSP0: read_value = rsp_valid ? {1'b1, rsp_data[30:0]} : 32'd0;
       WORD_RSP1: read_value = rsp_valid ? rsp_data[63:32] : 32'd0;
-      WORD_IRQ_ENABLE: read_value = {30'd0, write_irq_enable ? ahb_hwdata[1:0] : irq_enable};
-      WORD_IRQ_STATUS: read_value = {30'd0, irq_status};
+      WORD_IRQ_ENABLE: read_value = {29'd0, write_irq_enable ? ahb_hwdata[2:0] : irq_enable};
+      WORD_IRQ_STATUS: read_value = {29'd0, lookup_error_read, irq_status[1:0]};
       default: read_value = 32'd0;
     endcase
   end
@@ -136,11 +146,13 @@
       write_cmd1 <= 1'b0;
       write_cmd2 <= 1'b0;
       write_irq_enable <= 1'b0;
+      write_irq_status <= 1'b0;
     end else begin
       write_cmd0 <= accepted && ahb_hwrite && word == WORD_CMD0;
       write_cmd1 <= accepted && ahb_hwrite && word == WORD_CMD1;
       write_cmd2 <= accepted && ahb_hwrite && word == WORD_CMD2;
       write_irq_enable <= accepted && ahb_hwrite && word == WORD_IRQ_ENABLE;
+      write_irq_status <= accepted && ahb_hwrite && word == WORD_IRQ_STATUS;
     end
   end
 
@@ -148,14 +160,14 @@
     if (fabric_reset || core_reset_fabric) begin
       command_word0 <= 32'd0;
       command_word1 <= 32'd0;
-      irq_enable <= 2'd0;
+      irq_enable <= 3'd0;
     end else begin
       if (write_cmd0)
         command_word0 <= ahb_hwdata;
       if (write_cmd1)
         command_word1 <= ahb_hwdata;
       if (write_irq_enable)
-        irq_enable <= ahb_hwdata[1:0];
+        irq_enable <= ahb_hwdata[2:0];
     end
   end
 
@@ -168,6 +180,10 @@
   assign rsp_pop = accepted && ahb_hwrite && word == WORD_RSP_POP;
 
   // INTERRUPT
+  // A write of 1 to IRQ_STATUS bit 2 clears LOOKUP_ERROR at the edge that ends
+  // its data phase. Bits 0 and 1 follow the queues and ignore writes.
+  assign lookup_error_clear = write_irq_status && ahb_hwdata[2];
+
   always_ff @(posedge hclk) begin
     if (fabric_reset)
       irq <= 1'b0;
--- /dev/null
+++ b/rtl/lpm_error_irq.sv
@@ -0,0 +1,75 @@
+// Lookup-error interrupt cause: errors collected in the core and passed to the fabric as a toggle.
+module lpm_error_irq (
+  // CORE SIDE
+  input  logic clk,
+  input  logic core_reset,
+  input  logic fabric_reset_core,            // stretched fabric reset, synchronized
+  input  logic error_event,                  // a result leaves with result_error high
+
+  // FABRIC SIDE
+  input  logic hclk,
+  input  logic fabric_reset_stretched,
+  input  logic core_reset_fabric,            // core reset, synchronized
+  input  logic clear,                        // write of 1 to IRQ_STATUS bit 2, in its data phase
+  output logic lookup_error,
+  output logic lookup_error_set
+);
+
+  // CORE SIDE
+  // Each error sets the pending flag. The toggle takes it when at least three
+  // core cycles have passed since its last change, longer than one hclk
+  // period, so that the fabric samples every change. Errors that come while
+  // the flag is set merge into one change.
+  logic       core_side_reset;
+  logic       pending;
+  logic       fire;
+  logic [1:0] hold;                          // core cycles left before the next change
+  logic       toggle;
+
+  assign core_side_reset = core_reset || fabric_reset_core;
+  assign fire = pending && hold == 2'd0;
+
+  always_ff @(posedge clk) begin
+    if (core_side_reset) begin
+      pending <= 1'b0;
+      hold <= 2'd0;
+      toggle <= 1'b0;
+    end else begin
+      pending <= error_event || (pending && !fire);
+      hold <= fire ? 2'd2 : (hold != 2'd0 ? hold - 2'd1 : 2'd0);
+      toggle <= toggle ^ fire;
+    end
+  end
+
+  // CROSSING
+  logic toggle_synced;
+
+  lpm_sync toggle_sync (
+    .clk(hclk),
+    .reset(1'b0),
+    .data_in(toggle),
+    .data_out(toggle_synced)
+  );
+
+  // FABRIC SIDE
+  // The last value follows the synchronized toggle in reset too, so that a
+  // change made while this side is in reset sets nothing once it leaves. A set
+  // and a clear at one edge leave the bit set.
+  logic fabric_side_reset;
+  logic seen;
+
+  assign fabric_side_reset = fabric_reset_stretched || core_reset_fabric;
+  assign lookup_error_set = !fabric_side_reset && toggle_synced != seen;
+
+  always_ff @(posedge hclk) begin
+    seen <= toggle_synced;
+  end
+
+  always_ff @(posedge hclk) begin
+    if (fabric_side_reset)
+      lookup_error <= 1'b0;
+    else
+      lookup_error <= lookup_error_set || (lookup_error && !clear);
+  end
+
+endmodule
--- a/rtl/lpm_lookup.sv
+++ b/rtl/lpm_lookup.sv
@@ -39,7 +39,10 @@
   output logic [31:0] stat_lookups,
   output logic [31:0] stat_misses,
   output logic [31:0] stat_corrected,
-  output logic [31:0] stat_uncorrectable
+  output logic [31:0] stat_uncorrectable,
+
+  // LOOKUP-ERROR INTERRUPT
+  output logic        error_event            // the register that feeds result_error
 );
 
   // KEY PORT REGISTERS
@@ -246,6 +249,9 @@
     end
   end
 
+  // The interrupt takes each error at the edge at which its result leaves.
+  assign error_event = return_error[1];
+
   // LOOKUP COUNTERS
   logic count_miss;
 
