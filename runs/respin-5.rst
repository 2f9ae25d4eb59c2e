Respin steps with checked route rounds on the signed-off base
=============================================================

Both respin steps of ``make signoff`` at commit 66b288d, in the clean clone of
signoff-7, on the ECO database that signoff-7 signed off (kept by its
stamps). The route is the checked rounds of respin-4: every kept signal net
held as a special net, a scratch route of the rerouted nets, the router's
checker over their wires with every net ordinary in a session of its own,
and a held net that a marker names rerouted in the next round.

The first attempt at commit 6eed235 (in signoff-7's run) routed the hash step
clean in 5 rounds, and stopped the stray step after its second round:

::

   respin: marker not mended by a held net: Corner Spacing on M3 of _000273_ {u_regs.read_hold[11]}  at 89.5140 189.4060
   respin: round 2 check found 0 held nets against the rerouted ones, 1 markers that no held net mends, ...
   Error: eco.tcl, 150 eco: route not clean, 0 violations, 0 held nets and 1 other markers against the rerouted nets, every net routed

Cause: the checker prints the database's names with their escapes
(``net:u_regs.read_hold\[11\]``); the check stripped the backslashes and
then failed to find the net, so it could not reroute it. Fix (commit 66b288d):
each name is looked up as printed, and a name that the database does not
have stops the step. All 287 net names of that report resolved so.

Hash step (16 spare XOR2, 63 changed nets; ECO session about 30 minutes,
beside the base's sign-off):

::

   respin: 1354 bins of 2.0 um within 10.0 um of the changed nets
   respin: 75784 nets held as special nets, 17786 of them with 299776 shapes in the rerouted nets' bins
   round 1: 63 nets, check found 11 held nets against the rerouted ones
   round 2: 74 nets, 4 held nets     round 3: 78 nets, 2 held nets
   round 4: 80 nets, 2 held nets     round 5: 82 nets, none
   eco: router routed 63 changed nets and rerouted 19 held nets in 5 rounds; the other 75765 kept nets are unchanged
   eco: route clean, 0 violations, no marker against the rerouted nets, every net routed
   eco: setup 17.82 to 17.79, hold 10.75 to 10.75, tolerance 15

Stray-flag step (16 gates and one spare flop, 41 changed nets; about 13
minutes):

::

   respin: 75822 nets held as special nets, 16097 of them with 331886 shapes in the rerouted nets' bins
   round 1: 41 nets, check found 6 held nets (u_regs.read_hold\[11\] among them)
   round 2: 47 nets, none
   eco: router routed 41 changed nets and rerouted 6 held nets in 2 rounds; the other 75816 kept nets are unchanged
   eco: setup 17.79 to 17.79, hold 10.80 to 10.80, tolerance 15

   respin_gates: PASS: hash 16 gates 0 flops, stray 16 gates 1 flops, limit 30 gates a step

Each scratch route took 1 to 4.5 minutes and at most 7.5 GB. The rounds'
markers were all corner spacing on M2 and M3. Every check also reported
markers between held nets alone (108 to 261, growing with the checked box),
which are left alone as in respin-4.

Seen and left alone:

- The hash step's first round met 11 held nets here, where the first
  attempt on the same database, with the same inputs but for the name fix
  (which did not act in that step), met 9: the scratch route on 14 threads
  does not repeat exactly. Both ended clean.
- Two clock leaf nets were rerouted as held nets in the hash step
  (``clknet_2_2__leaf_clock_tap_5_1_1_out`` and
  ``clknet_leaf_22_clock_tap_5_0_0_out``; the first attempt rerouted the
  second one only). Their cells and connections are the base's, and
  sign-off's [frozen] clock tree check passed; their wires, and so their
  parasitics, changed.

Picture
-------

.. image:: respin-5.png

The delivered respin against the signed-off base (``scripts/layout_boxes.py``
with the base database as third argument, then ``scripts/layout_picture.py``):
in black the 129 nets whose wires differ from the base's (63 and 19 of the
hash step, 41 and 6 of the stray step), widened to show. The hash step's
nets run east of the banks in the south and middle, the flag's in the north.
