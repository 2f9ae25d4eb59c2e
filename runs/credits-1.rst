Credit limit at N above 2, and unit stride with unrelated bases
===============================================================

The interface, the integration notes and the specification said that a
credit limit of 64 keeps unit-stride traffic at full rate at every memory
round trip that the buffer sustains. With unit stride a node holds about
M / 2 requests, and the longest round trip that the buffer sustains is
32·N − p (p = 7), so a node holds about (32·N − p) / 2 requests there:

====  ============================  ==================
N     longest sustained round trip  requests per node
====  ============================  ==================
2     57                            about 28
3     89                            about 44
4     121                           about 60
5     153                           about 76
6     185                           about 92
====  ============================  ==================

The statement holds with margin at N = 2 and 3. At N = 4 a limit of 64
leaves a margin of three or four requests, which the overlap of two vectors'
requests at a boundary can use up, and at N = 5 and 6 a node needs more than
64. The documents now give 64 at N = 2 and 127 at any larger N, one rule for
every N above 2 (Interface, Credits; Integration notes, Firmware;
Specification, Throughput and the round trip). The RTL is unchanged.

Probe simulation
----------------

A scratch copy of the bench was built with Verilator at N = 2, 3 and 4 (N = 5
and 6 need deeper banks than the delivered 64x64 and were not built). The
copy differed from the committed files in four places: N in ``rtl/rmp.sv``
and in the bench, the workload test's credit limit taken from a plusarg
instead of 127, and two records added to the bench (the cycle of each
vector's last drain beat, and the largest per-node count of the bench's own
credit model). The probe's case sets are 24 draws of 40 unit-stride
256-element vectors with every element enabled, each vector on a random
base, once 8-byte aligned ("unrelated") and once 128-byte aligned like the
workload's ("aligned"), with expected files from the reference model for N
contexts. Descriptors are offered back to back, ``drain_ready`` is held high
and every reply returns exactly M cycles after its request (the bench's
fixed round trip). "Last beat" is the number of cycles between the last
beats of vectors 8 and 38, divided by 30; the bench fails its own workload
figure (first beats of vector 8 to the last) above 32.00. The probe's copy
and case script are not committed.

=====  ===  =========  =====  ====  ===========  ================  ==========
N      M    bases      limit  runs  bench pass   last beat, worst  largest
                                                                   count
=====  ===  =========  =====  ====  ===========  ================  ==========
2      56   aligned    64     24    24           32.00             29
2      56   unrelated  64     24    0            32.63             30
2      57   aligned    64     24    24           32.00             29
2      57   unrelated  64     24    24           32.00             30
3      88   aligned    64     24    24           32.00             45
3      88   unrelated  64     24    0            32.63             46
3      89   aligned    64     24    24           32.00             45
3      89   unrelated  64     24    21           32.10             46
4      120  aligned    64     24    24           32.00             61
4      120  unrelated  64     24    0            32.63             62
4      121  aligned    64     24    24           32.00             61
4      121  unrelated  64     24    14           32.30             62
=====  ===  =========  =====  ====  ===========  ================  ==========

Each row was run again with limits of 127, and all 288 pairs gave the same
figures, because no count reached 64: the largest was 62 at N = 4. These runs
therefore show the margin at N = 4 shrinking to two requests, but no grant
that a limit of 64 stopped. The correction rests on the table above, not on
a loss seen here.

Found: unit stride with unrelated bases misses 32 cycles
--------------------------------------------------------

The same runs show a loss that has nothing to do with credits. With unrelated
bases, every draw misses 32 cycles a vector at the bench's workload round
trip 32·N − 8 (worst 32.63 at each N), and some at 32·N − 7. Aligned bases
keep 32.00. The committed bench, unchanged (limit 127) and at N = 2, fails on each of the
first four unrelated draws at M = 56. Its lines for draw 0, and the figures
of draws 1 to 3::

   FIGURE drain_cycles_per_vector 32.26
   ERROR cycle 2608 (2317.236 ns): 32.26 cycles per 256-element vector at a memory round trip of 56 cycles, limit 32
   BENCH FAIL: 1 errors

   FIGURE drain_cycles_per_vector 32.23
   FIGURE drain_cycles_per_vector 32.58
   FIGURE drain_cycles_per_vector 32.52

Release 1.0.1's RTL and bench (commit 57552fb), built the same way, give the
same four figures and pass the workload's own case at 32.00.

With a constant step between the first nodes of consecutive vectors, steps
of 0 to 8 nodes give 32.00 and steps of 9 to 15 give exactly 33.00, at N = 2
(M = 56) and at N = 4 (M = 56, 100, 119, 120 and 121) alike.

A trace of the node stage's lane heads at N = 2, step 9, M = 56 shows the
cause. At that point of the run lane 7 is one group behind the other lanes.
At the next vector boundary, lane 7's last element of the old vector and
lane 6's element of the new vector's first group want the same node in one
cycle, and the round robin grants lane 6, so lane 7 falls one more cycle
behind. The address generator issues a group only when every enabled lane
queue has room (four entries, counting the group in A2), so once lane 7's
queue is full the next group waits a cycle, and that cycle is never made up:
the trace shows a cycle in which only lane 7 has a head. Why the loss is
smaller at 32·N − 7 than at lower round trips was not worked out.

The bench's workload uses 128-byte-aligned bases, so its figure of 32.00
(signoff-10) does not show this, in release 1.0.1 or now. The RTL was not changed here. The weakness is
listed in the known weaknesses, and no bench test for it was added.

Not checked
-----------

N = 5 and 6 were not simulated. Strided vectors other than unit stride, masks
and drain stalls were not run in the probe. An earlier round of the probe,
at N = 4 with M = 120 and 121 and other draws of unrelated bases, ran
indexed vectors with unit offsets (index beat g carrying 64g + 8k in lane k)
beside unit stride, and the two gave the same figures draw by draw; that
round's largest counts were not recorded.
