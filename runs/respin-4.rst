Respin hash step with checked route rounds
==========================================

The hash step of ``make respin-eco`` with the route of ``flow/respin_route.tcl``
as committed after this run: every kept signal net held as a special net with
its shapes in bins of 2 um within 10 um of the rerouted nets, a scratch route
of the rerouted nets, and the router's own checker (``drt::check_drc``) over
the rerouted wires with every net ordinary, in a session of its own. A held
net found in a marker with a rerouted net is rerouted in the next round.

Base: the flow's routed database before its ECO stage (``6_final.odb`` of the
base flow, setup -22.13 ps and hold -17.94 ps in the ECO session's own
figures), not the signed-off ECO database, which this machine did not hold
at the time. The step ran with ``ECO_THREADS=4`` beside other runs; its ECO
session took 61 minutes.

::

   respin: 63 changed nets, 47 wires destroyed
   respin: 1352 bins of 2 um; 74698 nets held, 17463 of them with 295787 shapes in the bins
   round 1: detailed route 525 s, 0 violations
            check: 6 held nets in markers with rerouted nets (Corner Spacing, M2 and M3)
   round 2: 69 nets, detailed route 657 s; check: 1 held net
   round 3: 70 nets, detailed route 642 s; check: 1 held net
   round 4: 71 nets, detailed route 351 s; check: no marker with a rerouted net
   eco: router routed 63 changed nets and rerouted 8 held nets in 4 rounds;
        the other 74690 kept nets are unchanged; route clean
   eco: setup and hold unchanged (-22.13 and -17.94 ps), tolerance 15

The six held nets of round 1 met rerouted nets in corner-spacing markers on
M2 and M3 (three of them spare tie cells' outputs of the hash step's own
spares), the same kind of marker that sign-off found against special wires
in signoff-6. Each later round met one more held net, the last one beside
a net that round 2 had rerouted, and round 4 was clean. The route now
stops after six rounds, to leave room for that chain.

Each check also reported 114 markers between held nets alone (Lef58
EolKeepOut 81, Metal Spacing 18, Corner Spacing 12, EOL 7, Min Width 2),
every round the same. Sign-off's routing check found no marker on the
same base database (signoff-4), so these were read as artifacts of checking
one merged box, and left alone. Weakness: a false marker of that kind
between a rerouted net and a held one would reroute the held net needlessly;
it would cost a round, not a wrong wire.

Not run: sign-off's routing and DRC checks on this result (started, and
lost when the machine was replaced), the stray step, and the gate count and
XOR on this base.
