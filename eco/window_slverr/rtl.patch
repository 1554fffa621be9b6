diff --git rtl/gnss_metal_revision.sv rtl/gnss_metal_revision.sv
index 114ed39..203e655 100644
--- rtl/gnss_metal_revision.sv
+++ rtl/gnss_metal_revision.sv
@@ -6,8 +6,9 @@ module gnss_metal_revision (
   // BIT DRIVERS AND SPARES
   // Every bit has an unconnected tie cell of the other value beside its driver. A metal-only revision
   // flips the bit by moving its wire from the driver to the spare, with no change to the base layers.
-  sg13g2_tielo u_bit0_drive (.L_LO(revision[0]));
-  sg13g2_tiehi u_bit0_spare (.L_HI());
+  // Metal revision 1 (release 1.3): bit 0 is driven by its tie-high cell, and the tie-low cell's output is open.
+  sg13g2_tielo u_bit0_drive (.L_LO());
+  sg13g2_tiehi u_bit0_spare (.L_HI(revision[0]));
 
   sg13g2_tielo u_bit1_drive (.L_LO(revision[1]));
   sg13g2_tiehi u_bit1_spare (.L_HI());
diff --git rtl/gnss_regs.sv rtl/gnss_regs.sv
index 11948b2..b0916c1 100644
--- rtl/gnss_regs.sv
+++ rtl/gnss_regs.sv
@@ -101,6 +101,8 @@ module gnss_regs
   logic        serve;
   logic        write_access;
   logic        read_access;
+  logic        window_access;   // a TABLE_DATA_HI write or a TABLE_DATA_LO read reaches the table
+  logic        window_blocked;  // ... but the solver owns the table, so the access ends at once with SLVERR
   logic        window_start;
   logic        window_done;
   logic        window_orphan;  // the AXI slave was reset while the window access ran
@@ -112,7 +114,14 @@ module gnss_regs
   assign serve = bank_ready & slave_ready & (req_toggle != ack_toggle) & ~window_request;
   assign write_access = serve & req_write;
   assign read_access = serve & ~req_write;
-  assign window_start = (write_access & (address == ADDR_TABLE_DATA_HI)) | (read_access & (address == ADDR_TABLE_DATA_LO));
+  assign window_access = (write_access & (address == ADDR_TABLE_DATA_HI)) | (read_access & (address == ADDR_TABLE_DATA_LO));
+
+  // A window access made while SOLVE_BUSY is set is not held for the solve, which can last 2.7 million cycles. It
+  // is acknowledged at once like an unmapped address, with SLVERR and read data 0, and leaves the table, the holding
+  // register and the index as they are. A solve never starts in the cycle in which an access is served (asserted
+  // below), so solve_busy alone decides.
+  assign window_blocked = window_access & solve_busy;
+  assign window_start = window_access & ~solve_busy;
   assign window_done = window_request & window_ack;
 
   assign strobe_mask = {{8{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};
@@ -347,7 +356,7 @@ module gnss_regs
         window_wdata[31:0] <= (window_wdata[31:0] & ~strobe_mask) | (req_wdata & strobe_mask);
       end
 
-      if (write_access & (address == ADDR_TABLE_DATA_HI)) begin
+      if (write_access & (address == ADDR_TABLE_DATA_HI) & ~solve_busy) begin
         window_wdata[63:32] <= (window_wdata[63:32] & ~strobe_mask) | (req_wdata & strobe_mask);
       end
     end
@@ -417,7 +426,7 @@ module gnss_regs
     end else if (serve & ~window_start) begin
       ack_toggle <= req_toggle;
       ack_rdata <= read_value;
-      ack_error <= ~mapped;
+      ack_error <= ~mapped | window_blocked;
     end else if (window_done & ~window_orphan) begin
       ack_toggle <= req_toggle;
       ack_rdata <= window_rdata[31:0];
@@ -430,6 +439,15 @@ module gnss_regs
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     serve |=> window_request | (ack_toggle == $past(req_toggle)));
 
+  // a solve never starts in the cycle in which an access is served, so that a window access is either refused
+  // or granted, never held for a solve
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    serve |-> ~start_solve);
+
+  // a window access during a solve is acknowledged at once, with SLVERR and no window request
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    window_blocked |=> ~window_request & ack_error & (ack_toggle == $past(req_toggle)));
+
   // an acknowledged request is never served again
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     (ack_toggle == req_toggle) |=> ~serve | $changed(req_toggle));
