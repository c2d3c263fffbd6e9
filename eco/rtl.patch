diff -ru a/rtl/dpd_estimator.sv b/rtl/dpd_estimator.sv
--- a/rtl/dpd_estimator.sv
+++ b/rtl/dpd_estimator.sv
@@ -77,6 +77,7 @@
   logic [47:0]            exponent_flat;
   logic                   exp_sat_event;
   logic                   indefinite_event;
+  logic [7:0]             indefinite_chain_set;
 
   logic                   resp_push;
   logic                   resp_is_coef;
@@ -238,6 +239,7 @@
     .exponent_flat    (exponent_flat),
     .exp_sat_event    (exp_sat_event),
     .indefinite_event (indefinite_event),
+    .indefinite_chain_set (indefinite_chain_set),
     .resp_push        (resp_push),
     .resp_is_coef     (resp_is_coef),
     .resp_dest        (resp_dest),
@@ -374,6 +376,7 @@
     .exponent_flat    (exponent_flat),
     .exp_sat_event    (exp_sat_event),
     .indefinite_event (indefinite_event),
+    .indefinite_chain_set (indefinite_chain_set),
     .cap_rd_en        (seq_cap_rd_en),
     .cap_rd_bank      (seq_cap_rd_bank),
     .cap_rd_addr      (seq_cap_rd_addr),
diff -ru a/rtl/dpd_ingest.sv b/rtl/dpd_ingest.sv
--- a/rtl/dpd_ingest.sv
+++ b/rtl/dpd_ingest.sv
@@ -34,6 +34,7 @@
   input  logic [47:0]  exponent_flat,
   input  logic         exp_sat_event,
   input  logic         indefinite_event,
+  input  logic [7:0]   indefinite_chain_set,
 
   output logic         resp_push,
   output logic         resp_is_coef,
@@ -61,6 +62,7 @@
   localparam logic [7:0] ADDR_STATUS        = 8'h08;
   localparam logic [7:0] ADDR_UPDATE_CYCLES = 8'h09;
   localparam logic [7:0] ADDR_PASS_COUNT    = 8'h0A;
+  localparam logic [7:0] ADDR_INDEFINITE    = 8'h0B;
 
   localparam logic [9:0] LAST_BEAT = 10'd1023;
 
@@ -256,11 +258,33 @@
   assign status_set   = {indefinite_event, exp_sat_event, bad_event, mixed_event, long_event, short_event};
   assign status_clear = (op_write & write_status) ? write_data[5:0] : 6'd0;
 
+  // Reads and writes of INDEFINITE_CHAINS are not bad commands. The
+  // change is made beside the 1.0 next state, which is kept as a wire so
+  // that the routed 1.0 logic stays in use: BAD_COMMAND holds its value
+  // on such a command, which is what 1.0 gives from a clear bit.
+  (* keep *) logic [5:0] status_next_1_0;
+  logic                  indefinite_command;
+
+  assign status_next_1_0    = rst ? 6'd0 : (status & ~status_clear) | status_set;
+  assign indefinite_command = (op_write | op_read) & (address == ADDR_INDEFINITE);
+
+  always_ff @(posedge clk)
+    status <= status_next_1_0 & ~{2'b0, indefinite_command & ~status[3], 3'b0};
+
+  // --------------------------------------------------------------------
+  // Indefinite chains
+  // --------------------------------------------------------------------
+
+  logic [7:0] indefinite_chains;
+  logic [7:0] chains_clear;
+
+  assign chains_clear = (op_write & (address == ADDR_INDEFINITE)) ? write_data[7:0] : 8'd0;
+
   always_ff @(posedge clk) begin
     if (rst)
-      status <= '0;
+      indefinite_chains <= '0;
     else
-      status <= (status & ~status_clear) | status_set;
+      indefinite_chains <= (indefinite_chains & ~chains_clear) | indefinite_chain_set;
   end
 
   // --------------------------------------------------------------------
@@ -273,6 +297,15 @@
   logic [24:0] read_value;
   logic [5:0]  exponent;
   logic [24:0] response_value;
+  logic [7:0]  chains_response;
+
+  // The 1.0 response is kept as a wire for the same reason as the status,
+  // and INDEFINITE_CHAINS, whose address falls in the default arm, is ORed
+  // in after it.
+  (* keep *) logic [24:0] response_1_0;
+
+  assign response_1_0    = op_read ? read_value : 25'd0;
+  assign chains_response = (op_read & (address == ADDR_INDEFINITE)) ? indefinite_chains : 8'd0;
 
   assign exponent = exponent_flat[6 * address[2:0] +: 6];
 
@@ -307,7 +340,7 @@
     resp_is_coef   <= op_read_coef & coef_address_ok;
     resp_dest      <= (op_read_coef & coef_address_ok) ? address[6:4] : 3'd0;
     resp_addr      <= address[6:0];
-    response_value <= op_read ? read_value : 25'd0;
+    response_value <= response_1_0 | {17'b0, chains_response};
   end
 
   assign resp_data = {{39{response_value[24]}}, response_value};
diff -ru a/rtl/dpd_sequencer.sv b/rtl/dpd_sequencer.sv
--- a/rtl/dpd_sequencer.sv
+++ b/rtl/dpd_sequencer.sv
@@ -36,6 +36,7 @@
   output logic [47:0]                  exponent_flat,
   output logic                         exp_sat_event,
   output logic                         indefinite_event,
+  output logic [7:0]                   indefinite_chain_set,
 
   // capture banks, x reads
   output logic                         cap_rd_en,
@@ -711,6 +712,11 @@
     end
   end
 
+  // chain is loaded only at an update start and holds to the update's
+  // last cycle, and the branch event falls inside the update, so the
+  // chain that took the branch is decoded from chain at the event.
+  assign indefinite_chain_set = indefinite_event ? 8'd1 << chain : 8'd0;
+
   // ----------------------------------------------------------------------
   // P bank port
   // ----------------------------------------------------------------------
@@ -843,6 +849,20 @@
 
   a_coef_port : assert property (@(posedge clk) disable iff ((rst !== 1'b0) | ~reset_seen)
     ~((error_read & coef_read.valid) | (error_read & coef_write.valid) | (coef_read.valid & coef_write.valid)));
+
+  // Cycles since chain was last loaded. The reciprocal's result of an
+  // update comes before the update's gain rewrite, so the event one cycle
+  // later reads the chain of the update that raised it.
+  logic [10:0] update_age = '0;
+
+  always_ff @(posedge clk)
+    if (start_now)
+      update_age <= '0;
+    else if (update_age != 11'h7FF)
+      update_age <= update_age + 11'd1;
+
+  a_chain_at_event : assert property (@(posedge clk) disable iff ((rst !== 1'b0) | ~reset_seen)
+    ~indefinite_valid | ((update_age >= 11'd1) & (update_age < 11'(REWRITE_AT))));
 `endif
 
 endmodule
