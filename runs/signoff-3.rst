Third sign-off run (route-2 database)
=====================================

``signoff run`` on the route-2 database as streamed by the flow (base variant,
commit a101860's flow, 8 threads), with the pending list of the first pass,
before the ECO stage had run. A second run, ``--only power,ir``, read a copy
of the same database in which the 42 nets that shared a name with their own
clock buffers were renamed (nothing else changed), because the first run could
not read the final netlist.

What it said
------------

::

   ERROR rtl, structure, crossings, equiv, power, gatesim (final netlist)
         yosys: ERROR: Cannot add cell `\clock_centre' because a signal with the same name was already created
   FAIL  parasitics  42 of 76236 loaded nets have no or partial parasitics: clock_tap_4_2_0, ...
   FAIL  slack       setup/func/SS: -0.053787 ns, u_agu.issue_valid to u_agu.current_mask[251]; 1349 of 22007 endpoints
         hold rows of the pending list: nothing fails, remove the row
   FAIL  electrical  slew/func/SS: 85 pins over (worst 0.399 ns against 0.32); port_buffers: nothing fails, remove the row
   FAIL  drc         rule/M6.W.2: 505 markers; rule/M3.S.6: 1; V8.S.1-2 and V8.W.1: nothing fails, remove the rows
   FAIL  routing     rules/Corner_Spacing/M3: 1, net14963 and net2309 at 110.583 160.170 um
   FAIL  clocks      the pending port-skew row: nothing fails, remove the row (port skew 19.9 ps)
   PASS  lock, design, bench, coverage, mutants, size, placement, grid, macros, corners, lvs,
         constrained, sdc, goals
   (renamed copy) PASS power 76.8 mW; ir: drop 0.62% on VDD, 0.55% on VSS; the pending ir row: nothing fails, remove the row

Causes and what follows
-----------------------

The clock trunk's nets had the names of the buffers that drive them, which
OpenROAD allows and a Verilog netlist does not. Yosys stopped on the final
netlist, so every check that reads it could not run, and the SPEF's names did
not map for those nets. The flow now names them apart (commit 77943e9); the
database is rebuilt from the clock tree on the next pass.

The grid passes its drop with a wide margin, and its V8 arrays are clean. Its
stacks from M5 to M8 break the maximum M6 width, since each M6 landing pad is
as tall as the 1.6 um M8 strap above it; that is for the next floorplan
stage.

Setup misses by 53.8 ps on the extracted layout, against -5.4 ps on placement
estimates after the tree and -67.4 ps at global route. The worst paths run
from ``u_agu.issue_valid`` to the enables of the 256 mask flops, a fanout the
placement estimate underrates. Hold passes in both modes, and so do the scan
outputs' port buffers.

=================================  ==================  ===================
figure                             signoff-2           signoff-3
=================================  ==================  ===================
setup, SS, func                    -5.1 ps             -53.8 ps
hold, FF                           -2.1 ps             passes
static drop VDD / VSS              25.2% / 34.6%       0.62% / 0.55% (renamed copy)
power at TT                        77.0 mW             76.8 mW (estimates)
DRC markers beyond stock           1,262 (two V8 rules) 506 (M6.W.2, M3.S.6)
scan output port buffers           missing             present
port-register skew (limit 44 ps)   80 ps               19.9 ps
register skew, clock latency       113 ps, 325 ps SS   32.3 ps, 214.5 ps
setup TT / FF, func                +111.9 / +171.8 ps  +108.9 / +171.9 ps
hold FF                            -2.1 ps             +10.0 ps
cells placed, utilization          73,718, 57.5%       77,023, 58.6%
=================================  ==================  ===================

The quick analysis of the same grid on the placed database read 1.54% and
1.21% (place-3), so it is about 2.5 times sign-off's figure: conservative, and
good enough to rank grids before routing.
