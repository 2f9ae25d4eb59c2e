Power grid from the bumps down
==============================

The first full pass signed off 25.2% of static drop on VDD and 34.6% on VSS,
worst at the bank supply pins, and 1,262 markers of two V8 rules in the M8 to
M9 via arrays (signoff-2). The grid had M9 straps fed at twelve VDD and eight
VSS points, an M8 grid joined only to M9, two-cut stacks from the rails to M9,
and a final-report hook that cut M8 straps around stacks of the other net.

The grid was drawn again in ``flow/pdn.tcl`` as one pdngen grid, joined only
where straps of one net cross: rails, M5 straps, M8 and M9. The sign-off
configuration now feeds it at 20 VDD and 20 VSS bumps on a 25.272 um grid,
each a 12 um pad fed along the M9 straps under it. Each variant below was
drawn on the same placed database (commit 5cf39a4's placement, before the
grid change) by replacing the grid, and solved with OpenROAD's analyze_power_grid
(``scripts/ir_quick.tcl``), M8 and M9 given the extraction rules' resistance.

What was learnt about the quick analysis
----------------------------------------

Without the SDC loaded, the solver's drop did not change when the instance
powers were set to half, a thousandth or nothing (87 mV average in every
case), so those first figures meant nothing. With the SDC loaded, the
instance powers set by ``set_pdnsim_inst_power`` are used. The script now
takes each cell's share from static power analysis, scales the cells to the
workload's 31.9 mW and sets each bank to 2.82 mW. Node by node, the solver's
resistances were read back from its SPICE deck and match the sheet
resistances times length over width (M9 1.8 um wide: 0.198 ohm/um).

Variants
--------

The first three rows were solved with the cells at static analysis's own
spread (62.2 mW in all); the last row with the workload's power.

==========================================  =========  =========  ==============
grid                                        VDD        VSS        load
==========================================  =========  =========  ==============
M5 4.32 um, M8 10.8 um, bank M5 0.12 um     1.83%      1.76%      62.2 mW
bank M5 straps 0.312 um                     1.35%      1.31%      62.2 mW
and M8 pitch 5.4 um (kept)                  1.06%      0.90%      62.2 mW
kept grid, workload power                   1.42%      1.20%      77.0 mW
==========================================  =========  =========  ==============

The worst points were always at the bank pins, 4 mA per bank through the
banks' M4 bars, so the straps over the banks were widened and the M8 pitch
halved, which doubles the stacks from M8 to M5. These are estimates: the
banks have a typical view only, and the workload's power is the first pass's.
Sign-off's own ir and drc figures come from the routed database.
