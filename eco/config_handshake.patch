diff --git a/rtl/config_ring.sv b/rtl/config_ring.sv
index 0ea0a17..5b68536 100644
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -19,11 +19,14 @@ module config_ring (
 
   // RESETS
   logic ring_reset_n;          // ring domain
-  logic ring_core_reset_n;     // core reset seen in ring_clk
   logic core_reset_n;          // core domain
   logic core_ring_reset_n;     // ring reset seen in clk
+  logic ring_core_run_n;       // core reset sampled in ring_clk
+  logic core_own_run_n;        // core reset sampled in clk
+  logic core_ring_run_n;       // ring reset sampled in clk
   logic ring_handshake_reset_n;
-  logic core_handshake_reset_n;
+  logic core_toggle_reset_n;
+  logic core_staging_reset_n;
 
   reset_sync ring_reset_sync (
     .clk       (ring_clk),
@@ -32,29 +35,47 @@ module config_ring (
     .rst_out_n (ring_reset_n)
   );
 
-  reset_sync ring_core_reset_sync (
+  reset_sync core_reset_sync (
+    .clk       (clk),
+    .rst_in_n  (rst_n),
+    .test_mode (test_mode),
+    .rst_out_n (core_reset_n)
+  );
+
+  reset_sync core_ring_reset_sync (
+    .clk       (clk),
+    .rst_in_n  (ring_rst_n),
+    .test_mode (test_mode),
+    .rst_out_n (core_ring_reset_n)
+  );
+
+  // The sampled copies change only at their clock's edges. The ring side
+  // takes the core reset only this way, because it would otherwise change
+  // the load enable of status_ring, which rst_n leaves alone.
+  reset_sync #(.SAMPLED(1'b1)) ring_core_sample (
     .clk       (ring_clk),
     .rst_in_n  (rst_n),
     .test_mode (test_mode),
-    .rst_out_n (ring_core_reset_n)
+    .rst_out_n (ring_core_run_n)
   );
 
-  reset_sync core_reset_sync (
+  reset_sync #(.SAMPLED(1'b1)) core_own_sample (
     .clk       (clk),
     .rst_in_n  (rst_n),
     .test_mode (test_mode),
-    .rst_out_n (core_reset_n)
+    .rst_out_n (core_own_run_n)
   );
 
-  reset_sync core_ring_reset_sync (
+  reset_sync #(.SAMPLED(1'b1)) core_ring_sample (
     .clk       (clk),
     .rst_in_n  (ring_rst_n),
     .test_mode (test_mode),
-    .rst_out_n (core_ring_reset_n)
+    .rst_out_n (core_ring_run_n)
   );
 
-  assign ring_handshake_reset_n = ring_reset_n & ring_core_reset_n;
-  assign core_handshake_reset_n = core_reset_n & core_ring_reset_n;
+  assign ring_handshake_reset_n = ring_reset_n & ring_core_run_n;
+  assign core_toggle_reset_n = core_reset_n & core_ring_reset_n;
+  assign core_staging_reset_n = core_own_run_n & core_ring_run_n;
 
   // RING REGISTER
   logic [31:0] ring_register;
@@ -101,7 +122,7 @@ module config_ring (
   logic        acknowledge_ring;
   logic        acknowledged;
   logic        start_transfer;
-  logic [13:0] status_held;    // core side, held until the next capture
+  logic [13:0] status_held;    // core side, held until the next commit
 
   sync_bit acknowledge_sync (
     .clk   (ring_clk),
@@ -155,35 +176,59 @@ module config_ring (
   end
 
   // CORE SIDE OF THE HANDSHAKE
-  logic request_core;
-  logic capture;
+  logic        request_core;
+  logic        capture;
+  logic        commit;
+  logic [3:0]  staging;        // one flop for each cycle from capture to commit
+  logic [17:0] config_staged;
+  logic [13:0] status_staged;
 
   sync_bit request_sync (
     .clk   (clk),
-    .rst_n (core_handshake_reset_n),
+    .rst_n (core_toggle_reset_n),
     .d     (request_toggle),
     .q     (request_core)
   );
 
-  assign capture = request_core ^ acknowledge_toggle;
-  assign config_load = capture;
+  // Either reset clears the toggles at once, so capture can change inside
+  // an edge's window and tear the staged words. A capture therefore passes
+  // through four staging flops before it is committed and acknowledged,
+  // and the sampled resets clear them within three edges of either reset.
+  assign capture = (request_core ^ acknowledge_toggle) & ~|staging;
+  assign commit = staging[3];
+  assign config_load = commit;
+
+  always_ff @(posedge clk or negedge core_staging_reset_n) begin
+    if (!core_staging_reset_n) begin
+      staging <= 4'd0;
+    end else begin
+      staging <= {staging[2:0], capture};
+    end
+  end
 
-  always_ff @(posedge clk or negedge core_handshake_reset_n) begin
-    if (!core_handshake_reset_n) begin
+  always_ff @(posedge clk or negedge core_toggle_reset_n) begin
+    if (!core_toggle_reset_n) begin
       acknowledge_toggle <= 1'b0;
-    end else if (capture) begin
+    end else if (commit) begin
       acknowledge_toggle <= ~acknowledge_toggle;
     end
   end
 
-  // Qualified crossing: request_data is held while the request is open.
-  // The configuration survives a ring reset, since a tile may be using it.
+  // Qualified crossing: request_data is held while the request is open
+  always_ff @(posedge clk) begin
+    if (capture) begin
+      config_staged <= request_data;
+      status_staged <= status_core;
+    end
+  end
+
+  // The configuration survives a ring reset, since a tile may be using it
   always_ff @(posedge clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       config_core <= 18'd0;
       config_valid <= 1'b0;
-    end else if (capture) begin
-      config_core <= request_data;
+    end else if (commit) begin
+      config_core <= config_staged;
       config_valid <= 1'b1;
     end
   end
@@ -191,8 +236,8 @@ module config_ring (
   // No reset here, so that a core reset cannot change the word while the
   // ring side is loading it
   always_ff @(posedge clk) begin
-    if (capture) begin
-      status_held <= status_core;
+    if (commit) begin
+      status_held <= status_staged;
     end
   end
 
diff --git a/rtl/reset_sync.sv b/rtl/reset_sync.sv
index cbbed74..97b2aca 100644
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,5 +1,7 @@
-// Reset synchronizer with asynchronous assert and synchronous release.
-module reset_sync (
+// Reset synchronizer, released at a clock edge and asserted at once or at an edge.
+module reset_sync #(
+  parameter bit SAMPLED = 1'b0   // assert at a clock edge as well
+) (
   input  logic clk,
   input  logic rst_in_n,
   input  logic test_mode,
@@ -8,11 +10,29 @@ module reset_sync (
 
   logic [1:0] stages;
 
-  always_ff @(posedge clk or negedge rst_in_n) begin
-    if (!rst_in_n) begin
-      stages <= 2'b00;
-    end else begin
-      stages <= {stages[0], 1'b1};
+  if (SAMPLED) begin : g_sampled
+    logic cleared_n;
+
+    // The input clears only the first flop, and the two after it sample
+    // that flop, so the output falls two edges after the reset does.
+    always_ff @(posedge clk or negedge rst_in_n) begin
+      if (!rst_in_n) begin
+        cleared_n <= 1'b0;
+      end else begin
+        cleared_n <= 1'b1;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      stages <= {stages[0], cleared_n};
+    end
+  end else begin : g_immediate
+    always_ff @(posedge clk or negedge rst_in_n) begin
+      if (!rst_in_n) begin
+        stages <= 2'b00;
+      end else begin
+        stages <= {stages[0], 1'b1};
+      end
     end
   end
 
diff --git a/tb/autofocus_tb.sv b/tb/autofocus_tb.sv
index cf89e9c..eee7f01 100644
--- a/tb/autofocus_tb.sv
+++ b/tb/autofocus_tb.sv
@@ -547,10 +547,12 @@ module autofocus_tb;
   endtask
 
   // RESETS
-  // The transfer after a core reset opens on the third ring_clk edge after rst_n rises, and its request
-  // crosses into clk through two stages, so img_tready must rise on the third or fourth clk edge after it.
+  // The transfer after a core reset opens on the fourth ring_clk edge after rst_n rises. Its request
+  // crosses into clk through two stages and is committed four cycles after capture, so img_tready must
+  // rise on the seventh or eighth clk edge after that ring_clk edge.
+  localparam int OPEN_EDGE = 4;
   int core_ring_edges = 0;   // ring_clk rising edges since rst_n rose
-  int open_clk_edges = 0;    // clk rising edges since the third of them
+  int open_clk_edges = 0;    // clk rising edges since the opening one
   bit ready_watch = 1'b0;
   realtime core_released = 0.0;
 
@@ -560,7 +562,7 @@ module autofocus_tb;
   end
 
   always @(posedge clk) begin
-    if (!rst_n || core_ring_edges < 3) open_clk_edges = 0;
+    if (!rst_n || core_ring_edges < OPEN_EDGE) open_clk_edges = 0;
     else if (open_clk_edges < 1000) open_clk_edges++;
   end
 
@@ -568,15 +570,15 @@ module autofocus_tb;
     if (ready_watch && rst_n) begin
       if (img_tready) begin
         ready_watch = 1'b0;
-        if (core_ring_edges < 3 || open_clk_edges < 3 || open_clk_edges > 4)
-          fail($sformatf("img_tready rose %0.1f ns after rst_n, at ring_clk edge %0d and clk edge %0d after the third, expected clk edge 3 or 4",
-                         $realtime - core_released, core_ring_edges, open_clk_edges));
+        if (core_ring_edges < OPEN_EDGE || open_clk_edges < 7 || open_clk_edges > 8)
+          fail($sformatf("img_tready rose %0.1f ns after rst_n, at ring_clk edge %0d and clk edge %0d after ring_clk edge %0d, expected clk edge 7 or 8",
+                         $realtime - core_released, core_ring_edges, open_clk_edges, OPEN_EDGE));
         else
           $display("[%t] img_tready rose %0.1f ns after rst_n, on clk edge %0d of the transfer", $realtime,
                    $realtime - core_released, open_clk_edges);
-      end else if (open_clk_edges > 4) begin
+      end else if (open_clk_edges > 8) begin
         ready_watch = 1'b0;
-        fail($sformatf("img_tready still low %0d clk edges after the third ring_clk edge", open_clk_edges));
+        fail($sformatf("img_tready still low %0d clk edges after ring_clk edge %0d", open_clk_edges, OPEN_EDGE));
       end
     end
   end
@@ -1039,7 +1041,110 @@ module autofocus_tb;
     // after an odd and an even number of updates, once for both resets together
     for (int parity = 1; parity >= (core && ring ? 1 : 0); parity--) traffic_reset(core, ring, parity);
     transfer_sweep(core, ring, first, last, step);
-    if (core && !ring) test_mode_resets();
+    if (core && !ring) begin
+      clock_stop_resets();
+      test_mode_resets();
+    end
+  endtask
+
+  // CLOCK-STOP RESETS
+  // In functional mode clk stops low around a core reset while ring_clk runs on. A new word is shifted in during
+  // the reset and its update lands on the edge after the reset's own transfer opens, so it waits behind a
+  // transfer that the stopped core has not taken. Rounds 0 to 2 stop clk before rst_n falls and rounds 3 and 4
+  // two clk edges after it. Round 0 starts from any handshake state, and the later rounds alternate between an
+  // odd and an even number of transfers before the reset.
+  bit clk_held = 1'b0;       // clk alone stops low while set
+
+  task automatic clock_stop_resets();
+    tile_data rotation[2];
+    int transfers = 0;
+    rotation[0] = lengths[4];
+    rotation[1] = zero[0];
+    for (int round = 0; round < 5; round++) begin
+      tile_data earlier = next_short();
+      tile_data later = rotation[round % 2];
+      bit stop_late = round >= 3;
+      string where = $sformatf("clock-stop reset %0d", round);
+      string moment = stop_late ? "after" : "before";
+      int rise = 0;
+
+      // status copy away from its reset value
+      if (earlier.config_word !== ring_config) transfers++;
+      send(earlier, earlier.config_word);
+      wait_output_idle();
+      check_status($sformatf("before %s", where), 0);
+      transfers += 2;
+      if (round > 0 && transfers % 2 != round % 2) begin
+        ring_extra_update();
+        transfers++;
+      end
+      if (round == 0)
+        $display("[%t] %s with clk stopped %s rst_n falls", $realtime, where, moment);
+      else
+        $display("[%t] %s with clk stopped %s rst_n falls, %0d transfers since the last reset", $realtime, where,
+                 moment, transfers);
+
+      // stop clk and assert rst_n
+      if (stop_late) begin
+        reset_moment();
+        rst_n = 1'b0;
+        clear_core_state();
+        repeat (2) @(posedge clk);
+        clk_held = 1'b1;
+      end else begin
+        clk_held = 1'b1;
+        #(period_ns);
+        @(posedge ring_clk);
+        #(RING_HALF_NS / 2.0);
+        rst_n = 1'b0;
+        clear_core_state();
+      end
+
+      // shift during the reset, release between ring_clk edges
+      ring_push_word({14'($urandom), later.config_word});
+      ring_go();
+      #(RING_HALF_NS / 2.0);
+      rst_n = 1'b1;
+
+      // update once the reset's own transfer is open
+      while (core_ring_edges < OPEN_EDGE) begin
+        @(posedge ring_clk);
+        #1;
+      end
+      ring_push_update();
+      ring_go();
+      transfers = 2;         // the reset's own and the update's
+      $display("[%t] %s: update to %05h on ring_clk edge %0d after rst_n rose, clk still stopped", $realtime, where,
+               ring_config, core_ring_edges);
+      ring_wait(4);
+
+      // restart clk
+      if (img_tready) fail($sformatf("%s: img_tready high before clk restarted", where));
+      input_hold = 1'b1;
+      void'(queue_tile(later));
+      clk_held = 1'b0;
+      for (int count = 1; count <= 64 && rise == 0; count++) begin
+        @(posedge clk);
+        #1;
+        if (img_tready) rise = count;
+      end
+      if (rise == 0)
+        fail($sformatf("%s: img_tready still low 64 clk edges after clk restarted", where));
+      else if (rise < 7 || rise > 9)
+        fail($sformatf("%s: img_tready rose on clk edge %0d after clk restarted, expected edge 7 to 9", where, rise));
+      else
+        $display("[%t] %s: img_tready rose on clk edge %0d after clk restarted", $realtime, where, rise);
+
+      // The update's transfer opens only after the reset's own transfer is acknowledged, so the tile is held
+      // 12 ring periods instead of the usual 8.
+      ring_wait(12);
+      input_hold = 1'b0;
+      check_reset_status(where);
+      transfers++;
+      wait_output_idle();
+      check_status($sformatf("after %s", where), 0);
+      transfers += 2;
+    end
   endtask
 
   // TEST MODE RESETS
@@ -1084,7 +1189,8 @@ module autofocus_tb;
     check_status("after the test-mode resets", 0);
   endtask
 
-  // The first update after a core reset loads the status copy of the transfer that followed the reset.
+  // An update loads the status copy of the last acknowledged transfer, which after a core reset is one that
+  // followed the reset.
   task automatic check_reset_status(string where);
     logic [31:0] word;
     int first = ring_issued;
@@ -1113,7 +1219,7 @@ module autofocus_tb;
     fork
       forever begin
         #(clk_half_ns);
-        if (clk || !clocks_held) clk = ~clk;
+        if (clk || !(clocks_held || clk_held)) clk = ~clk;
       end
       begin
         #(ring_phase_ns);
