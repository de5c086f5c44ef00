// One statistics bank and its read-modify-write engine
//
// The bank holds the word of every label whose two low bits select it. An accumulator
// gathers the closures (and, during the resolve, the folds) of one label, and leaves through
// a read-modify-write when another label needs it or at a flush. Every access is registered
// before it reaches the macro, so a write follows its read by three cycles and no read may
// touch a word that one of the two reads before it has still to write. After pass_start the
// engine clears its 256 words in the cycles the port has free, and an access waits until its
// word has been cleared. The count and residual sum are added in two halves, and the carry
// between them waits in the word until the next add, so no adder spans a whole field.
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
  output logic [LABEL_W-1:0]   walk_parent,
  output logic                 walk_end,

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

  // word of the finished sweep step
  output logic [LABEL_W-1:0]   result_parent,
  output comp_stats_t          result_stats,
  output logic [LABEL_W-1:0]   result_root,
  output logic                 result_kept,
  output logic                 result_large,

  // kept threshold, and the threshold less 2^11 with its sign
  input  logic [COUNT_W-1:0]   min_size,
  input  logic [COUNT_W:0]     min_size_low,

  output logic                 idle,

  // bank port
  output logic                 ram_ce,
  output logic                 ram_we,
  output logic [7:0]           ram_address,
  output logic [127:0]         ram_wdata,
  input  logic [127:0]         ram_rdata
);

  // Carries still owed to the upper halves of count and residual sum
  typedef struct packed {
    logic count;
    logic ressum;
  } owed_t;

  localparam int COUNT_LOW = 11;
  localparam int RESSUM_LOW = 17;

  typedef struct packed {
    logic [15:0] spare;
    owed_t owed;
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

  // A read in flight, with the statistics that its write adds
  typedef struct packed {
    op_t op;
    logic [7:0] address;
    comp_stats_t carry;
  } access_t;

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
    owed: '0,
    kept: 1'b0,
    root: '0,
    stats: EMPTY_STATS,
    parent: '0
  };

  typedef struct packed {
    owed_t owed;
    comp_stats_t stats;
  } owing_stats_t;

  // a owes owed_in and b owes nothing; the sum comes back with its own carries owed
  function automatic owing_stats_t combine(comp_stats_t a, owed_t owed_in, comp_stats_t b);
    comp_stats_t sum;
    owed_t owed_out;
    logic [COUNT_LOW:0] count_low;
    logic [RESSUM_LOW:0] ressum_low;
    count_low = {1'b0, a.count[COUNT_LOW-1:0]} + {1'b0, b.count[COUNT_LOW-1:0]};
    ressum_low = {1'b0, a.ressum[RESSUM_LOW-1:0]} + {1'b0, b.ressum[RESSUM_LOW-1:0]};
    sum.count[COUNT_LOW-1:0] = count_low[COUNT_LOW-1:0];
    sum.count[COUNT_W-1:COUNT_LOW] = a.count[COUNT_W-1:COUNT_LOW] + b.count[COUNT_W-1:COUNT_LOW]
                                     + (COUNT_W-COUNT_LOW)'(owed_in.count);
    sum.ressum[RESSUM_LOW-1:0] = ressum_low[RESSUM_LOW-1:0];
    sum.ressum[RESSUM_W-1:RESSUM_LOW] = a.ressum[RESSUM_W-1:RESSUM_LOW]
                                        + b.ressum[RESSUM_W-1:RESSUM_LOW]
                                        + (RESSUM_W-RESSUM_LOW)'(owed_in.ressum);
    owed_out.count = count_low[COUNT_LOW];
    owed_out.ressum = ressum_low[RESSUM_LOW];
    sum.xmin = (b.xmin < a.xmin) ? b.xmin : a.xmin;
    sum.xmax = (b.xmax > a.xmax) ? b.xmax : a.xmax;
    sum.ymin = (b.ymin < a.ymin) ? b.ymin : a.ymin;
    sum.ymax = (b.ymax > a.ymax) ? b.ymax : a.ymax;
    return '{owed: owed_out, stats: sum};
  endfunction

  function automatic comp_stats_t settle(comp_stats_t a, owed_t owed);
    comp_stats_t sum;
    sum = a;
    sum.count[COUNT_W-1:COUNT_LOW] = a.count[COUNT_W-1:COUNT_LOW]
                                     + (COUNT_W-COUNT_LOW)'(owed.count);
    sum.ressum[RESSUM_W-1:RESSUM_LOW] = a.ressum[RESSUM_W-1:RESSUM_LOW]
                                        + (RESSUM_W-RESSUM_LOW)'(owed.ressum);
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

  // Write data register, which drives the macro
  word_t port_word;

  assign ram_wdata = port_word;

  // Read pipeline: at the macro, on its output, registered
  logic access_valid;
  access_t access;
  logic data_valid;
  access_t data;
  logic word_valid;
  access_t word_access;
  word_t word;

  // Accumulator
  logic acc_valid;
  logic [7:0] acc_address;
  comp_stats_t acc_stats;
  owed_t acc_owed;

  // Port arbitration
  logic port_free;
  logic write_ok;
  logic sweep_ok;
  logic walk_ok;
  logic evict_room;
  logic evict_want;
  logic write_go;
  logic sweep_go;
  logic evict_go;
  logic walk_go;
  logic read_go;
  logic [7:0] read_address;

  logic combine_go;
  logic load_go;
  owing_stats_t acc_sum;
  logic in_hit;
  logic fold_hit;
  logic fold_take;
  logic take_away;

  function automatic logic in_flight(logic [7:0] address);
    return (access_valid && access.address == address) || (data_valid && data.address == address);
  endfunction

  // The accumulator's word is known to be cleared one cycle late, and never in the cycle
  // after a load, which keeps the clear pointer's compare out of the eviction decision.
  // The walk's word is tested the same way, and walk_valid stays high only while its
  // address holds, so a walk step waits one more cycle while the clearing runs.
  logic acc_cleared;
  logic walk_cleared;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      acc_cleared <= 1'b0;
      walk_cleared <= 1'b0;
    end else if (pass_start) begin
      acc_cleared <= 1'b0;
      walk_cleared <= 1'b0;
    end else begin
      acc_cleared <= !load_go && acc_address < clear_address[7:0];
      walk_cleared <= walk_valid && walk_address < clear_address[7:0];
    end
  end

  always_comb begin
    in_hit = acc_valid && acc_address == in_address;
    fold_hit = acc_valid && acc_address == sweep_address;

    port_free = !word_valid;
    // The resolve starts only after the clearing, so its steps need no clear compare.
    write_ok = port_free && write_valid && !clearing && !in_flight(write_address);
    sweep_ok = port_free && sweep_valid && !clearing && !in_flight(sweep_address);
    walk_ok = port_free && walk_valid && (!clearing || walk_cleared) && !in_flight(walk_address);
    evict_room = port_free && acc_valid && (!clearing || acc_cleared) && !in_flight(acc_address);
    evict_want = acc_valid && (flush || (in_valid && !in_hit));

    // Evictions come first, so that the intake decision needs no resolve state. They do
    // not meet a sweep or a resolve write in practice, because sweeps wait for empty
    // intakes and resolve writes come after the last fold.
    evict_go = evict_want && evict_room;
    write_go = write_ok && !evict_go;
    sweep_go = sweep_ok && !write_ok && !evict_go;
    walk_go = walk_ok && !write_ok && !sweep_ok && !evict_go;
    clear_go = port_free && clearing && !write_ok && !sweep_ok && !evict_go && !walk_ok;
    read_go = sweep_go || evict_go || walk_go;

    if (sweep_go) begin
      read_address = sweep_address;
    end else if (evict_go) begin
      read_address = acc_address;
    end else begin
      read_address = walk_address;
    end

    fold_take = sweep_go && sweep_fold && fold_hit;
    take_away = evict_go || fold_take;
  end

  assign write_issue = write_go;
  assign sweep_issue = sweep_go;
  assign walk_issue = walk_go;

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      access_valid <= read_go;
      data_valid <= access_valid;
      word_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      access.address <= read_address;
      access.carry <= take_away ? settle(acc_stats, acc_owed) : EMPTY_STATS;
      if (sweep_go) begin
        access.op <= sweep_fold ? OP_FOLD : OP_READ;
      end else if (evict_go) begin
        access.op <= OP_EVICT;
      end else begin
        access.op <= OP_WALK;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      data <= access;
    end
  end

  // The macro's read data goes straight into flops, because it arrives late in the cycle.
  always_ff @(posedge clk) begin
    if (data_valid) begin
      word_access <= data;
      word <= ram_rdata;
    end
  end

  // Write slot
  owing_stats_t total;
  logic word_write;
  word_t word_wdata;

  always_comb begin
    total = combine(word.stats, word.owed, word_access.carry);

    word_wdata = word;
    word_wdata.spare = '0;
    word_wdata.stats = total.stats;
    word_wdata.owed = total.owed;
    word_write = 1'b0;
    case (word_access.op)
      OP_EVICT: begin
        word_write = 1'b1;
      end
      OP_WALK: begin
        word_wdata.parent = walk_link;
        word_write = word.parent == '0;
      end
      OP_FOLD: begin
        word_write = word.parent == '0;
      end
      default: begin
        word_write = 1'b0;
      end
    endcase
    word_write = word_write && word_valid;
  end

  assign walk_done = word_valid && word_access.op == OP_WALK;
  assign walk_parent = word.parent;
  assign walk_end = word.parent == '0 || word.parent == walk_link;

  // A sweep step finishes one cycle after its word stage, and its result is read from the
  // write data register, which keeps the adder out of the resolve's paths.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= word_valid && (word_access.op == OP_FOLD || word_access.op == OP_READ);
    end
  end

  // A read's owed carries are settled by its write slot, but a fold that took the
  // accumulator can still owe one.
  assign result_parent = port_word.parent;
  assign result_stats = settle(port_word.stats, port_word.owed);
  assign result_root = port_word.root;
  assign result_kept = port_word.kept;

  // The kept compare is made on the word register, beside the write slot, so the resolve
  // reads a flag. Only plain reads use it, and they carry nothing.
  logic large_test;

  always_comb begin
    if (word.owed.count) begin
      large_test = min_size_low[COUNT_W] || word.stats.count >= min_size_low[COUNT_W-1:0];
    end else begin
      large_test = word.stats.count >= min_size;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      result_large <= large_test;
    end
  end

  // Bank port registers
  logic port_load;
  word_t direct_word;

  always_comb begin
    direct_word = EMPTY_WORD;
    if (write_go) begin
      direct_word.parent = write_parent;
      direct_word.root = write_root;
      direct_word.kept = write_kept;
    end
    port_load = word_write || read_go || write_go || clear_go;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= port_load;
      ram_we <= word_write || write_go || clear_go;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load || word_valid) begin
      if (word_valid) begin
        ram_address <= word_access.address;
        port_word <= word_wdata;
      end else if (write_go) begin
        ram_address <= write_address;
        port_word <= direct_word;
      end else if (clear_go) begin
        ram_address <= clear_address[7:0];
        port_word <= direct_word;
      end else begin
        ram_address <= read_address;
      end
    end
  end

  // Intake: combine on a hit, load on a miss once the accumulator is free. in_hit comes
  // late, so in_take is kept to a few terms. An intake never meets a sweep or a flush,
  // because both wait for empty intakes, so the selects leave take_away out.
  always_comb begin
    combine_go = in_valid && in_hit;
    load_go = in_valid && !in_hit && (!acc_valid || evict_room);
    in_take = in_valid && (in_hit || !acc_valid || evict_room);
    acc_sum = combine(acc_stats, acc_owed, in_stats);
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
      acc_owed <= '0;
    end else if (combine_go) begin
      acc_stats <= acc_sum.stats;
      acc_owed <= acc_sum.owed;
    end
  end

  assign idle = !acc_valid && !access_valid && !data_valid && !word_valid && !clearing;

  intake_alone : assert property (@(posedge clk) disable iff (!rst_sync_n)
    in_valid |-> !sweep_go && !flush && !(in_hit && take_away));

  // A new read never meets a word still waiting for its write
  read_after_write : assert property (@(posedge clk) disable iff (!rst_sync_n)
    read_go |-> !(access_valid && access.address == read_address)
                && !(data_valid && data.address == read_address));

endmodule
