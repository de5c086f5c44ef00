// Tradewind-MOS top level: clocks, resets and the units in data-flow order

module tradewind
  import tw_pkg::*;
(
  // Core clock and reset
  input  logic               clk,
  input  logic               rst_n,

  // Vector stream
  input  logic               vec_valid,
  output logic               vec_ready,
  input  logic [VEC_W-1:0]   vec_data,
  input  logic               vec_last,

  // Readback stream
  input  logic               rdb_valid,
  output logic               rdb_ready,
  input  logic [RDB_W-1:0]   rdb_data,
  input  logic               rdb_last,

  // Map stream
  output logic               map_valid,
  input  logic               map_ready,
  output logic [MAP_W-1:0]   map_data,
  output logic               map_last,
  output logic               map_record,

  // Model result
  output logic               mdl_valid,
  input  logic               mdl_ready,
  output logic [MDL_W-1:0]   mdl_data,

  // Register ring
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               ring_in_valid,
  output logic               ring_in_ready,
  input  logic [7:0]         ring_in_data,
  output logic               ring_out_valid,
  input  logic               ring_out_ready,
  output logic [7:0]         ring_out_data,

  // Test
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [15:0]        scan_in,
  output logic [15:0]        scan_out,
  input  logic               bist_en,
  output logic               bist_done,
  output logic               bist_fail
);

  // Scan chains are stitched in the layout, so the RTL only ties the outputs
  assign scan_out = '0;

  // Core reset
  logic rst_sync_n;

  tw_reset_sync u_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst_sync_n(rst_sync_n)
  );

  // BIST request
  // bist_en is asynchronous to clk. Only the synchronized level is used, so the pass end,
  // the start decision and mbist all see the same edge.
  logic bist_sync;

  tw_sync #(.RESET_VALUE(1'b0)) u_bist_sync (
    .clk  (clk),
    .rst_n(rst_sync_n),
    .d    (bist_en),
    .q    (bist_sync)
  );

  // Pass control and clock enables
  logic root_clk;
  logic root_en;
  logic front_en;
  logic nbhd_en;
  logic label_en;
  logic stats_en;
  logic solver_en;
  logic out_en;
  logic mbist_en;

  pass_cfg_t cfg;
  model_t    model;
  logic      pass_start;
  logic      pass_active;
  logic      pass_over;
  logic      adv;

  logic cmd_req;
  logic [$bits(model_t)+$bits(pass_cfg_t)-1:0] cmd_cfg;
  logic cmd_ack;
  logic cmd_aborted;

  logic stall_kept;
  logic stall_label;
  logic stall_stats;
  logic stall_map;

  logic vec_valid_seen;
  logic rdb_valid_seen;

  logic label_done;
  logic stats_done;
  logic trailer_done;
  logic mdl_done;

  lsq_sums_t sums;
  logic      sums_valid;
  model_t    result;
  logic      singular;
  logic      result_valid;

  pass_ctrl u_pass_ctrl (
    .clk           (clk),
    .root_clk      (root_clk),
    .rst_sync_n    (rst_sync_n),
    .test_mode     (test_mode),
    .bist_en       (bist_sync),
    .bist_done     (bist_done),
    .cmd_req       (cmd_req),
    .cmd_cfg       (cmd_cfg),
    .cmd_ack       (cmd_ack),
    .cmd_aborted   (cmd_aborted),
    .cfg           (cfg),
    .model         (model),
    .pass_start    (pass_start),
    .pass_active   (pass_active),
    .pass_over     (pass_over),
    .adv           (adv),
    .stall_kept    (stall_kept),
    .stall_label   (stall_label),
    .stall_stats   (stall_stats),
    .stall_map     (stall_map),
    .label_done    (label_done),
    .sums_valid    (sums_valid),
    .result        (result),
    .stats_done    (stats_done),
    .trailer_done  (trailer_done),
    .mdl_done      (mdl_done),
    .vec_valid_seen(vec_valid_seen),
    .rdb_valid_seen(rdb_valid_seen),
    .vec_ready     (vec_ready),
    .rdb_ready     (rdb_ready),
    .map_valid     (map_valid),
    .mdl_valid     (mdl_valid),
    .root_en       (root_en),
    .front_en      (front_en),
    .nbhd_en       (nbhd_en),
    .label_en      (label_en),
    .stats_en      (stats_en),
    .solver_en     (solver_en),
    .out_en        (out_en),
    .mbist_en      (mbist_en)
  );

  // Root and unit clock gates
  logic front_clk;
  logic nbhd_clk;
  logic label_clk;
  logic stats_clk;
  logic solver_clk;
  logic out_clk;
  logic mbist_clk;
  logic flags_clk;
  logic flags_wake;

  tw_clock_gate u_cg_root (
    .clk    (clk),
    .en     (root_en),
    .test_en(test_mode),
    .gclk   (root_clk)
  );

  tw_clock_gate u_cg_front (
    .clk    (root_clk),
    .en     (front_en),
    .test_en(test_mode),
    .gclk   (front_clk)
  );

  tw_clock_gate u_cg_nbhd (
    .clk    (root_clk),
    .en     (nbhd_en),
    .test_en(test_mode),
    .gclk   (nbhd_clk)
  );

  tw_clock_gate u_cg_label (
    .clk    (root_clk),
    .en     (label_en),
    .test_en(test_mode),
    .gclk   (label_clk)
  );

  tw_clock_gate u_cg_stats (
    .clk    (root_clk),
    .en     (stats_en),
    .test_en(test_mode),
    .gclk   (stats_clk)
  );

  tw_clock_gate u_cg_solver (
    .clk    (root_clk),
    .en     (solver_en),
    .test_en(test_mode),
    .gclk   (solver_clk)
  );

  tw_clock_gate u_cg_out (
    .clk    (root_clk),
    .en     (out_en),
    .test_en(test_mode),
    .gclk   (out_clk)
  );

  tw_clock_gate u_cg_mbist (
    .clk    (root_clk),
    .en     (mbist_en),
    .test_en(test_mode),
    .gclk   (mbist_clk)
  );

  // The kept flags change only in reset, in the resolve and at the end of a pass, and their
  // own wake is complete, so their gate needs no pass state.
  tw_clock_gate u_cg_flags (
    .clk    (root_clk),
    .en     (flags_wake),
    .test_en(test_mode),
    .gclk   (flags_clk)
  );

  // Register ring
  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data (ring_out_data),
    .cmd_req       (cmd_req),
    .cmd_cfg       (cmd_cfg),
    .cmd_ack       (cmd_ack),
    .cmd_aborted   (cmd_aborted)
  );

  // Input streams
  logic                      in_valid;
  grp_pos_t                  in_pos;
  in_lane_t [LANES-1:0]      in_lanes;
  logic signed [PRED_W-1:0]  in_pred_x;
  logic signed [PRED_W-1:0]  in_pred_y;
  logic                      in_done;
  logic                      rb_mismatch;

  stream_in u_stream_in (
    .clk           (front_clk),
    .clk_free      (clk),
    .rst_sync_n    (rst_sync_n),
    .cfg           (cfg),
    .model         (model),
    .pass_start    (pass_start),
    .pass_active   (pass_active),
    .adv           (adv),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_data      (vec_data),
    .vec_last      (vec_last),
    .rdb_valid     (rdb_valid),
    .rdb_ready     (rdb_ready),
    .rdb_data      (rdb_data),
    .rdb_last      (rdb_last),
    .vec_valid_seen(vec_valid_seen),
    .rdb_valid_seen(rdb_valid_seen),
    .in_valid      (in_valid),
    .in_pos        (in_pos),
    .in_lanes      (in_lanes),
    .in_pred_x     (in_pred_x),
    .in_pred_y     (in_pred_y),
    .in_done       (in_done),
    .rb_mismatch   (rb_mismatch)
  );

  // Kept flags of the pass before
  logic [LANES-1:0][LABEL_W-1:0] rb_labels;
  logic [LANES-1:0]              fit_ok;
  logic                          kept_valid;
  logic                          kf_clear;
  logic                          kf_we;
  logic [LABEL_W-1:0]            kf_label;
  logic                          kf_flag;

  for (genvar i = 0; i < LANES; i++) begin : g_rb_label
    assign rb_labels[i] = in_lanes[i].rb_word.label;
  end

  kept u_kept (
    .clk       (front_clk),
    .flags_clk (flags_clk),
    .rst_sync_n(rst_sync_n),
    .adv       (adv),
    .in_valid  (in_valid),
    .rb_labels (rb_labels),
    .out_valid (kept_valid),
    .fit_ok    (fit_ok),
    .stall_kept(stall_kept),
    .kf_clear  (kf_clear),
    .kf_we     (kf_we),
    .kf_label  (kf_label),
    .kf_flag   (kf_flag),
    .commit    (pass_over),
    .flags_wake(flags_wake)
  );

  // Lanes
  logic [LANES-1:0]          lane_valid;
  grp_pos_t [LANES-1:0]      lane_pos;
  lane_out_t [LANES-1:0]     nb_lanes;
  fit_lane_t [LANES-1:0]     fit_lanes;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane #(
      .LANE(i)
    ) u_lane (
      .clk       (front_clk),
      .rst_sync_n(rst_sync_n),
      .cfg       (cfg),
      .model     (model),
      .pass_start(pass_start),
      .adv       (adv),
      .in_valid  (in_valid),
      .in_pos    (in_pos),
      .in_lane   (in_lanes[i]),
      .in_pred_x (in_pred_x),
      .in_pred_y (in_pred_y),
      .fit_ok    (fit_ok[i]),
      .nb_valid  (lane_valid[i]),
      .nb_pos    (lane_pos[i]),
      .nb_lane   (nb_lanes[i]),
      .fit_lane  (fit_lanes[i])
    );
  end

  // Least-squares sums and solve
  lsq u_lsq (
    .clk       (front_clk),
    .rst_sync_n(rst_sync_n),
    .pass_start(pass_start),
    .adv       (adv),
    .fit_valid (lane_valid[0]),
    .fit_pos   (lane_pos[0]),
    .fit_lanes (fit_lanes),
    .sums      (sums),
    .sums_valid(sums_valid)
  );

  solver u_solver (
    .clk         (solver_clk),
    .rst_sync_n  (rst_sync_n),
    .model       (model),
    .pass_start  (pass_start),
    .sums        (sums),
    .sums_valid  (sums_valid),
    .result      (result),
    .singular    (singular),
    .result_valid(result_valid)
  );

  // Memory BIST
  logic                 bist_mode;
  logic                 bist_row_ce;
  logic                 bist_bank_ce;
  logic                 bist_we;
  logic [7:0]           bist_addr;
  logic [127:0]         bist_wdata;
  logic [127:0]         linemem_rdata;
  logic [2:0][63:0]     resrow_rdata;
  logic [3:0][127:0]    eqbank_rdata;

  mbist u_mbist (
    .clk          (mbist_clk),
    .rst_sync_n   (rst_sync_n),
    .bist_en      (bist_sync),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_mode    (bist_mode),
    .bist_row_ce  (bist_row_ce),
    .bist_bank_ce (bist_bank_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .linemem_rdata(linemem_rdata),
    .resrow_rdata (resrow_rdata),
    .eqbank_rdata (eqbank_rdata)
  );

  // Foreground decision, one row late
  logic                  lb_valid;
  grp_pos_t              lb_pos;
  fg_lane_t [LANES-1:0]  lb_lanes;

  nbhd u_nbhd (
    .clk       (nbhd_clk),
    .rst_sync_n(rst_sync_n),
    .cfg       (cfg),
    .pass_start(pass_start),
    .adv       (adv),
    .nb_valid  (lane_valid[0]),
    .nb_pos    (lane_pos[0]),
    .nb_lanes  (nb_lanes),
    .lb_valid  (lb_valid),
    .lb_pos    (lb_pos),
    .lb_lanes  (lb_lanes),
    .bist_mode (bist_mode),
    .bist_ce   (bist_row_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr[6:0]),
    .bist_wdata(bist_wdata[63:0]),
    .bist_rdata(resrow_rdata)
  );

  // Labelling and the active label table
  logic                   map_group_valid;
  logic [MAP_W-1:0]       map_group;
  logic [3:0]             cl_valid;
  closure_t [3:0]         cl;
  logic [1:0]             mg_valid;
  merge_t [1:0]           mg;
  logic [COUNT_W-1:0]     sink_blocks;
  logic [LABEL_W-1:0]     labels_used;
  logic                   alt_overflow;
  logic                   sink_used;

  labeler u_labeler (
    .clk         (label_clk),
    .rst_sync_n  (rst_sync_n),
    .cfg         (cfg),
    .pass_start  (pass_start),
    .adv         (adv),
    .lb_valid    (lb_valid),
    .lb_pos      (lb_pos),
    .lb_lanes    (lb_lanes),
    .map_valid   (map_group_valid),
    .map_group   (map_group),
    .cl_valid    (cl_valid),
    .cl          (cl),
    .mg_valid    (mg_valid),
    .mg          (mg),
    .sink_blocks (sink_blocks),
    .labels_used (labels_used),
    .label_done  (label_done),
    .alt_overflow(alt_overflow),
    .sink_used   (sink_used),
    .stall_label (stall_label),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_row_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[6:0]),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (linemem_rdata)
  );

  // Component statistics and records
  logic                 rec_valid;
  logic [MAP_W-1:0]     rec_data;
  logic                 rec_last;
  logic                 rec_ready;
  logic [LABEL_W-1:0]   kept_count;

  stats u_stats (
    .clk         (stats_clk),
    .rst_sync_n  (rst_sync_n),
    .cfg         (cfg),
    .pass_start  (pass_start),
    .cl_valid    (cl_valid),
    .cl          (cl),
    .mg_valid    (mg_valid),
    .mg          (mg),
    .sink_blocks (sink_blocks),
    .labels_used (labels_used),
    .label_done  (label_done),
    .alt_overflow(alt_overflow),
    .sink_used   (sink_used),
    .rb_mismatch (rb_mismatch),
    .stall_stats (stall_stats),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .rec_ready   (rec_ready),
    .kf_clear    (kf_clear),
    .kf_we       (kf_we),
    .kf_label    (kf_label),
    .kf_flag     (kf_flag),
    .kept_count  (kept_count),
    .stats_done  (stats_done),
    .bist_mode   (bist_mode),
    .bist_ce     ({4{bist_bank_ce}}),
    .bist_we     ({4{bist_we}}),
    .bist_addr   ({4{bist_addr}}),
    .bist_wdata  ({4{bist_wdata}}),
    .bist_rdata  (eqbank_rdata)
  );

  // East outputs
  // Nothing new is offered once BIST has been seen, which is the edge before the pass ends.
  logic pass_live;

  assign pass_live = pass_active && !bist_sync;

  map_out u_map_out (
    .clk         (out_clk),
    .rst_sync_n  (rst_sync_n),
    .pass_live   (pass_live),
    .map_valid_in(map_group_valid),
    .map_group   (map_group),
    .stall_map   (stall_map),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .rec_ready   (rec_ready),
    .map_valid   (map_valid),
    .map_ready   (map_ready),
    .map_data    (map_data),
    .map_record  (map_record),
    .map_last    (map_last),
    .trailer_done(trailer_done)
  );

  mdl_out u_mdl_out (
    .clk         (out_clk),
    .rst_sync_n  (rst_sync_n),
    .cfg         (cfg),
    .pass_start  (pass_start),
    .pass_live   (pass_live),
    .result      (result),
    .singular    (singular),
    .result_valid(result_valid),
    .stats_done  (stats_done),
    .kept_count  (kept_count),
    .alt_overflow(alt_overflow),
    .sink_used   (sink_used),
    .rb_mismatch (rb_mismatch),
    .mdl_valid   (mdl_valid),
    .mdl_ready   (mdl_ready),
    .mdl_data    (mdl_data),
    .mdl_done    (mdl_done)
  );

endmodule
