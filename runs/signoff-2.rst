Second sign-off run
===================

``make signoff`` in the working checkout at commit c7349ef, 8 threads, on
the route-1 database with the final-report hook that joins the spares'
supplies and cuts the M8 straps around other-net stacks (every earlier flow
stage kept by its input stamps, the finish stage run again). The own checks
ran beside it. ``runs/signoff.csv`` holds its figures (``--record``).

Verdict: SIGNOFF FAIL, 23 checks passed, five failed (ir, drc, slack, clocks,
electrical). signoff/pending was written while the run was going, so the run
did not read it. Every failing item is now listed there, and
``signoff run --only electrical,slack`` afterwards read those two checks as
OPEN. A full run with the list has not been made.

What it said
------------

::

   FAIL  ir     drop/VDD: 25.194 % (at most 3), 176 mV at lane[6].u_return_lane.u_bank_high ...
                drop/VSS: 34.56 % (at most 3), 242 mV at lane[5].u_return_lane.u_bank_low ...
   FAIL  drc    rule/V8.S.1-2: 600 ...; rule/V8.W.1: 662 ... (55 of 273 windows)
   FAIL  slack  setup/func/SS: -0.005111 ns; hold/func/FF, hold/shift/FF: -0.002108 ns
   FAIL  clocks port_skew/func/SS/clk: 0.080099 ns (at most 0.044444); 133 of 2952 port registers over
   FAIL  electrical  port_buffers: scan_out[0] to scan_out[7]
   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, placement, macros, grid, routing, lvs, power,
         corners, parasitics, sdc, constrained, exceptions, goals

=============================  ========================================
figure                         signoff-2
=============================  ========================================
setup, SS / TT / FF, func      -5.1 / +111.9 / +171.8 ps
hold, SS / TT / FF, func       +14.5 / +6.4 / -2.1 ps
setup, SS, shift               +141.1 ps
clock latency, SS              325 ps, skew 113 ps, slew 23 ps
power, workload at TT          77.0 mW (banks 45.1, clock 14.8, leakage 2.2)
static IR drop                 VDD 25.2%, VSS 34.6% (estimates)
DRC markers beyond stock       1,262 (24,093 of rules that stock blocks break)
LVS                            pass, banks as black boxes
timed endpoints, exceptions    46,088, 14
=============================  ========================================

Own checks beside it: ``check_placed.py --final``, ``clock_report.sh``,
``reset_x.py`` and ``scan_flush.py`` passed, and each planted-failure case
failed as meant, except the final-design check's chain fault, which also took
a spare flop off its chain; the case now allows that, and it passed on its own
afterwards (11 of 11 faults caught).

Causes, not mended in this pass: the grid's straps are too sparse for 77 mW
and its M8-to-M9 via arrays are too tight (both in the floorplan stage, so a
fix reruns the whole flow); the tree's late south-east leaves (request-pin
registers 80 ps behind the mean); the scan outputs and the few-picosecond
timing misses, for which the ECO of eco-1 does not work yet.
