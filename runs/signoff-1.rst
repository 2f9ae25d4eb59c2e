First sign-off run
==================

``make signoff`` on a clean clone of commit 1a95fa1, with a copy of the
route-1 build folder (every flow stage kept by its input stamps, the GDS
streamed again), 8 threads. The own checks ran beside it. Verdict: SIGNOFF
FAIL.

What it said
------------

::

   FAIL  grid     fail pins: 5600 supply pins are on no net of their kind: spare_grid_15.tie_3/VDD ...
   FAIL  routing  fail shorts: 1 shorts: VDD to VSS on M8 at 8.254 3.780 um
   ERROR ir       the current of spare_grid_15.tie_3 ... cannot be counted
   FAIL  lvs      fail gds/cells: 171080 cells differ between the GDS and the database
   FAIL  drc      fail gds/cells: 171080 cells differ ...; 185,980 markers
   FAIL  electrical  fail port_buffers: 8 ports meet logic with no buffer: scan_out[0] ...
   FAIL  slack    setup/func/SS -5.1 ps, hold/func/FF and hold/shift/FF -2.1 ps
   FAIL  clocks   port_skew/func/SS/clk: 0.080092 ns (at most 0.044444); 133 of 2952 port registers over
   PASS  design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
         crossings, placement, macros, parasitics, corners, power

Causes and fixes
----------------

- Spares: ``global_connect`` skips dont_touch cells, and the spares are
  placed after the grid. The final-report hook now joins their supply pins.
- Short: the core grid's stacks from the M2 rails to the M9 straps are made
  apart from the M8 grid, and 780 of them put an M8 shape inside an M8 strap
  of the other net. The final-report hook cuts those straps 0.5 um clear of
  the stack. The grid script itself should not make them (open).
- GDS: in the copied build folder the GDS was streamed again and none of its
  cells matched the database, with device-layer DRC markers that stock blocks
  do not have. The same stage in the original build folder passed LVS
  (signoff-2). The cause was not confirmed.
- Scan outputs, setup and hold: the ECO of eco-1 failed, and the items stand
  in signoff/pending.
- Port skew: the tree builder's late leaves in the south-east corner hold
  request-pin registers. Not fixed.

Figures from this run that later runs repeat: 77.0 mW on the workload at TT
(45.1 mW in the banks with their 1.5 mW each, 14.8 mW of clock), 46,088 timed
endpoints, 14 exceptions, clock latency 325 ps at SS, clock slew 23 ps.
