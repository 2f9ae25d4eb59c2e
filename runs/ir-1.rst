Static drop against the top's bump grid
=======================================

Sign-off's ir check on the routed base of release 1.0 (the ECO database),
run once for each assumed bump grid with
``signoff run signoff/ir_trial_NAME.toml --only ir --out build/irtrials/NAME -j 1``,
at most four runs at a time on a machine shared with other work. Each trial
was a copy of signoff/rmp.toml whose [power] sources came from
``scripts/power_sources.py`` at commit 4949c8e for one pitch and one offset.
The copies were deleted afterwards. The release's own grid was run on
signoff/rmp.toml itself with ``-j 2``. A trial took 9 to 13 minutes, of
which the ir check itself took 548 to 754 s (405 s alone with two jobs).

Cause
-----

``scripts/power_sources.py`` derived the bump pitch from the die (126.360 /
5 = 202.176 / 8 = 25.272 um) and stopped on any other grid. Sign-off had
therefore only seen a grid drawn around this block, with a bump centred on
every 25.272 um cell of the die, and the configuration and the README called
that grid the node top's bumps. The node top lays out its bump grid for the
whole node, not around one copy of the block. The specification also gave
the block the whole 3%, and its budget table added the cell-rail branch
(4 mV) and the bank-pin branch (6 mV) in series, although the two are
parallel.

Fix
---

The pitch and the centre of one VDD bump are now inputs (``--pitch``,
``--vdd-x``, ``--vdd-y``, and ``BUMP_PITCH``, ``BUMP_VDD_X`` and
``BUMP_VDD_Y`` in ``make power-sources``). The script lays a square grid over
the die with VDD and VSS alternating in both directions and keeps the bumps
whose 12 um pad lies wholly on the die. Each pad is fed as before, at 1 um
steps along the M9 straps of its net under it. At its defaults (25.272 um,
VDD at (12.636, 12.636) um) the script writes sources equal, byte for byte,
to the release's (compared with ``cmp``).

A grid that leaves a rail without a bump stops the script with exit status 1
and writes no file. This was seen once on the floorplan with a 130 um pitch
centred on the die:

::

   power_sources: VDD bump at (63.180, 101.088), 2 straps, 24 points
   power_sources: no VSS bump lies wholly on the die at a pitch of 130.000 um with a VDD bump at (63.180, 101.088)

A pitch below the pad stops it too (``a pitch of 10.0 um is below the 12 um
pad``).

Results
-------

The workload's power is the release's (76.96 mW at TT). Every figure is an
estimate, because the banks' power rests on their typical-only model. The
drops are sign-off's items ``drop/VDD`` and ``drop/VSS``. The last column is
the largest drop on either net at the 16 bank instances, read from
ir/VDD.voltage.csv and ir/VSS.voltage.csv of each run.

=========  ================  =========  ===============  ===============  =========
pitch, um  VDD bump at, um   bumps,     VDD drop         VSS drop         bank pin,
                             VDD/VSS                                      worst
=========  ================  =========  ===============  ===============  =========
25.272     (0.000, 0.000)    14 / 14    0.68% 4.76 mV    0.78% 5.49 mV    2.7 mV
25.272     (0.000, 12.636)   16 / 16    0.68% 4.74 mV    0.68% 4.74 mV    2.6 mV
25.272     (6.318, 6.318)    20 / 20    0.62% 4.37 mV    0.79% 5.51 mV    2.7 mV
25.272     (12.636, 0.000)   17 / 18    0.63% 4.43 mV    0.63% 4.42 mV    2.5 mV
25.272     (12.636, 12.636)  20 / 20    0.62% 4.34 mV    0.74% 5.16 mV    2.4 mV
25.272     (19.400, 19.400)  14 / 14    0.77% 5.42 mV    0.78% 5.46 mV    3.0 mV
25.272     (44.672, 19.400)  14 / 14    0.81% 5.70 mV    0.74% 5.21 mV    3.0 mV
31.590     (25.700, 6.700)   9 / 9      1.14% 7.95 mV    1.03% 7.20 mV    5.5 mV
31.590     (57.290, 6.700)   9 / 9      1.14% 7.96 mV    1.05% 7.38 mV    5.5 mV
37.908     (0.000, 0.000)    8 / 7      1.00% 6.98 mV    1.19% 8.32 mV    5.5 mV
37.908     (0.000, 18.954)   7 / 8      0.99% 6.92 mV    0.99% 6.90 mV    5.3 mV
37.908     (6.700, 6.700)    8 / 7      1.46% 10.2 mV    1.53% 10.7 mV    8.3 mV
37.908     (9.477, 9.477)    8 / 7      1.37% 9.56 mV    1.43% 10.0 mV    7.6 mV
37.908     (9.477, 28.431)   8 / 7      1.28% 8.96 mV    1.51% 10.6 mV    7.4 mV
37.908     (18.954, 0.000)   7 / 8      1.34% 9.35 mV    1.10% 7.68 mV    6.2 mV
37.908     (18.954, 18.954)  8 / 7      1.06% 7.43 mV    1.17% 8.21 mV    5.5 mV
37.908     (28.431, 9.477)   8 / 7      1.08% 7.59 mV    0.90% 6.31 mV    5.5 mV
37.908     (28.431, 28.431)  8 / 7      1.04% 7.26 mV    1.20% 8.37 mV    5.3 mV
37.908     (44.608, 6.700)   7 / 8      1.51% 10.6 mV    1.49% 10.4 mV    8.1 mV
50.544     (0.000, 0.000)    3 / 3      2.20% 15.4 mV    2.46% 17.2 mV    14.4 mV
50.544     (0.000, 25.272)   4 / 4      1.93% 13.5 mV    1.77% 12.4 mV    10.5 mV
50.544     (25.272, 0.000)   3 / 3      2.28% 16.0 mV    3.01% 21.1 mV    18.4 mV
50.544     (25.272, 25.272)  4 / 4      2.28% 16.0 mV    2.14% 15.0 mV    13.2 mV
=========  ================  =========  ===============  ===============  =========

The release's grid (VDD at (12.636, 12.636) um) repeated signoff-9's figures
exactly: 0.62043% (4.34 mV) on VDD and 0.73671% (5.16 mV) on VSS.

The worst pin is always a cell rail, mostly that of a clock buffer, and the
bank pins drop about half as much. The drop grows with the pitch far more
than with the offset. At one pitch it is largest where a strip along the
die's edges is left without a bump, because the next column or
row of pads would not fit wholly on the die. The offsets (6.7, 6.7) and
(44.608, 6.7) at 37.908 um were chosen for that reason (three columns and
five rows, the widest strips), and so were (19.4, 19.4) and (44.672, 19.4)
at 25.272 um. At 50.544 um the VSS drop at (25.272, 0) broke even the whole
3% limit, and sign-off failed there:

::

   FAIL  ir           1 of 2 items passed, 754 s

Choice
------

The 3% is split evenly: 1.5% (10.5 mV) for the block, from the bump pads
to the cell and bank pins, and 1.5% for the top's package, bumps and network
up to the pads. The top's part carries the current of all eight copies and is
not designed yet, while the block's grid does not change in this release and
its drop is measured here. The worst series path, bump, M9, M8 and M5 and
then the larger of the two parallel branches, is budgeted against the 10.5 mV
in the specification's power grid section.

Within 1.5%, the largest pitch at which every offset tried passes is the
nominal 25.272 um (worst 0.81%, 5.70 mV). At 37.908 um three of ten offsets
exceed the share (up to 1.53%, 10.7 mV), and at 50.544 um all four do. The
two offsets at 31.590 um (1.25 times) gave 1.14%, but two offsets are too few
to rely on. Both configurations now feed the grid at 25.272 um with a VDD
bump at (44.672, 19.4) um, the worst offset found at that pitch.

The chosen configuration was then run as committed at a023e77 with
``signoff run signoff/rmp.toml --only ir -j 4``, and it repeated the trial's
figures at that offset:

::

   PASS  ir           2 of 2 items passed, 402 s
         note: static, with ideal supplies: VDD at the 336 points of power.sources; VSS at the 336 points of power.sources
   drop/VDD  0.81371 % (at most 3), 5.7 mV at clkbuf_leaf_38_clock_tap_5_1_0_out (105.894, 49.95)
   drop/VSS  0.74471 % (at most 3), 5.21 mV at u_node_stage.req_addr[217]$_DFF_P_ (122.769, 51.3)

=====================  ===========================  ===========================
figure                 release 1.0 (signoff-9)      chosen grid (ir-1)
=====================  ===========================  ===========================
bump grid              25.272 um, VDD at (12.636,   25.272 um, VDD at (44.672,
                       12.636) um, 20 + 20 bumps    19.4) um, 14 + 14 bumps
static drop VDD        0.62%, 4.34 mV               0.81%, 5.70 mV
static drop VSS        0.74%, 5.16 mV               0.74%, 5.21 mV
limit                  3% for the block             1.5% for the block
=====================  ===========================  ===========================

What was not run
----------------

Only the ir check ran, with the activity and power steps it needs, so each
run ends SIGNOFF PARTIAL. No full sign-off was run on the new sources. The
respin's configuration got the same sources, but its ir check was not run,
because this build folder holds no respin database.

The offsets are a sample (7, 2, 10 and 4 at the four pitches), so the worst
offset found is not proven to be the worst one. No pitch between 25.272 and
37.908 um other than 31.590 um was tried, and that one at two offsets only.
Sign-off's ir limit stays at the locked 3%. The block's 1.5% is read from
its figures, not judged by sign-off.

``make power-sources`` was not run, because its floorplan prerequisite calls
the flow. The script was run by hand with the target's arguments on the
copied floorplan, and the quick analysis (``make ir-quick``) was not rerun
on the new grid. The segment budgets in the specification are allocations.
Only the totals at the cell rails and at the bank pins were measured.
