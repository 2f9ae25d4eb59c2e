Second placement
================

The committed flow and RTL of commit 9ae3209, built from a clean clone by the
CI script (``make ci``: bench, mutants, ``make place``, early sign-off and the
placed-design check), 8 threads. Timing is at SS with ideal clocks, placement
parasitics, 5% derates and 27 ps setup uncertainty, on the database with scan
flops, stitched chains and spares.

.. image:: place-2.png
   :width: 300

Banks are blue, request path orange, reply registers and lane slices green,
drain cyan, registers yellow, spares magenta, and unnamed gates grey.

Result
------

::

   cells 54769, cell area 7905.2 um2, taps 163.9 um2, banks 3745.3 um2
   core 116.64 x 189.00 um, utilization 53.6%
   SLVT cells 3507, 6.4% of cells
   setup WNS -16.7 ps, TNS -126.7 ps
   -16.7  u_return_in.reply_node_select[20]$_SDFF_PN0_/QN  ->  lane[2].u_lane_queue.head_node[3]_keep/D

========================  ==========  ==========
figure                    place-1     place-2
========================  ==========  ==========
cells at synthesis        48,628      50,547
placed cells              53,712      54,769
setup WNS at SS, ps       -123.6      -16.7
setup TNS at SS, ps       -56,820     -127
failing endpoints         1,085       about 20
SLVT share                4.8%        6.4%
utilization               53.7%       53.6%
========================  ==========  ==========

The placed-design check passed every rule: die 120.960 x 193.536 um (1.6000),
53.6% utilization, 16 banks in R0 with their pins facing west, pins on their
edges and layers, eight chains (seven of 1,479 flops on ``clk``, one of 54 on
``pclk``), 92 spare clusters with 2.64% of the cell area and a worst distance
of 13.2 um, 16 spare XOR2 within 3.1 um of the kept node buffers, and every
flop that the respin needs. Its three planted faults each failed. The early
sign-off passed lock, placement (taps), constrained, exceptions and sdc.

Cause of what remains
---------------------

The worst paths start at R1's one-hot node select, run through the per-node
reply count into the grant of the lane queues, and end at the kept node flops
of the lane queues. They are the grant loop with the reply credit of the same
cycle, which the plan accepts as its hardest path. A placed run of the
same RTL by a copy of the flow without the spare and chain hooks gave +13.3 ps. The chains and spares
cost about 30 ps here, by moving cells of the south-east band. The next step,
not yet made, is to feed the node stage's "any reply" term from an OR of the
select bits rather than from the count.

Run times: synthesis 2:13, floorplan with grid 2:39, global placement 9:07,
resize 3:21, detailed placement 3:37. The whole CI run took 32 minutes to the
placed-design check, over the 20 minutes aimed at.

Mutants
-------

``make mutants`` caught 29 of 30 mutants over all modules and 17 of 20 in
control logic. The survivors have no better test yet:

- ``rmp_node_stage.sv``: a round-robin pointer bit of node 3 stuck at 1. The
  bench checks fairness with a slack of one grant, not the exact order.
- ``rmp_node_stage.sv``: the look-ahead ``count <= limit`` of node 0 stuck at
  0. It only delays the credit turnaround of node 0, and the turnaround is
  measured on the node of the ``onenode`` case set, which is not node 0.
- ``rmp_drain.sv``: ``~fired`` stuck at 1 in the readiness look-ahead.
- ``rmp_node_stage.sv``: the quiet gate of the grant loop stuck open. During
  the quiet window the lane queues are empty and the limits are 0 unless
  firmware writes them, so no input of the bench reaches it.
