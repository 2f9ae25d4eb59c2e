Known weaknesses
================

Release 1.0.1 (commit 57552fb, run signoff-10) misses no locked limit. One
goal of the clock tree, the register clock spread, is missed, and the items
below are open. Each one names the run that found it.

Register clock spread
---------------------

The register clock spread on the extraction misses the tree's goals, though
sign-off's port-register skew passes (34.2 ps at SS, within 44 ps).

======  ====================  ====  ==================================
corner  spread, signoff-10    goal  mean insertion (goal)
======  ====================  ====  ==================================
SS      65.8 ps               40    332.5 ps (360)
TT      59.2 ps               30    252.1 ps (270)
FF      55.3 ps               25    206.9 ps (220)
======  ====================  ====  ==================================

The cause is known (run clock-1, and the specification, Clock tree). The
router gives clock nets no layer range, so most region wire lies on M2 and M3
where the tree was built for M5, and the balance leaves gaps between regions
that are smaller than one delay buffer. The repair changes the base's layout
and waits for the next base build, as does the use of the sparse north-west
corner of the core (run floorplan-1). Release 1.1 is to balance the tree on
the extraction.

Sampled DRC
-----------

Sign-off's deck checks 55 of the die's 273 windows a run, and the deck has not
been run on the whole die. Every draw so far passed (run drc-1).

========  =====  ======================  ===================================
revision  draws  windows checked         windows of the respin's changed
                                         wires
========  =====  ======================  ===================================
base      5      166 of 273 (60.8%)
respin    13     217 of 273 (79.5%)      69 of 75
========  =====  ======================  ===================================

The base's draws ran on release 1.0's signed-off GDS, which release 1.0.1
rebuilt to the same layout, and were not repeated on release 1.0.1's build.
The respin's thirteen draws ran on release 1.0.1's build. Left unchecked are
107 windows of the base and 56 of the respin, 6 of the latter with changed
wires.

Proof of mutant 108 of seed 11
------------------------------

In release 1.0.1, mutant 108 of seed 11 was proved equivalent only under a
rule on replies that the interface did not state, and only for bit 0 of lane
0's read word. The interface now states what a second reply to one element
does (Vectors, Second replies): while the group is busy, the beat carries the
data of either reply. The proof assumes nothing about replies and checks all
64 bits, but only bit 0 is tied to the earlier reply when a second reply
lands at the edge before the read, and it starts from zeros only (run
mutants-1, section on second replies). The outcomes of the table's other
rows, the credit that a second reply returns and "nothing else changes" rest
on reading the RTL, since no bench test sends a second reply. Sign-off's own
proof settles none of the four proved mutants, so each still counts as a
survivor in its draw.

Assumed bump grid
-----------------

The bump grid of the node top is assumed. Sign-off feeds the grid from 14
bumps a rail on a 25.272 um pitch at the worst of the 7 offsets analysed, and
a worse offset may lie between them (run ir-1).

Respin route
------------

These weaknesses of the respin's route were found by runs and by reasoning:

- The router's checker, run over one merged box, also reports markers between
  held nets alone (235 and 261 in signoff-10's last rounds of the two steps,
  where sign-off's router check finds none). A false marker against a
  rerouted net would therefore reroute a held net needlessly.
- A held wire is copied only within 10 um of the rerouted nets.
- The scratch route on 14 threads did not repeat exactly once. In the hash
  step's first round of an earlier run it met 9 held nets, against 11 in
  respin-5 and in signoff-9.

Scan enable chain
-----------------

The flow's slew repair chains ``scan_en`` through up to 69 buffers. The
final-design check follows such a chain to its end and passed in signoff-7
and signoff-10, but ``scan_en`` is static in both modes and is not timed.
Release 1.1 is to drive it through a buffer tree.

Port budgets of the ECO session
-------------------------------

The ECO session loads two corners, so the port budgets of the SDC that it
writes follow a register chosen across them. The stage tightens each budget
by that register's offset from each corner's mean. Its hold read 1.8 ps below
sign-off's before the edits and equal to it after them.

Proof script before 10:00
-------------------------

``formal/prove.sh`` reads each task's result from SymbiYosys's log lines,
whose time of day has a leading space before 10:00 (``SBY  2:46:42``). Its
pattern allows one space, so before 10:00 it finds no result and fails a
proof that passed (run stream-1, where the verdicts were read from the logs).
It never passes a proof that failed.

Release 1.1 in work
-------------------

Found by the runs of release 1.1 so far (route-4, cts-9, eco-5, route-5,
eco-6, cts-10, signoff-11, signoff-12):

- The global router applies the clock layer range only to clock nets that
  drive buffers or gates; leaf and register-gate nets are routed as signal
  nets, 98% and 91% on M2 and M3, while the tree is estimated with every clock
  wire on M4 and M5. The region corrections take the difference up, but only
  as measured on an earlier build.
- The region corrections come from one routed build of a tree that differs
  from the present one. Route-4's corrections missed G2's routed regions by
  3.6 to 24.5 ps at SS (route-5), mostly in the trunk wires. The present
  corrections come from G2 and are applied to A3c (cts-10). On signoff-12's
  extraction, with A3c and the lane-leveling RTL, the spread of the ``clk``
  registers read 53.1, 47.2 and 45.8 ps at SS, TT and FF (clock report after
  the ECO stage), against 32.7, 27.0 and 31.6 ps predicted and goals of 40,
  30 and 25 ps: the corrections did not carry to that build, and the causes
  by region have not been read.
- The region balance reads SS alone. On A3c's estimate with the corrections
  the region means lie 6.7 ps apart at SS and 18.5 ps at FF, and the FF
  prediction (31.6 ps) misses the 25 ps goal.
- The leaf trim's smallest delay buffer is a larger step than some of the
  gaps that it closes; four regions grew 4.0 to 9.9 ps wider on A3c's
  estimate (cts-10). Its branch for a leaf net that also clocks register
  gates has not run on this design, since no such net was found.
- The register gate trim reads estimates that leave out the wire to a gate on
  a net that it joins and the nets of a new delay buffer (10 ps on one gate);
  the second balance makes up for it, not the trim itself. Its target, the
  median of the registers on leaves, also reads the ``pclk`` tree's registers.
- The hold repair at the tree added 3.3 to 4.0% of area on G2 and A3c (1,307
  and 5,748 buffers by the repair's own count); which sizes it took, and what
  they cost in power, was not counted.
- The scan chains ordered by clock net take about 36 mm of wire against 17 mm.
- The detailed router stops with DRT-1231 (a pin without an access point) in
  incremental routes on this design: on route-3 (release 1.0), on route-4's
  database in the ECO stage's scratch route, and twice in eco-6's whole-block
  round, each time on a pin that had an access point when the router's pin
  access ran alone. The stage destroys the wires at the cell and routes
  again (up to five attempts); each attempt of the whole-block round costs
  about 12 minutes.
- Against wires held as special nets the router checks no corner spacing, so
  each respin round's moved nets met a few held nets again (eco-6: 18, 12, 8,
  6, 9, 1 and 0 in rounds 2 to 8) and the route took about 1 hour 50
  minutes. The rounds ended clean, but the count did not fall steadily.
- The ECO stage's summary line counted its nets wrongly in the whole-block
  mode in eco-6; it is rewritten to count the first round's nets, the changed
  ones among them, and the nets routed again later.
- The leakage recovery runs after the route has placed the fillers, and the
  respin's steps place them again: in signoff-11, 4,281 fillers changed
  flavour in the respin. The leakage step now places the fillers again
  before it writes the base; a one-off comparison on that build matched the
  respin's fillers exactly, but the repaired stage has not yet run in a build.
- Sign-off's clock slew check at TT fails: on signoff-11's base 2,088 of
  10,510 register clock pins were over 60 ps (up to 179.5 ps), behind ICGx1 to
  ICGx3 register gates. With the gate trim limited to ICGx4 and larger,
  signoff-12 read 124 pins over, up to 102.1 ps, in both revisions and both
  modes; SS and FF are not judged for it. The 124 pins lie behind five ICGx4
  gates with 29 to 31 flops on leaf nets of 10 to 22 um half-perimeter. The
  placement estimate read at most 33.7 ps behind ICGx4, a third of the routed
  figure, and the trim sizes a gate for its delay without looking at its net.
  The flow now splits every gate whose flops span more than 8 um (439 gates
  for the RTL's 122); on signoff-13's routed base before the ECO stage,
  sign-off's clocks check alone read 33.8 ps at worst and no pin over. The
  check has not yet run on a build that finished, nor on the respin.
- The ECO stage's placer does not see wires, so it can put a new cell with a
  pin under a held clock wire; on signoff-12 two hold buffers so placed left
  one M2 short each in every whole-block round. The stage now moves each
  changed cell with a signal pin's M1 shape under a clock net's M2 shape to
  the nearest free place within three rows and forty sites (106 cells found
  on signoff-12, 105 moved). The test is wider than the router's need, since
  most such pins have other access, and a cell with no free place stays:
  ``hold22307`` did, and raised no marker in that build.
- The ECO stage counts a Vt swap as no change, but ``repair_timing``'s swaps
  leave the swapped cells' nets without a wire; the stage now routes every
  net that has no wire (66 on signoff-12). The leakage recovery swaps cells
  on the routed database by ``swapMaster``, which keeps the wires; sign-off's
  routing check found no open net after it.
- After a wait for queue room the address generator holds issue until every
  lane of the waiting group is level. Where the waits come from credit limits
  short of the round trip, each one costs up to two cycles more than before:
  in the base revision, at a round trip of 56 and limits of 29, unrelated
  bases drained at 32.87 to 33.03 cycles a vector (32.65 to 32.87 without the
  leveling), and one continuing stream at 57 at 32.81 (32.58); at limits that
  cover the round trip the figures are 32.00 (run stream-1).
- The stream bench that holds unit-stride streams after contention to 32
  cycles a vector runs in sign-off's coverage and mutant checks only, as a
  second bench; the bench check and a release run do not run it (run
  stream-1). It runs at N = 2, the RTL's setting; N = 4 was run once by a
  probe outside the project's checks.
- The drain bench, which holds the drain to the valid/ready rules with a
  load unit that waits for ``drain_valid``, runs where the stream bench runs,
  in sign-off's coverage and mutant checks only, and at N = 2 alone (run
  drain-1). The pipeline model checks the drain's order, data and skid with
  ``drain_ready`` free in every cycle, but its deadlock check does not prove
  that a beat is offered while ``drain_ready`` stays low; the bench's two runs
  hold that.
- The SymbiYosys proofs (``make proofs``) were not run again after the
  drain's change; the proof of lane 0's high bank read reads
  ``rtl/rmp_drain.sv`` (run drain-1 lists what was run).
- Splitting the register gates by span gives each gate enable up to four
  gate pins spread over its register: the setup repair after the clock tree
  of signoff-13 began at -189 ps at a gate copy's enable and ended at +2.38 ps
  on the estimate, where signoff-12's ended at +20.1 ps. One gate group ended
  62.9 ps after the trim's target on the estimate (signoff-12: at most
  27.9 ps), which was not traced.
- The ECO stage's whole-block reroute can stop with DRT-1231, a flop pin
  without an access point, at a new pin in each attempt: five times on
  signoff-13's routed base, which stopped the stage. The stage now takes every
  named pin at once and allows eight attempts, but the cause of the lost
  access points is not known. Its second run routed clean, and then read
  setup -12.01 ps on its own extraction, from +10.15 ps before the stage;
  the paths were not read.
- The respin bench's raced STATUS accesses start in one clk phase window,
  0.45 to 0.55 of a period after a clk rise, so the rule that a read and a
  write started at one point of both clocks are executed at one edge is
  tested at that phase alone (run drain-1).
