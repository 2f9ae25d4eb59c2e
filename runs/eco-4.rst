ECO stage on route-3, routed to the end
=======================================

Commit b7122d6, ``make eco FLOW_THREADS=14`` in the clean clone, on the
route-3 database (base variant, kept by its stamps). The stage took 86
minutes, 61 of them in the detailed router, and ended clean.

.. image:: eco-4.png

Two changes followed from eco-3 and signoff-4.

Port budgets. The ECO session had read hold at -2.2 ps where sign-off read
-16.1 ps at FF, all of it on the east inputs. The written SDC counts every
``clk`` port budget from ``u_node_stage.priority_q[127]``, which the flow
chose nearest the mean arrival over both of its corners; sign-off loads one
corner at a time and takes the register nearest that corner's mean. The
session now measures each reference register's offset from the mean at each
corner and tightens the budgets on the side where the offset flatters them:

::

   eco: budget register u_apb.request_data[6]$_DFFE_PP_/CLK is 0.0 ps late, 0.6 ps early of the mean
   eco: budget register u_node_stage.priority_q[127]$_SDFFE_PN1P_/CLK is 15.7 ps late, 0.0 ps early of the mean
   eco: 4782 port budgets tightened to sign-off's
   eco: before the ECO           worst setup    -22.13  worst hold    -17.94  setup TNS   -1638.82

The session's -17.9 ps now lies 1.8 ps below sign-off's -16.1 ps, on the safe
side.

Reroute. Both earlier attempts stopped with DRT-1231 in the third router
iteration, after 41 and 47 minutes. This round destroyed every signal wire
after the incremental global route and routed the block again from its guides
(``ECO_REROUTE_ALL=1``).

Edits and route
---------------

::

   eco: after design repair      worst setup    -22.13  worst hold    -17.94  setup TNS   -1638.82
   eco: after setup repair       worst setup     -6.60  worst hold    -17.94  setup TNS     -17.67
   eco: SLVT round 1: 1562 cells swapped on 652 paths, share 10.02%
   eco: after the SLVT sweep     worst setup     14.71  worst hold    -17.94  setup TNS       0.00
   eco: after register sizing    worst setup     20.26  worst hold    -17.94  setup TNS       0.00
   [INFO RSZ-0046] Found 1033 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 449 hold buffers.
   eco: after repair, unrouted   worst setup     20.26  worst hold     15.00  setup TNS       0.00
   eco: 1145 cells free to move, 75527 locked
   eco: 69302 signal wires destroyed, guides kept
   [INFO DRT-0199]   Number of violations = 21099.   (iteration 0, 18 min)
   [INFO DRT-0199]   Number of violations = 2131.    (iteration 1, 22 min)
   [INFO DRT-0199]   Number of violations = 1258.    (iteration 2, 11 min)
   [INFO DRT-0199]   Number of violations = 42.      (iteration 3, 4 min)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 6)
   Took 3642 seconds: detailed_route
   [INFO ANT-0002] Found 0 net violations.
   eco: route clean, 0 violations, every net routed
   eco: after the ECO            worst setup     17.82  worst hold     11.76  setup TNS       0.00
   eco: setup -22.13 to 17.82, hold -17.94 to 11.76, tolerance 0

==========================  ===========  ==========================
figure                      route-3      eco-4
==========================  ===========  ==========================
worst setup, SS (session)   -22.13 ps    +17.82 ps
worst hold, FF (session)    -17.94 ps    +11.76 ps
setup TNS                   -1,638.8 ps  0
SLVT share of cells         7.0%         10.02%
hold buffers added                       449
cells moved or resized                   1,145
wire length                 505 mm       507 mm
router violations           0            0
==========================  ===========  ==========================

Slacks are the ECO session's, on its own extraction of the input and of the
result, with the port budgets tightened as above. Sign-off of this database is
signoff-5.

The full reroute cost 5.2 ps of setup and 3.2 ps of hold against the
figures before rerouting, within the 7 ps that ``signoff help closing`` reports
for a block routed again from its guides. The hold repair aimed at sign-off's
port budgets needed 16 more buffers than eco-3's (449 against 433), since most
of the 1,033 failing endpoints were near the margin.

Not explained: before the reroute none of the 2,263 changed nets had a wire,
as in eco-3. With every wire destroyed this no longer matters for the result.
