--- a/rtl/bratsk_psu.v
+++ b/rtl/bratsk_psu.v
@@ -89,6 +89,7 @@
   wire        read_buffer;
   wire [6:0]  read_address;
   wire [63:0] read_data;
+  wire        read_halve;
 
   channel_input #(
     .LIST_SIZE (LIST_SIZE)
@@ -124,7 +125,8 @@
     .read_enable         (read_enable),
     .read_buffer         (read_buffer),
     .read_address        (read_address),
-    .read_data           (read_data)
+    .read_data           (read_data),
+    .read_halve          (read_halve)
   );
 
   // DECODE CORE
@@ -189,6 +191,7 @@
     .read_buffer        (read_buffer),
     .read_address       (read_address),
     .read_data          (read_data),
+    .read_halve         (read_halve),
     .pair_available     (pair_available),
     .free_pair          (free_pair),
     .record_start       (record_start),
--- a/rtl/channel_input.v
+++ b/rtl/channel_input.v
@@ -36,7 +36,8 @@
   input         read_enable,
   input         read_buffer,
   input  [6:0]  read_address,
-  output [63:0] read_data
+  output [63:0] read_data,
+  output        read_halve
 );
 
   localparam PARSE_DESCRIPTOR = 2'd0;
@@ -436,13 +437,20 @@
   assign header_rnti = header_rnti_q;
 
   // READ SELECT
+  // The halving flag is taken with every read, so that the word of each buffer
+  // is scaled by its own codeword's header, also while the other buffer waits.
   reg read_select;
+  reg read_halve_q;
 
   always @(posedge clock) begin
-    if (read_enable)
+    if (read_enable) begin
       read_select <= read_buffer;
+      read_halve_q <= hold_halve[read_buffer];
+    end
   end
 
+  assign read_halve = read_halve_q;
+
   // CHANNEL BUFFERS
   wire [63:0] buffer_data [0:1];
 
--- a/rtl/decode_core.v
+++ b/rtl/decode_core.v
@@ -42,6 +42,7 @@
   output                     read_buffer,
   output [6:0]               read_address,
   input  [63:0]              read_data,
+  input                      read_halve,
 
   // SURVIVOR RECORD
   input                      pair_available,
@@ -73,11 +74,19 @@
   genvar j;
 
   // CHANNEL WORD
-  // The channel LLRs get their own net between the buffer read data and the crossbar,
-  // where the halving of the later revision is inserted.
-  wire [47:0] channel_llr = read_data[47:0];
+  // A negative LLR gains one before the arithmetic shift, so halving rounds toward zero.
+  wire [47:0] channel_llr;
   wire [15:0] read_flags = read_data[63:48];
 
+  generate
+    for (j = 0; j < 8; j = j + 1) begin : g_halve
+      wire [5:0] llr = read_data[6*j +: 6];
+      wire [5:0] rounded = llr + {5'd0, llr[5]};
+
+      assign channel_llr[6*j +: 6] = read_halve ? {rounded[5], rounded[5:1]} : llr;
+    end
+  endgenerate
+
   // SEQUENCER
   wire       form_reads_bank;
   wire [1:0] form_parent_slice;
