Runs
====

Each run that decided something has a record in this folder. Setup is at SS
(0.63 V, 100 C) and hold at FF, with 5% derates and 27 and 8 ps of
uncertainty. Placement runs use ideal clocks, and later runs propagated
clocks. Flow figures before the final report rest on placement or global-route
parasitics.

===================  ==========  ========  ========  ========  ========  =======  =========  ==========================
run                  stage       WNS, ps   TNS, ps   hold, ps  overflow  DRC      cells      cell area, um2
===================  ==========  ========  ========  ========  ========  =======  =========  ==========================
sizing, N = 2, 3, 4  synthesis                                                    48,628     10,196 (banks incl.)
place-1              placement   -123.6    -56,820                                53,712     7,710
place-2              placement   -16.7     -127                                   54,769     7,905
cts-1                clock tree  -91.2     -159,044                               stopped
cts-2                clock tree  +11.1     0         +15.0                        78,175
cts-4                clock tree  +2.6      0         +8.0                         72,993
route-1              route                                     0         0        73,718     9,960
signoff-1            sign-off    -5.1      -10       -2.1                185,980  73,718     9,960
eco-1                ECO         failed
signoff-2            sign-off    -5.1      -10       -2.1      0         1,262    73,718     9,960
grid-1 (trials)      placement                                                               drop 1.42 to 1.83% (quick)
place-3              placement                                                    67,002     9,257 (taps, spares)
cts-5 stock          clock tree  +18.7               +15.0                                   (1,649 hold buffers)
cts-5 designed       clock tree  +11.9               +15.0                                   (4,453 hold buffers)
cts-6                clock tree  -5.4                +15.0                                   (4,942 hold buffers)
route-2              route       -67.4 GR                      0         0        74,915
signoff-3            sign-off    -53.8     -17,510   passes              506
eco-2 (trials)       ECO         -1.0 *                                                      (route-2 input)
place-4              placement                                                    66,946     9,255 (taps, spares)
cts-7                clock tree  +19.5               +15.0                                   (2,721 hold buffers)
route-3              route       -9.8 GR                       0         0
signoff-4            sign-off    -22.1     -1,639    -16.1               0
eco-3                ECO         +20.3 *             +15.0 *                                 DRT-1231, again
eco-4                ECO         +17.8     0         +11.8               0        76,672     10,116
signoff-5            sign-off    +17.8     0         +11.8               0        76,672     10,116 (SIGNOFF PASS)
respin-1 (hash)      ECO         +15.8 *   0         +10.8 *             0                   16 spare XOR2 (first try DRT-1231)
respin-2 (hash)      ECO         +17.8 *   0         +10.8 *             0                   16 spare XOR2, 63 nets routed alone
respin-2 (stray)     ECO         +17.8 *   0         +10.8 *             0                   16 spare gates, 1 spare flop, 41 nets
signoff-6 (respin)   sign-off    +17.8     0         +11.8               23       76,672     10,116 (FAIL: routing, drc)
respin-3 (hash)      ECO         +17.8 *   0         +10.8 *             0                   near nets ordinary, 153 moved
respin-3 (stray)     ECO         +16.7 *   0         +10.8 *             0                   near nets ordinary, 284 moved
respin-4 (hash)      ECO         -22.1 *             -17.9 *             0                   pre-ECO base, 4 checked rounds
signoff-7            sign-off    +17.8     0         +11.8               0        76,672     10,116 (SIGNOFF PASS, empty build)
respin-5 (hash)      ECO         +17.8 *   0         +10.8 *             0                   5 checked rounds, 19 held nets
respin-5 (stray)     ECO         +17.8 *   0         +10.8 *             0                   2 checked rounds, 6 held nets
signoff-8 (respin)   sign-off    +17.8     0         +11.8               0        76,672     10,116 (SIGNOFF PASS)
signoff-9            sign-off    +17.8     0         +11.8               0        76,672     10,116 (both PASS, release 1.0)
clock-1              analysis                                                                spread 65.8 ps at SS, 58.4 between regions
floorplan-1          analysis                                                                north-west corner 12.7% dense, core 52.7%
respin-6 (hash)      ECO         +17.8 *   0         +10.8 *             0                   3 rounds, 13 held nets, 0 clock nets
respin-6 (stray)     ECO         +17.8 *   0         +10.8 *             0                   2 rounds, 6 held nets, clock wires equal
ir-1 (trials)        sign-off                                                                drop 0.62 to 3.01% (ir, 23 grids)
mutants-1            mutants                                                                 five draws: 14 survivors to 4, all proved (one under a rule)
drc-1 (draws)        sign-off                                            0                   166 of 273 windows, all pass
signoff-10           sign-off    +17.8     0         +11.8               0        76,672     10,116 (both PASS, release 1.0.1)
scan-enable-1        analysis                                                                scan_en tree on 1.0.1's placement, 69-deep chain to 8 levels
leakage-1 (trial)    ECO         +18.1               +11.8                        76,672     SLVT 10.6% to 3.25%, leakage 2.221 to 2.157 mW
rtl-points-1         analysis                                                                98 undecided points: context bits 2:1 copies without reset
mutants-2            mutants                                                                 release 1.1 RTL: 30 of 30, 19 of 20, one survivor argued equivalent
cts-8                clock tree  +20.0               +15.0     0                  71,115     release 1.1 RTL, 8,650 hold buffers, spread 74.3 ps (estimate)
route-4              route                                     0         0                   release 1.1 tree E routed: spread 87.4 ps at SS (extraction), 25.51 mW std cells before ECO
cts-9 (attempts)     clock tree  +20.2               +15.0                                   scan order by clock net, gate trim, corrections: 47.7 ps predicted (G2)
eco-5 (trials)       ECO         +19.6 *             +15.0 *                                 clock nets held; not run to the end
route-5              route       -0.6 *              -12.9 *   0         0                   release 1.1 tree G2 routed: spread 60.7 / 49.3 / 48.7 ps (extraction)
eco-6                ECO         +16.7 *             +10.9 *   0         0                   ECO stage to the end on route-5: whole-block round, 7 respin rounds, SLVT 7.06% to 2.11%
cts-10 (trials)      clock tree  +20.0               +15.0                                   leaf trim, G2's own corrections: 32.7 / 27.0 / 31.6 ps predicted (A3c)
signoff-11           full build  +16.7 *             +10.9 *   0         0                   first 1.1 build from empty: repeats route-5/eco-6; respin gate check failed on 4,281 fillers
respin-copy-1        check                                                                   patches skipped inside the checkout; marker check and respin bench in CI
credits-1            probe                                                                   limit 64 only at N = 2; unrelated bases drain at up to 32.63 cycles a vector
stream-1             RTL                                                                     lanes leveled after a wait for room: streams after contention 32.91 to 32.00
signoff-12           full build  +5.99 *             -2.11 *   0         0        55,150     leveling RTL, gates from ICGx4: first ECO run stopped on 2 shorts in every round
signoff-12 (ECO 3)   sign-off    +19.8               +13.9     0         0        55,134     ECO routed clean, respin checks pass; SIGNOFF FAIL on TT clock slew alone (124 pins, 102.1 ps)
drain-1              RTL                                                                     D1 reads an empty drain's group: a beat is offered with drain_ready low; drain bench
stream-2             RTL                                                                     limits short of the round trip: the respin needs 31 for 32.00, the base 30
signoff-13           full build  +10.15 *            -3.24 *   0         0        55,063     mended drain, 122 register gates split into 439: routed base's clocks check passes (TT slew 33.8 ps); ECO routed clean, stopped on setup -12.01 ps
===================  ==========  ========  ========  ========  ========  =======  =========  ==========================

Records: sizing.rst, place-1.rst, place-2.rst, cts-1.rst, cts-2.rst (cts-2 to
cts-4), route-1.rst, signoff-1.rst, eco-1.rst, signoff-2.rst, grid-1.rst,
place-3.rst, cts-5.rst (cts-5 and cts-6), route-2.rst, signoff-3.rst,
eco-2.rst, place-4.rst, route-3.rst (cts-7 and route-3), signoff-4.rst,
eco-3.rst, eco-4.rst, signoff-5.rst, respin-1.rst, respin-2.rst, signoff-6.rst, respin-3.rst, respin-4.rst, signoff-7.rst,
respin-5.rst, signoff-8.rst, signoff-9.rst, clock-1.rst, floorplan-1.rst, respin-6.rst, ir-1.rst,
mutants-1.rst, drc-1.rst, signoff-10.rst, scan-enable-1.rst, leakage-1.rst,
rtl-points-1.rst, mutants-2.rst, cts-8.rst, route-4.rst, cts-9.rst, eco-5.rst, route-5.rst,
eco-6.rst, cts-10.rst (region tables in tables/), signoff-11.rst,
respin-copy-1.rst, credits-1.rst, stream-1.rst, signoff-12.rst (region
table in tables/), drain-1.rst, stream-2.rst, signoff-13.rst.
Figures
marked * are the ECO session's own, on the input's extraction before
rerouting (respin-1 to respin-3: on the result's extraction). The
route-2 WNS is the global-route estimate (GR). Placement and
clock-tree figures are the flow's own; sign-off figures are ``signoff``'s,
setup at SS and hold at FF, in either mode.
