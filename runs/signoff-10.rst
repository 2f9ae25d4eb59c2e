Tenth sign-off run: both revisions in one make signoff (release 1.0.1)
=====================================================================

``make signoff`` at commit 57552fb in a clean clone whose build folder was an
empty folder under /var/cache, with the lock beside the clone, so the lock
was compared. The flow ran on 8 threads (``FLOW_THREADS``), the ECO stage and
the respin's steps on 14 (``ECO_THREADS``) and each sign-off on 6
(``SIGNOFF_JOBS``). Beside it ran only two SymbiYosys proofs of at most two
threads. The run took 2 hours 29 minutes.

A first attempt at commit 1a0d14f stopped after 136 minutes in the respin's
hash step: the kernel killed the router's check session of the third round
(about 25 GB) for memory, because it ran beside the base's sign-off. Its
first two rounds had matched respin-6. ``make signoff`` now runs the
respin's two steps after the base's ECO stage and before both sign-offs,
which then run side by side. The total time did not grow, because the base's
sign-off took about as long as the two steps.

Stages (ORFS's elapsed times, and the files' times for the rest):

::

   synthesis                1:18     floorplan             0:19 (first step)
   global placement         3:51     resizing, detailed    0:34, 0:35
   clock tree               4:50     global route         12:37
   detailed route          32:57     (26.0 GB peak)        final report 2:41
   ECO stage               about 35 minutes
   respin, hash step       15 minutes (3 checked rounds)
   respin, stray step      11 minutes (2 checked rounds)
   both sign-offs          about 24 minutes, side by side, with the own
                           checks and the respin's checks beside them

The ECO session's figures equal eco-4's and signoff-9's to the hundredth of a
picosecond (setup -22.13 ps before, +17.82 ps after; hold -17.94 ps before,
+11.76 ps at sign-off), and its detailed route left 0 violations. The
respin's steps repeated respin-6 line for line: the hash step rerouted 63
changed nets and 13 held signal nets in 3 rounds, with 4 blockages keeping
two rerouted nets off clock wires, and the stray step 41 changed nets and 6
held nets in 2 rounds. Each step kept its session's slack within the 2 ps
tolerance and above the 0 ps floor:

::

   eco: router routed 63 changed nets and rerouted 13 held nets in 3 rounds; the other 75771 kept nets are unchanged
   eco: floor 0, setup 17.79, hold 10.75
   eco: router routed 41 changed nets and rerouted 6 held nets in 2 rounds; the other 75816 kept nets are unchanged
   eco: floor 0, setup 17.79, hold 10.80
   respin_gates: PASS: hash 16 gates 0 flops, stray 16 gates 1 flops, limit 30 gates a step
   clock_wires: hash: 1078 clock nets with 418078 wire entries and special boxes compared, 0 differ
   clock_wires: stray: 1078 clock nets with 418078 wire entries and special boxes compared, 0 differ
   clock_wires: PASS

What it said
------------

::

   SIGNOFF PASS rmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make: own checks passed
   make: base own checks exit 0, sign-off exit 0
   PASS  frozen       6 of 6 items passed, 229 s
   SIGNOFF PASS rmp_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make: respin checks passed
   make: respin checks exit 0, sign-off exit 0

Both ``--record`` runs rewrote runs/signoff.csv. The base's 17 figures are
signoff-9's, byte for byte. Two of the respin's moved, because its route now
leaves the clock nets alone and reroutes 13 held nets in the hash step rather
than 19: wire length 507,812 to 507,809 um and power 76.9737 to 76.9733 mW.
Sign-off counts 123 nets rerouted in the respin, against 129 in signoff-9.

======================================  ===================  ===================
figure                                  base                 respin
======================================  ===================  ===================
setup, SS / TT / FF, func               +17.8 / +126.9 /     +17.8 / +126.8 /
                                        +172.3 ps            +172.2 ps
setup, SS, shift                        +188.4 ps            +172.4 ps
hold, FF / TT / SS                      +11.8 / +16.4 /      +11.8 / +16.4 /
                                        +25.2 ps             +25.2 ps
port-register skew, SS / TT / FF        34.2 / 31.3 / 29.3   34.1 / 31.3 / 29.2 ps
static drop VDD / VSS (estimates)       0.81% / 0.74%        0.81% / 0.74%
power at TT (estimate)                  76.96 mW             76.97 mW
wire length                             506,849 um           507,809 um
coverage, lines / branches              100% / 99.05%        100% / 99.07%
mutants, all / control                  30 of 30, 20 of 20   30 of 30, 20 of 20
======================================  ===================  ===================

The static drop moved from signoff-9's 0.62% on VDD because sign-off now
feeds the grid at the worst offset found in ir-1 (14 bumps a rail on the
25.272 um grid, a VDD bump at 44.672, 19.4 um), where signoff-9 fed it at 20
bumps a rail. The block's goal of 1.5% passed at 0.81%:

::

   drop/VDD  0.81371 % (at most 3), 5.7 mV at clkbuf_leaf_38_clock_tap_5_1_0_out (105.894, 49.95)
   drop/VSS  0.74471 % (at most 3), 5.21 mV at u_node_stage.req_addr[217]$_DFF_P_ (122.769, 51.3)
   ir_drop_pct  0.81371 (at most 1.5)

Own checks
----------

Base (build/own_checks.log): the final-design check, the four-state reset
simulation, the scan flush and the clock report passed, each with its
planted failure caught. Lines of the final-design check that the README
quotes:

::

   PASS utilization.cells: 57.5% (standard cells and spares 10116 um2 without taps, fill and decap, banks 3745 um2), at most 70%
   PASS slvt: 8150 of 76672 standard cells on SLVT masters (_SL) = 10.6% (at most 25%)
   PASS spares.area: 292.0 um2 of 10116 um2 cells = 2.89% (at least 2.0%)

The utilization is the specification's, standard cells with scan and spares
plus banks over the core ((10,116 + 3,745) / 24,120 um2). Counted as cells
and spares over the core less the banks, it would be 49.6%. The SLVT share
counts SLVT cells over the standard cells without taps and fill. eco-4's
10.02% is the ECO session's own count at its sweep, before hold repair, over
every core-class instance of the session, tap cells included.

Respin (build/respin_checks.log): the XOR of the 32 layers below M1 between
the base's GDS and the delivered respin's is empty, the clock wires of both
steps equal the base's, and each check caught its planted faults:

::

   gds_xor: PASS, every layer below M1 is identical
   clock_wires_bad: clock wire destroyed: fails naming clknet_1_0__leaf_clock_tap_0_1_0_out, as it must
   clock_wires_bad: clock wires swapped: fails naming clknet_1_0__leaf_clock_tap_0_1_0_out, clknet_1_0__leaf_clock_tap_0_1_1_out, as it must
   clock_wires_bad: special wire on a clock net: fails naming clknet_1_0__leaf_clock_tap_0_1_2_out, as it must
   clock_wires_bad: PASS, 5 of 5 cases as expected

The gate count caught 31 gates, a moved cell, an added instance, a spare
taken twice and a rewired flop clock, and the XOR a shifted gate shape and a
new SLVT layer, with a change within the limit and a metal-only change
passing.

Port-register latency, base against respin
------------------------------------------

``make port-latency`` on each revision's database with sign-off's parasitics
of this run (``PORT_LATENCY_ODB``, ``PORT_LATENCY_PARASITICS`` and
``PORT_LATENCY_CONFIG`` set for the respin), one corner a session, then
``make port-latency-compare``. Each group is the registers of sign-off's port
paths for those ports. Mean is the latest clock arrival in ps from the clock
pin, base / respin, and the columns after it are the respin's change of the
group's minimum, mean, maximum, spread and offset from the all-register mean.

::

   corner group                                clock  registers    mean             min      mean     max      spread   offset
   ss     desc_*,idx_*,drain_*                 clk    1763 / 1763  324.7 / 324.7    +0.0     +0.0     +0.1     +0.1     +0.1
   ss     req_*,ret_*                          clk    1177 / 1177  334.3 / 334.3    +0.0     +0.0     +0.0     +0.0     +0.0
   ss     apb_*                                pclk   50 / 50      102.1 / 102.1    +0.0     +0.0     +0.0     +0.0     +0.0
   ss     scan_in*,scan_out*                   clk    14 / 14      353.4 / 353.4    +0.1     +0.0     -0.1     -0.2     -0.1
   ss     scan_in*,scan_out*                   pclk   2 / 2        102.4 / 102.4    +0.1     +0.0     +0.0     +0.0     +0.0
   ss     all                                  clk    2952 / 2952  328.6 / 328.6    +0.0     +0.0     +0.0     +0.0     +0.0
   ss     all                                  pclk   51 / 51      102.1 / 102.1    +0.0     +0.0     +0.0     +0.0     +0.0
   tt     desc_*,idx_*,drain_*                 clk    1763 / 1763  245.3 / 245.3    -0.1     +0.0     +0.1     +0.0     +0.1
   tt     req_*,ret_*                          clk    1177 / 1177  253.4 / 253.4    +0.0     +0.0     +0.0     +0.0     +0.0
   tt     apb_*                                pclk   50 / 50      71.2 / 71.2      +0.0     +0.0     +0.0     +0.0     +0.0
   tt     scan_in*,scan_out*                   clk    14 / 14      271.9 / 271.9    +0.1     +0.0     +0.0     +0.0     -0.1
   tt     scan_in*,scan_out*                   pclk   2 / 2        71.5 / 71.5      +0.1     +0.0     +0.0     +0.0     +0.0
   tt     all                                  clk    2952 / 2952  248.6 / 248.6    -0.1     +0.0     +0.0     +0.0     +0.0
   tt     all                                  pclk   51 / 51      71.2 / 71.3      +0.0     +0.1     +0.0     +0.0     +0.0
   ff     desc_*,idx_*,drain_*                 clk    1763 / 1763  200.9 / 200.9    +0.0     +0.0     +0.1     +0.0     +0.0
   ff     req_*,ret_*                          clk    1177 / 1177  207.7 / 207.7    +0.1     +0.0     +0.0     +0.0     -0.1
   ff     apb_*                                pclk   50 / 50      53.8 / 53.8      +0.0     +0.0     +0.0     +0.0     +0.0
   ff     scan_in*,scan_out*                   clk    14 / 14      225.7 / 225.7    +0.0     +0.0     +0.0     +0.0     +0.0
   ff     scan_in*,scan_out*                   pclk   2 / 2        54.1 / 54.1      +0.0     +0.0     +0.0     +0.0     +0.0
   ff     all                                  clk    2952 / 2952  203.7 / 203.7    +0.0     +0.0     +0.0     +0.0     +0.0
   ff     all                                  pclk   51 / 51      53.8 / 53.8      +0.0     +0.0     +0.0     +0.0     +0.0

Every group has the same registers, and every figure is within 0.2 ps of the
base's (the spread of the 14 clk scan-port registers at SS). The clock wires
are the base's (clock_wires above), so the difference is the load that the
rerouted signal wires put on the clock nets beside them in the extraction,
and the slews that follow. A top balanced to the base is balanced to the
respin.

Release runs and views
----------------------

On the same build, each in its own log folder, side by side (about 29
minutes each):

::

   signoff run signoff/rmp.toml --release -j 6 --out build/signoff/release_rmp
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/rmp_respin.toml --release -j 6 --out build/signoff/release_respin
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rmp_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record they compared is the one that this run wrote, which is the
committed runs/signoff.csv.

Beside them, ``make views VIEWS_VARIANT=respin`` and then ``make views`` in
the same clone built the views of both revisions, and each read back 48 of
48 (build/views/respin/readback.txt, build/views/eco/readback.txt). The
views' extraction now takes the kit's via resistances. In both, the
clock-to-output of the Liberty views falls from SS to TT to FF on the three
arcs checked (``clk`` to ``desc_ready`` 709.0, 527.4 and 424.2 ps), so no
view carries another corner's delays.

``make respin-bench`` in the same clone then ran the patched bench on both
changes, on the hash alone and on the stray flag alone: 16 of 16 items passed
in each.

Commit 57552fb is release 1.0.1: both revisions passed in one ``make
signoff`` from an empty build folder, the release runs passed on both, and
the views of both were built and read back.

Picture
-------

.. image:: signoff-10.png

The delivered respin of this run against its base (``scripts/layout_boxes.py``
with the base database as third argument, then ``scripts/layout_picture.py``):
in black the 123 nets whose wires differ from the base's (2,122 segments).
The picture is byte for byte respin-6's, so both routes changed the same nets
along the same paths, and the DRC draws of drc-1 on respin-6 are taken to
stand for this respin. The two databases were not compared wire by wire,
because respin-6's build folder is gone.
