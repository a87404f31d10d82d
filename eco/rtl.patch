--- a/rtl/itx_packet_builder.sv
+++ b/rtl/itx_packet_builder.sv
@@ -250,11 +250,19 @@
 
   assign data_length = {4'd0, payload_quadlets, 2'b00} + 16'd8;
 
+  // An AM824 packet (FMT 0x10) that carries no data block is a NO-DATA packet, whose FDF is 0xFF
+  // (IEC 61883-6, Audio and Music Data Transmission Protocol). Every other packet carries the
+  // context's FDF. Releases up to 1.2 sent the context's FDF in every packet.
+  localparam logic [5:0] FMT_AM824 = 6'h10;
+  logic [7:0] cip1_fdf;
+
+  assign cip1_fdf = (packet_fmt == FMT_AM824 && block_count == 8'd0) ? 8'hFF : packet_fdf;
+
   always_ff @(posedge clk) begin
     if (state == BUILD_HEADER) begin
       header_word <= {data_length, 2'b01, packet_channel, TCODE_ISOCHRONOUS, packet_sy};
       cip0_word <= {2'b00, packet_sid, packet_dbs, packet_fn, packet_qpc, packet_sph, 2'b00, packet_dbc};
-      cip1_word <= {2'b10, packet_fmt, packet_fdf, syt_value};
+      cip1_word <= {2'b10, packet_fmt, cip1_fdf, syt_value};
     end
   end
 
