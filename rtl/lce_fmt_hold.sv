// Small holding queue for the line-state and mark record sources.
module lce_fmt_hold #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4             // power of two
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             valid,     // head holds an entry
  output logic             full,
  output logic [WIDTH-1:0] data
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [PTR_BITS-1:0]         write_ptr;
  logic [PTR_BITS-1:0]         read_ptr;
  logic [PTR_BITS:0]           count;
  logic                        take;
  logic                        leave;

  assign valid = (count != '0);
  assign full = (count == (PTR_BITS+1)'(DEPTH));
  assign leave = pop & valid;
  assign take = in_valid & (!full | leave);
  assign data = entry[read_ptr];

  always_ff @(posedge clk) begin
    if (take) begin
      entry[write_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (take) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (leave) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS+1)'(take) - (PTR_BITS+1)'(leave);
    end
  end

endmodule
