--- a/tb/nnt_slice_tb.sv
+++ b/tb/nnt_slice_tb.sv
@@ -1552,6 +1552,13 @@
     repeat (6) @(posedge clk_ahb);
   endtask
 
+  // Wait for the drive point after the given clk_core edge that follows the rise of rst_core_n
+  task automatic core_edges_after_reset(int edges);
+    core_cycles(edges);
+    if (core_up != edges)
+      fail($sformatf("bench: drive point after edge %0d of the core reset's end, expected edge %0d", core_up, edges));
+  endtask
+
   // Read STATUS and report it with the BIST pins
   task automatic bist_status_check(bit [31:0] expected, string when);
     bit [31:0] status;
@@ -1637,8 +1644,9 @@
         fail($sformatf("table word %h reads %h after the abandoned run", tables[i], data));
     end
 
-    // Assert the core reset in the fourth element and start again in the first cycle after it
-    note("core reset during a BIST run, with a start in the first cycle after it");
+    // Assert the core reset in the fourth element and start again with bist_start low at the third clk_core
+    // edge after the reset and high from the fourth
+    note("core reset during a BIST run, with a start in the first cycle after the third edge");
     foreach (low_rows[i]) write_word(low_rows[i], 32'h5A5A_A5A5);
     foreach (high_rows[i]) write_word(high_rows[i], 32'hA5A5_5A5A);
     foreach (tables[i]) write_word(tables[i], 32'h0000_5AA5);
@@ -1652,6 +1660,7 @@
     #(RESET_NS);
     release_resets(1'b1, 1'b0);
     bist_state = 1;
+    core_edges_after_reset(3);
     bist_start = 1'b1;
 
     // Count the clocks to the end of the new run, with an AHB reset alone in its middle
@@ -1688,6 +1697,100 @@
     bist_status_check('0, "after a core reset");
   endtask
 
+  // Pulse the core reset, and the AHB reset with it if asked, with bist_en rising in the reset. Return at the
+  // drive point after the given clk_core edge that follows the rise of rst_core_n.
+  task automatic bist_level_reset(bit ahb, int edges);
+    ahb_point();
+    assert_resets(1'b1, ahb);
+    #(RESET_NS / 2.0);
+    bist_en = 1'b1;
+    #(RESET_NS / 2.0);
+    release_resets(1'b1, ahb);
+    core_edges_after_reset(edges);
+  endtask
+
+  // Wait past the bound of a run, during which bist_done must stay low
+  task automatic bist_no_run(string what);
+    int clocks;
+    clocks = BIST_LIMIT + 8;
+    for (int clock = 1; clock <= clocks; clock++) begin
+      core_cycles(1);
+      if (bist_done) begin
+        fail($sformatf("%s: bist_done rose %0d clocks after the core reset, so a BIST run started", what, clock));
+        bist_state = 2;
+        break;
+      end
+    end
+    bist_status_check('0, $sformatf("%s, %0d clocks later", what, clocks));
+  endtask
+
+  // A level of bist_start is not a start. A run needs bist_start low at an edge at which the core domain acts,
+  // the third clk_core edge after rst_core_n rises or later, and high at a later edge.
+  task automatic run_bist_level();
+    bit [15:0] addresses[4] = '{16'h0000, 16'h7FFC, 16'h8000, 16'h8A48};
+    bit [31:0] patterns[4] = '{32'h5A5A_A5A5, 32'hA5A5_5A5A, 32'h0000_5AA5, 32'h0000_A55A};
+    int rise;
+
+    foreach (addresses[i]) write_word(addresses[i], patterns[i]);
+
+    // Raise bist_start with bist_en low, then pulse both resets with bist_en rising in them
+    note("bist_start held high through both resets, bist_en rising in them");
+    core_cycles(1);
+    bist_start = 1'b1;
+    core_cycles(8);
+    bist_level_reset(1'b1, 2);
+    bist_no_run("bist_start held high through both resets");
+
+    // Pulse the core reset alone with bist_en and bist_start high
+    note("bist_start held high through a core reset");
+    bist_level_reset(1'b0, 2);
+    bist_no_run("bist_start held high through a core reset");
+
+    // Raise bist_start between the second and third edges, so that it is high at the first edge at which the
+    // core domain acts
+    note("bist_start rising before the third clk_core edge after a core reset");
+    core_cycles(1);
+    bist_start = 1'b0;
+    core_cycles(8);
+    bist_level_reset(1'b0, 2);
+    bist_start = 1'b1;
+    bist_no_run("bist_start high from the third edge after a core reset");
+
+    // Check that the SRAMs kept their words
+    core_cycles(1);
+    bist_start = 1'b0;
+    bist_en = 1'b0;
+    core_cycles(8);
+    foreach (addresses[i]) read_check(addresses[i], patterns[i]);
+
+    // Start with bist_start low at the third edge after a core reset and high from the fourth
+    note("bist_start rising after the third clk_core edge after a core reset");
+    bist_level_reset(1'b0, 3);
+    bist_state = 1;
+    bist_start = 1'b1;
+    rise = 0;
+    for (int clock = 1; clock <= BIST_LIMIT && rise == 0; clock++) begin
+      core_cycles(1);
+      if (clock == 4) bist_start = 1'b0;
+      if (bist_done) rise = clock;
+    end
+    if (rise == 0)
+      fail($sformatf("the run started after the third edge does not finish within %0d clocks", BIST_LIMIT));
+    else if (rise < BIST_CLOCKS)
+      fail($sformatf("the run started after the third edge ends after %0d clocks", rise));
+    bist_state = 2;
+    core_cycles(2);
+    bist_status_check(32'h100, $sformatf("run started after the third edge, %0d clocks after bist_start rose", rise));
+
+    // Check that the run cleared the SRAMs, then clear the flags
+    core_cycles(1);
+    bist_en = 1'b0;
+    core_cycles(8);
+    foreach (addresses[i]) read_check(addresses[i], '0);
+    bist_core_reset();
+    bist_status_check('0, "after a core reset");
+  endtask
+
   // Resets
 
   function automatic string reset_kind(bit core, bit ahb);
@@ -2029,6 +2132,7 @@
       "bist": run_bist();
       "bist_fault": run_bist_fault();
       "bist_reset": run_bist_reset();
+      "bist_level": run_bist_level();
       "resets": run_resets();
       "random": run_random();
       "shifts_a", "shifts_b": run_sweep();
