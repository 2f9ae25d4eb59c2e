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

These draws left 107 windows unchecked, 25 of them holding wires of the
respin's rerouted nets.

On the build of release 1.0.1
-----------------------------

On signoff-10's build, the respin's draws were run again, and eight more were
added for the windows of the changed wires (``--only drc --seed N``, each
with its own ``--out``, four at a time at ``-j 3``, about 10 minutes each).
``scripts/drc_windows.py --changed`` took the changed wires from the boxes
file of signoff-10's picture (``scripts/layout_boxes.py``). It stops on a
boxes file without changed wires, and was seen stopping on one.

========  ========  ==============  =========================
draw      result    stock markers   windows new / covered
========  ========  ==============  =========================
seed 21   pass      29,248          55 / 55 (20.1%)
seed 22   pass      29,026          40 / 95 (34.8%)
seed 23   pass      31,727          33 / 128 (46.9%)
seed 24   pass      31,509          22 / 150 (54.9%)
default   pass      29,110 (s-10)   16 / 166 (60.8%)
seed 25   pass      28,870          7 / 173 (63.4%)
seed 26   pass      30,369          10 / 183 (67.0%)
seed 27   pass      32,762          10 / 193 (70.7%)
seed 28   pass      28,685          7 / 200 (73.3%)
seed 29   pass      28,020          6 / 206 (75.5%)
seed 30   pass      29,510          2 / 208 (76.2%)
seed 31   pass      30,138          3 / 211 (77.3%)
seed 32   pass      30,740          6 / 217 (79.5%)
========  ========  ==============  =========================

Seeds 21 to 24 repeated their runs on respin-6 marker for marker. The
thirteen draws checked 217 of the 273 windows (79.5%), and 69 of the 75
windows that the changed wires touch. In the map, ``x`` marks a window with
changed wires that no draw checked:

::

   row 20 ...#.#######.
   row 19 ..###########
   row 18 ...##########
   row 17 ...##########
   row 16 ..###########
   row 15 ####.#x#.#.##
   row 14 ####.#x#.#.##
   row 13 ####.#x#.####
   row 12 #.##.#.#..###
   row 11 ######.###.##
   row 10 #############
   row  9 ####.#.######
   row  8 ######.##x###
   row  7 ######.#.####
   row  6 ####.#...xx##
   row  5 ####.###.#.##
   row  4 ##.#.#.#.#.##
   row  3 #############
   row  2 #############
   row  1 #############
   row  0 ######..#.###

Not checked: 56 windows of the respin, 6 of them with changed wires, and 107
windows of the base, whose draws were not repeated on this build. The deck
was not run on the whole die.

