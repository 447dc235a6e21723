diff -ru a/rtl/ldpc_input_fifo.sv b/rtl/ldpc_input_fifo.sv
--- a/rtl/ldpc_input_fifo.sv
+++ b/rtl/ldpc_input_fifo.sv
@@ -21,7 +21,8 @@
   output logic [31:0] beat_data,
   output logic [2:0]  beat_user,
   output logic        beat_last,
-  output logic        flush            // contents are being discarded
+  output logic        flush,           // contents are being discarded
+  output logic        input_pending    // a beat waits on the read side
 );
 
   localparam int DEPTH = 1 << ADDRESS_BITS;
@@ -224,6 +225,10 @@
 
   assign flush = read_flush;
 
+  // The write pointer keeps its value through a dmd_clk reset, so the
+  // comparison is masked while the flush runs.
+  assign input_pending = !read_flush && (!read_empty || beat_valid);
+
   // The pointer and output are cleared on the edge that raises the flush, so no
   // beat is offered while it is high.
   assign read_clear = read_pending || request_at_read;
diff -ru a/rtl/ldpc_register_file.sv b/rtl/ldpc_register_file.sv
--- a/rtl/ldpc_register_file.sv
+++ b/rtl/ldpc_register_file.sv
@@ -44,7 +44,8 @@
   input  logic [31:0] parity_fails,
   input  logic [2:0]  irq_status,
   input  logic [3:0]  core_busy,
-  input  logic        frame_open
+  input  logic        frame_open,
+  input  logic        input_pending
 );
 
   localparam logic [5:0] ADDRESS_ID = 6'h00;
@@ -62,9 +63,9 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
 
-  // Release 1.1
+  // Release 1.2
   localparam logic [7:0] REVISION_MAJOR = 8'd1;
-  localparam logic [7:0] REVISION_MINOR = 8'd1;
+  localparam logic [7:0] REVISION_MINOR = 8'd2;
   localparam logic [15:0] REVISION_VALUE = {REVISION_MAJOR, REVISION_MINOR};
 
   logic        write_address_held;
@@ -191,7 +192,7 @@
       ADDRESS_FRAMES_DONE:    read_value = frames_done;
       ADDRESS_FRAMES_DROPPED: read_value = frames_dropped;
       ADDRESS_PARITY_FAILS:   read_value = parity_fails;
-      ADDRESS_STATUS:         read_value = {23'd0, frame_open, 4'd0, core_busy};
+      ADDRESS_STATUS:         read_value = {22'd0, input_pending, frame_open, 4'd0, core_busy};
       ADDRESS_REVISION:       read_value = {16'd0, revision};
       default:                read_value = '0;
     endcase
diff -ru a/rtl/ldpc_top.sv b/rtl/ldpc_top.sv
--- a/rtl/ldpc_top.sv
+++ b/rtl/ldpc_top.sv
@@ -103,6 +103,7 @@
   logic [31:0] parity_fails;
   logic [2:0]  irq_status;
   logic        frame_open;
+  logic        input_pending;
 
   logic [CORES-1:0] status_free;
   logic [CORES-1:0] status_busy;
@@ -140,7 +141,8 @@
     .parity_fails  (parity_fails),
     .irq_status    (irq_status),
     .core_busy     (status_busy),
-    .frame_open    (frame_open)
+    .frame_open    (frame_open),
+    .input_pending (input_pending)
   );
 
   // INPUT FIFO
@@ -168,7 +170,8 @@
     .beat_data          (beat_data),
     .beat_user          (beat_user),
     .beat_last          (beat_last),
-    .flush              (flush)
+    .flush              (flush),
+    .input_pending      (input_pending)
   );
 
   // FRAME ASSEMBLER
