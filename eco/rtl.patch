--- a/rtl/hummock_core.sv
+++ b/rtl/hummock_core.sv
@@ -331,6 +331,7 @@
     .ret_reset         (ret_reset),
     .clearing          (clearing),
     .ret_in_reset      (ret_in_reset),
+    .ret_free          (ret_free),
     .buffer_state      (buffer_state),
     .facets            (facets),
     .table_loaded      (table_loaded),
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -18,6 +18,7 @@
   output logic        ret_reset,
   input  logic        clearing,
   input  logic        ret_in_reset,
+  input  logic [7:0]  ret_free,           // free return FIFO entries
   input  logic [7:0]  buffer_state,       // buffer 1 in [3:2], buffer 0 in [1:0]
 
   output logic [3:0]  facets,
@@ -464,13 +465,17 @@
   // READ
   logic [15:0] read_value;
   logic        direct_ack;
+  logic        ret_full;
+
+  // The return FIFO cannot take a whole pixel: the readout's room condition, inverted.
+  assign ret_full = ret_free < 8'd33 || ret_in_reset;
 
   always_comb begin
     read_value = '0;
     case (read_addr)
       ADDR_ID:          read_value = 16'h4853;
       ADDR_CONTROL:     read_value = {13'b0, control};
-      ADDR_STATUS:      read_value = {4'b0, buffer_state[3:0], 1'b0, table_loaded, bist_done, bist_running,
+      ADDR_STATUS:      read_value = {4'b0, buffer_state[3:0], ret_full, table_loaded, bist_done, bist_running,
                                       bist_failed, ret_in_reset, dp_busy, link_in_reset};
       ADDR_FACETS:      read_value = {12'b0, facets};
       ADDR_TABLE_ADDR:  read_value = {8'b0, tbl_addr};
