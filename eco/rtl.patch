--- a/rtl/search_controller.sv
+++ b/rtl/search_controller.sv
@@ -126,9 +126,11 @@
   logic        host_read_out_result;
 
   logic        set_valid_reg;
+  logic        clean_found;                    // best trial so far has no uncorrectable codeword
 
   // SEARCH SEQUENCE
   assign start = search_start & ~busy;
+  assign clean_found = best_key[14:12] == 3'd0;
 
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
@@ -152,7 +154,7 @@
       if (final_write) begin
         busy <= 1'b0;
         done <= 1'b1;
-        no_clean <= best_key[14:12] != 3'd0;
+        no_clean <= ~clean_found;
       end
     end
   end
@@ -512,13 +514,14 @@
 
   // SETTING OUTPUT
   // set_ready drives the load enable of the valid register directly, so the
-  // setting leaves in the cycle after the host takes it.
+  // setting leaves in the cycle after the host takes it. A search without a
+  // clean trial ends with the valid register at 0, so it sends no setting.
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
       set_valid_reg <= 1'b0;
     end
     else if (final_write | set_ready) begin
-      set_valid_reg <= final_write;
+      set_valid_reg <= final_write & clean_found;
     end
   end
 
--- a/rtl/config_engine.sv
+++ b/rtl/config_engine.sv
@@ -55,7 +55,7 @@
 
   localparam int RESPONSE_DEPTH = 10;                 // words, enough for one word a cycle
   localparam int SPACE_BITS = $clog2(RESPONSE_DEPTH + 1);
-  localparam logic [31:0] ID_VALUE = {16'h5046, 8'h01, 8'(P)};
+  localparam logic [31:0] ID_VALUE = {16'h5046, 8'h02, 8'(P)};
 
   typedef enum logic [2:0] {
     PARSE_HEADER,
