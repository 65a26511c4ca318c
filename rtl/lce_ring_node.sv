// Register ring node that forwards every word and serves this block's requests.
module lce_ring_node #(
  parameter logic [3:0] NODE = 4'h5
) (
  input  logic        clk,
  input  logic        rst_n,          // ring domain, synchronized
  input  logic        core_rst_pin_n, // rst_n at the pin, asynchronous
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_strobe,
  output logic [15:0] ring_out_data,
  output logic        ring_out_strobe,
  output logic        req_toggle,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,     // core domain
  input  logic [31:0] ack_rdata,      // held by the core until the next request
  output logic        core_up         // core reset as seen here, ring domain
);

  localparam int LINE_STAGES = 7;     // plus the output register: 8 cycles pin to pin
  localparam logic [1:0] TAG_PASS = 2'd0;
  localparam logic [1:0] TAG_HEADER = 2'd1;
  localparam logic [1:0] TAG_HIGH = 2'd2;
  localparam logic [1:0] TAG_LOW = 2'd3;
  localparam int ERROR_BIT = 10;

  // HANDSHAKE RESET
  // Either reset clears this end of the handshake. The core reset is seen
  // here through its own synchronizer, which asserts at once.
  logic handshake_rst_n;
  logic ack_seen;
  logic idle;

  lce_sync #(.STAGES(2), .RESET_MODE(1'b1)) u_core_reset (
    .clk   (clk),
    .rst_n (core_rst_pin_n),
    .d     (1'b1),
    .q     (core_up)
  );

  assign handshake_rst_n = rst_n & core_up;

  lce_sync #(.STAGES(2)) u_ack_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  assign idle = (ack_seen == req_toggle);

  // DELAY LINE
  logic [LINE_STAGES-1:0][15:0] line_data;
  logic [LINE_STAGES-1:0]       line_strobe;
  logic [LINE_STAGES-1:1][1:0]  line_tag;   // tags start at stage 1
  logic [LINE_STAGES-1:1]       line_reject;

  // REQUEST FRAMING
  // Words are counted in reset too, so the framing holds across ring_rst_n.
  // A request whose header was dropped in reset loses its later words as
  // well, so the next node never frames from a data word.
  logic       run_strobe;             // strobe of stage 0, kept in reset
  logic [1:0] word_index;             // 0 header, 1 data high, 2 data low
  logic [1:0] next_index;
  logic       keep_in;
  logic       header_in;
  logic       header_mine;
  logic       request_mine;
  logic       open;                   // a request of this node is in the line
  logic       txn_write;
  logic       txn_error;
  logic       txn_issued;
  logic [7:0] txn_addr;
  logic [15:0] txn_wdata_high;

  assign next_index = (run_strobe && word_index != 2'd2) ? word_index + 2'd1 : 2'd0;
  assign keep_in = ring_in_strobe & ((next_index == 2'd0) | line_strobe[0]);
  assign header_in = line_strobe[0] & (word_index == 2'd0);
  assign header_mine = header_in & (line_data[0][15:12] == NODE);

  always_ff @(posedge clk) begin
    run_strobe <= ring_in_strobe;
    word_index <= next_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_mine <= 1'b0;
    end else if (header_in) begin
      request_mine <= header_mine & !open;
    end else if (!line_strobe[0]) begin
      request_mine <= 1'b0;
    end
  end

  // TRANSACTION
  // Only one request of this node is in the line at a time, so the read
  // data from the core stays valid until its data words have left. A
  // request that arrives while one is open is rejected with the error flag.
  logic       accept;
  logic       close;
  logic       issue_read;
  logic       issue_write;

  assign accept = header_mine & !open;
  assign issue_read = accept & !line_data[0][11] & core_up & idle;
  assign issue_write = request_mine & line_strobe[0] & (word_index == 2'd2) & txn_write & !txn_error;
  assign close = line_strobe[LINE_STAGES-1] & (line_tag[LINE_STAGES-1] == TAG_LOW)
               | (open & !request_mine & (line_tag == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (accept) begin
      open <= 1'b1;
    end else if (close) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      txn_write <= line_data[0][11];
      txn_addr <= line_data[0][7:0];
      txn_error <= !core_up | !idle;
    end else if (open && !core_up) begin
      txn_error <= 1'b1;
    end
    if (accept) begin
      txn_issued <= issue_read;
    end else if (issue_write) begin
      txn_issued <= 1'b1;
    end
    if (request_mine && word_index == 2'd1 && line_strobe[0]) begin
      txn_wdata_high <= line_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (issue_read) begin
      req_toggle <= !req_toggle;
      req_write <= 1'b0;
      req_addr <= line_data[0][7:0];
    end else if (issue_write) begin
      req_toggle <= !req_toggle;
      req_write <= 1'b1;
      req_addr <= txn_addr;
      req_wdata <= {txn_wdata_high, line_data[0]};
    end
  end

  // LINE SHIFT
  logic [1:0] tag_in;

  always_comb begin
    tag_in = TAG_PASS;
    if (accept) begin
      tag_in = TAG_HEADER;
    end else if (request_mine && line_strobe[0] && word_index == 2'd1) begin
      tag_in = TAG_HIGH;
    end else if (request_mine && line_strobe[0] && word_index == 2'd2) begin
      tag_in = TAG_LOW;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_strobe <= '0;
      line_tag <= '0;
      line_reject <= '0;
    end else begin
      line_strobe <= {line_strobe[LINE_STAGES-2:0], keep_in};
      for (int stage = 2; stage < LINE_STAGES; stage++) begin
        line_tag[stage] <= line_tag[stage-1];
        line_reject[stage] <= line_reject[stage-1];
      end
      line_tag[1] <= tag_in;
      line_reject[1] <= header_mine & open;
    end
  end

  always_ff @(posedge clk) begin
    line_data <= {line_data[LINE_STAGES-2:0], ring_in_data};
  end

  // OUTPUT STAGE
  // The header decides the answer: an error while the core is in reset,
  // while the handshake was busy, or when the core has not answered by now.
  logic       last_strobe;
  logic [1:0] last_tag;
  logic [15:0] last_data;
  logic       answer_ok;
  logic       header_error;
  logic [31:0] answer_data;           // read answer, held in the ring domain

  assign last_strobe = line_strobe[LINE_STAGES-1];
  assign last_tag = line_tag[LINE_STAGES-1];
  assign last_data = line_data[LINE_STAGES-1];
  assign header_error = txn_error | !txn_issued | !idle | !core_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_ok <= 1'b0;
    end else if (last_strobe && last_tag == TAG_HEADER) begin
      answer_ok <= !header_error & !txn_write;
    end
  end

  // The answer is copied into the ring domain as the header leaves. A core
  // reset after that point clears ack_rdata but not the data words.
  always_ff @(posedge clk) begin
    if (last_strobe && last_tag == TAG_HEADER) begin
      answer_data <= ack_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_strobe <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_strobe <= last_strobe;
      ring_out_data <= last_data;
      if (last_strobe && last_tag == TAG_HEADER) begin
        ring_out_data[ERROR_BIT] <= last_data[ERROR_BIT] | header_error;
      end else if (last_strobe && line_reject[LINE_STAGES-1]) begin
        ring_out_data[ERROR_BIT] <= 1'b1;
      end else if (last_strobe && last_tag == TAG_HIGH && answer_ok) begin
        ring_out_data <= answer_data[31:16];
      end else if (last_strobe && last_tag == TAG_LOW && answer_ok) begin
        ring_out_data <= answer_data[15:0];
      end
    end
  end

endmodule
