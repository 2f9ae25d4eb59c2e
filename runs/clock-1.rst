Register clock spread on the extraction
=======================================

The clock report of signoff-9 measured a register spread of 65.8, 59.2 and
55.3 ps at SS, TT and FF on the extraction of the signed-off base, against the
tree's goals of 40, 30 and 25 ps. This run splits that spread by balance region
and traces it to the flow's steps. Nothing was rebuilt: every report reads
release 1.0's build of signoff-9, with the scripts of commit 6d2fb3a, one
corner per session and at most four threads.

- ``make clock-regions`` on the signed-off database (after the ECO stage)
  with sign-off's SPEF files, and on the routed base before the ECO stage with
  its own extraction (``make clock-extract``). That extraction sets the kit's
  via resistances as sign-off does. On the signed-off database it reproduces
  sign-off's SPEF byte for byte, apart from the date line.
- ``make clock-regions-estimate`` on the signed-off database and on the
  clock-tree database (``4_cts.odb``), on placement estimates with clock wires
  on M5, as the tree was built.
- ``make clock-layers`` on the routed base against the signed-off database.

A region is the set of registers below one tap. Its spread is its own maximum
minus its minimum. The split gives the spread of the 30 region means and the
widest region. The clock report of signoff-9 read the flow's SPEF of the
signed-off database. On sign-off's SPEF files the region report counts the
same 10,359 ``clk`` registers and repeats that report's minimum, mean and
maximum at every corner.

Cause
-----

Most of the spread lies between regions, and it comes from the trunk. On the
extraction the region means spread 58.4, 52.6 and 49.1 ps. The north taps
arrive late and the south taps early, because the centre buffer's net reaches
the two north quadrant buffers 22 to 29 ps after the south ones at SS. On
placement estimates the same net reaches all four within 0.4 ps:

::

   clock_regions: trunk clock_north_east, input and output 147.7 and 193.5 ps   (extraction, SS)
   clock_regions: trunk clock_north_west, input and output 153.3 and 203.7 ps
   clock_regions: trunk clock_south_east, input and output 125.2 and 169.1 ps
   clock_regions: trunk clock_south_west, input and output 124.4 and 166.8 ps
   clock_regions: trunk clock_north_east, input and output 136.5 and 178.4 ps   (estimate, SS)
   clock_regions: trunk clock_north_west, input and output 136.8 and 180.6 ps
   clock_regions: trunk clock_south_east, input and output 136.4 and 181.8 ps
   clock_regions: trunk clock_south_west, input and output 136.6 and 182.6 ps

The router gives clock nets no layer range, so the centre net was routed like
any signal net. Its south branch runs on M7 and M6. Its north branch climbs
46.8 um on M3 along x = 66.9 um towards the north-east quadrant buffer, and
from its top the wire to the north-west buffer turns north to y = 160.2 um on
M7, M6 and M4 before coming back down on M5. The region trees fare the same
way: 74.0% of their wire is on M2 and M3, the busiest layers of the global
route (37.5% and 44.4% used), whereas the tree was sized and balanced with
every clock wire on M5:

====================  =========  =========  =========  =========  =========  =========  =========
wire, um              M2         M3         M4         M5         M6         M7         total
====================  =========  =========  =========  =========  =========  =========  =========
trunk nets (12)       3.5        55.1       196.9      499.2      205.8      159.9      1,120.4
region nets (1,066)   5,712.8    6,822.7    2,086.0    2,201.4    101.2      16.1       16,940.2
signal nets           91,410.1   188,903.5  84,936.9   60,360.9   50,755.3   12,422.1   488,788.8
====================  =========  =========  =========  =========  =========  =========  =========

The balance did not reach its tolerance either. It ends its rounds once the
gap to the latest region is less than one delay buffer (26 ps here), and the
tap sizing that follows left 26 taps between 7.2 and 25.9 ps from the latest
in the clock-tree run of this build:

::

   clock_balance: round 2, region means 328.6 to 354.5 ps, 26.1 ps a buffer
   clock_balance: 4 delay buffers ahead of the region taps
   clock_balance: clock_tap_4_0_0 as BUFx12_ASAP7_75t_L, 25.9 ps from the latest
   clock_balance: 26 taps trimmed

So even the flow's own estimate has the region means 25.9 ps apart at SS. The
extraction then moves the north regions later and the south ones earlier, and
the gap more than doubles.

Within the regions the spread is small except in region 3,2,0, where one
register (``u_return_in.reply_data[74]``) hangs on a second-level net of the
region tree, one buffer above the other 226. It arrives 39.3 ps ahead of its
region's mean at SS. The clock-tree database shows it on the estimate too, so
it dates from the clock-tree stage. The next widest region spreads 13.3 ps at
SS. The extremes of the whole spread are in regions 4,0,0 (earliest) and 2,2,0
(latest), so this register does not set the total.

The ECO stage is not the cause. Its full reroute changed the wires of 880 of
the 1,078 clock nets (6 of the 12 trunk nets), but the clock wire length went
from 18,080.8 to 18,060.6 um with every layer's share within 0.1 point, the
centre net kept its course (the same layers, its segments within 0.2 um), no
region figure moved by more than 2.5 ps, and the spread moved by at most
0.3 ps.

=============================  ==================  ==================  ==================
figure (SS / TT / FF, ps)      before the ECO      after the ECO       estimate, M5 wires
=============================  ==================  ==================  ==================
register spread                66.1 / 59.4 / 55.5  65.8 / 59.2 / 55.3  60.9 / 45.5 / 37.2
spread of the region means     58.9 / 52.9 / 49.4  58.4 / 52.6 / 49.1  25.9 / 20.2 / 17.4
widest region (3,2,0)          43.9 / 33.6 / 27.9  43.7 / 33.5 / 27.8  41.2 / 31.2 / 25.7
register mean                  332.7 / 252.3 /     332.5 / 252.1 /     333.7 / 252.2 /
                               207.0               206.9               206.6
=============================  ==================  ==================  ==================

The estimate on the clock-tree database gives the same summary, and its region
figures differ from the signed-off database's by at most 0.1 ps. The cts-5 and
cts-6 figures (24.8 and 30.6 ps at SS) came from earlier placements and were
not repeated on this build.

The repair belongs to the next base build. The clock nets need a layer range
of their own that matches the layer the tree is built on, and the balance has
to close gaps smaller than one delay buffer. Both change the routed design, so
neither is part of release 1.0.1.

Regions before and after the ECO stage
--------------------------------------

Tap input is the arrival at the tap's input after the ECO stage. Regions are
named by column (west to east), band (south to north) and part.

SS, arrivals in ps:

======  =========  =========  ==========  ===========  ==========  =========  ==========  =========
region  registers  tap input  min before  mean before  max before  min after  mean after  max after
======  =========  =========  ==========  ===========  ==========  =========  ==========  =========
0,0,0   377        179.7      313.8       315.3        316.8       311.3      313.2       314.8
0,0,1   377        178.9      309.8       312.6        315.5       307.9      310.8       314.0
0,1,0   332        177.0      312.9       315.5        319.0       311.6      313.9       317.0
0,1,1   332        178.1      316.1       320.4        327.0       314.7      318.8       325.3
0,1,2   332        179.3      315.1       317.6        320.7       313.4      316.1       319.1
0,1,3   332        179.9      315.1       317.4        319.3       313.6      315.9       317.9
0,2,0   598        210.7      347.3       350.6        353.3       347.0      350.4       353.1
0,2,1   599        208.9      345.4       347.8        350.4       345.6      347.9       350.6
1,0,0   286        179.7      315.0       317.4        320.0       315.4      317.6       319.7
1,1,0   257        173.8      319.1       326.0        331.8       319.6      326.2       331.8
1,2,0   259        208.5      352.6       356.5        359.7       352.9      356.7       361.0
1,3,0   463        214.2      352.2       356.1        360.9       352.6      356.4       361.2
2,0,0   255        182.8      316.8       318.7        321.1       317.1      319.2       321.7
2,1,0   194        229.4      345.6       348.7        352.9       345.7      349.0       353.1
2,2,0   225        217.8      363.8       365.9        369.9       363.1      365.4       369.7
2,3,0   488        216.0      356.9       360.8        364.5       357.5      361.1       365.1
3,0,0   245        212.6      332.2       335.1        338.6       331.6      335.0       338.2
3,1,0   216        175.4      328.8       331.5        334.2       328.9      331.6       334.0
3,2,0   227        201.3      305.8       345.1        349.7       306.2      345.5       349.9
3,3,0   442        202.1      335.8       339.2        342.3       336.2      339.8       343.0
4,0,0   416        175.2      303.8       307.0        309.2       303.9      307.0       309.1
4,1,0   241        174.1      317.9       323.1        331.5       317.5      322.5       330.8
4,2,0   177        237.7      354.6       357.9        361.3       356.0      359.1       362.3
4,3,0   263        201.5      339.0       341.7        343.6       339.5      342.3       344.6
5,0,0   318        178.4      309.2       311.6        314.7       309.4      311.8       314.7
5,0,1   319        177.8      309.9       312.2        314.0       310.1      312.2       313.9
5,1,0   502        176.7      309.6       312.1        314.0       309.6      312.0       314.0
5,1,1   503        178.2      311.2       315.2        317.9       311.2      315.1       317.7
5,2,0   536        201.5      345.6       348.0        350.3       346.2      349.0       351.7
5,3,0   248        238.3      358.1       360.8        364.0       358.7      361.4       364.7
======  =========  =========  ==========  ===========  ==========  =========  ==========  =========

TT, arrivals in ps:

======  =========  =========  ==========  ===========  ==========  =========  ==========  =========
region  registers  tap input  min before  mean before  max before  min after  mean after  max after
======  =========  =========  ==========  ===========  ==========  =========  ==========  =========
0,0,0   377        136.5      236.0       237.5        238.9       233.9      235.7       237.2
0,0,1   377        135.8      232.9       235.4        238.4       231.1      233.8       237.0
0,1,0   332        133.8      234.0       236.2        239.4       232.8      234.8       237.6
0,1,1   332        134.9      236.6       240.2        246.5       235.4      238.9       245.2
0,1,2   332        136.2      236.1       238.8        241.8       234.8      237.4       240.4
0,1,3   332        136.8      236.4       238.8        240.7       235.1      237.4       239.4
0,2,0   598        166.0      266.2       269.4        271.9       266.0      269.2       271.8
0,2,1   599        164.3      264.1       266.4        268.8       264.2      266.5       269.1
1,0,0   286        136.5      235.9       237.9        240.2       236.5      238.3       240.1
1,1,0   257        130.6      236.6       242.9        248.8       237.2      243.3       248.9
1,2,0   259        163.8      268.9       272.9        276.2       269.1      273.1       276.8
1,3,0   463        169.1      271.0       274.2        278.0       271.3      274.5       278.3
2,0,0   255        139.6      238.3       239.9        242.0       238.7      240.6       242.8
2,1,0   194        175.3      261.2       263.8        267.2       261.6      264.2       267.6
2,2,0   225        172.7      280.2       282.5        286.3       279.7      282.2       286.2
2,3,0   488        171.0      274.8       278.3        281.4       275.5      278.6       282.0
3,0,0   245        159.6      247.5       250.2        253.1       247.0      250.1       252.8
3,1,0   216        132.3      244.4       247.0        249.6       244.5      247.0       249.4
3,2,0   227        158.0      235.1       264.5        268.7       235.4      264.8       268.9
3,3,0   442        158.7      257.8       260.9        263.6       258.1      261.3       264.1
4,0,0   416        132.2      226.9       229.6        231.4       227.0      229.6       231.4
4,1,0   241        131.1      236.7       240.9        247.2       236.4      240.6       246.7
4,2,0   177        184.5      271.9       274.3        277.1       272.8      275.3       277.9
4,3,0   263        158.2      258.9       261.8        263.7       259.6      262.3       264.7
5,0,0   318        135.2      231.6       233.8        236.8       231.7      234.0       236.8
5,0,1   319        134.6      231.6       234.0        235.9       231.8      234.0       235.8
5,1,0   502        133.5      231.5       233.7        235.3       231.4      233.6       235.4
5,1,1   503        134.9      233.4       236.8        239.1       233.4      236.7       239.1
5,2,0   536        158.1      264.1       266.3        268.4       264.6      267.0       269.4
5,3,0   248        185.6      274.0       276.4        279.2       274.4      276.8       279.8
======  =========  =========  ==========  ===========  ==========  =========  ==========  =========

FF, arrivals in ps:

======  =========  =========  ==========  ===========  ==========  =========  ==========  =========
region  registers  tap input  min before  mean before  max before  min after  mean after  max after
======  =========  =========  ==========  ===========  ==========  =========  ==========  =========
0,0,0   377        112.9      192.4       193.9        195.2       190.4      192.2       193.6
0,0,1   377        112.1      189.7       192.1        195.2       188.1      190.7       194.0
0,1,0   332        110.1      190.3       192.2        195.3       189.1      190.9       193.7
0,1,1   332        111.2      192.1       195.7        201.8       190.8      194.6       200.7
0,1,2   332        112.6      192.3       195.0        198.0       191.0      193.8       196.8
0,1,3   332        113.2      192.5       195.1        197.1       191.4      193.8       195.9
0,2,0   598        140.8      220.4       223.5        226.0       220.2      223.4       225.9
0,2,1   599        139.2      218.0       220.6        222.9       218.2      220.6       223.2
1,0,0   286        112.6      191.9       193.7        195.9       192.5      194.2       195.7
1,1,0   257        106.8      190.0       196.4        202.4       190.7      196.9       202.6
1,2,0   259        138.7      221.7       225.8        229.3       221.9      226.0       229.7
1,3,0   463        143.8      225.1       227.9        231.3       225.5      228.2       231.6
2,0,0   255        115.7      194.2       195.9        197.9       194.7      196.6       198.8
2,1,0   194        144.5      212.9       215.5        218.5       213.4      216.0       218.9
2,2,0   225        147.4      232.6       235.2        238.9       232.2      234.9       238.8
2,3,0   488        145.7      228.1       231.6        234.4       228.8      231.9       235.0
3,0,0   245        129.5      199.5       202.3        205.0       199.0      202.2       204.7
3,1,0   216        108.3      197.2       199.7        202.2       197.2      199.7       202.0
3,2,0   227        133.5      195.1       218.9        223.0       195.4      219.2       223.2
3,3,0   442        134.4      213.3       216.3        219.0       213.6      216.7       219.4
4,0,0   416        108.2      183.4       185.8        187.4       183.5      185.8       187.5
4,1,0   241        107.1      191.0       194.9        200.0       190.8      194.6       199.6
4,2,0   177        154.3      224.3       226.7        229.5       225.3      227.6       230.3
4,3,0   263        133.8      213.7       216.8        218.7       214.5      217.2       219.6
5,0,0   318        111.3      188.1       190.3        193.3       188.2      190.4       193.2
5,0,1   319        110.6      187.6       190.2        192.2       187.9      190.2       192.1
5,1,0   502        109.5      187.1       189.4        191.1       187.1      189.3       191.0
5,1,1   503        111.0      189.1       192.5        194.7       189.2      192.4       194.8
5,2,0   536        133.7      217.9       220.3        222.2       218.4      220.8       223.0
5,3,0   248        155.6      226.1       228.5        231.3       226.4      228.9       231.8
======  =========  =========  ==========  ===========  ==========  =========  ==========  =========

Port-register latency, base against respin
------------------------------------------

Sign-off judges the port budgets and their skew at the port registers.
``make port-latency`` finds, for every port group with a budget in the
functional mode of the sign-off configuration, the first registers after the
group's inputs and the last registers before its outputs (banks left out), and
gives their clock arrival at SS, TT and FF, one corner per session.
``make port-latency-compare`` then sets the respin's table against the base's.
It ran on the signed-off base with sign-off's SPEF files and on the delivered
respin with the SPEF files of the respin's sign-off, whose configuration
gives the same groups: west (``desc_*``, ``idx_*``, ``drain_*``), east
(``req_*``, ``ret_*``), APB (``apb_*``) and scan (``scan_in*``,
``scan_out*``). Offset is the largest distance of a register from its group's
mean. Arrivals are in ps:

=====  =====  ======  =========  =======  =======  =======  ======  ==============
group  clock  corner  registers  min      mean     max      offset  respin's mean
=====  =====  ======  =========  =======  =======  =======  ======  ==============
west   clk    SS      1763       306.0    324.7    361.2    36.5    324.7 (+0.0)
west   clk    TT      1763       229.0    245.3    278.7    33.4    245.3 (+0.0)
west   clk    FF      1763       185.5    200.9    232.0    31.1    200.9 (+0.0)
east   clk    SS      1177       306.2    334.3    369.1    34.9    334.3 (+0.0)
east   clk    TT      1177       231.9    253.4    285.7    32.3    253.4 (+0.0)
east   clk    FF      1177       187.7    207.7    238.4    30.7    207.7 (+0.0)
APB    pclk   SS      50         100.8    102.1    103.1    1.3     102.1 (+0.0)
APB    pclk   TT      50         69.9     71.2     72.3     1.3     71.2 (+0.0)
APB    pclk   FF      50         52.4     53.8     54.9     1.4     53.8 (+0.0)
scan   clk    SS      14         337.6    353.4    361.7    15.8    353.4 (+0.0)
scan   clk    TT      14         259.4    271.9    277.6    12.5    271.9 (+0.0)
scan   clk    FF      14         214.9    225.7    231.1    10.8    225.7 (+0.0)
scan   pclk   SS      2          102.3    102.4    102.4    0.0     102.4 (+0.0)
scan   pclk   TT      2          71.4     71.5     71.6     0.1     71.5 (+0.0)
scan   pclk   FF      2          54.0     54.1     54.2     0.1     54.1 (+0.0)
=====  =====  ======  =========  =======  =======  =======  ======  ==============

The respin has as many registers as the base in every group, and no minimum,
mean or maximum moved by more than 0.1 ps, which is the tables' rounding. Across all
2,952 ``clk`` port registers the latency spans 306.0 to 369.1 ps at SS, with
the registers at most 40.5 ps from their mean. These offsets are this
report's own and are not sign-off's port-register skew (34.2, 31.3 and
29.3 ps in signoff-9), which is measured differently. Each run of three
sessions took about one minute with ``PORT_LATENCY_JOBS=3``, and
``make port-latency-bad`` caught both planted faults (the clock nets stripped
from a SPEF, and a dropped and a garbled table row).

The next respin is compared the same way, from the project's root:

::

   make port-latency PORT_LATENCY_OUTPUT=build/port_latency/base.txt
   make port-latency PORT_LATENCY_ODB=build/respin/flow/results/asap7/rmp/respin/6_final.odb \
      PORT_LATENCY_PARASITICS=build/signoff/rmp_respin/parasitics PORT_LATENCY_CONFIG=signoff/rmp_respin.toml \
      PORT_LATENCY_OUTPUT=build/port_latency/respin.txt
   make port-latency-compare

What was not checked
--------------------

- No repair was tried: neither a layer range for the clock nets nor a change
  to the balance was built or timed.
- Why the router took M3 for the centre net's north branch and M7 for its
  south branch was not traced, nor why one register of region 3,2,0 sits a
  level up.
- The bank clock pins and ``pclk`` were not split by region. The clock
  report gives the 32 bank pins a spread of 52.7 ps at SS.
- Hold and setup were not re-timed. Sign-off's port-register skew passes and
  is not reproduced by these reports.
- The kit has one extraction rule set, so the three corners share one SPEF and
  differ in their cells only.
