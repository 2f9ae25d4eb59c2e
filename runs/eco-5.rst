ECO stage that keeps the clock wires (eco-5)
============================================

Trials of the timing ECO with every clock net held, on two routed databases
of release 1.1: F of cts-9 (build/flow, the first trial) and route-4 (the
scratch build, the others), ``make eco ECO_LEAKAGE=1`` on 14 threads. Release
1.0.1's stage routed every signal net again from its guides, clock nets
included. Here the reroute is the respin's (``flow/respin_route.tcl``), sourced
at the end of ``flow/eco_timing.tcl``, and the SDFH sizes are no longer opened
for the setup repair, since a larger flop has its clock pin elsewhere.

Edits
-----

On F (the build of cts-9 with scan chains ordered by clock net)::

   eco: before the ECO           worst setup    -10.85  worst hold     -3.94  setup TNS    -131.96
   eco: after setup repair       worst setup     18.62  worst hold     -3.94  setup TNS       0.00
   eco: SLVT round 1: 4 cells swapped on 4 paths, share 6.76%
   eco: after the SLVT sweep     worst setup     20.19  worst hold     -3.94  setup TNS       0.00
   eco: after repair, unrouted   worst setup     20.19  worst hold     15.00  setup TNS       0.00
   eco: 666 cells free to move, 69827 locked
   eco: 1329 changed nets, 0 of their wires destroyed

On route-4::

   eco: after the SLVT sweep     worst setup     20.17  worst hold    -12.34  setup TNS       0.00
   eco: after repair, unrouted   worst setup     19.55  worst hold     15.01  setup TNS       0.00
   eco: 735 cells free to move, 72749 locked
   eco: 1476 changed nets, 0 of their wires destroyed

Release 1.0.1's stage started from -22.1 ps of setup and -17.9 ps of hold and
took 1,562 SLVT swaps (eco-4). The changed nets had no wire left when the
reroute began, so the count of destroyed wires is 0.

Reroutes
--------

=====  ===========================================  ===================================
trial  reroute                                      result
=====  ===========================================  ===================================
1 (F)  every signal wire destroyed, clock nets      scratch route clean (0 violations,
       held as special nets (82,846 shapes)         24 min); the router's check over the
                                                    whole die was killed at 42 GB
2      the changed nets alone, every other wire     scratch route killed past 33 GB at
       held (1,326,484 shapes)                      20%
3      clock nets held, every other signal net      stopped with DRT-1231 at
       free with its present wire                   ``u_drain.output_beat[139]/SI``
                                                    after two iterations (414 left)
4      as 3, the named cell's free wires            round 1 clean after one retry;
       destroyed and routed again on DRT-1231       44 markers against clock wires,
                                                    then 2; rounds 2 and 3 left shorts
                                                    against a blockage; stopped by hand
                                                    in round 4 (see below)
=====  ===========================================  ===================================

Trial 1's route was checked afterwards in one 21 x 25 um tile at the south-west
corner (``flow/respin_route_check.tcl``, 3.2 GB, 11 s): 42 markers, 24 of them
corner spacing between a clock net and a rerouted signal net, which the router
does not check against special wires. The same tile of the database before
the ECO held 15 markers, all at the tile's edge or of one net. So the check now
runs in 25 um tiles, and only markers against a clock wire count in the
whole-block mode.

After trial 1 the CTS scripts changed (cts-9's G2), so the stamps cleared F's
tree and route in build/flow; trials 2 to 4 ran on route-4's database.

Trial 4
-------

::

   eco: whole-block mode, 70227 more signal nets free to the router with their wires, 71703 nets in all, clock nets held
   respin: 1200 nets held as special nets, 1200 of them with 82763 shapes in the rerouted nets' bins
   respin: round 1 stopped with DRT-1231 at u_drain.output_beat\[139\]$_DFFE_PP_/SI, 4 wires of its cell destroyed, routing again
   eco: round 1 detailed route left 0 violations
   respin: round 1 checks 54 boxes around 71703 rerouted nets
   respin: round 1 check found 0 held nets against the rerouted ones, 44 markers against clock nets, 0 markers that no held net mends, 506 single-net markers and 77 markers of held nets alone
   eco: round 2 detailed route left 1 violations
   respin: round 2 check found 0 held nets against the rerouted ones, 2 markers against clock nets, 0 markers that no held net mends, 505 single-net markers and 77 markers of held nets alone
   eco: round 3 detailed route left 2 violations

Keeping the free nets' wires cut the markers against clock wires from about
1,100 (trial 1) to 44, and 41 nets were routed again around blockages over
those markers. In round 2 the router left one short, between the blockage and
``ret_tag[29]``, whose route to its pin passes there
(``6_0_eco_drc.rpt``: M2 at 120.70, 143.51 um). A blockage over a marker can
thus close a net's only way. Round 3 met it again (two shorts of
``ret_tag[29]`` against blockages at the same place), so the trial was stopped
during round 4's check; each round took about 12 minutes and its check about 4.
The round's code now adds no blockage within 1 um of a rerouted net's pin and
routes that net again without one.

Trial 5 ran that code (commit 9837537) on route-4's database, ``make eco``
without the SLVT swap-back::

   respin: round 1 stopped with DRT-1231 at u_drain.output_beat\[139\]$_DFFE_PP_/SI, 4 wires of its cell destroyed, routing again
   respin: round 1 check found ..., 44 markers against clock nets, ...   (25 next to a pin, 19 blockages)
   eco: round 2 detailed route left 0 violations
   respin: round 2 check found 0 held nets against the rerouted ones, 12 markers against clock nets, 0 markers that no held net mends, 505 single-net markers and 77 markers of held nets alone

The short was gone, and the markers against clock wires fell from 44 to 12,
most of them corner spacing on M3 next to a pin, where the net is now routed
again without a blockage. The trial was stopped by hand in round 3, at the end
of the session's time: the stage has still not run to the end, and whether the
rounds close within ten is not known. Each round took about 12 minutes and
its check about 4.

Each round's scratch route took about 25 GB on 14 threads, and each check
about 3 GB. The SLVT swap-back (``ECO_LEAKAGE=1``) was not reached, and no
ECO database of release 1.1 was written.
