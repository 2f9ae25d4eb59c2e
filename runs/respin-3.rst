Respin steps with the near nets kept ordinary
=============================================

``make respin-eco`` at commit 3bc11cc in a second clone, whose build folder
took copies of the clean clone's base and ECO results (kept there by their
stamps; the respin steps ran anew). The route is that of respin-2, except
that every net with a wire within 1 um of the changed nets' guides stays an
ordinary net in the scratch route, after sign-off of respin-2 found markers
between rerouted nets and held special wires (run signoff-6).

::

   hash step
   respin: 7222 nets with wires near the changed nets stay ordinary nets
   respin: 68562 nets held as special nets, 10375 of them with 136980 shapes in the changed nets' bins
   [INFO DRT-0199]   Number of violations = 379.   (then 195, 194, 13, 6, 4, 4, 0)
   Took 992 seconds: detailed_route ...
   eco: router routed 63 changed nets and rerouted 153 of 7222 near nets; the other 68562 kept nets are unchanged
   eco: setup 17.82 to 17.77, hold 10.75 to 10.75, tolerance 15

   stray-flag step
   respin: 6457 nets with wires near the changed nets stay ordinary nets
   [INFO DRT-0199]   Number of violations = 582.   (then 439, 436, 17, 9, 9, 0)
   Took 1583 seconds: detailed_route ...
   eco: router routed 41 changed nets and rerouted 284 of 6457 near nets; the other 69365 kept nets are unchanged
   eco: setup 17.77 to 16.72, hold 10.83 to 10.84, tolerance 15

Both steps routed clean in the router's view, but its first pass found 379
and 582 violations where respin-2's had found 111 and 42, and it moved 153
and 284 near nets to clear them; the detailed routes took 17 and 26 minutes
against 5 and 4.5.

Cause, seen by reasoning and not yet by a run: a held net whose wire reaches
into the bins gets only those of its shapes that lie in the bins, so a
held wire can end short of where it really goes, and such a cut end makes an
end-of-line or corner case against the near nets that does not exist in the
layout. Moving near nets to clear those, the router works where the held
nets beyond 10 um have no shapes at all, so a near net's new wire can also
come too close to a held wire that the router did not see. Sign-off's router
check and the deck judge the result; copying each touched held wire whole,
and widening the held area around every near net that the router moves, are
the fixes to try next.

Sign-off of the hash step alone
-------------------------------

``signoff run signoff/rmp_respin.toml --only routing,drc -j 8`` on the hash
step's result, copied to the respin's file names in a third checkout (the
patched RTL of both changes beside it, which these two checks do not read):

::

   FAIL  drc          3 of 5 items passed, 1170 s
         fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (119.65, 44.69) in rmp
         fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (114.04, 95.52) in rmp,
              (111.30, 98.69) in rmp, (122.64, 43.94) in rmp

   FAIL  routing      3 of 10 items passed, 1519 s
         fail rules/Corner_Spacing/M2: 1 ... _043175_ and net10919 at 119.653 44.685 um
         fail rules/Corner_Spacing/M3: 26 ... _001748_ and _048987_ at 86.643 37.465 um, ... and 23 more
         fail rules/Short/M3: 3, rules/Short/M4: 4, rules/Short/M5: 5, rules/Short/M6: 2
         fail shorts: 12 shorts: clknet_0_clock_tap_4_2_0_out to lane[3].u_return_lane.low_data[51]
              on M3 at 93.789 128.727 um, ..., net12847 to net13419 on M4 at 39.477 109.404 um, ...

The markers lie far beyond the changed nets (west at x = 39 um, north at
y = 128 um), along the near nets that the router moved: a moved near net
follows its own guides, which reach where the held nets have no shapes, and
it was routed over wires that the router did not see. This confirms the
weakness above, and makes the second attempt worse than the first (12 shorts
and 27 corner markers against 19 markers and no short). Not run: the stray
step's result, the gate count, the XOR below M1 and a whole sign-off of this
build.

Next attempt: keep the near nets' wires fixed (held, with every shape of a
touched wire copied whole) and let the router move only the changed nets,
then repair what its corner and end-of-line checks miss against special
wires, or route the changed nets with every wire that their area touches as
an ordinary net whose guides end at that area.
