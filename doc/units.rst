Tradewind-MOS units
===================

This is the internal structure: how the units connect inside ``tradewind``. Types and
widths are in ``rtl/tw_pkg.sv``. Every unit clock is a gated copy of ``clk``; ``rst_sync_n``
is the core reset after its synchronizer (asserted asynchronously, released on a clock
edge). Unit flops take it as a synchronous reset, except the handshake-output flops, which
take it as an asynchronous clear.

Advance
-------

``adv`` from ``pass_ctrl`` moves every pipeline stage from the lane inputs to the labeller.
It is ``~(stall_kept | stall_label | stall_stats | stall_map)``, each a flop in its unit. A
unit that raises its stall in cycle t has already taken the group of cycle t-1 and must
hold it; it sees ``adv`` low from cycle t+1. Stages hold their registers while ``adv`` is
low and load only valid groups while it is high. The labeller labels a group in a cycle
where ``adv`` is high and issues its map group, closures and first two merges in the next
cycle whatever ``adv`` is then. ``map_out`` raises ``stall_map`` while its FIFO holds a
transfer, and it can still take one map group in a cycle where ``stall_map`` is high.
While ``pass_active`` is low, ``map_out`` takes no map group or record and empties its
FIFO, and ``mdl_out`` sends no result.

``stats`` takes every closure and merge whose valid is high, whatever ``adv`` is, because
the labeller issues a group's third to sixth merges while it holds ``adv`` low. After
``stall_stats`` rises, ``stats`` still accepts two more cycles of closures and up to six
more merges. The second is the run carried in from lane 7, which the labeller sends alone
in an extra cycle when the last group of a row closes four runs of its own, so the closure
buffer holds four groups. Closures and merges that name label 0 or 1,023 are ignored.

Boundaries
----------

=====================  ============  ===================================================
signal                 from -> to    meaning
=====================  ============  ===================================================
cfg (pass_cfg_t)       pass_ctrl ->  configuration latched at the start command
model (model_t)        pass_ctrl ->  model that the pass is classified against
pass_start             pass_ctrl ->  one cycle at the start of a pass; units clear their
                                     pass state
pass_active            pass_ctrl ->  a pass is running; it falls when the pass is over or
                                     abandoned
pass_over              pass_ctrl ->  high for one cycle after a pass is over (not
                       kept          abandoned); the resolve's flags replace those that
                                     the lookups read
adv                    pass_ctrl ->  pipeline advance
in_valid, in_pos,      stream_in ->  the oldest buffered group, or a flush group, taken
in_lanes[8]            lanes, kept   by adv (grp_pos_t, in_lane_t); a lane past the
                                     frame width has valid 0 and label word 0
in_pred_x, in_pred_y   stream_in ->  a0 * 256 + a1 * 8 gx + a2 * y + 32768 for the group
                       lanes         on in_pos (and the same with a3, a4, a5), with the
                                     carry into bit 16 pending: bits 15:0 and 30:16 of
                                     the numerator without that carry, the carry in bit
                                     31, bit 32 set when the high half without the carry
                                     is 2^14 or more in size, bits 35:33 zero
nb_valid, nb_pos,      lanes ->      one group of lane results, moved by adv
nb_lanes[8]            nbhd          (grp_pos_t, lane_out_t); nbhd takes the rows from
                                     row_first, row_last and flush, not from y
lb_valid, lb_pos,      nbhd ->       one group of row r, decided while row r+1 arrives;
lb_lanes[8]            labeler       rows 0 to height-1 only (grp_pos_t, fg_lane_t); the
                                     last group follows the flush row by one advance
fit_valid,             lanes ->      fit operands, moved by adv (fit_lane_t); the fit
fit_lanes[8]           lsq           bit already includes the kept lookup
map_valid,             labeler ->    one map group, 192 bits, when the labeller has
map_group              map_out       chosen its labels
cl_valid[4], cl[4]     labeler ->    up to four run closures a cycle (closure_t)
                       stats
mg_valid[2], mg[2]     labeler ->    up to two merges a cycle (merge_t)
                       stats
sink_blocks            labeler ->    blocks labelled 1,023 so far (21 bits)
                       stats
labels_used            labeler ->    labels handed out so far (10 bits)
                       stats
label_done             labeler ->    the last group of the frame has been labelled and its
                       stats         closures and merges issued (one cycle)
alt_overflow,          labeler ->    sticky flags of the pass
sink_used              stats, mdl
rb_mismatch            stream_in ->  sticky flag of the pass
                       stats, mdl
rec_valid, rec_data,   stats ->      a record or the trailer (rec_last); moves when
rec_last, rec_ready    map_out       rec_ready is high; rec_data is 192 bits, laid out as
                                     on map_data
kf_clear               stats ->      clears the resolve's 1,024 kept flags (one cycle, at
                       kept          the start of the resolve)
kf_we, kf_label,       stats ->      writes one of the resolve's kept flags; after
kf_flag                kept          kf_clear every label is written once, in ascending
                                     order
flags_wake             kept ->       the kept flags or their row buffer need the next
                       u_cg_flags    edge; their unit gate opens only while it is high
kept_count             stats ->      kept components of the pass, valid with stats_done
                       mdl_out
stats_done             stats ->      map_out has taken the trailer from stats (one cycle)
                       pass_ctrl,
                       mdl_out
trailer_done           map_out ->    the trailer has been accepted at the map port (one
                       pass_ctrl     cycle)
sums (lsq_sums_t),     lsq ->        sums of the pass, valid from sums_valid until the
sums_valid             solver        next pass_start
result (model_t),      solver ->     solved model and singular flag, with result_valid
singular,              mdl_out,      (held until the next pass_start); pass_ctrl takes
result_valid           pass_ctrl     result as the held model when the pass is over
mdl_done               mdl_out ->    the model result has been accepted (one cycle)
                       pass_ctrl
in_done                stream_in ->  the pass's last input group has been accepted (held
                       pass_ctrl     until the next pass_start)
bist_en                top ->        the pin after its two-flop synchronizer on clk
                       mbist,        (u_bist_sync)
                       pass_ctrl
bist_mode, bist_we,    mbist ->      shared by all memory wrappers, through nbhd,
bist_addr[7:0],        wrappers      labeler and stats; the 128-word memories take
bist_wdata[127:0]                    bist_addr[6:0] and the low bits of bist_wdata
bist_row_ce            mbist ->      chip enable of the line memory and the residual rows
                       wrappers
bist_bank_ce           mbist ->      chip enable of the four statistics banks
                       wrappers
linemem_rdata,         wrappers ->   bist_rdata of the line memory, the residual rows
resrow_rdata[3],       mbist         and the banks
eqbank_rdata[4]
=====================  ============  ===================================================

Latencies inside the front end (stream_in, lanes, kept, lsq) are free, as long as
``nb_*`` and ``fit_*`` carry the same groups in order.
