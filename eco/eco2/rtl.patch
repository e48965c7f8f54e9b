--- a/rtl/lpm_ahb_port.sv
+++ b/rtl/lpm_ahb_port.sv
@@ -99,8 +99,13 @@
   assign writable = first_page && WRITE_MAP[word[3:0]];
 
   // The command queue shows no space while either queue is in its flush, which
-  // covers the core reset.
-  assign command_refused = word == WORD_CMD2 && command_space == 4'd0;
+  // covers the core reset. CMD0, CMD1 and IRQ_ENABLE are held in the core
+  // reset, so their writes are refused while it lasts rather than lost.
+  localparam logic [15:0] CORE_HELD_MAP = 16'h1030;  // CMD0, CMD1, IRQ_ENABLE
+  logic core_held;
+
+  assign core_held = core_reset_fabric && CORE_HELD_MAP[word[3:0]];
+  assign command_refused = (word == WORD_CMD2 && command_space == 4'd0) || core_held;
   assign error = transfer && (!size_ok || (ahb_hwrite ? !writable || command_refused : !readable));
   assign accepted = transfer && !error;
 
--- a/rtl/lpm_update_engine.sv
+++ b/rtl/lpm_update_engine.sv
@@ -953,7 +953,7 @@
               alloc_return <= ALLOC_TO_COW_START;
               active <= to(S_ALLOC);
             end else begin
-              count_op(frame_level + 3'd1, COUNT_READ, entry[7:0], 16'd0, 1'b1);
+              count_op(frame_level + 3'd1, COUNT_READ, node_at(frame_level + 3'd1, entry[7:0]), 16'd0, 1'b1);
               count_return <= COUNT_TO_DESC_COUNT;
               active <= to(S_COUNT_WAIT);
             end
