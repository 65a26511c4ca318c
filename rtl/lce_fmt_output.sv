// Trace queue and output register of the east trace port.
module lce_fmt_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic         queue_empty,    // nothing stored, in flight or held
  output logic         port_stalled,   // both output registers full

  output logic         queue_ce,
  output logic         queue_we,
  output logic [7:0]   queue_addr,
  output logic [127:0] queue_wdata,
  input  logic [127:0] queue_rdata,

  input  logic         trace_ready,
  output logic         trace_valid,
  output logic [127:0] trace_data
);

  // OUTPUT PAIR
  // trace_data is the head register at the pins. The spare register takes
  // a record while the head waits, so the space seen upstream comes from
  // registers and trace_ready only moves the head.
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         out_space;
  logic         pop;
  logic         push;
  logic [127:0] push_data;

  assign out_space = !(trace_valid & spare_valid);
  assign port_stalled = !out_space;
  assign pop = trace_valid & trace_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (pop || !trace_valid) begin
        trace_valid <= spare_valid | push;
      end
      if (pop || !trace_valid) begin
        spare_valid <= spare_valid & push;
      end else begin
        spare_valid <= spare_valid | push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !trace_valid) begin
      trace_data <= spare_valid ? spare_data : push_data;
    end
    if (push && (spare_valid || (trace_valid && !pop))) begin
      spare_data <= push_data;
    end
  end

  // QUEUE STATE
  // A read in cycle t lands in the wrapper's register in cycle t + 2 and
  // stays there until the next read, so a read is issued only when that
  // register will have been emptied.
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic [8:0] stored;
  logic       read_issue;
  logic       write_issue;
  logic       read_pending;
  logic       held;
  logic       held_move;
  logic       bypass;

  assign queue_empty = (stored == 9'd0) & !read_pending & !held;
  assign bypass = queue_empty & out_space;
  assign held_move = held & out_space;
  assign read_issue = (stored != 9'd0) & !read_pending & (!held | held_move);
  assign in_ready = bypass | (!read_issue & (stored != 9'd256));
  assign write_issue = in_valid & in_ready & !bypass;

  assign push = held_move | (in_valid & bypass);
  assign push_data = held ? queue_rdata : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      read_pending <= 1'b0;
      held <= 1'b0;
    end else begin
      if (write_issue) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (read_issue) begin
        read_ptr <= read_ptr + 8'd1;
      end
      stored <= stored + 9'(write_issue) - 9'(read_issue);
      read_pending <= read_issue;
      held <= read_pending | (held & !held_move);
    end
  end

  // QUEUE PORT
  assign queue_ce = read_issue | write_issue;
  assign queue_we = write_issue;
  assign queue_addr = read_issue ? read_ptr : write_ptr;
  assign queue_wdata = in_data;

endmodule
