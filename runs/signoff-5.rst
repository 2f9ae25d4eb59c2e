Fifth sign-off run (ECO database, base revision)
================================================

``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=4`` in the clean clone at commit
8ad144e, with an empty pending list. Every flow stage of the base was kept by
its stamps (the build folder started empty at commit 30bf7c0 and holds
place-4, cts-7, route-3 and eco-4), so the base part of the run was
``signoff run signoff/rmp.toml --record -j 4`` on the ECO database beside the
project's own checks, while the respin's ECO steps ran beside it. The sign-off
took 67 minutes and wrote runs/signoff.csv (commit 2c68075). The clone has no
lock folder beside it, so the lock was not compared there; the checkout's
lock is unchanged.

What it said
------------

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 55 of the die's 273 windows; --seed draws others
         note: 29100 markers lie in 17 rules that stock blocks break too, and are not judged
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rmp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check that applies passed: design, size, placement, structure, bench,
grid, macros, crossings, coverage, equiv, lvs, parasitics, electrical, slack,
corners, power, ir, routing, gatesim, drc, exceptions, clocks, constrained,
sdc, rtl, mutants and goals.

======================================  ===================  ===================
figure                                  signoff-4 (route-3)  signoff-5 (eco-4)
======================================  ===================  ===================
setup, SS, func                         -22.1 ps             +17.8 ps
setup, TT / FF, func                    +106.9 / +161.1 ps   +126.9 / +172.3 ps
setup, SS, shift                                             +188.4 ps
hold, FF (func and shift)               -16.1 ps             +11.8 ps
hold, TT / SS                           -2.9 ps / passes     +16.4 / +25.2 ps
port-register skew, SS / TT / FF        34.2 / 31.3 / 29.3   34.2 / 31.3 / 29.3 ps (44 ps)
clock slew at TT                                             27.4 ps (60 ps)
static drop VDD / VSS                   0.62% / 0.74%        0.62% / 0.74%
power at TT                             76.79 mW             76.96 mW
leakage at TT                           2.19 mW              2.22 mW
wire length                             505 mm               507 mm
placed cells                                                 76,672
DRC markers beyond stock                0                    0
coverage, lines / branches              100 / 99.05%         100 / 99.05%
mutants, all / control                  pass                 30 of 30, 20 of 20
======================================  ===================  ===================

Sign-off's setup and hold equal the ECO session's own figures on the result
(+17.82 and +11.76 ps, eco-4), now that the session counts port budgets as
sign-off does. The worst setup path runs from ``u_agu.issue_valid`` to
``u_desc_in.desc_main[301]``, and the worst hold path at FF from
``u_return_in.reply_data[97]`` to the scan input of a kept node flop. Power
and IR drop are estimates, since the banks have a typical view only. Power at
TT: 43.0 mW internal, 7.8 mW switching, 2.2 mW leakage; 45.1 mW of it in the
banks and 14.4 mW in the clock network.

Own checks
----------

In the same run ``make own-checks`` failed on one rule of the final-design
check:

::

   FAIL scan.enable: 272 scan flops or clock gates whose SE is not scan_en ['spare_grid_12.flop', ...]

Every scan flop's SE does reach ``scan_en``, but through up to 69 buffers
that the flow's slew repair chained, and the check stopped tracing at 64.
Route-3 had the same chain. The trace now ends only at a port, a gate or a
loop, and a planted fault (one flop's SE moved to an undriven net) makes the
rule fail alone (commit 6e12275). The other own checks passed in that run:
scan flush (8 chains), the four-state reset check, the clock report and every
planted failure. After the fix ``make own-checks`` ran again on the same
database in the same clone and passed: the final-design check with every
rule, its 13 planted faults, the clock report, the reset check and the scan
flush, each with its planted failure.

Own clock report on the ECO database (its own extraction):

======  =====  ==========  =========  =========  =========  ======
corner  clock  sinks       min, ps    mean, ps   max, ps    spread
======  =====  ==========  =========  =========  =========  ======
SS      clk    registers   303.9      332.5      369.7      65.8
TT      clk    registers   227.0      252.1      286.2      59.2
FF      clk    registers   183.5      206.9      238.8      55.3
TT      clk    banks       221.6      243.3      271.7      50.1
SS      pclk   registers   100.8      102.1      103.2      2.4
======  =====  ==========  =========  =========  =========  ======

The register spread still misses the tree's goals (40, 30 and 25 ps); the
port registers, which sign-off judges, lie within 34.2 ps of their mean.

Not run in this record: the release bars (``--release``), which compare the
figures with the committed record and so need a run of their own.
