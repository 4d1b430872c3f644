diff -ru a/rtl/ospi.sv b/rtl/ospi.sv
--- a/rtl/ospi.sv
+++ b/rtl/ospi.sv
@@ -209,6 +209,7 @@
   logic              flash_addr4;
   logic              flash_mode_en;
   logic [7:0]        flash_mode_byte;
+  logic [3:0]        flash_cs_high;
   logic              flash_cfg_ready;
   logic              flash_load_ok;
   logic              flash_ready;
@@ -309,6 +310,7 @@
     .flash_addr4       (flash_addr4),
     .flash_mode_en     (flash_mode_en),
     .flash_mode_byte   (flash_mode_byte),
+    .flash_cs_high     (flash_cs_high),
     .flash_cfg_ready   (flash_cfg_ready),
     .flash_load_ok     (flash_load_ok),
     .flash_ready       (flash_ready)
@@ -361,6 +363,7 @@
     .flash_addr4     (flash_addr4),
     .flash_mode_en   (flash_mode_en),
     .flash_mode_byte (flash_mode_byte),
+    .flash_cs_high   (flash_cs_high),
     .flash_cfg_ready (flash_cfg_ready),
     .flash_ready     (flash_ready)
   );
diff -ru a/rtl/ospi_apb_regs.sv b/rtl/ospi_apb_regs.sv
--- a/rtl/ospi_apb_regs.sv
+++ b/rtl/ospi_apb_regs.sv
@@ -20,6 +20,7 @@
   output logic        addr4,
   output logic        mode_en,
   output logic [7:0]  mode_byte,
+  output logic [3:0]  cs_high,
   output logic [3:0]  prefetch,
   output logic [1:0]  err_inject,
   // strobes at the write edge
@@ -76,7 +77,7 @@
   assign setup = psel & ~penable;
 
   assign status_value = {28'd0, flash_ready, core_ready, invalidate_busy, apply_busy};
-  assign timing_value = {8'd0, mode_byte, 3'd0, mode_en, 3'd0, addr4, 3'd0, dummy};
+  assign timing_value = {4'd0, cs_high, mode_byte, 3'd0, mode_en, 3'd0, addr4, 3'd0, dummy};
 
   always_comb begin
     case (index)
@@ -161,6 +162,7 @@
       addr4 <= 1'b1;
       mode_en <= 1'b0;
       mode_byte <= 8'd0;
+      cs_high <= 4'd4;
       prefetch <= 4'hF;
       int_enable <= 2'd0;
     end else begin
@@ -179,6 +181,9 @@
       if (select_timing && byte_write[2]) begin
         mode_byte <= pwdata[23:16];
       end
+      if (select_timing && byte_write[3]) begin
+        cs_high <= pwdata[27:24];
+      end
       if (select_prefetch && byte_write[0]) begin
         prefetch <= pwdata[3:0];
       end
diff -ru a/rtl/ospi_config.sv b/rtl/ospi_config.sv
--- a/rtl/ospi_config.sv
+++ b/rtl/ospi_config.sv
@@ -35,6 +35,7 @@
   output logic        flash_addr4,
   output logic        flash_mode_en,
   output logic [7:0]  flash_mode_byte,
+  output logic [3:0]  flash_cs_high,
   output logic        flash_cfg_ready,
   input  logic        flash_ready
 );
@@ -82,6 +83,7 @@
   logic        reg_addr4;
   logic        reg_mode_en;
   logic [7:0]  reg_mode_byte;
+  logic [3:0]  reg_cs_high;
   logic [3:0]  reg_prefetch;
   logic [1:0]  reg_err_inject;
   logic        apply_write;
@@ -119,6 +121,7 @@
     .addr4           (reg_addr4),
     .mode_en         (reg_mode_en),
     .mode_byte       (reg_mode_byte),
+    .cs_high         (reg_cs_high),
     .prefetch        (reg_prefetch),
     .err_inject      (reg_err_inject),
     .apply_write     (apply_write),
@@ -148,6 +151,7 @@
     .reg_addr4        (reg_addr4),
     .reg_mode_en      (reg_mode_en),
     .reg_mode_byte    (reg_mode_byte),
+    .reg_cs_high      (reg_cs_high),
     .reg_prefetch     (reg_prefetch),
     .reg_err_inject   (reg_err_inject),
     .err_inject_done  (err_inject_done),
@@ -177,6 +181,7 @@
     .flash_addr4      (flash_addr4),
     .flash_mode_en    (flash_mode_en),
     .flash_mode_byte  (flash_mode_byte),
+    .flash_cs_high    (flash_cs_high),
     .flash_cfg_ready  (flash_cfg_ready),
     .flash_ready      (flash_ready)
   );
diff -ru a/rtl/ospi_config_sync.sv b/rtl/ospi_config_sync.sv
--- a/rtl/ospi_config_sync.sv
+++ b/rtl/ospi_config_sync.sv
@@ -10,6 +10,7 @@
   input  logic        reg_addr4,
   input  logic        reg_mode_en,
   input  logic [7:0]  reg_mode_byte,
+  input  logic [3:0]  reg_cs_high,
   input  logic [3:0]  reg_prefetch,
   input  logic [1:0]  reg_err_inject,
   output logic [1:0]  err_inject_done,
@@ -41,6 +42,7 @@
   output logic        flash_addr4,
   output logic        flash_mode_en,
   output logic [7:0]  flash_mode_byte,
+  output logic [3:0]  flash_cs_high,
   output logic        flash_cfg_ready,
   input  logic        flash_ready
 );
@@ -117,6 +119,7 @@
   logic        flash_hold_addr4;
   logic        flash_hold_mode_en;
   logic [7:0]  flash_hold_mode_byte;
+  logic [3:0]  flash_hold_cs_high;
 
   always_ff @(posedge apb_gclk) begin
     if (core_start) begin
@@ -128,6 +131,7 @@
       flash_hold_addr4 <= reg_addr4;
       flash_hold_mode_en <= reg_mode_en;
       flash_hold_mode_byte <= reg_mode_byte;
+      flash_hold_cs_high <= reg_cs_high;
     end
   end
 
@@ -293,6 +297,7 @@
       flash_addr4 <= 1'b1;
       flash_mode_en <= 1'b0;
       flash_mode_byte <= 8'd0;
+      flash_cs_high <= 4'd4;
       flash_cfg_ready <= 1'b0;
       flash_reload <= 1'b1;
     end else if (flash_load) begin
@@ -301,6 +306,7 @@
       flash_addr4 <= flash_hold_addr4;
       flash_mode_en <= flash_hold_mode_en;
       flash_mode_byte <= flash_hold_mode_byte;
+      flash_cs_high <= flash_hold_cs_high;
       flash_cfg_ready <= 1'b1;
       flash_reload <= 1'b0;
     end
diff -ru a/rtl/ospi_flash_engine.sv b/rtl/ospi_flash_engine.sv
--- a/rtl/ospi_flash_engine.sv
+++ b/rtl/ospi_flash_engine.sv
@@ -20,6 +20,7 @@
   input  logic               addr4,
   input  logic               mode_en,
   input  logic [7:0]         mode_byte,
+  input  logic [3:0]         cs_high,
   output logic               load_ok,
   // PHY
   output logic               phy_cs_n,
@@ -64,6 +65,10 @@
   logic        mode_enable;
   logic [7:0]  mode_value;
 
+  // flash cycles with chip select high that have ended since it last rose
+  logic [3:0]  high;
+  logic        gap_done;
+
   // ring pointers
   logic [4:0]  reserve;
   logic [4:0]  receive;
@@ -120,6 +125,9 @@
                         & (epoch == command_epoch) & (head_line == line + 23'd1) & (line != '1);
   assign address = {4'd0, line, word, 3'd0};
 
+  // the decision cycle is the last of the gap, and 0 acts as 1
+  assign gap_done = ({1'b0, high} + 5'd1 >= {1'b0, cs_high});
+
   // phases, each branch setting up the registered PHY outputs of the next cycle
   always_comb begin
     state_next = state;
@@ -142,7 +150,7 @@
         if (cfg_ready & ~cmd_empty) begin
           if (head_stale) begin
             pop = 1'b1;
-          end else if (can_reserve) begin
+          end else if (can_reserve & gap_done) begin
             pop = 1'b1;
             start = 1'b1;
             reserve_now = 1'b1;
@@ -267,6 +275,14 @@
     end
   end
 
+  always_ff @(posedge gclk) begin
+    if (control_rst | ~phy_cs_n) begin
+      high <= 4'd0;
+    end else if (high != 4'd15) begin
+      high <= high + 4'd1;
+    end
+  end
+
   // The shadow may load in the same edge as a start, so the command keeps its own copy.
   always_ff @(posedge gclk) begin
     if (start | follow) begin
@@ -340,12 +356,15 @@
   end
 
   // Completion follows the last word's macro write by one edge. The epoch acknowledge
-  // waits for a quiet edge so that it never overtakes a completion.
+  // waits for a quiet edge so that it never overtakes a completion. It steps one count
+  // an edge towards the synchronized epoch, so that its Gray copy changes in one bit
+  // even where the epoch has moved by two or more, and it holds while the link is down,
+  // so that it stays at the cleared value until the core's cleared epoch has arrived.
   always_comb begin
     ack_next = ack;
-    if ((epoch != ack) & ~(running & ~demand) & (state != DRAIN) & ~abort
+    if (link_up & (epoch != ack) & ~(running & ~demand) & (state != DRAIN) & ~abort
         & (complete == receive) & ~line_done) begin
-      ack_next = epoch;
+      ack_next = ack + 4'd1;
     end
   end
 
@@ -384,6 +403,7 @@
               | (complete != receive)
               | line_done
               | (epoch != ack)
-              | ~phy_cs_n;
+              | ~phy_cs_n
+              | (high != 4'd15);
 
 endmodule
diff -ru a/rtl/ospi_link.sv b/rtl/ospi_link.sv
--- a/rtl/ospi_link.sv
+++ b/rtl/ospi_link.sv
@@ -48,6 +48,7 @@
   input  logic               flash_addr4,
   input  logic               flash_mode_en,
   input  logic [7:0]         flash_mode_byte,
+  input  logic [3:0]         flash_cs_high,
   input  logic               flash_cfg_ready,
   output logic               flash_load_ok,
   output logic               flash_ready
@@ -294,6 +295,7 @@
     .addr4          (flash_addr4),
     .mode_en        (flash_mode_en),
     .mode_byte      (flash_mode_byte),
+    .cs_high        (flash_cs_high),
     .load_ok        (flash_load_ok),
     .phy_cs_n       (phy_cs_n),
     .phy_sck_en     (phy_sck_en),
