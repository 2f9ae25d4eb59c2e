Placement with the five-row stacks
==================================

Commit 30bf7c0's flow from synthesis through detailed placement, in a clean
clone with an empty build folder, 8 threads. Two changes against place-3:

- The grid's stacks from M5 to M8 keep five rows of cuts
  (``add_pdn_connect -max_rows 5``). Sign-off's DRC had found 505 markers of
  M6.W.2 (M6 at most 0.64 um tall) on the full-height landing pads under the
  1.6 um M8 straps (signoff-3).
- Design repair keeps a 25% margin on slew (``SLEW_MARGIN``), since sign-off
  read 85 pins up to 25% over the 320 ps limit on extracted parasitics.

The stacks were drawn on place-3's floorplan in a scratch session first, and
the M6 and M7 pads of the grid counted by size:

=====================================  =============  ==============
pads of the M5 to M8 stacks            full arrays    five rows
=====================================  =============  ==============
under 0.12 um M5 straps (M6, um)       0.054 x 1.536  0.054 x 0.510
under 0.312 um bank straps (M6, um)    0.282 x 1.536  0.282 x 0.510
=====================================  =============  ==============

=========================  ==========================================
figure                     place-4
=========================  ==========================================
stage times                synthesis 3.3 min, floorplan 2.8 min,
                           placement 15.0 min (global 10.7 min, on a
                           loaded machine)
utilization                53.9% with taps and spares (target 52 +/- 3)
SLVT share                 7.0% of 66,946 cells
spares                     97 clusters, 3.21% of cell area, 13.6 um worst
check_placed.py            every rule passes
static drop, quick         1.75% VDD, 1.64% VSS at 77.0 mW
estimate (ir-quick)        (estimate; place-3: 1.54% and 1.21%)
=========================  ==========================================

The quick drop rose by about a tenth on VDD and a third on VSS with the
smaller stacks, and stays under 2% on a method that read about 2.5 times
sign-off's figure in the last pass.
