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

The four markers lie in the east, where the hash step's nets and the near
nets that it moved run, so keeping the near nets ordinary did not clear the
corner markers. The routing check had not ended when this record was
written; its tile reports so far list shorts among other markers, which
signoff-6's did not, consistent with near nets moved past held wires that the
router did not see (the weakness above). Not run: the stray step's result,
the gate count, the XOR below M1 and a whole sign-off of this build.
