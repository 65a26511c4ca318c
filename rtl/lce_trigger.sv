// Staged event trigger over both directions and the line state.
module lce_trigger
  import lce_pkg::*;
#(
  parameter int TRIGGER_STAGES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                event_dn_valid,
  input  lce_event_t                          event_dn,
  input  logic                                event_up_valid,
  input  lce_event_t                          event_up,
  input  logic                                ls_event_valid,
  input  lce_event_t                          ls_event,

  input  logic [TRIGGER_STAGES-1:0][127:0]    stage_value,
  input  logic [TRIGGER_STAGES-1:0][127:0]    stage_mask,
  input  logic [TRIGGER_STAGES-1:0][15:0]     stage_count,
  input  logic [TRIGGER_STAGES-1:0][2:0]      stage_ctrl,
  input  logic [2:0]                          last_stage,
  input  logic                                arm,

  output logic                                trig_out,
  output logic [2:0]                          trig_stage,
  output logic                                mark_valid,
  output logic [2:0]                          mark_stage,
  output logic                                mark_fired
);

  localparam logic [2:0] TOP_STAGE = 3'(TRIGGER_STAGES - 1);

  // MATCH
  // Every stage compares every source, so a stage that has just been
  // entered sees the very next event.
  lce_event_t       source_event [3];
  logic [2:0]       source_valid;
  logic [2:0]       hit [TRIGGER_STAGES];

  assign source_event[0] = event_dn;
  assign source_event[1] = event_up;
  assign source_event[2] = ls_event;
  assign source_valid = {ls_event_valid, event_up_valid, event_dn_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < TRIGGER_STAGES; s++) begin
        hit[s] <= 3'b000;
      end
    end else begin
      for (int s = 0; s < TRIGGER_STAGES; s++) begin
        for (int x = 0; x < 3; x++) begin
          hit[s][x] <= source_valid[x] & stage_ctrl[s][x] & (((source_event[x] ^ stage_value[s]) & stage_mask[s]) == 128'd0);
        end
      end
    end
  end

  // SEQUENCER
  logic [2:0]  stage;
  logic        fired;
  logic        fresh;               // stage entered, count not loaded yet
  logic [15:0] remaining;
  logic [2:0]  current_hit;
  logic [1:0]  hits_now;            // sources matching this cycle, each counts
  logic [15:0] count_now;
  logic [15:0] need;
  logic        done;
  logic [2:0]  last_now;
  logic        final_stage;

  always_comb begin
    current_hit = 3'b000;
    count_now = 16'd0;
    for (int s = 0; s < TRIGGER_STAGES; s++) begin
      if (stage == 3'(s)) begin
        current_hit = hit[s];
        count_now = stage_count[s];
      end
    end
  end

  assign hits_now = {1'b0, current_hit[0]} + {1'b0, current_hit[1]} + {1'b0, current_hit[2]};

  // COUNT 0 counts as 1
  assign need = !fresh ? remaining : ((count_now == 16'd0) ? 16'd1 : count_now);
  assign done = (need[15:2] == 14'd0) & (need[1:0] <= hits_now);

  assign last_now = (last_stage > TOP_STAGE) ? TOP_STAGE : last_stage;
  assign final_stage = stage >= last_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= 3'd0;
      fired <= 1'b0;
      fresh <= 1'b1;
      mark_valid <= 1'b0;
    end else if (arm) begin
      stage <= 3'd0;
      fired <= 1'b0;
      fresh <= 1'b1;
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= !fired & done;
      if (!fired & done) begin
        fresh <= 1'b1;
        if (final_stage) begin
          fired <= 1'b1;
        end else begin
          stage <= stage + 3'd1;
        end
      end else if (!fired & (hits_now != 2'd0)) begin
        fresh <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!fired & !done & (hits_now != 2'd0)) begin
      remaining <= need - {14'd0, hits_now};
    end
  end

  always_ff @(posedge clk) begin
    mark_stage <= stage;
    mark_fired <= final_stage;
  end

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_out <= 1'b0;
      trig_stage <= 3'd0;
    end else begin
      trig_out <= fired;
      trig_stage <= stage;
    end
  end

endmodule
