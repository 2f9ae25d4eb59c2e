Leaves levelled with their region's register gates (cts-10, attempt 3 of the tree)
===================================================================================

Route-5 (attempt 2 of the clock tree on the extraction, cts-9's G2) found two
causes for its spread of 60.7, 49.3 and 48.7 ps at SS, TT and FF: the region
corrections measured on another tree (route-4) did not carry to G2, and
within the regions that hold register gates the gated registers arrived
later than the region's leaves, on the estimate already. This run is the
third attempt, A3: ``flow/clock_leaf_trim.tcl`` delays the early leaves of
such regions to their gated registers' mean, and the corrections are those
measured on G2 itself.

Build
-----

Synthesis to placement in build/flow on 8 threads, in the sign-off build of
commit f7d3320's flow (the flow of b8f3361 and later, unchanged since
route-5). Its clock-tree database is G2 again: ``make clock-regions-estimate``
on it gave 48.9, 35.2 and 28.2 ps at SS, TT and FF with 25.1 ps between the
region means at SS, cts-9's figures. The A3 trials ran on a copy of that
placement in a scratch build, the clock-tree stage alone, on 6 threads, with
the changes below; every figure here is a placement estimate.

Corrections: ``flow/clock_corrections.tsv`` written again by
``scripts/clock_corrections.py`` from G2's estimated region table (this
build's clock-tree database, ``runs/tables/g2-estimate.txt``) and G2's
extracted one (``runs/tables/route-5-extracted.txt``: ``make clock-extract``
and ``make clock-regions`` on this build's routed database, which gave
route-5's table to the 0.1 ps; the trials ran with the same values, taken
from route-5's record before this extraction was done). SS corrections now run from
+2.0 to +42.9 ps (route-4's: -4.0 to +22.2), the largest in the north and
east regions.

Trials
------

=====  ================================================  ===============  ===================================
try    change                                            hold repair at   SS, TT, FF spread predicted from
                                                         the tree         the estimate with the corrections
=====  ================================================  ===============  ===================================
G2     (cts-9; the same table with G2's own              1,307 buffers,   56.9, 45.0, 43.6 ps (route-5
       corrections)                                      +4.0% area       measured 60.7, 49.3, 48.7)
A3a    leaf trim, with every net below the tap that      910 buffers,     34.8, 31.0, 31.7 ps, SS mean
       drives a register taken as a leaf                 +3.4% area       arrival 422.5 ps
A3c    leaf trim, a leaf being a net that drives         5,748 buffers,   32.7, 27.0, 31.6 ps, SS mean
       registers and no buffer, bank gates not counted   +3.3% area       arrival 396.0 ps
       as registers
=====  ================================================  ===============  ===================================

The prediction adds each region's correction to its estimated minimum,
maximum and mean (a one-off sum over the two region tables, not committed),
which for G2, from whose own extraction the corrections come, gave 56.9 ps
against the measured 60.7 at SS. The hold repair's counts of buffers are the
repair's own; the area that it added is alike in all three.

A3a. The trim's walk took the first net below a region's tap as a leaf,
because the bank gates that hang there are sequential cells with a CLK pin.
So it delayed whole regions with their register gates: 29 clock gates, bank
gates and register gates, came to lie below a leaf delay (a one-off walk up
each gate's clock net on the A3a database, not committed), and the gated registers of regions 0,2,1,
1,1,0 and 2,1,0 went 25 to 27 ps later (401.8 to 427.9 ps in 0,2,1). The
second balance then had to lift every other region by as much.

A3c. A leaf is a net that drives registers and no buffer, and an ICG is never
a register there. The trim's log on the SS estimate::

   clock_leaf_trim: region 0_2_1, gated registers 401.8 ps, leaves 382.5 ps
   clock_leaf_trim: region 2_1_0, gated registers 398.5 ps, leaves 372.1 ps
   clock_leaf_trim: region 3_0_0, gated registers 385.7 ps, leaves 364.4 ps
   clock_leaf_trim: 12 regions with gated registers late on their leaves, 188 leaves early (0 of them behind their leaf buffer, which also clocks register gates), 179 delay buffers kept, 9 removed
   clock_leaf_trim: after: region 0_2_1, gated registers 398.3 ps, leaves 404.4 ps
   clock_leaf_trim: after: region 2_1_0, gated registers 394.1 ps, leaves 393.8 ps
   clock_leaf_trim: after: region 3_0_0, gated registers 381.9 ps, leaves 385.2 ps
   clock_balance: round 1, region means 399.8 to 416.8 ps, 20.0 ps a buffer
   clock_balance: 13 fine delay buffers
   worst slack max 20.01
   worst slack min 15.00

Region table of A3c at SS (``make clock-regions-estimate``, in full in
``runs/tables/a3c-estimate.txt``; min, mean, max and spread in ps), with G2's
beside it and the correction::

   region  G2 min  mean   max  sprd | A3c min  mean   max  sprd | corr
   0,0,0   392.0  400.5  409.9  18.0 |  397.4  411.7  422.0  24.6 | +2.8
   0,0,1   379.9  400.3  414.5  34.6 |  401.3  411.0  425.7  24.4 | +2.0
   0,1,0   390.0  398.2  406.8  16.8 |  397.9  409.8  421.0  23.1 | +3.5
   0,1,2   384.4  399.5  411.7  27.3 |  401.3  409.6  420.5  19.2 | +2.8
   0,2,0   389.2  398.9  422.7  33.5 |  381.7  396.2  409.2  27.4 | +16.1
   0,2,1   375.7  400.2  423.1  47.4 |  393.6  402.1  412.0  18.4 | +12.4
   1,0,0   380.7  392.9  403.7  23.0 |  389.9  403.8  416.9  27.0 | +8.8
   1,1,0   382.0  399.2  411.5  29.5 |  399.0  406.4  421.4  22.4 | +7.0
   1,2,0   387.8  398.4  419.2  31.4 |  389.0  398.1  404.7  15.7 | +15.5
   2,0,0   386.9  393.7  400.2  13.3 |  386.3  400.9  409.5  23.2 | +9.4
   3,0,0   374.6  390.5  404.2  29.6 |  369.7  379.4  386.2  16.4 | +30.5

(0,1,1, 0,1,3 and 2,1,0, which also hold register gates: 17.5, 17.7 and
15.8 ps, against 14.7, 16.2 and 17.3; the regions without register gates
2.3 to 8.1 ps, as in G2). The branch of the trim for a leaf net that also
clocks register gates found no such net and did not run. With
the corrections the region means lie 409.9 to 416.6 ps at SS; the widest
region is 0,2,0 at 27.4 ps.

What is left, on the estimate
-----------------------------

- Regions 0,0,0, 0,1,0, 1,0,0 and 2,0,0 grew wider (by 4.0 to 9.9 ps) while
  the gated regions that were widest shrank. The likely cause, not measured
  leaf by leaf, is the step of the smallest delay buffer ahead of a leaf
  buffer, which is larger than the 4 to 8 ps by which some leaves were
  early, so that such a leaf, kept because it came nearer, ends up late.
- The balance reads SS alone. At FF the corrected region means lie 18.5 ps
  apart (SS 6.7 ps), since the regions' FF corrections differ from their SS
  ones by -1.2 to +6.3 ps; the FF prediction, 31.6 ps, misses the 25 ps goal.
- The corrections come from another tree again (G2), as route-4's did for
  G2; route-5 found that those missed by 3.6 to 24.5 ps. A3c keeps G2's
  trunk and differs from it in the balance's and the trims' buffers; how far
  the corrections carry is measured only by routing it.
- The gate trim's target, the median of the registers on leaves, reads 6,756
  registers from 119.7 to 422.0 ps; the lowest are on the ``pclk`` tree, which
  the trim does not tell apart. The median is not moved by them, so this was
  left as it is.

Global route
------------

A3c's scratch build went on through global route (2 threads), and its
detailed route was stopped at 60% of the first iteration, to keep memory
for the sign-off build beside it. Its repair, summarised from the stage's
log::

   setup repair: -54.9 ps to +14.3 ps (RSZ-0062: the 20 ps margin not reached, 17 endpoints)
   hold repair: 663 buffers, +0.8% area, ending at +15.0 ps (route-5: 1,149 buffers, +1.1%)

A3c is the flow's tree from the commit that adds this record. It has not been
routed to the end: the next full build measures it on the extraction as
attempt 3.
