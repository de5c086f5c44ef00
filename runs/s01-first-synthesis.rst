S01: first full-size synthesis and the lane count
=================================================

The whole RTL (eight lanes, 64 table entries, 1,024 labels and kept flags) was
synthesized with ``flow/synth.tcl`` at SS, RVT, LVT and SLVT loaded, group clock gates
from load enables. Two runs were made on the way to the first placement.

=================  ==================  ==================
figure             run A               run B
=================  ==================  ==================
RTL                commit c2a0235,     tree between
                   lsq and solver      d6eb242 and
                   still placeholders  18d4092
cells              107,282             91,965
logic cells        96,971              83,839
buffers            10,309              8,124
flops              13,950              13,015
clock gates        263                 282
SLVT cells         15,027 (14%)        13,154 (14%)
cell area          13,442 um2          11,903 um2
macro area         7,086 um2           7,086 um2
=================  ==================  ==================

Run A's count is not comparable with the plan: it held placeholder units and the
first stats engine. Run B is the count that the lane choice rests on.

Lane count
----------

The plan sets ``LANES`` to 8 or 4, whichever comes nearer 51,000 placed cells. At eight
lanes run B gives about 92,000 synthesized cells, and placement adds port, repair and
hold buffers. Four lanes would remove four lanes (about 2,700 cells in this mapping) and
about half of the least-squares products (about 5,500), so roughly 84,000: both are far
above 51,000, and four is nearer only by count.

We keep eight lanes. The links stay 256, 384 and 192 bits wide for either lane count, so
at four lanes each vector transfer takes two cycles, and the workload's
``vector_rate_permille`` (one group a cycle, at least 995 in the specification's limits)
would fall to about 500. The size is instead reduced unit by unit; where each unit stands
against the plan is below (flow mapping of each unit alone, same session).

============  ===========  ========
unit          cells        plan
============  ===========  ========
labeler, alt  34,776       15,500
stats         16,830       6,000
lsq           11,721       8,000
kept          9,513        5,000
solver        6,264        3,500
lanes (8)     5,464        3,600
stream_in     4,523        3,000
nbhd          2,193        2,000
map_out       2,110        1,500 with mdl_out
============  ===========  ========

Open: the cell count is far above the requirement's 51,000, and it is listed as a miss
until the unit reductions land.
