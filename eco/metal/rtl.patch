diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -145,7 +145,7 @@
   always_ff @(posedge axi_clk) begin
     if (!rst_n) begin
       cfg_prio <= 1'b1;
-      cfg_guard <= '0;
+      cfg_guard <= 2'd1;
     end else if (write_fire && !write_error && write_word == WORD_W'(REG_CTRL[5:2]) && write_strobe) begin
       cfg_prio <= write_prio;
       cfg_guard <= write_guard;
