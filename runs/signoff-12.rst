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
   ECO stage, second run       06:31 to 07:26   routed clean, failed on 66 nets without a wire (below)
   ECO stage, third run        07:27 to 08:28   routed clean, leakage recovery, report and GDS
   respin synthesis and steps  08:28 to 09:07   hash (6 rounds) and stray flag (2 rounds)
   sign-off of both revisions  09:07 to 09:34   SIGNOFF FAIL on the clock slew at TT alone (below)

The second and third runs of the ECO stage and everything after ran in the
same clone, moved to commits d2ca67d and 7fe6562, with the same build folder:
the synthesis to finish stages were kept by their stamps, since those commits
change only the ECO stage's scripts. ``make signoff`` ran once, from 07:27.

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
the SI pin of ``u_drain.skid[1].u_beat.slice[6].value[28]``. The run was
stopped as not converging.

Cause, read from the round-4 DEF in the next session: each short lies at the
hold buffer's own output, not at the scan input. ``hold22353`` (BUFx2, at
16.632, 36.180) has its Y pin's upper M1 stub at 36.405 to 36.423, and the
register gate's M2 leaf wire runs along y = 36.405 from x = 16.317 to 18.261,
right over it; the router's via to the pin sits on that stub (VIA12 at
16.785, 36.405) in every round. ``hold22398`` lies the same way under the
other gate's wire at y = 137.115. The detailed placer put the new buffers
there without seeing wires, and the clock wires are held.

ECO stage, second run (commit d2ca67d)
--------------------------------------

Commit d2ca67d moves each changed cell that has a signal pin's M1 shape under
a clock net's M2 shape to the nearest free place within three rows and forty
sites where none is (``eco_clear_clock_pins``; pins on clock nets left out).
Tried first on this database's placement read back from round 1's scratch
DEF: 108 of 614 changed cells found, 107 moved, ``check_placement`` passed.
The stage then ran from 06:31::

   eco: 50331 M2 shapes of clock nets read
   eco: 106 of 591 changed cells have a pin under a clock wire on M2
   eco: hold22307 left in place, no free place within 3 rows and 40 sites keeps its pins from under clock wires
   eco: 105 cells moved from under clock wires, 1 left in place

``hold22353`` moved by +0.378 um in x and one row up, ``hold22398`` by
-0.594 um and two rows up. The route:

=====  ================  ===============  ==========================  ========
round  route left        held nets met    markers against clock nets  ended
=====  ================  ===============  ==========================  ========
1      0 violations      0                58                          06:55
2      0                 16               2                           07:05
3      0                 4                0                           07:15
4      0                 0                0                           07:25
=====  ================  ===============  ==========================  ========

Round 1 routed the whole block (70,099 nets) and left no violation, so the
later rounds were the respin's, on 58 to 78 nets. The stage then failed its
routed-design check: 66 nets had no wire. They are the nets of the 23 cells
that ``repair_timing`` swapped to SLVT in the setup repair (for example
``_89190_``, OA211x2 from R to SL, with all five of its nets): the swap left
their nets without a wire, and the stage counted a Vt swap as no change, so
the nets were in no round's list. They had been unrouted in the first run as
well, where the rounds never got so far. Commit 7fe6562 adds every signal net
with two or more pins and no wire to the changed nets.

ECO stage, third run (commit 7fe6562)
-------------------------------------

The same edits and placement as the second run, with the 66 nets in the
reroute::

   eco: 1227 changed nets, 66 of them with their pins unchanged but no wire
   eco: router routed 70165 nets in round 1 (1227 changed nets) and 78 nets again in later rounds, 4 rounds in all; the other 1478 kept nets are unchanged
   eco: route clean, 0 violations, no marker against the rerouted nets, every net routed
   eco: after the ECO            worst setup     19.37  worst hold     13.91  setup TNS       0.00

The rounds repeated the second run's counts (58, 2, 0 and 0 markers against
clock nets; 0, 16, 4 and 0 held nets met). ``hold22307``, the cell left in
place, raised no marker. The leakage recovery then swapped 3,597 cells, SLVT
from 7.14% to 2.14% of 71,914 cells, with SS setup +19.84 ps and FF hold
+13.91 ps after it (its own figures).

.. image:: signoff-12-eco.png

The base after the ECO stage (``6_final.odb`` of the eco variant), drawn as
above.

Respin steps
------------

The hash step routed clean in six rounds and the stray-flag step in two
(setup 19.84 to 17.95 ps and 17.95 to 17.95 ps, hold 13.91 ps, tolerance
2 ps). The respin's own checks passed::

   respin_gates: PASS: hash 20 gates 0 flops, stray 16 gates 1 flops, limit 30 gates a step
   clock_wires: hash: 1478 clock nets with 446986 wire entries and special boxes compared, 0 differ
   clock_wires: stray: 1478 clock nets with 446986 wire entries and special boxes compared, 0 differ
   gds_xor: PASS, every layer below M1 is identical

The gate check that failed on signoff-11's fillers passed, so the filler
repair in the leakage step has now run in a build.

Sign-off
--------

``make signoff`` (``--record``, lock compared, ``SIGNOFF_JOBS`` 6)::

   SIGNOFF FAIL rmp (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rmp_respin (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The two failed items of ``clocks``, in both revisions::

   slew/func/TT   102.08 ps (at most 60), u_agu.u_next.slice[0].value[0]$_DFF_P_/CLK; 124 of 10512 pins over
   slew/shift/TT  102.08 ps (at most 60), u_agu.u_next.slice[0].value[0]$_DFF_P_/CLK; 124 of 10512 pins over

Every other check passed. Figures (base / respin):

===============================  ============================  ============================
figure                           base                          respin
===============================  ============================  ============================
setup, func, SS / TT / FF        +19.8 / +130.3 / +192.5 ps    +18.0 / +129.7 / +192.0 ps
setup, shift, SS                 +101.4 ps                     +77.1 ps
hold, FF / TT / SS               +13.9 / +21.9 / +30.7 ps      same
standard-cell power, TT          26.44 mW (goal 27.1)          26.45 mW
total power, TT                  71.55 mW                      71.56 mW
static drop, VDD / VSS           0.77 / 0.74%                  0.77 / 0.74%
routing                          0 of 71,694 nets open         0 of 71,730 nets open
shorts                           0                             0
synthesis cells                  55,134                        55,070
cell area                        9,566 um2                     9,566 um2
===============================  ============================  ============================

Power figures rest on the banks' typical-only view and are estimates. The
project's own checks passed on the base (placed-design targets on the final
database: utilization 55.2%, SLVT 2.1%, 8 chains of 1,494 and 54 flops,
spares). The clock report on the extraction (``scripts/clock_report.sh``)
read the spread of the ``clk`` registers' arrivals as 53.1, 47.2 and
45.8 ps at SS, TT and FF, against goals of 40, 30 and 25 ps and attempt 3's
prediction of 32.7, 27.0 and 31.6 ps (cts-10).

Cause of the clock slew at TT. The 124 pins lie on five leaf nets, each
driven straight by an ICGx4 register gate with 29 to 31 flops, read on the
final database by a one-off script (not committed)::

   pins over 60  gate                                     flops  half-perimeter of the net
   31            u_agu.u_next.slice[9].u_gate             31     20.5 um
   29            u_agu.u_current.slice[9].u_gate          29     21.9 um
   29            u_agu.u_current.slice[6].u_gate          29     13.1 um
   31            u_drain.skid[0].u_beat.slice[4].u_gate   31     11.0 um
   4             u_agu.u_next.slice[11].u_gate            31     10.3 um

They are four of the five widest of the 84 ICGx4 nets (median 3.0 um); the
fifth, at 10.4 um, stayed under 60 ps. The placement estimate at the clock
tree read no pin over 60 ps behind ICGx4 (at most 33.7 ps), so the estimate
misses these long routed leaf nets by a factor of three. The gate trim picks a
size for its delay and does not look at the net that the gate drives. Not
tried: a trim that keeps ICGx4 off wide nets, or an ECO that resizes these
five gates and reroutes their leaf nets.
