Clock tree designed from the floorplan
======================================

The first full pass used the stock tree builder with a buffer list and M5
wire estimates: 348 ps of insertion and 124 ps of register skew at SS, and 133
request-pin registers up to 90 ps behind the mean, which failed sign-off's
44 ps window at the port registers (signoff-2).

Two trees were built on one placed database (commit 5cf39a4's placement before
the grid change, 4 threads each), each followed by the flow's post-tree hook
(bank gates back on the tree, scan enable buffered, setup and hold repair).
The figures come from ``scripts/clock_report.sh`` on placement estimates at
each corner.

- stock: the tree builder from the clk pin, as in the first pass.
- designed: ``flow/clock_tree.tcl`` and ``flow/clock_balance.tcl``, a placed
  trunk (root, centre, four quadrant buffers) to 30 region taps, region trees
  by the builder, then delay buffers ahead of the early taps.

A first try of the designed tree put the quadrant buffers at the centre of
their taps and drove them straight from the root at the north edge. The south
regions then came 90 ps after the north ones, and the balance loop, which
matched its own delay buffers as taps, added 122,926 buffers before it was
stopped. The trunk now has a centre buffer with four branches of equal
length, and the loop matches taps by name and never adds more delay than the
gap.

==========================  ==========  ==========
figure                      stock       designed
==========================  ==========  ==========
region means before balance n/a         317.8 to 343.1 ps
delay buffers added         0           1
clk registers, SS, mean     358.4 ps    331.9 ps
clk registers, SS, skew     72.0 ps     24.8 ps
clk registers, TT, skew     61.0 ps     18.9 ps
clk registers, FF, skew     54.8 ps     15.9 ps
bank pins, SS, mean         343.3 ps    318.9 ps
setup WNS after repair      +18.7 ps    +11.9 ps
hold WNS after repair       +15.0 ps    +15.0 ps
hold buffers                1,649       4,453
==========================  ==========  ==========

The designed tree is in the flow. The remaining gap between regions is about
15 ps, less than one 26 ps delay buffer. A trim that moved early taps to a
weaker size made them earlier, not later (a BUFx4 tap brought one region
20 ps ahead of its BUFx12, since the tap's input load on the quadrant net
counts more than its drive), and it sent every early tap to BUFx4 in one
clock-tree run, which was stopped. The trim now times every size and keeps the
one nearest the latest region; on the designed tree above it kept every
BUFx12. The designed tree took more hold buffers, which was not traced.

Flow run cts-6
--------------

The designed tree then ran in the flow on the placement of place-3 (commit
577dfd8, 8 threads). The balance added four delay buffers and kept every tap
at BUFx12, so the regions' means stayed within 26 ps of each other, one
buffer's delay. Repair ended at -5.4 ps of setup on placement estimates
(``u_agu.queue_addr[239]``) after 4,942 hold buffers.

======  ==============  =============  ==========
corner  registers mean  register skew  banks mean
======  ==============  =============  ==========
SS      333.5 ps        30.6 ps        323.6 ps
TT      252.3 ps        22.7 ps        241.7 ps
FF      206.8 ps        19.0 ps        195.9 ps
======  ==============  =============  ==========
