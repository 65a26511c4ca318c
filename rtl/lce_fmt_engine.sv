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
  localparam int DESC_BITS = $clog2(DESC_DEPTH);

  localparam logic [1:0] KIND_FRAME = 2'd0;
  localparam logic [1:0] KIND_PKT = 2'd1;
  localparam logic [1:0] KIND_LOST = 2'd2;

  // DESCRIPTOR QUEUE
  lce_desc_t [DESC_DEPTH-1:0] desc_mem;
  logic [DESC_BITS-1:0] desc_wr_ptr;
  logic [DESC_BITS-1:0] desc_rd_ptr;
  logic [DESC_BITS:0]   desc_count;
  logic       desc_pop;
  lce_desc_t  desc_head;

  assign desc_head = desc_mem[desc_rd_ptr];
  assign desc_drop = desc_valid & (desc_count == (DESC_BITS+1)'(DESC_DEPTH));

  always_ff @(posedge clk) begin
    if (desc_valid && desc_count != (DESC_BITS+1)'(DESC_DEPTH)) begin
      desc_mem[desc_wr_ptr] <= desc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_wr_ptr <= '0;
      desc_rd_ptr <= '0;
      desc_count <= '0;
    end else begin
      if (desc_valid && desc_count != (DESC_BITS+1)'(DESC_DEPTH)) begin
        desc_wr_ptr <= desc_wr_ptr + 1'b1;
      end
      if (desc_pop) begin
        desc_rd_ptr <= desc_rd_ptr + 1'b1;
      end
      desc_count <= desc_count + (DESC_BITS+1)'(desc_valid && desc_count != (DESC_BITS+1)'(DESC_DEPTH)) - (DESC_BITS+1)'(desc_pop);
    end
  end

  // PACKET QUEUE
  // Every queued packet holds a slot, so the queue cannot overflow.
  lce_pkt_t [PKT_DEPTH-1:0] pkt_mem;
  logic [2:0] pkt_wr_ptr;
  logic [2:0] pkt_rd_ptr;
  logic [3:0] pkt_count;
  logic       pkt_push;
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
      if (pkt_pop) begin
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
  logic     lost_pop;

  logic lost_take;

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
  // every queued packet, so it goes first on the packet turn.
  logic       active;
  logic [1:0] kind;
  logic       skip;
  logic [5:0] item_words;
  logic [4:0] item_recs;
  logic [3:0] item_tail;   // bytes in the last payload record, 0 for 16
  logic [7:0] item_base;
  logic       item_tc;
  logic       turn;                  // 1: packets go first
  logic       start;
  logic [1:0] start_kind;
  logic       done;

  logic       packet_pending;
  logic [1:0] packet_kind;

  assign packet_pending = lost_valid | (pkt_count != 4'd0);
  assign packet_kind = lost_valid ? KIND_LOST : KIND_PKT;
  // A frame is not started while the trace queue drains, so that packets
  // behind it still free their command slots.
  logic       frame_pending;

  assign frame_pending = (desc_count != '0) & frames_open;
  assign start = !active & (frame_pending | packet_pending);
  assign start_kind = (frame_pending && (!turn || !packet_pending)) ? KIND_FRAME : packet_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      turn <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      turn <= (start_kind == KIND_FRAME);
    end else if (done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      kind <= start_kind;
      skip <= !enable;
      case (start_kind)
        KIND_FRAME: begin
          item_tail <= desc_head.length[3:0];
          item_words <= desc_head.admitted ? 6'((desc_head.length + 9'd7) >> 3) : 6'd0;
          item_recs <= desc_head.admitted ? 5'((desc_head.length + 9'd15) >> 4) : 5'd0;
          item_base <= desc_head.start;
          item_tc <= desc_head.tc;
        end
        KIND_PKT: begin
          item_tail <= pkt_head.length[3:0];
          item_words <= 6'(({1'b0, pkt_head.length} + 9'd7) >> 3);
          item_recs <= 5'(({1'b0, pkt_head.length} + 9'd15) >> 4);
          item_base <= {1'b0, pkt_head.slot, 4'd0};
          item_tc <= 1'b0;
        end
        default: begin
          item_tail <= '0;
          item_words <= '0;
          item_recs <= '0;
          item_base <= '0;
          item_tc <= 1'b0;
        end
      endcase
    end
  end

  // PAYLOAD FETCH
  // Decoder and reassembly writes own the port in their cycle. A word read
  // in cycle t is in the wrapper's register in cycle t + 2.
  logic [5:0] fetch_index;
  logic       fetch_done;
  logic       issue;
  logic       port_busy;
  logic       inflight1;
  logic       inflight2;
  logic       inflight_frame;
  logic       inflight_tc;
  logic [3:0] word_count;
  logic       word_space;

  assign fetch_done = (fetch_index == item_words);
  assign port_busy = (kind == KIND_FRAME) ? fb_wr_en[item_tc] : cmd_wr_en;
  assign word_space = (word_count + 4'(inflight1) + 4'(inflight2)) < 4'(WORDS);
  assign issue = active & !skip & !fetch_done & word_space & !port_busy;

  assign fb_rd_en[0] = issue & (kind == KIND_FRAME) & !item_tc;
  assign fb_rd_en[1] = issue & (kind == KIND_FRAME) & item_tc;
  assign fb_rd_addr = item_base + 8'(fetch_index);
  assign cmd_rd_en = issue & (kind == KIND_PKT);
  assign cmd_rd_addr = {item_base[6:4], fetch_index[3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_index <= '0;
      inflight1 <= 1'b0;
      inflight2 <= 1'b0;
    end else begin
      if (start) begin
        fetch_index <= '0;
      end else if (issue) begin
        fetch_index <= fetch_index + 6'd1;
      end
      inflight1 <= issue;
      inflight2 <= inflight1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      inflight_frame <= (kind == KIND_FRAME);
      inflight_tc <= item_tc;
    end
  end

  // WORD STAGING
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

  // BURST
  logic       header_sent;
  logic [4:0] rec_index;
  logic       landed_all;
  logic       last_rec;
  logic       odd_tail;
  logic [3:0] tail_bytes;
  logic [15:0] byte_keep;
  logic [127:0] payload;
  logic [127:0] header;

  // The burst starts once as many words are staged as it has payload
  // records. Reads go on at a word a cycle, so the records then follow the
  // header without a gap unless a decoder write takes the port.
  logic [3:0] staged_need;

  assign landed_all = fetch_done & !inflight1 & !inflight2;
  assign staged_need = (item_recs >= 5'(WORDS)) ? 4'(WORDS) : 4'(item_recs);
  assign burst_req = active & !skip & !header_sent & (landed_all | word_count >= staged_need);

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
    if (kind == KIND_FRAME) begin
      header[127:124] = REC_FRAME;
      header[123] = DIR;
      header[122] = desc_head.tc;
      header[121:117] = desc_head.fsn;
      header[116:108] = desc_head.length;
      header[107:100] = desc_head.flags;
      header[96] = !desc_head.admitted;
      header[95:48] = desc_head.timestamp;
    end else begin
      header[127:124] = REC_CMD;
      header[123] = DIR;
      header[122:118] = (kind == KIND_PKT) ? pkt_head.cport : lost_cport;
      header[117:110] = (kind == KIND_PKT) ? pkt_head.length : lost_length;
      header[109] = (kind == KIND_LOST);
      header[108] = (kind == KIND_PKT) ? pkt_head.truncated : lost_truncated;
      header[95:48] = (kind == KIND_PKT) ? pkt_head.timestamp : lost_time;
    end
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
    end else if (start) begin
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
      slot_free <= item_base[6:4];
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
        if (desc_pop && item_tc == tc[0] && item_words != 6'd0) begin
          fb_consumed[tc] <= item_base + 8'(item_words);
        end
      end
      desc_room <= (desc_count <= (DESC_BITS+1)'(DESC_ROOM));
    end
  end

endmodule
