diff -ru a/rtl/isp_ctrl.sv b/rtl/isp_ctrl.sv
--- a/rtl/isp_ctrl.sv
+++ b/rtl/isp_ctrl.sv
@@ -211,6 +211,7 @@
   logic        reg_write;
   logic        run;
   logic        step_q;
+  logic        hold_on_error;                   // CTRL bit 3
   logic        halted_q;
   logic [2:0]  irq_enable;
   logic        irq_done;
@@ -229,6 +230,7 @@
     if (!rst_n) begin
       run <= 1'b0;
       step_q <= 1'b0;
+      hold_on_error <= 1'b0;
       restart <= 1'b0;
       halted_q <= 1'b0;
       irq_enable <= 3'd0;
@@ -249,6 +251,7 @@
         run <= c_wdata[0];
         step_q <= c_wdata[1] && !c_wdata[0];
         restart <= c_wdata[2];
+        hold_on_error <= c_wdata[3];
       end
 
       // IRQ_STATUS and ERROR, a new event wins over a clear in the same cycle
@@ -279,7 +282,7 @@
 
   assign irq_error = |error_bits;
   assign irq_status = {irq_soft, irq_error, irq_done};
-  assign core_hold_next = (!run && !step_q) || force_cycle;
+  assign core_hold_next = (!run && !step_q) || force_cycle || (hold_on_error && irq_error);
 
   // COEFFICIENT PORT
   assign coef_we = c_start && c_write && space_coef;
@@ -313,7 +316,7 @@
         2'd2: c_rdata = {16'd0, coef_rdata};
         default: begin
           case (c_addr[5:2])
-            REG_CTRL: c_rdata = {31'd0, run};
+            REG_CTRL: c_rdata = {28'd0, hold_on_error, 2'd0, run};
             REG_STATUS: c_rdata = {8'd0, slot_full, 8'd0, conds, 1'b0, pix_busy, halted, run && !halted};
             REG_IRQ_STATUS: c_rdata = {29'd0, irq_status};
             REG_IRQ_ENABLE: c_rdata = {29'd0, irq_enable};
