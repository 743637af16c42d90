diff -ru a/rtl/tgen_axi_slave.sv b/rtl/tgen_axi_slave.sv
--- a/rtl/tgen_axi_slave.sv
+++ b/rtl/tgen_axi_slave.sv
@@ -36,7 +36,7 @@
   input  logic [31:0] core_response_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5447_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5447_0101;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
diff -ru a/rtl/tgen_intake.sv b/rtl/tgen_intake.sv
--- a/rtl/tgen_intake.sv
+++ b/rtl/tgen_intake.sv
@@ -121,7 +121,8 @@
     if (rst) begin
       link_err_count <= '0;
     end else if (link_err_clear) begin
-      link_err_count <= '0;
+      // A record dropped in the clock of the clear is counted (release 1.2)
+      link_err_count <= {15'd0, drop_q};
     end else if (drop_q && link_err_count != 16'hFFFF) begin
       link_err_count <= link_err_count + 16'd1;
     end
