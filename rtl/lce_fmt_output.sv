// Trace queue and output registers of the east trace port.
module lce_fmt_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic         queue_empty,    // nothing stored or in flight
  output logic         port_stalled,   // every output register full

  output logic         queue_ce,
  output logic         queue_we,
  output logic [7:0]   queue_addr,
  output logic [127:0] queue_wdata,
  input  logic [127:0] queue_rdata,

  input  logic         trace_ready,
  output logic         trace_valid,
  output logic [127:0] trace_data
);

  // OUTPUT REGISTERS
  // trace_data is the head register at the pins, with three skid registers
  // behind it. The space seen upstream and by the read side comes from
  // registers alone, so trace_ready only moves the head.
  localparam int SKID = 3;
  localparam int OUT_SLOTS = SKID + 1;

  logic [SKID-1:0][127:0] skid_data;
  logic [1:0]   skid_wr_ptr;
  logic [1:0]   skid_rd_ptr;
  logic [1:0]   skid_count;
  logic [2:0]   out_count;
  logic         head_free;
  logic         skid_take;
  logic         skid_leave;
  logic         pop;
  logic         push;
  logic [127:0] push_data;
  logic [127:0] skid_head;

  assign out_count = 3'(trace_valid) + 3'(skid_count);
  assign port_stalled = (out_count == 3'(OUT_SLOTS));
  assign pop = trace_valid & trace_ready;
  assign head_free = pop | !trace_valid;
  assign skid_leave = head_free & (skid_count != 2'd0);
  assign skid_take = push & (!head_free | (skid_count != 2'd0));

  function automatic logic [1:0] skid_next(input logic [1:0] ptr);
    return (ptr == 2'(SKID - 1)) ? 2'd0 : ptr + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_valid <= 1'b0;
      skid_wr_ptr <= '0;
      skid_rd_ptr <= '0;
      skid_count <= '0;
    end else begin
      if (head_free) begin
        trace_valid <= (skid_count != 2'd0) | push;
      end
      if (skid_take) begin
        skid_wr_ptr <= skid_next(skid_wr_ptr);
      end
      if (skid_leave) begin
        skid_rd_ptr <= skid_next(skid_rd_ptr);
      end
      skid_count <= skid_count + 2'(skid_take) - 2'(skid_leave);
    end
  end

  always_comb begin
    case (skid_rd_ptr)
      2'd0: skid_head = skid_data[0];
      2'd1: skid_head = skid_data[1];
      default: skid_head = skid_data[2];
    endcase
  end

  // The free slot at the write pointer takes push_data in every cycle, and
  // only a push moves the pointer past it. The write enable then comes from
  // registers, because push arrives late from the arbitration.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SKID; slot++) begin
      if (skid_wr_ptr == 2'(slot) && skid_count != 2'(SKID)) begin
        skid_data[slot] <= push_data;
      end
    end
    if (head_free) begin
      trace_data <= (skid_count != 2'd0) ? skid_head : push_data;
    end
  end

  // QUEUE STATE
  // A read issued in cycle t is in the wrapper's register in cycle t + 2
  // and is overwritten by the next read, so it is pushed into the output
  // registers in that cycle. A read is issued only while the output
  // registers have room for it and for both reads in flight.
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic [8:0] stored;
  logic       read_issue;
  logic       write_issue;
  logic       read_sent;                // read issued one cycle ago
  logic       read_landing;             // read issued two cycles ago
  logic [2:0] committed;
  logic       bypass;

  assign committed = out_count + 3'(read_sent) + 3'(read_landing);
  assign queue_empty = (stored == 9'd0) & !read_sent & !read_landing;
  assign bypass = queue_empty & (out_count != 3'(OUT_SLOTS));
  assign read_issue = (stored != 9'd0) & (committed < 3'(OUT_SLOTS));
  assign in_ready = bypass | (!read_issue & (stored != 9'd256));
  assign write_issue = in_valid & in_ready & !bypass;

  assign push = read_landing | (in_valid & bypass);
  assign push_data = read_landing ? queue_rdata : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      read_sent <= 1'b0;
      read_landing <= 1'b0;
    end else begin
      if (write_issue) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (read_issue) begin
        read_ptr <= read_ptr + 8'd1;
      end
      stored <= stored + 9'(write_issue) - 9'(read_issue);
      read_sent <= read_issue;
      read_landing <= read_sent;
    end
  end

  // QUEUE PORT
  assign queue_ce = read_issue | write_issue;
  assign queue_we = write_issue;
  assign queue_addr = read_issue ? read_ptr : write_ptr;
  assign queue_wdata = in_data;

endmodule
