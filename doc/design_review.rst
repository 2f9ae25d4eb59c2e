Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below was shown with a failing case. A second reading of the plan and
the requirements gave cases 11 to 15. Runs are named by their testbench plusargs (``test=NAME``),
and checks by their script.

=====  ===========================  ========  ===============================  ===============================
no.    failing case                 severity  fix                              test or run
=====  ===========================  ========  ===============================  ===============================
1      With about 7 port cycles     high      The round trip of the            ``test=workload`` at a memory
       between issue and drain, a             requirements is defined as the   round trip of 56, one below
       memory round trip of 127               slot cycle (issue to the next    32·N − p = 57, prints
       cycles holds a slot 134                possible issue into the slot,    ``drain_cycles_per_vector`` (at
       cycles, 33.5 cycles per                at most 32·N), and the memory    most 32); ``test=rt127`` prints
       vector.                                round trip it allows is stated   its figure, reported in the
                                              (32·N − p).                      README.
2      After a ``clk`` reset in     high      A quiet window of 512 cycles     ``test=reset_clk``
       mid-traffic, an old reply              after the reset drops every
       tagged for context 0 lands             reply and counts no credit;
       in a new vector and returns            the memory round trip must
       a credit never counted.                stay below it.
3      Vector 4 reuses context 0    high      Busy bit per group slot, idle    Murphi pipeline model;
       while vector 0 drains; a               context = no busy slot, N + 1    ``test=random`` and
       per-context id, count or               vector records in drain order.   ``test=masks`` stream more than
       idle bit goes wrong and the                                             N vectors of mixed counts and
       drain hangs.                                                            ids.
4      node = addr[6:3] lets        high      Node field in its own kept       placed-design check (node flops
       synthesis merge node and               flops in every lane-queue entry  and kept buffers present, no
       address flops; the respin              and in N2; the respin's XORs     shared logic); respin gate count
       then needs 32 gates inside             land ahead of the queue.         (16 and 16 gates, signoff-10)
       the grant loop.
5      The reserved status bit's    high      Clear by writing one beside      placed-design check (read-path
       read-path flops are swept,             ``misaligned``; reserved         flops and idle bits present);
       one of them on ``pclk``,               read-path flops kept tied low;   respin gate count (16 and 16
       and every spare flop is on             eight idle-context bits          gates, signoff-10)
       ``clk``.                               registered in R1; a spare flop
                                              on ``pclk`` near ``rmp_apb``.
6      Scan flops have no reset,    medium    Handshake outputs forced low     ``test=reset_clk`` asserts
       so ``desc_ready`` stays                after their registers by the     ``rst_n`` between edges with
       high into the reset and a              reset; reset held at least       ``desc_valid`` high; four-state
       descriptor is taken and                three cycles of a running        reset simulation (``make
       lost.                                  clock.                           reset-x``, signoff-2)
7      An APB write is executed     medium    The crossing's ``clk`` side is   ``test=reset_apb`` and
       on the ``clk`` side and                cleared only when both resets    ``test=reset_clk`` make accesses
       reported as an error on the            are asserted, and decides        across each reset and in the
       ``pclk`` side around a                 execution or refusal at one      first cycle after it.
       reset of one domain.                   edge, returning the decision
                                              with the acknowledge.
8      A registered                 high      ``drain_ready`` holds the        ``test=random`` with random
       ``drain_ready`` loses or               output register directly; its    ``drain_ready``; the drain
       repeats a beat.                        registered copy stops D1, with   bench's ``test=held`` and
                                              a skid for the beats in flight.  ``test=follower``
                                              An empty drain reads without
                                              it.
9      A byte index such as 0x13    medium    Base and indices must be         ``test=misaligned``
       spans two words on two                 multiples of 8; bits 2:0 are
       nodes.                                 cleared and a sticky
                                              ``misaligned`` bit is set.
10     The crossing over the banks  low       The crossing is on M6 (about     global route of route-2: 41 to
       was planned on M5 and M7,              300 nets against 875 tracks      65 nets cross each bank column
       which run north-south.                 per 56 um row).                  on M6 in each slice row, against
                                                                               876 tracks, 1 to 3 on M2 and M4
                                                                               (``scripts/bank_crossing.py``)
11     The drain takes a group      high      A group is ready only when its   Murphi pipeline model;
       before it is issued: a                 slot is busy; issue sets busy    ``test=masks`` delays the second
       slot keeps the mask bits of            and need and clears valid at     index beat of the reusing
       its previous occupant, so a            one edge.                        vector by 300 cycles.
       reusing vector whose second
       index beat is late loses
       elements and hangs.
12     The number of index and      high      A vector has exactly             ``test=masks`` (counts 1, 7, 9,
       drain beats for a count                ceil(count/8) groups, index      100, 255, 256) and
       below 256 was open (32 or              beats and drain beats, stated    ``test=indexed``
       ceil(count/8)).                        in the interface document.
13     Kept node flops do not keep  high      Each lane's two changing node    placed-design check (no logic
       the respin within 30 gates:            bits pass through kept buffers   shared between the node path
       synthesis can share the                that feed only the node field.   after the buffers and the
       gate ahead of the node and                                              address flops); respin gate
       address flops.                                                          count (16 and 16 gates,
                                                                               signoff-10)
14     An asynchronously asserted   medium    Reset assertion is synchronized  ``test=reset_clk`` checks that
       reset drops ``req_valid``              too; the synchronized reset      every output changes only at a
       inside the router's setup              clears the state and forces the  ``clk`` edge when ``rst_n``
       window.                                handshake outputs low.           falls between edges.
15     After a reset of the port    high      Credit limits reset to 0; no     ``test=reset_clk`` (no request
       alone the credit limits                request is sent until firmware   before the limits are written)
       return to 64 and overrun a             writes them.
       node whose limit firmware
       had lowered.
=====  ===========================  ========  ===============================  ===============================

Register clock gating
---------------------

The register clock gating of release 1.1 (specification, Register clock
gating) was read once, before its first full run, by a reviewer who had no
part in it, against the RTL, the constraints and the scan scripts. The
review covered the enables' timing, function, scan shift through gated
registers, and a reset of either domain while a gate is shut.

=====  ===========================  ========  ===============================  ===============================
no.    failing case                 severity  fix                              test or run
=====  ===========================  ========  ===============================  ===============================
16     The mutant proofs of the     high      The proofs read a model of the   ``make proofs`` and
       AGU and the return lane did            gated register as flops with an  ``make proofs-bad``
       not elaborate: they lacked             enable, for the functional mode
       the gated register, and the            (``scan_en`` low), and the
       drain's new test enable was            miters tie ``scan_en`` low.
       left open.
17     Five enables end the A1      medium    The gate is joined one level     ``make gate-enables`` on the
       issue logic, two to five               above the leaf, or two where     database after the tree and on
       levels after ``issue``, and            its flops need it, so its clock  the signed-off database; sign-
       the descriptor and index               comes one or two buffers early;  off's setup at every gate's
       enables take a west input.             the release 1.0.1 paths to the   enable pin
       Before the tree, timing                replaced multiplexers had +18
       sees neither the gate's                to +41 ps, and the estimate at
       early clock nor the                    the gates is +50 to +135 ps.
       multiplexer it replaces.
18     A main register that no      low       None needed: each reader is      A second top that keeps copies
       longer loads the pins when             qualified by a valid bit that    loaded as before compared them
       empty, or the odd-lane                 the cycle clears, and the        at every read in all 12 bench
       offsets, could change what             shifted offsets are exact.       runs: 0 mismatches in 449,674
       a consumer reads.                                                       reads, and a planted offset
                                                                               fault was caught (review run,
                                                                               not in the repository)
19     The descriptor and index     low       None needed: the unknown bits    four-state reset check
       main registers stay unknown            are data, and no control output  (``make reset-x``) on the
       after reset until the first            depends on them.                 final netlist
       entry, and a gate's latch
       starts unknown.
20     The bench never raises       low       Scan shift is checked on the     scan flush on the final
       ``scan_en``, so a fault on             final netlist, through every     netlist (``make scan-flush``)
       a gate's test enable                   gated flop.
       survives the bench.
21     The specification said       low       The text names the A1 enables    specification, Register clock
       every enable came from                 and their depth.                 gating
       flops and one port.
=====  ===========================  ========  ===============================  ===============================
