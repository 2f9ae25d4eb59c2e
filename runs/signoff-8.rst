Eighth sign-off run: the respin on the checked route
====================================================

Two runs of ``signoff run signoff/rmp_respin.toml --record -j 6`` on the
respin built in respin-5 (``make signoff`` at commit 66b288d, clean clone,
build folder of signoff-7).

First run, inside that ``make signoff``, with the pending list as committed
(the routing and DRC rows of signoff-6 and respin-3):

::

   FAIL  routing      5 of 6 items passed, 509 s
         fail pending/*: nothing fails under the pending row rmp_respin:routing: remove the row
   FAIL  drc          3 of 4 items passed, 946 s
         fail pending/*: nothing fails under the pending row rmp_respin:drc: remove the row
   SIGNOFF FAIL rmp_respin (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record
   make: respin checks exit 0, sign-off exit 1

Every item of both checks passed (router check: 0 violations, 0 shorts, 0 of
75,915 nets open; deck: 258 rules, nothing beyond the stock classes); each
check failed only because its pending row had nothing left to excuse. The
respin's own checks passed beside it: the XOR of the 32 layers below M1
between the two GDS files is empty, each step takes 16 gates of the 30
allowed, and the planted faults of both scripts were caught.

Second run, on the same build in a checkout of the same commit with the
pending list emptied, logs in a folder of its own:

::

   PASS  frozen       6 of 6 items passed
   PASS  routing      5 of 5 items passed, 749 s
   PASS  drc          3 of 3 items passed, 1017 s
   SIGNOFF PASS rmp_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================  ===================  ===================
figure                                  signoff-7 (base)     signoff-8 (respin)
======================================  ===================  ===================
setup, SS / TT / FF, func               +17.8 / +126.9 /     +17.8 / +126.8 /
                                        +172.3 ps            +172.2 ps
setup, SS, shift                        +188.4 ps            +172.4 ps
hold, FF / TT / SS                      +11.8 / +16.4 /      +11.8 / +16.4 /
                                        +25.2 ps             +25.2 ps
port-register skew, SS / TT / FF        34.2 / 31.3 / 29.3   34.1 / 31.3 / 29.2 ps
static drop VDD / VSS (estimates)       0.62% / 0.74%        0.62% / 0.74%
power at TT (estimate)                  76.96 mW             76.97 mW
wire length                             506,849 um           507,812 um
frozen: ports, pins, outline,                                0 changes each
placement, layers below M1, clock tree
equivalence to the patched netlist                           10,440 registers, 1,078 outputs
match to the patched RTL                                     10,548 of 10,646 registers proved,
                                                             98 compare points on 20,000 random
                                                             cycles, 0 differences
coverage, lines / branches              100% / 99.05%        100% / 99.07%
mutants, all / control                  30 of 30, 20 of 20   30 of 30, 20 of 20
======================================  ===================  ===================

The respin's mutants now include the credit-limit node compare that survived
in signoff-6: test=node_limits kills it.

The second run took 23 minutes and wrote the respin's 17 figures to
runs/signoff.csv beside the base's. The two pending rows are removed.
At commit 5986b93, which holds that record and the emptied list, both
release runs passed on the same build, each in a checkout of that commit with
logs in a folder of its own:

::

   signoff run signoff/rmp.toml --release -j 6
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/rmp_respin.toml --release -j 6
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmp_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views VIEWS_VARIANT=respin`` and ``make views`` in that checkout built
the views of both revisions, and each read back 48 of 48. Not run: a second ``make signoff`` from an empty
build folder with the emptied list, which release 1.0 needs.
