// Times of the first PHY word and of the last trace record that leaves the block.
module window_probe (
  input logic       core_clk,
  input logic [1:0] phy_dn_valid,
  input logic [1:0] phy_up_valid,
  input logic       trace_valid,
  input logic       trace_ready
);

  realtime first_word_ns = -1.0;
  realtime last_record_ns = -1.0;
  int      records = 0;

  always @(phy_dn_valid or phy_up_valid) begin
    if (first_word_ns < 0.0 && (|phy_dn_valid || |phy_up_valid)) begin
      first_word_ns = $realtime;
    end
  end

  always @(posedge core_clk) begin
    if (trace_valid === 1'b1 && trace_ready === 1'b1) begin
      last_record_ns = $realtime;
      records = records + 1;
    end
  end

  final begin
    $display("WINDOW first_word_ns %0.3f", first_word_ns);
    $display("WINDOW last_record_ns %0.3f", last_record_ns);
    $display("WINDOW records %0d", records);
  end

endmodule

bind unipro_lce window_probe u_window_probe (.*);
