--- a/rtl/imsic_bank.sv
+++ b/rtl/imsic_bank.sv
@@ -29,7 +29,8 @@
 
   output logic        read_valid,
   output logic [31:0] read_data,
-  output logic        msi_written
+  output logic        msi_written,
+  output logic        msi_arrival
 );
 
   logic            active_valid;
@@ -51,6 +52,7 @@
   logic [127:0]    pending_next;
   logic [127:0]    enable_next;
   logic            identity_zero_row;
+  logic [127:0]    enabled_not_pending;
 
   // Read stage register
   always_ff @(posedge clk) begin
@@ -162,4 +164,15 @@
 
   assign msi_written = active_valid && active.from_msi;
 
+  // Arrival flag, with changed_slot as its tag
+  assign enabled_not_pending = enable_data & ~pending_data;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      msi_arrival <= 1'b0;
+    end else begin
+      msi_arrival <= msi_written && enabled_not_pending[active.index];
+    end
+  end
+
 endmodule
--- a/rtl/imsic_cfg_port.sv
+++ b/rtl/imsic_cfg_port.sv
@@ -1,8 +1,9 @@
 // Configuration bus slave for the control port. A request is answered in the
-// cycle after it is taken, unless the hart port uses the file registers in
-// that cycle. Waiting behind the hart makes a control write to DELIVERY or
-// THRESHOLD land after a hart write to it in the same cycle, so the control
-// value stays.
+// cycle after it is taken, unless it is for a file register and the hart port
+// uses the file registers in that cycle. Waiting behind the hart makes a
+// control write to DELIVERY or THRESHOLD land after a hart write to it in the
+// same cycle, so the control value stays. The per-hart registers are not
+// shared with the hart port, so their accesses never wait.
 module imsic_cfg_port
   import imsic_pkg::*;
 (
@@ -27,7 +28,13 @@
   input  logic [9:0]  threshold,
   output logic        register_write,
   output logic        write_delivery,
-  output logic [9:0]  write_threshold
+  output logic [9:0]  write_threshold,
+
+  input  logic [9:0]  holdoff,
+  input  logic [3:0]  count_threshold,
+  output logic        holdoff_write,
+  output logic        count_threshold_write,
+  output logic [9:0]  write_value
 );
 
   logic        ready;
@@ -39,9 +46,11 @@
   logic [9:0]  request_wdata;
   logic        serve;
   logic        per_file;
+  logic        per_hart;
   logic        file_present;
   logic [1:0]  register_index;
   logic        error;
+  logic [31:0] file_value;
   logic [31:0] read_value;
   logic        response_clk;
 
@@ -74,9 +83,10 @@
     request_wdata <= cfg_req_wdata;
   end
 
-  // Decode of {2'b00, hart, file, register}
-  assign serve = request_valid && !stall;
+  // Decode of {2'b00, hart, file, register} and {2'b01, hart, register}
   assign per_file = request_addr[9:8] == 2'b00;
+  assign per_hart = request_addr[9:8] == 2'b01;
+  assign serve = request_valid && (per_hart || !stall);
   assign slot = request_addr[7:2];
   assign register_index = request_addr[1:0];
 
@@ -86,26 +96,36 @@
     assign file_present = request_addr[3:2] <= 2'(GUEST_FILES);
   end
 
+  // Per-hart words 0 and 1 are HOLDOFF and COUNT_THRESHOLD
   always_comb begin
-    error = !per_file || !file_present || register_index == 2'd3;
-    if (request_write && register_index == 2'd2) begin
-      error = 1'b1;
+    if (per_hart) begin
+      error = request_addr[3:1] != 3'd0;
+    end else begin
+      error = !per_file || !file_present || register_index == 2'd3;
+      if (request_write && register_index == 2'd2) begin
+        error = 1'b1;
+      end
     end
   end
 
   always_comb begin
     case (register_index)
-      2'd0: read_value = {31'b0, delivery};
-      2'd1: read_value = {22'b0, threshold};
-      2'd2: read_value = {22'b0, top_id};
-      default: read_value = '0;
+      2'd0: file_value = {31'b0, delivery};
+      2'd1: file_value = {22'b0, threshold};
+      2'd2: file_value = {22'b0, top_id};
+      default: file_value = '0;
     endcase
   end
 
+  assign read_value = per_file ? file_value : (request_addr[0] ? {28'b0, count_threshold} : {22'b0, holdoff});
+
   // Whole-word writes
-  assign register_write = serve && request_write && !error;
+  assign register_write = serve && request_write && !error && per_file;
   assign write_delivery = register_index == 2'd0 ? request_wdata[0] : delivery;
   assign write_threshold = register_index == 2'd1 ? request_wdata[9:0] : threshold;
+  assign holdoff_write = serve && request_write && !error && per_hart && !request_addr[0];
+  assign count_threshold_write = serve && request_write && !error && per_hart && request_addr[0];
+  assign write_value = request_wdata;
 
   // One-cycle response
   always_ff @(posedge clk) begin
--- a/rtl/imsic_cluster.sv
+++ b/rtl/imsic_cluster.sv
@@ -70,6 +70,9 @@
   logic                    cfg_register_write;
   logic                    cfg_write_delivery;
   logic [9:0]              cfg_write_threshold;
+  logic                    cfg_holdoff_write;
+  logic                    cfg_count_threshold_write;
+  logic [9:0]              cfg_write_value;
 
   logic [1:0]              issue_valid;
   bank_op_t [1:0]          issue_op;
@@ -88,6 +91,7 @@
   logic [1:0]              read_valid;
   logic [1:0][31:0]        read_data;
   logic [1:0]              msi_written;
+  logic [1:0]              msi_arrival;
 
   logic [SLOTS-1:0]        busy;
   logic [SLOTS-1:0][9:0]   slot_top;
@@ -106,6 +110,16 @@
   logic [9:0]              staged_threshold;
   logic                    staged_hit;
   logic                    staged_clk;
+  logic                    staged_holdoff;
+  logic                    staged_count_threshold;
+  logic                    moderation_staged_clk;
+  logic [3:0]              staged_hart;
+  logic [9:0]              staged_value;
+
+  logic                    claim_sent;
+  logic [HARTS-1:0][9:0]   holdoff;
+  logic [HARTS-1:0][3:0]   count_threshold;
+  logic [HARTS-1:0]        released;
 
   // Scan chains are stitched after synthesis
   assign scan_out = '0;
@@ -189,7 +203,12 @@
     .threshold       (register_threshold),
     .register_write  (cfg_register_write),
     .write_delivery  (cfg_write_delivery),
-    .write_threshold (cfg_write_threshold)
+    .write_threshold (cfg_write_threshold),
+    .holdoff         (holdoff[cfg_slot[5:2]]),
+    .count_threshold (count_threshold[cfg_slot[5:2]]),
+    .holdoff_write   (cfg_holdoff_write),
+    .count_threshold_write (cfg_count_threshold_write),
+    .write_value     (cfg_write_value)
   );
 
   // Scheduler
@@ -240,7 +259,8 @@
       .changed_slot  (changed_slot[bank]),
       .read_valid    (read_valid[bank]),
       .read_data     (read_data[bank]),
-      .msi_written   (msi_written[bank])
+      .msi_written   (msi_written[bank]),
+      .msi_arrival   (msi_arrival[bank])
     );
   end
 
@@ -279,8 +299,61 @@
   assign register_delivery = staged_hit ? staged_delivery : slot_delivery[register_slot];
   assign register_threshold = staged_hit ? staged_threshold : slot_threshold[register_slot];
 
-  // Interrupt files
+  // Writes of HOLDOFF and COUNT_THRESHOLD take the same one-cycle stage in
+  // registers of their own, because the control port serves them even when
+  // the hart port writes a file register in that cycle. Only the control port
+  // issues them, one every other cycle at most, so their reads need no staged
+  // value.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      staged_holdoff <= 1'b0;
+      staged_count_threshold <= 1'b0;
+    end else begin
+      staged_holdoff <= cfg_holdoff_write;
+      staged_count_threshold <= cfg_count_threshold_write;
+    end
+  end
+
+  imsic_clock_gate u_moderation_staged_gate (
+    .clk         (clk),
+    .enable      (cfg_holdoff_write || cfg_count_threshold_write),
+    .test_enable (scan_en),
+    .gated_clk   (moderation_staged_clk)
+  );
+
+  always_ff @(posedge moderation_staged_clk) begin
+    staged_hart <= cfg_slot[5:2];
+    staged_value <= cfg_write_value;
+  end
+
+  // A claim is the only hart operation on a single bit, and it goes to the
+  // bank only with a nonzero top identity
+  assign claim_sent = hart_op_grant && hart_op.single;
+
+  // Moderation and interrupt files
   for (genvar hart = 0; hart < HARTS; hart++) begin : g_hart
+    logic holdoff_load;
+    logic count_threshold_load;
+    logic arrival;
+
+    assign holdoff_load = !reset_n || (staged_holdoff && staged_hart == 4'(hart));
+    assign count_threshold_load = !reset_n || (staged_count_threshold && staged_hart == 4'(hart));
+    assign arrival = (msi_arrival[0] && changed_slot[0][5:2] == 4'(hart)) || (msi_arrival[1] && changed_slot[1][5:2] == 4'(hart));
+
+    imsic_moderation u_moderation (
+      .clk                  (clk),
+      .rst_n                (reset_n),
+      .scan_en              (scan_en),
+      .holdoff_load         (holdoff_load),
+      .count_threshold_load (count_threshold_load),
+      .value_in             (reset_n ? staged_value : 10'd0),
+      .claim                (claim_sent && hart_op.hart == 4'(hart)),
+      .arrival              (arrival),
+      .holdoff              (holdoff[hart]),
+      .count_threshold      (count_threshold[hart]),
+      .released             (released[hart])
+    );
+
     for (genvar file = 0; file < FILES; file++) begin : g_file
       localparam int SLOT = hart * FILES + file;
 
@@ -312,6 +385,7 @@
           .delivery_in   (reset_n && staged_delivery),
           .threshold_in  (reset_n ? staged_threshold : 10'd0),
           .busy          (busy[SLOT]),
+          .released      (released[hart]),
           .top_id        (slot_top[SLOT]),
           .delivery      (slot_delivery[SLOT]),
           .threshold     (slot_threshold[SLOT]),
--- a/rtl/imsic_file_state.sv
+++ b/rtl/imsic_file_state.sv
@@ -26,6 +26,7 @@
   input  logic [9:0]           threshold_in,
 
   input  logic                 busy,
+  input  logic                 released,
 
   output logic [9:0]           top_id,
   output logic                 delivery,
@@ -102,7 +103,7 @@
 
   // Line, forced low by the synchronized reset after its register
   always_ff @(posedge clk) begin
-    line_q <= (top_id != 10'd0) && !busy && delivery && (threshold == 10'd0 || top_id < threshold);
+    line_q <= (top_id != 10'd0) && !busy && delivery && (threshold == 10'd0 || top_id < threshold) && released;
   end
 
   assign line = line_q && rst_n;
--- /dev/null
+++ b/rtl/imsic_moderation.sv
@@ -0,0 +1,99 @@
+// Interrupt moderation of one hart. A claim that goes to the bank clears the
+// arrival count and loads the holdoff timer, which then counts down to 0, and
+// each arrival of a new enabled identity adds one to the count, up to 15. The
+// hart is released while the timer is 0, or while the count has reached a
+// nonzero COUNT_THRESHOLD, and the release term gates its four line registers.
+module imsic_moderation (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       scan_en,
+
+  input  logic       holdoff_load,
+  input  logic       count_threshold_load,
+  input  logic [9:0] value_in,
+
+  input  logic       claim,
+  input  logic       arrival,
+
+  output logic [9:0] holdoff,
+  output logic [3:0] count_threshold,
+  output logic       released
+);
+
+  logic       holdoff_clk;
+  logic       count_threshold_clk;
+  logic       timer_clear;
+  logic       timer_running;
+  logic       timer_clk;
+  logic [9:0] timer;
+  logic       count_clk;
+  logic [3:0] count;
+
+  // HOLDOFF and COUNT_THRESHOLD, written whole and cleared through the load port at reset
+  imsic_clock_gate u_holdoff_gate (
+    .clk         (clk),
+    .enable      (holdoff_load),
+    .test_enable (scan_en),
+    .gated_clk   (holdoff_clk)
+  );
+
+  always_ff @(posedge holdoff_clk) begin
+    holdoff <= value_in;
+  end
+
+  imsic_clock_gate u_count_threshold_gate (
+    .clk         (clk),
+    .enable      (count_threshold_load),
+    .test_enable (scan_en),
+    .gated_clk   (count_threshold_clk)
+  );
+
+  always_ff @(posedge count_threshold_clk) begin
+    count_threshold <= value_in[3:0];
+  end
+
+  // Timer. Its gate opens only to clear, load or count down, so its input
+  // needs no hold. A write of HOLDOFF clears it, also on a claim's edge, so
+  // the timer is 0 whenever HOLDOFF is 0.
+  assign timer_clear = !rst_n || holdoff_load;
+  assign timer_running = timer != 10'd0;
+
+  imsic_clock_gate u_timer_gate (
+    .clk         (clk),
+    .enable      (timer_clear || claim || timer_running),
+    .test_enable (scan_en),
+    .gated_clk   (timer_clk)
+  );
+
+  always_ff @(posedge timer_clk) begin
+    if (timer_clear) begin
+      timer <= '0;
+    end else if (claim) begin
+      timer <= holdoff;
+    end else begin
+      timer <= timer - 10'd1;
+    end
+  end
+
+  // Count, saturating at 15. A claim clears it before an arrival of the same edge adds one.
+  imsic_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (!rst_n || claim || arrival),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    if (!rst_n) begin
+      count <= '0;
+    end else if (claim) begin
+      count <= {3'b0, arrival};
+    end else if (count != 4'd15) begin
+      count <= count + 4'd1;
+    end
+  end
+
+  // Release term, a level from the current count, timer and threshold
+  assign released = !timer_running || (count_threshold != 4'd0 && count >= count_threshold);
+
+endmodule
