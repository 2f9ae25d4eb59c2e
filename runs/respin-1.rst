Respin hash step on the signed-off base
=======================================

First attempt: incremental route (failed)
-----------------------------------------

``make signoff`` in the clean clone (commit 8ad144e, 8 threads) started the
respin's hash step on the ECO database (eco-4) beside the base's sign-off.
The step took 16 spare XOR2 cells, one beside each kept node-bit buffer, and
changed 63 nets, 47 of which had wires to destroy:

::

   respin_hash: 16 keep buffers, 404 free spare XOR2
   respin_hash: 16 spare gates taken, farthest XOR2 2.891 um from its buffer
   eco: 0 cells free to move, 76672 locked
   eco: 63 changed nets, 47 of their wires destroyed
   eco: every changed net has guides to its pins
   [INFO DRT-0199]   Number of violations = 419.     (iteration 0, 29 min)
   [INFO DRT-0199]   Number of violations = 233.     (iteration 1, 20 min)
   [ERROR DRT-1231] Pin u_drain.skid_beat\[0\]\[327\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin lane\[3\].u_lane_queue.head_addr\[5\]$_DFFE_PP_/SI does not have access point
   eco: DRT-1231 at lane\[3\].u_lane_queue.head_addr\[5\]$_DFFE_PP_/SI, 5 wires of
        lane\[3\].u_lane_queue.head_addr\[5\]$_DFFE_PP_ destroyed, routing again

The session read +17.82 ps of setup and +10.75 ps of hold on the base before
the edits (sign-off: +17.82 and +11.76 ps; the session's budgets are the
tighter ones). The router went over the whole block in each iteration,
though only 63 nets had changed, and stopped in the third iteration on two
flops that the step had not touched. The SI pin of
``lane[3].u_lane_queue.head_addr[5]`` is the pin that stopped the timing ECO
twice on route-3 in the same iteration, so the stop depends on the
placement and the incremental mode, not on the edits. The retry that the
stage makes (destroy that cell's wires, route again) would have taken
another 50 minutes with the second pin still in place.

The route-3 ECO that routed every signal net from its guides met no such stop
(eco-4, 61 minutes on 14 threads). The respin steps were therefore set to do
the same (commit ec6cad3). That changes only metal and vias, which a
metal-only respin may change, and the [frozen] table of the respin's sign-off
holds placement, the clock tree and the layers below M1.

Second attempt: full reroute
----------------------------

``make respin-eco FLOW_THREADS=14`` in the same clone at commit ec6cad3. The
base ECO was kept by its stamp, and the hash step ran again with the same
edits and ended clean:

::

   eco: 75784 signal wires destroyed, guides kept
   [INFO DRT-0199]   Number of violations = 20973.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 2182.    (iteration 1, 27 min)
   [INFO DRT-0199]   Number of violations = 1161.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 0.
   Took 4283 seconds: detailed_route
   [INFO ANT-0002] Found 0 net violations.
   eco: route clean, 0 violations, every net routed
   eco: after the ECO            worst setup     15.75  worst hold     10.83  setup TNS       0.00
   eco: setup 17.82 to 15.75, hold 10.75 to 10.83, tolerance 15

The reroute cost 2.1 ps of setup and gained 0.1 ps of hold in the session's
view, well inside the step's 15 ps. The route took 71 minutes on 14 threads.

The gate count on the signed-off base (``make respin-gates`` with the hash
step alone):

::

   respin_gates: step hash: 16 gates of 30, 0 spare flops, 27 other cells rewired
   respin_gates: PASS: hash 16 gates 0 flops, limit 30 gates a step

Each lane's two node bits pass a spare XOR2 beside their kept buffer, with
address bits 11 and 12 on the second input; the 27 other cells are the loads
moved from the buffers to the XOR outputs.

The XOR of the layers below M1 between the signed-off base's GDS and the hash
step's (``make gds-xor``, 32 layers, 42 seconds) is empty:

::

   gds_xor: 18/0 V0: 0 differences (5.4 s)
   gds_xor: PASS, every layer below M1 is identical

The stray-flag step then started on the hash step's result and applied its
edits there (16 spare gates and one spare flop, the flag in
``spare_status_10.flop_2`` on a ``clk`` leaf; no cell moved). Its route was
stopped before it ended, so its figures are not recorded.

Not run to the end at this record: the stray-flag step on the signed-off base, the XOR of the delivered
respin with both changes, the respin's sign-off and its views.
