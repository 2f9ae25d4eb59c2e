Scan order, gate trim and extraction corrections at the clock tree (cts-9)
=========================================================================

The release 1.1 RTL from synthesis through placement in build/flow (8
threads, the flow of commit d516d5f with the changes below, which were
committed as 08f5f8f), then five clock-tree attempts on that placement, each in
a scratch build of its own on 4 threads (attempt F in build/flow on 8). Every
clock figure here is a placement estimate. Route-4 gives the extraction of
attempt E. F was routed (48.5 minutes, no violation, 25.5 GB) for the ECO
trials of eco-5, and its results were then cleared by the stage stamps when
the clock-tree scripts changed; no later attempt was routed.

Synthesis and placement repeat cts-8: 55,628 cells, 10,413 flops, 154 clock
gates, placed utilization 51.3%. Placed density (``make place-density`` on the
placed database): core 44.1%, north-west box 15.4%, its west-strip part 5.2%
(logic and spares over row sites; fill is placed later).

Attempts
--------

=====  ==========================================  ==============  =================  ============
try    change on cts-8's attempt E                 hold buffers    gated flops from   SS spread,
                                                   at the tree     the target         estimate
=====  ==========================================  ==============  =================  ============
E      (cts-8)                                     8,650           -35 to +37 ps      74.3 ps
F      scan chains ordered by clock net            5,648           as E               74.3 ps
G      F, gates chosen again (net, size, delay     888 (+3.7%      -6 to +23 ps,      106.8 ps
       buffer) after the balance, then balanced    area)           then moved by the
       again                                                       second balance
G2     G, with the region corrections from         1,307 (+4.0%    -8 to +28 ps       48.9 ps;
       route-4, gates also two levels up           area)                              47.7 ps with
                                                                                      corrections
G3     G2's corrections, gates only sized where    stopped         -1 to +33 ps       not measured
       they hang, buffers' nets not estimated,
       no second balance
G4     G3 with the design estimated after the      6,081           0 to +43 ps        58.8 ps;
       delay buffers, three passes                                                    67.0 ps with
                                                                                      corrections
=====  ==========================================  ==============  =================  ============

F. A shift hop is a flop's QN straight into the next SI, and the stitch at
placement orders the flops by place alone. Of cts-8's 8,650 hold buffers,
3,300 stood in front of SI pins. ``flow/scan_reorder.tcl`` orders each chain
by clock net after the tree::

   scan_reorder: 8 chains, 10510 flops, hops across clock nets 4923 to 1012, 17325 to 36259 um
   [INFO RSZ-0046] Found 3767 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5648 hold buffers.
   worst slack max 20.08
   worst slack min 15.00

The chain wire doubles, because a leaf's flops lie on both legs of the
placement's U-shaped order. The global route then added 1,158 hold buffers
(cts-8: 1,386).

G. The gates' flops lay 340 to 414 ps at SS, most registers on leaves 367 to
379 ps, because a gate with 31 loads moves by 15 to 40 ps between the sizes
and levels that ``register_gates_on.tcl`` chose from. ``flow/register_gates_trim.tcl``
chooses again after the balance against the median of the registers on
leaves::

   register_gates_trim: before: gated flops' means -35.0 to +37.3 ps from the target, median gap 13.3 ps
   register_gates_trim: 87 gates moved to another net, 10 given a delay buffer
   register_gates_trim: after: gated flops' means -6.4 to +23.2 ps from the target, median gap 6.5 ps

The second balance that followed left regions 0,1,2 and 0,1,3 at 406 and
410 ps against 391 ps for the rest, and regions 0,0,0 and 0,0,1 with 53 and
57 ps inside them.

G2. The balance and the trim add each region's correction from route-4
(``flow/clock_corrections.tsv``, extracted less estimated region mean, -4.0 to
+22.2 ps at SS), and a gate may also go two levels up::

   clock_balance: 30 region corrections from flow/clock_corrections.tsv
   clock_balance: round 5, region means 360.0 to 384.6 ps, 26.3 ps a buffer
   register_gates_trim: before: gated flops' means -14.5 to +31.0 ps from the target, median gap 6.3 ps
   register_gates_trim: 48 gates moved to another net, 8 given a delay buffer
   register_gates_trim: after: gated flops' means -8.3 to +27.6 ps from the target, median gap 11.1 ps
   clock_balance: round 1, region means 382.8 to 401.6 ps, 20.0 ps a buffer
   clock_balance: 20 fine delay buffers
   clock_balance: 29 taps trimmed
   [INFO RSZ-0032] Inserted 1307 hold buffers.
   worst slack max 20.22
   worst slack min 15.00

Region table (``make clock-regions-estimate``), and the same with each region's
correction added to its minimum, mean and maximum (a one-off sum, not
committed), which on attempt E predicted route-4's extraction within 4.4, 4.2
and 5.3 ps:

======  ========  ============  ==================  =============  =============
corner  spread    region means  widest region       spread with    region means
                                                    corrections    corrected
======  ========  ============  ==================  =============  =============
SS      48.9 ps   25.1 ps       47.4 ps (0,2,1)     47.7 ps        4.5 ps
TT      35.2 ps   18.2 ps       33.6 ps (0,2,1)     35.4 ps        10.7 ps
FF      28.2 ps   14.3 ps       26.8 ps (0,2,1)     29.3 ps        14.6 ps
======  ========  ============  ==================  =============  =============

What is left is inside the regions that hold gated registers (0,2,1, 0,0,1
and 0,2,0), and at TT and FF the regions' corrections differ from SS's, which
is the only corner that the balance reads.

G3 and G4 sized each gate where it hung and kept the single balance. G3's
trials read delay buffers whose nets had no estimate yet (one gate: 426.8 ps
in the trial, 437.2 ps once estimated); it was stopped after its trim, when a
second start in the same folder had begun beside it. G4 estimated the design
after adding the buffers and sized three times, but the regions, balanced
before the trim, were left 16.8 ps apart at SS with corrections. G2's scripts
are the flow's.

Hold buffers: G and G2 inserted 888 and 1,307 buffers for 3.7% and 4.0% more
area, F and G4 5,648 and 6,081 for 3.2%; the sizes that the repair chose were
not counted.
