--- a/rtl/iecc_pkg.sv
+++ b/rtl/iecc_pkg.sv
@@ -60,7 +60,7 @@
   localparam logic [7:0] REG_ERR_LAST = 8'h18;
 
   // Reset values of the map
-  localparam logic [63:0] ID_VALUE = 64'h0000_0001_1ECC_0001;
+  localparam logic [63:0] ID_VALUE = 64'h0000_0001_1ECC_0002;
   localparam logic [27:0] CHECK_BASE_RESET = 28'hE00_0000;
   localparam logic [29:0] PROT_BASE_RESET = 30'h0000_0000;
   localparam logic [29:0] PROT_LIMIT_RESET = 30'h3800_0000;
--- a/rtl/top/iecc_config.sv
+++ b/rtl/top/iecc_config.sv
@@ -204,7 +204,7 @@
 
   always_ff @(posedge map_clk) begin
     if (!rst_n) begin
-      map_hash_enable <= 1'b0;
+      map_hash_enable <= 1'b1;
       map_check_base <= CHECK_BASE_RESET;
       map_prot_base <= PROT_BASE_RESET;
       map_prot_limit <= PROT_LIMIT_RESET;
