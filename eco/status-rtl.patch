diff -ruN a/rtl/control.sv b/rtl/control.sv
--- a/rtl/control.sv	2026-12-25 19:12:18.518685851 +0000
+++ b/rtl/control.sv	2026-12-25 19:12:22.253819348 +0000
@@ -73,6 +73,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h7C6E_0000 + 32'(CALIPERS);
+  localparam logic [7:0]  REVISION = 8'h12;
 
   localparam logic [1:0] STATUS_OK = 2'd0;
   localparam logic [1:0] STATUS_BUSY = 2'd1;
@@ -110,7 +111,7 @@
   assign addr_index = reg_addr[6:1];
   assign addr_table = (reg_addr[9:7] == 3'b010) && (addr_index < 6'(CALIPERS));
   assign addr_register = (reg_addr[9:4] == 6'd0) && (reg_addr[3:0] <= 4'h9);
-  assign addr_writable = addr_table || (addr_register && reg_addr[3:0] >= 4'h2);
+  assign addr_writable = addr_table || (addr_register && reg_addr[3:0] >= 4'h1);
   assign addr_mapped = addr_table || addr_register;
 
   // REGISTER WRITES
@@ -259,15 +260,21 @@
   // STATUS
 
   logic       refused_sticky;
+  logic       refused_clear;
   logic [5:0] last_status;
   logic [5:0] header_flags;
   logic       header_push;
 
+  // write 1 to clear
+  assign refused_clear = register_write && reg_addr[3:0] == 4'h1 && reg_wdata[2];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       refused_sticky <= 1'b0;
     end else if (write_request && busy) begin
       refused_sticky <= 1'b1;
+    end else if (refused_clear) begin
+      refused_sticky <= 1'b0;
     end
   end
 
@@ -290,7 +297,7 @@
     register_data = 32'd0;
     case (reg_addr[3:0])
       4'h0: register_data = ID_VALUE;
-      4'h1: register_data = {16'd0, 2'd0, last_status, 5'd0, refused_sticky, model_valid, busy};
+      4'h1: register_data = {REVISION, 8'd0, 2'd0, last_status, 5'd0, refused_sticky, model_valid, busy};
       4'h2: register_data = {18'd0, count_q, 2'd0, iterations_q, 3'd0, kind_q};
       4'h3: register_data = {4'd0, frame_h_q, 4'd0, frame_w_q};
       4'h4: register_data = {14'd0, ref_x_q};
