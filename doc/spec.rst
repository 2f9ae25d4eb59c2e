Eresma-RMP specification
========================

Eresma-RMP is the remote vector-load port of one vector core. It takes load
descriptors from the core's load unit on its west edge, forms one 48-bit
address for every enabled 64-bit element, sends the requests to 16
word-interleaved memory nodes through the router on its east edge, collects the
replies in any order, and drains each vector to the load unit in element order,
eight elements per cycle. The block ``rmp`` is flat, in ASAP7 at 1.125 GHz
(888.888 ps), with sixteen ``fakeregfile_64x64`` banks. It is delivered twice:
the base revision, and a metal-only respin that changes the node hash and adds
a sticky stray-reply flag.

What is seen at the ports and registers is specified in the interface
document, which is the reference for verification. This document gives the
structure behind it, its sizes and margins, and the floorplan and clocking.

Element, stride, index and mask semantics follow "Design and performance of the
IBM Enterprise System/9000 Type 9121 Vector Facility", section "Review of the
IBM ESA/390 Vector Architecture" (256 elements, one mask bit per element, the
stride counted in elements) and subsection "Vector facility controls and
instruction execution" (indirect addresses as a 32-bit integer vector added to
a base), and "Arquiteturas Ortovetoriais", sections 2.1 and 3.1 (a running
address stepped by the stride, and a queue deeper than the memory latency).

Pipeline
--------

A descriptor is split into groups of eight elements, one per lane. Lane j
carries the elements with ``e mod 8 = j`` from address generation to the
request pins, and the return lane j brings them back to the bank pair of lane
j. Each stage below takes one ``clk`` cycle.

=====  ======================  ===============================================
stage  unit                    work
=====  ======================  ===============================================
W1     ``rmp_desc_in``         two-entry skid buffers for descriptors and index
                               beats
P      ``rmp_agu``             start address of every lane (base + 8·j·stride)
                               and the group step (64·stride) of the next
                               vector, prepared while the current one issues
A1     ``rmp_agu``             slot check, eight addresses (running address or
                               base + index), misaligned check, tags
A2     ``rmp_agu``             node hash, write of the enabled elements into
                               the lane queues; busy, need and valid bits of
                               the group written in every lane slice
N1     ``rmp_lane_queue`` x8,  each lane head asks for its node; each node
       ``rmp_node_stage``      grants one lane, round robin, while its count is
                               below its credit limit; the count is updated in
                               the same cycle
N2     ``rmp_node_stage``      request registers at the east pins
R1     ``rmp_return_in``       reply registers at the east pins, tag decode,
                               idle-context bit per lane, credit return
R2     ``rmp_return_lane`` x8  bank write (bank j or j+8 by element bit 3) and
                               valid bit, only if the group is busy
D0     ``rmp_return_lane`` x8  readiness of the head group and the next one,
                               registered in each lane
D1     ``rmp_drain``           head group ready in all lanes, bank read, after
                               a cycle with ``drain_ready`` high or while the
                               read stage, skid and drain registers are empty
D2     ``rmp_drain``           read mux per lane, drain registers at the west
                               pins, held directly by ``drain_ready``
=====  ======================  ===============================================

A lane queue holds four elements. A group is issued only when every lane queue
that it writes has room for it, counting the group in A2 and not this cycle's
grants, so the AGU never has to split a group. Each lane sends at most one
element a cycle and each issue adds one to every lane that it writes, so a
lane that loses a grant stays behind the others while issue runs every cycle,
and a lane one group behind can meet the next vector's first group at a node.
So once a group has waited for room, the AGU issues again only when every lane
that the group writes holds at most one element, counting the group in A2, and
the lanes leave the wait level. A lane that credits alone leave one group
behind keeps issue running. The node stage's round robin is the same in every
case.

The node field of each request is kept in its own flops in every lane-queue
entry and in the N2 registers, and the two node bits that the respin changes
pass through a kept buffer in every lane. Synthesis can then share no gate
between the node field and the address flops, and the respin's XOR gates land
ahead of the lane queue, outside the grant loop.

Return buffer
~~~~~~~~~~~~~

The buffer holds N contexts of 256 elements in 16 banks of 64 words. Element e
of context c is in bank ``e mod 16`` at entry ``16·c + e div 16``, so each
group of eight elements sits in one entry of eight banks, and lane j owns banks
j and j+8. A group slot is ``{context, group}``. Each lane slice keeps, for
every slot, a busy bit (issued and not yet drained), a need bit (its element of
that group is enabled) and a valid bit (its reply has arrived), all in flops.
The busy bits are held once more in ``rmp_drain`` for the slot check in A1.

Vectors take the contexts in turn. A group is ready to drain when its slot is
busy and each lane's valid bit is set or its need bit is clear. Issue sets the
busy and need bits and clears the valid bits at one edge, so a slot never shows
the bits of its previous occupant, and a group that has not been issued is
never ready. The drain clears the busy bit at the edge at which it reads the
banks, so A1 can issue into the slot in the next cycle. A context is idle when
none of its slots is busy.

Two vectors can hold one context at once, the old one draining its last groups
while the new one issues its first, so the id and group count of each vector
are kept in a queue of N + 1 vector records in drain order, not per context.

Throughput and the round trip
-----------------------------

The port issues one group and drains one beat per cycle, so a 256-element
vector takes 32 cycles at each end. By Little's law the ring of N·32 group
slots sustains that rate while each slot's cycle, from the group's issue in A1
to the first cycle in which A1 may issue into the slot again, is at most N·32
cycles (64 at N = 2). This slot cycle is the round trip of the requirements,
and it scales as 32·N.

The slot cycle is the memory round trip M (request pin to return pin) plus the
port's own cycles p:

=========================================  ======
segment                                    cycles
=========================================  ======
A1 register to request pin (A2, N1, N2)    3
reply pin to the read of its group         3
read to the next issue into the slot       1
p                                          7
=========================================  ======

So M = 64 − p = 57 cycles sustains full rate at N = 2, and the workload of the
testbench runs at a memory round trip of 56. A memory round trip of 127 cycles
gives a slot cycle of 134 and about 134 / 64 x 32 = 67 cycles per vector, which
the testbench reports.

The credits must not limit the rate either. With unit stride each node receives
one request every two cycles, so at the workload's memory round trip of 56 it
holds about 56 / 2 = 28 requests. At N = 2 a limit of 64 leaves margin for any
round trip that the buffer can sustain. At larger N a node holds about
(32·N − p) / 2 requests at the longest such round trip, about 44 at N = 3, 60
at N = 4 and more than 64 at N = 5 and 6, so firmware uses 127 wherever N is
above 2. That largest limit is also there for slower memory.

A vector whose lanes meet at a node runs at that node's rate and leaves lanes
behind, and so does a node held at its credit limit. The next wait for room
levels them, so the 256-element unit-stride vectors that follow drain in 32
cycles each again, on any bases, strided or indexed with unit offsets (run
stream-1, by the stream bench). Where the limits are short of the round trip,
the waits for room come from credits, and each one holds issue until the lanes
are level: at M = 56 and limits of 29, unit-stride vectors on unrelated bases
drained at 32.87 to 33.03 cycles a vector, against 32.65 to 32.87 without the
leveling, and at 32.00 with limits of 30, in the base revision (run
stream-1). The respin, whose hash moves the nodes, needs limits of 31 for
32.00 (run stream-2).

The quiet window after a ``clk`` reset is 512 cycles, so a memory system that
keeps its round trip below 512 cycles can return every stale reply inside the
window.

Size
~~~~

============================================  =================================
item                                          figure
============================================  =================================
contexts N                                    2 (2 to 6 accepted)
banks                                         16 x ``fakeregfile_64x64``
                                              (8.36 x 28.0 um, 3,745 um2 in all)
scoreboard flops                              3 x 8 x N·32 = 1,536
lane queue entries                            8 x 4
vector records                                N + 1 = 3
credit limit and count width                  7 bits
standard cells at synthesis                   55,150 (N = 2, release 1.1);
                                              62,043 in release 1.0.1
============================================  =================================

N is the sizing parameter. It was set from the first synthesis to come nearest
the plan's size of about 48,000 cells: 48,628 cells at N = 2, 54,459 at N = 3
and 59,907 at N = 4 (run record "Sizing synthesis"). N = 5 or 6 would need
``fakeregfile_128x64`` banks. At N = 2 each bank uses 32 of its 64 words.

The release 1.0.1 netlist had 62,043 cells at N = 2, the bottom of N's
range, about 29% more than planned, because synthesis inferred no clock gates
(run record cts-1) and each of the 6,615 flops with an enable got a
multiplexer, about 11,500 cells (62,043 against 50,547 with the gates), or
1.74 cells a flop.

The plan's size is corrected for the registers that keep their multiplexer.
Release 1.1 gates 3,675 of those enable flops (Register clock gating), and
2,940 keep a multiplexer, about 5,100 cells at 1.74 a flop. With every enable
gated the frozen RTL came to 50,547 cells, so the corrected planned size is
about 55,700 cells. The release 1.1 RTL gave 55,628 cells at synthesis when
it was frozen at commit d4b6081 (run record cts-8), and 55,150 with the lane
leveling of commit b7665d9, which adds one flop (the flow's synthesis report
in signoff-12). The floorplan keeps release 1.0.1's outline, and no cell was
added or cut to meet a count.

Clocking
--------

=========  ==========  =======  ===========================================
clock      period      source   sinks
=========  ==========  =======  ===========================================
``clk``    888.888 ps  north    every register but the APB slave's, and
           (10 ns in   centre   the banks' ``wclk`` and ``rclk``
           shift)      pin
``pclk``   10 ns       north    ``rmp_apb`` only
=========  ==========  =======  ===========================================

The two clocks are asynchronous. An APB access crosses by a four-phase
request and acknowledge through two-stage synchronizers (``rmp_sync``), with
address, direction and write data held in ``pclk`` flops while the request is
high, and read data and the decision held in ``clk`` flops while the
acknowledge is high. No other signal crosses.

Each bank's ``wclk`` and ``rclk`` are gated through ``rmp_clock_gate`` (an ICG
cell) by the write and read enables of the cycle, with ``scan_en`` as test
enable.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

The wide registers that load once a vector, or once every other beat, are
gated through ``rmp_gated_register``. It puts one ``rmp_clock_gate`` in front
of each 32-bit slice of flops, with ``scan_en`` as test enable, so a gate
drives about as many flops as a leaf buffer of the tree. The flow takes each
gate off the clock before the tree is built and joins it to the input net of
the nearest leaf buffer afterwards (Clock tree), so the gate's clock pin sees
the edge one buffer ahead of the flops, about 30 ps at SS. Synthesis infers no
gates of its own. The first clock tree (run record cts-1) put 79 inferred
gates on subtrees of their own, clocked up to 210 ps ahead of their flops, and
the lane-queue gates missed setup by 70 ps.

=========================  =====  ====================================  ============
register group             flops  enable                                workload duty
=========================  =====  ====================================  ============
descriptor main            354    ``desc_load``: a descriptor moves in  1.2%
descriptor skid            354    ``desc_take``: west handshake         1.2%
index main and skid        512    ``idx_load``, ``idx_take``            0%
decoded vector             490    ``vector_take``                       1.2%
next vector                689    ``decoded_move``                      1.2%
issuing vector, static     297    ``next_move``                         1.2%
drain skid, two entries    1,058  ``read_valid`` and the write pointer  19.6% each
=========================  =====  ====================================  ============

The flop counts are from synthesis of the release 1.1 RTL. The duty is the
share of the workload test's 5,222 cycles after reset in which the enable is
high (``test=workload``, 64 vectors, 56-cycle round trip). No enable comes
from the grant loop. The drain skid's enables come straight from flops. The
others end the A1 stage: ``next_move``, ``decoded_move``, ``vector_take``,
``desc_load`` and ``idx_load`` each add two to five levels to ``issue``, and
the descriptor and index enables also take a west input. The gate's early
clock costs about 30 ps, and the enable multiplexer and its select tree that
the gate replaces cost more, so these paths end with more slack at the gate
than at the multiplexer. The descriptor and index main registers load only
when an entry moves in, not whenever they are empty, because an empty
register's contents are never read.

Other registers with an enable keep a multiplexer and a free-running clock:

- The lane-queue entries load on ``pop``, which ends the grant loop, the
  longest path of the design.
- The issuing vector's addresses, enables and group load on every issue, in
  39% of the workload's cycles, so a gate would save about 0.5 mW.
- The drain output register loads on ``take`` in 39% of the cycles, and
  ``take`` depends on the west input ``drain_ready`` within the cycle.
- The reply registers at the east pins load in every cycle.

The expected saving is taken from the power report of release 1.0.1 (run
record signoff-10, TT, workload activity). A scan flop there spends 1.37 uW on
its clock pin, and the leaf buffers spend 0.94 uW a flop on their own switching
and the leaf nets. A flop behind a shut gate saves both, 2.31 uW a cycle:

===========================================  ================
item                                         figure
===========================================  ================
gated flops, weighted by idle share          3,520
saving, 2.31 uW each                         8.1 mW
439 register gates, about 1.5 uW each         -0.7 mW
standard cells, release 1.0.1                31.85 mW
expected standard cells, release 1.1         about 24.4 mW
===========================================  ================

The target is 27.1 mW, 15% below release 1.0.1, so the estimate leaves about
3 mW for the gates' own clock load on the tree and for flops placed apart from
their gate. Like every power figure of the block, it rests on the banks'
typical view and is an estimate.

Scan shift sets ``scan_en``, which opens every gate, so the chains shift
through gated flops as through the others. The gated registers hold data only.
Each has a valid bit or a consumer's enable outside the gate that is cleared
by reset, so a reset of either domain while a gate is shut leaves only data
that nothing reads.

Clock tree
~~~~~~~~~~

The ``clk`` tree is built from the floorplan. The core is cut along the bank
frame into regions: six columns (the west strip, the four bank columns with
their channels and the east strip) by four bands (the south band, the two
slice rows and the north band). A region of more than 600 registers is split
at its median, and one of fewer than 64 joins its nearest neighbour, which
gives 30 regions of 185 to 587 registers. Each region has a tap buffer at the
centre of its registers.

The trunk is placed by script. A root buffer under the north-centre pin drives
a centre buffer in the gap between the slice rows, which drives four quadrant
buffers at the middle of each quadrant, so the four branches are of equal
length. Each quadrant buffer drives the taps of its quadrant. The tree builder
then builds only the region trees below the taps, with sink clustering and
balanced levels. Because each region tree is built alone, the regions are
balanced afterwards. Delay buffers go ahead of the early regions' taps, and
each tap that is still early is given the buffer size that brings its region
nearest the latest one. Where no size comes within 3 ps, one small delay
buffer (BUFx2 to BUFx5) is tried ahead of the tap with every tap size, since a
gap smaller than one delay buffer was left to the tap sizing alone before.
Each tap that is more than 3 ps from the latest region is trimmed so. The
tree is built and balanced with its wires estimated on M4 and M5. The clock
nets that drive buffers or gates are routed on M4 and M5, the six trunk nets at
double spacing; the router takes the nets that drive registers as signal nets
(M2 to M7), which the corrections below account for. A register
that the builder hangs on a net that also drives clock buffers is moved to
the nearest leaf buffer.

The bank gates' clock inputs are taken off the clock before the tree is built,
because the builder treats the gates as macro sinks and pads their branches to
the register latency. Afterwards each gate is joined two levels above the
nearest leaf buffer, so the bank clock pins arrive a little ahead of the
flops' clock pins. The ``pclk`` tree is small and local to ``rmp_apb`` near
the north edge.

The register gates are taken off the clock in the same way, but their flops
are put on it, so that the tree is built for the gated flops where they
stand. Before that, each gated register's flops are shared among its gates by
place (all gates of one register are alike), because a slice of bits is not
placed together. A gate whose share still spans more than 8 um in
half-perimeter is then halved along its longer side, again while a part is
wider and has more than 8 flops, and each part past the first gets a copy of
the gate, the same cell on the same clock, enable and test-enable nets: in
signoff-12 every register clock pin over the slew limit lay on one of five
leaf nets 10 to 22 um wide, where the placement estimate had read a third of
the routed slew. In signoff-13 the 122 gates of the RTL became 439. After the
tree, each gate takes its flops back and stands in
for their leaf buffer: it is joined to the leaf's input net, or one level
higher, with the size whose flops arrive nearest to where they arrived on the
leaves, and leaves left without a load are removed. After the regions are
balanced, each gate is chosen again against one target, the median arrival of
the registers on leaves: its net, the nets one and two levels up or the
nearest net below, four sizes from ICGx4 up, and a small delay buffer ahead of
a gate that is still early. Smaller gates are left out because each gate
drives its flops directly and sign-off holds their clock pins to 60 ps of slew
at TT (signoff-11 read up to 179.5 ps). A gate's own insertion delay keeps some gated groups later
than their region's leaves whatever net and size they get, and a region's
balance levels only its mean. So in each region whose gated registers arrive
more than 5 ps after its leaves, every leaf (a net that drives registers and
no buffer) whose registers arrive more than 4 ps before the gated mean gets a
delay buffer (BUFx2 to BUFx6f) ahead of its leaf buffer, or behind it for the
registers alone where the leaf net also clocks a register gate. Each is sized
twice on a new estimate and removed where it brings the leaf no nearer. The
regions are then balanced once more.

The tree is balanced on placement estimates, and the extraction of a routed
tree moves each region's mean by its own amount (route-4: -4.0 to +22.2 ps at
SS, while the trunk buffers stayed within 7 ps). The balance and the gate trim
therefore add to each region's estimate the difference that an earlier build
measured between its extraction and its estimate
(``flow/clock_corrections.tsv``, written by ``scripts/clock_corrections.py``
from the two region tables), so that the regions are levelled as they will be
routed. The table is measured again when the tree or the floorplan changes;
the present one is the tree of cts-9's attempt G2, estimated and extracted
(route-5).

The goals below are for the ``clk`` registers, taken from the clock report
(``make clock-report``) on the extracted database at each corner. Sign-off
also holds every register on a port path within 5% of the period (44 ps) of
their mean arrival.

==========================  =========  =========  =========
goal                        SS         TT         FF
==========================  =========  =========  =========
insertion delay, mean       360 ps     270 ps     220 ps
register skew               40 ps      30 ps      25 ps
==========================  =========  =========  =========

Release 1.1's first routed tree (route-4, before the gate trim and the
corrections) spread 87.4, 69.2 and 60.3 ps at SS, TT and FF on the extraction:
the clock layer range held for every clock net that drives buffers or gates
(94% of their wire on M4 and M5), the global router routes the nets that drive
registers as signal nets (on M2 and M3), the gated registers' flops lay up to
37 ps from the target, and the regions moved from the estimate as above. The
second, with the gate trim and route-4's corrections (G2 of cts-9), spread
60.7, 49.3 and 48.7 ps on the extraction (route-5): the corrections from
route-4 missed G2's regions by 3.6 to 24.5 ps at SS, and in region 0,2,1 the gated
registers arrived 24.6 ps after the leaves' on the estimate already. The
third, with the leaf trim and G2's own corrections (A3c of cts-10), is
predicted at 32.7, 27.0 and 31.6 ps from its estimate; at FF the regions'
means stay 18.5 ps apart, since the balance reads SS alone.

Release 1.0 misses the skew goals. On the extraction its registers spread
65.8, 59.2 and 55.3 ps at SS, TT and FF, and 58.4, 52.6 and 49.1 ps of that is
the spread of the region means (run record clock-1). The router gives clock
nets no layer range, while the tree is built and balanced with every clock
wire on M5. The trunk's branch from the centre buffer to the north quadrants
was routed 46.8 um on M3, and the region trees have 74% of their wire on M2
and M3. The north quadrant buffers are therefore clocked 22 to 29 ps after the
south ones at SS. The balance also stops short of its tolerance, because a gap
smaller than one delay buffer (26 ps) is left to the tap sizing, which left
the region means 25.9 ps apart at SS even on the flow's estimate. The ECO
stage reroutes the clock nets with the rest, but it moved the spread by at
most 0.3 ps. The repair changes the routed design and is left to the next
base build, in which the clock nets get a layer range that matches the tree's
wire model and the balance closes gaps smaller than one delay buffer.

Resets
------

Both resets are synchronized in assertion and release by two-stage
synchronizers, and every flop takes its reset synchronously, because ASAP7's
scan flops have no reset pin. Handshake outputs are forced low after their
registers by the synchronized reset, so an output changes only after a clock
edge even when the reset is asserted. An asynchronously forced output would
reach a running router or load unit inside its setup window.

A ``clk`` reset clears the whole ``clk`` domain, credit limits included, and
starts the quiet window when it ends. A ``pclk`` reset clears the APB slave
only. The ``clk`` side of the crossing is cleared only while both resets are
asserted, and decides at one edge whether an access is executed or refused.
The interface document gives what is seen at the ports.

Floorplan
---------

The outline is a rectangle whose north-south side is 1.6 times its east-west
side, sized for 52% starting utilization (standard cells with scan and spares,
plus banks, over the core). The plan's estimate of 6,500 um2 of cells and
3,745 um2 of banks gave a core of about 111 x 178 um.

The RTL of release 1.0.1 was frozen at commit f432db6. Its synthesized
netlist (62,043 cells, 7,858 um2 of cells, 752 um2 more for scan and 172 um2
of spares, with the banks' 3,745 um2) gave the fixed outline at 51.9% starting
utilization:

=======  ====================
outline  size
=======  ====================
die      126.360 x 202.176 um
core     122.040 x 197.640 um
=======  ====================

Later RTL changes need a reason from a report, a review finding or a failing
test. The flow takes the outline from these figures (``DIE_AREA`` and
``CORE_AREA``), and the floorplan check fails on any other die. Release 1.1
changes the RTL for the power report (register clock gating, frozen at commit
d4b6081) and for a failing stream test (the lane leveling, commit b7665d9). It
keeps the outline, the pins and the supply straps, so its netlist (55,628
cells at d4b6081) fills the core less: 51.3% after placement against 53.9%
(run record cts-8).

The floorplan follows the data flow in three bands.

======  =============  =====================================================
band    height         contents
======  =============  =====================================================
south   about 35 um    ``desc_`` and ``idx_`` pins on the south half of the
                       west edge, W1 and the AGU running east, lane queues
                       and the node stage in the south-east, ``req_`` pins on
                       the south half of the east edge
middle  2 x 56 um      eight lane slices as 4 columns by 2 rows (lanes 0 to 3
        and gaps       north), each with bank j south and bank j+8 north in
                       one column, pins facing west, and a channel of about
                       8 um on their west side for write steering, read mux
                       and the scoreboard slice; ``ret_`` pins in the middle
                       of the east edge, ``drain_`` pins in the middle of the
                       west edge, each lane's 64 bits level with its slice
north   the rest       drain control, vector records, ``rmp_regs``,
                       ``rmp_apb``, and the north pins on M5
======  =============  =====================================================

The east and west edges carry 1,152 and 1,145 pins on M4 and M6, which run
east-west. Reply data and drain data cross the bank columns on M6 above the
banks' M1 to M4 obstructions, about 300 nets against some 875 M6 tracks in
each 56 um row.

Signals are routed on M1 to M7, and M8 and M9 carry the supply.

The north band takes what the other bands leave, and the north pins span only
24 um west to 40 um east of the centre, so nothing draws logic into the band's
west end. That corner, west of x = 39.18 um and north of y = 158.68 um
(37.0 x 41.1 um, 6.3% of the core), holds four spare clusters and some logic
along its south and east edges. Its placed density is 12.7%, and 2.2% over the
west strip, against 52.7% over the core and 56.1% over the core without the
corner (run record floorplan-1). The outline is fixed at freeze, so the area
cannot be given back. The next base build will spread the north pins over the
whole north edge, so that the placer draws the north band's logic into the
corner and the rest of the core loses density, and it will fill the rows that
stay free with decap cells.

Power grid
~~~~~~~~~~

The grid is sized for the workload's power at TT, the corner at which static
IR drop is signed off. The first full pass measured 77.0 mW, of which 45.1 mW
is in the banks (their Liberty power and 1.5 mW each on top) and 31.9 mW in
the cells. These are estimates, because the banks have a typical view only.
At 0.7 V each rail carries 110 mA.

The 3% limit (21 mV a rail) covers the whole supply path, and it is split
evenly between the block and the node top. The block's 1.5% (10.5 mV) runs
from the bump pads on its M9 straps to the cell rails and bank pins, which is
the part that sign-off's ir check solves. The top's 1.5% covers the package,
the bumps and its own network up to the pads. The top gets half because its
part carries the current of all eight copies and is not designed yet, while
the block's grid does not change in this release and its drop is measured.

The node top places the bumps, and its grid is not laid out around this
block. The analysis therefore assumes a square grid of 12 um pads with VDD
and VSS alternating in both directions, at any offset, and counts only the
bumps whose pad lies wholly on the die. The nominal pitch is 25.272 um, which
puts 14 to 20 bumps of each net on the block. Both nets alternate every 3 um
on M9, so a pad lands on two M9 straps of its own net wherever it stands,
except that a VDD pad whose side comes within 0.2 um of the die's west or east
edge lands on one.

The branches to the cell rails and to the bank pins are parallel, so the
worst series path runs from the bump through M9, M8 and M5 and then down the
larger branch. It is budgeted against the block's share at the nominal pitch:

========================  ==============================  ============  =========
path                      drawn as                        current       budget
========================  ==============================  ============  =========
bump and M9               1.8 um straps, 6 um pitch per   5.5 to 7.9    4 mV
                          net                             mA a bump
M9 to M8                  1.6 um M8 straps, 5.4 um pitch  about 0.2     1.5 mV
                          per net, a via array of 14 x    mA a
                          16 cuts at every crossing       crossing
M8 to M5                  a 5-cut stack at every          about 0.1     1.5 mV
                          crossing with an M5 strap       mA a stack
M5 and the rails          0.12 um M5 straps, 4.32 um      about 5 uA    3.5 mV
                          pitch per net, M2 to M5 stack   a stack
                          at every rail
bank pins, in parallel    0.312 um M5 straps every        4 mA a bank   3.5 mV
with the rails            1.08 um over each bank, on
                          its eighteen M4 bars per net
worst series path         bump to a cell rail or a                      10.5 mV
                          bank pin
========================  ==============================  ============  =========

Every layer pair is joined only where two straps of one net cross, so no via
stack passes a strap of the other net. Cuts above M5 keep a pitch of
0.114 um, which the V6, V7 and V8 spacing rules need. A stack from M5 to M8
keeps five rows of cuts: its M6 and M7 landing pads are as tall as its
array, and the deck allows M6 at most 0.64 um tall (M6.W.2), which the
full-height arrays under the 1.6 um M8 straps broke 505 times in the third
sign-off run. Five cuts through V5, V6 and V7 in parallel come to about
6 ohm, 0.6 mV at 0.1 mA.

The bank pins took most of the drop in the first trials, so the straps over
the banks were widened from 0.12 to 0.312 um and the M8 pitch halved. On the
placed database, with the power above and 20 bumps of each net at the
nominal pitch, the quick analysis (``make ir-quick``) estimates 10.8 mV
(1.54%) on VDD and 8.5 mV (1.21%) on VSS, worst at the bank pins (run record
place-3).

On the routed database, sign-off's ir check puts the worst drop at the rails
of clock buffers and flops, and the bank pins drop about half as much. The
drop depends on the pitch far more than on the offset, and at one pitch it is
largest where a strip along the die's edge gets no bump because the next pad
would not fit wholly on the die. Worst of the offsets tried (run ir-1,
estimates):

==================  =======  ================  ======================
bump pitch          offsets  worst drop        within the block's 1.5%
==================  =======  ================  ======================
25.272 um, nominal  7        0.81%, 5.70 mV    at every offset
37.908 um, 1.5 x    10       1.53%, 10.7 mV    not at 3 offsets
50.544 um, 2 x      4        3.01%, 21.1 mV    at no offset
==================  =======  ================  ======================

The nominal pitch is therefore the largest at which the block keeps its share
at every offset tried, and sign-off feeds the grid at that pitch at its worst
offset, a VDD bump at (44.672, 19.4) um from the die's south-west corner. A
goal on ``ir_drop_pct`` of 1.5% in both sign-off configurations holds the
block to its share, beside the locked 3% limit.

Timing plan
-----------

Setup is closed at SS (0.63 V, 100 C), hold at SS and FF, with 27 ps setup and
8 ps hold uncertainty and 5% OCV on cells and nets. The banks have a typical
view only and are derated by 10%. Port budgets count from the mean clock
arrival.

==========================================  =========  =====================
path                                        budget     how it is met
==========================================  =========  =====================
grant loop (lane head, node match, credit,  one cycle  lane heads, node stage
arbitration, hold, count update)                       and counters placed
                                                       together, heads in
                                                       flops
A1 adders (48 bits)                         one cycle  hash in its own stage
R1 to bank write                            one cycle  flops at the east pins
bank read to drain register                 one cycle  218 ps + 10%, mux in
                                                       the channel
west inputs and outputs                     355 ps     registered at the pin
east inputs and outputs                     445 ps     registered at the pin
APB                                         4.5 ns     registered ports
APB crossing                                one clock  ``set_max_delay`` of
                                            period     one ``clk`` period
                                                       (888.888 ps) in both
                                                       directions
==========================================  =========  =====================

The flow repairs setup with a margin of 20 ps and hold with 15 ps, at the slow
and fast corners with placement and global-route estimates. The margins were
set from the first full pass, in which the flow's last estimate after the tree
was +2.6 ps of setup and +8.0 ps of hold against -5.1 ps and -2.1 ps signed
off, gaps of 7.7 and 10.1 ps.

The third pass gives the gaps of the design as it now stands. The flow's last
estimate, at global route of route-3, was -9.8 ps of setup and +15.0 ps of
hold. Sign-off of that routed database read -22.1 ps of setup at SS and
-16.1 ps of hold at FF (run record signoff-4), and the ECO stage, with its
port budgets matched to sign-off's, read -22.1 ps and -17.9 ps (run record
eco-4). The ECO session's first reading of hold, -2.2 ps (run record eco-3),
came from the wrong budget register and was 14 ps optimistic, so it is not
used here.

==========  ===============  ==============  ==========  ======
check       flow, route-3    signed off      gap         margin
==========  ===============  ==============  ==========  ======
setup, SS   -9.8 ps          -22.1 ps        12.3 ps     20 ps
hold, FF    +15.0 ps         -16.1 ps        31.1 ps     15 ps
                             (-17.9 ps ECO)  (32.9 ps)
==========  ===============  ==============  ==========  ======

The setup margin covers its gap. The hold gap is about twice the hold margin,
so the flow alone does not close hold. The ECO stage is the planned hold
closure: it repairs hold on the extracted parasitics with the same 15 ps
margin, and took FF hold from -17.9 ps to +11.8 ps with 449 buffers
(eco-4, signed off in signoff-5). The margins stay as they are for the
signed-off base. A hold margin that covers the measured gap would be tried in
the next base build, since any change to it rebuilds the layout.

Design repair keeps a 25% margin on slew: in the third sign-off run, 85 pins
that repair had passed on estimates broke the 320 ps limit at SS on the
extracted layout, the worst by 25% (399 ps).

Test and spares
---------------

Every flop is a scan flop (SDFH), swapped after floorplan and stitched after
global placement by location into eight chains: chains 0 to 6 on ``clk`` and
chain 7 on ``pclk``. No chain ends on the first stage of a synchronizer.

Once every register is on its final clock net (after the tree and the register
gates), each chain is ordered again by clock net: the flops that share a leaf
or a register gate follow one another, the clock nets in the order in which
the placement order met them, and within a clock net a nearest-neighbour
path. A shift hop is a flop's QN straight into the next SI, so a hop between
two flops on one clock net sees no skew. Each chain keeps its ports, its flops
and the synchronizer rule. On release 1.1's tree this took the hops between
clock nets from 4,923 to 1,012 and the hold buffers of the clock-tree stage
from 8,650 to 5,648, for 36 mm of chain wire in place of 17 mm (run record
cts-9).

Spare clusters (NAND2, NOR2, XOR2, AOI22, MUX2, an inverter and a scan flop on
a clock leaf and a chain, inputs tied) are placed after global placement, with
at least 2% of the cell area and a cluster within 15 um of every point. The
clusters over the hash stage hold at least 16 XOR2 within reach of the eight
lanes, those near R1 and ``rmp_regs`` hold what the stray flag needs, and one
near ``rmp_apb`` has its flop on a ``pclk`` leaf.

Respin
------

The respin makes two changes with spare cells only, each at most 30 gates,
with placement, the clock tree and the layers below M1 unchanged:

- The hash becomes ``node = addr[6:3] XOR {0, 0, addr[12], addr[11]}``. In
  each lane two XOR2 gates drive the outputs of the kept node buffers (16 in
  all).
- A sticky stray flag, set when a reply's tag names an idle context, is read
  as bit 1 of ``STATUS`` and cleared by writing one, like ``misaligned``. It
  ORs the eight idle-context bits that R1 registers in the base. The read-path
  flops of bit 1 (``clk``-side holding register and ``pclk`` read data) are in
  the base, tied low, so the respin adds no flop on the APB side.

The base's own netlist check confirms that the node flops of every lane-queue
entry and of N2, the eight idle-context bits, the kept node buffers and the
reserved read-path flops exist.

Protocol models
---------------

Two Murphi models (``make model``, with rumur, outside CI) check the protocol
before and beside the RTL. Each finishes in under five minutes.

=================  ===========================================  =========  ===================
model              size                                         states     what it checks
=================  ===========================================  =========  ===================
``messages.m``     2 lanes, 2 nodes, 2 contexts, 2 groups of 2  2,659,167  credits never above
                   elements, 3 records, limits 0 to 2                      the limit, one reply
                                                                           per request, no stale
                                                                           reply in a new vector,
                                                                           every vector drains
``pipeline.m``     1 lane, 2 contexts, 2 groups, 3 records,     1,776,382  issue, busy, need and
                   two-entry skid, one rule per ``clk`` edge               valid bits, context
                                                                           reuse, records, D0
                                                                           look-ahead, order and
                                                                           data at D1, deadlock
=================  ===========================================  =========  ===================

The models leave out the following, to stay under five minutes. The messages
model has whole groups enabled or masked, lane queues of one entry, limits up
to 2, no index beats and no misbehaving memory, and its liveness check does
not prove round-robin fairness. The pipeline model has one lane, folds the
request path and R1 and R2 into an arbitrary memory delay, sends index beats
only after their descriptor, and checks data at D1 only. A ``clk`` reset is
modelled as start states with any set of old requests still at the nodes.

The models settled these rules, which the RTL follows:

- A group is ready only when its slot is busy, and the drain's look-ahead
  ignores a lookup of the next group made while no next record existed.
- The scoreboard is written one edge after A1, so the slot check does not see
  the group still in A2. This is safe only because consecutive groups never
  share a slot, which holds for N of 2 or more.
- A vector record is written before A1 issues the vector's first group and
  freed when D1 reads its last group. The two-beat skid is both needed and
  enough.
- Contexts restart at 0 after a ``clk`` reset.

Each counterexample found on a planted fault became a testbench check: an old
reply at the end of the quiet window (``test=reset_clk``), limits at 0 after a
reset and a limit lowered below the count (``test=reset_clk``,
``test=credits``), a group not yet issued at the drain head
(``test=masks``), a slot reused only after its beat was read (the request
check of every run), and drain stalls (``test=random``).

Verification
------------

The self-checking testbench drives ``rmp`` from the interface document alone.
Its expected requests and drain beats come from the Python reference model,
which writes the case files in tests/cases. Two Murphi models check the
request, credit and reply messages and the issue, reply and drain pipeline
with context reuse (``make model``, outside CI). The runs and the review
findings that they cover are listed in the design review table.

The bench checks the round-robin rule exactly (a waiting lane sees at most
seven other grants at its node, and no lane that waits between the last grant
and the next one is passed over) and measures the credit turnaround at every
node at a limit of 1. Coverage of the RTL must stay at 90% of lines and
branches, which CI checks with ``signoff``. CI also builds the respin's copy
with both patches, checks a marker of each, and runs the respin's lock, design
and bench checks; the respin's coverage and mutants run in its sign-off
(``make signoff``) only.

A second bench, tb/rmp_stream_tb.sv, sends one descriptor stream a run at a
fixed memory round trip with ``drain_ready`` held high, compares every beat,
and holds each run of 256-element unit-stride vectors to 32 cycles a vector
between last beats: twelve vectors whose first nodes step by 9 after a
stride-16 vector (``test=stepped``), forty on unrelated bases after one
(``test=unrelated``, at a round trip of 56), forty indexed ones with unit
offsets after one (``test=indexed``), forty offered while the limits are 0
(``test=late``) and forty that continue one another's addresses at limits of 29
and a round trip of 56 (``test=continuing``). A sixth run gives the continuing
stream limits of 12 at nodes 3 and 11 and holds it to within 4% of their credit
rate, 16·(M + 2) / 12 cycles a vector (``test=throttled``); it catches a room
check that counts a group in A2 that is not there. It is a second bench of
``rmp`` in both sign-off configurations, so sign-off's coverage and mutant
checks run it, and a failing run fails them; the bench check and a release run
do not run it. Sign-off's lock holds the first bench as it stands, so these
runs are a bench of their own.

A third bench, tb/rmp_drain_tb.sv, holds the drain to the valid/ready rules
with a load unit that raises ``drain_ready`` only once a beat is offered
(run drain-1). ``test=held`` keeps ``drain_ready`` low from reset on: a
one-group vector's beat must be on the pins by the 22nd cycle after its
descriptor is taken and stay there unchanged, one cycle of ``drain_ready``
must take it and nothing after it, and with ``drain_ready`` low the port must
take N + 6 one-group vectors and offer the first. ``test=follower`` drives
``drain_ready`` with ``drain_valid`` of the cycle before and must drain eight
256-element vectors within 3,000 cycles. It runs where the stream bench runs,
in sign-off's coverage and mutant checks.

Some mutants that ``signoff`` plants change no output, but its own proof does
not settle them within its time limit. ``make proofs`` proves these with
SymbiYosys, each on its module alone from a start of zeros (run record
mutants-1), and ``make proofs-bad`` shows each proof failing on a planted
mutant that does change an output.

After layout the project's own scripts check what ``signoff`` does not
measure:

=========================  ==================================================
script                     check
=========================  ==================================================
``check_placed.py``        outline, utilization, banks, pins, scan chains,
                           spares and the respin's flops; with ``--final`` the
                           routing layers and the supply straps
``clock_report.sh``        skew and insertion delay at the registers and bank
                           clock pins, one corner per session
``reset_x.py``             no control output unknown after reset, from an
                           all-unknown start in Icarus
``scan_flush.py``          a pattern shifted through every chain
=========================  ==================================================

Each has a case in tests/cases that plants a fault and expects it to fail.
