Release 1.1 tree routed, measured before the ECO stage (route-4)
================================================================

Attempt E of cts-8 (register gates shared by place, gates hung above their
leaves), taken from its global route through detailed route, filler cells,
the final report and the GDS with ``make route finish`` on 8 threads. The run
used the build of cts-8 in a scratch clone of commit f902b27 whose stage
stamps were recorded again by hand: that synthesis predates the comment-only
RTL commit d4b6081 and the names-only change in ``flow/synth.tcl``, and gives
the same 55,628 cells. So this is a measurement of the tree, not a build of a
commit. The ECO stage and sign-off were not run on it.

.. image:: route-4.png

Detailed route
--------------

::

   [INFO DRT-0199]   Number of violations = 21078.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 45:45.03  CPU time: user 19690.62 (740%)  Peak memory: 25513820KB

Clock wires by layer
--------------------

``make clock-layers`` and a one-off split of the clock nets by what they drive
(``openroad -python``, not committed), on the routed database:

================================  ========  ====  ====  ====  ====  =====
clock nets                        wire, um  M2    M3    M4    M5    M6-M7
================================  ========  ====  ====  ====  ====  =====
trunk (root to region taps)       1,254     0.9%  1.4%  29.6  68.0  0.1
region nets above the leaves      6,337     1.4   4.1   41.4  53.0  0.2
leaf nets (buffer to registers)   8,395     41.9  56.5  1.0   0.0   0.6
register gate nets                5,834     39.9  50.9  6.0   1.2   2.0
================================  ========  ====  ====  ====  ====  =====

The layer range set before the global route (``set_routing_layers -clock
M4-M5``) holds for every clock net that drives buffers or gates: 94% of their
wire is on M4 and M5, where release 1.0.1 routed 74% of its region wire on M2
and M3 (clock-1). The global router applies the clock range to those nets
only, and routes a net that drives registers as a signal net, so the leaf and
gate nets lie on M2 and M3. The tree was balanced with every clock wire
estimated on M4 and M5.

Clock arrival on the extraction
-------------------------------

``make clock-extract`` and ``make clock-regions`` on the routed database
(functional SDC, one corner a session):

======  ==========  ==========  ============  ===============
corner  registers   spread      region means  widest region
======  ==========  ==========  ============  ===============
SS      10,456      87.4 ps     48.8 ps       44.0 ps (0,0,1)
TT      10,456      69.2 ps     40.6 ps       36.2 ps (2,1,0)
FF      10,456      60.3 ps     35.1 ps       33.0 ps (2,1,0)
======  ==========  ==========  ============  ===============

Release 1.0.1 read 65.8, 59.2 and 55.3 ps (clock-1). The trunk buffers arrive
within 7 ps of the estimate at SS, but the region means move from it by
-4.0 to +22.2 ps at SS (2,2,0 and 3,1,0 the most), with the same pattern at TT
and FF. Within the regions that hold gated registers the spread is 20 to 44 ps,
from the gates: their flops' means lie 340 to 414 ps at SS on the estimate,
against 367 to 379 ps for most registers on leaves (cts-9).

The per-region difference between this table and the estimate of cts-8 is
``flow/clock_corrections.tsv`` (``scripts/clock_corrections.py``), which the
balance of cts-9 reads.

Power
-----

``signoff run signoff/rmp.toml --only power`` with the routed database in the
ECO stage's place (links in the scratch build), so before the ECO stage's hold
buffers and Vt swaps; TT, the workload's activity. Figures rest on the
typical-only bank model and are estimates:

===============================  ===================  ==========
figure                           1.0.1 (signoff-10)   route-4
===============================  ===================  ==========
``power_mw``                     76.96 mW             70.62 mW
standard cells (less banks)      31.85 mW             25.51 mW
``clock_power_mw``               14.43 mW             13.24 mW
``sequential_power_mw``          14.42 mW             9.68 mW
``leakage_power_mw``             2.22 mW              2.17 mW
``combinational_power_mw``                            2.60 mW
===============================  ===================  ==========

By register group (``scripts/power_groups.py`` on each run's
``power/instances.tsv``; the registers under their names in either release,
flops only, then their gates):

====================  =========  ===================  ================  ==========
group                 registers  1.0.1 (signoff-10)   route-4           gates
====================  =========  ===================  ================  ==========
descriptor main       354        0.527 mW             0.008 mW          0.009 mW
descriptor skid       354        0.486 mW             0.008 mW          0.009 mW
index main            256        0.368 mW             0.001 mW          0.004 mW
index skid            256        0.362 mW             0.001 mW          0.004 mW
AGU decoded           454 / 491  0.648 mW             0.013 mW          0.011 mW
AGU next              649 / 691  0.893 mW             0.022 mW          0.016 mW
AGU current           664 / 695  0.933 mW             0.563 mW          0.007 mW
drain skid (2)        1,058      1.435 mW             0.337 mW          0.126 mW
====================  =========  ===================  ================  ==========

"AGU current" counts every ``u_agu.current_*`` register, of which the issuing
addresses (ungated) are the most. By kind of cell the standard cells went
from 14.42 to 9.68 mW in registers, 14.30 to 12.93 mW in the clock tree, 2.88
to 2.43 mW in other logic, 0.12 to 0.31 mW in clock gates and 0.12 to
0.16 mW in hold buffers.

The standard-cell power lies under the 27.1 mW goal before the ECO stage; the
ECO stage's hold buffers and SLVT swaps come on top.

Scan enable
-----------

``scripts/scan_enable_report.tcl`` at each corner on the routed database and
the flow's own extraction (``6_final.spef``), run by hand with the variables
that ``make scan-enable-report`` sets, since that target builds the ECO stage
first (the tree and the worst slew as the TT session gives them)::

   scan_enable_report: tree: depth 8, 387 buffers, 388 nets, largest fanout 32
   scan_enable_report: sinks: 10664 (10510 SDFHx1/SE, 50 ICGx4/SE, 17 ICGx5/SE, 37 ICGx2/SE, 50 ICGx3/SE)
   scan_enable_report: worst slew 167.57 ps at u_agu.u_next.slice[17].u_gate/SE, limit 320.00, slack 152.43

======  ==========================================  =============  ==============
corner  latest arrival                              of the 10 ns   setup slack
                                                    shift period   at that sink
======  ==========================================  =============  ==============
SS      476.2 ps at ``u_agu.u_next.slice[17]``      4.8%           9,690.7 ps
TT      362.6 ps                                    3.6%           9,766.9 ps
FF      298.8 ps                                    3.0%           9,806.7 ps
======  ==========================================  =============  ==============

The worst slew at SS is 215.05 ps against the 320 ps limit. The latest sink is
a register gate's test enable; all three corners pass.

North-west corner
-----------------

``make place-density`` on the routed database (boxes of floorplan-1), and the
fill there split by kind with a one-off query (not committed):

==========  ==========  =============  =====================  ===========
box         sites, um2  logic, spares  decap cells (stock     density
                                       fill), um2
==========  ==========  =============  =====================  ===========
core        19,207.1    9,575.0 um2                           49.9%
north_west  1,522.2     248.9 um2      1,238.0                16.3%
west_strip  1,176.9     65.6 um2       1,094.8                5.6%
==========  ==========  =============  =====================  ===========

The corner keeps the pins of release 1.0.1, so no pin draws logic into it. The
flow's fill puts decap cells in 81% of its sites (93% over the west strip),
which is the corner's use in this release; the logic density there is stated
above, against 12.7% and 2.2% in release 1.0 (floorplan-1).
