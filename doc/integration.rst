Integration notes
=================

These notes are for the node top that places eight copies of ``rmp``, one
beside each vector core. The behaviour at the ports is in the interface
document.

Release 1.0.1 is commit 57552fb: at that commit one ``make signoff`` from
an empty build folder signed off both revisions, the base and the metal-only
respin (run signoff-10), and the figures below are that release's unless a
run says otherwise. The base's layout is release 1.0's (commit 00d8a6a).
Since then the respin's route leaves every clock wire as the base has it,
and sign-off feeds the grid from other bumps. Bank timing and power rest on
the typical-only bank model, so figures that include the banks are
estimates.

Placement and pins
------------------

``rmp`` abuts the load unit on its west edge and faces the router across a
channel on its east edge. The block uses M1 to M7 for signals and has its
supply straps on M8 and M9, so the top can cross it on M8 and M9 only where it
joins those straps. Its pins, from the placed database of the third pass
(place-4), which the routed database keeps:

=====  =====  =====  ===========================================================
edge   layer  pins   ports
=====  =====  =====  ===========================================================
west   M4     577    descriptor, index and drain channels, inputs and outputs
west   M6     568    descriptor, index and drain channels, inputs and outputs
east   M4     576    request and return lanes
east   M6     576    request and return lanes
north  M5     98     APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``,
                     ``scan_in[7:0]``, ``scan_out[7:0]``
=====  =====  =====  ===========================================================

``VDD`` and ``VSS`` are the block's M9 straps (20 and 21 of them), which run
north to south over the whole block.

Release 1.1 (in work)
---------------------

Release 1.1 gates the clocks of nine registers and rebuilds the clock tree;
it keeps the outline, every pin and the supply straps of release 1.0.1, by
design, so the top is to take it in place of 1.0.1 with no change of its own.
``make views`` compares the abstract's outline and pin shapes with 1.0.1's
(``views-pins``, against ``tests/cases/pins_1.0.1.tsv``); it has not yet run on
a 1.1 abstract. What the top will have to change is its clock balance: on the
first routed 1.1 tree (run route-4, its own extraction, before the ECO stage)
the mean arrival of ``clk`` at the registers is 374.6, 285.9 and 235.6 ps at SS,
TT and FF (``make clock-regions``; the latest arrival at each register, as the
clock report that gives 1.0.1's figures below takes it), about 42, 34 and 29 ps
later than 1.0.1's, and the present
flow's tree is about 393 ps at SS on its estimate (cts-9). The figures of the
release will come from its sign-off build. Its standard cells drew 25.51 mW at
TT on the workload before the ECO stage (route-4, an estimate), against
31.85 mW.

Clocks and resets
-----------------

``clk`` (1.125 GHz) and ``pclk`` (100 MHz) are asynchronous. Both clocks must
run while either reset is asserted, and each reset must be held for at least
three cycles of its clock. The port budgets count from the mean arrival of
``clk`` at the block's registers (west 355 ps, east 445 ps, APB 4.5 ns), so the
top balances its own registers to that arrival. On the signed-off database
(the ECO database of the third pass, its own extraction) the mean arrival of
``clk`` at the block's registers is 332.5 ps at SS, 252.1 ps at TT and
206.9 ps at FF from the pin, spread over 65.8, 59.2 and 55.3 ps, and ``pclk``
arrives at 102.1, 71.3 and 53.9 ps (``scripts/clock_report.sh``, runs
signoff-9 and signoff-10). The banks'
clock pins see 243.3 ps at TT. These are the latest arrivals. Sign-off takes
each register midway between its early and late arrival, and its mean for
``clk``, from which the port budgets count, is 310.0, 235.3 and 193.3 ps
(runs signoff-5, signoff-9 and signoff-10), with every register on a port path within 34.2 ps of it.
A top balances by giving the block's ``clk`` pin its own early branch: the top's registers that talk to the block should
see their clock about the block's mean arrival after the block's pin does.
The stand-alone SDC of the views (``make views``) writes these latencies as
numbers for each corner.

Firmware
--------

The credit limits reset to 0, so the port sends no request after a ``clk``
reset until firmware writes ``CREDIT_LIMIT[n]`` for every node. Firmware writes
each limit to what its node accepts; 64 or more (127 where N is above 2) keeps
unit-stride traffic at full rate at every memory round trip that the buffer
sustains.
``STATUS.quiet`` shows the quiet window of 512 cycles after a ``clk`` reset,
during which APB accesses already work.

Revisions
---------

Two revisions share one placement, one clock tree and every layer below M1;
the respin differs in metal and via layers only, by spare cells that the base
placed and tied. The respin's two changes are patches in ``eco/``, each its own
ECO step on the base's routed database (``make respin-eco``):

=========================  ==================================  ==================================
                           base                                respin
=========================  ==================================  ==================================
node of a request          ``addr[6:3]``                       ``addr[6:3] XOR {0, 0, addr[12],
                                                               addr[11]}``, 16 spare XOR2
``STATUS`` bit 1           reserved, reads 0                   ``stray``, W1C: set when a reply's
                                                               tag names an idle context; 16
                                                               spare gates and one spare flop
=========================  ==================================  ==================================

Each step routes the nets that its edits changed (63 for the hash, 41 for
the flag) with every other wire held, checks them with the router's checker,
and reroutes a held signal net that a marker names. Clock nets are never
rerouted: a marker against a clock wire moves the signal net instead, and
every clock net's wires and vias of both steps are compared with the base's
and found equal (``make clock-wires``, runs respin-6 and signoff-10). On the
signed-off base the steps rerouted 13 and 6 held signal nets. The respin
so built passed sign-off with the [frozen] table: ports, pins, outline,
placement, every layer below M1 and the clock tree's cells and connections
are the base's (run signoff-10). The flag's flop is a spare that the base
already clocks from a ``clk`` leaf, so the tree is the base's, wires
included. The earliest, mean and latest clock arrival of every
port-register group at SS, TT and FF is the base's within 0.1 ps on
sign-off's extraction (``make port-latency``, run signoff-10), so a top
balanced to the base is balanced to the respin.

The hash follows the memory nodes' next stepping: a top that keeps the present
nodes keeps the base. The stray flag waits for the customer's firmware
approval; firmware that does not use it may ignore bit 1, which reads 0 until
a stray reply arrives and is cleared by a ``clk`` reset.

Memory system
-------------

The router must return exactly one reply for each request, on return lane
``tag[2:0]`` with the request's tag and the serving node, and keep the memory
round trip below 512 cycles so that every reply to a request sent before a
``clk`` reset arrives inside the quiet window. The port has no back-pressure
on its reply lanes and accepts eight replies per cycle.

Supply
------

The block's grid ends in M9 straps, 1.8 um wide, with VDD and VSS alternating
every 3 um, and these straps are its supply pins. You place the bumps. The
block's drop was analysed over square grids of 12 um pads with VDD and VSS
alternating in both directions, at several pitches and offsets, and only the
bumps whose pad lies wholly on the block were counted. A pad lands on two M9
straps of its own net wherever it stands (one, for a VDD pad whose side comes
within 0.2 um of the block's west or east edge). The analysis feeds the grid at points 1 um
apart along those straps under each pad.

The 3% limit on static drop (21 mV a rail at 0.7 V) is split evenly. The
block's share is 1.5% (10.5 mV), from the bump pads to the cell and bank
pins. The top's share is the other 1.5% (10.5 mV), from the supply through
the package and the bumps to the pads, and your package, bumps and network
must keep within it at the node's full current.

At the workload's power (77.0 mW at TT, 110 mA a rail) the block's worst
drop over the offsets tried at each pitch was as follows (run ir-1, estimates
because the banks have a typical view only):

==================  =======  ============  ===============  ===============
bump pitch          offsets  bumps a rail  worst VDD drop   worst VSS drop
==================  =======  ============  ===============  ===============
25.272 um           7        14 to 20      0.81%, 5.70 mV   0.79%, 5.51 mV
31.590 um           2        9             1.14%, 7.96 mV   1.05%, 7.38 mV
37.908 um           10       7 or 8        1.51%, 10.6 mV   1.53%, 10.7 mV
50.544 um           4        3 or 4        2.28%, 16.0 mV   3.01%, 21.1 mV
==================  =======  ============  ===============  ===============

The largest pitch at which the block stayed within its 1.5% at every offset
tried is 25.272 um. At 37.908 um three offsets exceed it, each of which
leaves 41 to 44 um between the block's east edge and the nearest column of
bump centres. The two offsets tried at 31.590 um, each with the widest such
gap at that pitch, stayed within it, but they are too few to rely on.
Sign-off feeds the grid at 25.272 um with a VDD bump at (44.672, 19.4) um
from the block's south-west corner, the worst of the seven offsets tried at
that pitch.

Release 1.0.1's sign-off, at that offset with 14 bumps of each net,
measured 0.81% on VDD and 0.74% on VSS (run signoff-10). Release 1.0's fed
the block at 20 bumps of each net on the same pitch with a VDD bump at
(12.636, 12.636) um, and measured 0.62% and 0.74% (run signoff-9). A quick
analysis of the placed database (place-4) gave 1.75% and 1.64%, so it
overstates the routed block's drop.

Hand-off views
--------------

``make views`` writes the views of a flow variant into build/views and reads
each back with the tool that uses it: the GDS, a LEF abstract (signal pins on
their edges and layers, M1 to M8 obstructed over the whole outline, VDD and
VSS pins on the M9 straps), Liberty at SS, TT and FF in the func mode, each
written in a session with one corner loaded and without a driving cell, the
netlist, a SPEF per corner (one extraction, since the kit has one rule set)
and a stand-alone SDC for each mode and corner with the port budgets and the
clock insertion written as numbers. The respin's views are built the same
way with ``make views VIEWS_VARIANT=respin``. At release 1.0.1 (commit
57552fb, on the build of run signoff-10) all 48 read-backs passed for each
revision. The read-back checks that clock-to-output falls from SS to TT to
FF, so that no model carries another corner's delays: ``clk`` to
``desc_ready`` reads 709.0, 527.4 and 424.2 ps in both revisions' models.
The extraction of the views takes the kit's via resistances since release
1.0.1, as sign-off's does. Release 1.0's views had left the vias at zero
ohms (builds of runs signoff-9, commit 00d8a6a, and earlier).
The Liberty views have no ``pg_pin`` groups and the LEF has no antenna
values.
