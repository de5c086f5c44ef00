// One statistics bank and its read-modify-write engine
//
// The bank holds the word of every label whose two low bits select it. An accumulator
// gathers the closures (and, during the resolve, the folds) of one label, and leaves
// through a read-modify-write when another label needs it or at a flush. Every access that
// reads is followed two cycles later by the write slot of the same word, so two reads can
// be in flight, and we never read the word that the read of the cycle before will write.
// After pass_start the engine clears its 256 words in the cycles the port has free, and an
// access waits until its word has been cleared.
module stats_bank
  import tw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 pass_start,

  // statistics intake
  input  logic                 in_valid,
  input  logic [7:0]           in_address,
  input  comp_stats_t          in_stats,
  output logic                 in_take,
  input  logic                 flush,

  // merge walk
  input  logic                 walk_valid,
  input  logic [7:0]           walk_address,
  input  logic [LABEL_W-1:0]   walk_link,
  output logic                 walk_issue,
  output logic                 walk_done,

  // resolve steps
  input  logic                 sweep_valid,
  input  logic                 sweep_fold,
  input  logic [7:0]           sweep_address,
  output logic                 sweep_issue,
  output logic                 sweep_done,
  input  logic                 write_valid,
  input  logic [7:0]           write_address,
  input  logic [LABEL_W-1:0]   write_parent,
  input  logic [LABEL_W-1:0]   write_root,
  input  logic                 write_kept,
  output logic                 write_issue,

  // word of the finished walk or sweep step
  output logic [LABEL_W-1:0]   result_parent,
  output comp_stats_t          result_stats,
  output logic [LABEL_W-1:0]   result_root,
  output logic                 result_kept,

  output logic                 idle,

  // bank port
  output logic                 ram_ce,
  output logic                 ram_we,
  output logic [7:0]           ram_address,
  output logic [127:0]         ram_wdata,
  input  logic [127:0]         ram_rdata
);

  typedef struct packed {
    logic [17:0] spare;
    logic kept;
    logic [LABEL_W-1:0] root;
    comp_stats_t stats;
    logic [LABEL_W-1:0] parent;
  } word_t;

  typedef enum logic [1:0] {
    OP_EVICT,
    OP_WALK,
    OP_FOLD,
    OP_READ
  } op_t;

  localparam comp_stats_t EMPTY_STATS = '{
    count: '0,
    ressum: '0,
    xmin: '1,
    xmax: '0,
    ymin: '1,
    ymax: '0
  };

  localparam word_t EMPTY_WORD = '{
    spare: '0,
    kept: 1'b0,
    root: '0,
    stats: EMPTY_STATS,
    parent: '0
  };

  function automatic comp_stats_t combine(comp_stats_t a, comp_stats_t b);
    comp_stats_t sum;
    sum.count = a.count + b.count;
    sum.ressum = a.ressum + b.ressum;
    sum.xmin = (b.xmin < a.xmin) ? b.xmin : a.xmin;
    sum.xmax = (b.xmax > a.xmax) ? b.xmax : a.xmax;
    sum.ymin = (b.ymin < a.ymin) ? b.ymin : a.ymin;
    sum.ymax = (b.ymax > a.ymax) ? b.ymax : a.ymax;
    return sum;
  endfunction

  // Clear pointer, 256 once every word is cleared
  logic [8:0] clear_address;
  logic clearing;
  logic clear_go;

  assign clearing = !clear_address[8];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      clear_address <= 9'd256;
    end else if (pass_start) begin
      clear_address <= '0;
    end else if (clear_go) begin
      clear_address <= clear_address + 9'd1;
    end
  end

  // Pipeline registers
  logic s1_valid;
  op_t s1_op;
  logic [7:0] s1_address;
  logic [LABEL_W-1:0] s1_link;
  logic s1_carry;
  comp_stats_t s1_stats;

  logic s2_valid;
  op_t s2_op;
  logic [7:0] s2_address;
  logic [LABEL_W-1:0] s2_link;
  logic s2_carry;
  comp_stats_t s2_stats;
  word_t s2_word;

  // Accumulator
  logic acc_valid;
  logic [7:0] acc_address;
  comp_stats_t acc_stats;

  // Port arbitration
  logic port_free;
  logic write_ok;
  logic sweep_ok;
  logic evict_ok;
  logic walk_ok;
  logic write_go;
  logic sweep_go;
  logic evict_go;
  logic walk_go;
  logic read_go;
  logic [7:0] read_address;

  logic in_hit;
  logic fold_hit;
  logic evict_want;
  logic take_away;

  function automatic logic ready_for(logic [7:0] address);
    logic cleared;
    cleared = !clearing || address < clear_address[7:0];
    return cleared && !(s1_valid && s1_address == address);
  endfunction

  always_comb begin
    in_hit = acc_valid && acc_address == in_address;
    fold_hit = acc_valid && acc_address == sweep_address;
    evict_want = acc_valid && (flush || (in_valid && !in_hit));

    port_free = !s2_valid;
    write_ok = port_free && write_valid && ready_for(write_address);
    sweep_ok = port_free && sweep_valid && ready_for(sweep_address);
    evict_ok = port_free && evict_want && ready_for(acc_address);
    walk_ok = port_free && walk_valid && ready_for(walk_address);

    write_go = write_ok;
    sweep_go = sweep_ok && !write_ok;
    evict_go = evict_ok && !write_ok && !sweep_ok;
    walk_go = walk_ok && !write_ok && !sweep_ok && !evict_ok;
    clear_go = port_free && clearing && !write_ok && !sweep_ok && !evict_ok && !walk_ok;
    read_go = sweep_go || evict_go || walk_go;

    if (sweep_go) begin
      read_address = sweep_address;
    end else if (evict_go) begin
      read_address = acc_address;
    end else begin
      read_address = walk_address;
    end

    take_away = evict_go || (sweep_go && sweep_fold && fold_hit);
  end

  assign write_issue = write_go;
  assign sweep_issue = sweep_go;
  assign walk_issue = walk_go;

  // Issue stage
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      s1_address <= read_address;
      s1_link <= walk_link;
      s1_stats <= acc_stats;
      if (sweep_go) begin
        s1_op <= sweep_fold ? OP_FOLD : OP_READ;
        s1_carry <= sweep_fold && fold_hit;
      end else if (evict_go) begin
        s1_op <= OP_EVICT;
        s1_carry <= 1'b1;
      end else begin
        s1_op <= OP_WALK;
        s1_carry <= 1'b0;
      end
    end
  end

  // Read data stage
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_op <= s1_op;
      s2_address <= s1_address;
      s2_link <= s1_link;
      s2_carry <= s1_carry;
      s2_stats <= s1_stats;
      s2_word <= ram_rdata;
      s2_word.spare <= '0;
    end
  end

  // Shared adder: the write slot has priority over the intake
  logic combine_busy;
  comp_stats_t combine_a;
  comp_stats_t combine_b;
  comp_stats_t combined;

  assign combine_busy = s2_valid && s2_carry;

  always_comb begin
    if (combine_busy) begin
      combine_a = s2_word.stats;
      combine_b = s2_stats;
    end else begin
      combine_a = acc_stats;
      combine_b = in_stats;
    end
    combined = combine(combine_a, combine_b);
  end

  // Write slot
  comp_stats_t total;
  logic s2_write;
  word_t s2_wdata;

  always_comb begin
    total = s2_carry ? combined : s2_word.stats;
    s2_wdata = s2_word;
    s2_wdata.spare = '0;
    s2_wdata.stats = total;
    s2_write = 1'b0;
    case (s2_op)
      OP_EVICT: begin
        s2_write = 1'b1;
      end
      OP_WALK: begin
        s2_wdata.parent = s2_link;
        s2_write = s2_word.parent == '0;
      end
      OP_FOLD: begin
        s2_write = s2_word.parent == '0;
      end
      default: begin
        s2_write = 1'b0;
      end
    endcase
    s2_write = s2_write && s2_valid;
  end

  assign walk_done = s2_valid && s2_op == OP_WALK;
  assign sweep_done = s2_valid && (s2_op == OP_FOLD || s2_op == OP_READ);
  assign result_parent = s2_word.parent;
  assign result_stats = total;
  assign result_root = s2_word.root;
  assign result_kept = s2_word.kept;

  // Bank port
  word_t direct_word;

  always_comb begin
    direct_word = EMPTY_WORD;
    if (write_go) begin
      direct_word.parent = write_parent;
      direct_word.root = write_root;
      direct_word.kept = write_kept;
    end

    ram_ce = s2_write || read_go || write_go || clear_go;
    ram_we = s2_write || write_go || clear_go;
    if (s2_valid) begin
      ram_address = s2_address;
      ram_wdata = s2_wdata;
    end else if (write_go) begin
      ram_address = write_address;
      ram_wdata = direct_word;
    end else if (clear_go) begin
      ram_address = clear_address[7:0];
      ram_wdata = direct_word;
    end else begin
      ram_address = read_address;
      ram_wdata = direct_word;
    end
  end

  // Intake: combine on a hit, load on a miss once the accumulator is free
  logic combine_go;
  logic load_go;

  always_comb begin
    combine_go = in_valid && in_hit && !take_away && !combine_busy;
    load_go = in_valid && !(in_hit && !take_away) && (!acc_valid || take_away);
    in_take = combine_go || load_go;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      acc_valid <= 1'b0;
    end else if (pass_start) begin
      acc_valid <= 1'b0;
    end else if (load_go) begin
      acc_valid <= 1'b1;
    end else if (take_away) begin
      acc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_go) begin
      acc_address <= in_address;
      acc_stats <= in_stats;
    end else if (combine_go) begin
      acc_stats <= combined;
    end
  end

  assign idle = !acc_valid && !s1_valid && !s2_valid && !clearing;

endmodule
