// UniPro link capture engine of the UFS protocol analyzer.
module unipro_lce
  import lce_pkg::*;
#(
  parameter int TRIGGER_STAGES = 2
) (
  input  logic          core_clk,
  input  logic          ls_clk,
  input  logic          wclk_dn,
  input  logic          wclk_up,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,

  input  logic [39:0]   phy_dn_data0,
  input  logic [39:0]   phy_dn_data1,
  input  logic [1:0]    phy_dn_valid,
  input  logic [1:0]    phy_dn_lock,
  input  logic [39:0]   phy_up_data0,
  input  logic [39:0]   phy_up_data1,
  input  logic [1:0]    phy_up_valid,
  input  logic [1:0]    phy_up_lock,

  output logic [127:0]  trace_data,
  output logic          trace_valid,
  input  logic          trace_ready,

  output logic          trig_out,
  output logic [2:0]    trig_stage,

  input  logic [15:0]   ring_in_data,
  input  logic          ring_in_strobe,
  output logic [15:0]   ring_out_data,
  output logic          ring_out_strobe,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // SCAN
  // The chains are stitched by the flow, which drives scan_out.
  assign scan_out = '0;

  // TEST CLOCK MUXES
  logic ls_clk_t;
  logic wclk_dn_t;
  logic wclk_up_t;
  logic ring_clk_t;

  lce_clock_mux u_tmux_ls (
    .clk       (ls_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (ls_clk_t)
  );

  lce_clock_mux u_tmux_wclk_dn (
    .clk       (wclk_dn),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (wclk_dn_t)
  );

  lce_clock_mux u_tmux_wclk_up (
    .clk       (wclk_up),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (wclk_up_t)
  );

  lce_clock_mux u_tmux_ring (
    .clk       (ring_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clk_t)
  );

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic ls_rst_n;
  logic ring_node_rst_n;

  lce_sync #(.STAGES(2), .RESET_MODE(1'b1)) u_rst_core (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_rst_n)
  );

  lce_sync #(.STAGES(2), .RESET_MODE(1'b1)) u_rst_ls (
    .clk   (ls_clk_t),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (ls_rst_n)
  );

  lce_sync #(.STAGES(2), .RESET_MODE(1'b1)) u_rst_ring (
    .clk   (ring_clk_t),
    .rst_n (ring_rst_n),
    .d     (1'b1),
    .q     (ring_node_rst_n)
  );

  // REGISTER OUTPUTS
  logic        capture_dn;
  logic        capture_up;
  logic        soft_reset_dn;
  logic        soft_reset_up;
  logic        trace_enable;
  logic [2:0]  last_stage;
  logic        arm;
  logic [TRIGGER_STAGES-1:0][127:0] stage_value;
  logic [TRIGGER_STAGES-1:0][127:0] stage_mask;
  logic [TRIGGER_STAGES-1:0][15:0]  stage_count;
  logic [TRIGGER_STAGES-1:0][2:0]   stage_ctrl;

  // CLOCK SWITCHES
  logic fe_clk_dn;
  logic fe_clk_up;
  logic fe_rst_dn_n;
  logic fe_rst_up_n;
  logic sel_word_dn;
  logic sel_word_up;
  logic word_active_dn;
  logic word_active_up;
  logic clock_is_word_dn;
  logic clock_is_word_up;

  lce_clock_switch u_switch_dn (
    .wclk        (wclk_dn_t),
    .ls_clk      (ls_clk_t),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ls_rst_n    (ls_rst_n),
    .test_mode   (test_mode),
    .sel_word    (sel_word_dn),
    .fe_clk      (fe_clk_dn),
    .fe_rst_n    (fe_rst_dn_n),
    .word_active (word_active_dn),
    .sel_is_word (clock_is_word_dn)
  );

  lce_clock_switch u_switch_up (
    .wclk        (wclk_up_t),
    .ls_clk      (ls_clk_t),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ls_rst_n    (ls_rst_n),
    .test_mode   (test_mode),
    .sel_word    (sel_word_up),
    .fe_clk      (fe_clk_up),
    .fe_rst_n    (fe_rst_up_n),
    .word_active (word_active_up),
    .sel_is_word (clock_is_word_up)
  );

  // FRONT-END SOFT RESETS
  logic soft_rst_dn;
  logic soft_rst_up;

  lce_sync #(.STAGES(2)) u_soft_dn (
    .clk   (fe_clk_dn),
    .rst_n (fe_rst_dn_n),
    .d     (soft_reset_dn),
    .q     (soft_rst_dn)
  );

  lce_sync #(.STAGES(2)) u_soft_up (
    .clk   (fe_clk_up),
    .rst_n (fe_rst_up_n),
    .d     (soft_reset_up),
    .q     (soft_rst_up)
  );

  // LANE FRONT ENDS
  logic [3:0][1:0]      lane_valid;     // dn0, dn1, up0, up1
  logic [3:0]           lane_aligned;
  lce_sym_t [3:0][1:0]  lane_sym;
  logic [3:0][1:0]      lane_sob;

  lce_lane_frontend u_fe_dn0 (
    .clk          (fe_clk_dn),
    .rst_n        (fe_rst_dn_n),
    .soft_rst     (soft_rst_dn),
    .phy_data     (phy_dn_data0),
    .phy_valid    (phy_dn_valid[0]),
    .phy_lock     (phy_dn_lock[0]),
    .lane_valid   (lane_valid[0]),
    .lane_aligned (lane_aligned[0]),
    .lane_sym     (lane_sym[0]),
    .sob_seen     (lane_sob[0])
  );

  lce_lane_frontend u_fe_dn1 (
    .clk          (fe_clk_dn),
    .rst_n        (fe_rst_dn_n),
    .soft_rst     (soft_rst_dn),
    .phy_data     (phy_dn_data1),
    .phy_valid    (phy_dn_valid[1]),
    .phy_lock     (phy_dn_lock[1]),
    .lane_valid   (lane_valid[1]),
    .lane_aligned (lane_aligned[1]),
    .lane_sym     (lane_sym[1]),
    .sob_seen     (lane_sob[1])
  );

  lce_lane_frontend u_fe_up0 (
    .clk          (fe_clk_up),
    .rst_n        (fe_rst_up_n),
    .soft_rst     (soft_rst_up),
    .phy_data     (phy_up_data0),
    .phy_valid    (phy_up_valid[0]),
    .phy_lock     (phy_up_lock[0]),
    .lane_valid   (lane_valid[2]),
    .lane_aligned (lane_aligned[2]),
    .lane_sym     (lane_sym[2]),
    .sob_seen     (lane_sob[2])
  );

  lce_lane_frontend u_fe_up1 (
    .clk          (fe_clk_up),
    .rst_n        (fe_rst_up_n),
    .soft_rst     (soft_rst_up),
    .phy_data     (phy_up_data1),
    .phy_valid    (phy_up_valid[1]),
    .phy_lock     (phy_up_lock[1]),
    .lane_valid   (lane_valid[3]),
    .lane_aligned (lane_aligned[3]),
    .lane_sym     (lane_sym[3]),
    .sob_seen     (lane_sob[3])
  );

  // DESKEW
  logic                 wr_valid_dn;
  logic                 wr_valid_up;
  lce_pair_t [1:0]      wr_pair_dn;
  lce_pair_t [1:0]      wr_pair_up;
  logic [1:0]           wr_pair_valid_dn;
  logic [1:0]           wr_pair_valid_up;
  logic                 burst_fe_dn;
  logic                 burst_fe_up;
  logic [1:0]           clock_word;

  lce_deskew u_deskew_dn (
    .clk           (fe_clk_dn),
    .rst_n         (fe_rst_dn_n),
    .soft_rst      (soft_rst_dn),
    .lane_valid    (lane_valid[1:0]),
    .lane_aligned  (lane_aligned[1:0]),
    .lane_sym      (lane_sym[1:0]),
    .sob_seen      (lane_sob[1:0]),
    .clock_word    (clock_word[0]),
    .wr_valid      (wr_valid_dn),
    .wr_pair       (wr_pair_dn),
    .wr_pair_valid (wr_pair_valid_dn),
    .burst         (burst_fe_dn)
  );

  lce_deskew u_deskew_up (
    .clk           (fe_clk_up),
    .rst_n         (fe_rst_up_n),
    .soft_rst      (soft_rst_up),
    .lane_valid    (lane_valid[3:2]),
    .lane_aligned  (lane_aligned[3:2]),
    .lane_sym      (lane_sym[3:2]),
    .sob_seen      (lane_sob[3:2]),
    .clock_word    (clock_word[1]),
    .wr_valid      (wr_valid_up),
    .wr_pair       (wr_pair_up),
    .wr_pair_valid (wr_pair_valid_up),
    .burst         (burst_fe_up)
  );

  // ELASTIC BUFFERS
  logic      in_valid_dn;
  logic      in_valid_up;
  lce_pair_t in_pair_dn;
  lce_pair_t in_pair_up;

  lce_elastic_buffer u_eb_dn (
    .wr_clk        (fe_clk_dn),
    .wr_rst_n      (fe_rst_dn_n),
    .wr_block      (soft_rst_dn),
    .wr_valid      (wr_valid_dn),
    .wr_pair       (wr_pair_dn),
    .wr_pair_valid (wr_pair_valid_dn),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .out_valid     (in_valid_dn),
    .out_pair      (in_pair_dn)
  );

  lce_elastic_buffer u_eb_up (
    .wr_clk        (fe_clk_up),
    .wr_rst_n      (fe_rst_up_n),
    .wr_block      (soft_rst_up),
    .wr_valid      (wr_valid_up),
    .wr_pair       (wr_pair_up),
    .wr_pair_valid (wr_pair_valid_up),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .out_valid     (in_valid_up),
    .out_pair      (in_pair_up)
  );

  // LINE STATE
  logic       ls_event_valid;
  lce_event_t ls_event;
  logic [1:0] status_burst;
  logic [1:0][2:0] status_mode;
  logic [1:0][2:0] status_gear;
  logic       status_series;
  logic [1:0] line_reset;

  lce_line_state u_line_state (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .in_valid         ({in_valid_up, in_valid_dn}),
    .in_pair          ({in_pair_up, in_pair_dn}),
    .fe_burst         ({burst_fe_up, burst_fe_dn}),
    .soft_reset       ({soft_reset_up, soft_reset_dn}),
    .word_active      ({word_active_up, word_active_dn}),
    .clock_is_word    ({clock_is_word_up, clock_is_word_dn}),
    .sel_word         ({sel_word_up, sel_word_dn}),
    .clock_word       (clock_word),
    .ls_event_valid   (ls_event_valid),
    .ls_event         (ls_event),
    .status_burst     (status_burst),
    .status_mode      (status_mode),
    .status_gear      (status_gear),
    .status_series    (status_series),
    .line_reset       (line_reset)
  );

  // TIMESTAMP
  logic [47:0] timestamp;

  // DATA-LINK DECODERS
  logic [1:0][7:0] fb_consumed_dn;
  logic [1:0][7:0] fb_consumed_up;
  logic [1:0]  desc_room;
  logic [1:0]  fb_wr_en_dn;
  logic [1:0]  fb_wr_en_up;
  logic [7:0]  fb_wr_addr_dn;
  logic [7:0]  fb_wr_addr_up;
  logic [63:0] fb_wr_data_dn;
  logic [63:0] fb_wr_data_up;
  logic        desc_valid_dn;
  logic        desc_valid_up;
  lce_desc_t   desc_dn;
  lce_desc_t   desc_up;
  logic [1:0]  pl_valid_dn;
  logic [1:0]  pl_valid_up;
  logic        pl_tc_dn;
  logic        pl_tc_up;
  logic [15:0] pl_data0_dn;
  logic [15:0] pl_data0_up;
  logic [15:0] pl_data1_dn;
  logic [15:0] pl_data1_up;
  logic        pl_first_dn;
  logic        pl_first_up;
  logic        verdict_valid_dn;
  logic        verdict_valid_up;
  logic        verdict_tc_dn;
  logic        verdict_tc_up;
  lce_flags_t  verdict_flags_dn;
  lce_flags_t  verdict_flags_up;
  logic [4:0]  verdict_fsn_dn;
  logic [4:0]  verdict_fsn_up;
  logic [8:0]  verdict_length_dn;
  logic [8:0]  verdict_length_up;
  logic        ack_valid_dn;
  logic        ack_valid_up;
  lce_ack_t    ack_dn;
  lce_ack_t    ack_up;
  logic [5:0]  cnt_dn;            // frames_ok, crc_err, seq_err, replay, nak_marked, fb_drop
  logic [5:0]  cnt_up;
  logic [1:0]  cnt_code_err_dn;
  logic [1:0]  cnt_code_err_up;
  logic        cnt_cmd_lost_dn;
  logic        cnt_cmd_lost_up;
  logic [7:0][1:0] count_inc_dn;
  logic [7:0][1:0] count_inc_up;
  logic        hist_ce_dn;
  logic        hist_ce_up;
  logic        hist_we_dn;
  logic        hist_we_up;
  logic [4:0]  hist_addr_dn;
  logic [4:0]  hist_addr_up;
  logic [45:0] hist_wdata_dn;
  logic [45:0] hist_wdata_up;
  logic [45:0] hist_rdata_dn;
  logic [45:0] hist_rdata_up;

  lce_dl_decoder u_dec_dn (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid_dn),
    .in_pair        (in_pair_dn),
    .timestamp      (timestamp),
    .peer_ack_valid (ack_valid_up),
    .peer_ack       (ack_up),
    .own_ack_valid  (ack_valid_dn),
    .own_ack        (ack_dn),
    .fb_rd_ptr0     (fb_consumed_dn[0]),
    .fb_rd_ptr1     (fb_consumed_dn[1]),
    .desc_room_ok   (desc_room[0]),
    .fb_wr_en       (fb_wr_en_dn),
    .fb_wr_addr     (fb_wr_addr_dn),
    .fb_wr_data     (fb_wr_data_dn),
    .desc_valid     (desc_valid_dn),
    .desc           (desc_dn),
    .pl_valid       (pl_valid_dn),
    .pl_tc          (pl_tc_dn),
    .pl_data0       (pl_data0_dn),
    .pl_data1       (pl_data1_dn),
    .pl_first       (pl_first_dn),
    .verdict_valid  (verdict_valid_dn),
    .verdict_tc     (verdict_tc_dn),
    .verdict_flags  (verdict_flags_dn),
    .verdict_fsn    (verdict_fsn_dn),
    .verdict_length (verdict_length_dn),
    .cnt_frames_ok  (cnt_dn[0]),
    .cnt_crc_err    (cnt_dn[1]),
    .cnt_seq_err    (cnt_dn[2]),
    .cnt_replay     (cnt_dn[3]),
    .cnt_nak_marked (cnt_dn[4]),
    .cnt_code_err   (cnt_code_err_dn),
    .cnt_fb_drop    (cnt_dn[5]),
    .hist_ce        (hist_ce_dn),
    .hist_we        (hist_we_dn),
    .hist_addr      (hist_addr_dn),
    .hist_wdata     (hist_wdata_dn),
    .hist_rdata     (hist_rdata_dn)
  );

  lce_dl_decoder u_dec_up (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid_up),
    .in_pair        (in_pair_up),
    .timestamp      (timestamp),
    .peer_ack_valid (ack_valid_dn),
    .peer_ack       (ack_dn),
    .own_ack_valid  (ack_valid_up),
    .own_ack        (ack_up),
    .fb_rd_ptr0     (fb_consumed_up[0]),
    .fb_rd_ptr1     (fb_consumed_up[1]),
    .desc_room_ok   (desc_room[1]),
    .fb_wr_en       (fb_wr_en_up),
    .fb_wr_addr     (fb_wr_addr_up),
    .fb_wr_data     (fb_wr_data_up),
    .desc_valid     (desc_valid_up),
    .desc           (desc_up),
    .pl_valid       (pl_valid_up),
    .pl_tc          (pl_tc_up),
    .pl_data0       (pl_data0_up),
    .pl_data1       (pl_data1_up),
    .pl_first       (pl_first_up),
    .verdict_valid  (verdict_valid_up),
    .verdict_tc     (verdict_tc_up),
    .verdict_flags  (verdict_flags_up),
    .verdict_fsn    (verdict_fsn_up),
    .verdict_length (verdict_length_up),
    .cnt_frames_ok  (cnt_up[0]),
    .cnt_crc_err    (cnt_up[1]),
    .cnt_seq_err    (cnt_up[2]),
    .cnt_replay     (cnt_up[3]),
    .cnt_nak_marked (cnt_up[4]),
    .cnt_code_err   (cnt_code_err_up),
    .cnt_fb_drop    (cnt_up[5]),
    .hist_ce        (hist_ce_up),
    .hist_we        (hist_we_up),
    .hist_addr      (hist_addr_up),
    .hist_wdata     (hist_wdata_up),
    .hist_rdata     (hist_rdata_up)
  );

  lce_sram_32x46 u_hist_dn (
    .clk   (core_clk),
    .ce    (hist_ce_dn),
    .we    (hist_we_dn),
    .addr  (hist_addr_dn),
    .wdata (hist_wdata_dn),
    .rdata (hist_rdata_dn)
  );

  lce_sram_32x46 u_hist_up (
    .clk   (core_clk),
    .ce    (hist_ce_up),
    .we    (hist_we_up),
    .addr  (hist_addr_up),
    .wdata (hist_wdata_up),
    .rdata (hist_rdata_up)
  );

  // REASSEMBLY
  logic        slot_free_valid_dn;
  logic        slot_free_valid_up;
  logic [2:0]  slot_free_dn;
  logic [2:0]  slot_free_up;
  logic        cmd_wr_en_dn;
  logic        cmd_wr_en_up;
  logic [6:0]  cmd_wr_addr_dn;
  logic [6:0]  cmd_wr_addr_up;
  logic [63:0] cmd_wr_data_dn;
  logic [63:0] cmd_wr_data_up;
  logic        pkt_valid_dn;
  logic        pkt_valid_up;
  lce_pkt_t    pkt_dn;
  lce_pkt_t    pkt_up;
  logic        event_valid_dn;
  logic        event_valid_up;
  lce_event_t  event_dn;
  lce_event_t  event_up;

  lce_reassembly #(.DIR(1'b0)) u_rsm_dn (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .pl_valid        (pl_valid_dn),
    .pl_tc           (pl_tc_dn),
    .pl_data0        (pl_data0_dn),
    .pl_data1        (pl_data1_dn),
    .pl_first        (pl_first_dn),
    .verdict_valid   (verdict_valid_dn),
    .verdict_tc      (verdict_tc_dn),
    .verdict_flags   (verdict_flags_dn),
    .verdict_fsn     (verdict_fsn_dn),
    .verdict_length  (verdict_length_dn),
    .line_reset      (line_reset[0]),
    .slot_free_valid (slot_free_valid_dn),
    .slot_free_slot  (slot_free_dn),
    .timestamp       (timestamp),
    .cmd_wr_en       (cmd_wr_en_dn),
    .cmd_wr_addr     (cmd_wr_addr_dn),
    .cmd_wr_data     (cmd_wr_data_dn),
    .pkt_valid       (pkt_valid_dn),
    .pkt             (pkt_dn),
    .event_valid     (event_valid_dn),
    .event_data      (event_dn),
    .cnt_cmd_lost    (cnt_cmd_lost_dn)
  );

  lce_reassembly #(.DIR(1'b1)) u_rsm_up (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .pl_valid        (pl_valid_up),
    .pl_tc           (pl_tc_up),
    .pl_data0        (pl_data0_up),
    .pl_data1        (pl_data1_up),
    .pl_first        (pl_first_up),
    .verdict_valid   (verdict_valid_up),
    .verdict_tc      (verdict_tc_up),
    .verdict_flags   (verdict_flags_up),
    .verdict_fsn     (verdict_fsn_up),
    .verdict_length  (verdict_length_up),
    .line_reset      (line_reset[1]),
    .slot_free_valid (slot_free_valid_up),
    .slot_free_slot  (slot_free_up),
    .timestamp       (timestamp),
    .cmd_wr_en       (cmd_wr_en_up),
    .cmd_wr_addr     (cmd_wr_addr_up),
    .cmd_wr_data     (cmd_wr_data_up),
    .pkt_valid       (pkt_valid_up),
    .pkt             (pkt_up),
    .event_valid     (event_valid_up),
    .event_data      (event_up),
    .cnt_cmd_lost    (cnt_cmd_lost_up)
  );

  // TRIGGER
  logic       mark_valid;
  logic [2:0] mark_stage;
  logic       mark_fired;

  lce_trigger #(.TRIGGER_STAGES(TRIGGER_STAGES)) u_trigger (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .event_dn_valid (event_valid_dn),
    .event_dn       (event_dn),
    .event_up_valid (event_valid_up),
    .event_up       (event_up),
    .ls_event_valid (ls_event_valid),
    .ls_event       (ls_event),
    .stage_value    (stage_value),
    .stage_mask     (stage_mask),
    .stage_count    (stage_count),
    .stage_ctrl     (stage_ctrl),
    .last_stage     (last_stage),
    .arm            (arm),
    .trig_out       (trig_out),
    .trig_stage     (trig_stage),
    .mark_valid     (mark_valid),
    .mark_stage     (mark_stage),
    .mark_fired     (mark_fired)
  );

  // FRAME, COMMAND AND TRACE BUFFERS
  // Index 0 is dn TC0, 1 dn TC1, 2 up TC0, 3 up TC1.
  logic [3:0]        fb_ce;
  logic [3:0]        fb_we;
  logic [3:0][7:0]   fb_addr;
  logic [3:0][63:0]  fb_rdata;
  logic [1:0]        cmd_ce;
  logic [1:0]        cmd_we;
  logic [1:0][6:0]   cmd_addr;
  logic [1:0][63:0]  cmd_rdata;
  logic              queue_ce;
  logic              queue_we;
  logic [7:0]        queue_addr;
  logic [127:0]      queue_wdata;
  logic [127:0]      queue_rdata;
  logic [1:0]        trace_lost_inc;

  lce_sram_256x64 u_fb_dn_tc0 (
    .clk   (core_clk),
    .ce    (fb_ce[0]),
    .we    (fb_we[0]),
    .addr  (fb_addr[0]),
    .wdata (fb_wr_data_dn),
    .rdata (fb_rdata[0])
  );

  lce_sram_256x64 u_fb_dn_tc1 (
    .clk   (core_clk),
    .ce    (fb_ce[1]),
    .we    (fb_we[1]),
    .addr  (fb_addr[1]),
    .wdata (fb_wr_data_dn),
    .rdata (fb_rdata[1])
  );

  lce_sram_256x64 u_fb_up_tc0 (
    .clk   (core_clk),
    .ce    (fb_ce[2]),
    .we    (fb_we[2]),
    .addr  (fb_addr[2]),
    .wdata (fb_wr_data_up),
    .rdata (fb_rdata[2])
  );

  lce_sram_256x64 u_fb_up_tc1 (
    .clk   (core_clk),
    .ce    (fb_ce[3]),
    .we    (fb_we[3]),
    .addr  (fb_addr[3]),
    .wdata (fb_wr_data_up),
    .rdata (fb_rdata[3])
  );

  lce_sram_128x64 u_cmd_dn (
    .clk   (core_clk),
    .ce    (cmd_ce[0]),
    .we    (cmd_we[0]),
    .addr  (cmd_addr[0]),
    .wdata (cmd_wr_data_dn),
    .rdata (cmd_rdata[0])
  );

  lce_sram_128x64 u_cmd_up (
    .clk   (core_clk),
    .ce    (cmd_ce[1]),
    .we    (cmd_we[1]),
    .addr  (cmd_addr[1]),
    .wdata (cmd_wr_data_up),
    .rdata (cmd_rdata[1])
  );

  lce_sram_256x128 u_trace (
    .clk   (core_clk),
    .ce    (queue_ce),
    .we    (queue_we),
    .addr  (queue_addr),
    .wdata (queue_wdata),
    .rdata (queue_rdata)
  );

  // TRACE FORMATTER
  lce_trace_formatter u_formatter (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .trace_enable    (trace_enable),
    .capture         ({capture_up, capture_dn}),
    .timestamp       (timestamp),
    .desc_valid      ({desc_valid_up, desc_valid_dn}),
    .desc            ({desc_up, desc_dn}),
    .fb_drop         ({cnt_up[5], cnt_dn[5]}),
    .fb_consumed     ({fb_consumed_up, fb_consumed_dn}),
    .desc_room       (desc_room),
    .fb_wr_en        ({fb_wr_en_up, fb_wr_en_dn}),
    .fb_wr_addr      ({fb_wr_addr_up, fb_wr_addr_dn}),
    .fb_ce           (fb_ce),
    .fb_we           (fb_we),
    .fb_addr         (fb_addr),
    .fb_rdata        (fb_rdata),
    .pkt_valid       ({pkt_valid_up, pkt_valid_dn}),
    .pkt             ({pkt_up, pkt_dn}),
    .slot_free_valid ({slot_free_valid_up, slot_free_valid_dn}),
    .slot_free       ({slot_free_up, slot_free_dn}),
    .cmd_wr_en       ({cmd_wr_en_up, cmd_wr_en_dn}),
    .cmd_wr_addr     ({cmd_wr_addr_up, cmd_wr_addr_dn}),
    .cmd_ce          (cmd_ce),
    .cmd_we          (cmd_we),
    .cmd_addr        (cmd_addr),
    .cmd_rdata       (cmd_rdata),
    .ls_event_valid  (ls_event_valid),
    .ls_event        (ls_event),
    .mark_valid      (mark_valid),
    .mark_stage      (mark_stage),
    .mark_fired      (mark_fired),
    .queue_ce        (queue_ce),
    .queue_we        (queue_we),
    .queue_addr      (queue_addr),
    .queue_wdata     (queue_wdata),
    .queue_rdata     (queue_rdata),
    .trace_ready     (trace_ready),
    .trace_valid     (trace_valid),
    .trace_data      (trace_data),
    .trace_lost_inc  (trace_lost_inc)
  );

  // REGISTER RING
  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ring_core_up;

  lce_ring_node u_ring_node (
    .clk             (ring_clk_t),
    .rst_n           (ring_node_rst_n),
    .core_rst_pin_n  (rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .core_up         (ring_core_up)
  );

  // COUNTER INCREMENTS
  assign count_inc_dn = {{1'b0, cnt_cmd_lost_dn}, {1'b0, cnt_dn[5]}, cnt_code_err_dn, {1'b0, cnt_dn[4]},
                         {1'b0, cnt_dn[3]}, {1'b0, cnt_dn[2]}, {1'b0, cnt_dn[1]}, {1'b0, cnt_dn[0]}};
  assign count_inc_up = {{1'b0, cnt_cmd_lost_up}, {1'b0, cnt_up[5]}, cnt_code_err_up, {1'b0, cnt_up[4]},
                         {1'b0, cnt_up[3]}, {1'b0, cnt_up[2]}, {1'b0, cnt_up[1]}, {1'b0, cnt_up[0]}};

  lce_regs #(.TRIGGER_STAGES(TRIGGER_STAGES)) u_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .ring_rst_pin_n (ring_rst_n),
    .ring_node_up   (ring_node_rst_n),
    .ring_core_up   (ring_core_up),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .capture_dn     (capture_dn),
    .capture_up     (capture_up),
    .soft_reset_dn  (soft_reset_dn),
    .soft_reset_up  (soft_reset_up),
    .trace_enable   (trace_enable),
    .last_stage     (last_stage),
    .arm            (arm),
    .stage_value    (stage_value),
    .stage_mask     (stage_mask),
    .stage_count    (stage_count),
    .stage_ctrl     (stage_ctrl),
    .clock_is_word  ({clock_is_word_up, clock_is_word_dn}),
    .burst          (status_burst),
    .mode_dn        (status_mode[0]),
    .mode_up        (status_mode[1]),
    .gear_dn        (status_gear[0]),
    .gear_up        (status_gear[1]),
    .trig_fired     (trig_out),
    .trig_stage     (trig_stage),
    .count_inc_dn   (count_inc_dn),
    .count_inc_up   (count_inc_up),
    .trace_lost_inc (trace_lost_inc)
  );

endmodule
