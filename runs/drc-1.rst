DRC on further window draws
===========================

Sign-off's drc check runs the kit's deck on 55 of the die's 273 windows of
about 10 um (13 columns by 21 rows), drawn by its seed, so one run checks a
fifth of the die. To widen that, the check was run with four further seeds on
each revision, each run with its own ``--out``:

::

   signoff run signoff/rmp.toml --only drc --seed N --out build/signoff/drc-base-sN -j 2
   signoff run signoff/rmp_respin.toml --only drc --seed N --out build/signoff/drc-respin-sN -j 2

for N = 21, 22, 23 and 24. The base is release 1.0's signed-off GDS (a copy of
signoff-9's ECO results, which release 1.0.1 rebuilt to the same layout). The
respin is respin-6's, built by the same route as release 1.0.1's.
``scripts/drc_windows.py`` then placed every window file of each run on the
grid, from the extent of its vias, and counted the windows covered. It stops
on a folder without window files and on a window that fits no grid cell; it
was seen stopping on an empty folder.

Results
-------

Every run passed. The markers in the 17 rule classes that stock blocks break
too are counted by sign-off and not judged.

========  ========  ==========  ==============  =========================
revision  draw      result      stock markers   windows new / covered
========  ========  ==========  ==============  =========================
base      default   pass        29,100 (s-9)    55 / 55 (20.1%)
base      seed 21   pass        29,238          37 / 92 (33.7%)
base      seed 22   pass        29,017          28 / 120 (44.0%)
base      seed 23   pass        31,715          26 / 146 (53.5%)
base      seed 24   pass        31,500          20 / 166 (60.8%)
respin    seed 21   pass        29,248          55 / 55 (20.1%)
respin    seed 22   pass        29,026          40 / 95 (34.8%)
respin    seed 23   pass        31,727          33 / 128 (46.9%)
respin    seed 24   pass        31,509          22 / 150 (54.9%)
respin    default   pass        see signoff-10  16 / 166 (60.8%)
========  ========  ==========  ==============  =========================

A seed draws the same windows on both revisions, and the default draw is the
one that every sign-off run uses. The five draws of each revision checked 166
of the 273 windows, 60.8% of the die, and left these unchecked (``.``):

::

   row 20 ...#....####.
   row 19 ...#.####.###
   row 18 ....#########
   row 17 ...#######.#.
   row 16 ..#####..###.
   row 15 ####.#.#.#.##
   row 14 ##...#...#.##
   row 13 .###.....####
   row 12 #.##.#.#...##
   row 11 ##.###.#...#.
   row 10 #####.##.#.##
   row  9 ####.#.###.##
   row  8 ##.#.#..#..##
   row  7 .##....#..###
   row  6 ##.#.#.....##
   row  5 ####.###...#.
   row  4 ##.#.#.#.#.##
   row  3 ##..#####.###
   row  2 ##.##########
   row  1 ##########.##
   row  0 .....#..#.#..

The respin changes metal only along its 123 rerouted nets (respin-6). Their
wires, widened as in the picture of respin-6, touch 75 windows, and 50 of
them were among those checked.

Not checked: the 107 windows that no draw reached, 25 of them holding wires
of the respin's rerouted nets. The deck was not run on the whole die.
