Scan enable buffer tree
=======================

``scan_en`` drives the SE pin of every scan flop and of every clock gate,
10,445 pins in release 1.0.1 (10,413 SDFHx1 and 32 bank gates). Both sign-off
modes hold it by case analysis, so it is not timed, but sign-off checks slew,
capacitance and fanout on its nets at every corner, and in shift mode it must
settle well inside the 10 ns shift period.

Cause
-----

The placement resize step does not buffer ``scan_en``: the functional SDC
holds it at 0, and repair_design leaves a net under case analysis alone. In
release 1.0.1's ``3_place.odb`` the port still drives all 10,445 pins, and
``buffer_ports`` had put no port buffer on it (every other connected input has
one). The chain is built in the clock-tree stage, where the post-tree hook
lifts the case for one repair_design (``flow/post_cts.tcl``, "Buffer the scan
enable"). That repair inserted 1,305 buffers in the one net, a chain 69
buffers deep with at most 11 loads a buffer (1,154 BUFx6f, 148 BUFx4f, 3
BUFx3, 186 um2).

Fix
---

``flow/scan_enable_tree.tcl`` runs in the PRE_RESIZE hook. It stitches the
chains first (it sources ``flow/scan_stitch.tcl``, since the hook takes one
script) and then builds the tree on the globally placed sinks, after the
spares are in:

=========  =========  ===========  ==========================================
level      cell       fanout       placed at
=========  =========  ===========  ==========================================
leaf       BUFx4f     32           centre of its sinks
branch     BUFx8      12           centre of its leaves
trunk      BUFx12f    6            centre of its branches
root       BUFx16f    up to 8      next to the ``scan_en`` pin
repeater   BUFx8      1            one per 50 um on longer connections
=========  =========  ===========  ==========================================

Groups are cut by recursive bisection across the longer side of their
bounding box, so they hold equal counts. Each buffer goes on the nearest free
sites of a row, off the taps, the spares and the keep buffers, and detailed
placement legalizes it among the other cells. A first try without repeaters
gave 510 ps of slew at SS on the 150 um wire from the root to the farthest
trunk buffer. Every net and buffer of the tree is set dont_touch, which keeps
off the post-tree repair_design and every later repair (global route, ECO).
The spare flops' SE pins become leaf loads like the others, and no spare cell
is moved or changed.

Run
---

A copy of release 1.0.1's ``3_3_place_gp.odb`` went through the flow's resize
(``PRE_RESIZE_TCL`` set to the new script), detailed placement, clock-tree
and global-route steps with release 1.0.1's flow settings and scripts, on 4
threads. ``scripts/scan_enable_report.tcl`` read the results on placement
estimates with ``constraints/rmp_shift.sdc``, at each corner, and read
release 1.0.1's databases for comparison. That SDC was release 1.0.1's with a
cell-check derate on the banks added, which no path of ``scan_en`` reaches.

::

  scan_enable_tree: 10445 sinks on scan_en
  scan_enable_tree: 327 leaf buffers (BUFx4f_ASAP7_75t_L), at most 32 loads, widest group 40.8 um half perimeter
  scan_enable_tree: 28 branch buffers (BUFx8_ASAP7_75t_L), at most 12 loads, widest group 86.5 um half perimeter
  scan_enable_tree: 5 trunk buffers (BUFx12f_ASAP7_75t_L), at most 6 loads, widest group 140.3 um half perimeter
  scan_enable_tree: root BUFx16f_ASAP7_75t_L drives 5 buffers
  scan_enable_tree: 17 repeaters (BUFx8_ASAP7_75t_L) on loads further than 50 um
  scan_enable_tree: 378 buffers and 379 nets set dont_touch

The post-tree repair_design, which had built the chain, now repaired no net::

  repair_design -verbose -slew_margin 25
      final |     +0.0% |       0 |       0 |             0 |         0

The report's lines at SS, on the clock-tree stage's result::

  tree: depth 8, 378 buffers, 379 nets, largest fanout 32
  sinks: 10445 (10413 SDFHx1/SE, 32 ICGx4/SE)
  worst slew 154.51 ps at u_return_in.reply_data[152]$_DFF_P_/SE, limit 320.00, slack 165.49
  worst capacitance 44.72 fF at scan_enable_leaf_229/Y, limit 184.32, slack 139.60
  input delay: none in the SDC, 0 ps after clk counted
  driving cell: set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  latest arrival 426.5 ps at u_agu.current_address\[47\]$_DFFE_PP_/SE, shift period 10000.0 ps (clk), 4.3% of it
  setup slack at that sink 9804.7 ps, captured by clk, setup time and uncertainty counted
  PASS

The arrival counts from 0 ps on ``clk``, because the shift SDC gives
``scan_en`` no input delay, through the SDC's BUFx2 driving cell and the 5%
late derate.

Before and after
----------------

======================================  ===================  ==================  ================
figure                                  chain, clock tree    chain, signed off   tree, clock tree
======================================  ===================  ==================  ================
database                                release 4_cts        release ECO final   scan-enable-1
parasitics                              placement estimate   extracted SPEF      placement est.
buffers                                 1,305                1,305               378
cell area of the buffers, um2           186                  186                 48
depth, buffers from pin to sink         69                   69                  8
largest fanout                          11                   11                  32
worst slew at SS, ps (limit 320)        57.5                 64.3                154.5
worst slew at TT, FF, ps                not run              not run             113.4, 95.0
worst capacitance at SS, fF             6.4 (limit 92.2)     6.2 (limit 92.2)    44.7 (limit 184.3)
worst capacitance at TT, FF, fF         not run              not run             46.6, 49.5
latest arrival at SS, ps                2,303.8              2,344.9             426.5
latest arrival at TT, FF, ps            not run              not run             319.8, 259.4
======================================  ===================  ==================  ================

On the detailed placement of the same run the tree read the same figures
within 0.7 ps and 0.01 fF at every corner. Release 1.0.1's ``3_place.odb``,
with the port driving every pin, fails the report (116,850 ps of estimated
slew, 55,832.9 ps of arrival), as it must.

The clock-tree stage after the tree ended at +6.0 ps of setup after repair
and took 4,823 hold buffers, where release 1.0.1's (cts-7) ended at +19.5 ps
with 2,721. The difference was not traced. Earlier runs of the same tree
builder took 4,453 and 4,942 (cts-5, cts-6), and ``scan_en`` is not timed in
the functional mode that the repair uses. Global route's repair_design
inserted 39 buffers in 23 nets (release: 53 in 29), and the report read the
same tree after it (378 buffers, depth 8) with the same figures at SS. Its
timing repair ended at +7.6 ps of setup on global-route estimates with 529
hold buffers, where route-3 ended at -9.8 ps with 642.

Checks
------

The report fails when the latest arrival at SS does not leave the shift
period, when the setup check at that sink is negative, when a net of the tree
breaks a Liberty or SDC limit of slew, capacitance or fanout, or when it cannot
read its inputs or a line of the timer's checks. ``tests/cases/
scan_enable_report_bad.sh`` plants a 200 ps shift period and a garbled SDC
line on this run's placed database::

  scan_enable_report_bad: short_period caught: fault: latest arrival 426.0 ps does not leave the shift period of 200.0 ps
  scan_enable_report_bad: garbled caught: fault: cannot read .../garbled.sdc: STA-0341
  scan_enable_report_bad: good passes
  3 passed, 0 failed

Not checked
-----------

The full flow was not run: no detailed route, ECO stage, extraction or
sign-off was run with the tree, so its slews on the extracted layout, the
setup and hold it leaves after the ECO, the respin steps and sign-off's own
electrical check are unknown. The flow's settings were not changed, and
``make`` was not run. Sign-off's electrical check passed the chain's
nets in signoff-10. The tree's margins above rest on placement estimates,
which read up to 25% under the extraction on other nets in signoff-3, so the
worst slew may reach about 195 ps of the 320 ps limit. No Liberty or SDC sets a fanout limit, so the report shows the
largest fanout without a limit. Release 1.1's register clock gates (50 to 150
more SE pins) were not in this run. They add at most a few leaves, since the
leaf count follows the sink count.
