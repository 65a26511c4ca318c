// Control, status and counter registers behind the ring handshake.
module lce_regs #(
  parameter int TRIGGER_STAGES = 4
) (
  input  logic        clk,
  input  logic        rst_n,            // core domain, synchronized
  input  logic        ring_rst_pin_n,   // ring_rst_n at the pin, asynchronous
  input  logic        ring_node_up,     // ring domain, the node's reset synchronizer
  input  logic        ring_core_up,     // ring domain, the node's core reset synchronizer

  input  logic        req_toggle,       // ring domain
  input  logic        req_write,        // held with req_toggle
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,

  output logic        capture_dn,
  output logic        capture_up,
  output logic        soft_reset_dn,
  output logic        soft_reset_up,
  output logic        trace_enable,
  output logic [2:0]  last_stage,
  output logic        arm,
  output logic [TRIGGER_STAGES-1:0][127:0] stage_value,
  output logic [TRIGGER_STAGES-1:0][127:0] stage_mask,
  output logic [TRIGGER_STAGES-1:0][15:0]  stage_count,
  output logic [TRIGGER_STAGES-1:0][2:0]   stage_ctrl,

  input  logic [1:0]  clock_is_word,    // [0] dn, [1] up
  input  logic [1:0]  burst,
  input  logic [2:0]  mode_dn,
  input  logic [2:0]  mode_up,
  input  logic [2:0]  gear_dn,
  input  logic [2:0]  gear_up,
  input  logic        trig_fired,
  input  logic [2:0]  trig_stage,

  input  logic [7:0][1:0] count_inc_dn, // frames_ok .. cmd_lost, 0 to 3 a cycle
  input  logic [7:0][1:0] count_inc_up,
  input  logic [1:0]      trace_lost_inc
);

  localparam logic [31:0] ID_VALUE = 32'h4C43_4501;
  localparam logic [4:0] CTRL_RESET = 5'b10011;
  localparam int COUNTERS = 17;

  // HANDSHAKE
  // Either reset clears this end. The ring reset reaches the core domain
  // through its own synchronizer, which asserts at once.
  logic ring_up;
  logic core_end_rst_n;
  logic ring_node_seen;
  logic ring_core_seen;
  logic handshake_rst_n;
  logic req_seen_sync;
  logic req_seen;

  lce_sync #(.STAGES(2), .RESET_MODE(1'b1)) u_ring_reset (
    .clk   (clk),
    .rst_n (ring_rst_pin_n),
    .d     (1'b1),
    .q     (ring_up)
  );

  assign core_end_rst_n = rst_n & ring_up;

  // This end stays in reset until the ring end is seen out of reset. The
  // ring end clears only at a ring_clk edge, and after a short pulse it
  // would still hold the last request when the core left reset.
  lce_sync #(.STAGES(2)) u_ring_node_sync (
    .clk   (clk),
    .rst_n (core_end_rst_n),
    .d     (ring_node_up),
    .q     (ring_node_seen)
  );

  lce_sync #(.STAGES(2)) u_ring_core_sync (
    .clk   (clk),
    .rst_n (core_end_rst_n),
    .d     (ring_core_up),
    .q     (ring_core_seen)
  );

  assign handshake_rst_n = core_end_rst_n & ring_node_seen & ring_core_seen;

  lce_sync #(.STAGES(2)) u_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (req_toggle),
    .q     (req_seen_sync)
  );

  // ACCESS PIPELINE
  // The request fields have been held for two cycles when the toggle is
  // seen, so they are sampled here without their own synchronizer.
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        answer;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      req_seen <= 1'b0;
      access <= 1'b0;
      answer <= 1'b0;
    end else begin
      req_seen <= req_seen_sync;
      access <= (req_seen_sync != req_seen);
      answer <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (req_seen_sync != req_seen) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  logic write_strobe;
  logic [3:0] page;
  logic [3:0] offset;

  assign write_strobe = access & access_write;
  assign page = access_addr[7:4];
  assign offset = access_addr[3:0];

  // CONTROL REGISTERS
  logic [4:0] ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= CTRL_RESET;
      last_stage <= 3'd0;
      arm <= 1'b0;
    end else begin
      arm <= 1'b0;
      if (write_strobe && access_addr == 8'h01) begin
        ctrl <= access_wdata[4:0];
      end
      if (write_strobe && access_addr == 8'h03) begin
        if (access_wdata[2:0] > 3'(TRIGGER_STAGES - 1)) begin
          last_stage <= 3'(TRIGGER_STAGES - 1);
        end else begin
          last_stage <= access_wdata[2:0];
        end
        arm <= access_wdata[8];
      end
    end
  end

  assign capture_dn = ctrl[0];
  assign capture_up = ctrl[1];
  assign soft_reset_dn = ctrl[2];
  assign soft_reset_up = ctrl[3];
  assign trace_enable = ctrl[4];

  // TRIGGER STAGES
  for (genvar s = 0; s < TRIGGER_STAGES; s++) begin : g_stage
    logic stage_hit;

    assign stage_hit = write_strobe && page == 4'(4 + s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_value[s] <= '0;
        stage_mask[s] <= '0;
        stage_count[s] <= '0;
        stage_ctrl[s] <= '0;
      end else if (stage_hit) begin
        case (offset)
          4'd0: stage_value[s][31:0] <= access_wdata;
          4'd1: stage_value[s][63:32] <= access_wdata;
          4'd2: stage_value[s][95:64] <= access_wdata;
          4'd3: stage_value[s][127:96] <= access_wdata;
          4'd4: stage_mask[s][31:0] <= access_wdata;
          4'd5: stage_mask[s][63:32] <= access_wdata;
          4'd6: stage_mask[s][95:64] <= access_wdata;
          4'd7: stage_mask[s][127:96] <= access_wdata;
          4'd8: stage_count[s] <= access_wdata[15:0];
          4'd9: stage_ctrl[s] <= access_wdata[2:0];
          default: ;
        endcase
      end
    end
  end

  // COUNTERS
  // Index 0 to 7 are the dn counters, 8 to 15 the up counters, 16 trace_lost.
  // A write clears the counter and wins over an increment in the same cycle.
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][1:0]  counter_inc;

  assign counter_inc = {trace_lost_inc, count_inc_up, count_inc_dn};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic clear;
    logic [32:0] sum;

    assign clear = write_strobe && access_addr == 8'(8'h10 + c);
    assign sum = {1'b0, counter[c]} + {31'd0, counter_inc[c]};

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        counter[c] <= '0;
      end else if (sum[32]) begin
        counter[c] <= '1;
      end else begin
        counter[c] <= sum[31:0];
      end
    end
  end

  // READ MUX
  logic [31:0] status;
  logic [31:0] read_word;

  assign status = {12'd0, trig_stage, trig_fired, gear_up, gear_dn, mode_up, mode_dn,
                   burst, clock_is_word};

  always_comb begin
    read_word = '0;
    case (page)
      4'h0: begin
        case (offset)
          4'd0: read_word = ID_VALUE;
          4'd1: read_word = {27'd0, ctrl};
          4'd2: read_word = status;
          4'd3: read_word = {29'd0, last_stage};
          default: ;
        endcase
      end
      4'h1: read_word = counter[offset];
      4'h2: read_word = (offset == 4'd0) ? counter[16] : 32'd0;
      default: ;
    endcase
    for (int s = 0; s < TRIGGER_STAGES; s++) begin
      if (page == 4'(4 + s)) begin
        case (offset)
          4'd0: read_word = stage_value[s][31:0];
          4'd1: read_word = stage_value[s][63:32];
          4'd2: read_word = stage_value[s][95:64];
          4'd3: read_word = stage_value[s][127:96];
          4'd4: read_word = stage_mask[s][31:0];
          4'd5: read_word = stage_mask[s][63:32];
          4'd6: read_word = stage_mask[s][95:64];
          4'd7: read_word = stage_mask[s][127:96];
          4'd8: read_word = {16'd0, stage_count[s]};
          4'd9: read_word = {29'd0, stage_ctrl[s]};
          default: ;
        endcase
      end
    end
  end

  // ANSWER
  // The value is read in the cycle of the access, before a write in that
  // cycle takes effect, and the toggle follows one cycle later.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      ack_toggle <= 1'b0;
      ack_rdata <= '0;
    end else begin
      if (access) begin
        ack_rdata <= read_word;
      end
      if (answer) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

endmodule
