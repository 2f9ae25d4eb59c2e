Clock tree without inferred gates
=================================

Two clock-tree runs of commit f432db6 (62,043 cells at synthesis, no inferred
clock gates) on the same placed database, 8 threads, stock tree builder with
M5 clock wires and BUFx12, BUFx8 and BUFx4, then the POST_CTS hook: bank
gates back on the tree, SDC read again with the built tree, setup and hold
repair with the slow and fast corners loaded. The clock figures come from
``scripts/clock_report.sh`` on placement parasitics (estimates).

Run cts-2: bank gates as synthesized
------------------------------------

The bank gates (ICGx1) were joined to the input net of the nearest leaf
buffer. The repair met setup (+11.1 ps) and hold (+15.0 ps at the 15 ps
margin), but it took 9,410 hold buffers.

::

   [INFO RSZ-0046] Found 5444 endpoints with hold violations.
     0 | ... | -190.150 | lane[4].u_return_lane.u_bank_low.g_depth_64.u_regfile/wdata_in[63]
   [INFO RSZ-0032] Inserted 9410 hold buffers.
   clock_report (SS): clk registers mean 363.6 ps, banks mean 514.9 ps

The buffers ended on 2,771 scan inputs (Q to SI hops between flops of
different leaves) and on 1,075 bank pins. A bank clock pin is 25 fF, which an
ICGx1 took 193 ps to drive, so the banks were clocked 150 ps after their flops
against a bank hold time of 50 ps.

Run cts-3: sized gates, earlier taps, smaller margin
----------------------------------------------------

The bank gates are sized to ICGx4 in the PRE_CTS hook and joined two levels
above the nearest leaf, and the hold margin is 8 ps. Global routing of this
database then showed ``scan_en`` as one net of 10,444 pins, since
repair_design leaves a net under case analysis alone, and the run was stopped
there. The POST_CTS hook now lifts the case on ``scan_en`` for one
repair_design, which added 1,025 buffers, and the step was run again
(cts-4, same figures otherwise).

=========================  ==========  ==========
figure                     cts-2       cts-4
=========================  ==========  ==========
setup WNS at SS, ps        +11.1       +2.6
hold WNS at FF, ps         +15.0       +8.0
hold buffers               9,410       3,196
cells after the step       78,175      72,993
clk registers, SS, mean    363.6       369.2
clk registers, SS, skew    124.1       123.7
bank clock pins, SS, mean  514.9       349.8
=========================  ==========  ==========

The register skew of about 120 ps at SS (110 at FF) comes from a few late
leaves: the mean is 369 ps and the latest pin 461 ps. It was not traced
further in this run. Setup and hold are judged on the routed database.
