Clock tree with register gates (cts-8)
======================================

The release 1.1 RTL (register clock gating, frozen at commit d4b6081) taken
from synthesis through placement, the clock tree and global route in
build/flow, 8 threads, with the flow of this commit. Five clock-tree attempts
were run on it in turn. Nothing was routed in detail, so every clock figure
below is a placement estimate with the clock wires on M4 and M5.

Synthesis and placement
-----------------------

::

   synth: 154 clock gates, 10413 flops             (122 register gates, 32 bank gates)
   place_report: cells 60587, cell area 8470.0 um2, taps 167.6 um2, banks 3745.3 um2
   place_report: core 122.04 x 197.64 um, utilization 51.3%
   place_report: SLVT cells 4035, 6.7% of cells
   scan_enable_tree: 387 buffers and 388 nets set dont_touch

Synthesis gives 55,628 cells, against 62,043 in release 1.0.1, with 3,754 flops
behind register gates. The placed-design check and ``signoff run --early`` on
the placed database both pass (``check_placed: all passed``, ``SIGNOFF
PARTIAL``, 5 passed).

Attempts
--------

=========================================  ==================  ============  ======================
attempt                                    gate against leaf   region means  result
                                           (median, largest)   round 1, SS
=========================================  ==================  ============  ======================
A gates off the tree, joined to the input  19.9, 71.9 ps       288 to 411    stopped in hold repair
  net of the nearest leaf                                      ps            at -75 ps (SI pins)
B as A, or one level higher                3.8, 52.8 ps        288 to 430    stopped in hold repair
                                                                             at -88 ps
C the tree built for the gated flops       2.9, 45.0 ps        300 to 375    hold -62.4 ps left at
  where they stand; each gate takes its                                      FF, 7,314 endpoints
  flops back above their leaf
D as C, regrouping broken by escaped       2.9, 17.2 ps        300 to 370    stopped
  names (0 flops regrouped)
E as C, each register's flops shared       3.2, 13.8 ps        300 to 364    setup +20.0 ps, hold
  among its gates by place                                                   +15.0 ps, 8,650 hold
                                                                             buffers
=========================================  ==================  ============  ======================

In A and B the gates were taken off the clock and their 3,754 flops left out of
the regions, so the west regions that hold the descriptor and index registers
had almost no leaves, and some gates joined a leaf net 35.7 um away. In C the
worst hold path showed the other cause: a slice of 32 flops of the decoded mask
was placed over the whole west strip, and its gate net took 58 ps at FF::

   clkbuf_0_clock_tap_0_2_0_out/Y (BUFx12)           24.4  183.8
   u_agu.u_decoded.slice[13].u_gate/GCLK (ICGx5)      58.8  242.6   32 loads, 50.4 fF
   u_agu.u_decoded.slice[13].value[19]/CLK            58.0  300.6
   slack (VIOLATED)                                          -62.4

E cuts each register's flops by place into as many groups as it has gates, so
that each gate's flops lie together (3,101 of 3,754 flops changed gate). One
attempt between D and E crashed in repair_design (signal 11 in
``dbNetwork::net``) after the leaves left without a load were destroyed; they
now stay as dummy loads cut to BUFx2.

Clock tree of attempt E::

   register_gates_on: 122 register gates on the tree, 106 one level higher, 48 emptied leaves cut
   register_gates_on: gate flops against their leaves, median gap 3.2 ps, largest 13.8 ps, mean offset +0.5 ps
   clock_balance: round 3, region means 352.6 to 375.0 ps, 25.8 ps a buffer
   clock_balance: 26 delay buffers ahead of the region taps
   clock_balance: 17 fine delay buffers
   clock_balance: clock_tap_0_1_0 as BUFx24_ASAP7_75t_L, 21.9 ps from the latest
   clock_balance: clock_tap_0_1_2 as BUFx12_ASAP7_75t_L, 22.3 ps from the latest
   clock_balance: clock_tap_0_0_0 as BUFx12_ASAP7_75t_L, 17.3 ps from the latest
   clock_balance: clock_tap_3_3_0 as BUFx8_ASAP7_75t_L, 0.0 ps from the latest
   [INFO RSZ-0046] Found 6472 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8650 hold buffers.
   worst slack max 20.02
   worst slack min 15.00

Region report on the clock-tree database (``make clock-regions-estimate``):

======  =============  ==========  =============  =============
corner  registers      spread      region means   widest region
======  =============  ==========  =============  =============
SS      10,456         74.3 ps     37.3 ps        42.1 ps (0,0,1)
TT      10,456         54.0 ps     25.2 ps        31.1 ps (1,1,0)
FF      10,456         42.1 ps     18.7 ps        26.2 ps (1,1,0)
======  =============  ==========  =============  =============

Release 1.0.1's clock-tree database read 60.9, 45.5 and 37.2 ps on the same
estimate with wires on M5 (run record clock-1). The fine step closed most
regions to within 1 ps, but eight regions in the west and middle (columns 0
to 2, bands 0 to 2) stay 12 to 22 ps early: neither a tap size nor one fine
delay buffer ahead of the tap closes their gap. Their own spread is 18 to
42 ps, and they hold the gated flops. The mean insertion at SS is 369 ps.

Gate enables (``make gate-enables`` on the clock-tree database, SS, placement
estimate)::

   gate_enables: u_agu.u_current                 10    297       21.1       83.9
   gate_enables: u_agu.u_decoded                 16    490       27.7       81.3
   gate_enables: u_agu.u_next                    22    689       25.5       83.8
   gate_enables: u_desc_in.u_desc_main           12    354       30.9       74.8
   gate_enables: u_desc_in.u_desc_skid           12    354       45.9       69.6
   gate_enables: u_desc_in.u_idx_main             8    256       79.9       80.1
   gate_enables: u_desc_in.u_idx_skid             8    256      147.7       73.6
   gate_enables: u_drain.skid\[0\].u_beat        17    529      315.7       83.3
   gate_enables: u_drain.skid\[1\].u_beat        17    529      351.9       88.1
   gate_enables: worst enable slack 21.1 ps at SS

Every enable meets the gate's setup with its early clock counted (the last
column, 70 to 88 ps, is how far ahead of its flops' mean a gate is clocked).

Hold buffers: 8,650 against 2,721 in cts-7. The endpoints that violate grow
from 3,963 to 6,472. Among the worst endpoints are the descriptor and index
registers fed from the west pins, which lost the enable multiplexer that
delayed their data, and scan inputs next to gated flops; the causes were not
counted endpoint by endpoint.

Global route
------------

::

   M2 35.81%  M3 44.46%  M4 21.91%  M5 21.88%  M6 19.23%  M7 4.05%
   Total      3319447    874162     26.33%     0 / 0 / 0
   [INFO RSZ-0032] Inserted 1386 hold buffers.

No overflow. The clock nets' guides of 3 um and longer lie 9.3% on M2, 16.7% on
M3, 28.7% on M4 and 42.9% on M5 (release 1.0.1's: 4.0, 14.5, 27.0 and 44.8%).
The clock layer range set before the global route (``set_routing_layers
-clock M4-M5``) did not keep the clock nets off M2 and M3, and in release
1.0.1 the detailed router put 74% of the region wire on M2 and M3 from guides
that were mostly on M4 and M5. The clock layers are therefore not repaired by
this run.

Not run: detailed route, extraction, the ECO stage and sign-off. Power, the
clock spread on the extraction and the DRC draws of release 1.1 are not
measured.

Next
----

- Keep the clock nets on their layers in the detailed route as well as the
  global route (the router takes guides, not the global router's layer range).
- Close the west regions' gap with a finer delay step.
- Bring the hold buffers down: a hold margin at the tree that follows the
  timing plan, and the port-fed registers' hold.
