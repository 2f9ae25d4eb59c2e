Integration notes
=================

These notes are for the node top that places eight copies of ``rmp``, one
beside each vector core. The behaviour at the ports is in the interface
document.

Placement
---------

``rmp`` abuts the load unit on its west edge and faces the router across a
channel on its east edge. Its north edge takes the APB bus, both clocks, both
resets and the scan ports on M5. East and west pins are on M4 and M6. The
block uses M1 to M7 for signals and has its supply straps on M8 and M9, so the
top can cross it on M8 and M9 only where it joins those straps.

Clocks and resets
-----------------

``clk`` (1.125 GHz) and ``pclk`` (100 MHz) are asynchronous. Both clocks must
run while either reset is asserted, and each reset must be held for at least
three cycles of its clock. The port budgets count from the mean arrival of
``clk`` at the block's registers (west 355 ps, east 445 ps, APB 4.5 ns), so the
top balances its own registers to that arrival. On the routed database that
mean arrival is 325 ps at SS, 237 ps at TT and 188 ps at FF from the ``clk``
pin, and ``pclk`` arrives at 96 ps at SS (run record signoff-2).

Firmware
--------

The credit limits reset to 0, so the port sends no request after a ``clk``
reset until firmware writes ``CREDIT_LIMIT[n]`` for every node. Firmware writes
each limit to what its node accepts; 29 or more keeps unit-stride traffic at
full rate at the memory round trip of 56 cycles that the buffer sustains. ``STATUS.quiet`` shows the
quiet window of 512 cycles after a ``clk`` reset, during which APB accesses
already work.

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
every 3 um, and these straps are its supply pins. The static drop was analysed
with the top's bumps on a square grid of 25.272 um over the block, five
columns by eight rows counted from the block's south-west corner, VDD and VSS
alternating in both directions (VDD at the south-west bump), 20 of each, each
a 12 um pad. A bump of either net lands on two M9 straps of its own net
wherever it stands. The sign-off configuration feeds the grid at points 1 um
apart along those straps under each pad.

At the workload's power (77.0 mW at TT, an estimate because the banks have a
typical view only) the block's own drop is estimated at 1.54% on VDD and
1.21% on VSS on the placed database. That leaves the top about half of the 3%
limit for its bumps and package. Sign-off's figure on the routed block is
given in the README.

Hand-off views
--------------

``make views`` writes the views of a flow variant into build/views and reads
each back with the tool that uses it: the GDS, a LEF abstract (signal pins on
their edges and layers, M1 to M7 obstructed over the whole outline, VDD and
VSS pins on the M9 straps), Liberty at SS, TT and FF in the func mode, each
written in a session with one corner loaded and without a driving cell, the
netlist, a SPEF per corner (one extraction, since the kit has one rule set)
and a stand-alone SDC for each mode and corner with the port budgets and the
clock insertion written as numbers. On the route-2 database 42 of 48
read-backs passed. The six SPEF failures come from the clock trunk's nets,
which had their buffers' names in that database, so those views must not be
handed off; they are built again after the next route. The Liberty views have
no ``pg_pin`` groups and the LEF has no antenna values.
