Sizing synthesis
================

The first synthesis of the full-size RTL sets N, the number of vector
contexts, which is the only sizing parameter. The same RTL and flow settings
were synthesized at N = 2, 3 and 4 (``make synth`` with
``VERILOG_TOP_PARAMS="N <n>"``, slow corner, LVT, RVT and SLVT, flat).

=====  ======  ======  ==========  ==========================
N      cells   flops   ICG cells   area, um2 (banks included)
=====  ======  ======  ==========  ==========================
2      48,628  10,190  90          10,196
3      54,459  11,006  91          10,890
4      59,907  11,825  92          11,523
=====  ======  ======  ==========  ==========================

The cell counts include the 16 banks and about 3,500 buffers that ABC adds.
Each context costs about 5,800 cells, of which 768 are scoreboard flops and
most of the rest are the selection of busy, need and valid bits in the eight
lane slices. N = 2 comes nearest the planned 48,000 cells and was chosen.

At N = 2 the ring holds 64 group slots, so full rate needs a slot cycle of at
most 64 cycles and a memory round trip of at most 64 − p = 56 cycles. Each bank
uses 32 of its 64 words. The run was made on the RTL before its first commit;
the counts after the first commit are in the table of runs.
