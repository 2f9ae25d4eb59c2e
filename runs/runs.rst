Runs
====

Each run that decided something has a record in this folder. Timing is at SS
(0.63 V, 100 C) with 5% derates, 27 ps setup uncertainty and ideal clocks.
Hold, overflow and DRC stay blank until a run reaches the clock tree and
routing, which none has yet.

===================  =========  =======  =======  ========  ========  ===  ======  ====================
run                  stage      WNS, ps  TNS, ps  hold, ps  overflow  DRC  cells   cell area, um2
===================  =========  =======  =======  ========  ========  ===  ======  ====================
sizing, N = 2, 3, 4  synthesis                                             48,628  10,196 (banks incl.)
place-1              placement  -123.6   -56,820                           53,712  7,710
place-2              placement  -16.7    -127                              54,769  7,905
===================  =========  =======  =======  ========  ========  ===  ======  ====================

Records: sizing.rst, place-1.rst, place-2.rst.
