// Record engine of one direction: frame and command packet records from their buffers.
module lce_fmt_engine
  import lce_pkg::*;
#(
  parameter bit DIR = 1'b0            // 0 dn, 1 up
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,      // capture of this direction and trace enable

  input  logic             desc_valid,
  input  lce_desc_t        desc,
  output logic             desc_drop,   // descriptor queue was full
  output logic [1:0][7:0] fb_consumed, // per TC, oldest word still needed
  output logic             desc_room,   // descriptor queue has room for frames in flight

  input  logic [1:0]       fb_wr_en,
  output logic [1:0]       fb_rd_en,
  output logic [7:0]       fb_rd_addr,
  input  logic [1:0][63:0] fb_rdata,

  input  logic             pkt_valid,
  input  lce_pkt_t         pkt,
  output logic             pkt_drop,    // lost packet with no room for its record
  output logic             slot_free_valid,
  output logic [2:0]       slot_free,

  input  logic             cmd_wr_en,
  output logic             cmd_rd_en,
  output logic [6:0]       cmd_rd_addr,
  input  logic [63:0]      cmd_rdata,

  output logic             burst_req,   // header ready, rest of the burst staged
  input  logic             frames_open, // frames may start
  output logic             rec_valid,
  output logic [127:0]     rec_data,
  output logic             rec_last,
  input  logic             rec_accept
);

  localparam int DESC_DEPTH = 32;     // frames that wait while the trace queue drains
  localparam int PKT_DEPTH = 8;       // one entry per command buffer slot
  localparam int WORDS = 8;           // staged payload words
  localparam int DESC_ROOM = 27;      // 3 frames between SOF and verdict, plus the registered room
  localparam int ITEMS = 2;           // items chosen ahead of the one being sent, a power of two
  localparam int DESC_BITS = $clog2(DESC_DEPTH);
  localparam int ITEM_BITS = $clog2(ITEMS);

  localparam logic [1:0] KIND_FRAME = 2'd0;
  localparam logic [1:0] KIND_PKT = 2'd1;
  localparam logic [1:0] KIND_LOST = 2'd2;

  // DESCRIPTOR QUEUE
  // The sender copies a frame's header into its own registers and moves the
  // read pointer on, so the fetch finds the next frame at the head. The
  // count keeps the frame until its records have left.
  lce_desc_t [DESC_DEPTH-1:0] desc_mem;
  logic [DESC_BITS-1:0] desc_wr_ptr;
  logic [DESC_BITS-1:0] desc_rd_ptr;
  logic [DESC_BITS:0]   desc_count;
  logic       desc_push;
  logic       desc_load;
  logic       desc_pop;
  lce_desc_t  desc_head;

  assign desc_push = desc_valid & (desc_count != (DESC_BITS+1)'(DESC_DEPTH));
  assign desc_drop = desc_valid & (desc_count == (DESC_BITS+1)'(DESC_DEPTH));
  assign desc_head = desc_mem[desc_rd_ptr];

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_mem[desc_wr_ptr] <= desc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_wr_ptr <= '0;
      desc_rd_ptr <= '0;
      desc_count <= '0;
    end else begin
      if (desc_push) begin
        desc_wr_ptr <= desc_wr_ptr + 1'b1;
      end
      if (desc_load) begin
        desc_rd_ptr <= desc_rd_ptr + 1'b1;
      end
      desc_count <= desc_count + (DESC_BITS+1)'(desc_push) - (DESC_BITS+1)'(desc_pop);
    end
  end

  // PACKET QUEUE
  // Every queued packet holds a slot, so the queue cannot overflow. Its
  // pointers move as the descriptor queue's do.
  lce_pkt_t [PKT_DEPTH-1:0] pkt_mem;
  logic [2:0] pkt_wr_ptr;
  logic [2:0] pkt_rd_ptr;
  logic [3:0] pkt_count;
  logic       pkt_push;
  logic       pkt_load;
  logic       pkt_pop;
  lce_pkt_t   pkt_head;

  assign pkt_push = pkt_valid & !pkt.lost & (pkt_count != 4'(PKT_DEPTH));
  assign pkt_head = pkt_mem[pkt_rd_ptr];

  always_ff @(posedge clk) begin
    if (pkt_push) begin
      pkt_mem[pkt_wr_ptr] <= pkt;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_wr_ptr <= '0;
      pkt_rd_ptr <= '0;
      pkt_count <= '0;
    end else begin
      if (pkt_push) begin
        pkt_wr_ptr <= pkt_wr_ptr + 3'd1;
      end
      if (pkt_load) begin
        pkt_rd_ptr <= pkt_rd_ptr + 3'd1;
      end
      pkt_count <= pkt_count + 4'(pkt_push) - 4'(pkt_pop);
    end
  end

  // LOST PACKET
  // A packet that found no slot has no payload. It waits here for its
  // record only while no other packet is queued, which keeps the packet
  // order. Otherwise it is only counted.
  logic [4:0]  lost_cport;
  logic [7:0]  lost_length;
  logic        lost_truncated;
  logic [47:0] lost_time;
  logic        lost_valid;
  logic        lost_pop;
  logic        lost_take;

  assign lost_take = pkt_valid & pkt.lost & (!lost_valid | lost_pop) & (pkt_count == 4'd0);
  assign pkt_drop = pkt_valid & pkt.lost & !lost_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid <= 1'b0;
    end else if (lost_take) begin
      lost_valid <= 1'b1;
    end else if (lost_pop) begin
      lost_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lost_take) begin
      lost_cport <= pkt.cport;
      lost_length <= pkt.length;
      lost_truncated <= pkt.truncated;
      lost_time <= pkt.timestamp;
    end
  end

  // ITEM SELECTION
  // Frames and packets take turns. A waiting lost packet is older than
  // every queued packet, so it goes first on the packet turn. An item is
  // chosen from the head of its queue once the fetch of the one before has
  // issued its last read, so that its words land while earlier items are
  // still sent. The head is chosen once and stays there until the sender
  // takes it.
  logic       active;
  logic [1:0] kind;
  logic       turn;                  // 1: packets go first
  logic       select;
  logic [1:0] select_kind;
  logic       select_skip;
  logic       desc_take;
  logic       pkt_take;
  logic       lost_select;
  logic       frame_chosen;          // descriptor head already chosen
  logic       pkt_chosen;            // packet head already chosen
  logic       lost_chosen;
  logic       fetch_free;
  logic       items_full;

  logic       held_frame;
  logic       held_pkt;
  logic       lost_waiting;
  logic       pkt_waiting;
  logic       packet_pending;
  logic [1:0] packet_kind;
  logic       frame_pending;

  assign held_frame = active & (kind == KIND_FRAME);
  assign held_pkt = active & (kind == KIND_PKT);
  assign lost_waiting = lost_valid & !lost_chosen;
  assign pkt_waiting = (pkt_count != 4'(held_pkt)) & !pkt_chosen;
  assign packet_pending = lost_waiting | pkt_waiting;
  assign packet_kind = lost_waiting ? KIND_LOST : KIND_PKT;
  // A frame is not started while the trace queue drains, so that packets
  // behind it still free their command slots.
  assign frame_pending = (desc_count != (DESC_BITS+1)'(held_frame)) & !frame_chosen & frames_open;
  assign select = fetch_free & !items_full & (frame_pending | packet_pending);
  assign select_kind = (frame_pending && (!turn || !packet_pending)) ? KIND_FRAME : packet_kind;
  assign select_skip = !enable;
  assign desc_take = select & (select_kind == KIND_FRAME);
  assign pkt_take = select & (select_kind == KIND_PKT);
  assign lost_select = select & (select_kind == KIND_LOST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
      frame_chosen <= 1'b0;
      pkt_chosen <= 1'b0;
      lost_chosen <= 1'b0;
    end else begin
      if (select) begin
        turn <= (select_kind == KIND_FRAME);
      end
      frame_chosen <= desc_take | (frame_chosen & !desc_load);
      pkt_chosen <= pkt_take | (pkt_chosen & !pkt_load);
      lost_chosen <= lost_select | (lost_chosen & !lost_pop);
    end
  end

  // Chosen items in order, between the fetch and the sender
  typedef struct packed {
    logic [1:0] kind;
    logic       skip;
  } item_t;

  item_t [ITEMS-1:0] item_mem;
  logic [ITEM_BITS-1:0] item_wr_ptr;
  logic [ITEM_BITS-1:0] item_rd_ptr;
  logic [ITEM_BITS:0]   item_count;
  logic       item_load;
  item_t      item_head;

  assign items_full = (item_count == (ITEM_BITS+1)'(ITEMS));
  assign item_head = item_mem[item_rd_ptr];

  always_ff @(posedge clk) begin
    if (select) begin
      item_mem[item_wr_ptr] <= '{kind: select_kind, skip: select_skip};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_wr_ptr <= '0;
      item_rd_ptr <= '0;
      item_count <= '0;
    end else begin
      if (select) begin
        item_wr_ptr <= item_wr_ptr + 1'b1;
      end
      if (item_load) begin
        item_rd_ptr <= item_rd_ptr + 1'b1;
      end
      item_count <= item_count + (ITEM_BITS+1)'(select) - (ITEM_BITS+1)'(item_load);
    end
  end

  // HEAD SIZES
  // Both the fetch and the sender size an item from the head of its queue.
  logic [5:0] frame_words;
  logic [4:0] frame_recs;
  logic [5:0] pkt_words;
  logic [4:0] pkt_recs;

  assign frame_words = desc_head.admitted ? 6'((desc_head.length + 9'd7) >> 3) : 6'd0;
  assign frame_recs = desc_head.admitted ? 5'((desc_head.length + 9'd15) >> 4) : 5'd0;
  assign pkt_words = 6'(({1'b0, pkt_head.length} + 9'd7) >> 3);
  assign pkt_recs = 5'(({1'b0, pkt_head.length} + 9'd15) >> 4);

  // PAYLOAD FETCH
  // Decoder and reassembly writes own the port in their cycle. A word read
  // in cycle t is in the wrapper's register in cycle t + 2.
  logic       fetch_frame;
  logic       fetch_tc;
  logic [7:0] fetch_addr;
  logic [5:0] fetch_left;            // words still to read
  logic       fetch_done;
  logic       fetch_last;
  logic       issue;
  logic       port_busy;
  logic       inflight1;
  logic       inflight2;
  logic       sent_frame;
  logic       sent_tc;
  logic       inflight_frame;
  logic       inflight_tc;
  logic [3:0] word_count;
  logic       word_space;

  assign fetch_done = (fetch_left == 6'd0);
  assign fetch_last = (fetch_left == 6'd1);
  assign port_busy = fetch_frame ? fb_wr_en[fetch_tc] : cmd_wr_en;
  assign word_space = (word_count + 4'(inflight1) + 4'(inflight2)) < 4'(WORDS);
  assign issue = !fetch_done & word_space & !port_busy;
  assign fetch_free = fetch_done | (issue & fetch_last);

  assign fb_rd_en[0] = issue & fetch_frame & !fetch_tc;
  assign fb_rd_en[1] = issue & fetch_frame & fetch_tc;
  assign fb_rd_addr = fetch_addr;
  assign cmd_rd_en = issue & !fetch_frame;
  assign cmd_rd_addr = fetch_addr[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_left <= '0;
      inflight1 <= 1'b0;
      inflight2 <= 1'b0;
    end else begin
      if (select) begin
        case (select_kind)
          KIND_FRAME: fetch_left <= select_skip ? 6'd0 : frame_words;
          KIND_PKT: fetch_left <= select_skip ? 6'd0 : pkt_words;
          default: fetch_left <= 6'd0;
        endcase
      end else if (issue) begin
        fetch_left <= fetch_left - 6'd1;
      end
      inflight1 <= issue;
      inflight2 <= inflight1;
    end
  end

  // A packet is at most 16 words, so its reads stay inside its slot.
  always_ff @(posedge clk) begin
    if (select) begin
      fetch_frame <= (select_kind == KIND_FRAME);
      fetch_tc <= desc_head.tc & (select_kind == KIND_FRAME);
      fetch_addr <= (select_kind == KIND_FRAME) ? desc_head.start : {1'b0, pkt_head.slot, 4'd0};
    end else if (issue) begin
      fetch_addr <= fetch_addr + 8'd1;
    end
  end

  // Reads of two items can be in flight, so the source follows each read.
  always_ff @(posedge clk) begin
    if (issue) begin
      sent_frame <= fetch_frame;
      sent_tc <= fetch_tc;
    end
    if (inflight1) begin
      inflight_frame <= sent_frame;
      inflight_tc <= sent_tc;
    end
  end

  // WORD STAGING
  // Words of later items land behind those of the item being sent.
  logic [WORDS-1:0][63:0] word_mem;
  logic [2:0] word_wr_ptr;
  logic [2:0] word_rd_ptr;
  logic [63:0] landing;
  logic [1:0]  word_pop;

  assign landing = inflight_frame ? fb_rdata[inflight_tc] : cmd_rdata;

  always_ff @(posedge clk) begin
    if (inflight2) begin
      word_mem[word_wr_ptr] <= landing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_wr_ptr <= '0;
      word_rd_ptr <= '0;
      word_count <= '0;
    end else begin
      if (inflight2) begin
        word_wr_ptr <= word_wr_ptr + 3'd1;
      end
      word_rd_ptr <= word_rd_ptr + 3'(word_pop);
      word_count <= word_count + 4'(inflight2) - 4'(word_pop);
    end
  end

  // SENDER
  // Takes the next item in the cycle the last record of the one before
  // leaves, so the next header can follow without a gap. The item's header
  // is kept here, which frees its queue head for the fetch.
  logic       skip;
  logic [4:0] item_recs;
  logic [3:0] item_tail;             // bytes in the last payload record, 0 for 16
  logic       item_tc;
  logic       item_words;            // frame has payload words
  logic [7:0] item_end;              // frame: word after its payload; packet: slot in bits 6:4
  logic       done;
  logic [22:0] header_fields;        // header bits 122:100
  logic        header_refused;       // header bit 96
  logic [47:0] header_time;

  assign item_load = (item_count != '0) & (!active | done);
  assign desc_load = item_load & (item_head.kind == KIND_FRAME);
  assign pkt_load = item_load & (item_head.kind == KIND_PKT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (item_load) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (item_load) begin
      kind <= item_head.kind;
      skip <= item_head.skip;
      case (item_head.kind)
        KIND_FRAME: begin
          header_fields <= {desc_head.tc, desc_head.fsn, desc_head.length, desc_head.flags};
          header_refused <= !desc_head.admitted;
          header_time <= desc_head.timestamp;
          item_recs <= frame_recs;
          item_tail <= desc_head.length[3:0];
          item_tc <= desc_head.tc;
          item_words <= (frame_words != 6'd0);
          item_end <= desc_head.start + 8'(frame_words);
        end
        KIND_PKT: begin
          header_fields <= {pkt_head.cport, pkt_head.length, 1'b0, pkt_head.truncated, 8'd0};
          header_refused <= 1'b0;
          header_time <= pkt_head.timestamp;
          item_recs <= pkt_recs;
          item_tail <= pkt_head.length[3:0];
          item_tc <= 1'b0;
          item_words <= 1'b0;
          item_end <= {1'b0, pkt_head.slot, 4'd0};
        end
        default: begin
          header_fields <= {lost_cport, lost_length, 1'b1, lost_truncated, 8'd0};
          header_refused <= 1'b0;
          header_time <= lost_time;
          item_recs <= '0;
          item_tail <= '0;
          item_tc <= 1'b0;
          item_words <= 1'b0;
          item_end <= '0;
        end
      endcase
    end
  end

  // BURST
  logic       header_sent;
  logic [4:0] rec_index;
  logic       last_rec;
  logic       odd_tail;
  logic [3:0] tail_bytes;
  logic [15:0] byte_keep;
  logic [127:0] payload;
  logic [127:0] header;

  // The burst starts once as many words are staged as it has payload
  // records, counting the word that lands in this cycle. Reads go on at a word a cycle, so the records then follow the
  // header without a gap unless a decoder write takes the port. The item's
  // words are the oldest staged, so the count covers them first.
  logic [3:0] staged_need;

  assign staged_need = (item_recs >= 5'(WORDS)) ? 4'(WORDS) : 4'(item_recs);
  assign burst_req = active & !skip & !header_sent & ((word_count + 4'(inflight2)) >= staged_need);

  assign last_rec = (rec_index == item_recs - 5'd1);
  assign odd_tail = last_rec & (item_tail != 4'd0) & (item_tail <= 4'd8);
  assign tail_bytes = item_tail;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      byte_keep[k] = !last_rec || tail_bytes == 4'd0 || k < int'(tail_bytes);
    end
    payload = {word_mem[word_rd_ptr], word_mem[word_rd_ptr + 3'd1]};
    if (odd_tail) begin
      payload[63:0] = '0;
    end
    for (int k = 0; k < 16; k++) begin
      if (!byte_keep[k]) begin
        payload[127-8*k -: 8] = 8'd0;
      end
    end
  end

  always_comb begin
    header = '0;
    header[127:124] = (kind == KIND_FRAME) ? REC_FRAME : REC_CMD;
    header[123] = DIR;
    header[122:100] = header_fields;
    header[96] = header_refused;
    header[95:48] = header_time;
  end

  always_comb begin
    if (!header_sent) begin
      rec_valid = burst_req;
      rec_data = header;
      rec_last = (item_recs == 5'd0);
    end else begin
      rec_valid = active & (word_count >= (odd_tail ? 4'd1 : 4'd2));
      rec_data = payload;
      rec_last = last_rec;
    end
  end

  assign word_pop = (rec_accept && header_sent) ? (odd_tail ? 2'd1 : 2'd2) : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_sent <= 1'b0;
      rec_index <= '0;
    end else if (item_load) begin
      header_sent <= 1'b0;
      rec_index <= '0;
    end else if (rec_accept) begin
      header_sent <= 1'b1;
      if (header_sent) begin
        rec_index <= rec_index + 5'd1;
      end
    end
  end

  // ITEM END
  assign done = active & (skip | (rec_accept & rec_last));
  assign desc_pop = done & (kind == KIND_FRAME);
  assign pkt_pop = done & (kind == KIND_PKT);
  assign lost_pop = done & (kind == KIND_LOST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free_valid <= 1'b0;
      slot_free <= '0;
    end else begin
      slot_free_valid <= pkt_pop;
      slot_free <= item_end[6:4];
    end
  end

  // FRAME BUFFER ROOM
  // The decoder admits a frame at SOF from these pointers. The consumed
  // pointer moves when a frame's records have left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_consumed <= '0;
      desc_room <= 1'b1;
    end else begin
      for (int tc = 0; tc < 2; tc++) begin
        if (desc_pop && item_tc == tc[0] && item_words) begin
          fb_consumed[tc] <= item_end;
        end
      end
      desc_room <= (desc_count <= (DESC_BITS+1)'(DESC_ROOM));
    end
  end

endmodule
