Release 1.1 clock tree of the flow routed, measured before the ECO stage (route-5)
=================================================================================

The clock tree of the present flow (attempt G2 of cts-9: scan chains ordered
by clock net, register gates chosen again after the balance, regions balanced
with the corrections of ``flow/clock_corrections.tsv``) routed in build/flow
on 8 threads with ``make finish``. The placement and the tree are those of
cts-9's G2 build: its ``4_cts`` results, reports and scan-chain file were
copied into build/flow, whose synthesis, floorplan and placement were the same
files byte for byte, and the stage stamps recorded again, since the tree's
scripts have changed since then in comments only (``register_gates_trim.tcl``,
checked by comparing the files with comment lines left out). So the routed
database is the build of commit b8f3361's flow. This is attempt 2 of the
clock tree on the extraction, after route-4 (attempt E).

.. image:: route-5.png

Stages
------

::

   clock tree (cts-9, G2)   25:03   1.8 GB
   global route             40:32   2.8 GB   (route-4: 15:51)
   detailed route           47:56   26.2 GB  violations 22,391 in iteration 0, then 0
   final report and GDS      3:34

The global route took longer than route-4's because of its hold repair at
the slow and fast corners: 1,149 buffers and +1.1% area, ending at 15.0 ps
(route-4: 1,386 and +0.8%); its setup repair ended at +20.0 ps. No layer
overflowed. The ECO stage's session then read setup -0.60 ps and hold
-12.94 ps on the flow's extraction (route-4: -10.85 and -12.34).

Clock wires by layer
--------------------

``make clock-layers`` on the routed database, and the split of its clock nets
by what they drive (the same one-off ``openroad -python`` split as route-4,
not committed)::

   trunk nets    1,316 um   M4 31.4%  M5 65.6%   (route-4: 97.6% on M4/M5)
   region nets  19,243 um   M2 30.8%  M3 41.5%  M4 13.9%  M5 13.2%
   nets above the leaves   6,337 um   M4 41.7%  M5 52.7%
   leaf nets               8,405 um   M2 41.8%  M3 56.5%
   register gate nets      5,818 um   M2 40.1%  M3 51.6%  M4 6.1%

Clock arrival on the extraction
-------------------------------

``make clock-extract`` and ``make clock-regions`` on the routed database
(functional SDC, one corner a session; the kit has one rule set, so one SPEF
serves the three corners):

======  ==========  ===============  ============  ===============
corner  registers   spread           region means  widest region
======  ==========  ===============  ============  ===============
SS      10,456      60.7 ps          23.0 ps       47.3 ps (0,2,1)
TT      10,456      49.3 ps          28.8 ps       33.8 ps (0,2,1)
FF      10,456      48.7 ps          31.0 ps       29.8 ps (0,0,1)
======  ==========  ===============  ============  ===============

Goals 40, 30 and 25 ps; route-4 (attempt E) read 87.4, 69.2 and 60.3 ps and
release 1.0.1 65.8, 59.2 and 55.3 ps (clock-1). The prediction of cts-9 for
G2 was 47.7, 35.4 and 29.3 ps. The mean register arrival at SS is 411.0 ps
(route-4: 374.6 ps). Each region's minimum, mean, maximum and spread (ps):

::

   region   SS min   mean    max  sprd | TT min   mean    max  sprd | FF min   mean    max  sprd
   0,0,0    389.4  403.3  416.5  27.0 |  293.4  304.3  315.0  21.6 |  239.0  248.5  258.3  19.3
   0,0,1    379.1  402.3  421.6  42.5 |  288.8  303.1  320.9  32.2 |  234.1  247.2  263.9  29.8
   0,1,0    391.3  401.7  412.4  21.1 |  290.5  301.3  309.7  19.2 |  234.3  244.9  252.3  18.0
   0,1,1    391.9  402.4  408.1  16.2 |  296.1  303.3  308.5  12.4 |  242.0  247.8  252.9  11.0
   0,1,2    386.1  402.3  415.2  29.0 |  294.7  305.2  316.2  21.5 |  241.7  250.4  260.2  18.6
   0,1,3    393.6  402.8  412.0  18.4 |  297.2  305.1  311.6  14.4 |  242.5  249.6  256.4  13.9
   0,2,0    405.1  415.0  439.8  34.7 |  310.3  316.2  334.7  24.4 |  254.3  260.6  275.4  21.1
   0,2,1    388.5  412.6  435.8  47.3 |  296.9  313.4  330.8  33.8 |  245.1  257.5  271.7  26.6
   0,3,0    411.9  414.5  417.6   5.7 |  317.6  320.2  322.9   5.3 |  263.0  265.5  268.1   5.1
   1,0,0    386.7  401.7  412.7  26.0 |  291.3  305.7  314.3  23.0 |  237.5  251.3  258.5  21.0
   1,1,0    383.8  406.2  420.5  36.8 |  290.7  308.1  319.1  28.4 |  238.5  253.2  262.5  24.0
   1,2,0    403.3  413.9  433.9  30.5 |  308.8  316.2  330.8  21.9 |  255.5  261.1  272.9  17.4
   1,3,0    412.0  415.2  417.9   5.9 |  317.2  320.0  322.5   5.2 |  262.7  265.5  267.8   5.2
   2,0,0    395.7  403.1  411.7  16.0 |  300.4  307.5  315.0  14.6 |  245.3  253.2  260.5  15.2
   2,1,0    395.4  405.3  425.3  29.9 |  302.5  311.2  329.4  26.9 |  249.7  258.1  275.8  26.1
   2,2,0    411.3  414.6  418.7   7.4 |  318.6  321.7  325.7   7.1 |  265.1  268.3  272.4   7.3
   2,3,0    412.0  414.9  418.8   6.7 |  318.0  320.7  324.0   5.9 |  263.9  266.5  269.6   5.7
   3,0,0    405.0  421.0  437.5  32.5 |  314.5  325.5  338.0  23.6 |  262.2  270.6  281.2  19.0
   3,1,0    419.3  424.7  431.6  12.3 |  324.5  330.1  336.9  12.4 |  270.2  275.9  282.8  12.6
   3,2,0    410.9  415.9  419.8   8.9 |  314.9  319.1  323.0   8.1 |  260.0  263.9  267.9   7.9
   3,3,0    415.2  418.3  422.4   7.2 |  320.2  323.0  326.4   6.2 |  265.4  268.1  271.3   5.9
   4,0,0    420.9  422.8  424.1   3.2 |  325.4  327.2  328.5   3.1 |  269.8  271.7  273.0   3.1
   4,1,0    402.6  405.1  408.8   6.2 |  305.6  307.9  310.9   5.3 |  250.7  252.8  255.5   4.8
   4,2,0    410.2  413.1  416.8   6.6 |  312.6  315.4  318.5   5.9 |  257.0  259.8  262.5   5.5
   4,3,0    413.4  417.0  421.0   7.6 |  317.9  321.2  324.9   6.9 |  263.1  266.3  269.8   6.7
   5,0,0    413.8  416.5  418.5   4.7 |  319.0  321.4  323.2   4.2 |  264.3  266.8  268.5   4.2
   5,1,0    407.3  409.9  411.8   4.4 |  312.4  314.9  316.9   4.5 |  258.3  260.7  263.1   4.8
   5,1,1    407.9  412.2  418.0  10.1 |  313.7  317.8  323.1   9.4 |  259.0  263.5  268.6   9.7
   5,2,0    407.4  414.2  421.6  14.2 |  312.2  318.8  325.8  13.6 |  258.3  265.0  271.6  13.3
   5,3,0    412.8  415.9  418.6   5.8 |  318.2  320.7  322.8   4.6 |  264.0  266.3  268.1   4.2

Why the prediction missed
-------------------------

Two causes, read from the tables of cts-9's G2 estimate, this extraction and a
one-off per-net probe (``openroad``, not committed: mean arrival of the
registers on each clock net that drives registers, on the estimate of
``4_cts.odb`` and on this extraction at SS).

1. The regions' offsets do not carry from one routed tree to the next. G2 was
   balanced so that estimate plus route-4's correction was 396.9 to 401.4 ps
   in every region. On the extraction the regions lie 3.6 to 24.5 ps above
   that prediction at SS (3.2 to 22.6 at TT, 3.2 to 21.5 at FF): the
   west and south regions (0,0,x, 0,1,x, 1,0,0, 2,0,0, 2,1,0, 4,1,0) 4 to
   7 ps, the east and north ones 12 to 24 ps. The trunk shows where: from the
   centre buffer's output to the delay buffers' inputs the estimate gives
   73 ps on every branch, the extraction 87 to 108 ps, differing by up to
   21 ps between branches. The routed trunk wires, not the buffers, carry the
   difference, and they differ between trees.
2. Within a region the arrivals moved together: on every clock net that
   drives registers, extracted less estimated arrival is the same to within a
   few picoseconds across one region, for gate nets and leaf nets alike
   (regions' means of that difference: gates 7.5 ps, leaves 16.8 ps, from
   the regions that they lie in). So the widest regions on the extraction
   were as wide on the estimate (0,2,1: 47.4 ps estimated, 47.3 extracted;
   0,0,1: 34.6 and 42.5), where the register gates' groups arrive later than
   the region's leaves (0,2,1: gates' registers 413.7 ps, leaves' 389.1 ps on
   the estimate). The gate trim of cts-9 does not close that.

So this attempt misses the goals at every corner, by 20.7, 19.3 and 23.7 ps.
A third attempt would have to judge the trunk on a routed or globally routed
trunk rather than on a correction from another tree, and balance the gated
groups within their regions on the estimate first.
