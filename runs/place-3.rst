Placement with the pinned outline and the new grid
==================================================

Commit 577dfd8's flow through detailed placement, 8 threads: the outline from
``DIE_AREA`` and ``CORE_AREA``, the power grid of grid-1, spares joined to
their supplies when made, and port buffers on the scan outputs.

Global placement took most of the stage. Its routability rounds had run 23
times in the first attempt of this session, 2,265 of 2,604 iterations,
without reaching the stock target of 1.01:

::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   Took 676 seconds: global_placement ... -routability_driven -timing_driven

The placer's congestion estimate routes ``clk`` and ``scan_en`` as single nets
of about 10,300 pins each, so it never falls near 1.01 on this block, and the
real global route of the first pass had no overflow at 24.8%. The rounds now
stop at an estimate of 1.25 (``GLOBAL_PLACEMENT_ARGS``), reached in round 16:

::

   [INFO GPL-0090] Routability finished. Target routing congestion achieved succesfully.
   Took 558 seconds: global_placement ... -routability_target_rc_metric 1.25

The spare clusters near R1 and ``rmp_regs`` now find their anchors. The
pattern looked for ``idle_flag`` and ``read_hold``, but the kept flops are
named ``ret_idle`` and ``response_data``, so those clusters had been placed by
the general rule only.

=========================  ==========================================
figure                     place-3
=========================  ==========================================
stage times                synthesis 3.7 min, floorplan 2.1 min,
                           placement 14.6 min (global 10.4 min)
utilization                53.9% with taps and spares (target 52 +/- 3)
SLVT share                 7.0% of 67,002 cells
spares                     96 clusters, 3.18% of cell area, 13.4 um worst
scan chains                7 x 1,479 to 1,480 on clk, 54 on pclk
check_placed.py            every rule passes, outline.die included
static drop, quick         1.54% VDD, 1.21% VSS at 77.0 mW
estimate (ir-quick)        (estimate)
=========================  ==========================================

The CI runs the same stages, so global placement there falls by about the same
two minutes. The CI's own time on a clean clone was not measured in this run.
