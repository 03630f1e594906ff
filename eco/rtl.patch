diff -ru a/rtl/apb_bridge.sv b/rtl/apb_bridge.sv
--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -13,6 +13,9 @@
   output logic        pready,
   output logic        pslverr,
 
+  // TEST
+  input  logic        test_mode,
+
   // CORE SIDE
   input  logic        clk,
   input  logic        rst_n,
@@ -47,6 +50,10 @@
   logic [31:0] hold_wdata;
   logic [3:0]  hold_strb;
 
+  // ANSWER, APB DOMAIN
+  logic        pready_q;
+  logic        pslverr_q;
+
   // HELD RESPONSE, CORE DOMAIN
   logic [31:0] answer_rdata;
   logic        answer_error;
@@ -110,21 +117,22 @@
 
   // PREADY is a register, high for one cycle after SETUP or after the answer
   // returned, which is always an ACCESS cycle. While the link is down an
-  // access ends in its first ACCESS cycle with an error.
+  // access ends in its first ACCESS cycle with an error. In test mode the
+  // bridge answers nothing: PREADY and PSLVERR are held at 0 at the pins.
   always_ff @(posedge clk_apb) begin
     if (!apb_rst_n) begin
       state <= IDLE;
       req_toggle <= 1'b0;
-      pready <= 1'b0;
-      pslverr <= 1'b0;
+      pready_q <= 1'b0;
+      pslverr_q <= 1'b0;
       prdata <= '0;
     end else begin
       case (state)
         IDLE: begin
           if (start) begin
             if (apb_down) begin
-              pready <= 1'b1;
-              pslverr <= 1'b1;
+              pready_q <= 1'b1;
+              pslverr_q <= 1'b1;
               prdata <= '0;
               state <= DONE;
             end else begin
@@ -135,20 +143,20 @@
         end
         WAIT: begin
           if (apb_down) begin
-            pready <= 1'b1;
-            pslverr <= 1'b1;
+            pready_q <= 1'b1;
+            pslverr_q <= 1'b1;
             prdata <= '0;
             state <= DONE;
           end else if (ack_toggle_apb == req_toggle) begin
-            pready <= 1'b1;
-            pslverr <= answer_error;
+            pready_q <= 1'b1;
+            pslverr_q <= answer_error;
             prdata <= answer_rdata;
             state <= DONE;
           end
         end
         default: begin
-          pready <= 1'b0;
-          pslverr <= 1'b0;
+          pready_q <= 1'b0;
+          pslverr_q <= 1'b0;
           state <= IDLE;
         end
       endcase
@@ -158,6 +166,9 @@
     end
   end
 
+  assign pready = pready_q & !test_mode;
+  assign pslverr = pslverr_q & !test_mode;
+
   always_ff @(posedge clk_apb) begin
     if (!apb_rst_n) begin
       hold_write <= 1'b0;
diff -ru a/rtl/tropicbird_tsn.sv b/rtl/tropicbird_tsn.sv
--- a/rtl/tropicbird_tsn.sv
+++ b/rtl/tropicbird_tsn.sv
@@ -117,6 +117,7 @@
     .prdata    (apb_prdata),
     .pready    (apb_pready),
     .pslverr   (apb_pslverr),
+    .test_mode (test_mode),
     .clk       (clk_top),
     .rst_n     (rst_bridge_n),
     .req_valid (req_valid),
diff -ru a/rtl/tx_select.sv b/rtl/tx_select.sv
--- a/rtl/tx_select.sv
+++ b/rtl/tx_select.sv
@@ -96,30 +96,40 @@
   // WIRE TIMER
   // The frame is on the wire from the cycle after the decision for wire_cycles
   // cycles. The next decision may be taken in the last two of those cycles, so
-  // that it becomes valid exactly wire_cycles after the previous one.
+  // that it becomes valid exactly wire_cycles after the previous one. The
+  // decided queue is transmitting in those same cycles, e + 1 to
+  // e + wire_cycles after its decision cycle e: it is set by the decision and
+  // cleared once the timer's next count is 1 or less.
   logic [12:0]   send_left;
-  logic [NQ-1:0] grant_onehot;
+  logic [12:0]   send_left_next;
+  logic [NQ-1:0] pick_onehot;
 
   always_comb begin
     for (int q = 0; q < NQ; q++) begin
-      grant_onehot[q] = (grant_data[60:56] == 5'(q));
+      pick_onehot[q] = (pick_word[60:56] == 5'(q));
     end
   end
 
+  always_comb begin
+    if (grant_valid)
+      send_left_next = grant_wire;
+    else if (send_left != 13'd0)
+      send_left_next = send_left - 13'd1;
+    else
+      send_left_next = send_left;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       send_left <= '0;
       transmitting <= '0;
       timer_ok <= 1'b1;
     end else begin
-      if (grant_valid)
-        send_left <= grant_wire;
-      else if (send_left != 13'd0)
-        send_left <= send_left - 13'd1;
+      send_left <= send_left_next;
 
-      if (grant_valid)
-        transmitting <= grant_onehot;
-      else if (send_left <= 13'd1)
+      if (decide)
+        transmitting <= pick_onehot;
+      else if (send_left_next <= 13'd1)
         transmitting <= '0;
 
       timer_ok <= !grant_valid & (send_left <= 13'd3);
