Second route
============

Commit a101860's flow from the clock tree of cts-6 through global routing
with repair, detailed routing on M2 to M7, filler cells, the final report and
the GDS, by ``make route finish`` on 8 threads.

.. image:: route-2.png
   :width: 300

Banks are blue, request path orange, reply registers and lane slices green,
drain cyan, registers yellow, spares magenta, and unnamed gates grey.

Global route
------------

::

   [INFO GRT-0096] Final congestion report:
   M2   39.07%   M3   47.46%   M4   24.21%   M5   25.16%   M6   14.35%   M7   8.09%
   Total          3281511        937110           28.56%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 677961 um

There was no overflow at any iteration. On global-route parasitics the
setup slack fell from -5.4 ps after the tree to -184.0 ps, worst on the west
input registers of ``u_desc_in`` and the AGU's adders. Repair there took
31 minutes (878 cells resized, 56 buffers, 24 clones, 2,028 hold buffers)
and left -67.4 ps on the global-route estimate, which is known to read worse
than the extracted layout. The stage took 47 minutes, against 15 in the first
route.

The nets that cross the bank columns were counted on the guides
(``scripts/bank_crossing.py``): 41 to 65 per column and slice row on M6,
against 876 M6 tracks over each 56 um row, and 1 to 3 on M2 and M4 at the
columns' edges.

Detailed route
--------------

::

   [INFO DRT-0199]   Number of violations = 24171.   (iteration 0, 31 minutes)
   [INFO DRT-0199]   Number of violations = 2872.    (iteration 1, 41 minutes)
   [INFO DRT-0199]   Number of violations = 1564.    (iteration 2, 23 minutes)
   [INFO DRT-0199]   Number of violations = 25.      (iteration 3, 9 minutes)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 4, 1.5 minutes)
   Took 6909 seconds: detailed_route ...  Peak memory: 27023192KB

Detailed routing ended clean, in 115 minutes and 27 GB, against 68 minutes and
24 GB in the first route. The first two iterations took most of it. The
grid now puts a stack from M5 to M8 at every crossing of an M5 and an M8
strap of one net, about twice as many M6 and M7 landing pads as before, and
the repair at global route added 2,100 cells; which of the two slowed the
router was not separated.

========================  ========================================
figure                    route-2
========================  ========================================
overflow, global route    0 (28.6% of the resources)
router violations         0
wire length               545 mm (M3 211 mm, M2 and M4 102 mm each)
vias                      794,191
detailed route            115 minutes, 27 GB, 8 threads
========================  ========================================
