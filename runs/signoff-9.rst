Ninth sign-off run: both revisions in one make signoff (release 1.0)
===================================================================

``make signoff`` at commit 00d8a6a in a clean clone whose build folder was an
empty folder under /var/cache, with the lock beside the clone, so the lock
was compared. The flow ran on 8 threads (``FLOW_THREADS``), the ECO stage and
the respin's steps on 14 (``ECO_THREADS``) and each sign-off on 6
(``SIGNOFF_JOBS``). Nothing else ran on the machine. The run built the base
to GDS, its ECO stage, the respin's synthesis and both spare-cell steps, and
ran ``signoff`` on both configurations with ``--record`` beside the project's
own checks and the respin's checks. It took 2 hours 41 minutes; every stage ran faster than in
signoff-7 (flow 1.1 hours against 1.8).

Stages (ORFS's elapsed times, and the files' times for the rest):

::

   synthesis                1:21     floorplan             1:00 (four steps)
   global placement         3:54     resizing, detailed    0:36, 0:36
   clock tree               5:22     global route         14:29
   detailed route          35:35     (26.3 GB peak)        final report 2:35
   ECO stage               about 33 minutes
   base sign-off           22 minutes (1,328 s), own checks beside it
   respin, hash step       24 minutes, beside the base's sign-off
   respin, stray step      11 minutes
   respin sign-off         24 minutes (1,457 s), respin checks beside it

The ECO session's figures equal eco-4's and signoff-7's to the hundredth of a
picosecond (setup -22.13 ps before, +17.82 ps after; hold -17.94 ps before,
+11.76 ps after), and its detailed route left 0 violations.

The respin's steps repeated respin-5: the hash step rerouted 63 changed nets
and 19 held nets in 5 checked rounds (11, 4, 2 and 2 held nets met in rounds
1 to 4, none in round 5), the stray step 41 changed nets and 6 held nets in 2
rounds. Among the hash step's held nets are two clock leaf nets, as in
respin-5.

What it said
------------

::

   base:    SIGNOFF PASS rmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make: own checks passed
   make: base own checks exit 0, sign-off exit 0
   respin:  PASS  frozen       6 of 6 items passed, 184 s
            SIGNOFF PASS rmp_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make: respin checks passed
   make: respin checks exit 0, sign-off exit 0

Both ``--record`` runs wrote runs/signoff.csv equal, byte for byte, to the
committed record (the base's 17 figures and the respin's 17), so every figure
equals signoff-7's for the base and signoff-8's for the respin:

======================================  ===================  ===================
figure                                  base                 respin
======================================  ===================  ===================
setup, SS / TT / FF, func               +17.8 / +126.9 /     +17.8 / +126.8 /
                                        +172.3 ps            +172.2 ps
setup, SS, shift                        +188.4 ps            +172.4 ps
hold, FF / TT / SS                      +11.8 / +16.4 /      +11.8 / +16.4 /
                                        +25.2 ps             +25.2 ps
port-register skew, SS / TT / FF        34.2 / 31.3 / 29.3   34.1 / 31.3 / 29.2 ps
static drop VDD / VSS (estimates)       0.62% / 0.74%        0.62% / 0.74%
power at TT (estimate)                  76.96 mW             76.97 mW
coverage, lines / branches              100% / 99.05%        100% / 99.07%
mutants, all / control                  30 of 30, 20 of 20   30 of 30, 20 of 20
======================================  ===================  ===================

The mutants of both runs include the credit-limit node compare, killed by
test=node_limits.

Own checks
----------

Base (build/own_checks.log): the final-design check, the four-state reset
simulation, the scan flush and the clock report passed, each with its
planted failure caught. The clock report on the extraction repeats
signoff-7's: register spread 65.8, 59.2 and 55.3 ps at SS, TT and FF, against
the tree's goals of 40, 30 and 25 ps (missed, as before); sign-off's
port-register skew passes.

Respin (build/respin_checks.log): the XOR of the 32 layers below M1 between
the base's GDS and the delivered respin's is empty; the hash step takes 16
gates and no flop, the stray step 16 gates and one spare flop, of the 30
allowed a step; both scripts caught their planted faults (the XOR on a
shifted gate shape and a new SLVT layer, with a metal-only change passing;
the gate count on 31 gates, a moved cell, an added instance, a spare taken
twice and a rewired flop clock, with a case within the limit passing).

Release runs and views
----------------------

On the same build, each in its own log folder, side by side (20 and 22
minutes):

::

   signoff run signoff/rmp.toml --release -j 6
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/rmp_respin.toml --release -j 6
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmp_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

Beside them, ``make views VIEWS_VARIANT=respin`` and then ``make views`` in the
same clone (about 10 minutes each) built the views of both revisions (GDS, LEF abstract, Liberty at SS, TT
and FF, netlist, SPEF per corner, stand-alone SDC per mode and corner), and
each read back 48 of 48 (build/views/respin/readback.txt,
build/views/eco/readback.txt). In both, the clock-to-output of the Liberty
views falls from SS to TT to FF on the three arcs checked (``clk`` to
``desc_ready`` 709.0, 527.4 and 424.2 ps), so no view carries another
corner's delays.

``make respin-bench`` in the same clone then ran the patched bench on both
changes, on the hash alone and on the stray flag alone: 16 of 16 items passed
in each.

Commit 00d8a6a is release 1.0: both revisions passed in one ``make signoff``
from an empty build folder, the release runs passed on both, and the views of
both were built and read back.

Picture
-------

.. image:: signoff-9.png

The delivered respin of this run against its base (``scripts/layout_boxes.py``
with the base database as third argument, then ``scripts/layout_picture.py``):
in black the 129 nets whose wires differ from the base's, as in respin-5.
