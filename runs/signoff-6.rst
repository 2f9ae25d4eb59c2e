Sixth sign-off run (first sign-off of the respin)
=================================================

``make signoff-respin SIGNOFF_JOBS=6`` in the clean clone at commit f38f469,
on the respin of run respin-2 (both steps routed with only their changed nets
in the scratch route), with the base's flow, ECO and the two respin steps kept
by their stamps. It ran ``signoff run signoff/rmp_respin.toml --record -j 6``
beside the respin's own checks and took 49 minutes. The clone has no lock
folder beside it, so the lock was not compared there.

::

   SIGNOFF FAIL rmp_respin (not signed off): 26 passed; failed: routing, drc;
     not applicable: lock, antenna, rebuilt, levels, faults, record
   FAIL  routing      4 of 7 items passed
         fail rules/Corner_Spacing/M2: 3 ... _042491_ and _042820_ at 108.157 15.291 um, ...
         fail rules/Corner_Spacing/M3: 13 ... _000273_ and u_regs.read_hold[11] at 89.523 189.407 um, ...
         fail rules/Lef58EolKeepOut/M2: 3 ... clknet_2_2__leaf_clock_tap_5_1_1_out and
              u_agu.lane[4].node_folded[0] at 113.337 87.786 um, ...
   FAIL  drc          3 of 4 items passed
         fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm'
              at (67.74, 164.87) in rmp, (66.19, 172.16) in rmp, (106.55, 189.07) in rmp and 1 more
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 98 of 34934 compare points rest on 20000 random cycles
              (lane[0].u_lane_queue.entry_tag[20], ... and 95 more)

Cause
-----

Each of the 19 router-check violations pairs a net that a respin step
rerouted with a net that the scratch route held as a special wire, at a
corner or a line end within a few nanometres. The scratch route's router
reported 0 violations in both steps, so it does not hold its new wires to the
corner-spacing and end-of-line keep-out rules against special wires. The four
M3.S.6 markers of the deck are the same kind of corner; the three named lie in
the north, where the stray step's nets run (the deck ran on 55 of the die's
273 windows). No other check failed.

Fix
---

Nets with a wire within 1 um of the changed nets' guides now stay ordinary
nets in the scratch route, with their wires and guides, so that the router
checks every rule against them and may move them; only the nets farther away
are held as special wires (commit 3bc11cc). Not yet run through sign-off at
this record.

Figures of the run
------------------

Every other check passed with the base's figures to within 0.1 ps:
setup +17.8 ps at SS (func; +126.8 at TT, +172.2 at FF; shift +172.5 at
SS), hold +11.8 ps at FF (+16.4 at TT, +25.2 at SS), port skew 34.1 ps at
SS, clock slew 27.4 ps, static drop 0.74% (5.2 mV), power 76.97 mW at TT
(estimates: the banks have a typical view only), 76,672 placed cells, no cell
added, moved, removed or resized, 104 nets rerouted, wire 507.8 mm and
763,161 vias. The bench's figures equal the base's (32.00 drain cycles per
vector, 5 cycles return to drain, 2 cycles credit turnaround); coverage 100%
of lines and 99.07% of branches; mutants 30 of 30, and 19 of 20 in control
logic (95%, against the bar of 14 of 20). The control mutant that survived
inverts the node compare of the credit-limit write in the register block
(``request_address[5:2] == node``), so that a write sets every other node's
limit instead of its own. No test of the bench caught it; one that writes a
different limit to each node and checks each node's credits and read-back
would. The register block is the base's, so this is a weakness of the bench
for both revisions (the base's run drew other mutants), open until such a
test is added. The [frozen] table passed: placement, the
clock tree and every layer below M1 are the base's.

The respin's own checks passed beside it: the XOR of the layers below M1
between the base's GDS and the respin's found every layer identical, and the
gate count and the XOR were each seen failing on their planted inputs.

The run wrote a record of the respin into runs/signoff.csv in the clone; a
failing run's figures are not committed as the record.
