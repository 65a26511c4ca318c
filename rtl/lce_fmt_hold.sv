// Two-entry holding queue for small trace record sources.
module lce_fmt_hold #(
  parameter int WIDTH = 64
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

  logic [WIDTH-1:0] second;
  logic             second_valid;
  logic             take;

  assign full = second_valid;
  assign take = in_valid & (!second_valid | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (pop || !valid) begin
        valid <= second_valid | take;
        second_valid <= second_valid & take;
      end else begin
        second_valid <= second_valid | take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !valid) begin
      data <= second_valid ? second : in_data;
    end
    if (take && (second_valid || (valid && !pop))) begin
      second <= in_data;
    end
  end

endmodule
