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
