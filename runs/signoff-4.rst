Fourth sign-off run (route-3 database, before the ECO)
======================================================

``signoff run`` on the route-3 database as the flow streamed it (base
variant), in the clean clone, 7 cores, beside the ECO stage's second attempt,
with the configuration of ``signoff/rmp.toml`` pointed at the base variant's
database and GDS (a copy in the build folder) and an empty pending list. It
is not the release run and was not recorded; the clone has no lock folder
beside it, so the lock was not compared there (it is unchanged in the
checkout). The run took 52 minutes.

What it said
------------

::

   FAIL  slack   setup/func/SS: -0.02213 ns, u_drain.free_group[1] to _110822_/D; 252 of 22008 endpoints miss
                 hold/func/FF: -0.01613 ns, ret_data[48] to u_return_in.reply_data[48]; 12 of 22003 endpoints miss
                 hold/func/TT: -0.002909 ns, the same path, 1 endpoint (and the same in shift mode)
   FAIL  record  wire_length_um: 5.0545e+05, recorded as 4.9495e+05 (the run was not recorded)
   PASS  design, bench, size, placement, structure, grid, coverage, equiv, crossings, lvs, macros,
         parasitics, electrical, corners, power, routing, ir, gatesim, drc, mutants, rtl,
         exceptions, clocks, constrained, sdc, goals
   SIGNOFF FAIL rmp (not signed off): 26 passed; failed: slack, record

Every miss of signoff-3 apart from timing is gone: DRC passes with no marker
beyond the stock block's (the M6.W.2 stacks), the routing check finds no
corner spacing, slew passes at every corner, and the checks that read the
final netlist ran (structure, equivalence, crossings, gate-level simulation,
power), since the clock trunk's nets no longer share their buffers' names.

=================================  ===================  ===================
figure                             signoff-3            signoff-4
=================================  ===================  ===================
setup, SS, func                    -53.8 ps             -22.1 ps
hold, FF                           passes (+10.0 ps)    -16.1 ps
setup TT / FF                      +108.9 / +171.9 ps   +106.9 / +161.1 ps
static drop VDD / VSS              0.62% / 0.55% (copy) 0.62% / 0.74%
power at TT                        76.8 mW (copy)       76.79 mW (estimates)
DRC markers beyond stock           506                  0
slew pins over limit, SS           85                   0
port-register skew, SS (44 ps)     19.9 ps              34.2 ps
wire length                        545 mm               505 mm
=================================  ===================  ===================

Power at TT: 42.9 mW internal, 7.7 mW switching, 2.2 mW leakage; 45.1 mW of
it in the banks and 14.4 mW in the clock network (estimates: the banks have
a typical view only).

The setup miss is what the ECO stage starts from (-22.13 ps in its own
session, eco-3). The hold miss at FF is on the east input ports
(``ret_data``), which the ECO session read as -2.2 ps: with both corners
loaded, the port budgets follow a mean clock arrival chosen across them,
while sign-off loads one corner at a time.
