Leakage recovery on the signed-off base
=======================================

The ECO stage's timing round leaves every cell that it swapped to SLVT on
SLVT, whatever slack the path has after hold repair and the new route. The
kit's LVT, RVT and SLVT twins share footprint and pins, so a cell can go back
to a slower flavour on the routed database without a new route.
``flow/leakage_recovery.tcl`` does that, and this run tried it on release
1.0.1's ECO database (``eco/6_final.odb``, with the ECO's own extraction,
which is sign-off's extraction byte for byte but for the date line).

The step
--------

Each pass is one OpenROAD session with one corner and one mode, timed as
sign-off times it: the corner's Liberty files, the SPEF, the committed SDC
with the sign-off helper, propagated clocks, on-chip variation, and the SPEF
read again after the SDC. With two corners loaded, the SDC's port budgets
would count from a register chosen over both corners (ECO document, A
round), so no pass loads more than one.

The choosing pass (``LEAKAGE_CHOOSE=1``, at SS) ranks the SLVT cells by the
worst setup slack through them and tries each, most slack first, on RVT and
then on LVT. A swap is kept when no pin of the cell, and no output of a cell
that drives it, ends below the setup margin (20 ps, the flow's) or below the
hold margin (15 ps), unless the pin was already lower, in which case it may
not lose anything. Slew and capacitance are checked over the block after
every 200 swaps. Cells of the clock tree or with a pin on a clock net, keep
cells, spares, cells on a port net and cells under ``dont_touch`` are left
alone. The pass writes the list of swaps.

Every other pass (check passes, at FF and TT and in shift mode) reads the
input database again, times it, applies the list, and undoes the swaps on
each path that ends below its floor, together with the swapped cells on
every net of that path. It stops with an error when setup or hold ends below
the lower of the margin and the input's own value, or when a slew or
capacitance limit is broken. The last pass writes the database.

Run
---

Passes on four threads or fewer in ``/var/cache/rmp-h-leak``, through the
platform's ``run`` target with the committed ``flow/config.mk`` and
constraints.

======================================  ==========  ==========  ==========
figure                                  before      after       pass
======================================  ==========  ==========  ==========
SLVT cells (placed-design rule)         8,150       2,489       func FF
SLVT share                              10.63%      3.25%       func FF
worst setup at SS (func)                +17.82 ps   +18.10 ps   func SS
worst hold at SS (func)                 +25.22 ps   +32.84 ps   func SS
worst hold at FF (func)                 +11.76 ps   +11.76 ps   func FF
worst setup at TT (func)                +126.88 ps  +112.38 ps  func TT
worst hold at TT (func)                 +16.37 ps   +21.00 ps   func TT
leakage at TT, workload activity        2.2207 mW   2.1567 mW   func TT
======================================  ==========  ==========  ==========

The SS and FF columns are for 5,661 swaps and the TT column for 5,662 (see
below). The "before" figures repeat signoff-10's to 0.01 ps and its leakage
of 2.221 mW. Of that leakage, 2.06 mW is the sixteen banks' typical-only view,
so the step can reach only the standard cells' 0.16 mW, and it saved
0.064 mW, 2.9% of the block's leakage. These are estimates, like every power
figure of the block.

::

   leakage: 44 SLVT cells kept, below_margin
   leakage: 8 SLVT cells kept, port
   leakage: 9 SLVT cells kept, keep
   leakage: 117 SLVT cells kept, clock
   leakage: 7972 SLVT cells above the setup margin
   leakage: 7972 of 7972 tried, 6060 swapped, 938 s
   leakage: func TT before: power 52.849 mW, of it leakage 2.2207 mW (activity .../activity.tcl)
   leakage: func TT after: power 52.751 mW, of it leakage 2.1567 mW (activity .../activity.tcl)
   leakage: func FF after: worst setup 162.59 ps, worst hold 11.76 ps, slew slack 31.1 ps (0 over), ...
   leakage: func FF after: 2489 of 76672 standard cells on SLVT masters (_SL) = 3.25%

The activity is sign-off's annotation of the workload, read by the pass as
sign-off reads it. The pass's total power takes the banks' Liberty view, not
sign-off's 1.5 mW a bank, so only its leakage compares with sign-off's.

What went wrong on the way
--------------------------

The choosing pass swapped 6,060 cells (4,522 to RVT, 1,538 to LVT) and then
read a worst setup slack of -794.86 ps. Its own path report in the same
session gave +18.10 ps, and a fresh session with the same swaps gave +18.10
ps as well. The timer's worst slack is stale after the pass's 12,000 or so
trial swaps and undos, so the choosing pass now only writes its list and a
check pass at SS judges it. The changed choosing pass has not been run.

The check pass at FF then found hold at 11.56 ps, 0.20 ps below the input,
with no swapped cell on the failing path. Dropping the 398 swapped registers
did not change it. Undoing also the swapped cells on the path's nets found
one (``wire20788``, a BUFx3 on a net of the path) and brought hold back to
11.76 ps. A twin's input capacitance moves the delay of the path's driver,
which the choosing pass watches only at SS. The registers stay out of the
step for now (a register's clock pin is a load of the tree), but that
exclusion came from the attempt above, and the choosing pass has not been run
with it. The list that was checked is the first pass's list without its
registers, so a new choosing pass will pick a somewhat different set.

Not checked
-----------

- The TT pass took 5,662 swaps, one more than the list that passed at FF and
  SS. The written database holds the 5,661, and was written by the SS pass.
- No pass ran in shift mode. Shift has 188 ps of setup at SS, and its hold
  paths are the functional mode's, but neither was timed after the swaps.
- Sign-off's timing check did not run on the result. The committed
  ``signoff/rmp.toml`` names the database by a fixed path under ``build/``, so
  no option points it elsewhere. It can be run unchanged from a copy of the
  committed tree whose ``build/flow/results/asap7/rmp/eco/6_final.odb`` is the
  new database, which was prepared but not run for lack of time.
- No GDS was streamed, and neither the placed-design check nor the router's
  check was run on the new database.
- A new set of Vt layers is a new base, not a metal-only change, and the respin
  would have to be built again on it.

The step's checks stop it on planted faults (``tests/cases/leakage_recovery_bad.sh``):
every SLVT cell on RVT with no undo (setup -443.75 ps, 8 slew violations),
a swap to a twin of another size, and a missing swap list, while an empty
list passes: 4 passed, 0 failed. That run used the step before its last
two changes (the undo of a path's nets and the clock-net rule), which the four
cases do not reach.
