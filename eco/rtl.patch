diff -ru a/rtl/sfft_ahb_regs.sv b/rtl/sfft_ahb_regs.sv
--- a/rtl/sfft_ahb_regs.sv
+++ b/rtl/sfft_ahb_regs.sv
@@ -42,7 +42,7 @@
   output logic [9:0]              cmd_addr,
   output logic [31:0]             cmd_data,
   input  logic                    cmd_ack,
-  input  logic                    cmd_ok,
+  input  logic                    cmd_nak,
 
   // Status snapshot
   output logic                    snap_req,
@@ -50,7 +50,7 @@
   input  logic [SNAP_W-1:0]       snap_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5F0F_1001;
+  localparam logic [31:0] ID_VALUE = 32'h5F0F_1101;
 
   // Register word indices
   localparam logic [3:0] REG_ID     = 4'd0;
@@ -83,6 +83,7 @@
 
   logic                           sw_ready_sync;
   logic                           cmd_ack_sync;
+  logic                           cmd_nak_sync;
   logic                           snap_ack_sync;
 
   sfft_sync #(
@@ -110,6 +111,16 @@
   sfft_sync #(
     .WIDTH                        (1),
     .RESET_VALUE                  (1'b1)
+  ) u_cmd_nak_sync (
+    .clk                          (hclk),
+    .rst_n                        (hresetn),
+    .d                            (cmd_nak),
+    .q                            (cmd_nak_sync)
+  );
+
+  sfft_sync #(
+    .WIDTH                        (1),
+    .RESET_VALUE                  (1'b1)
   ) u_snap_ack_sync (
     .clk                          (hclk),
     .rst_n                        (hresetn),
@@ -141,6 +152,7 @@
   logic                           sw_link;
   logic                           cmd_failed;
   logic                           cmd_refused;
+  logic                           cmd_lost;
   logic                           config_write;
   logic                           config_dirty;
   logic                           config_pending;
@@ -354,6 +366,7 @@
   logic [5:0]                     channel_count;
   logic                           channel_abort;
   logic                           channel_answer;
+  logic                           channel_done;
   logic                           channel_refusal;
 
   assign twiddle_launch = sw_commit & (access_kind == SW_TWIDDLE);
@@ -377,12 +390,13 @@
     end
   end
 
-  // cmd_ok is stable while cmd_ack is high, so it is sampled directly once
-  // the acknowledge has passed its synchronizer. Both are taken only while
-  // SW is powered, because the status clamps close at the edge that leaves
-  // ON and the synchronizer still shows the acknowledge for two cycles.
-  assign channel_answer  = (channel_state == CH_REQ) & cmd_ack_sync & sw_powered;
-  assign channel_refusal = channel_answer & ~cmd_ok & channel_from_bus;
+  // SW answers on one of two lines, each through its own synchronizer, and
+  // a SW reset only lowers them. Answers are taken only while SW is powered,
+  // because the status clamps close at the edge that leaves ON and the
+  // synchronizers still show an answer for two cycles.
+  assign channel_done    = (channel_state == CH_REQ) & cmd_ack_sync & sw_powered;
+  assign channel_refusal = (channel_state == CH_REQ) & cmd_nak_sync & sw_powered & channel_from_bus;
+  assign channel_answer  = channel_done | ((channel_state == CH_REQ) & cmd_nak_sync & sw_powered);
 
   // SW ignores a request that is high when its reset ends, so a request
   // that got no acknowledge is withdrawn after CHANNEL_LIMIT cycles
@@ -406,7 +420,7 @@
         end
       end
       default: begin
-        if (!cmd_ack_sync) begin
+        if (!cmd_ack_sync && !cmd_nak_sync) begin
           channel_next = CH_IDLE;
         end
       end
@@ -478,7 +492,7 @@
     end
   end
 
-  // Sticky refusal flag, cleared by writing 1 to its STATUS bit
+  // Sticky refusal and loss flags, each cleared by writing 1 to its STATUS bit
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       cmd_refused <= 1'b0;
@@ -491,6 +505,18 @@
     end
   end
 
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      cmd_lost <= 1'b0;
+    end else if (power_up) begin
+      cmd_lost <= 1'b0;
+    end else if (channel_abort && channel_from_bus) begin
+      cmd_lost <= 1'b1;
+    end else if (write_phase && phase_index == REG_STATUS && hwdata[12]) begin
+      cmd_lost <= 1'b0;
+    end
+  end
+
   // ==========================================================================
   // Loaded octant flag
   // ==========================================================================
@@ -500,7 +526,7 @@
       tw_loaded <= 1'b0;
     end else if (power_up || bist_launch || fault_status) begin
       tw_loaded <= 1'b0;
-    end else if (channel_answer && cmd_ok && cmd_type == CMD_LOADED) begin
+    end else if (channel_done && cmd_type == CMD_LOADED) begin
       tw_loaded <= 1'b1;
     end
   end
@@ -509,10 +535,17 @@
   // Status snapshot
   // ==========================================================================
 
-  // Copied only while SW is powered, as the command answer is
+  // Copied only while SW is powered, as the command answer is. A supply
+  // fault closes the status clamps between hclk edges, so a copy goes to a
+  // holding register first and reaches the mirrors three edges later, once
+  // the fault synchronizer would show any fault that came before the copy.
   logic                           snap_copy;
+  logic                           snap_commit;
+  logic [1:0]                     snap_age;
+  logic [SNAP_W-1:0]              snap_hold;
 
-  assign snap_copy = snap_req & snap_ack_sync & sw_powered;
+  assign snap_copy   = snap_req & snap_ack_sync & sw_powered & (snap_age == 2'd0);
+  assign snap_commit = (snap_age == 2'd3) & sw_powered;
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
@@ -526,6 +559,24 @@
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
+      snap_age <= 2'd0;
+    end else if (!sw_powered) begin
+      snap_age <= 2'd0;
+    end else if (snap_copy || snap_age != 2'd0) begin
+      snap_age <= snap_age + 2'd1;
+    end
+  end
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      snap_hold <= '0;
+    end else if (snap_copy) begin
+      snap_hold <= snap_data;
+    end
+  end
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
       done_count   <= '0;
       parity_count <= '0;
       frame_count  <= '0;
@@ -543,15 +594,15 @@
       bist_done    <= 1'b0;
       bist_pass    <= 1'b0;
       bist_fail    <= '0;
-    end else if (snap_copy) begin
-      done_count   <= snap_data[15:0];
-      parity_count <= snap_data[31:16];
-      frame_count  <= snap_data[47:32];
-      running      <= snap_data[48];
-      bist_busy    <= snap_data[49];
-      bist_done    <= snap_data[50];
-      bist_pass    <= snap_data[51];
-      bist_fail    <= snap_data[66:52];
+    end else if (snap_commit) begin
+      done_count   <= snap_hold[15:0];
+      parity_count <= snap_hold[31:16];
+      frame_count  <= snap_hold[47:32];
+      running      <= snap_hold[48];
+      bist_busy    <= snap_hold[49];
+      bist_done    <= snap_hold[50];
+      bist_pass    <= snap_hold[51];
+      bist_fail    <= snap_hold[66:52];
     end
   end
 
@@ -590,6 +641,7 @@
         read_value[9]   = bist_pass;
         read_value[10]  = ~channel_idle | (config_dirty & sw_link);
         read_value[11]  = cmd_refused;
+        read_value[12]  = cmd_lost;
       end
       REG_BIST: begin
         read_value[14:0] = bist_fail;
diff -ru a/rtl/sfft_aon.sv b/rtl/sfft_aon.sv
--- a/rtl/sfft_aon.sv
+++ b/rtl/sfft_aon.sv
@@ -59,7 +59,7 @@
   output logic [9:0]              cmd_addr,
   output logic [31:0]             cmd_data,
   input  logic                    cmd_ack,
-  input  logic                    cmd_ok,
+  input  logic                    cmd_nak,
 
   // Status snapshot
   output logic                    snap_req,
@@ -206,7 +206,7 @@
   // Status and channel acknowledges
   logic                           sw_ready_clamped;
   logic                           cmd_ack_clamped;
-  logic                           cmd_ok_clamped;
+  logic                           cmd_nak_clamped;
   logic                           snap_ack_clamped;
 
   sfft_clamp #(.WIDTH(1)) u_clamp_sw_ready (
@@ -221,10 +221,10 @@
     .data_out                     (cmd_ack_clamped)
   );
 
-  sfft_clamp #(.WIDTH(1)) u_clamp_cmd_ok (
-    .data_in                      (cmd_ok),
+  sfft_clamp #(.WIDTH(1)) u_clamp_cmd_nak (
+    .data_in                      (cmd_nak),
     .open                         (status_clamp_open),
-    .data_out                     (cmd_ok_clamped)
+    .data_out                     (cmd_nak_clamped)
   );
 
   sfft_clamp #(.WIDTH(1)) u_clamp_snap_ack (
@@ -288,7 +288,7 @@
     .cmd_addr                     (cmd_addr),
     .cmd_data                     (cmd_data),
     .cmd_ack                      (cmd_ack_clamped),
-    .cmd_ok                       (cmd_ok_clamped),
+    .cmd_nak                      (cmd_nak_clamped),
     .snap_req                     (snap_req),
     .snap_ack                     (snap_ack_clamped),
     .snap_data                    (snap_data_clamped)
diff -ru a/rtl/sfft_cmd_rx.sv b/rtl/sfft_cmd_rx.sv
--- a/rtl/sfft_cmd_rx.sv
+++ b/rtl/sfft_cmd_rx.sv
@@ -14,7 +14,7 @@
   input  logic [9:0]              cmd_addr,
   input  logic [31:0]             cmd_data,
   output logic                    cmd_ack,
-  output logic                    cmd_ok,
+  output logic                    cmd_nak,
 
   // Configuration
   output logic                    enable,
@@ -65,6 +65,7 @@
   logic                           cmd_req_sync;
   logic                           cmd_armed;
   logic                           cmd_execute;
+  logic [2:0]                     cmd_accepted;
   logic                           bist_active;
   logic                           engine_free;
   logic                           cmd_allowed;
@@ -79,27 +80,19 @@
     .q                            (cmd_req_sync)
   );
 
+  // One command for each request
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cmd_armed <= 1'b0;
     end else if (!cmd_req_sync) begin
       cmd_armed <= 1'b1;
-    end
-  end
-
-  assign cmd_execute = cmd_req_sync & cmd_armed & ~cmd_ack;
-
-  // Four-phase acknowledge
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      cmd_ack <= 1'b0;
     end else if (cmd_execute) begin
-      cmd_ack <= 1'b1;
-    end else if (!cmd_req_sync) begin
-      cmd_ack <= 1'b0;
+      cmd_armed <= 1'b0;
     end
   end
 
+  assign cmd_execute = cmd_req_sync & cmd_armed;
+
   // Refusal rules
   assign bist_active = bist_busy | bist_start;
   assign engine_free = slot_idle & ~enable & ~bist_active;
@@ -113,15 +106,37 @@
     endcase
   end
 
-  // A refused command is acknowledged with cmd_ok low and has no effect.
-  // cmd_ok is only meaningful while cmd_ack is high.
+  // The answer is one of two levels, so that a reset, which clears both,
+  // can never turn one answer into the other. cmd_ack rises three edges
+  // after an accepted command executes, one edge after its table write has
+  // reached the macros, so that a reset which stopped the write, whatever
+  // its skew across the reset tree, has cleared the acknowledge as well.
+  // cmd_nak rises at the edge of a refusal, which has no effect.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      cmd_ok <= 1'b0;
-    end else if (cmd_execute) begin
-      cmd_ok <= cmd_allowed;
+      cmd_accepted <= '0;
+    end else begin
+      cmd_accepted <= {cmd_accepted[1:0], cmd_execute & cmd_allowed};
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cmd_ack <= 1'b0;
+    end else if (cmd_accepted[2]) begin
+      cmd_ack <= 1'b1;
+    end else if (!cmd_req_sync) begin
+      cmd_ack <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cmd_nak <= 1'b0;
+    end else if (cmd_execute && !cmd_allowed) begin
+      cmd_nak <= 1'b1;
     end else if (!cmd_req_sync) begin
-      cmd_ok <= 1'b0;
+      cmd_nak <= 1'b0;
     end
   end
 
diff -ru a/rtl/sfft_sw.sv b/rtl/sfft_sw.sv
--- a/rtl/sfft_sw.sv
+++ b/rtl/sfft_sw.sv
@@ -45,7 +45,7 @@
   input  logic [9:0]              cmd_addr,
   input  logic [31:0]             cmd_data,
   output logic                    cmd_ack,
-  output logic                    cmd_ok,
+  output logic                    cmd_nak,
 
   // Status snapshot
   input  logic                    snap_req,
@@ -276,7 +276,7 @@
     .cmd_addr                     (cmd_addr),
     .cmd_data                     (cmd_data),
     .cmd_ack                      (cmd_ack),
-    .cmd_ok                       (cmd_ok),
+    .cmd_nak                      (cmd_nak),
     .enable                       (enable),
     .profile                      (profile),
     .rx_scale                     (rx_scale),
diff -ru a/rtl/sorata_fft.sv b/rtl/sorata_fft.sv
--- a/rtl/sorata_fft.sv
+++ b/rtl/sorata_fft.sv
@@ -73,7 +73,7 @@
   logic [9:0]                     cmd_addr;
   logic [31:0]                    cmd_data;
   logic                           cmd_ack;
-  logic                           cmd_ok;
+  logic                           cmd_nak;
 
   logic                           snap_req;
   logic                           snap_ack;
@@ -118,7 +118,7 @@
     .cmd_addr                     (cmd_addr),
     .cmd_data                     (cmd_data),
     .cmd_ack                      (cmd_ack),
-    .cmd_ok                       (cmd_ok),
+    .cmd_nak                      (cmd_nak),
     .snap_req                     (snap_req),
     .snap_ack                     (snap_ack),
     .snap_done_count              (snap_done_count),
@@ -175,7 +175,7 @@
     .cmd_addr                     (cmd_addr),
     .cmd_data                     (cmd_data),
     .cmd_ack                      (cmd_ack),
-    .cmd_ok                       (cmd_ok),
+    .cmd_nak                      (cmd_nak),
     .snap_req                     (snap_req),
     .snap_ack                     (snap_ack),
     .snap_done_count              (snap_done_count),
