--- a/rtl/pfe_engine.sv
+++ b/rtl/pfe_engine.sv
@@ -5,7 +5,7 @@ module pfe_engine
   import pfe_pkg::*;
 #(
   // IDCODE fields, manufacturer identity set at chip integration
-  parameter logic [3:0]  IDCODE_VERSION      = 4'h3,
+  parameter logic [3:0]  IDCODE_VERSION      = 4'h4,
   parameter logic [15:0] IDCODE_PART         = 16'h5046,
   parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
 )
--- a/rtl/pfe_tap.sv
+++ b/rtl/pfe_tap.sv
@@ -4,7 +4,7 @@
 module pfe_tap
   import pfe_pkg::*;
 #(
-  parameter logic [3:0]  IDCODE_VERSION      = 4'h3,
+  parameter logic [3:0]  IDCODE_VERSION      = 4'h4,
   parameter logic [15:0] IDCODE_PART         = 16'h5046,
   parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
 )
