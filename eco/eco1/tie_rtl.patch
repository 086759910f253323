--- a/rtl/nprach.v
+++ b/rtl/nprach.v
@@ -231,9 +231,30 @@
   // Gather the loader's read word
   assign load_data = cell_load_data[127:0] | cell_load_data[255:128] | cell_load_data[383:256] | cell_load_data[511:384] | cell_load_data[639:512] | cell_load_data[767:640];
 
-  // Register file. Lane 0's upper write address is always even, because the
-  // schedule gives lane 0 only even upper entries, so its bit 0 is tied low here to
-  // keep synthesis from carrying the constant into the register file's decode.
+  // Register file. Where the schedule at this lane count gives lane 0 only even
+  // upper entries (two lanes), lane 0's upper write address has bit 0 low whenever
+  // it writes, so that bit is tied low here to keep synthesis from carrying the
+  // constant into the register file's decode. At one and three lanes, lane 0 also
+  // writes odd upper entries, and the address passes unchanged.
+  `include "fft_schedule.vh"
+
+  function automatic lane0_upper_even;
+    input integer lanes;
+    integer cycle;
+    reg [17:0] entry;
+    begin
+      lane0_upper_even = 1'b1;
+      for (cycle = 0; cycle < 128; cycle = cycle + 1) begin
+        entry = fft_schedule(lanes, cycle[6:0], 0);
+        if (entry[17] && entry[9]) begin
+          lane0_upper_even = 1'b0;
+        end
+      end
+    end
+  endfunction
+
+  localparam LANE0_UPPER_EVEN = lane0_upper_even(LANES);
+
   regfile #(
     .LANES (LANES)
   ) u_regfile (
@@ -242,7 +263,7 @@
     .read_address  (read_address),
     .read_data     (read_data),
     .write_enable  (write_enable),
-    .write_address ({write_address[PORTS*5-1:1], 1'b0}),
+    .write_address (LANE0_UPPER_EVEN ? {write_address[PORTS*5-1:1], 1'b0} : write_address),
     .write_data    (write_data)
   );
 
