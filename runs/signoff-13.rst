Build of the mended drain with the register gates split by span (signoff-13)
==============================================================================

A build of release 1.1 with the drain that reads an empty drain's group
(commit 83f03dc, run drain-1) and the register gates split where their flops
span more than 8 um (commits 3eeaf92 and c094bef). It ran in a clone of the
repository with build/ linked to a build folder that held nothing of the flow
at the start (a new machine), so every stage ran from synthesis (15 cores,
47 GB, ``FLOW_THREADS`` 8, ``ECO_THREADS`` 14).

Stages
------

::

   synthesis to placement      21:24 to 21:42   first run; the clock tree stopped at once (ODB-0373, below)
   synthesis to placement      21:42 to 21:53   commit c094bef; 55,063 cells (synthesis report)
   clock tree                  21:53 to 22:21   122 register gates split into 439; setup +2.38, hold +15.01 ps (estimates)
   global route and repair     22:21 to 22:40   overflow 0 on every layer (28.3% used); setup +15.28, hold +15.00 ps; 147 hold buffers
   detailed route              22:40 to 23:47   0 violations after the 5th iteration, 543,539 um, 725,994 vias
   ECO stage                   23:50 to 00:45   stopped: DRT-1231 in five attempts of the first whole-block round (below)
   ECO stage, second run       00:45 to 03:06   commit 43bf436; routed clean in 7 rounds, then stopped: setup got worse (below)
   clock check of the base     01:20 to 02:03   sign-off's clocks check alone on the routed base before the ECO stage (below)

Splitting the register gates
----------------------------

signoff-12 failed the clock slew at TT on five ICGx4 leaf nets 10 to 22 um
wide. ``flow/register_gates_off.tcl`` now halves a gate's share of flops along
its longer side while it spans more than 8 um in half-perimeter and has more
than 8 flops, and gives each part past the first a copy of the gate on the
same clock, enable and test-enable nets. The first clock-tree run stopped
when a copy's SE pin was connected to a held leaf net of the scan-enable tree
(``ODB-0373 Attempt to connect iterm to dont_touch net``); commit c094bef
releases the net for the connection and holds it again. Then::

   register_gates_off: 9 gated registers, 3207 flops given to another gate of their register
   register_gates_off: 122 gates over 8.0 um split, 317 copies added (widest group before 75.1 um)
   register_gates_trim: 439 register gates, target 392.8 ps (median of 6757 registers on leaves, 114.5 to 429.6 ps)
   register_gates_trim: before: gated flops' means -15.5 to +38.8 ps from the target, median gap 4.4 ps
   register_gates_trim: 98 gates moved to another net, 2 given a delay buffer
   register_gates_trim: after: gated flops' means -16.5 to +62.9 ps from the target, median gap 6.1 ps

Every one of the 122 gates spanned more than 8 um: the median of 3.0 um that
signoff-12's record gave for its ICGx4 nets counted the bank clock gates,
which drive one bank each. One gate group ends 62.9 ps after the target on
the estimate, where signoff-12's latest was +27.9 ps; it was not traced.

A one-off script (not committed) read the slew at every register clock pin
of the clock-tree database at TT on placement estimates, by driving cell::

   driver       pins   median   max   (ps)
   ICGx4         290    16.8    31.9
   ICGx5        2010    15.4    23.5
   ICGx6p67DC    660    11.6    18.7
   ICGx8DC       794     9.5    18.3
   BUFx12       6625    13.0    20.6

signoff-12's database had read up to 33.7 ps behind ICGx4 on the same terms,
and its routed worst was 102.1 ps, so the estimate alone does not settle the
routed figure.

The setup repair after the tree began at -189 ps, at the enable pins of gate
copies (``register_gate_copy_70/ENA``): each enable now reaches up to four
gates spread over its register. The repair ended at +2.38 ps (estimate) and
the repair after global route at +15.28 ps.

.. image:: signoff-13.png

The routed base before the ECO stage (``6_final.odb`` of the base variant;
``scripts/layout_boxes.py``, then ``scripts/layout_picture.py``), drawn as in
signoff-12.

ECO stage, first run
--------------------

The stage's own timing, on its extraction of the routed database::

   eco: before the ECO           worst setup     10.15  worst hold     -3.24  setup TNS       0.00
   eco: after setup repair       worst setup     20.09  worst hold     -3.24  setup TNS       0.00
   eco: after repair, unrouted   worst setup     20.09  worst hold     15.00  setup TNS       0.00
   eco: 59 cells moved from under clock wires, 1 left in place
   eco: 803 changed nets, 384 of their wires destroyed

The first whole-block round stopped with DRT-1231 (a pin without an access
point) five times, each in the router's first to third iteration, at a flop's
data, scan-in or scan-enable pin, and the stage allowed five attempts:

=======  =================================================================
attempt  pins named
=======  =================================================================
1        ``u_drain.skid[0].u_beat.slice[14].value[8]/SE``,
         ``lane[7].u_return_lane.busy[0]/SI``
2        ``lane[7].u_return_lane.busy[0]/SI``
3        ``u_drain.skid[0].u_beat.slice[12].value[11]/D``
4        ``u_desc_in.u_desc_main.slice[0].value[23]/SI``
5        ``u_agu.u_next.slice[1].value[11]/D``
=======  =================================================================

The stage destroyed the free wires of the first named cell only, so attempt
2 stopped at the pin that attempt 1 had already named. Commit 43bf436 takes
every named pin at once and allows eight attempts. The cause of the lost
access points was not traced.

ECO stage, second run (commit 43bf436)
--------------------------------------

The same edits and placement; the first whole-block round stopped at the two
pins of attempt 1 together, then at the pins of the first run's attempts 3
and 4, and routed clean in its fifth attempt (01:53)::

   respin: round 1 attempt 1 stopped with DRT-1231 at lane\[7\].u_return_lane.busy\[0\]$_SDFF_PN0_/SI
   respin: round 1 attempt 1 stopped with DRT-1231 at u_drain.skid\[0\].u_beat.slice\[14\].value\[8\]$_DFF_P_/SE
   respin: round 1 attempt 2 stopped with DRT-1231 at u_drain.skid\[0\].u_beat.slice\[12\].value\[11\]$_DFF_P_/D
   respin: round 1 attempt 3 stopped with DRT-1231 at u_desc_in.u_desc_main.slice\[0\].value\[23\]$_DFF_P_/SI
   respin: round 1 attempt 4 stopped with DRT-1231 at u_agu.u_next.slice\[1\].value\[11\]$_DFF_P_/D
   eco: round 1 detailed route left 0 violations
   respin: round 1 check found 0 held nets against the rerouted ones, 48 markers against clock nets, 0 markers that no held net mends
   eco: round 2 detailed route left 0 violations

The later rounds are the respin's, on the nets that met a clock wire:

=====  ===============  ==============================  ==========================
round  nets routed      held nets met                   markers against clock nets
=====  ===============  ==============================  ==========================
1      69,230           0                               48
2      48               23                              0
3      71               7                               2
4      78               4                               0
5      82               5                               2
6      87               2                               0
7      (held nets)      0                               0
=====  ===============  ==============================  ==========================

Every round's route left 0 violations of its own, and the stage's route
check passed (``eco: route clean, 0 violations, no marker against the
rerouted nets, every net routed``). Its timing on its own extraction of the
result then failed::

   eco: after the ECO            worst setup    -12.01  worst hold     14.40  setup TNS     -22.61
   eco: setup 10.15 to -12.01, hold -3.24 to 14.40, tolerance 0
   Error: eco.tcl, 193 eco: setup got worse, database kept as 6_0_eco-failed.odb

The whole-block reroute moved the wires of paths that the stage had repaired
to +20.09 ps on estimates of the changed nets. The failing paths were not
read before the build was stopped for want of time, so the leakage recovery,
the respin's steps and the sign-off of both revisions did not run on this
build.

Clock check of the routed base
------------------------------

While the ECO stage ran, sign-off's ``clocks`` check alone ran on the base
variant's routed database (``6_final.odb`` and GDS of the base, before the
ECO stage), from a copy of ``signoff/rmp.toml`` with those two paths
changed (not committed; ``--only clocks``, ``-j 2``, 40 minutes). It
extracts the layout afresh. The ECO stage holds every clock wire, so the
clock tree that it signs off is this one::

   PASS  clocks       16 of 16 items passed, 2404 s
   slew/func/TT            33.779 ps (at most 60), u_agu.u_current.slice[0].value[4]$_DFF_P_/CLK; 0 of 10511 pins over
   slew/shift/TT           33.779 ps (at most 60), the same pin; 0 of 10511 pins over
   port_skew/func/SS/clk   0.044197 ns (at most 0.044444), u_return_in.reply_slot[36]$_DFF_P_/CLK at 0.4444, mean 0.4002
   port_skew/func/TT/clk   0.034848 ns (at most 0.044444)
   port_skew/func/FF/clk   0.032865 ns (at most 0.044444)

signoff-12 read 124 pins over 60 ps, up to 102.08 ps, on the same check.
The worst pin now lies behind ``register_gate_copy_28``, the worst pin of
the clock-tree estimate (31.9 ps there). The port-register skew at SS is
0.25 ps inside its limit, against 34.2 ps in signoff-10.
