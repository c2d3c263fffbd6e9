--- a/rtl/dpd_ingest.sv
+++ b/rtl/dpd_ingest.sv
@@ -63,6 +63,9 @@
   localparam logic [7:0] ADDR_UPDATE_CYCLES = 8'h09;
   localparam logic [7:0] ADDR_PASS_COUNT    = 8'h0A;
   localparam logic [7:0] ADDR_INDEFINITE    = 8'h0B;
+  localparam logic [7:0] ADDR_REVISION      = 8'h1F;
+
+  localparam logic [15:0] REVISION = 16'h0105;
 
   localparam logic [9:0] LAST_BEAT = 10'd1023;
 
@@ -258,16 +261,18 @@
   assign status_set   = {indefinite_event, exp_sat_event, bad_event, mixed_event, long_event, short_event};
   assign status_clear = (op_write & write_status) ? write_data[5:0] : 6'd0;
 
-  // Reads and writes of INDEFINITE_CHAINS are not bad commands, so
-  // BAD_COMMAND holds its value on such a command.
+  // Reads and writes of INDEFINITE_CHAINS and reads of REVISION are not
+  // bad commands, so BAD_COMMAND holds its value on such a command.
   logic [5:0] status_next;
   logic       indefinite_command;
+  logic       revision_read;
 
   assign status_next        = rst ? 6'd0 : (status & ~status_clear) | status_set;
   assign indefinite_command = (op_write | op_read) & (address == ADDR_INDEFINITE);
+  assign revision_read      = op_read & (address == ADDR_REVISION);
 
   always_ff @(posedge clk)
-    status <= status_next & ~{2'b0, indefinite_command & ~status[3], 3'b0};
+    status <= status_next & ~{2'b0, (indefinite_command | revision_read) & ~status[3], 3'b0};
 
   // --------------------------------------------------------------------
   // Indefinite chains
@@ -297,11 +302,14 @@
   logic [24:0] response_value;
   logic [7:0]  chains_response;
 
-  // INDEFINITE_CHAINS falls in the default arm and is ORed in after it
+  // INDEFINITE_CHAINS and REVISION fall in the default arm and are ORed
+  // in after it
   logic [24:0] register_response;
+  logic [15:0] revision_response;
 
   assign register_response = op_read ? read_value : 25'd0;
   assign chains_response = (op_read & (address == ADDR_INDEFINITE)) ? indefinite_chains : 8'd0;
+  assign revision_response = revision_read ? REVISION : 16'd0;
 
   assign exponent = exponent_flat[6 * address[2:0] +: 6];
 
@@ -336,7 +344,7 @@
     resp_is_coef   <= op_read_coef & coef_address_ok;
     resp_dest      <= (op_read_coef & coef_address_ok) ? address[6:4] : 3'd0;
     resp_addr      <= address[6:0];
-    response_value <= register_response | {17'b0, chains_response};
+    response_value <= register_response | {17'b0, chains_response} | {9'b0, revision_response};
   end
 
   assign resp_data = {{39{response_value[24]}}, response_value};
