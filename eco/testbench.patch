--- a/tb/ldpc_tb.sv
+++ b/tb/ldpc_tb.sv
@@ -101,7 +101,7 @@
     localparam logic [7:0] REG_UNDEFINED      = 8'h30;
 
     localparam logic [31:0] ID_VALUE       = 32'h4C44_5043;
-    localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;    // major 1, minor 1
+    localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;    // major 1, minor 2
 
     localparam int EVENT_DONE    = 1;
     localparam int EVENT_DROPPED = 2;
@@ -138,6 +138,7 @@
     longint axil_cycle;
     longint dmd_cycle;
     bit     axil_edge;      // the latest clk edge was also a rising axil_clk edge
+    realtime clk_rise_time; // the latest rising clk edge
 
     initial begin
         if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
@@ -148,6 +149,7 @@
         axil_edge = 1'b0;
         clk_cycle = 0;
         axil_cycle = 0;
+        clk_rise_time = 0.0;
         forever begin
             #(clk_period_ns / 2.0);
             clk_cycle++;
@@ -155,6 +157,7 @@
             if (axil_edge) begin
                 axil_cycle++;
             end
+            clk_rise_time = $realtime;
             clk = 1'b1;
             axil_clk = axil_edge;
             #(clk_period_ns / 2.0);
@@ -440,6 +443,8 @@
     logic [35:0] source_beat;
     int          source_transfer;
     bit          input_blocked;      // CTRL.enable is 0, so no beat may be taken
+    realtime     beat_taken_time;    // latest beat taken at s_axis
+    realtime     ready_seen_time;    // latest dmd_clk edge with s_axis_tready high
 
     // Input frame tracking, as the frame rules of the input stream define it
     typedef enum int {INPUT_IDLE, INPUT_FRAME, INPUT_DISCARD} input_state_t;
@@ -519,11 +524,15 @@
     endfunction
 
     always @(posedge dmd_clk) begin
+        if (s_axis_tready) begin
+            ready_seen_time = $realtime;
+        end
         if (source_presenting && s_axis_tready) begin
             if (input_blocked) begin
                 fail("beat taken while CTRL.enable is 0");
             end
             source_presenting = 1'b0;
+            beat_taken_time = $realtime;
             input_beat_taken(source_beat, source_transfer);
         end
         if (!source_presenting && !source_pause && source_queue.size() > 0) begin
@@ -700,6 +709,8 @@
     // the design's flip-flops at that edge.
     localparam realtime DRIVE_DELAY = 1.0;
 
+    logic [2:0] resets_at_read;    // axil_rst_n, dmd_rst_n, rst_n when the latest read was accepted
+
     // Order 0 offers address and data together, 1 the address first, 2 the data first.
     task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                              input int order = 0, input logic [3:0] strobe = 4'hF);
@@ -785,6 +796,7 @@
             @(posedge axil_clk);
         end while (!s_axil_arready);
         accepted = axil_cycle;
+        resets_at_read = {axil_rst_n, dmd_rst_n, rst_n};
         #(DRIVE_DELAY);
         s_axil_arvalid = 1'b0;
         do begin
@@ -900,6 +912,173 @@
         endcase
     endtask
 
+    // INPUT PENDING
+    // Reads STATUS while the input has stalled with the FIFO full, so a word
+    // certainly waits and input_pending must read 1.
+    task automatic check_pending_stalled(input string what);
+        logic [31:0] data;
+        realtime start;
+        start = $realtime;
+        reg_read(REG_STATUS, data);
+        if (ready_seen_time >= start) begin
+            fail({"bench error: the input stall ended during the STATUS read ", what});
+        end else if (!data[9]) begin
+            fail($sformatf("STATUS %s: reads %h, input_pending expected 1", what, data));
+        end
+    endtask
+
+    // Once the flush runs, input_pending stays 0 until a beat is taken again,
+    // so a read that returns after such a beat proves nothing.
+    function automatic void check_pending_clear(logic [31:0] data, logic [31:0] mask,
+                                                realtime flush_from, string what);
+        if (beat_taken_time > flush_from) begin
+            fail({"bench error: a beat was taken before the read of STATUS ", what, " returned"});
+        end else if ((data & mask) != 32'd0) begin
+            fail($sformatf("STATUS %s: reads %h, expected 0 (mask %h)", what, data, mask));
+        end
+    endfunction
+
+    // Reads STATUS during a reset of clk (0) or dmd_clk (1), and again as the
+    // first access after its release. The flush has begun four dmd_clk and
+    // four clk cycles after the reset falls, and the read waits two clk cycles
+    // more, as for any clk data.
+    task automatic check_pending_reset(input int which, input logic [31:0] mask, input string what);
+        logic [31:0] data;
+        longint accepted;
+        realtime flush_from;
+        if (which == 0) begin
+            @(negedge rst_n);
+        end else begin
+            @(negedge dmd_rst_n);
+        end
+        wait_dmd(4);
+        wait_clk(6);
+        flush_from = $realtime;
+        reg_read_timed(REG_STATUS, data, accepted);
+        if (resets_at_read[which]) begin
+            fail({"bench error: the STATUS read during ", what, " was accepted after its release"});
+        end
+        check_pending_clear(data, mask, flush_from, {"during ", what});
+
+        if (which == 0 && !rst_n) begin
+            @(posedge rst_n);
+        end
+        if (which == 1 && !dmd_rst_n) begin
+            @(posedge dmd_rst_n);
+        end
+        reg_read_timed(REG_STATUS, data, accepted);
+        check_pending_clear(data, mask, flush_from, {"right after ", what});
+    endtask
+
+    // Lets the beats of a frame that waits for a core in one at a time and
+    // reads STATUS after each. Returns the number of the frame's beats taken
+    // when input_pending first reads 1, or -1 if the input stalls first.
+    task automatic step_stalled_frame(input int transfer, output int pending_at);
+        logic [31:0] data;
+        int idle;
+        pending_at = -1;
+        while (pending_at < 0) begin
+            @(negedge dmd_clk);
+            source_pause = 1'b0;
+            @(posedge dmd_clk);
+            @(negedge dmd_clk);
+            source_pause = 1'b1;
+            idle = 0;
+            while (source_presenting && idle < 300) begin
+                @(posedge dmd_clk);
+                idle++;
+            end
+            if (source_presenting) begin
+                return;
+            end
+            wait_clk(32);
+            reg_read(REG_STATUS, data);
+            if (data[9]) begin
+                pending_at = transfer_beats_taken[transfer];
+            end
+        end
+    endtask
+
+    // Lets the first beats of a frame in one at a time, each after STATUS has
+    // shown the read side empty, and reads STATUS so that the read is accepted
+    // at the third clk edge after the beat. Edges are counted from the first
+    // clk edge at least SETUP_MARGIN after the dmd_clk edge that took the
+    // beat. Only a beat whose third edge is also an axil_clk edge is judged.
+    localparam int      RISE_BEATS = 24;
+    localparam int      RISE_JUDGED_MIN = 8;
+    localparam realtime SETUP_MARGIN = 1.0;
+
+    task automatic check_pending_rise(input string what);
+        logic [31:0] data;
+        longint accepted;
+        longint expected;
+        realtime released;
+        realtime taken;
+        realtime first_edge;
+        bit first_on_axil;
+        bit empty;
+        int waited;
+        int judged;
+        judged = 0;
+        for (int beat = 0; beat < RISE_BEATS; beat++) begin
+            reg_read(REG_STATUS, data);
+            empty = !data[9];
+
+            // one beat offered
+            @(negedge dmd_clk);
+            source_pause = 1'b0;
+            released = $realtime;
+            @(posedge dmd_clk);
+            @(negedge dmd_clk);
+            source_pause = 1'b1;
+
+            // The beat is looked for at falling clk edges, so the latest rising
+            // edge is either the first at or after it or the one before it.
+            waited = 0;
+            do begin
+                @(negedge clk);
+                waited++;
+            end while (beat_taken_time <= released && waited < 400);
+            if (beat_taken_time <= released) begin
+                fail({"bench error: a beat let in ", what, " was not taken"});
+                return;
+            end
+            taken = beat_taken_time;
+            first_edge = clk_rise_time;
+            first_on_axil = axil_edge;
+            if (first_edge < taken) begin
+                first_edge += clk_period_ns;
+                first_on_axil = !first_on_axil;
+            end
+
+            // The read is offered half a clk cycle after the first edge, so the
+            // next axil_clk edge is the third.
+            if (empty && first_on_axil && first_edge - taken >= SETUP_MARGIN) begin
+                if (first_edge > $realtime) begin
+                    @(negedge clk);
+                end
+                expected = axil_cycle + 1;
+                reg_read_timed(REG_STATUS, data, accepted, 1'b1);
+                if (accepted != expected) begin
+                    fail($sformatf("bench error: the STATUS read %s was accepted at axil_clk edge %0d, not %0d",
+                        what, accepted, expected));
+                end else begin
+                    judged++;
+                    if (!data[9]) begin
+                        fail($sformatf("STATUS %s: reads %h at the third clk edge after the beat taken at %0.3f ns, input_pending expected 1",
+                            what, data, taken));
+                    end
+                end
+            end
+            wait_clk(6);
+        end
+        $display("input_pending judged at the third clk edge for %0d of %0d beats %s", judged, RISE_BEATS, what);
+        if (judged < RISE_JUDGED_MIN) begin
+            fail($sformatf("bench error: input_pending judged for %0d beats %s, fewer than %0d",
+                judged, what, RISE_JUDGED_MIN));
+        end
+    endtask
+
     // RUN: ONE RATE
     // The second v3-error frame goes last, so that it queues behind the
     // first one and not behind a slow frame.
@@ -923,7 +1102,7 @@
         end
         wait_drained();
         check_counters(name);
-        reg_check(REG_STATUS, 32'd0, 32'h10F, "STATUS when idle");
+        reg_check(REG_STATUS, 32'd0, 32'h30F, "STATUS when idle");
     endtask
 
     // RUN: BACK-PRESSURE
@@ -975,8 +1154,9 @@
         // and stays there. A dmd_clk reset then drops it.
         transfer = send_frame(settings + 2, "i1o1e0");
         wait_input_stall(transfer, 0, "before the dmd_clk reset");
+        check_pending_stalled("before the dmd_clk reset");
         fork
-            pulse_reset(1, 6);
+            pulse_reset(1, 16);
             begin
                 @(negedge dmd_rst_n);
                 flush_source();
@@ -985,12 +1165,14 @@
                 end
                 input_state = INPUT_IDLE;
             end
+            check_pending_reset(1, 32'h200, "the dmd_clk reset with the FIFO full");
         join
 
         // The FIFO fills again behind the slow frame and drains once it ends.
         send_part(settings, 40, 20, 1'b0, -1, -1);
         transfer = send_frame(settings + 3, "i1o1e0");
         wait_input_stall(transfer, 20, "after the dmd_clk reset");
+        check_pending_stalled("after the dmd_clk reset");
         wait_drained();
         sink_ready_percent = 100;
         check_counters("backpressure");
@@ -1101,9 +1283,14 @@
 
         // An AXI4-Lite reset during the next frame, with a write address in
         // flight, leaves that frame's settings. A read is offered as the reset
-        // ends and must return the reset value of MAX_ITER.
+        // ends and must return the reset value of MAX_ITER. The input pauses in
+        // that frame first, so that input_pending is known to be 0 across the
+        // reset.
         transfer = send_frame(settings, "i3o2e0");
         wait_beats_taken(transfer, 100);
+        pause_source();
+        wait_clk(64);
+        reg_check(REG_STATUS, 32'h100, 32'h300, "STATUS with the input paused in a frame");
         @(posedge axil_clk);
         #(DRIVE_DELAY);
         s_axil_awaddr = REG_IRQ_ENABLE;
@@ -1120,9 +1307,11 @@
                 if (data[4:0] != 5'd10) begin
                     fail($sformatf("MAX_ITER reads %0d right after the AXI4-Lite reset", data[4:0]));
                 end
+                reg_check(REG_STATUS, 32'h100, 32'h300, "STATUS right after the AXI4-Lite reset");
             end
         join
         check_reset_values("after the AXI4-Lite reset");
+        source_pause = 1'b0;
         wait_beats_taken(transfer, 256);
         transfer = send_frame(settings + 1, "i10o1e1");
         wait_drained();
@@ -1145,7 +1334,7 @@
 
         // register file at rest
         check_reset_values("after reset");
-        reg_check(REG_STATUS, 32'd0, 32'h10F, "STATUS after reset");
+        reg_check(REG_STATUS, 32'd0, 32'h30F, "STATUS after reset");
         reg_check(REG_COUNT_CLEAR, 32'd0, '1, "COUNT_CLEAR");
         reg_check(REG_UNDEFINED, 32'd0, '1, "undefined address 0x30");
         reg_check(8'hFC, 32'd0, '1, "undefined address 0xFC");
@@ -1189,15 +1378,20 @@
         // cores idle.
         reg_write(REG_IRQ_ENABLE, 32'h7);
         write_settings(1, 1, 1'b0);
+        source_pause = 1'b1;
         first = send_frame(settings, "i1o1e0", 0);
 
+        // input_pending as single beats arrive
+        check_pending_rise("as the first frame's beats arrive");
+        source_pause = 1'b0;
+
         // CTRL.enable cleared in a frame holds it at a beat boundary
         wait_beats_taken(first, 60);
         reg_write(REG_CTRL, 32'h0);
         wait_dmd(8);
         input_blocked = 1'b1;
         wait_dmd(300);
-        reg_check(REG_STATUS, 32'h100, 32'h100, "STATUS input frame open while enable is 0");
+        reg_check(REG_STATUS, 32'h100, 32'h300, "STATUS input frame open while enable is 0");
         input_blocked = 1'b0;
         reg_write(REG_CTRL, 32'h1);
 
@@ -1280,7 +1474,7 @@
         check_counters("drop cleared");
         reg_write(REG_COUNT_CLEAR, 32'h1);
         check_counters("after COUNT_CLEAR");
-        reg_check(REG_STATUS, 32'd0, 32'h10F, "STATUS when idle");
+        reg_check(REG_STATUS, 32'd0, 32'h30F, "STATUS when idle");
     endtask
 
     // RUN: RESET OF clk
@@ -1304,13 +1498,14 @@
         end
         transfer = send_frame(settings + 1, "i1o1e0");
         wait_beats_taken(transfer, 100);
-        pause_source();
         if (sink_beat == 0) begin
             fail("bench error: no output in flight when the clk reset came");
         end
 
+        // The input keeps streaming into the reset, so beats are on their way
+        // through the FIFO when it falls.
         fork
-            pulse_reset(0, 8);
+            pulse_reset(0, 24);
             begin
                 @(negedge rst_n);
                 input_ignore = 1'b1;
@@ -1323,16 +1518,17 @@
                 expected_dropped = 0;
                 expected_parity_fails = 0;
                 expected_irq_status = 3'd0;
+
+                // The next frame is offered and tready is high as the reset ends.
+                @(posedge rst_n);
+                input_ignore = 1'b0;
+                sink_ignore = 1'b0;
+                sink_ready_percent = 100;
+                transfer = send_frame(settings + 2, "i1o1e0");
+                transfer = send_frame(settings + 3, "i1o1e0");
             end
+            check_pending_reset(0, 32'h30F, "the clk reset");
         join
-
-        // The next frame is offered and tready is high as the reset ends.
-        input_ignore = 1'b0;
-        sink_ignore = 1'b0;
-        sink_ready_percent = 100;
-        transfer = send_frame(settings + 2, "i1o1e0");
-        transfer = send_frame(settings + 3, "i1o1e0");
-        source_pause = 1'b0;
         reg_check(REG_REVISION, REVISION_VALUE, '1, "REVISION right after the clk reset");
         check_counters("right after the clk reset");
         reg_check(REG_IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE kept through the clk reset");
@@ -1356,15 +1552,16 @@
         end
         transfer = send_frame(settings + 2, "i1o1e0");
         wait_beats_taken(transfer, 100);
-        pause_source();
         if (sink_beat == 0) begin
             fail("bench error: no output in flight when the dmd_clk reset came");
         end
 
+        // The input keeps streaming into the reset, as for the clk reset.
         fork
-            pulse_reset(1, 6);
+            pulse_reset(1, 16);
             begin
                 @(negedge dmd_rst_n);
+                source_pause = 1'b1;
                 flush_source();
                 if (input_state == INPUT_FRAME) begin
                     drop_event();
@@ -1377,6 +1574,7 @@
                 @(posedge dmd_rst_n);
                 source_pause = 1'b0;
             end
+            check_pending_reset(1, 32'h200, "the dmd_clk reset");
         join
         sink_ready_percent = 60;
         wait_drained();
@@ -1426,6 +1624,7 @@
         int sustained [$];
         int measured [3];
         int stalled;
+        int pending_at;
         longint quick [3];
         longint slow [3];
         longint per_iteration;
@@ -1503,8 +1702,23 @@
         // iteration so that it ends behind frame 8.
         wait_beats_taken(sustained[7], 100);
         reg_write(REG_MAX_ITER, 32'd1);
+        wait_beats_taken(sustained[7], lib_length[transfer_frame[sustained[7]]]);
+        pause_source();
         stalled = send_frame(settings, "i1o1e0");
+
+        // The ninth frame comes in one beat at a time. When the input stalls
+        // with H beats taken, 32 of them are FIFO words and one is the beat
+        // held for the frame assembler, so input_pending must already read 1
+        // with H - 32 beats in.
+        step_stalled_frame(stalled, pending_at);
+        source_pause = 1'b0;
         wait_input_stall(stalled, 0, "behind eight frames");
+        $display("input_pending first read 1 with %0d beats of the stalled frame in", pending_at);
+        if (pending_at < 0 || pending_at > transfer_beats_taken[stalled] - 32) begin
+            fail($sformatf("input_pending read 0 with %0d of the %0d beats of the stalled frame in",
+                transfer_beats_taken[stalled] - 32, transfer_beats_taken[stalled]));
+        end
+        check_pending_stalled("behind eight frames");
 
         // STATUS is polled until the frames are out, and every core must show busy.
         busy_seen = 4'd0;
@@ -1563,7 +1777,7 @@
         end
 
         check_counters("workload");
-        reg_check(REG_STATUS, 32'd0, 32'h10F, "STATUS when idle");
+        reg_check(REG_STATUS, 32'd0, 32'h30F, "STATUS when idle");
     endtask
 
     // MAIN SEQUENCE
@@ -1599,6 +1813,9 @@
         source_beat = '0;
         source_transfer = -1;
         input_blocked = 1'b0;
+        beat_taken_time = 0.0;
+        ready_seen_time = 0.0;
+        resets_at_read = 3'b000;
         input_state = INPUT_IDLE;
         input_rate = 0;
         input_count = 0;
