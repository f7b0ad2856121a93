--- a/rtl/mulgara_axi_slave.sv
+++ b/rtl/mulgara_axi_slave.sv
@@ -118,7 +118,6 @@
             state <= IDLE;
             write_ready <= 1'b0;
             read_ready <= 1'b0;
-            request <= 1'b0;
         end else begin
             write_ready <= take_write;
             read_ready <= take_read;
@@ -133,13 +132,11 @@
                         state <= RESPOND;
                     end else begin
                         state <= WAIT;
-                        request <= 1'b1;
                     end
                 end
                 WAIT: begin
                     if (answer_now) begin
                         state <= RESPOND;
-                        request <= 1'b0;
                     end
                 end
                 default: begin
@@ -151,6 +148,30 @@
         end
     end
 
+    // Raise the request to the register file, and drop it with the answer or the AXI reset
+    // The register file reads this flop and axi_in_reset in the clk domain, so both take the reset through D: they
+    // change only at an aclk edge, the first after the internal reset asserts, and every path into the register file
+    // starts at a clock-to-output arc.
+    always_ff @(posedge aclk) begin
+        if (!axi_rst_n) begin
+            request <= 1'b0;
+        end else begin
+            case (state)
+                ACCEPT: begin
+                    if (!core_in_reset) begin
+                        request <= 1'b1;
+                    end
+                end
+                WAIT: begin
+                    if (answer_now) begin
+                        request <= 1'b0;
+                    end
+                end
+                default: ;
+            endcase
+        end
+    end
+
     // Capture the request behind the accepted handshake
     assign request_load = take_write | take_read;
 
@@ -218,13 +239,9 @@
         end
     end
 
-    // Tell the register file that the slave is in reset
-    always_ff @(posedge aclk or negedge axi_rst_n) begin
-        if (!axi_rst_n) begin
-            axi_in_reset <= 1'b1;
-        end else begin
-            axi_in_reset <= 1'b0;
-        end
+    // Tell the register file that the slave is in reset, through D as for request
+    always_ff @(posedge aclk) begin
+        axi_in_reset <= !axi_rst_n;
     end
 
     assign s_axi_awready = write_ready;
