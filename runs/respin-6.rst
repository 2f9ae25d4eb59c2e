Respin route with clock wires held
==================================

Release 1.0's hash step rerouted two clock leaf nets as held nets
(``clknet_2_2__leaf_clock_tap_5_1_1_out`` and
``clknet_leaf_22_clock_tap_5_0_0_out``), because the router's checker found
them in markers with rerouted signal nets. Sign-off's [frozen] clock-tree item
compares the tree's cells and connections, so it passed, but the wires of the
two nets changed. The respin must leave the base's clock tree as it is, wires
included.

Fix
---

A clock net is no longer rerouted. A marker between a rerouted net and a
clock net now becomes a routing blockage on the marker's layer, its box
widened by one track pitch, in the scratch DEF of every later round, and the
rerouted net loses its wire and is routed again from its guides around the
blockage. An edit that changes a clock net's pins stops the step before the
route. ``scripts/clock_wires.py`` (``make clock-wires``) compares every clock
net's wire encoding and special wires of each step with the base's. Its
planted faults (``make clock-wires-bad``) are a destroyed clock wire, two
clock wires swapped and a special wire added to a clock net, which it must
name, and an unchanged copy and a destroyed signal wire, which it must pass.

The steps' slack tolerance was also taken from 15 ps to 2 ps with a floor of
0 ps (see the ECO guide, Checks).

Run
---

``make respin-eco`` on release 1.0's signed-off base (a copy of signoff-9's
base and ECO results, 14 threads), commit 4e0b3b8's route, nothing else
heavy beside it. A first try stopped in the hash step's second round: the
router's check session (about 25 GB) was killed by the kernel for memory
while mutant and IR runs shared the machine.

::

   respin: marker Lef58EolKeepOut on M2 of clknet_2_2__leaf_clock_tap_5_1_1_out and
     u_agu.lane\[4\].node_folded\[0\] at 113.3240 87.7860, clock wire kept, blockage added
   respin: round 1 check found 10 held nets against the rerouted ones, 3 markers against clock nets, ...
   eco: rerouted net u_agu.lane\[4\].node_folded\[0\] routed again away from a clock wire from round 2
   respin: marker Corner Spacing on M3 of net10979 and clknet_leaf_22_clock_tap_5_0_0_out at
     114.3180 6.8450, clock wire kept, blockage added
   respin: 4 blockages keep the rerouted nets off clock wires
   respin: round 3 check found 0 held nets against the rerouted ones, 0 markers against clock nets, ...
   eco: router routed 63 changed nets and rerouted 13 held nets in 3 rounds; the other 75771 kept nets are unchanged
   eco: setup 17.82 to 17.79, hold 10.75 to 10.75, tolerance 2
   eco: floor 0, setup 17.79, hold 10.75
   ...
   eco: router routed 41 changed nets and rerouted 6 held nets in 2 rounds; the other 75816 kept nets are unchanged
   eco: setup 17.79 to 17.79, hold 10.80 to 10.80, tolerance 2
   respin_gates: PASS: hash 16 gates 0 flops, stray 16 gates 1 flops, limit 30 gates a step
   clock_wires: hash: 1078 clock nets with 418078 wire entries and special boxes compared, 0 differ
   clock_wires: stray: 1078 clock nets with 418078 wire entries and special boxes compared, 0 differ

Results
-------

=============================  ========================  ========================
figure                         release 1.0 (respin-5)    this run
=============================  ========================  ========================
hash step: held nets rerouted  19 in 5 rounds            13 in 3 rounds
clock nets rerouted            2                         0
stray step: held nets          6 in 2 rounds             6 in 2 rounds
session setup / hold, hash     17.82 to 17.79 / 10.75    17.82 to 17.79 / 10.75
session setup / hold, stray    17.79 / 10.80             17.79 / 10.80
gates                          16 + 16 and 1 flop        16 + 16 and 1 flop
clock nets differing           2 of 1,078                0 of 1,078
time, both steps               46 min                    about 41 min
=============================  ========================  ========================

The first round of each step met the same markers as in respin-5, since the
route is the same up to there. With the clock nets held, the hash step's later
rounds met fewer held nets. Each scratch route took 2 to 3 minutes on 14
threads, and each check session about one minute.

.. image:: respin-6.png

The respin of this run against its base (``scripts/layout_boxes.py`` with the
base database as third argument, then ``scripts/layout_picture.py``): in black
the 123 nets whose wires differ from the base's (63 + 13 and 41 + 6).

``make clock-wires`` on release 1.0's respin fails and names both rerouted
clock nets. Sign-off's routing, DRC and [frozen] checks on this result are
recorded in the release's sign-off record; the whole respin was then rebuilt
from an empty build folder there.
