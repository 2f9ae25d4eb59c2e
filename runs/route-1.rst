First route
===========

The clock-tree database of cts-4 (commit 3ea60e6) through global routing with
repair, detailed routing on M2 to M7, filler cells, the final report and the
GDS, by ``make finish`` on 8 threads.

.. image:: route-1.png
   :width: 300

Banks are blue, request path orange, reply registers and lane slices green,
drain cyan, registers yellow, spares magenta, and unnamed gates grey.

What the tools said
-------------------

::

   [INFO GRT-0096] Final congestion report:
   Total       3419807   849119   24.83%   0 / 0 / 0
   [INFO RSZ-0032] Inserted 681 hold buffers.
   [INFO DRT-0199]   Number of violations = 21524.   (iteration 0, 21 minutes)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 5)
   Took 4054 seconds: detailed_route ...
   [INFO ANT-0002] Found 0 net violations.

Global routing had no overflow at any iteration, so detailed routing started
at once. It took 68 minutes and up to 24 GB, most of it in the first
iteration. The kit has no antenna rules, and the router's check found none.

========================  ========================================
figure                    route-1
========================  ========================================
overflow, global route    0 (24.8% of the resources)
router violations         0
standard cells            73,718 (62,043 at synthesis)
utilization               57.5% with banks (``signoff``), 56.8% without taps
                          and fill (``check_placed.py --final``)
SLVT share                7.7% of cells
spares                    96 clusters, 2.89% of cell area, 13.5 um worst
wire length               495 mm, M3 the busiest layer
flow time                 2 h 2 min from synthesis to GDS
========================  ========================================

The project's own checks on this database passed: ``check_placed.py --final``
(every rule, signal wires on M2 to M7 only, supplies on M8 and M9),
``clock_report.sh`` with the final SPEF, ``reset_x.py`` and
``scan_flush.py`` (eight chains, 0 mismatches).

Clock tree at the routed database (final SPEF, latest rising arrival):

======  =====  ==============  =============  ==========  ==========
corner  clock  registers mean  register skew  banks mean  banks skew
======  =====  ==============  =============  ==========  ==========
SS      clk    347.9 ps        123.9 ps       329.7 ps    46.0 ps
TT      clk    253.2 ps        111.6 ps       233.9 ps    34.4 ps
FF      clk    200.8 ps        107.0 ps       180.9 ps    30.5 ps
SS      pclk   103.3 ps        2.3 ps
======  =====  ==============  =============  ==========  ==========

The sign-off runs on this database are in signoff-1.rst.
