// Elastic buffer of symbol pairs from a front-end clock into core_clk.
module lce_elastic_buffer
  import lce_pkg::*;
(
  // WRITE SIDE
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_block,        // front-end soft reset
  input  logic                 wr_valid,
  input  lce_pair_t [1:0]      wr_pair,         // [0] pair A, [1] pair B
  input  logic [1:0]           wr_pair_valid,

  // READ SIDE
  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  output logic                 out_valid,
  output lce_pair_t            out_pair
);

  localparam int DEPTH = 8;

  typedef struct packed {
    lce_pair_t [1:0] pair;
    logic [1:0]      pair_valid;
    logic            eof_last;   // last valid pair ends in an EOF, fillers aside
  } entry_t;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic is_eof(input lce_sym_t sym);
    return sym.ctrl && (sym.data[15:8] == ESC_DL) && (sym.data[7:6] == 2'b01);
  endfunction

  entry_t [DEPTH-1:0] mem;

  logic [3:0] wr_ptr;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_at_wr;
  logic [3:0] rd_ptr_at_wr;
  logic       full;
  logic       write;
  logic       lost;
  entry_t     wr_entry;
  lce_pair_t  wr_last_pair;

  logic [2:0] rd_index;
  logic [3:0] rd_gray;
  logic [3:0] rd_ptr_next;
  logic [3:0] rd_gray_next;
  logic [3:0] wr_gray_at_rd;
  logic       half;
  entry_t     rd_entry;
  logic       available;
  logic       next_available;
  logic       take_b;
  logic       last;
  logic       hold;
  logic       advance;

  // POINTER SYNCHRONIZERS
  for (genvar i = 0; i < 4; i++) begin : g_sync
    lce_sync u_rd_gray_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_at_wr[i])
    );

    lce_sync u_wr_gray_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_at_rd[i])
    );
  end

  // WRITE SIDE
  assign rd_ptr_at_wr = from_gray(rd_gray_at_wr);
  assign full = (wr_ptr[3] != rd_ptr_at_wr[3]) && (wr_ptr[2:0] == rd_ptr_at_wr[2:0]);
  assign write = wr_valid && !wr_block && (|wr_pair_valid) && !full;

  // A filler may follow the EOF, so an EOF in symbol 0 with a filler behind
  // it also waits for the CRC.
  assign wr_last_pair = wr_pair_valid[1] ? wr_pair[1] : wr_pair[0];

  // An entry that follows a dropped one carries a code error on its first
  // symbol, so the decoder marks the frame instead of joining two frames.
  always_comb begin
    wr_entry.pair = wr_pair;
    wr_entry.pair_valid = wr_pair_valid;
    wr_entry.eof_last = is_eof(wr_last_pair.sym1)
                        || (is_eof(wr_last_pair.sym0) && is_filler(wr_last_pair.sym1));
    if (lost) begin
      if (wr_pair_valid[0]) begin
        wr_entry.pair[0].sym0.code_err = 1'b1;
      end else begin
        wr_entry.pair[1].sym0.code_err = 1'b1;
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      mem[wr_ptr[2:0]] <= wr_entry;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ptr <= 4'd0;
      wr_gray <= 4'd0;
      lost <= 1'b0;
    end else begin
      if (write) begin
        wr_ptr <= wr_ptr + 4'd1;
        wr_gray <= to_gray(wr_ptr + 4'd1);
        lost <= 1'b0;
      end else if (wr_valid && !wr_block && (|wr_pair_valid)) begin
        lost <= 1'b1;
      end
    end
  end

  // READ SIDE
  assign rd_entry = mem[rd_index];
  assign available = (rd_gray != wr_gray_at_rd);
  assign next_available = (rd_gray_next != wr_gray_at_rd);
  assign take_b = half || !rd_entry.pair_valid[0];
  assign last = take_b || !rd_entry.pair_valid[1];

  // Hold a last pair that ends in EOF until the next entry is visible, so
  // that the pair holding the CRC leaves in the next cycle.
  assign hold = last && rd_entry.eof_last && !next_available;
  assign advance = available && !hold;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_index <= 3'd0;
      rd_gray <= 4'd0;
      rd_ptr_next <= 4'd1;
      rd_gray_next <= to_gray(4'd1);
      half <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= advance;
      if (advance) begin
        if (last) begin
          rd_index <= rd_ptr_next[2:0];
          rd_gray <= rd_gray_next;
          rd_ptr_next <= rd_ptr_next + 4'd1;
          rd_gray_next <= to_gray(rd_ptr_next + 4'd1);
          half <= 1'b0;
        end else begin
          half <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (advance) begin
      out_pair <= take_b ? rd_entry.pair[1] : rd_entry.pair[0];
    end
  end

endmodule
