--- a/rtl/qtr_regs.sv
+++ b/rtl/qtr_regs.sv
@@ -37,7 +37,7 @@
   localparam logic [7:0] ADDR_LOST_COUNT    = 8'h0C;
   localparam logic [7:0] ADDR_RESTART_COUNT = 8'h0D;
 
-  localparam logic [31:0]      ID_VALUE  = 32'h5154_0100;
+  localparam logic [31:0]      ID_VALUE  = 32'h5154_0102;
   localparam logic [CFG_W-1:0] CFG_RESET = {1'b0, 8'h20, 16'h0008, 4'h0, 16'h0000, {4{16'h0040}}};
 
   // ---------------------------------------------------------------------------
@@ -84,6 +84,7 @@
   // ---------------------------------------------------------------------------
   logic writable;
   logic readable;
+  logic clearable;
   logic access_error;
   logic bank_write;
 
@@ -114,7 +115,9 @@
     endcase
   end
 
-  assign access_error = access_write ? ~writable : ~readable;
+  // STATUS takes writes, which clear only the loss flag and start no transfer
+  assign clearable    = access_addr == ADDR_STATUS;
+  assign access_error = access_write ? ~(writable | clearable) : ~readable;
   assign bank_write   = access_valid & access_write & writable;
 
   // ---------------------------------------------------------------------------
@@ -231,6 +234,29 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Loss flag
+  // ---------------------------------------------------------------------------
+  // A read that returns the flag at 1 arms the clear, and a loss disarms it, so a
+  // stop after that read, or a repeated write, never erases a loss that was not read.
+  logic lost_seen;
+  logic lost_armed;
+  logic status_read;
+  logic lost_clear;
+
+  assign status_read = access_valid & ~access_write & clearable;
+  assign lost_clear  = access_valid & access_write & clearable & access_wdata[3] & lost_armed;
+
+  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
+    if (!sys_rst_n) begin
+      lost_seen  <= 1'b0;
+      lost_armed <= 1'b0;
+    end else begin
+      lost_seen  <= sys_rx_lost | (lost_seen & ~lost_clear);
+      lost_armed <= ~sys_rx_lost & ~lost_clear & (lost_armed | (status_read & lost_seen));
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Read data and acknowledge
   // ---------------------------------------------------------------------------
   logic [31:0] read_value;
@@ -240,7 +266,7 @@
     case (access_addr)
       ADDR_ID:            read_value = ID_VALUE;
       ADDR_RX_CTRL:       read_value = {31'd0, bank_enable};
-      ADDR_STATUS:        read_value = {29'd0, sys_restart_busy, cfg_busy, sys_rx_lost};
+      ADDR_STATUS:        read_value = {28'd0, lost_seen, sys_restart_busy, cfg_busy, sys_rx_lost};
       ADDR_DEC_LATENCY:   read_value = {24'd0, bank_dec_latency};
       ADDR_INTERVAL:      read_value = {16'd0, bank_interval};
       ADDR_SHIFT:         read_value = {28'd0, bank_shift};
