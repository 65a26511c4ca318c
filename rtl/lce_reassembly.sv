// Command packet reassembly and frame events for one direction.
module lce_reassembly
  import lce_pkg::*;
#(
  parameter logic DIR = 1'b0,
  parameter int   PL_DELAY = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  pl_valid,
  input  logic        pl_tc,
  input  logic [15:0] pl_data0,
  input  logic [15:0] pl_data1,
  input  logic        pl_first,

  input  logic        verdict_valid,
  input  logic        verdict_tc,
  input  lce_flags_t  verdict_flags,
  input  logic [4:0]  verdict_fsn,
  input  logic [8:0]  verdict_length,

  input  logic        line_reset,
  input  logic        slot_free_valid,
  input  logic [2:0]  slot_free_slot,
  input  logic [47:0] timestamp,

  output logic        cmd_wr_en,
  output logic [6:0]  cmd_wr_addr,
  output logic [63:0] cmd_wr_data,
  output logic        pkt_valid,
  output lce_pkt_t    pkt,
  output logic        event_valid,
  output lce_event_t  event_data,
  output logic        cnt_cmd_lost
);

  localparam int SLOTS = 8;
  localparam int CPORTS = 32;

  // PAYLOAD ALIGNMENT
  logic [1:0]  a_valid;
  logic        a_tc;
  logic [15:0] a_data0;
  logic [15:0] a_data1;
  logic        a_first;

  if (PL_DELAY == 0) begin : g_direct
    assign a_valid = pl_valid;
    assign a_tc = pl_tc;
    assign a_data0 = pl_data0;
    assign a_data1 = pl_data1;
    assign a_first = pl_first;
  end else begin : g_delay
    logic [1:0]  valid_line [PL_DELAY];
    logic        tc_line [PL_DELAY];
    logic [32:0] data_line [PL_DELAY];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int i = 0; i < PL_DELAY; i++) begin
          valid_line[i] <= 2'b00;
        end
      end else begin
        valid_line[0] <= pl_valid;
        for (int i = 1; i < PL_DELAY; i++) begin
          valid_line[i] <= valid_line[i-1];
        end
      end
    end

    // The TC loads in every cycle, since the idle command buffer write data follows it.
    always_ff @(posedge clk) begin
      tc_line[0] <= pl_tc;
      if (!rst_n || pl_valid != 2'b00) begin
        data_line[0] <= {pl_first, pl_data0, pl_data1};
      end
      for (int i = 1; i < PL_DELAY; i++) begin
        tc_line[i] <= tc_line[i-1];
        if (!rst_n || valid_line[i-1] != 2'b00) begin
          data_line[i] <= data_line[i-1];
        end
      end
    end

    assign a_valid = valid_line[PL_DELAY-1];
    assign a_tc = tc_line[PL_DELAY-1];
    assign a_first = data_line[PL_DELAY-1][32];
    assign a_data0 = data_line[PL_DELAY-1][31:16];
    assign a_data1 = data_line[PL_DELAY-1][15:0];
  end

  // SLOT TABLE
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0] slot_tc;
  logic [4:0]       slot_cport [SLOTS];
  logic [7:0]       slot_len [SLOTS];
  logic [SLOTS-1:0] slot_trunc;
  logic [55:0]      slot_tail [SLOTS];   // bytes 0 to 6 of the last partial word

  // LOST MESSAGES
  logic [CPORTS-1:0] lost_open;
  logic [CPORTS-1:0] lost_tc;

  // SEQUENCE CONTINUITY
  logic [1:0] fsn_known;
  logic [4:0] fsn_next [2];

  // FRAME CONTEXT PER TC
  logic [1:0]  ctx_active;
  logic [1:0]  ctx_short;
  logic [1:0]  ctx_has_slot;
  logic [1:0]  ctx_lost;
  logic [1:0]  ctx_opened;            // frame opened its message
  logic [1:0]  ctx_eom;
  logic [2:0]  ctx_slot [2];
  logic [4:0]  ctx_cport [2];
  logic [6:0]  ctx_dest [2];
  logic [9:0]  ctx_base [2];          // message offset at frame start, less the header
  logic [7:0]  ctx_offset [2];
  logic [63:0] ctx_acc [2];
  logic [63:0] ctx_upiu [2];
  logic [7:0]  ctx_cdb [2];

  // WRITE STAGE INPUT
  logic        b_valid;
  logic        b_tc;
  logic        b_hdr;
  logic [31:0] b_bytes;
  logic [1:0]  b_syms;
  logic        bc_active;
  logic        bc_has_slot;
  logic        bc_first;
  logic [2:0]  bc_slot;
  logic [7:0]  o_src;

  // VERDICT SIDE
  logic        v_tc;
  logic        v_active;
  logic        v_short;
  logic        v_has_slot;
  logic        v_lost;
  logic        v_opened;
  logic        v_eom;
  logic [2:0]  v_slot;
  logic [4:0]  v_cport;
  logic [7:0]  v_slot_hot;
  logic        v_reasm;
  logic        v_ok;
  logic        v_gap;
  logic        v_broken;
  logic        v_keep;
  logic        v_keep_slot;
  logic        v_hdr_now;
  logic [9:0]  tc_sum [2];
  logic [1:0]  tc_over;
  logic [7:0]  v_sum;
  logic        v_over;
  logic [7:0]  v_len;
  logic        v_trunc;
  logic        v_lost_set;
  logic        v_lost_clear;
  logic        v_pkt;
  logic        v_flush;

  assign v_tc = verdict_tc;
  assign v_active = verdict_valid & ctx_active[v_tc];
  assign v_short = ctx_short[v_tc];
  assign v_has_slot = v_active & ctx_has_slot[v_tc];
  assign v_lost = v_active & ctx_lost[v_tc];
  assign v_opened = ctx_opened[v_tc];
  assign v_eom = ctx_eom[v_tc];
  assign v_slot = ctx_slot[v_tc];
  assign v_cport = ctx_cport[v_tc];
  assign v_slot_hot = 8'b1 << v_slot;

  assign v_reasm = v_active & v_short & (verdict_length > 9'd1);
  assign v_ok = v_reasm & verdict_flags.accepted;

  // An accepted frame whose FSN does not follow the last accepted one on its
  // TC means frames were missed, so every message open on that TC is broken.
  assign v_gap = verdict_valid & verdict_flags.accepted & fsn_known[v_tc] & (verdict_fsn != fsn_next[v_tc]);
  assign v_broken = v_gap & !v_opened;
  assign v_keep = v_ok & !v_broken;
  assign v_keep_slot = v_keep & v_has_slot;

  // A header-only frame can reach the write stage in its verdict cycle,
  // before its start offset is stored. It adds no bytes, so its slot keeps
  // the length it has and nothing is flushed.
  assign v_hdr_now = bc_active & b_hdr & (b_tc == v_tc);

  // Both TCs add in parallel, so the TC select comes after the adder
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      tc_sum[t] = ctx_base[t] + {1'b0, verdict_length};
      tc_over[t] = tc_sum[t] > 10'd128;
    end
  end

  assign v_sum = tc_sum[v_tc][7:0];
  assign v_over = !v_hdr_now & tc_over[v_tc];
  assign v_len = v_hdr_now ? o_src : (tc_over[v_tc] ? 8'd128 : v_sum);

  assign v_trunc = (!v_opened & slot_trunc[v_slot]) | v_over;
  assign v_lost_set = v_keep & v_lost & v_opened & !v_eom;
  assign v_lost_clear = v_ok & v_lost & !v_opened & (v_eom | v_broken);
  assign v_pkt = v_keep & v_eom & (v_has_slot | v_lost);
  assign v_flush = v_keep_slot & !v_hdr_now & (v_len[2:0] != 3'd0);

  // SLOT MASKS OF THIS CYCLE
  logic [SLOTS-1:0] close_mask;
  logic [SLOTS-1:0] release_mask;
  logic [SLOTS-1:0] gap_mask;
  logic [SLOTS-1:0] formatter_mask;
  logic             v_release;

  assign v_release = v_has_slot & ((!v_ok & v_opened) | (v_ok & v_broken));
  assign close_mask = (v_keep_slot & v_eom) ? v_slot_hot : '0;
  assign release_mask = v_release ? v_slot_hot : '0;
  assign formatter_mask = slot_free_valid ? (8'b1 << slot_free_slot) : '0;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      gap_mask[s] = v_gap & slot_open[s] & (slot_tc[s] == v_tc) & !(v_keep_slot & v_slot_hot[s]);
    end
  end

  // HEADER DECODE
  logic        a_hdr;
  logic [15:0] a_hdr_sym;
  logic        a_short;
  logic [4:0]  a_cport;
  logic        a_sym0_data;
  logic        a_sym1_data;
  logic        a_start;

  assign a_hdr = a_first & (|a_valid);
  assign a_hdr_sym = a_valid[0] ? a_data0 : a_data1;
  assign a_short = a_hdr_sym[15] & a_hdr_sym[7];
  assign a_cport = a_hdr_sym[6:2];
  assign a_sym0_data = a_valid[0] & !a_first;
  assign a_sym1_data = a_valid[1] & (!a_first | a_valid[0]);
  assign a_start = a_hdr & !line_reset;

  // CPORT LOOKUP
  // The lookup sees the slot and lost state after this cycle's verdict,
  // because the next frame's header can arrive in the verdict cycle.
  logic [SLOTS-1:0] match;
  logic             found;
  logic [2:0]       found_slot;
  logic             lost_hit;
  logic [SLOTS-1:0] free_now;
  logic             has_free;
  logic [2:0]       free_slot;
  logic             new_msg;
  logic             alloc;

  always_comb begin
    found_slot = 3'd0;
    for (int s = 0; s < SLOTS; s++) begin
      match[s] = slot_open[s] & (slot_cport[s] == a_cport) & !close_mask[s] & !release_mask[s] & !gap_mask[s];
      if (match[s]) begin
        found_slot = 3'(s);
      end
    end
  end

  assign found = |match;

  assign lost_hit = (v_lost_set & (v_cport == a_cport))
                  | (lost_open[a_cport] & !(v_gap & (lost_tc[a_cport] == v_tc)) & !(v_lost_clear & (v_cport == a_cport)));

  // Slots released by this cycle's verdict can be taken from the next cycle
  assign free_now = ~slot_busy | formatter_mask;

  always_comb begin
    free_slot = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free_now[s]) begin
        free_slot = 3'(s);
      end
    end
  end

  assign has_free = |free_now;
  assign new_msg = a_short & !found & !lost_hit;
  assign alloc = a_start & new_msg & has_free;

  // WRITE STAGE INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= |a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_tc <= a_tc;
    b_hdr <= a_hdr;
    b_syms <= {1'b0, a_sym0_data} + {1'b0, a_sym1_data};
  end

  // The bytes are merged only where b_syms places them.
  always_ff @(posedge clk) begin
    if (a_valid != 2'b00) begin
      b_bytes <= {a_sym0_data ? a_data0 : a_data1, a_data1};
    end
  end

  // WRITE STAGE
  logic [63:0] acc_src;
  logic [63:0] upiu_src;
  logic [7:0]  cdb_src;
  logic [2:0]  p;
  logic [3:0]  n;
  logic [3:0]  fill;
  logic        room;
  logic [7:0]  rot [8];
  logic [63:0] rotated;
  logic [63:0] merged;
  logic [7:0]  in_word;
  logic        complete;
  logic        spill;
  logic [63:0] acc_new;
  logic [7:0]  offset_new;
  logic [63:0] upiu_new;
  logic [7:0]  cdb_new;
  logic        live_we;
  logic [6:0]  live_addr;

  assign bc_active = b_valid & ctx_active[b_tc];
  assign bc_has_slot = ctx_has_slot[b_tc];
  assign bc_first = ctx_opened[b_tc];
  assign bc_slot = ctx_slot[b_tc];

  assign o_src = !b_hdr ? ctx_offset[b_tc] : ((bc_has_slot & !bc_first) ? slot_len[bc_slot] : 8'd0);
  assign acc_src = b_hdr ? {slot_tail[bc_slot], 8'h00} : ctx_acc[b_tc];
  assign upiu_src = b_hdr ? 64'd0 : ctx_upiu[b_tc];
  assign cdb_src = b_hdr ? 8'd0 : ctx_cdb[b_tc];

  assign room = !o_src[7];
  assign p = o_src[2:0];
  assign n = room ? {1'b0, b_syms, 1'b0} : 4'd0;
  assign fill = {1'b0, p} + n;

  // The four new bytes repeat every four positions, so a rotation by the
  // low two offset bits places them for any offset.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      case (2'(j - int'(p[1:0])))
        2'd0: rot[j] = b_bytes[31:24];
        2'd1: rot[j] = b_bytes[23:16];
        2'd2: rot[j] = b_bytes[15:8];
        default: rot[j] = b_bytes[7:0];
      endcase
      in_word[j] = (4'(j) >= {1'b0, p}) & (4'(j) < fill);
      rotated[63-8*j -: 8] = rot[j];
      merged[63-8*j -: 8] = in_word[j] ? rot[j] : acc_src[63-8*j -: 8];
    end
  end

  assign complete = fill[3];
  assign spill = fill > 4'd8;
  assign acc_new = spill ? rotated : merged;
  assign offset_new = o_src + {4'd0, n};
  assign live_we = bc_active & ctx_short[b_tc] & bc_has_slot & complete;
  assign live_addr = {bc_slot, o_src[6:3]};

  // UPIU FIELDS
  always_comb begin
    upiu_new = upiu_src;
    for (int j = 0; j < 8; j++) begin
      if (bc_first & (o_src[7:3] == 5'd0) & in_word[j]) begin
        upiu_new[63-8*j -: 8] = rot[j];
      end
    end
  end

  assign cdb_new = (bc_first & (n != 4'd0) & (((o_src[7:3] == 5'd2) & (p == 3'd0)) | ((o_src[7:3] == 5'd1) & spill))) ? rot[0] : cdb_src;

  // NEXT CONTEXT DATA
  logic [63:0] acc_next [2];
  logic [63:0] upiu_next [2];
  logic [7:0]  cdb_next [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      acc_next[t] = ctx_acc[t];
      upiu_next[t] = ctx_upiu[t];
      cdb_next[t] = ctx_cdb[t];
      if (bc_active & (b_tc == 1'(t))) begin
        acc_next[t] = acc_new;
        upiu_next[t] = upiu_new;
        cdb_next[t] = cdb_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      ctx_acc[t] <= acc_next[t];
      ctx_upiu[t] <= upiu_next[t];
      ctx_cdb[t] <= cdb_next[t];
    end
    if (bc_active) begin
      ctx_offset[b_tc] <= offset_new;
    end
    if (bc_active & b_hdr) begin
      ctx_base[b_tc] <= {2'b00, o_src} - 10'd2;
    end
  end

  // FRAME CONTEXT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_active <= 2'b00;
    end else if (line_reset) begin
      ctx_active <= 2'b00;
    end else begin
      if (verdict_valid) begin
        ctx_active[v_tc] <= 1'b0;
      end
      if (a_start) begin
        ctx_active[a_tc] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_start) begin
      ctx_short[a_tc] <= a_short;
      ctx_has_slot[a_tc] <= a_short & (found | (new_msg & has_free));
      ctx_lost[a_tc] <= a_short & !found & (lost_hit | !has_free);
      ctx_opened[a_tc] <= new_msg;
      ctx_eom[a_tc] <= a_hdr_sym[0];
      ctx_slot[a_tc] <= found ? found_slot : free_slot;
      ctx_cport[a_tc] <= a_cport;
      ctx_dest[a_tc] <= a_hdr_sym[14:8];
    end
  end

  // SLOT TABLE UPDATE
  // Length and tail are written for every accepted segment. A segment that
  // continues a broken message releases its slot, so its values go unused.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_open <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (release_mask[s] | gap_mask[s] | formatter_mask[s] | (line_reset & slot_open[s] & !close_mask[s])) begin
          slot_busy[s] <= 1'b0;
        end
        if (release_mask[s] | gap_mask[s] | close_mask[s] | line_reset) begin
          slot_open[s] <= 1'b0;
        end
        if (alloc & (free_slot == 3'(s))) begin
          slot_busy[s] <= 1'b1;
          slot_open[s] <= 1'b1;
        end
      end
    end
  end

  // The tags go into the first free slot on every header, because a slot
  // that stays free ignores them. This keeps the lookup off their enables.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (a_start & has_free & (free_slot == 3'(s))) begin
        slot_tc[s] <= a_tc;
        slot_cport[s] <= a_cport;
      end
      if (v_ok & v_has_slot & v_slot_hot[s]) begin
        slot_len[s] <= v_len;
        slot_trunc[s] <= v_trunc;
        slot_tail[s] <= acc_next[v_tc][63:8];
      end
    end
  end

  // LOST MESSAGE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_open <= '0;
    end else if (line_reset) begin
      lost_open <= '0;
    end else begin
      for (int c = 0; c < CPORTS; c++) begin
        if (v_gap & (lost_tc[c] == v_tc)) begin
          lost_open[c] <= 1'b0;
        end
        if (v_lost_clear & (v_cport == 5'(c))) begin
          lost_open[c] <= 1'b0;
        end
        if (v_lost_set & (v_cport == 5'(c))) begin
          lost_open[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (v_lost_set) begin
      lost_tc[v_cport] <= v_tc;
    end
  end

  // SEQUENCE TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fsn_known <= 2'b00;
    end else if (line_reset) begin
      fsn_known <= 2'b00;
    end else if (verdict_valid & verdict_flags.accepted) begin
      fsn_known[v_tc] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid & verdict_flags.accepted) begin
      fsn_next[v_tc] <= verdict_fsn + 5'd1;
    end
  end

  // COMMAND BUFFER PORT
  // The last partial word is written at the verdict. When the frame's last
  // pair completes a word in the same cycle, that word goes first and the
  // partial word follows one cycle later, when the pair after an EOF pair
  // carries no payload.
  logic       flush_late;
  logic       flush_late_tc;
  logic [6:0] flush_late_addr;
  logic       flush_now;

  assign flush_now = v_flush & !live_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_late <= 1'b0;
    end else begin
      flush_late <= v_flush & live_we;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      flush_late_tc <= v_tc;
      flush_late_addr <= {v_slot, v_len[6:3]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_wr_en <= 1'b0;
    end else begin
      cmd_wr_en <= flush_late | flush_now | live_we;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_late) begin
      cmd_wr_addr <= flush_late_addr;
      cmd_wr_data <= ctx_acc[flush_late_tc];
    end else if (flush_now) begin
      cmd_wr_addr <= {v_slot, v_len[6:3]};
      cmd_wr_data <= acc_next[v_tc];
    end else begin
      cmd_wr_addr <= live_addr;
      cmd_wr_data <= merged;
    end
  end

  // PACKET OUT
  // A packet whose last word is written late is handed over with that write.
  logic pkt_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_late <= 1'b0;
      pkt_valid <= 1'b0;
      cnt_cmd_lost <= 1'b0;
    end else begin
      pkt_late <= v_pkt & v_flush & live_we;
      pkt_valid <= (v_pkt & !(v_flush & live_we)) | pkt_late;
      cnt_cmd_lost <= v_pkt & v_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (v_pkt) begin
      pkt.slot <= v_lost ? 3'd0 : v_slot;
      pkt.cport <= v_cport;
      pkt.length <= v_lost ? 8'd0 : v_len;
      pkt.lost <= v_lost;
      pkt.truncated <= !v_lost & v_trunc;
      pkt.timestamp <= timestamp;
    end
  end

  // FRAME EVENT
  logic        e_first;
  lce_event_t  e_next;

  // Message fields only for a segment taken into a message. A rejected
  // frame and an accepted one that continues a message broken by a sequence
  // gap carry none.
  assign e_first = v_keep & v_opened;

  always_comb begin
    e_next = '0;
    e_next[3:0] = EV_FRAME;
    e_next[4] = DIR;
    e_next[5] = v_tc;
    e_next[10:6] = verdict_fsn;
    e_next[18:11] = verdict_flags;
    e_next[19] = e_first;
    e_next[20] = v_keep & v_eom;
    e_next[25:21] = v_keep ? v_cport : 5'd0;
    e_next[32:26] = v_keep ? ctx_dest[v_tc] : 7'd0;
    e_next[41:33] = verdict_length;
    e_next[42] = v_keep;
    for (int k = 0; k < 8; k++) begin
      if (e_first & (verdict_length > 9'(k + 2))) begin
        e_next[111-8*k -: 8] = upiu_next[v_tc][63-8*k -: 8];
      end
    end
    if (e_first & (verdict_length > 9'd18)) begin
      e_next[119:112] = cdb_next[v_tc];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= verdict_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      event_data <= e_next;
    end
  end

endmodule
