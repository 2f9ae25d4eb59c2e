ECO stage on the routed tree of the flow (eco-6)
===============================================

``make eco`` in build/flow on route-5's database (the flow's tree, cts-9's
G2, routed), on 14 threads, with the reroute of commit 82f001c: the
whole-block round, then the respin's rounds for the nets that met a clock wire,
with a clock net's own shapes as blockages next to a pin and a widened box
elsewhere or on a second meeting. A first run of the same code was stopped by
hand in its third round, to add the widened box on a second meeting (one net,
``_33270_``, met the same clock corner again against the copied shapes, a via
enclosure 16 nm below a clock wire's end, which the router did not avoid);
this run repeated its first two rounds line for line.

Edits
-----

::

   eco: before the ECO           worst setup     -0.60  worst hold    -12.94  setup TNS      -0.60
   eco: after setup repair       worst setup     20.26  worst hold    -12.94  setup TNS       0.00
   eco: SLVT round 1: 0 cells swapped on 0 paths, share 6.60%
   eco: after repair, unrouted   worst setup     20.26  worst hold     15.00  setup TNS       0.00
   eco: 627 cells free to move, 72049 locked
   eco: 1205 changed nets, 583 of their wires destroyed

Route
-----

::

   eco: whole-block mode, 69987 more signal nets free to the router with their wires, 71192 nets in all, clock nets held
   respin: round 1 stopped with DRT-1231 at lane\[0\].u_lane_queue.head_addr\[21\]$_DFFE_PP_/D, 4 wires of its cell destroyed, routing again
   respin: round 1 stopped with DRT-1231 at u_agu.queue_addr\[100\]$_DFF_P_/D, 4 wires of its cell destroyed, routing again
   eco: round 1 detailed route left 0 violations

Both stops came in the router's third iteration, about ten minutes in; the
third attempt routed clean. Both named pins had one access point each when the
router's pin access was run alone on the round's input (a one-off session, not
committed), so the stop is not a pin without access points from the start.

=====  ==============  ============  =============  ===========  =========
round  nets routed     markers       held nets      blockages    scratch
                       against       met (moved     in the       route,
                       clock wires   next round)    scratch      peak
=====  ==============  ============  =============  ===========  =========
1      71,192 (whole)  38            (all free)     0            26.4 GB
2      38              2             18             73           14.3 GB
3      56              0             12             75           14.5 GB
4      68              1             8              75           15.4 GB
5      76              0             6              77           15.0 GB
6      82              2             9              77           14.9 GB
7      91              0             1              80           15.6 GB
8      92              0             0              80           15.1 GB
=====  ==============  ============  =============  ===========  =========

Of round 1's 38 markers against clock wires, all corner spacing or end-of-line
keep-out, 28 lay within 1 um of the rerouted net's pin and got the clock net's
own shapes as blockages, 10 a widened box. Every scratch route ended with 0
violations. Round 1 took about 12 minutes an attempt (36 in all), each later
round 8 to 10 minutes with its check; the route took about 1 hour 50 minutes.
The held nets that the moved nets met are those of the respin's rounds: the
router does not check corner spacing against held (special) wires, so each
round's reroutes met a few.

::

   respin: round 8 check found 0 held nets against the rerouted ones, 0 markers against clock nets, 0 markers that no held net mends, 8 single-net markers and 591 markers of held nets alone
   eco: route clean, 0 violations, no marker against the rerouted nets, every net routed
   eco: after the ECO            worst setup     16.70  worst hold     10.92  setup TNS       0.00

The summary line of the run counted its nets wrongly in the whole-block mode
("rerouted -71100 held nets"); the line was rewritten after the run (its
figures: 71,192 nets in the whole-block round, 1,205 of them changed).

Leakage recovery
----------------

The stage's SLVT swap-back (``ECO_LEAKAGE=1``, ``flow/leakage_recovery.tcl``,
leakage-1) on the routed ECO database, without a new route (figures taken
from the stage's log, summarised, not its lines)::

   leakage: 3,601 cells swapped back from SLVT, no swap undone by a check pass
   SLVT share of the standard cells (specification, one definition): 5,134 to 1,533 of 72,676 cells, 7.06% to 2.11%
   leakage at TT, default activity: 2.1566 to 2.1250 mW
   func SS  setup 18.82 to 19.05 ps   hold 20.10 ps   slew slack 5.9 ps
   func FF  hold 10.92 ps
   shift FF hold 11.80 ps   shift SS setup 165.98 ps   hold 38.34 ps

These are the ECO session's own figures on its extraction. Leakage fell by
1.5% for 70% fewer SLVT cells; which cells carry the rest was not broken out.

Not run on this build
---------------------

The build's machine was replaced after the stage, before sign-off's power
run, the respin's two spare-cell steps and either sign-off ran on it, and
its database was lost with it. Those figures come from the next full build
of the same commit's flow.
