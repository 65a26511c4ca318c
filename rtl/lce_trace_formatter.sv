// Trace formatter: timestamps, record sources, arbitration and the trace port.
module lce_trace_formatter
  import lce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 trace_enable,
  input  logic [1:0]           capture,         // [0] dn, [1] up
  output logic [47:0]          timestamp,

  input  logic [1:0]           desc_valid,      // [0] dn, [1] up
  input  lce_desc_t [1:0]      desc,
  input  logic [1:0]           fb_drop,         // frames dropped at SOF
  output logic [1:0][1:0][7:0] fb_consumed,     // [direction][tc]
  output logic [1:0]           desc_room,
  input  logic [1:0][1:0]      fb_wr_en,
  input  logic [1:0][7:0]      fb_wr_addr,
  output logic [3:0]           fb_ce,           // dn tc0, dn tc1, up tc0, up tc1
  output logic [3:0]           fb_we,
  output logic [3:0][7:0]      fb_addr,
  input  logic [3:0][63:0]     fb_rdata,

  input  logic [1:0]           pkt_valid,
  input  lce_pkt_t [1:0]       pkt,
  output logic [1:0]           slot_free_valid,
  output logic [1:0][2:0]      slot_free,
  input  logic [1:0]           cmd_wr_en,
  input  logic [1:0][6:0]      cmd_wr_addr,
  output logic [1:0]           cmd_ce,
  output logic [1:0]           cmd_we,
  output logic [1:0][6:0]      cmd_addr,
  input  logic [1:0][63:0]     cmd_rdata,

  input  logic                 ls_event_valid,
  input  lce_event_t           ls_event,
  input  logic                 mark_valid,
  input  logic [2:0]           mark_stage,
  input  logic                 mark_fired,

  output logic                 queue_ce,
  output logic                 queue_we,
  output logic [7:0]           queue_addr,
  output logic [127:0]         queue_wdata,
  input  logic [127:0]         queue_rdata,

  input  logic                 trace_ready,
  output logic                 trace_valid,
  output logic [127:0]         trace_data,
  output logic [1:0]           trace_lost_inc   // records lost this cycle
);

  localparam int SOURCES = 5;         // engine dn, engine up, line state, mark, loss
  localparam int SRC_LINE = 2;
  localparam int SRC_MARK = 3;
  localparam int SRC_LOSS = 4;

  // TIMESTAMP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 48'd1;
    end
  end

  // RECORD ENGINES
  logic [1:0]         engine_enable;
  logic [1:0]         desc_drop;
  logic [1:0]         pkt_drop;
  logic [1:0][1:0]    fb_rd_en;
  logic [1:0][7:0]    fb_rd_addr;
  logic [1:0]         cmd_rd_en;
  logic [1:0][6:0]    cmd_rd_addr;
  logic [1:0]         burst_req;
  logic [1:0]         engine_valid;
  logic [1:0][127:0]  engine_data;
  logic [1:0]         engine_last;
  logic [SOURCES-1:0] accept;
  logic               queue_empty;
  logic               port_stalled;
  logic               frames_open;

  assign engine_enable = capture & {2{trace_enable}};
  assign frames_open = queue_empty | port_stalled;

  for (genvar d = 0; d < 2; d++) begin : g_engine
    lce_fmt_engine #(.DIR(d[0])) u_engine (
      .clk             (clk),
      .rst_n           (rst_n),
      .enable          (engine_enable[d]),
      .desc_valid      (desc_valid[d]),
      .desc            (desc[d]),
      .desc_drop       (desc_drop[d]),
      .fb_consumed     (fb_consumed[d]),
      .desc_room       (desc_room[d]),
      .fb_wr_en        (fb_wr_en[d]),
      .fb_rd_en        (fb_rd_en[d]),
      .fb_rd_addr      (fb_rd_addr[d]),
      .fb_rdata        (fb_rdata[2*d+1 -: 2]),
      .pkt_valid       (pkt_valid[d]),
      .pkt             (pkt[d]),
      .pkt_drop        (pkt_drop[d]),
      .slot_free_valid (slot_free_valid[d]),
      .slot_free       (slot_free[d]),
      .cmd_wr_en       (cmd_wr_en[d]),
      .cmd_rd_en       (cmd_rd_en[d]),
      .cmd_rd_addr     (cmd_rd_addr[d]),
      .cmd_rdata       (cmd_rdata[d]),
      .burst_req       (burst_req[d]),
      .frames_open     (frames_open),
      .rec_valid       (engine_valid[d]),
      .rec_data        (engine_data[d]),
      .rec_last        (engine_last[d]),
      .rec_accept      (accept[d])
    );

    // Decoder and reassembly writes take the port in their cycle.
    for (genvar tc = 0; tc < 2; tc++) begin : g_fb_port
      assign fb_ce[2*d+tc] = fb_wr_en[d][tc] | fb_rd_en[d][tc];
      assign fb_we[2*d+tc] = fb_wr_en[d][tc];
      assign fb_addr[2*d+tc] = fb_wr_en[d][tc] ? fb_wr_addr[d] : fb_rd_addr[d];
    end

    assign cmd_ce[d] = cmd_wr_en[d] | cmd_rd_en[d];
    assign cmd_we[d] = cmd_wr_en[d];
    assign cmd_addr[d] = cmd_wr_en[d] ? cmd_wr_addr[d] : cmd_rd_addr[d];
  end

  // LINE STATE RECORDS
  // Events wait here, each stamped on arrival. A long frame burst at a low
  // fetch rate lasts up to about 75 cycles, in which each direction can
  // give a power mode, a burst end and a clock to ls record, so the hold
  // takes eight. Series sits in bit 14 of the line-state event, above the
  // gear.
  localparam int LINE_BITS = 59;
  localparam int MARK_BITS = 52;

  logic                 line_take;
  logic                 line_valid;
  logic                 line_full;
  logic                 line_drop;
  logic [LINE_BITS-1:0] line_head;
  logic [127:0]         line_record;

  assign line_take = ls_event_valid & trace_enable & capture[ls_event[4]];
  assign line_drop = line_take & line_full & !accept[SRC_LINE];

  lce_fmt_hold #(.WIDTH(LINE_BITS), .DEPTH(8)) u_line_hold (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (line_take),
    .in_data  ({ls_event[14:4], timestamp}),
    .pop      (accept[SRC_LINE]),
    .valid    (line_valid),
    .full     (line_full),
    .data     (line_head)
  );

  always_comb begin
    line_record = '0;
    line_record[127:124] = REC_LINE;
    line_record[123] = line_head[48];
    line_record[122:120] = line_head[51:49];
    line_record[119:117] = line_head[54:52];
    line_record[116:114] = line_head[57:55];
    line_record[113] = line_head[58];
    line_record[95:48] = line_head[47:0];
  end

  // TRIGGER MARK RECORDS
  // Eight entries hold a mark from every stage of the largest trigger.
  logic                 mark_take;
  logic                 mark_held;
  logic                 mark_full;
  logic                 mark_drop;
  logic [MARK_BITS-1:0] mark_head;
  logic [127:0]         mark_record;

  assign mark_take = mark_valid & trace_enable;
  assign mark_drop = mark_take & mark_full & !accept[SRC_MARK];

  lce_fmt_hold #(.WIDTH(MARK_BITS), .DEPTH(8)) u_mark_hold (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (mark_take),
    .in_data  ({mark_stage, mark_fired, timestamp}),
    .pop      (accept[SRC_MARK]),
    .valid    (mark_held),
    .full     (mark_full),
    .data     (mark_head)
  );

  always_comb begin
    mark_record = '0;
    mark_record[127:124] = REC_MARK;
    mark_record[122:120] = mark_head[51:49];
    mark_record[119] = mark_head[48];
    mark_record[95:48] = mark_head[47:0];
  end

  // LOSS COUNTS
  // Counts since the previous loss record, saturating. An increment in the
  // cycle that the record leaves counts towards the next one. A refused
  // frame is counted at SOF, so its descriptor is not counted again when it
  // finds the descriptor queue full.
  logic [15:0]  lost_frames;
  logic [15:0]  lost_records;
  logic [15:0]  lost_packets;
  logic [2:0]   frames_inc;
  logic [1:0]   records_inc;
  logic [1:0]   packets_inc;
  logic         loss_pending;
  logic [127:0] loss_record;

  assign frames_inc = 3'(fb_drop[0]) + 3'(fb_drop[1])
                    + 3'(desc_drop[0] & desc[0].admitted) + 3'(desc_drop[1] & desc[1].admitted);
  assign records_inc = 2'(line_drop) + 2'(mark_drop);
  assign packets_inc = 2'(pkt_drop[0]) + 2'(pkt_drop[1]);
  assign trace_lost_inc = records_inc;

  function automatic logic [15:0] add_saturate(input logic [15:0] count, input logic [2:0] inc);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(inc);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_frames <= '0;
      lost_records <= '0;
      lost_packets <= '0;
    end else if (accept[SRC_LOSS]) begin
      lost_frames <= 16'(frames_inc);
      lost_records <= 16'(records_inc);
      lost_packets <= 16'(packets_inc);
    end else begin
      lost_frames <= add_saturate(lost_frames, frames_inc);
      lost_records <= add_saturate(lost_records, 3'(records_inc));
      lost_packets <= add_saturate(lost_packets, 3'(packets_inc));
    end
  end

  assign loss_pending = (lost_frames != 16'd0) | (lost_records != 16'd0) | (lost_packets != 16'd0);

  // LOSS WINDOW
  // The record waits for 64 cycles without any loss and for an empty trace
  // queue, so that a run of drops under overload gives one record and not
  // one per frame. Under sustained overload that wait never ends, so a
  // count that reaches 0x8000 sends the record at once, through the queue,
  // long before any count can saturate.
  logic       loss_now;
  logic [6:0] quiet_cycles;
  logic       quiet;
  logic       loss_half;

  assign loss_half = lost_frames[15] | lost_records[15] | lost_packets[15];

  assign loss_now = (fb_drop != 2'b00) | (desc_drop != 2'b00) | (records_inc != 2'd0) | (packets_inc != 2'd0);
  assign quiet = quiet_cycles[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (loss_now) begin
      quiet_cycles <= '0;
    end else if (!quiet) begin
      quiet_cycles <= quiet_cycles + 7'd1;
    end
  end

  always_comb begin
    loss_record = '0;
    loss_record[127:124] = REC_LOSS;
    loss_record[123:108] = lost_frames;
    loss_record[107:92] = lost_records;
    loss_record[91:76] = lost_packets;
    loss_record[63:16] = timestamp;
  end

  // ARBITRATION
  // Round robin over whole bursts, since payload records must follow their
  // header. An engine starts a frame only while the trace queue is empty or
  // the port is stalled, so that a draining queue is not kept from emptying
  // by a stream of short frames. A frame that has started is always served,
  // because packets queued behind it hold command slots.
  logic                     stream_ready;
  logic [SOURCES-1:0]       eligible;
  logic [SOURCES-1:0]       rec_valid;
  logic [SOURCES-1:0]       rec_last;
  logic [SOURCES-1:0][127:0] rec_data;
  logic                     locked;
  logic [2:0]               lock_source;
  logic [2:0]               turn;
  logic [2:0]               pick;
  logic                     pick_valid;
  logic [2:0]               grant;
  logic                     grant_valid;
  logic                     stream_valid;
  logic [127:0]             stream_data;

  assign eligible[1:0] = burst_req;
  assign eligible[SRC_LINE] = line_valid & trace_enable;
  assign eligible[SRC_MARK] = mark_held & trace_enable;
  assign eligible[SRC_LOSS] = trace_enable & ((loss_pending & quiet & queue_empty) | loss_half);

  assign rec_valid = {eligible[SRC_LOSS], eligible[SRC_MARK], eligible[SRC_LINE], engine_valid};
  assign rec_last = {3'b111, engine_last};
  assign rec_data = {loss_record, mark_record, line_record, engine_data};

  // Line-state and mark records go ahead of the round robin, so that their
  // holds wait for at most one frame burst. Their grants leave the turn
  // alone, which keeps the two engines in step.
  always_comb begin
    pick = '0;
    pick_valid = 1'b0;
    for (int step = SOURCES - 1; step >= 0; step--) begin
      logic [2:0] candidate;
      candidate = 3'((int'(turn) + step) % SOURCES);
      if (eligible[candidate]) begin
        pick = candidate;
        pick_valid = 1'b1;
      end
    end
    if (eligible[SRC_MARK]) begin
      pick = 3'(SRC_MARK);
    end
    if (eligible[SRC_LINE]) begin
      pick = 3'(SRC_LINE);
    end
  end

  assign grant = locked ? lock_source : pick;
  assign grant_valid = locked | pick_valid;
  assign stream_valid = grant_valid & rec_valid[grant];
  assign stream_data = rec_data[grant];

  always_comb begin
    accept = '0;
    accept[grant] = stream_valid & stream_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_source <= '0;
      turn <= '0;
    end else if (stream_valid && stream_ready) begin
      locked <= !rec_last[grant];
      lock_source <= grant;
      if (!locked && grant != 3'(SRC_LINE) && grant != 3'(SRC_MARK)) begin
        turn <= (grant == 3'(SOURCES - 1)) ? 3'd0 : grant + 3'd1;
      end
    end
  end

  // TRACE QUEUE AND PORT
  lce_fmt_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (stream_valid),
    .in_data     (stream_data),
    .in_ready    (stream_ready),
    .queue_empty (queue_empty),
    .port_stalled (port_stalled),
    .queue_ce    (queue_ce),
    .queue_we    (queue_we),
    .queue_addr  (queue_addr),
    .queue_wdata (queue_wdata),
    .queue_rdata (queue_rdata),
    .trace_ready (trace_ready),
    .trace_valid (trace_valid),
    .trace_data  (trace_data)
  );

endmodule
