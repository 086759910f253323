--- a/rtl/nprach.v
+++ b/rtl/nprach.v
@@ -231,9 +231,12 @@
   // Gather the loader's read word
   assign load_data = cell_load_data[127:0] | cell_load_data[255:128] | cell_load_data[383:256] | cell_load_data[511:384] | cell_load_data[639:512] | cell_load_data[767:640];
 
-  // Register file. Lane 0's upper write address is always even, because the
-  // schedule gives lane 0 only even upper entries, so its bit 0 is tied low here to
-  // keep synthesis from carrying the constant into the register file's decode.
+  // Register file. Only the two-lane schedule gives lane 0 even upper entries
+  // alone, so at two lanes bit 0 of lane 0's upper write address is tied low here
+  // to keep synthesis from carrying the constant into the register file's decode.
+  // The one- and three-lane schedules give lane 0 odd upper entries as well.
+  localparam LANE0_UPPER_EVEN = (LANES == 2);
+
   regfile #(
     .LANES (LANES)
   ) u_regfile (
@@ -242,7 +245,7 @@
     .read_address  (read_address),
     .read_data     (read_data),
     .write_enable  (write_enable),
-    .write_address ({write_address[PORTS*5-1:1], 1'b0}),
+    .write_address (LANE0_UPPER_EVEN ? {write_address[PORTS*5-1:1], 1'b0} : write_address),
     .write_data    (write_data)
   );
 
