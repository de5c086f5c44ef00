// Shared widths, field layouts and unit-to-unit buses
package tw_pkg;

  // Sizes
  localparam int LANES = 8;
  localparam int GROUPS_MAX = 128;
  localparam int ROWS_MAX = 1024;
  localparam int LABELS = 1024;
  localparam int ALT_ENTRIES = 64;

  localparam int GX_W = 7;
  localparam int Y_W = 10;
  localparam int X_W = 10;
  localparam int LABEL_W = 10;
  localparam int MV_W = 12;
  localparam int CONF_W = 8;
  localparam int RES_W = 8;
  localparam int PARAM_W = 24;
  localparam int COUNT_W = 21;
  localparam int RESSUM_W = 28;
  localparam int ACC_W = 48;
  localparam int PRED_W = 36;

  localparam logic [LABEL_W-1:0] SINK_LABEL = 10'd1023;
  localparam logic [RES_W-1:0] RES_NO_VECTOR = 8'd255;
  localparam logic [RES_W-1:0] RES_SAT = 8'd254;

  // Block classes
  localparam logic [1:0] CLASS_BACKGROUND = 2'd0;
  localparam logic [1:0] CLASS_WEAK = 2'd1;
  localparam logic [1:0] CLASS_STRONG = 2'd2;
  localparam logic [1:0] CLASS_NO_VECTOR = 2'd3;

  // Port widths
  localparam int VEC_W = 32 * LANES;
  localparam int RDB_W = 48 * LANES;
  localparam int MAP_W = 24 * LANES;
  localparam int MDL_W = 160;

  // Label word, as carried on the map and readback ports
  typedef struct packed {
    logic [1:0] pass;
    logic lane_valid;
    logic foreground;
    logic [1:0] cls;
    logic [LABEL_W-1:0] label;
  } label_word_t;

  // Configuration of one pass, latched from the ring at the start command
  typedef struct packed {
    logic [1:0] pass;
    logic [9:0] width_m1;
    logic [9:0] height_m1;
    logic [RES_W-1:0] weak_thr;
    logic [RES_W-1:0] strong_thr;
    logic [CONF_W-1:0] conf_min;
    logic [COUNT_W-1:0] min_size;
  } pass_cfg_t;

  // Affine model, a0 and a3 in 1/256 quarter pel, the gradients in 1/65536 quarter pel per block
  typedef struct packed {
    logic signed [PARAM_W-1:0] a5;
    logic signed [PARAM_W-1:0] a4;
    logic signed [PARAM_W-1:0] a3;
    logic signed [PARAM_W-1:0] a2;
    logic signed [PARAM_W-1:0] a1;
    logic signed [PARAM_W-1:0] a0;
  } model_t;

  // One block as it leaves stream_in
  typedef struct packed {
    logic signed [MV_W-1:0] mvx;
    logic signed [MV_W-1:0] mvy;
    logic [CONF_W-1:0] conf;
    label_word_t rb_word;
    logic valid;
  } in_lane_t;

  // Position and framing of a group inside the pipeline
  typedef struct packed {
    logic [GX_W-1:0] gx;
    logic [Y_W-1:0] y;
    logic row_first;
    logic row_last;
    logic frame_last;
    logic flush;
  } grp_pos_t;

  // One block as it leaves a lane
  typedef struct packed {
    logic [RES_W-1:0] residual;
    logic [1:0] cls;
    logic fit;
    logic valid;
  } lane_out_t;

  // Products that one lane adds to the least-squares sums
  typedef struct packed {
    logic signed [MV_W-1:0] mvx;
    logic signed [MV_W-1:0] mvy;
    logic [X_W-1:0] x;
    logic [Y_W-1:0] y;
    logic fit;
  } fit_lane_t;

  // One block as it leaves nbhd, one row after it entered
  typedef struct packed {
    logic [RES_W-1:0] residual;
    logic [1:0] cls;
    logic foreground;
    logic noise;
    logic valid;
  } fg_lane_t;

  // A run closure from the labeler to stats
  typedef struct packed {
    logic [LABEL_W-1:0] label;
    logic [X_W:0] count;
    logic [17:0] ressum;
    logic [X_W-1:0] xmin;
    logic [X_W-1:0] xmax;
    logic [Y_W-1:0] y;
  } closure_t;

  // A merge from the labeler to stats: loser is always the larger label
  typedef struct packed {
    logic [LABEL_W-1:0] loser;
    logic [LABEL_W-1:0] winner;
  } merge_t;

  // The twelve least-squares sums
  typedef struct packed {
    logic signed [ACC_W-1:0] n;
    logic signed [ACC_W-1:0] sx;
    logic signed [ACC_W-1:0] sy;
    logic signed [ACC_W-1:0] sxx;
    logic signed [ACC_W-1:0] sxy;
    logic signed [ACC_W-1:0] syy;
    logic signed [ACC_W-1:0] su;
    logic signed [ACC_W-1:0] sxu;
    logic signed [ACC_W-1:0] syu;
    logic signed [ACC_W-1:0] sv;
    logic signed [ACC_W-1:0] sxv;
    logic signed [ACC_W-1:0] syv;
  } lsq_sums_t;

  // Pass status flags, sticky for one pass
  typedef struct packed {
    logic rb_pass_mismatch;
    logic sink_used;
    logic alt_overflow;
  } pass_flags_t;

  // Statistics of one label or component, as stats keeps them
  typedef struct packed {
    logic [COUNT_W-1:0] count;
    logic [RESSUM_W-1:0] ressum;
    logic [X_W-1:0] xmin;
    logic [X_W-1:0] xmax;
    logic [Y_W-1:0] ymin;
    logic [Y_W-1:0] ymax;
  } comp_stats_t;

endpackage
