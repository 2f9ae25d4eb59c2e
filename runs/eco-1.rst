First routed-database ECO (failed)
==================================

A scripted ECO on the routed database of route-1 (``5_3_fillcell.odb``) was
tried to clear the timing misses and the unbuffered scan outputs found by the
first sign-off run (signoff-1.rst). It ran through the platform's ``make run``
with the flow's settings, 6 threads. It did not work, and no ECO is in the
flow. The script stays out of the repository until it does.

Attempts
--------

======  =========================================  ============================================
try     what the script did                        result
======  =========================================  ============================================
1       insert_buffer on each scan_out net         signal 8 in the placer (insertBufferPostProcess)
2       extraction written and read back as SPEF,  ``EST-0104 inconsistent parasitics state`` in
        global-route estimate, repair_timing       repair_timing
3       full global_route on the routed database   ``GRT-0116`` congestion at ``-end_incremental``,
                                                   and an estimate far from the extraction
4       extraction read as SPEF, odb buffers,      repair worked (6 cells resized, 68 hold
        incremental global route, repair,          buffers, 170 nets left to route), then the
        detailed_route                             router reported 1,422,015 violations at 70%
                                                   of its first iteration and was stopped
======  =========================================  ============================================

Try 4 gave the right starting slack, which matched sign-off's
(``worst slack max -5.11``, ``worst slack min -3.27``), so the repair itself
can run on the extraction read back from SPEF. The router's breakdown was not
diagnosed; the fill cells had been taken out and the incremental global route
had left the changed nets without guides or wires, which is the first thing to
check.

The sign-off misses that the ECO was meant to clear stay open in
signoff/pending.
