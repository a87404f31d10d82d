diff --git a/model/piombino_model.sv b/model/piombino_model.sv
index 5df9882..c5132a7 100644
--- a/model/piombino_model.sv
+++ b/model/piombino_model.sv
@@ -463,6 +463,19 @@ package piombino_model;
     return entry;
   endfunction
 
+  // TRANSMIT FDF
+  localparam logic [5:0] FMT_AM824 = 6'h10;
+  localparam logic [7:0] FDF_NO_DATA = 8'hFF;
+
+  // An AM824 packet without a data block is a NO-DATA packet (IEC 61883-6, Audio and Music Data
+  // Transmission Protocol) and carries FDF 0xFF from release 1.3. Every other packet carries the
+  // context's FDF.
+  function automatic logic [7:0] transmit_fdf(logic [5:0] fmt, logic [7:0] fdf, int unsigned blocks);
+    if (fmt == FMT_AM824 && blocks == 0)
+      return FDF_NO_DATA;
+    return fdf;
+  endfunction
+
   // TRANSMIT SYT
 
   // SYT of a transmitted packet: the first block i with (dbc + i) a multiple
@@ -484,6 +497,7 @@ package piombino_model;
                                                       logic [15:0] transfer_delay);
     cip_t cip;
     cip = settings;
+    cip.fdf = transmit_fdf(settings.fmt, settings.fdf, arrival.size());
     cip.syt = transmit_syt(settings.dbc, arrival, syt_interval_log2, transfer_delay);
     return cip_payload(cip, blocks);
   endfunction
diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index f82e6b3..539baaa 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -249,6 +249,10 @@ package piombino_bench;
     return int'(piombino_model::syt_to_ticks(syt));
   endfunction
 
+  function automatic int transmit_fdf(context_t c, int blocks);
+    return int'(piombino_model::transmit_fdf(6'(c.fmt), 8'(c.fdf), blocks));
+  endfunction
+
   // BUS PACKET
   class bus_packet;
     octet_t bytes[$];
diff --git a/tb/piombino_tb.sv b/tb/piombino_tb.sv
index 5508828..dc9051a 100644
--- a/tb/piombino_tb.sv
+++ b/tb/piombino_tb.sv
@@ -305,12 +305,14 @@ module piombino_tb;
     quadlet_t q0;
     quadlet_t cip0;
     quadlet_t cip1;
+    int blocks;
     q0 = packet.quadlet(0);
     cip0 = packet.quadlet(2);
     cip1 = packet.quadlet(3);
+    blocks = c.dbs > 0 ? ((int'(q0[31:16]) + 3) / 4 - 2) / c.dbs : 0;
     return int'(q0[3:0]) == c.sy && packet.speed == c.speed && int'(cip0[29:24]) == c.sid
            && int'(cip0[15:14]) == c.fn && int'(cip0[13:11]) == c.qpc && cip0[10] == c.sph
-           && int'(cip1[29:24]) == c.fmt && int'(cip1[23:16]) == c.fdf;
+           && int'(cip1[29:24]) == c.fmt && int'(cip1[23:16]) == transmit_fdf(c, blocks);
   endfunction
 
   // TRANSMIT SCOREBOARD
@@ -334,6 +336,18 @@ module piombino_tb;
   int tx_block_limit[32];
   realtime tx_last_start[32];
 
+  // PACKET RECORDS
+  typedef struct {
+    realtime start_time;
+    int dbc;
+    int blocks;
+    quadlet_t cip1;
+    int anchor;                        // sequence number of the SYT block, else -1
+    int syt_offset;                    // SYT against arrival plus TRANSFER_DELAY, in ticks
+  } tx_record_t;
+  tx_record_t tx_records[32][$];
+  bit tx_recording[32];
+
   function automatic bit block_sent(int ctx, int seq);
     longint key;
     key = (longint'(ctx) << 32) | longint'(seq);
@@ -437,13 +451,16 @@ module piombino_tb;
     if (cip0[31:30] != 2'b00 || int'(cip0[29:24]) != c.sid || int'(cip0[23:16]) != c.dbs
         || int'(cip0[15:14]) != c.fn || int'(cip0[13:11]) != c.qpc || cip0[10] != c.sph || cip0[9:8] != 2'b00)
       fail($sformatf("context %0d: CIP0 %08h does not match the context", n, cip0));
-    if (cip1[31:30] != 2'b10 || int'(cip1[29:24]) != c.fmt || int'(cip1[23:16]) != c.fdf)
+    if (cip1[31:30] != 2'b10 || int'(cip1[29:24]) != c.fmt)
       fail($sformatf("context %0d: CIP1 %08h does not match the context", n, cip1));
     if ((words - 2) % c.dbs != 0) begin
       fail($sformatf("context %0d: %0d data quadlets is not whole blocks of %0d", n, words - 2, c.dbs));
       return;
     end
     blocks = (words - 2) / c.dbs;
+    if (int'(cip1[23:16]) != transmit_fdf(c, blocks))
+      fail($sformatf("context %0d: CIP1 %08h with %0d blocks, expected FDF %02h", n, cip1, blocks,
+                     transmit_fdf(c, blocks)));
     if (blocks > c.max_blocks)
       fail($sformatf("context %0d: %0d blocks above MAX_BLOCKS %0d", n, blocks, c.max_blocks));
     dbc = int'(cip0[7:0]);
@@ -520,6 +537,17 @@ module piombino_tb;
                        syt_reference));
       end
     end
+
+    if (tx_recording[n]) begin
+      tx_record_t record;
+      record.start_time = packet.start_time;
+      record.dbc = dbc;
+      record.blocks = blocks;
+      record.cip1 = cip1;
+      record.anchor = anchor;
+      record.syt_offset = difference;
+      tx_records[n].push_back(record);
+    end
   endtask
 
   // RECEIVE GENERATOR AND SCOREBOARD
@@ -986,6 +1014,8 @@ module piombino_tb;
       reconfigure_open[n] = 0;
       dbc_written[n] = -1;
       disable_grace[n] = 0;
+      tx_recording[n] = 0;
+      tx_records[n].delete();
     end
     syt_reference_valid = 0;
     phy.iso_queue = {};
diff --git a/tb/piombino_tests.svh b/tb/piombino_tests.svh
index 0381db8..f78f2d4 100644
--- a/tb/piombino_tests.svh
+++ b/tb/piombino_tests.svh
@@ -1279,13 +1279,194 @@
     dbc_written[n] = -1;
   endtask
 
+  // NO-DATA PACKETS
+  // Contexts 4 and 5 are AM824 without a block to send (case a, context 5 through MAX_BLOCKS 0), context 6 is
+  // AM824 with 1 to 128 blocks (case b), and contexts 7 to 12 carry the six FMT codes one bit away from 0x10
+  // (case c). Every power-of-two block count and these codes catch a NO-DATA decision that ignores one bit.
+  localparam int NO_DATA_FIRST = 4;
+  localparam int NO_DATA_LAST = 12;
+  localparam int NO_DATA_MINIMUM = 4;
+
+  task automatic push_tx_blocks(int n, int count);
+    tx_block_interval_ns[n] = 200.0;
+    tx_next_due[n] = $realtime;
+    tx_block_limit[n] = count;
+  endtask
+
+  task automatic wait_tx_packet(int n, string what);
+    int packets_before;
+    realtime begin_time;
+    packets_before = tx_packets[n];
+    begin_time = $realtime;
+    while (tx_packets[n] == packets_before && $realtime - begin_time < 2.0 * CYCLE_NS)
+      wait_cycles(16);
+    if (tx_packets[n] == packets_before)
+      fail($sformatf("%s: context %0d sent no packet in two cycles", what, n));
+  endtask
+
+  task automatic no_data_packets();
+    int fmt_codes[6] = '{6'h00, 6'h11, 6'h12, 6'h14, 6'h18, 6'h30};
+    int fdf_codes[6] = '{8'h5A, 8'h96, 8'h69, 8'h0F, 8'hF0, 8'h33};
+    context_t c;
+    tx_record_t record;
+    logic [31:0] status;
+    bit sizes_seen[int];
+    int no_data[32];
+    int after_data;
+    int anchored;
+    int unanchored;
+    int next_dbc;
+    int fdf;
+    int syt;
+    string where;
+
+    // SETUP
+    for (int n = NO_DATA_FIRST; n <= NO_DATA_LAST; n++) begin
+      c = tx_context(n);
+      c.bank = 2;
+      c.enable = 1'b1;
+      case (n)
+        4: begin
+          c.fdf = 8'h3C;
+          c.base = 0;
+          c.size = 144;
+        end
+        5: begin
+          c.fdf = 8'hC3;
+          c.base = 160;
+          c.size = 90;
+          c.max_blocks = 0;
+        end
+        6: begin
+          c.fdf = 8'hA5;
+          c.bank = 3;
+          c.base = 0;
+          c.size = 400;
+          c.dbs = 1;
+          c.dbc = 3;
+          c.syt_log2 = 2;
+          c.max_blocks = 200;
+        end
+        default: begin
+          c.fmt = fmt_codes[n - 7];
+          c.fdf = fdf_codes[n - 7];
+          c.base = 256 + 40 * (n - 7);
+          c.size = 36;
+        end
+      endcase
+      configure_context(n, c);
+      tx_recording[n] = 1;
+    end
+
+    // TRAFFIC
+    for (int step = 0; step < 8; step++) begin
+      wait_tx_packet(6, "no-data case b");
+      push_tx_blocks(6, 1 << step);
+      if (step == 0) begin
+        push_tx_blocks(4, 3);
+        push_tx_blocks(5, 2);
+      end
+      if (step == 4)
+        push_tx_blocks(4, 2);
+    end
+    wait_tx_packet(6, "no-data case b");
+    wait_tx_packet(6, "no-data case b");
+    read_context_status(5, status);
+    if (status[31:24] != 2)
+      fail($sformatf("no-data case a: context 5 holds %0d blocks with MAX_BLOCKS 0, expected 2", status[31:24]));
+    for (int n = NO_DATA_FIRST; n <= NO_DATA_LAST; n++) begin
+      tx_recording[n] = 0;
+      disable_grace[n] = 1;
+      enable_context(n, 0);
+    end
+
+    // CASE CHECKS
+    after_data = 0;
+    anchored = 0;
+    unanchored = 0;
+    for (int n = NO_DATA_FIRST; n <= NO_DATA_LAST; n++) begin
+      no_data[n] = 0;
+      next_dbc = contexts[n].dbc;
+      foreach (tx_records[n][index]) begin
+        record = tx_records[n][index];
+        fdf = int'(record.cip1[23:16]);
+        syt = int'(record.cip1[15:0]);
+        where = $sformatf("no-data: context %0d packet %0d (FMT %02h, %0d blocks, CIP1 %08h)", n, index,
+                          contexts[n].fmt, record.blocks, record.cip1);
+        if (record.dbc != next_dbc)
+          fail($sformatf("%s: DBC %0d, expected %0d from the packet before", where, record.dbc, next_dbc));
+        next_dbc = (record.dbc + record.blocks) % 256;
+
+        // case c
+        if (n >= 7) begin
+          if (record.blocks != 0 || fdf != contexts[n].fdf || syt != 16'hFFFF)
+            fail($sformatf("%s: expected no block, FDF %02h and SYT FFFF", where, contexts[n].fdf));
+          else
+            no_data[n]++;
+          continue;
+        end
+
+        // case a
+        if (record.blocks == 0) begin
+          if (fdf != 8'hFF || syt != 16'hFFFF)
+            fail($sformatf("%s: expected FDF FF and SYT FFFF", where));
+          else if (index > 0 && (n != 5 || block_done_before(5, 1, record.start_time)))
+            no_data[n]++;
+          if (n == 4 && index > 0 && tx_records[n][index - 1].blocks > 0)
+            after_data++;
+          continue;
+        end
+        if (n == 5)
+          fail($sformatf("%s: blocks sent with MAX_BLOCKS 0", where));
+        else if (fdf != contexts[n].fdf)
+          fail($sformatf("%s: expected FDF %02h", where, contexts[n].fdf));
+
+        // case b
+        if (n == 6) begin
+          sizes_seen[record.blocks] = 1;
+          if (record.anchor < 0) begin
+            unanchored++;
+            if (syt != 16'hFFFF)
+              fail($sformatf("%s: DBC %0d has no SYT block, expected SYT FFFF", where, record.dbc));
+          end else begin
+            anchored++;
+            if (syt == 16'hFFFF || !syt_reference_valid || record.syt_offset < syt_reference - 3
+                || record.syt_offset > syt_reference + 3)
+              fail($sformatf("%s: SYT %0d ticks from arrival plus TRANSFER_DELAY", where, record.syt_offset));
+          end
+        end
+      end
+    end
+
+    // CASES SEEN
+    for (int n = NO_DATA_FIRST; n <= NO_DATA_LAST; n++)
+      if (n != 6 && no_data[n] < NO_DATA_MINIMUM)
+        fail($sformatf("no-data case %s: context %0d sent %0d checked packets, expected at least %0d",
+                       n >= 7 ? "c" : "a", n, no_data[n], NO_DATA_MINIMUM));
+    if (after_data == 0)
+      fail("no-data case a: context 4 sent no packet without a block right after one with blocks");
+    for (int step = 0; step < 8; step++)
+      if (!sizes_seen.exists(1 << step))
+        fail($sformatf("no-data case b: no packet of %0d blocks", 1 << step));
+    if (anchored == 0 || unanchored == 0)
+      fail($sformatf("no-data case b: %0d packets with an SYT block and %0d without", anchored, unanchored));
+    note($sformatf("contexts: %0d and %0d NO-DATA packets, %0d packets of 1 to 128 blocks, %0d to %0d per other FMT",
+                   no_data[4], no_data[5], anchored + unanchored, no_data[7], no_data[12]));
+
+    wait_cycle_starts(2);
+    for (int n = NO_DATA_FIRST; n <= NO_DATA_LAST; n++)
+      disable_grace[n] = 0;
+    stop_streams();
+  endtask
+
   task automatic test_contexts();
     context_t c;
     realtime boundary;
     int previous[32];
     logic [31:0] status;
     int first_new;
-    watchdog_ns = 7000000.0;
+    watchdog_ns = 9000000.0;
+    note("contexts: FDF 0xFF in AM824 packets without a block, the context's FDF in every other packet");
     note("contexts: DBC written around the start of a round, the host value is never lost (host write wins)");
     note("contexts: control, CIP0 and CIP1 rewritten while enabled, each taking effect at the next packet");
     note("contexts: a context disabled during its packet ends that packet and stops, the others keep every cycle");
@@ -1293,6 +1474,7 @@
     chip_reset(200.0);
     wait_cycles(4);
     link_up(0);
+    no_data_packets();
     for (int n = 0; n < 4; n++) begin
       c = tx_context(n);
       c.enable = 1'b1;
