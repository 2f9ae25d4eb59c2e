ECO trials on the route-2 database
==================================

The ECO stage's timing edits were tried on the route-2 database (signoff-3:
-53.8 ps at SS) before the next full flow run reached its ECO stage. Each
trial ran ``flow/eco.tcl`` through ``make``'s ``run`` target on four threads,
with the extraction of route-2 read back for both corners, and stopped after
the edits (the figures are on that extraction, before any reroute). The
extraction's 42 clock trunk and tap nets, named like their buffers, had no
parasitics in these sessions, as in signoff-3; the session's starting figure
equals sign-off's all the same (-53.79 ps).

=====  =========================================================  ==========  ==========
trial  edits                                                      setup, ps   TNS, ps
=====  =========================================================  ==========  ==========
       start (route-2, extracted)                                 -53.79      -16,855
1      design repair; sizing and Vt repair                        -38.29      -2,765
1      then an SLVT sweep of the failing paths, logic cells only  -27.80      -203
2      sweep with registers and, by a fault, clock buffers        -5.39       -5.4
3      sweep with registers, clock cells left out                 -18.31      -147
4      trial 3, then a second repair with SDFH sizes opened       -1.00       -1.0
5      trial 4, then a repair with buffering                      -1.00       -1.0
=====  =========================================================  ==========  ==========

What they showed:

- The design repair found 32 slew violations on the extracted parasitics and
  inserted 19 buffers; the routed database takes them (EST-0027 only warns).
- The sizing and Vt repair stops at -38.3 ps, as it had in the first try.
  Sweeping every cell of a failing path to SLVT moves what one swap at a time
  does not: 1,095 logic cells (share 7.0 to 9.9%) gave 10.5 ps.
- The flow keeps scan flops (SDF*) out of every repair, so no register had
  been sized or swapped. With the registers in the sweep, 1,970 cells (share
  10.9%) gave -18.3 ps. Trial 2 also took the clock buffers on the launching
  paths (a path's pins start on its clock tree) and reached -5.4 ps, which
  is useful skew by accident; the stage leaves cells that drive a clock net
  alone.
- A second repair with the SDFH sizes opened resized four cells, among them
  ``u_agu.issue_valid`` to SDFHx4, and left -1.0 ps on one endpoint
  (``u_agu.decoded_base[31]``, behind a 25 fF wire from ``_075122_``).
- Rebuffering found nothing to gain (RSZ-0075 on the long wire's driver),
  so the stage keeps ``-skip_buffering``.

Trial 3 went on into the reroute: 1,021 cells were free to move (the Vt swaps
are not counted as moved), 2,005 nets changed, pin access took 17 minutes,
and every changed net got guides to its pins. Its detailed route was stopped
at 20% (22.6 GB on four threads after 9 minutes), when the next flow run's
own detailed route began and the machine's memory ran short.

The stage's edits (``flow/eco_timing.tcl``) are now those of trial 4, in the
order design repair, sizing and Vt repair, SLVT sweep with registers, register
sizing, hold repair.
