Routed-database ECO
===================

The ECO stage edits the routed ``rmp`` database and reroutes only the nets
that the edits touched. Its result is an ORFS flow variant of its own
(``eco``), which the stock final report and GDS steps then finish, so that
sign-off and the project's own checks can read it like the base run.

Running it
----------

Run ``make eco`` once the base flow has finished, since the target depends on
``finish``. It uses the flow's settings, margins and thread count
(``FLOW_THREADS``), and these variables:

=======================  ==========================================  ==========================
variable                 use                                         default
=======================  ==========================================  ==========================
``ECO_INPUT``            routed database to start from               base ``6_final.odb``
``ECO_SDC``              constraints for the round                   the input's ``.sdc``
``ECO_EDITS``            Tcl file with the edits                     ``flow/eco_timing.tcl``
``ECO_VARIANT``          flow variant that receives the results      ``eco``
``ECO_SLACK_TOLERANCE``  loss of worst slack allowed, in ps          0
``ECO_SLACK_FLOOR``      worst slack the result must reach, in ps    none
``ECO_REROUTE_ALL``      leave every signal net but the clock nets   1
                         free to the router (1), or route only the
                         changed nets among held wires (0)
=======================  ==========================================  ==========================

For example, a timing round on four threads is run with
``make eco FLOW_THREADS=4``, and a second round on its result with
``make eco ECO_INPUT=build/flow/results/asap7/rmp/eco/6_final.odb ECO_VARIANT=eco2``.

The results are written to ``build/flow/results/asap7/rmp/eco``:

==============================  ======================================================
file                            content
==============================  ======================================================
``6_0_eco_before.spef``         extraction of the input
``6_1_fill.odb``, ``.sdc``      edited and rerouted database, with its constraints
``6_0_eco_after.spef``          extraction of the result
``6_final.*``                   final report's database, DEF, netlist, SPEF and SDC
``6_final.gds``                 merged layout
``6_0_eco-failed.odb``          database of a failed round, for inspection only
==============================  ======================================================

The logs are ``6_0_eco_extract.log`` and ``6_0_eco.log`` in
``build/flow/logs/asap7/rmp/eco``. Every progress line of the stage begins with
``eco:``.

A round
-------

The input is extracted with the platform's RCX rules in a session of its own.
The ECO session then reads the database and the SPEF, once for each corner, so
that the edits see extracted values. It takes out the fill cells, starts an
incremental global route and sources the edit file.

Before any slack is read, the session moves its port budgets to where
sign-off puts them. The written SDC counts every port budget from one
register, which the flow chose nearest the mean clock arrival over both of its
corners. Sign-off loads one corner at a time and takes the register nearest
that corner's mean. On route-3 the flow's register for ``clk`` lies 15.7 ps
behind the mean at one corner, so the session read input hold 14 ps more
optimistically than sign-off did. Each budget is tightened by the largest
offset of its register from the mean on the side where the offset helps it:
the minimum input and maximum output delays by a late register, the maximum
input and minimum output delays by an early one. The log gives both offsets of
each register.

Cells that the edits added or resized are legalized while every other cell is
locked. The placer does not see wires, and the clock nets keep theirs through
the stage, so a changed cell can come to lie with a pin under a clock net's M2
wire. Where the router's only access to that pin is there, it shorts against
the clock wire in every round: on signoff-12 two hold buffers' output pins did
so four rounds running. Each changed cell with a signal pin's M1 shape under a
clock net's M2 shape (its own clock pins left out) is therefore moved to the
nearest free place, within three rows and forty sites, where no pin is under
one; a cell with no such place stays where it is, and the log names it. Each
net whose pins changed or moved loses its wire, the incremental
global route gives it new guides, and the detailed router routes it among the
kept wires, as described under Timing edits. The fill cells are placed again
and the supplies connected. The
database is written as ``6_1_fill.odb`` before the result is extracted and
timed.

The reroute (``eco_reroute`` in ``flow/eco_route.tcl``) takes the list of
changed nets, so an edit file or another script can call it after rewiring.

Checks
------

The round stops with a non-zero exit in these cases:

================================================  ==========================================
case                                              where it stops
================================================  ==========================================
an input file is missing                          before the database is read
a port budget of the SDC cannot be read           before the first slack is read
a changed net has no guide that reaches a pin     before the detailed route
the detailed router leaves a violation            after the route, fill and connection
a net is left unrouted                            after the route, fill and connection
worst setup or hold slack is lower than before    after the new extraction
================================================  ==========================================

The log also gives the number of kept nets that the router rerouted, with the
first 20 names. The router fixes whatever its own check finds in the input.
On the test design that alone rerouted two clock nets, and a round without
edits lost 0.11 ps of worst setup slack (1.53 ps on an earlier build of the
design), so it failed the slack check. A round that should leave timing alone,
such as a metal-only rewiring, may therefore need an ``ECO_SLACK_TOLERANCE`` of
a few ps. With ``ECO_SLACK_FLOOR`` set, the round also stops when its worst
setup or hold slack after the ECO, over both corners of the session, lies
below that floor.

The respin's steps each take a tolerance of 2 ps, the largest loss of a round
without edits rounded up, and a floor of 0 ps. A tolerance taken from the
base's margins (15 ps, as release 1.0 had it) would have let the hash step
alone end at -3.2 ps of hold on a base with +11.8 ps, and the two steps spend
30 ps between them.

Timing edits
------------

The default edit file, ``flow/eco_timing.tcl``, works on the extracted
parasitics in this order:

1. ``repair_design`` with a 5% margin on slew and capacitance, for the pins
   that the flow's design repair passed on estimates;
2. ``repair_timing -setup`` by sizing and Vt swaps, with the flow's setup
   margin;
3. an SLVT sweep: every cell on a path that still misses the setup margin at
   the slow corner goes to its SLVT twin, worst paths first, registers
   included, up to an SLVT share of ``ECO_SLVT_SHARE`` percent of the cells
   (default 20; the specification allows 25). Cells that drive a clock net
   and clock gates keep their Vt, so the tree is left alone;
4. ``repair_timing -hold``.

Registers keep their size. Release 1.0.1 opened the SDFH sizes for one more
setup repair, but a larger flop has its clock pin elsewhere, and the round
keeps every clock wire, so registers change only their Vt in the sweep.

The timing edits end by sourcing ``flow/respin_route.tcl`` (below), whose
reroute replaces the one of ``flow/eco_route.tcl``. With ``ECO_REROUTE_ALL=1``
(the default) it runs in its whole-block mode: pin access runs for the new and
resized cells, the changed nets get guides from the incremental global route,
and the scratch route holds every clock net as a special net with all its
shapes while every other signal net is free to it, the changed ones without a
wire and the rest with their present wires, which it may rip up and route
again. All of them are read back. The router's own check then runs over the
whole die in 25 um tiles with every net ordinary. A marker between two free
nets is left to the router, and sign-off's routing check judges the result. A
marker between a free net and a clock wire sends that net to the next round,
with a blockage: the marker's box widened by one pitch on its layer, or, within
1 um of the net's pin (where a widened box can close the net's only way in),
the clock net's own shapes on that layer that touch the marker. A net that
meets a clock wire next to its pin a second time gets the widened box after
all. After that first round, if the router left no violation, the later rounds
are the respin's: only the nets that met a clock wire are routed again, with
every other wire held as fixed metal near them, and a held net that they meet
joins them in the next round, up to ten rounds. Every clock net's wire is
compared, opcode for opcode, with the input's at the end, and an edit that
changes a clock net's pins stops the round. With ``ECO_REROUTE_ALL=0`` the
changed nets are routed alone among every other wire held from the first
round, as in the respin.

Against special wires the router's checker reports neither corner spacing
nor end-of-line keep-outs. Against blockages it reports corner spacing: in four
8 um boxes of the second round of eco-5's fifth trial, with the clock wires made
blockages, it showed every marker that the round's check had found there, and
some more at the seams of the copied rectangles, which a blockage does not
merge with its neighbours. The blockages exist only in the scratch route, so a
marker of the scratch route between one net and blockages alone is set apart
from its count and left to the round's check, which reads the database
without them. When the router stops with DRT-1231 in a
whole-block scratch route, the free wires of every cell whose pin it named
are destroyed and the round runs again, at most seven more times.

On route-4's database (run record eco-5) the whole-block rounds alone did not
end: the first routed clean with 44 markers against clock wires, a second
whole-block round took as long as the first and left 12, most of them next to
a pin, and a blockage next to a port pin left a short. On route-5's database
(eco-6) the stage ran to the end: the whole-block round routed clean after two
DRT-1231 retries and left 38 markers against clock wires, and seven respin
rounds took those to 2, 0, 1, 0, 2, 0 and 0 while the held signal nets that
the moved nets met went 18, 12, 8, 6, 9, 1 and 0; the route ended clean.

Two other ways were tried (eco-5) and dropped. Destroying every signal wire
around the held clock nets (on the clock-tree attempt F of cts-9) left about
1,100 corner-spacing markers against them, since the router does not check
corner spacing against special wires, and holding every other wire as well (on
route-4) took the scratch route past 33 GB, when the machine has 47.

The kit's LVT, RVT and SLVT twins differ only in their Vt layers, so a Vt swap
alone moves no pin: the round counts a cell as changed only when its footprint
or place changes, and a swapped cell's nets keep their wires.

Writing edits
-------------

The edit file is sourced in the ECO session after the incremental route has
started, with the flow's environment and ``eco_slack`` for progress. It may
call ``repair_timing``, ``replace_cell`` or odb connect and disconnect, and it
must not extract or estimate parasitics. Rebuffering must be left out
(``-skip_buffering``), since it builds its trees from global routes that a
routed database does not have in full.

For a metal-only respin, the edit file connects the spare cells and leaves
every cell in place. The stage then moves no cell and places the same fill
cells again, so only the metal and via layers change. The respin's edit
files also replace the route (see Respin route below), so that only the
changed nets get new wires.

Tool behaviour
--------------

These traps of the OpenROAD build on this machine shaped the stage. Each was
met on the test design.

- Ending an incremental global route that was started in a fresh session
  destroys the wire of every net. The kept wires are detached across it.
- The global router reaches a pin through access points kept from the base
  run. A resized cell has none for its new master, and its nets got guides that
  missed the pin. Pin access is therefore run again before the global route.
- After an extraction in the same session, the detailed router found the pins
  of untouched nets unconnected (DRT-0206). The input is extracted in its own
  session, and the result only after the database is written.
- Rebuffering on the routed database stopped with RSZ-0074. With no
  incremental route open, ``repair_timing`` crashed outright, so the edits run
  inside one.
- Detailed routing on a routed database keeps the wires it finds and reroutes
  only where its own check finds a violation.
- On route-3 the incremental detailed route stopped in its third iteration
  with DRT-1231 (a pin without an access point), twice at the SI pin of the
  same flop, which the edits had not touched. Pin access had found a point for
  every pin. Its first two iterations had taken 41 minutes on 12 threads, about
  as long as a full route, so the timing round now routes every signal net
  again. When the router stops with DRT-1231 anyway, the round destroys the
  wires of the named cell's nets and routes again, and after a second stop it
  destroys every signal wire.

Respin route
------------

The timing round routes every signal net again from its guides, which moves
wires all over the block. A metal-only respin should change no wire that its
edits do not need, and it should not take a full route's time, so the
respin's edit files end by sourcing ``flow/respin_route.tcl``, which
replaces the round's reroute for them:

1. the changed nets' wires are destroyed and the incremental global route
   gives them guides, with the kept wires detached across it, as in the
   timing round; every changed net's pins must lie in its guides;
2. every kept signal net is made special and loses its guides, and its shapes
   that lie within 10 um of a rerouted net's guides or pins (in bins of 2 um)
   are copied into a special wire, segments and vias from the database's path
   iterator and the router's RECT patches from the wire's opcodes;
3. that state is written as a DEF with the rerouted nets' guides, and the
   kept nets get their own wires and guides back at once;
4. a scratch session (``flow/respin_route_scratch.tcl``) reads the DEF and
   the guides and runs the detailed router, which sees the copied shapes as
   fixed metal and routes the rerouted nets alone, and their wires are built
   from the scratch session's DEF;
5. the router's own checker (``drt::check_drc``) runs over the rerouted
   wires' boxes, widened by 2 um, with every net ordinary, in a session of
   its own on a database written for it (``flow/respin_route_check.tcl``);
6. a kept signal net found in a marker with a rerouted net loses its wire
   and joins the rerouted nets, and steps 2 to 5 run again, for at most six
   rounds;
7. a clock net is never rerouted: a marker between a rerouted net and a clock
   net becomes a routing blockage on the marker's layer, the marker's box
   widened by one track pitch, in the DEF of every later round, and the
   rerouted net loses its wire and is routed again from its guides around
   it;
8. the step stops unless the last round's check finds no marker between a
   rerouted net and any other, and it checks that every kept wire that was
   not rerouted, every clock net's among them, is the same, opcode for
   opcode, as before the edits. An edit that changes a clock net's pins stops
   the step before the route.

After both steps, ``make clock-wires`` compares every clock net's wire
(points, vias and patches, as the database encodes them) and special wires
in each step's result with the base's and fails on any difference, and
``make clock-wires-bad`` shows it failing on copies of the base with a clock
wire destroyed, two clock wires swapped and a special wire added to a clock
net, and passing on an unchanged copy and on one with a signal wire
destroyed. On release 1.0's respin it names the two clock leaf nets that the
hash step had rerouted as held nets (``clknet_2_2__leaf_clock_tap_5_1_1_out``
and ``clknet_leaf_22_clock_tap_5_0_0_out``).

The three files are in the respin steps' stamps (``ECO_STAMP_FILES``). These
traps of the router shaped this:

- The router reads the guides of special nets too: with the kept nets'
  guides in place it went through track assignment and its first pass as
  in a full route.
- It checks each part of the block against the shapes in it. With every
  kept shape copied (1.48 million on rmp) its first pass went no faster
  than a full route's; the shapes far from the changed nets are left out.
- It does not hold its new wires to the corner-spacing and end-of-line
  keep-out rules against special wires: the first respin built with only
  special neighbours routed with 0 violations in the router's view, and
  sign-off's router check found 19 such markers and the deck 4 (run
  signoff-6). Keeping the nearby nets ordinary instead (run respin-3) let the
  router move them over held wires that it did not see, beyond the held area.
  Hence the check of step 5 with every net ordinary, which is how sign-off's
  router check sees the block, and the held area that grows with every net
  that a round reroutes.
- The checker keeps the design that it read first. Called a second time in
  one session, it judged the wires of the first round again, so each check
  runs in a fresh session.
- Run in the ECO session on the database, the router routed the hash step's
  nets clean and then crashed writing its pin access points back (signal 11
  in ``dbITerm::setAccessPoint``); from a DEF in a session of its own it does
  not write them into the ECO's database at all.

The DEF reader of step 4 accepts the paths that the database writes (points
with or without an extension, vias by name, RECT patches, the default width
under a net's non-default rule by TAPER) and stops on anything else. Read
back on 499 nets of the signed-off base and on all 62 of its routed nets with
a non-default rule, every wire equalled the database's.

Test on gcd
-----------

The stage was developed on the platform's ``gcd`` design, set up like ``rmp``
(three Vts, slow and fast corners, 950 ps clock), with 717 instances after the
base flow. Each round ran through ``flow/eco.mk`` on four threads and took
under three minutes. The timing round used an 870 ps clock and a hold margin
of 55 ps to give ``repair_timing`` work.

====================  ========  ========  ========  ========  =============  ===========  ==========
round                 setup     setup     hold      hold      changed nets   kept nets    router
                      before    after     before    after     routed         rerouted     violations
====================  ========  ========  ========  ========  =============  ===========  ==========
timing                -32.05    15.28     43.47     55.78     33             2 of 372     0
metal-only, 4 swaps   -32.05    -32.33    43.47     43.48     8              2 of 391     0
no edits              -32.05    -32.16    43.47     43.47     0              2 of 399     0
====================  ========  ========  ========  ========  =============  ===========  ==========

Slacks are in ps, worst over both corners.

The timing round swapped six cells to SLVT and inserted six hold buffers. Its
final report gave a worst setup slack of 15.28 ps and no hold violation, and
``check_placement`` passed on its ``6_final.odb``. The metal-only round moved
no cell, placed the same 317 fill cells and passed with a tolerance of 1 ps.
Without a tolerance it stopped, as did the round without edits. Each check in
the table of checks was seen to stop a round on a planted fault (a router cut
short after two passes, a net stripped of wire and guides, three cells on the
worst path set to LVT, upsized cells without the pin access refresh, a missing
input).

On rmp
------

The timing round on the route-3 database (run eco-4) took the worst setup
slack at SS from -22.1 to +17.8 ps and the worst hold slack at FF from -17.9
to +11.8 ps, with 1,562 cells swapped to SLVT, three registers upsized and
449 hold buffers. Every signal net was routed again in 61 minutes on 14
threads (0 violations, 507 mm of wire). Sign-off of the result (run
signoff-5) gave the same two slacks to 0.01 ps and passed.

The respin's hash step first kept the incremental route. On the ECO
database the router went through its iterations over the whole block (29
and 20 minutes for the first two on 8 threads), though only 63 nets had
changed, and stopped in the third with DRT-1231 on the SI pin of
``lane[3].u_lane_queue.head_addr[5]`` and the SE pin of
``u_drain.skid_beat[0][327]``, neither of them touched. The first of these is
the pin that stopped the timing round twice on route-3. Routing every signal
net again as well, the hash step ended clean in 71 minutes of detailed route
on 14 threads, 2.1 ps of setup below the base in the session's view (run
respin-1), with wires moved all over the block.

With the respin route (above), the hash step held 75,784 nets, copied
299,776 of their shapes in 1,354 bins around its 63 changed nets, and the
scratch session routed those nets clean in 5 minutes; the stray-flag step
held 75,822 nets and routed its 41 in 4.5 minutes. In both every kept wire
stayed as it was, and the session's setup slack moved from 17.82 to 17.79 ps
(run respin-2). Both steps took 46 minutes together. Sign-off of that
respin then found 19 router-check and 4 deck markers between rerouted and
held nets (run signoff-6). With the near nets ordinary, the steps routed
clean in the router's view in 17 and 26 minutes of detailed route, moving
153 and 284 near nets (run respin-3), and on the hash step's result alone
sign-off found 12 shorts and 27 corner markers along the moved near nets:
held wires are copied only within 10 um of the changed nets, and a near net
that the router moves follows its own guides past held wires whose shapes it
does not see. The route of the respin is therefore not finished.

The present route, with the checked rounds, replaced the near nets after
respin-3. Run for the hash step on the flow's routed database before its ECO
stage (run respin-4), it destroyed the wires of 63 changed nets and held
74,698 kept nets, 17,463 of them with shapes in its 1,352 bins. Its first
round routed clean in the router's view, and the check found 6 held nets in
corner-spacing markers on M2 and M3 with rerouted nets; the next two rounds
found one new held net each, and the fourth was clean: 63 changed nets and 8
held nets rerouted, the other 74,690 kept wires unchanged. Sign-off has not
judged that result.

On the signed-off base (run respin-5) the hash step rerouted 19 held nets in
5 rounds and the stray step 6 in 2, and sign-off's router check and deck
found nothing on the delivered respin (run signoff-8). A first attempt there
stopped because the check stripped the escapes from the names that the
checker prints (``u_regs.read_hold\[11\]``) and could not find the net; each
name is now looked up as printed.

With clock nets never rerouted (runs respin-6 and signoff-10), the hash step
reroutes 13 held signal nets in 3 rounds, with 4 blockages that keep two of
its rerouted nets off clock wires, and the stray step 6 held nets in 2
rounds. Every clock net's wires and vias equal the base's after each step,
and sign-off's router check and deck found nothing on the delivered respin
(run signoff-10).
