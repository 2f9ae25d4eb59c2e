First full build of release 1.1 (signoff-11)
============================================

``make signoff`` in a clean checkout of commit 6795318 (the flow of
route-5 and eco-6, clock tree G2 of cts-9), with build/ linked to an empty
folder and the lock copied, on a new machine (15 cores, 47 GB). The build
stopped in the respin's gate check, so neither revision went to sign-off
from it; the base was then signed off alone from the same build (below).

Stages
------

::

   synthesis to placement      10:39 to 10:47
   clock tree                  16:07   1.8 GB
   global route                28:30   2.8 GB
   detailed route              47:50   25.6 GB
   ECO stage                   12:23 to 14:57 (route to 14:36, leakage recovery, report and GDS)
   respin steps, hash, stray   14:57 to 15:39
   respin gate check           FAIL

The machine's stages ran faster than on the earlier one (clock tree 16 minutes
against 25). The clock-tree database gave cts-9's G2 region table
(48.9, 35.2 and 28.2 ps), the routed database gave route-5's region table
to the 0.1 ps (``runs/tables/route-5-extracted.txt``), and the ECO stage
repeated eco-6 line for line: DRT-1231 twice in the whole-block round at the
same two pins, the same markers and held nets in each of the eight rounds,
setup +16.70 and hold +10.92 ps after the ECO. So route-5 and eco-6 repeat
exactly from committed files.

Respin steps
------------

::

   hash step:   18 gates of 30, 0 spare flops, 28 other cells rewired; 3 rounds (16, 8, 0 held nets met); after the ECO setup 17.28, hold 10.92 ps
   stray step:  16 gates of 30, 1 spare flop, 1 other cell rewired; 2 rounds (8, 0); setup 17.63, hold 11.03 ps
   respin_gates: FAIL, 4281 problems: hash 18 gates 0 flops, stray 16 gates 1 flops, limit 30 gates a step

Every one of the 4,281 problems is a filler or decap cell whose master changed
flavour, from SLVT in the base to LVT or RVT in the respin, for example::

   respin_gates: FAIL hash: cell FILLER_100_1402 changed master from DECAPx1_ASAP7_75t_SL to DECAPx1_ASAP7_75t_R

Cause: the ECO stage places the fillers in its route, and the leakage recovery
then swaps 3,601 SLVT cells to slower flavours on the routed database. Each
respin step takes the fillers out and places them again, and the filler
placement, on a base whose cells beside them are now LVT or RVT, chose other
fillers. That is a change below M1, which the respin must not make (the gate
check found it; the GDS XOR did not run). Release 1.0.1 had no leakage
recovery, so its respin met the base's fillers.

Repair: ``flow/leakage_recovery.tcl`` places the fillers again, with the ECO
stage's commands, before it writes the database. A one-off session (not
committed) did that on this build's base and compared the fillers with the
hash step's: 87,764 placed, all 87,764 with the hash step's master. The
repaired stage has not yet run in a build.

Base sign-off
-------------

``signoff run signoff/rmp.toml -j 10`` on this build's ECO database (with
the lock; no record written).
The run ended with SIGNOFF FAIL for rmp: 27 groups passed, and two failed::

   FAIL  clocks       14 of 16 items passed, 1961 s
           fail slew/func/TT: 179.47 ps (at most 60), u_drain.skid[1].u_beat.slice[4].value[29]$_DFF_P_/CLK; 2088 of 10510 pins over
           fail slew/shift/TT: 179.47 ps (at most 60), u_drain.skid[1].u_beat.slice[4].value[29]$_DFF_P_/CLK; 2088 of 10510 pins over
   FAIL  record       14 of 19 items passed, 0 s   (runs/signoff.csv is release 1.0.1's; no --record was given)
   figures: synth_cells=55612 cell_area_um2=9597.6 power_mw=70.823 std_cell_power_mw=25.712
            setup_slack_ns=0.019052 hold_slack_ns=0.010918 wire_length_um=5.3901e+05

Standard-cell power at TT on the workload is 25.71 mW (goal 27.1; release
1.0.1: 31.85), an estimate on the banks' typical-only view. The clock slew
at TT fails at 2,088 register clock pins, up to 179.5 ps against 60, in both
modes, while the same check at SS and FF passed; the cause was not read
before the stop (the pin named is a gated register's). This is the first
sign-off of a 1.1 routed tree, so route-4 and route-5 were not judged by it
either. The figure of 55,612 cells is sign-off's count; the flow's was
55,628 (cts-8).
