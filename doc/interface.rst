Tradewind-MOS interface
=======================

This is what a user sees at the ports and in the ring registers. The function behind them,
and the layout of every field, is in the specification.

Ports
-----

Every link is valid/ready: a transfer happens at a rising edge of ``clk`` where both are
high. A source must hold valid and data until the transfer, and it never waits for ready
before it raises valid, because the block raises some readies only after it sees a valid.
After a core reset or an abandoned pass the stream sources start a new frame, and they may
withdraw a group that is on offer while no stream is ready. Every port is driven or
received through one buffer next to its pin, and the first and last registers sit in strips
along the port's edge.

==================  ===  =====  =====  ==========================================  ============
port                dir  width  edge   meaning                                     budget
==================  ===  =====  =====  ==========================================  ============
clk                 in   1      west   core clock, 1.0 GHz
rst_n               in   1      west   core reset, active low, asynchronous
vec_valid           in   1      west   vector group offered                        0.4 ns
vec_ready           out  1      west   vector group accepted                       0.4 ns
vec_data            in   256    west   eight vector lanes                          0.4 ns
vec_last            in   1      west   last group of the frame (not checked)       0.4 ns
rdb_valid           in   1      west   readback group offered                      0.5 ns
rdb_ready           out  1      west   readback group accepted                     0.5 ns
rdb_data            in   384    west   eight readback lanes                        0.5 ns
rdb_last            in   1      west   last group of the frame (not checked)       0.5 ns
map_valid           out  1      east   map transfer offered                        0.45 ns
map_ready           in   1      east   map transfer accepted                       0.45 ns
map_data            out  192    east   map group, record or trailer                0.45 ns
map_record          out  1      east   record or trailer                           0.45 ns
map_last            out  1      east   trailer, the last transfer of a pass        0.45 ns
mdl_valid           out  1      east   model result offered                        0.5 ns
mdl_ready           in   1      east   model result accepted                       0.5 ns
mdl_data            out  160    east   model result                                0.5 ns
ring_clk            in   1      north  ring clock, 100 MHz, asynchronous to clk
ring_rst_n          in   1      north  ring reset, active low, asynchronous
ring_in_valid       in   1      north  ring byte offered                           4 ns
ring_in_ready       out  1      north  ring byte accepted                          4 ns
ring_in_data        in   8      north  ring byte                                   4 ns
ring_out_valid      out  1      north  ring byte offered                           4 ns
ring_out_ready      in   1      north  ring byte accepted                          4 ns
ring_out_data       out  8      north  ring byte                                   4 ns
scan_en             in   1      south  scan shift enable
test_mode           in   1      south  test mode, opens every clock gate
scan_in             in   16     south  scan chain inputs                           4 ns (shift)
scan_out            out  16     south  scan chain outputs                          4 ns (shift)
bist_en             in   1      south  run memory BIST, asynchronous
bist_done           out  1      south  BIST finished                               0.5 ns
bist_fail           out  1      south  BIST found a fault                          0.5 ns
==================  ===  =====  =====  ==========================================  ============

The ring ports are timed on ``ring_clk`` and the others on ``clk``. ``bist_en`` is
asynchronous and passes a two-flop synchronizer on ``clk``.

Ring packets
------------

Every packet on ``ring_in`` is six bytes: a header, a register address and four data bytes,
least significant first. The header's bits 7:6 are the operation (0 read, 1 write) and bits
5:0 the node. Node 0 is this block.

A packet for another node, and every packet with operation 2 or 3, leaves on ``ring_out``
unchanged. A read or write packet for node 0 is answered by a six-byte packet on
``ring_out`` with operation 2 (response) and node 0 in the header, the same address, and the
register's value after the access. A write to a read-only or unlisted address changes
nothing and the response carries 0 for an unlisted address.

The node takes one packet at a time: ``ring_in_ready`` stays low from the sixth byte until
the last byte of the answer has left, or, for a forwarded packet, until its own last byte
has left. Between packets ``ring_in_ready`` rises only after ``ring_in_valid`` has been
seen, because the ring clock is gated while the node is idle, so the first byte offered to
an idle node is taken at the third rising edge of ``ring_clk``.

Registers
---------

=======  ===========  ====  ================================================================
address  name         type  fields
=======  ===========  ====  ================================================================
0x00     ID           RO    0x5457_0001
0x01     COMMAND      WO    1:0 pass to start (1, 2 or 3; 0 does nothing); reads 0
0x02     STATUS       RO    0 a command is pending (request or acknowledge high),
                            which clears at most 7 ring cycles after the pass starts,
                            1 the core acknowledged the last command with aborted
                            set (a core reset came first)
0x03     FRAME        RW    9:0 width minus 1, 25:16 height minus 1
0x04     THRESH       RW    7:0 weak_thr, 15:8 strong_thr, 23:16 conf_min
0x05     MIN_SIZE     RW    20:0 min_size
0x08     MODEL_A0     RW    23:0 seed a0, and so on up to
0x0D     MODEL_A5     RW    23:0 seed a5
=======  ===========  ====  ================================================================

Unlisted bits read 0 and are ignored when written. The RW registers have no reset value. A
write to COMMAND while a command is pending is ignored, and its response carries STATUS,
with bit 0 set. Any other write to COMMAND is answered with 0. A ring reset clears STATUS
bit 1.

Requests that meet
------------------

===============================================  ============================================
case                                             outcome
===============================================  ============================================
ring command during a pass                       waits: the core acknowledges it when the
                                                 pass is over (both map trailer and model
                                                 result accepted); STATUS bit 0 stays set
write to a configuration register during a       allowed; the running pass uses the values
pass                                             latched at its start
write to a configuration register while a        allowed; the waiting command uses the
command waits                                    values from when COMMAND was written
closures and merges of one label in one cycle    combined in the statistics cache; the
                                                 result is the same in any order
two updates to one bank in one cycle             served in turn by the bank schedule; the
                                                 pipeline is held while the queue is full
map_ready low during the map groups              the pipeline is held once a map group
                                                 waits behind the one on offer; vec_ready
                                                 or rdb_ready falls after at most two
                                                 more groups have been accepted, and one
                                                 more for each gap that the pipeline
                                                 still holds; no data is lost
map_ready low during the resolve                 the record stream waits; the resolve
                                                 resumes where it stopped
mdl_ready low                                    the result is held; the next command waits
vec_valid during pass 2 or 3, rdb_valid during   not accepted: only the stream of the
pass 1                                           running pass is ready
a stream group after the frame's last group      not accepted until the next pass starts
ring command during BIST                         waits until bist_en falls
bist_en during a pass                            the pass is abandoned and BIST takes the
                                                 memories. Stream transfers at the first
                                                 four rising edges of clk after bist_en
                                                 rises belong to the pass, and from the
                                                 next edge the streams are not ready. The
                                                 map and model ports offer nothing new from
                                                 the third edge. A transfer on offer before
                                                 it stays on offer until it is accepted,
                                                 and the next command waits for it. A pass
                                                 whose trailer and model result have both
                                                 been accepted by the second edge is over.
                                                 Otherwise the pass is abandoned and leaves
                                                 the held model and the kept flags as they
                                                 were before it started (an abandoned pass
                                                 1 leaves its seed as the held model), so
                                                 the same pass can be started again. When
                                                 bist_en rises close to an edge, each count
                                                 can be one edge later
===============================================  ============================================
