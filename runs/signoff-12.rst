Build of the lane-leveling RTL with the register gates from ICGx4 up (signoff-12)
===================================================================================

A build of release 1.1 at commit 0a3bc71: the RTL with the lane leveling
(commit b7665d9, run stream-1) and the register gate trim limited to ICGx4
and larger (commit a1474ee). It ran in a clone of that commit with build/
linked to the build folder of this machine, which held nothing of the flow at
the start, so every stage ran from synthesis (15 cores, 47 GB, ``FLOW_THREADS``
8, ``ECO_THREADS`` 14).

Stages
------

::

   synthesis to placement      01:31 to 01:43   55,150 cells (synthesis report), 10,414 flops, 154 clock gates
   clock tree (trim to ICGx1)  01:43 to 01:57   first run, no longer current once the trim changed
   clock tree                  02:06 to 02:27   worst slack +20.14 setup, +15.00 hold (estimates), 6,780 hold buffers
   global route and repair     02:28 to 02:49   overflow 0 on every layer (27.6% used), 531 hold buffers
   detailed route              02:49 to 03:41   52 minutes, 0 violations, 531,898 um, 24.5 GB
   ECO stage                   03:41 to 06:06   stopped in round 5 of the whole-block route (below)

The respin steps, the leakage recovery and sign-off did not run. The
synthesis, floorplan, placement, clock-tree, route and finish stages are
kept in the build folder by their stamps; the ECO stage writes its stamp only
at its end, so it starts again.

Clock slew of the register gates
--------------------------------

Sign-off of signoff-11's routed base failed the clock slew at TT (2,088 of
10,510 register clock pins over 60 ps, up to 179.5 ps). A one-off script (not
committed) read the slew at every register clock pin of this build's first
clock-tree database at TT and SS, on placement estimates, grouped by the cell
that drives the pin:

=======================  ======  ===============  ============
driver                   pins    TT median, max   over 60, TT
=======================  ======  ===============  ============
ICGx1                    517     115.1, 118.7     517
ICGx2                    864     59.3, 61.4       288
ICGx3                    1,169   41.5, 42.9       0
ICGx4                    154     32.5, 33.7       0
ICGx5                    341     28.3, 28.9       0
ICGx6p67DC               277     20.3, 21.0       0
ICGx8DC                  432     17.7, 18.2       0
BUFx12 (leaf buffers)    6,758   11.3, 13.0       0
=======================  ======  ===============  ============

At SS 2,104 pins were over 60 ps, behind ICGx1 to ICGx3. The trim chose small
gates to delay early ones, and a gate drives its flops directly. With the trim
limited to ICGx4 and larger (commit a1474ee), the second clock-tree database
read 0 pins over 60 ps at TT, at most 33.6 ps (1,583 pins behind ICGx4, 745
behind ICGx5, 746 behind ICGx6p67DC, 680 behind ICGx8DC), on the estimate.
signoff-11's routed figure was 1.5 times the worst estimate, which would put
the routed worst near 50 ps; the routed figure is sign-off's to give.

The trim's log, first and second clock tree::

   register_gates_trim: before: gated flops' means -17.4 to +35.5 ps from the target, median gap 5.4 ps
   first:  61 gates moved to another net, 6 given a delay buffer; after: -16.4 to +30.2 ps, median gap 12.8 ps
   second: 112 gates moved to another net, 8 given a delay buffer; after: -26.5 to +27.9 ps, median gap 6.4 ps

Region table of the second clock-tree database on placement estimates
(``make clock-regions-estimate``, in full in
``runs/tables/signoff-12-estimate.txt``)::

   corner registers min      mean     max      spread   means    widest in
   ss     10458     376.9    402.8    429.7    52.7     38.3     43.1   0_1_0
   tt     10458     281.7    302.1    322.1    40.4     28.8     32.9   0_1_0
   ff     10458     227.8    244.8    260.9    33.1     23.6     27.3   0_1_0

These are estimates before the region corrections; cts-10's A3c read 58.5,
44.1 and 39.4 ps on the same terms.

.. image:: signoff-12.png

The routed base before the ECO stage (``6_final.odb`` of the base variant;
``scripts/layout_boxes.py``, then ``scripts/layout_picture.py``): banks in
blue, the descriptor input, AGU, lane queues and node stage in orange, the
return path in green, the drain in cyan, the registers and APB in yellow,
spares in magenta, other cells (the clock tree and hold buffers among them)
in grey.

ECO stage
---------

The stage's own timing, on its extraction of the routed database::

   eco: before the ECO           worst setup      5.99  worst hold     -2.11  setup TNS       0.00
   eco: after setup repair       worst setup     21.28  worst hold     -2.11  setup TNS       0.00
   eco: SLVT round 1: 0 cells swapped on 0 paths, share 6.66%
   eco: after repair, unrouted   worst setup     21.28  worst hold     15.00  setup TNS       0.00
   eco: 1161 changed nets, 0 of their wires destroyed

The whole-block route then ran round after round, each about 25 minutes:

=====  ========================  ===========================  ======================
round  detailed route left       markers against clock nets   ended
=====  ========================  ===========================  ======================
1      2 violations              58                           04:21
2      2 violations              4                            04:52
3      2 (scratch 4)             2                            05:25
4      2 (scratch 5)             2                            05:56
5      stopped                                                06:06
=====  ========================  ===========================  ======================

A whole-block round that leaves violations of its own is followed by another
whole-block round (``flow/respin_route.tcl``), so every round routed all
70,099 nets. The two violations were the same in every round from round 1:
M2 shorts between a register gate's clock net and a new net of the ECO's
hold repair, each at a scan input::

   Short  u_agu.u_current.slice[6].gated_clk and net22352   (16.771, 36.396) on M2
   Short  u_drain.skid[0].u_beat.slice[7].gated_clk and net22397   (10.615, 137.106) on M2

``net22352`` runs from hold buffer ``hold22353`` to the SI pin of
``u_agu.u_next.slice[5].value[6]``, and ``net22397`` from ``hold22398`` to
the SI pin of ``u_drain.skid[1].u_beat.slice[6].value[28]`` (read from the
round-4 DEF). Each SI pin's access lies under the register gate's held M2
clock wire, so the route of the new net meets it whatever the blockages; the
markers against clock wires named these two nets in rounds 3 and 4. The run
was stopped as not converging. A mend needs the ECO to reach those pins
without meeting held clock wires, for example by putting the hold buffer at
the scan driver's end so that the SI pin keeps its routed net, or by
rerouting the clock net with it; neither was tried.
