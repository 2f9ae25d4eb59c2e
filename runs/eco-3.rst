ECO stage on route-3
====================

``make signoff`` in the clean clone (commit 4288245, 8 threads) reached the
ECO stage on the route-3 database after the finish stage had been kept by its
stamps.

First attempt (failed)
----------------------

::

   eco: before the ECO           worst setup    -22.13  worst hold     -2.22  setup TNS   -1638.82
   eco: after design repair      worst setup    -22.13  worst hold     -2.22  setup TNS   -1638.82
   eco: after setup repair       worst setup     -6.60  worst hold     -2.22  setup TNS     -17.67
   eco: SLVT round 1: 1552 cells swapped on 649 paths, share 10.01%
   eco: after the SLVT sweep     worst setup     14.71  worst hold     -2.22  setup TNS       0.00
   eco: after register sizing    worst setup     20.26  worst hold     -2.22  setup TNS       0.00
   eco: after repair, unrouted   worst setup     20.26  worst hold     15.00  setup TNS       0.00
   eco: 727 cells free to move, 75527 locked
   eco: 1427 changed nets, 0 of their wires destroyed
   eco: every changed net has guides to its pins
   [INFO DRT-0199]   Number of violations = 8227.     (iteration 0, 26 minutes)
   [INFO DRT-0199]   Number of violations = 631.      (iteration 1, 15 minutes)
   [ERROR DRT-1231] Pin lane\[3\].u_lane_queue.head_addr\[5\]$_DFFE_PP_/SI does not have access point

On the extraction of route-3 the stage started from -22.1 ps of setup and
-2.2 ps of hold (at FF). Design repair found no slew or capacitance to mend
(the flow's 25% slew margin had covered it). Sizing and Vt repair took setup
to -6.6 ps (584 cells, 493 of them Vt swaps), the SLVT sweep to +14.7 ps,
and the second repair with the SDFH sizes opened to +20.3 ps (three cells
upsized). Hold repair inserted 433 buffers for +15.0 ps. These figures are on
the input's extraction, before rerouting.

The detailed router then stopped in its third iteration with DRT-1231 on the
SI pin of a flop that the edits had not touched (same master, same place,
same net, still wired). ``signoff help closing`` (asap7 at size) describes the
same stop and its cure: destroy those nets' wires and route again. The
reroute now does so, reading the pin from the session's log, at most four
times (``eco_detailed_route_retried`` in ``flow/eco_route.tcl``).

Seen and not explained: before the reroute, none of the 1,427 changed nets
had a wire left, and about 3,600 other nets had none either (69,735 of 74,797
signal nets were held aside; the input has 52 nets without a wire, all with
one pin). A trial on route-2 showed that neither ``swapMaster`` nor
``replace_cell`` removes a wire by itself. The router routes every net
without a wire, so the result is complete, but the reroute is larger than
the edits need and the stage's count of rerouted kept nets misses them.

Second attempt
--------------

Commit caeff4f, ``make eco FLOW_THREADS=12`` in the same clone, beside the
sign-off of route-3 without the ECO (signoff-4). The edits gave the same
figures as the first attempt, and so did the router's first two iterations
(8,227 and 631 violations). The router stopped again with DRT-1231 on the same
pin at the start of its third iteration, 47 minutes into the route; the new
handling destroyed the five wires of that flop and started the route again:

::

   [ERROR DRT-1231] Pin lane\[3\].u_lane_queue.head_addr\[5\]$_DFFE_PP_/SI does not have access point
   eco: DRT-1231 at lane\[3\].u_lane_queue.head_addr\[5\]$_DFFE_PP_/SI, 5 wires of
        lane\[3\].u_lane_queue.head_addr\[5\]$_DFFE_PP_ destroyed, routing again

That second route was still running when this record was written, and it was
stopped with the session, so whether the cure holds on rmp is not known. The
stop came from the same pin in both attempts (at 8 and at 12 threads), so it
depends on the edits' placement and not on the thread count.
