Respin steps routing only their changed nets
============================================

``make respin-eco FLOW_THREADS=14`` in the clean clone at commit 4605e3c,
on the signed-off base (eco-4), with the base's flow and ECO stage kept by
their stamps. Both steps now route their changed nets alone, with every
other signal wire held as fixed metal, in a scratch session (the ECO guide,
Respin route). Both steps together took 46 minutes, where the hash step's detailed route
alone had taken 71 with the full reroute (respin-1).

How the route was found
-----------------------

Three attempts on the hash step's edits came before the one that landed
(the first two stopped in the router's first pass):

- Every kept net special, all its shapes copied (1.48 million), in the ECO
  session on 4 threads: the router's first pass reached 10% in 7.5 minutes,
  no faster than a full route's. Its track assignment counted the same
  329,381 vertical wires as a full route, since it reads the guides of
  special nets too. Stopped.
- Only shapes near the changed nets copied, guides kept: the same track
  assignment and pace. Stopped.
- Guides taken off the held nets (ECO session, 14 threads): track assignment
  554 wires, first pass in 1.6 minutes, 0 violations after the fourth pass,
  then signal 11 in ``dbITerm::setAccessPoint`` as the router wrote its pin
  access points back into the database. No result.

The landed form writes the held state to a DEF and routes it in a session
of its own, which reads nothing of the database but the DEF and the changed
nets' guides.

Hash step
---------

::

   respin_hash: 16 spare gates taken, farthest XOR2 2.891 um from its buffer
   eco: 0 cells free to move, 76672 locked
   eco: 63 changed nets, 47 of their wires destroyed
   eco: every changed net has guides to its pins
   respin: the changed nets may be routed in 1354 bins of 2.0 um
   respin: 75784 nets held as special nets, 17786 of them with 299776 shapes in the changed nets' bins
   [INFO DRT-0199]   Number of violations = 111.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   Took 295 seconds: detailed_route ...
   respin: wires of 63 changed nets read from .../respin_hash/6_0_respin_route_out.def
   eco: router routed 63 changed nets; 75784 kept nets unchanged
   eco: route clean, 0 violations, every net routed
   eco: setup 17.82 to 17.79, hold 10.75 to 10.75, tolerance 15

The scratch session took 5 minutes, pin access included; the step took 26
minutes, most of it the extraction before the edits, the timing in the ECO
session and the final report. Against the full reroute of respin-1 (setup
17.82 to 15.75 ps) the session's setup slack moved by 0.03 ps, since no wire
but the changed nets' moved.

Stray-flag step
---------------

On the hash step's result:

::

   respin_stray: flag in spare_status_10.flop_2, clock clknet_leaf_6_clock_tap_4_3_0_out from clk, ...
   respin_stray: 16 spare gates and 1 spare flop taken
   eco: 41 changed nets, 25 of their wires destroyed
   respin: the changed nets may be routed in 1304 bins of 2.0 um
   respin: 75822 nets held as special nets, 16097 of them with 331882 shapes in the changed nets' bins
   [INFO DRT-0199]   Number of violations = 42.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   Took 270 seconds: detailed_route ...
   eco: router routed 41 changed nets; 75822 kept nets unchanged
   eco: route clean, 0 violations, every net routed
   eco: setup 17.79 to 17.79, hold 10.80 to 10.79, tolerance 15

The step took 20 minutes.

Gate count
----------

::

   respin_gates: step hash: 16 gates of 30, 0 spare flops, 27 other cells rewired
   respin_gates: step stray: 16 gates of 30, 1 spare flops, 1 other cells rewired
   respin_gates: PASS: hash 16 gates 0 flops, stray 16 gates 1 flops, limit 30 gates a step

The stray step's one other cell is the status read-hold register, whose D
input now comes from a spare AO22 that adds the flag to bit 1 of the read
data.

Picture
-------

.. image:: respin-2.png

The delivered respin against the signed-off base: units as in the base's
picture (grey other logic, banks blue), and in black the wire segments of the
104 nets whose wires differ from the base's, each widened to 0.5 um to show
(``scripts/layout_boxes.py`` with the base database as its third argument,
then ``scripts/layout_picture.py``). The hash step's nets run from the
address queues to the spare XOR2s beside the lane node bits (east of the
banks, in the south and middle); the flag's nets gather the return-idle bits
north of the banks and reach the status register in the north-east.

Not in this record: the XOR below M1 and the respin's sign-off, which are in
the record of the respin's sign-off.
