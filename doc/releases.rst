Releases
========

Every release of Eresma-RMP is built from one commit in two revisions: the
base ``rmp`` and the metal-only respin ``rmp_respin``, which carries two
changes (the hash and the stray flag) on spare cells of the signed-off base.
Each release so far is a commit at which one ``make signoff``, in a clean
checkout with build/ linked to an empty folder, gave SIGNOFF PASS on both
revisions with the lock compared, and at which the release runs and the views
of both revisions passed on the same build.

The base's RTL is frozen at commit f432db6, and the flow takes the outline
fixed at that freeze: a die of 126.360 x 202.176 um (core 122.040 x 197.640
um) from 51.9% starting utilization.

Each change of the respin is its own patch and its own ECO step. A step routes
its changed nets in a scratch session with every other wire held, checks the
result with the router's own checker with every net ordinary, and reroutes a
held signal net that a marker names in the next round, for at most six
rounds. The route itself is described in the Routed-database ECO document,
Respin route.

To rebuild a release, you clone the repository, check out the release's
commit, link build/ to an empty folder outside the checkout and run ``make
signoff``.

Release 1.0
-----------

Release 1.0 is commit 00d8a6a. At that commit ``make signoff`` in a clean
checkout with an empty build folder built both revisions to GDS and gave
SIGNOFF PASS for ``rmp`` (28 checks) and for ``rmp_respin`` (29 checks, the
[frozen] table among them), with the lock compared and the project's own
checks and the respin's checks passing beside them. It wrote runs/signoff.csv
equal, byte for byte, to the committed record (run signoff-9, 2 hours 41
minutes). Every sign-off figure repeated the earlier passing runs, signoff-5
and signoff-7 for the base and signoff-8 for the respin. On the same build
``signoff run signoff/rmp.toml --release`` and ``signoff run
signoff/rmp_respin.toml --release`` gave SIGNOFF PASS (29 and 30 checks), and
the views of both revisions read back 48 of 48.

The respin's hash step rerouted 63 changed and 19 held nets in 5 rounds, two
clock leaf nets among the held ones, and the stray step 41 changed and 6 held
nets in 2 rounds, as in respin-5. Two earlier route forms had failed
sign-off's routing and DRC checks (signoff-6, respin-3), and a third had
stopped on a net name it could not look up (respin-5). Sign-off fed the grid
from 20 bumps a rail, and the drop read 0.62% on VDD (signoff-9, an
estimate).

Release 1.0.1
-------------

Release 1.0.1 is commit 57552fb. At that commit ``make signoff`` in a clean
checkout with build/ linked to an empty folder built both revisions to GDS and
gave SIGNOFF PASS for the base ``rmp`` (28 checks) and for the respin
``rmp_respin`` (29 checks, the [frozen] table among them), with the lock
compared and the project's own checks and the respin's checks passing beside
them (run signoff-10, 2 hours 29 minutes). runs/signoff.csv is that run's
record. On that build ``signoff run signoff/rmp.toml --release`` and ``signoff
run signoff/rmp_respin.toml --release`` gave SIGNOFF PASS (29 and 30 checks,
the record compared), and ``make views`` and ``make views
VIEWS_VARIANT=respin`` built the views of both revisions, each read back 48 of
48. Later commits add run records, documents, proofs of two mutants and a
report option, and change no input of the build.

Release 1.0.1 changes nothing in the base's RTL, placement or routing. The
base was rebuilt to the same layout, and its 17 recorded figures are
signoff-9's, byte for byte.

In signoff-10 the respin's hash step rerouted 63 changed and 13 held nets in 3
rounds, and the stray step 41 and 6 in 2, as in respin-6. The XOR of the
layers below M1 is empty, each change takes 16 gates of the 30 allowed, and
the earliest, mean and latest clock arrival of every port-register group at
SS, TT and FF is the base's within 0.1 ps (``make port-latency``). The
picture of the delivered respin over its base, with the rerouted nets drawn
in black, is in the record of signoff-10.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ==========================  ==================================
figure                             release 1.0 (signoff-9)     release 1.0.1 (signoff-10)
=================================  ==========================  ==================================
clock nets rerouted by the respin  2 leaf nets, held nets of   none, 0 of 1,078 clock nets differ
                                   the hash step
held nets rerouted, hash step      19 in 5 rounds              13 in 3 rounds
held nets rerouted, stray step     6 in 2 rounds               6 in 2 rounds
nets rerouted in the respin        129                         123
slack a respin step may lose       15 ps                       2 ps, ending at 0 ps or better
bumps a rail for the drop          20                          14 on a 25.272 um grid, worst of
                                                               seven offsets
static drop on VDD (estimate)      0.62%                       0.81%
respin wire length                 507,812 um                  507,809 um
respin power at TT (estimate)      76.9737 mW                  76.9733 mW
``make signoff``, empty build      2 hours 41 minutes          2 hours 29 minutes
=================================  ==========================  ==================================

The respin's route never reroutes a clock net. Release 1.0's hash step had
rerouted two clock leaf nets as held nets, which kept the tree's cells but
changed their wires. A marker against a clock wire now becomes a routing
blockage for the signal net, and ``make clock-wires`` compares every clock
net's wires and vias of each step with the base's (0 of 1,078 differ in
signoff-10).

A respin step may lose at most 2 ps of worst slack, the most that a round
without edits lost (1.53 ps), and may not end below 0 ps of setup or hold at
either corner of its session. The former 15 ps rested on margins that the
base's ECO stage did not leave (Routed-database ECO, Checks).

The testbench checks what the mutants of four further draws showed it to be
missing, and the last survivors are proved equivalent by SymbiYosys, one of
them under a rule on replies that the interface did not state then (run
mutants-1). The respin's bench patch is rebased onto the new bench.

Sign-off feeds the grid from 14 bumps a rail on a 25.272 um grid at the worst
of seven offsets, which are set as inputs, and holds the block to its 1.5%
share of the 3% limit as a goal. The drop reads 0.81% on VDD, where release
1.0's 20 bumps read 0.62% (runs ir-1 and signoff-10).

``make signoff`` runs the respin's steps before the two sign-offs, because
the steps' route check was killed for memory when it ran beside the base's
sign-off (the first attempt of signoff-10, at commit 1a0d14f).

The hand-off SPEF and Liberty views take the kit's via resistances, which the
views' extraction had left at zero.

The documents carry the timing margins derived again from route-3, signoff-4
and eco-4, the planned cell count from the frozen netlist, the cause of the
register clock spread (clock-1), the north-west corner (floorplan-1), the IR
table (ir-1) and further DRC draws (drc-1).

Base figures
~~~~~~~~~~~~

Every sign-off figure is signoff-10's, which repeated signoff-9's but for the
drop at the new bump grid. The placement figures are place-4's. Power figures
rest on the banks' typical-only view and are estimates.

======================  ==============================  ======================================  ========================
target                  specification                   measured                                run
======================  ==============================  ======================================  ========================
cells                   about 48,000 planned, N from 2  62,043 at synthesis at N = 2 (56,634    signoff-10
                        to 6, 62,043 carried with its   without buffers and ties), 76,672
                        cause (specification, Size)     placed after the ECO
drain cycles, 56        at most 32 per vector at a      32.00                                   signoff-10 (bench,
                        56-cycle memory round trip                                              test=workload)
drain cycles, 127       reported, per vector at a       67.64                                   signoff-10 (bench,
                        127-cycle round trip                                                    test=rt127)
return to drain         at most 8 cycles from return    5                                       signoff-10 (goal)
                        pin to drain pin
credit turnaround       grant and count update in one   2 at every node                         signoff-10 (goal)
                        cycle (2 cycles from reply pin
                        to request pin)
setup, func and shift   0 ps or better at SS, TT and    func +17.8 ps at SS, +126.9 ps at TT,   signoff-10
                        FF                              +172.3 ps at FF, shift +188.4 ps at SS
hold, func and shift    0 ps or better at SS, TT and    +11.8 ps at FF, +16.4 ps at TT,         signoff-10
                        FF                              +25.2 ps at SS
port-register skew      within 44 ps of their mean      34.2 ps at SS, 31.3 at TT, 29.3 at FF   signoff-10
register clock          spread 40, 30 and 25 ps at SS,  spread 65.8, 59.2 and 55.3 ps (goals    ``make own-checks`` in
                        TT and FF, insertion 360, 270   missed), mean insertion 332.5, 252.1    signoff-10
                        and 220 ps (goals, own report   and 206.9 ps
                        on the extraction)
static IR drop          at most 3% a rail, of which     0.81% on VDD and 0.74% on VSS at 14     signoff-10
                        1.5% is the block's (goal)      bumps a rail of an assumed 25.272 um
                                                        grid, at the worst offset found
                                                        (estimates). Other pitches and offsets
                                                        are in ir-1.
power, TT               reported, on the workload at    76.96 mW, of which 45.1 mW banks,       signoff-10
                        888.888 ps                      14.4 mW clock and 2.2 mW leakage
                                                        (estimates)
slew, capacitance       Liberty's and the SDC's         every pin within its limits at every    signoff-10
                        limits, a buffer at each port   corner, every port buffered
outline                 fixed at the freeze,            126.360 x 202.176 um, 1.6000            signoff-10 (goal,
                        north-south 1.6 x east-west                                             ``make own-checks``)
utilization             52% at the start (cells with    51.9% at the start, 53.9% placed,       place-4,
                        scan and spares, plus banks,    57.5% after the ECO, all by that        ``make own-checks`` in
                        over the core)                  definition                              signoff-10
SLVT share              at most 25% of cells            7.0% placed, 10.6% after the ECO        place-4,
                                                        (8,150 of 76,672 cells without taps     ``make own-checks`` in
                                                        and fill)                               signoff-10
spares                  at least 2% of cell area, one   97 clusters, 3.21% placed and 2.89%     place-4,
                        cluster within 15 um            after the ECO, worst distance 13.6 um   ``make own-checks`` in
                                                                                                signoff-10
pins                    M4 and M6 east and west, M5     all 2,395 on their edges and layers     ``make own-checks`` in
                        north                                                                   signoff-10
routing                 M1 to M7, no violation          M2 to M7, 0 router violations,          eco-4, signoff-10
                                                        sign-off's router check clean, global
                                                        route overflow 0 (route-3)
DRC, LVS                no class of error beyond a      both pass                               signoff-10
                        stock block's
equivalence             final netlist equal to the      10,440 registers and 1,078 outputs      signoff-10
                        synthesized one                 proved equal
coverage                90% of lines and branches       100% and 99.05%                         signoff-10
mutants                 26 of 30, 14 of 20 in control   30 of 30, 20 of 20                      signoff-10
                        logic
scan                    8 chains by location, each in   7 chains of 1,479 to 1,480 flops on     ``make own-checks`` in
                        one clock domain                clk and one of 54 on pclk, each scan    signoff-10
                                                        output on a port buffer, every chain
                                                        flushes
CI                      about 20 minutes                10.7 minutes (641 s) at the landing of  CI
                                                        commit 00d8a6a
======================  ==============================  ======================================  ========================

Respin figures
~~~~~~~~~~~~~~

The figures are signoff-10's, which repeated respin-6's route.

======================  ==============================  ======================================  ========================
target                  specification                   measured                                run
======================  ==============================  ======================================  ========================
patched bench           passes, with directed tests of  passes on both changes and on each      signoff-10 (bench,
                        both changes                    alone, coverage 100% of lines and       coverage, mutants), each
                                                        99.07% of branches, mutants 30 of 30    change alone by
                                                        and 20 of 20 in control logic           ``make respin-bench`` in
                                                                                                signoff-10's clone
gates per change        at most 30, spare cells only    hash 16 XOR2 and no flop, stray flag    signoff-10
                                                        16 gates and one spare flop, no cell    (``make respin-gates``,
                                                        added, moved or resized                 frozen)
wires changed           metal and vias only             123 nets rerouted (hash 63 changed and  signoff-10 (respin
                                                        13 held, stray 41 and 6). Every clock   steps,
                                                        net's wires and vias (1,078 nets),      ``make clock-wires``,
                                                        every other wire, the placement and     frozen)
                                                        the clock tree's cells are the base's.
port-register latency   as the base                     earliest, mean and latest arrival of    ``make port-latency`` on
                                                        every port-register group at SS, TT     signoff-10's build
                                                        and FF within 0.1 ps of the base's
equivalence             proved by sign-off against the  10,440 registers proved equal to the    signoff-10 (equiv, rtl)
                        patched RTL                     patched netlist. The patched netlist
                                                        matches the patched RTL on 98 of
                                                        34,934 compare points over 20,000
                                                        random cycles, which is not a proof.
layers below M1         XOR empty                       empty on all 32 layers, base against    ``make gds-xor`` in
                                                        the delivered respin                    signoff-10
timing                  as the base                     setup +17.8 ps at SS, hold +11.8 ps at  signoff-10
                                                        FF, port-register skew 34.1 ps
routing and DRC         as the base                     router check clean (0 of 75,915 nets    signoff-10, drc-1
                                                        open, 0 shorts), deck clean beyond the
                                                        stock classes on 13 draws covering 217
                                                        of 273 windows
every base target       SIGNOFF PASS                    SIGNOFF PASS with 29 checks, and with   signoff-10
                                                        ``--release`` 30
views                   built and read back             48 of 48 read back, and 48 of 48 for    ``make views`` of each
                                                        the base's views                        revision on signoff-10's
                                                                                                build
======================  ==============================  ======================================  ========================

Release 1.1
-----------

Release 1.1 is in work. It has been neither built nor signed off, so it has
no figures yet. It is to add register clock gating to cut standard-cell
power, a clock tree balanced on the extraction, a cell-check derate on the
banks, a buffer tree for ``scan_en`` and a swap back from SLVT after the ECO
stage. The respin is to be rebased onto it, and the interface is to gain a
rule for two replies meeting on one element. Its address generator levels
the lanes after a wait for queue room, so unit-stride vectors that follow
contention at the nodes drain at 32 cycles a vector; release 1.0.1 loses up
to about a cycle a vector there (runs credits-1 and stream-1).
