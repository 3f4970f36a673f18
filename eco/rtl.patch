--- a/rtl/isp_axis_in.sv
+++ b/rtl/isp_axis_in.sv
@@ -11,7 +11,8 @@
   input  logic        out_ready,
   output logic [63:0] out_data,
   output logic        out_last,
-  output logic        out_user
+  output logic        out_user,
+  output logic        short_line                // a one-beat line is accepted
 );
 
   // ENTRIES
@@ -23,6 +24,7 @@
   logic        accept;
   logic        take;
   logic        skid_next;
+  logic        mid_line;                        // the last accepted beat did not end its line
 
   // The reset gates tready directly so that it falls with rst_n and not a
   // clock-to-output later.
@@ -30,6 +32,7 @@
   assign accept = s_axis_tvalid && s_axis_tready;
   assign take = out_valid && out_ready;
   assign skid_next = skid_valid ? !take : accept && out_valid && !take;
+  assign short_line = accept && s_axis_tlast && !mid_line;
 
   // CONTROL
   always_ff @(posedge clk or negedge rst_n) begin
@@ -46,6 +49,15 @@
     end
   end
 
+  // LINE POSITION
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mid_line <= 1'b0;
+    end else if (accept) begin
+      mid_line <= !s_axis_tlast;
+    end
+  end
+
   // DATA
   always_ff @(posedge clk) begin
     if (!out_valid || take) begin
--- a/rtl/isp_ctrl.sv
+++ b/rtl/isp_ctrl.sv
@@ -59,6 +59,7 @@
   input  logic        err_row,
   input  logic        err_long,
   input  logic        err_free,
+  input  logic        err_short,
   output logic        irq                       // compute domain level
 );
 
@@ -215,14 +216,14 @@
   logic        irq_done;
   logic        irq_soft;
   logic        irq_error;
-  logic [4:0]  error_bits;
-  logic [4:0]  error_set;
+  logic [5:0]  error_bits;
+  logic [5:0]  error_set;
   logic [31:0] cycles;
   logic [2:0]  irq_status;
   logic [7:0]  slot_full;
 
   assign reg_write = c_start && c_write && space_ctrl;
-  assign error_set = {err_free, err_long, err_row, err_conflict, illegal};
+  assign error_set = {err_short, err_free, err_long, err_row, err_conflict, illegal};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -233,7 +234,7 @@
       irq_enable <= 3'd0;
       irq_done <= 1'b0;
       irq_soft <= 1'b0;
-      error_bits <= 5'd0;
+      error_bits <= 6'd0;
       cycles <= 32'd0;
       irq <= 1'b0;
     end else begin
@@ -264,7 +265,7 @@
         irq_soft <= 1'b1;
       end
       if (reg_write && c_addr[5:2] == REG_ERROR) begin
-        error_bits <= (error_bits & ~c_wdata[4:0]) | error_set;
+        error_bits <= (error_bits & ~c_wdata[5:0]) | error_set;
       end else begin
         error_bits <= error_bits | error_set;
       end
@@ -317,7 +318,7 @@
             REG_IRQ_STATUS: c_rdata = {29'd0, irq_status};
             REG_IRQ_ENABLE: c_rdata = {29'd0, irq_enable};
             REG_PC: c_rdata = pc_ex;
-            REG_ERROR: c_rdata = {27'd0, error_bits};
+            REG_ERROR: c_rdata = {26'd0, error_bits};
             REG_ID: c_rdata = ID_VALUE;
             REG_CYCLES: c_rdata = cycles;
             default: c_rdata = 32'd0;
--- a/rtl/pauillac_isp.sv
+++ b/rtl/pauillac_isp.sv
@@ -267,6 +267,7 @@
   logic        err_conflict;
   logic        err_long;
   logic        err_free;
+  logic        err_short;
 
   isp_ctrl #(.LANES(LANES)) u_ctrl (
     .clk            (clk),
@@ -318,6 +319,7 @@
     .err_row        (err_row),
     .err_long       (err_long),
     .err_free       (err_free),
+    .err_short      (err_short),
     .irq            (comp_irq)
   );
 
@@ -454,7 +456,8 @@
     .out_ready    (in_ready),
     .out_data     (in_data),
     .out_last     (in_last),
-    .out_user     (in_user)
+    .out_user     (in_user),
+    .short_line   (err_short)
   );
 
   isp_linebuf u_linebuf (
