--- a/tb/fxdm_tb.sv
+++ b/tb/fxdm_tb.sv
@@ -1609,6 +1609,54 @@
     check_overflow_zero("instance numbers changed while aligned");
   endtask
 
+  // Port 1 carries the lower instance number from the start. While the group stays aligned, port 0 carries
+  // the lowest number for 16 frames across a multiframe start, and then for 16 frames that end at the next
+  // multiframe start. The swap set at the reload holds, so every client must keep its blocks.
+  task automatic run_swap_short();
+    int start;
+    int frame;
+    standard_setup();
+    lower_port = 1;
+    inst_now[0] = 8'h15;
+    inst_now[1] = 8'h12;
+    inst_next = inst_now;
+    inst_next[0] = 8'h10;
+    cfg[0].inst = 8'h15;
+    cfg[0].inst_late = 8'h10;
+    cfg[1].inst = 8'h12;
+    build_streams();
+    for (int p = 0; p < 2; p++) set_pattern(p, PATTERN_FULL, 1000, 0);
+    set_adapters();
+    configure();
+    expect_restart();
+    start_streams(28, 0, 0);
+    wait_aligned("swapped", 30000);
+    check_status(32'h0000_23FF, 32'h0000_3FFF, "swapped");
+
+    // Window across a multiframe start
+    start = (frame_now(0) / FRAMES + 1) * FRAMES;
+    frame = start - 8;
+    cfg[0].inst_late_from = frame;
+    cfg[0].inst_late_to = frame + 16;
+    $display("[cycle %0d] port 0: instance number 0x10 in frames %0d to %0d", cycle, frame, frame + 15);
+    wait_frame(0, frame + 4);
+    check_status(32'h0000_23FF, 32'h0000_3FFF, "port 0 with the lower instance number, still swapped");
+    reg_expect(INST_NUM, 32'h0000_1210, "INST_NUM");
+    wait_frame(0, frame + 16);
+    check_restarted("window across a multiframe start");
+
+    // Window that ends at the next multiframe start
+    frame = start + FRAMES - 16;
+    cfg[0].inst_late_from = frame;
+    cfg[0].inst_late_to = frame + 16;
+    $display("[cycle %0d] port 0: instance number 0x10 in frames %0d to %0d", cycle, frame, frame + 15);
+    wait_frame(0, frame + FRAMES + 8);
+    check_status(32'h0000_23FF, 32'h0000_3FFF, "port 0 back to 0x15");
+    reg_expect(INST_NUM, 32'h0000_1215, "INST_NUM");
+    reg_expect(REALIGN_COUNT, 32'd1, "REALIGN_COUNT");
+    check_overflow_zero("instance numbers changed while aligned");
+  endtask
+
   task automatic run_skew();
     standard_setup();
     configure();
@@ -2773,6 +2821,7 @@
         "one_client": run_one_client();
         "full_queue": run_full_queue();
         "swap": run_swap();
+        "swap_short": run_swap_short();
         "skew": run_skew();
         "calendar_switch": run_calendar_switch();
         "lock_loss": run_lock_loss();
