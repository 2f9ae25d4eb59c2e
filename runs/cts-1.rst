First clock tree
================

The placed database of commit e0e65fc (place-2) taken through the stock clock
tree step with the bank clock pins off the tree, M5 clock wires and a BUFx12,
BUFx8 and BUFx4 buffer list, then timing repair. A second session rebuilt the
tree alone on the same database to read the paths (``openroad``, 4 threads, SS
Liberty, placement parasitics, propagated clocks). The repair was stopped
after 35 minutes, since it was not converging.

What the tools said
-------------------

::

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 ...
   [INFO CTS-0035]  Number of sinks covered: 20.
   [INFO CTS-0036]  inserted 48 delay buffers
   repair_timing, iteration 2020:  WNS -91.2 ps  TNS -159,044 ps  1,584 endpoints
     (started at -145.3 ps on u_drain.output_beat)

   hold  u_return_in.reply_data[17] -> lane[0].u_return_lane.u_bank_low ... /wclk
         bank clock pin at 932.0 ps (20 delay buffers, then the write gate at 193 ps)
         data at 485.8 ps, slack -504.1 ps
   setup u_return_in.reply_count[84] -> _85108_/ENA (ICGx1, gate of 53 lane-queue entry flops)
         gate clocked at 264.8 ps, its flops at about 477 ps, setup 70.4 ps, slack -268.2 ps

Cause
-----

The tree builder took every clock gate, 79 inferred ones and the 32 bank gates,
as a macro sink and built a separate tree for them. It then padded each gate's
branch to the latency of its own subtree. The bank gates drive nothing while
the bank pins are off, so their branches got the whole register latency in
delay buffers, and the banks ended 500 ps behind their flops. The inferred
gates were clocked ahead of their flops by the depth of their subtrees, with
70 ps of setup at the gate, and the lane-queue entry gates take their enables
from the grant loop, which is the longest path of the design.

Fix
---

- Synthesis infers no clock gates. The remaining gates are the bank wrappers',
  as the plan has them. This costs about 11,500 cells of enable multiplexers
  (62,043 cells at synthesis against 50,547) and more clock power.
- The bank gates' clock pins leave the clock before the tree and are joined
  after it to the input net of the nearest leaf buffer, so that the gate's
  delay stands in for the leaf buffer's (``flow/bank_clocks_off.tcl``,
  ``flow/bank_clocks_on.tcl``).
- The node stage opens a node on an OR of the reply select bits instead of the
  reply count (place-2's worst path).

Not checked: hold at FF, and the tree's own skew, were not read on this run.
