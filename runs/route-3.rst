Third route (with cts-7)
========================

Commit 30bf7c0's flow on place-4, in the clean clone with an empty build
folder, 8 threads: the designed clock tree, global route with repair,
detailed route on M2 to M7, filler cells, the final report and the GDS, as
``make finish`` (synthesis at 17:48, GDS at 20:21).

Clock tree (cts-7)
------------------

::

   clock_tree: 6 columns, 4 bands             (30 region taps)
   clock_balance: round 1, region means 317.8 to 348.7 ps, 20.0 ps a buffer
   clock_balance: round 2, region means 328.6 to 354.5 ps, 26.1 ps a buffer
   clock_balance: 4 delay buffers ahead of the region taps
   repair_timing: worst setup +19.47 ps, hold +15.00 ps, 2,721 hold buffers

After the tree the flow's estimate met its setup margin within 0.5 ps
(cts-6: -5.4 ps), and took 2,721 hold buffers (cts-6: 4,942). The stage took
12 minutes. Setup at the tree is better with the larger slew margin of the
placement repair (place-4), which left fewer slow edges for timing repair to
mend.

Global route
------------

::

   M2 37.46%  M3 44.40%  M4 20.22%  M5 20.51%  M6 19.68%  M7 5.21%
   Total      3320079    873167     26.30%     0 / 0 / 0
   repair_timing: -114.6 ps to -9.8 ps, 992 resized, 82 buffers, 642 hold buffers

No overflow at any iteration. On global-route parasitics setup fell from
+19.5 ps to -114.6 ps (route-2: -184.0 ps) and repair ended at -9.8 ps
(route-2: -67.4 ps), worst on ``u_agu.current_address[94]``. The stage took
36 minutes (route-2: 47).

Detailed route
--------------

::

   iteration 0  20,617 violations   27 min
   iteration 1   2,027              30 min
   iteration 2   1,109              17 min
   iteration 3      23               7 min
   iteration 4       0               1 min
   Took 5270 seconds: detailed_route ...  Peak memory: 26333264KB

=======================  ====================  ====================
figure                   route-2               route-3
=======================  ====================  ====================
global route overflow    0 (28.6%)             0 (26.3%)
setup at global route    -67.4 ps              -9.8 ps
router violations        0                     0
detailed route           115 min, 27 GB        88 min, 26.3 GB
wire length              545 mm                505 mm
vias                     794,191               756,612
=======================  ====================  ====================

The detailed route took a quarter less time than route-2 with the same
settings; the two changes (five-row stacks, slew margin) were not separated.
