Seventh sign-off run: the base rebuilt from an empty build folder
=================================================================

``make signoff`` at commit 6eed235 in a clean clone whose build folder was an
empty folder under /var/cache, on a machine that held no earlier build. The
flow ran on 8 threads (``FLOW_THREADS``), the ECO stage on 14
(``ECO_THREADS``) and each sign-off on 6 (``SIGNOFF_JOBS``), with the lock
beside the clone, so the lock was compared. Nothing else ran on the machine
until the ECO stage ended; from then on the base's sign-off and own checks
ran beside the respin's two ECO steps, as the target does.

Flow stages (ORFS's elapsed times):

::

   synthesis                1:43     floorplan             0:25
   global placement         5:58     resizing, detailed    0:52, 1:00
   clock tree               7:40     global route         23:13
   detailed route          57:35     (26.2 GB peak)        final report 3:53
   ECO stage               about 46 minutes (detailed route of every signal net from its
                           guides, 7 router iterations: 21,099 violations, then 2,131,
                           1,258, 42, 1, 1, 0)

The ECO session's figures equal eco-4's to the hundredth of a picosecond:

::

   eco: before the ECO           worst setup    -22.13  worst hold    -17.94  setup TNS   -1638.82
   eco: after the SLVT sweep     worst setup     14.71  worst hold    -17.94  setup TNS       0.00
   eco: after repair, unrouted   worst setup     20.26  worst hold     15.00  setup TNS       0.00
   eco: route clean, 0 violations, every net routed
   eco: after the ECO            worst setup     17.82  worst hold     11.76  setup TNS       0.00

What it said
------------

::

   PASS  slack        36 of 36 items passed, 330 s
   PASS  routing      5 of 5 items passed, 1168 s
   PASS  ir           2 of 2 items passed, 1295 s
   PASS  drc          3 of 3 items passed, 1717 s
   PASS  clocks       16 of 16 items passed, 2099 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make: own checks passed
   make: base own checks exit 0, sign-off exit 0

The 28 checks that passed: lock, design, bench, size, placement, structure,
grid, coverage, crossings, equiv, macros, lvs, electrical, parasitics,
slack, corners, power, routing, ir, gatesim, drc, rtl, mutants, exceptions,
clocks, constrained, sdc and goals. The sign-off took 35 minutes.

The runs/signoff.csv that it wrote is the committed one, byte for byte, and
every figure below equals signoff-5's: the rebuild from an empty folder gives
the signed-off design.

======================================  ==========================
figure                                  signoff-7
======================================  ==========================
setup, SS / TT / FF, func               +17.8 / +126.9 / +172.3 ps
setup, SS, shift                        +188.4 ps
hold, FF / TT / SS                      +11.8 / +16.4 / +25.2 ps
port-register skew, SS / TT / FF        34.2 / 31.3 / 29.3 ps (at most 44.4)
clock slew at TT                        27.4 ps (at most 60)
static drop VDD / VSS                   0.62% / 0.74% (estimates)
power at TT                             76.96 mW, 45.1 in the banks (estimates)
wire length                             507 mm
coverage, lines / branches              100% / 99.05%
mutants, all / control                  30 of 30, 20 of 20
DRC markers beyond stock                0 (55 of 273 windows)
======================================  ==========================

Own checks
----------

``make own-checks`` passed in the same run, each check with its planted
failure caught: the final-design check (scan enables included, which failed
in signoff-5's run before the check followed buffer chains to their end),
the four-state reset simulation, the scan flush (8 chains: 7 of 1,479 to
1,480 flops and 54 on pclk) and the clock report. The clock report on the
extraction:

::

   corner clock  sinks        count   timed       min      mean       max      skew
   ss     clk    registers    10359   10359     303.9     332.5     369.7      65.8
   tt     clk    registers    10359   10359     227.0     252.1     286.2      59.2
   ff     clk    registers    10359   10359     183.5     206.9     238.8      55.3

The register spread still misses the tree's goals (40, 30 and 25 ps), as in
signoff-5; sign-off's port-register skew passes.
