--- a/rtl/lce_dl_decoder.sv
+++ b/rtl/lce_dl_decoder.sv
@@ -653,9 +653,11 @@
   logic        rd_issue;
   logic        retire;
 
-  // Only a replay reads at EOF. A frame whose reference is still in flight gets it from that
-  // frame's verdict write, so the port serves one access per frame.
-  assign rd_req = in_valid && (info0.eof || info1.eof) && rd_replay;
+  // A replay reads at EOF, and so does any other frame while the write buffer is empty, since a
+  // peer AFC before its verdict can still make it a replay. No retire is pending then, so the
+  // extra read displaces nothing. A frame whose reference is still in flight gets it from that
+  // frame's verdict write.
+  assign rd_req = in_valid && (info0.eof || info1.eof) && (rd_replay || !wb_valid[0]);
   assign rd_tc = info0.eof ? info0.tc : info1.tc;
   assign rd_fsn = info0.eof ? info0.eof_fsn : info1.eof_fsn;
   assign rd_addr = {rd_tc, rd_fsn[3:0]};
