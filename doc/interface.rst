Eresma-RMP interface
====================

This document gives everything that can be seen at the ports and registers of
``rmp``. It is written so that you can build a testbench or a neighbouring unit
from it alone. The internal pipeline is described in the specification.

Conventions
-----------

Every port except ``pclk``, ``presetn`` and the ``apb_`` ports belongs to the
``clk`` domain. Inputs are sampled and outputs change at the rising edge of
their clock only. Valid/ready channels follow the usual rules: a transfer takes
place at a rising edge at which both ``valid`` and ``ready`` are high, the
sender must hold ``valid`` and the payload stable until that edge, and
``ready`` may depend on anything but never on ``valid`` of the same cycle. The
request and return lanes have no ready signal. A lane's payload is the field
at bit offset ``width * lane`` of its packed bus, lane 0 in the least
significant bits.

``N`` is the number of vector contexts in the return buffer. It is a parameter
of the RTL and is 2 in this revision.

Ports
-----

North edge (M5)
~~~~~~~~~~~~~~~

=================  =====  ===  ==================================================
port               width  dir  description
=================  =====  ===  ==================================================
``clk``            1      in   main clock, 888.888 ps in functional mode
``rst_n``          1      in   ``clk`` domain reset, active low, asynchronous
``pclk``           1      in   APB clock, 10 ns, asynchronous to ``clk``
``presetn``        1      in   ``pclk`` domain reset, active low, asynchronous
``apb_sel``        1      in   APB select
``apb_enable``     1      in   APB enable (access phase)
``apb_write``      1      in   1 for a write
``apb_addr``       8      in   byte address, bits 1:0 ignored
``apb_wdata``      32     in   write data
``apb_rdata``      32     out  read data, valid with ``apb_ready``
``apb_ready``      1      out  access complete
``apb_slverr``     1      out  access refused, valid with ``apb_ready``
``scan_en``        1      in   scan shift enable, 0 in functional mode
``scan_in``        8      in   scan chain inputs
``scan_out``       8      out  scan chain outputs
=================  =====  ===  ==================================================

West edge (M4 and M6)
~~~~~~~~~~~~~~~~~~~~~

=================  =====  ===  ==================================================
port               width  dir  description
=================  =====  ===  ==================================================
``desc_valid``     1      in   descriptor offered
``desc_ready``     1      out  descriptor accepted at this edge if valid
``desc_base``      48     in   byte address of element 0
``desc_stride``    32     in   signed stride in elements
``desc_indexed``   1      in   1 for an indexed vector
``desc_count``     9      in   number of elements, 1 to 256
``desc_mask``      256    in   bit e enables element e
``desc_id``        8      in   tag returned with the drain beats
``idx_valid``      1      in   index beat offered
``idx_ready``      1      out  index beat accepted at this edge if valid
``idx_data``       256    in   eight signed 32-bit byte offsets
``drain_valid``    1      out  drain beat offered
``drain_ready``    1      in   drain beat accepted at this edge if valid
``drain_data``     512    out  eight 64-bit elements
``drain_we``       8      out  write enable per element
``drain_id``       8      out  ``desc_id`` of the vector
``drain_last``     1      out  last beat of the vector
=================  =====  ===  ==================================================

East edge (M4 and M6)
~~~~~~~~~~~~~~~~~~~~~

=================  =====  ===  ==================================================
port               width  dir  description
=================  =====  ===  ==================================================
``req_valid``      8      out  request on lane j
``req_addr``       8x48   out  byte address, bits 2:0 always 0
``req_tag``        8x11   out  ``{context[2:0], element[7:0]}``
``req_node``       8x4    out  memory node that must serve the request
``ret_valid``      8      in   reply on lane k
``ret_data``       8x64   in   the element's data
``ret_tag``        8x11   in   the tag of the request
``ret_node``       8x4    in   the node that served it
=================  =====  ===  ==================================================

Vectors
-------

A descriptor is accepted at an edge at which ``desc_valid`` and ``desc_ready``
are high. Vectors are processed and drained strictly in the order of their
descriptors.

Element e (0 to 255) of a vector is requested when ``desc_mask[e]`` is 1 and
e is below the count. Such an element is called enabled. Every other element
is never requested and is drained with its write enable low.

The count is taken from ``desc_count``. A value of 0 is treated as a vector
with no enabled element and one group, and a value above 256 as 256. A vector
of count C has exactly G = ceil(C / 8) groups (one for a count of 0). Group g
holds elements 8g to 8g+7. G is also the number of its index beats, if it is
indexed, and the number of its drain beats.

Addresses
~~~~~~~~~

========================  =====================================================
vector                    address of element e (48 bits, wrapping)
========================  =====================================================
strided (indexed = 0)     ``base + 8 * e * stride``
indexed (indexed = 1)     ``base + sign_extend(index[e])``
========================  =====================================================

The stride counts elements and may be zero or negative. An index is a byte
offset. The base and every index must be multiples of 8. When the address of
an enabled element has any of bits 2:0 set, the port sends the address with
those bits cleared and sets the sticky ``misaligned`` bit of ``STATUS``.
Addresses of disabled elements are never formed and never set the bit. The bit
is set before the element's request is on the pins, and a set at the ``clk``
edge that executes a clearing write wins.

The node of a request is ``addr[6:3]`` (16 word-interleaved nodes).

Index channel
~~~~~~~~~~~~~

An indexed vector takes exactly G index beats, in group order, whatever its
mask. Beat g carries the index of element 8g+k in ``idx_data[32k+31:32k]``.
Beats are consumed in the order of the indexed vectors that they belong to, and
strided vectors take none. A beat may be offered before or after its
descriptor. The port takes at most two beats ahead of their use, so the load
unit must not hold a descriptor back until more of its beats are taken. The
port does not check that the load unit sends the right number of beats: a
missing beat stalls the port, and an extra one is taken by the next indexed
vector.

Requests
~~~~~~~~

Request lane j carries only elements with ``e mod 8 = j``. ``req_valid[j]`` is
high for one cycle per request, and the lane's fields are valid in that cycle.
The tag is ``{context, e}``, where context is the buffer context of the
vector (0 to N-1). Within one lane, the elements of a vector are requested in
increasing order. Across lanes and nodes the order is free.

The memory system must return exactly one reply for every request, on return
lane ``tag[2:0]``, with the request's tag and the node that served it in
``ret_node``. Replies may come back in any order, several in one cycle on
different lanes, and several from one node in one cycle. The memory round
trip, from the cycle in which a request is on the pins to the cycle in which
its reply is on the pins, must stay below 512 cycles.

Credits
~~~~~~~

The port counts the requests outstanding at each node. It sends a request to
node n only while that count is below the node's credit limit, so at most
``CREDIT_LIMIT[n]`` requests are outstanding at node n at any time. A reply
returns one credit to the node named by its ``ret_node``. A reply on the pins in
cycle t makes its credit usable by a grant in cycle t+1, so the next request to
that node can be on the request pins in cycle t+2. A grant and the count
update take one cycle, so several requests to one node in consecutive cycles
are possible while credits last. Counts saturate at 0 and at 127, which only a
misbehaving memory system can reach.

The credit limits reset to 0, so no request is sent after a ``clk`` reset until
firmware has written the limits. This protects a node whose limit was lowered
from being overrun after a reset of the port alone. A limit written while
requests are outstanding takes effect for the grant in the second cycle after
the ``clk`` edge that executes the write. A limit below the current count stops
grants to that node until enough replies have returned, and nothing already
sent is withdrawn.

With unit stride and a memory round trip of M cycles, each node holds about
M / 2 requests, so full rate at M = 56 needs a limit of at least 29, and more
where consecutive vectors' bases are unrelated. At N = 2 any limit of 64 or
more covers every round trip that the buffer sustains at full rate, and at
larger N a limit of 127 does.

Replies and drain
~~~~~~~~~~~~~~~~~

A reply is written into the buffer slot that its tag names if the group that
holds the element is busy, that is, issued and not yet drained. A reply to a
group that is not busy (a stray reply, for example one whose context is idle
or at or above N) is dropped without a buffer write, its credit is still
returned, and ``DROP_COUNT`` counts it. The element number of a reply is taken
from its tag. Return lane k writes the bank pair of lane k, so a reply whose
``tag[2:0]`` differs from k is written as element ``{tag[7:3], k}``. A second
reply to one element is covered under Second replies below.

The port drains the vectors in order, one beat per group. Beat g of a vector
carries element 8g+k in ``drain_data[64k+63:64k]`` with ``drain_we[k]`` high
if the element is enabled. The data of a disabled element is undefined.
``drain_id`` is the vector's ``desc_id`` on every beat, and ``drain_last`` is
high on its last beat. A beat is offered once all enabled elements of its
group have replied. ``drain_valid`` then stays high, with the beat stable,
until ``drain_ready`` takes it.

With ``drain_ready`` high, the beat of a group is on the drain pins at most
8 cycles after the last reply of that group is on the return pins (5 in this
revision, counted from the cycle of the reply to the cycle of the beat).

Throughput
~~~~~~~~~~

The port issues one group per cycle and drains one beat per cycle, so a
256-element vector drains in 32 cycles while the memory keeps up. The return
buffer holds N contexts of 256 elements. A group's slot is held from the
cycle in which the group is issued to the cycle in which it is drained. The
vector that follows N vectors later reuses the context, and may issue a group
in the cycle after the old group was drained. The ring of N x 32 group slots
sustains one group per cycle while this slot cycle is at most N x 32 cycles
(64 at N = 2). The slot cycle is the memory round trip plus the port's own
cycles p, so the memory round trip that sustains full rate is 32·N - p, with p
given in the specification.

A vector whose lanes meet at a node, or a node held at its credit limit, slows
the vectors behind it only until the lanes are level again. The 256-element
unit-stride vectors that follow, strided or indexed with unit offsets, then
drain in 32 cycles each on any bases, while the memory keeps up and the credit
limits cover its round trip (Credits).

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ===================================
case                                        outcome
==========================================  ===================================
two lanes want one node in one cycle        one lane is granted, chosen round
                                            robin per node; the other keeps its
                                            request and tries in the next cycle
a node's count equals its limit             no lane is granted to it; other
                                            nodes go on
a reply and a grant for one node            both counted in one update
in one cycle
several replies from one node in a cycle    each returns one credit
a reply and a drain on one bank             the reply is written; a group is
                                            only drained once all its enabled
                                            elements are written, so only a
                                            second reply can meet the drain of
                                            its own slot (see Second replies)
a reply for a slot of a vector that has     impossible for a correct memory
drained                                     system; the slot's group is busy
                                            again only for the next occupant,
                                            whose replies cannot come earlier
an APB write of a credit limit while        the new limit applies to grants
requests are outstanding                    from the second cycle after the
                                            write on; outstanding requests keep
                                            their credits
a descriptor offered during the quiet       not accepted: ``desc_ready`` is low
window                                      until the window ends
an index beat offered with no indexed       up to two beats are taken into the
vector waiting                              input buffer and used by the next
                                            indexed vectors in order; a further
                                            beat is held at the index channel
two APB accesses                            one at a time; APB has one access
                                            in flight
==========================================  ===================================

Second replies
~~~~~~~~~~~~~~

The memory system must send exactly one reply for each request. If it sends a
second reply with the same tag on the same return lane anyway, the port limits
the damage as the table shows. The outcome depends on when the reply reaches
the buffer, one cycle after it is on the return pins, and on when the drain
reads the group and frees its slot. That read comes at least 3 cycles after
the group's last reply is on the return pins and at least 2 cycles before the
group's beat is on the drain pins (exactly 2 while ``drain_ready`` stays
high). The vector that reuses the context can make the slot busy again from
the third cycle after the read.

===========================================  ==================================
second reply reaches the buffer              outcome
===========================================  ==================================
while the element's group is busy, before    written into the slot; the beat
the group is complete or after it            carries the data of either reply
                                             for this element, and which one is
                                             not specified
after the drain has read the group, while    dropped as a stray and counted in
its slot is not busy                         ``DROP_COUNT``
after the next vector in the context has     taken as the reply to that
issued the group                             vector's element, which can then
                                             drain with wrong data; the port
                                             cannot detect this
===========================================  ==================================

In the first two cases nothing else at the drain pins changes: which elements
are written (``drain_we``), the order and timing of the beats, ``drain_id``,
``drain_last``, the data of every other element, and every later vector. A
third or later reply to a busy group behaves the same, and the beat carries
the data of any one of the element's replies. A reply to a disabled element of
a busy group is written as well and changes nothing at the drain pins, since
that element's data is undefined.

Every reply returns a credit to the node in its ``ret_node``, a second reply
too. The count of that node then stays one below the requests that the node
holds, so ``OUTSTANDING[n]`` reads one low and the port can have one request
more than ``CREDIT_LIMIT[n]`` outstanding at that node, until the count
saturates at 0. ``DESC_COUNT`` and ``DRAIN_COUNT`` are not affected. In the
quiet window a second reply is dropped without a credit, like every reply.

Registers
---------

The registers are 32 bits wide and are reached over APB. Reserved bits read 0
and ignore writes. Writes to read-only registers are ignored without an error.
An access to an address not listed completes with ``apb_slverr`` high, reads
0 and has no effect.

=============  ===================  ======  =====  ===================================
address        name                 access  reset  description
=============  ===================  ======  =====  ===================================
0x00 to 0x3C   ``CREDIT_LIMIT[n]``  RW      0      bits 6:0, limit of node n = addr/4
0x40           ``STATUS``           mixed   0      see below
0x44           ``DESC_COUNT``       RO      0      descriptors accepted, wraps
0x48           ``DRAIN_COUNT``      RO      0      vectors drained (last beats), wraps
0x4C           ``DROP_COUNT``       RO      0      stray replies dropped outside the
                                                   quiet window, wraps
0x80 to 0xBC   ``OUTSTANDING[n]``   RO      0      bits 6:0, requests outstanding at
                                                   node n = (addr - 0x80)/4
=============  ===================  ======  =====  ===================================

``STATUS`` fields:

=======  ==============  ======  ================================================
bits     field           access  description
=======  ==============  ======  ================================================
0        ``misaligned``  W1C     an enabled element's address had bits 2:0 set
1        reserved        RO      reads 0 in this revision
2        ``quiet``       RO      the quiet window after a ``clk`` reset is running
15:8     ``busy``        RO      bit c is set while context c holds a busy group
18:16    ``vectors``     RO      vectors that hold a vector record, 0 to N+1
                                 (see below)
=======  ==============  ======  ================================================

A vector holds a record from shortly before its first group is issued until
the drain reads its last group, at least two cycles before its last beat is on
the drain pins. Up to four accepted descriptors can wait without a record (two
in the input buffer and two in address generation) and are not counted in
``vectors``, and the drain holds at most three beats that it has read and
``drain_ready`` has not taken, but only one while ``drain_ready`` has stayed
low since the drain was empty, so with ``drain_ready`` held low from the start
the port takes N + 6 vectors of one group.

The counters and ``STATUS`` are in the ``clk`` domain and are cleared by a
``clk`` reset. A read returns their value at one ``clk`` edge during the access.

APB
~~~

The slave is APB3 without ``pprot`` and ``pstrb``. An access starts with
``apb_sel`` high and ``apb_enable`` low, continues with both high, and ends at
the ``pclk`` edge at which ``apb_ready`` is high. The access crosses into the
``clk`` domain and back, so ``apb_ready`` follows the access phase after about
four to six ``pclk`` cycles. Reads and writes cross in the same way, so a read
and a write started at the same point of both clocks are executed at the same
``clk`` edge. ``apb_rdata`` and ``apb_slverr`` are valid in the cycle in which
``apb_ready`` is high, and ``apb_rdata`` is 0 on a write and whenever
``apb_slverr`` is high.

Resets
------

Both resets are asserted asynchronously at the pins and are taken into their
domains through two-stage synchronizers, assertion and release alike. Each
reset must be held low for at least three cycles of its clock, and both clocks
must run during a reset. Every output changes only after an edge of its own
clock, also when a reset is asserted.

A ``clk`` reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==========================================
time                                   what is seen at the ports
=====================================  ==========================================
first and second ``clk`` edge after    transfers may still complete; they belong
``rst_n`` falls                        to the traffic that the reset discards
from the second edge on                ``desc_ready``, ``idx_ready``,
                                       ``drain_valid`` and every ``req_valid``
                                       are low
while the ``clk`` domain is in reset   replies are dropped; APB accesses
                                       complete with ``apb_slverr`` high and no
                                       effect
second edge after ``rst_n`` rises      the quiet window of 512 cycles starts:
                                       ``STATUS.quiet`` is 1, ``desc_ready``,
                                       ``idx_ready`` and ``req_valid`` stay low,
                                       every reply is dropped and returns no
                                       credit, and APB accesses complete normally
end of the quiet window                the port accepts descriptors and index
                                       beats; requests wait for credit limits
=====================================  ==========================================

A ``clk`` reset discards every vector and index beat in the port and clears the
credit limits, the outstanding counts, ``STATUS`` and the counters. The memory
system may still hold requests from before the reset. Their replies are
dropped, because the memory round trip is below the quiet window. The port
judges a reply in the cycle after it is on the return pins, so a reply on the
pins in the last cycle of the quiet window is the first that counts.

A ``pclk`` reset (``presetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_ready`` is low from the second ``pclk`` edge after ``presetn`` falls
until the reset has been released through its synchronizer. The ``clk`` domain
keeps running and its registers keep their values. An access that the reset
abandons is either executed completely on the ``clk`` side or not at all. An
access started in the first cycle after the reset ends completes normally.

A reset of both
~~~~~~~~~~~~~~~

The crossing's ``clk`` side is cleared only while both resets are asserted.
For an access during a reset of one domain alone, the ``clk`` side decides at
one ``clk`` edge whether the access is executed or refused with
``apb_slverr``, and returns that decision with its acknowledge, so the two
sides never disagree. When ``rst_n`` is released four or more ``pclk`` cycles
after ``presetn`` falls, no access that the ``pclk`` reset abandoned is
executed after the ``clk`` reset. After a shorter ``rst_n`` such an access can
still be executed, so firmware writes every limit again after any reset.

Scan
----

``scan_en`` is 0 in functional mode. In shift mode (``scan_en`` = 1, both
clocks at 100 MHz) the eight chains shift one bit per edge of their clock from
``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``pclk``. The scan flops have only an inverted output, so a chain
may invert. Clock gates are open while ``scan_en`` is 1.
