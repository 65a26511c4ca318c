--- a/rtl/lce_dl_decoder.sv
+++ b/rtl/lce_dl_decoder.sv
@@ -645,16 +645,23 @@
   logic        s3_valid;
 
   logic        rd_req;
+  logic        rd_tc;
+  logic [4:0]  rd_fsn;
   logic [4:0]  rd_addr;
+  logic        rd_replay;
   logic        rd_allowed;
   logic        rd_issue;
   logic        retire;
 
-  assign rd_req = in_valid && (info0.eof || info1.eof);
-  assign rd_addr = info0.eof ? {info0.tc, info0.eof_fsn[3:0]} : {info1.tc, info1.eof_fsn[3:0]};
+  // Only a replay reads at EOF. A frame whose reference is still in flight gets it from that
+  // frame's verdict write, so the port serves one access per frame.
+  assign rd_req = in_valid && (info0.eof || info1.eof) && rd_replay;
+  assign rd_tc = info0.eof ? info0.tc : info1.tc;
+  assign rd_fsn = info0.eof ? info0.eof_fsn : info1.eof_fsn;
+  assign rd_addr = {rd_tc, rd_fsn[3:0]};
 
-  // A read waits for no write, except when a full buffer could be handed a third entry.
-  assign rd_allowed = !(wb_valid[0] && wb_valid[1] && s3_valid);
+  // A read waits only when a verdict write meets a full buffer.
+  assign rd_allowed = !(wb_valid[0] && wb_valid[1] && wb_enter);
   assign rd_issue = rd_req && rd_allowed;
   assign retire = !rd_issue && wb_valid[0];
 
@@ -964,6 +971,12 @@
   logic        seq_sync [2];
   logic        seq_window [2];
 
+  // Replay at EOF, against the expected FSN before the verdicts still in flight
+  logic [4:0]  rd_behind;
+
+  assign rd_behind = seq_e[rd_tc] - rd_fsn;
+  assign rd_replay = seq_sync[rd_tc] && rd_behind >= 5'd1 && rd_behind <= 5'd16;
+
   // Entry state per history index: the SRAM is not reset, so valid says what it holds.
   logic [31:0] ent_valid;
   logic [31:0] ent_fsn4;
