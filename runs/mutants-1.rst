Mutants of five draws against the bench (mutants-1)
===================================================

Sign-off's mutants check draws its 30 mutants over all modules and its 20 in
control logic from the RTL text, and ``--seed N`` gives another draw. The
bench had been improved against the default draw only. On release 1.0's
RTL, ``signoff run signoff/rmp.toml --only mutants`` with the default draw
and with ``--seed 11`` to ``--seed 14`` (each with its own ``--out``, at
``-j 2`` or ``-j 3``, two runs at a time) caught every mutant of the default
draw, but left 14 survivors over the four other draws. Each draw still met
its bar (26 of 30 and 14 of 20).

The cause was in the bench. It did not judge ``drain_valid`` during a
``clk`` reset or the order of round-robin grants, and its stimulus never
reached the cases that the other mutants change: a reset with a drain beat
held on the pins, a read of ``STATUS`` with ``apb_wdata`` not zero, one
misaligned element in a lane other than 0, a limit lowered below a count
while replies come back, contention patterns that show the round-robin order,
strays over replied groups and strays to slots that had just drained, and
two slots reused in consecutive cycles. The fix adds those tests to the
existing runs, so the bench keeps its twelve runs, and proves two survivors
equivalent with SymbiYosys. The last two survivors are each outside what the
interface document states. They are proved with SymbiYosys as well, one of
them under a rule on replies that the interface document leaves open.

Draws
-----

The RTL is release 1.0's in both columns. Before is the bench at commit
efef7ce, after is the bench at commit c78dbc6.

=========  ================  ================  ====================================
draw       all, caught       control, caught   survivors
           before / after    before / after    before → after
=========  ================  ================  ====================================
default    30 / 30           20 / 20           none → none
seed 11    28 / 30           19 / 19           17, 22, 108 → 108 (proved under a rule)
seed 12    28 / 29           18 / 19           4, 26, 99, 106 → 4 and 106 (proved)
seed 13    28 / 30           18 / 20           12, 21, 98, 104 → none
seed 14    28 / 29           19 / 20           10, 20, 111 → 10 (proved)
=========  ================  ================  ====================================

Survivors are named by their number in the draw's mutants.csv. Draws 11 and
12 share one mutant (rmp_drain.sv:286), so the four draws had 14 survivors,
13 of them distinct. Each before run took 415 s (default, at
``-j 3``) to 972 s (seed 11, at ``-j 2``), most of it spent in proofs of the
survivors. The after runs, all at ``-j 3`` and two at a time, took 442 s
(default), 534, 690, 421 and 450 s (seeds 11 to 14).

Former survivors
----------------

Each test below was first seen to fail on its mutant: the bench was built
against the draw's mutated.v, as its runs/NUMBER.log.cmd does, and run with
``+signoff_mutant=NUMBER``.

=================  ============================================  =======================================================
mutant             change                                        answered by
=================  ============================================  =======================================================
11: 17             rmp_regs.sv:104, ``write_strobe`` stuck at 1  test=misaligned reads ``STATUS`` with ``apb_wdata`` all
                   in ``status_write``                           ones while misaligned is set, and the flag must stay
                                                                 set. The read cleared it: "STATUS read with apb_wdata
                                                                 all ones (0x40): expected 0x00000001, read 0x00000000"
11: 22, 12: 99     rmp_drain.sv:286, the reset term of           every run judges ``drain_valid`` low from the second
                   ``drain_valid`` stuck at 1 (no reset)         edge after ``rst_n`` falls, and test=reset_clk ends
                                                                 with a reset while a drain beat is held by
                                                                 ``drain_ready`` low: "drain_valid high during a clk
                                                                 reset or its quiet window"
12: 26             rmp_return_lane.sv:90, lane 2, group 14 of    test=stray sends a vector of every length from 1 to 32
                   context 0 freed by the drain of group 15      groups in each context, one at a time, and after each a
                                                                 stray to every slot of that context. ``DROP_COUNT`` was
                                                                 one short after these strays
12: 106            rmp_agu.sv:217, ``taken`` of the A1 lookup    proved equivalent, see below
                   of the next group stuck at 0
12: 4              rmp_lane_queue.sv:54, lane 5, the hold write  proved equivalent, see below
                   of entry 0 stuck at 0 in its data select
13: 12             rmp_agu.sv:216, ``freed`` of the lookup for   test=masks reuses two slots that drain in consecutive
                   a new vector's first group stuck at 0         cycles. Both must show the same delay from the old beat
                                                                 to the new vector's first request, at most 3 cycles.
                                                                 The mutant gave 2 and 3
13: 21             rmp_agu.sv:252, misalignment of lane j not    test=misaligned misaligns one enabled index in each
                   detected                                      lane in turn: "STATUS.misaligned 0 after vector id
                                                                 0xe4, expected 1"
13: 98             rmp_node_stage.sv:144, node 2,                test=node_limits halves every node's limit while the
                   ``within_limit_q`` stuck at 1                 count is at the limit and requests wait: "request to
                                                                 node 2 with 12 outstanding, credit limit 7"
13: 104            rmp_return_lane.sv:66, lane 2, a reply        test=stray stalls the drain, and while replied groups
                   written whatever the slot's busy bit          wait it sends strays above N-1 naming every replied
                                                                 element. Contexts 4 and 5 wrote over the data of
                                                                 contexts 0 and 1, which the drain check found
14: 20             rmp_node_stage.sv:114, node 1, lane 2 left    test=onenode checks the round-robin order exactly, and
                   out of the pointer bit of lane 6              sends stride-0 vectors to every node with lanes i and j
                                                                 (i < j < 7) beside lane 7, then lane i, lane 7 and lane
                                                                 0 at limit 1: "node 1 granted lane 7 after lane 2 while
                                                                 lane 6 waited"
14: 111            rmp_node_stage.sv:150, node 14, the limit     test=node_limits runs a 256-element stride-0 vector at
                   compare after a grant stuck at 1              each node, granting and replying in every cycle, and
                                                                 cuts the limit from 127 to 8: "request to node 14 with
                                                                 60 outstanding, credit limit 8"
14: 10             rmp_apb.sv:80, ``read_data`` not cleared by   proved equivalent wherever ``apb_rdata`` is valid, see
                   the ``pclk`` reset                            below
11: 108            rmp_return_lane.sv:124, lane 0,               proved equivalent under a rule on replies, see below
                   ``read_high`` inverted
=================  ============================================  =======================================================

Proofs
~~~~~~

``make proofs`` builds each mutant with sed from the committed RTL and proves
with SymbiYosys (mode prove) that the outputs of the module equal the
original's, for any inputs, from a start of zeros as sign-off's own proof
assumes. ``make proofs-bad`` runs the same proofs on planted mutants in
tests/cases, which change an output, and every one of them fails. A proof
that times out (1200 s) or ends undecided counts as failed.

==================================  ============================  ======  ================================
proof                               module and parameters         time    planted mutant, result
==================================  ============================  ======  ================================
entry 0's hold write (12: 4)        rmp_lane_queue, against a     1 s     entry 0's pop write stuck at 0:
                                    hand-written miter                    FAIL at step 3
lookup of the next group meets the  rmp_agu at N = 2, miter of    403 s   the lookup for a new vector's
group in A2 (12: 106)               Yosys's ``miter -equiv``              first group: FAIL, 56 s
read data kept over a ``pclk``      rmp_apb with its two          1 s     ``read_data`` kept instead of
reset (14: 10), from zeros          rmp_sync, hand-written miter          taking ``response_data``: FAIL
                                                                          at step 4, 1 s
the same from any power-up state    as above, no initial values,  1 s     the same mutant: FAIL at step 7,
(14: 10)                            ``presetn`` low 3 edges               1 s
lane 0's early high bank read       rmp_return_lane at N = 2,     25 s    the low bank's read inverted the
(11: 108), under a rule on replies  fed by rmp_drain, bit 0 of                same way: FAIL at step 5, 5 s
                                    the read word
==================================  ============================  ======  ================================

The lane queue keeps its valid bits packed from entry 0, so a hold write to
entry 0 (entry 0 empty) implies an empty entry 1 and so the pop write too.
In A1 the group in A2 was issued in the cycle before. Within a vector it is
the group before the current one, two below the looked-up next group, and
after a vector start it belongs to the previous vector, whose context differs
from the new one's because contexts are taken in turn and N is 2.

Sign-off reports the mutant of 14: 10 on line 80, the ``if (preset)`` of the
response register. It drops the clear of ``read_data`` on line 83, which the
sed turns into ``read_data <= read_data``. The miter compares ``apb_ready``,
``apb_slverr`` and the four request outputs in every cycle, and
``apb_rdata`` in the cycles in which ``apb_ready`` is high, where the
interface document gives it as valid. ``apb_ready`` is high only after an
edge at which the reset was not acting and an acknowledge arrived, and at
that edge both copies load ``response_data``.

The first APB proof starts from zeros and sets no rule on ``presetn``. The
second gives each copy a power-up state of its own and holds ``presetn`` low
for the first three ``pclk`` edges, the shortest reset that the interface
document allows. It compares ``apb_ready`` from the second edge on and the
other outputs from the third. The access fields (``request_address``,
``request_write``, ``request_data``) are compared only while ``request`` is
high, because they have no reset in the RTL and differ between any two
copies until the first access. With ``apb_rdata`` compared in every cycle,
the proof from zeros fails on the survivor at step 5, and without the reset
rule the power-up proof fails at step 2.

The mutant of 11: 108 reads lane 0's high bank in every cycle except those
in which the drain reads an odd group, so an odd group's word comes from the
read one edge earlier. That read has the same address, because the group
before an odd group is the even group of the same entry, or the same group
while it waits.

The proof drives both copies of lane 0 from one rmp_drain, whose other seven
lanes report ready freely, and leaves the issue, record, reply, reset and
``quiet`` inputs free. It compares ``head_ready``, ``next_ready``,
``read_need`` and ``stray`` in every cycle, and the read word in the cycle
after each free, the only cycle in which the drain takes it. Two rules apply:

- A record is pushed only while the record queue has room, as rmp_agu's
  ``rec_push`` already requires. Without this rule the proof fails at step
  15, because a record written over the head changes its context in the
  middle of a vector.
- No reply reaches lane 0 for an odd group in the cycle before the drain
  reads that group. On the pins this is a reply on return lane 0 with tag
  bit 3 set, two cycles before the read, and the beat is on the drain pins 4
  cycles after the reply, or later if ``drain_ready`` has held it. Such a
  reply is either a second reply to an element of a complete group or a
  reply to a disabled element. Without this rule the proof fails at step 9,
  where a reply to slot 1 in the cycle before its read leaves the mutant
  with the word from before the reply.

Only bit 0 of the 64-bit read word is compared, because every bank bit has
the same enables and addresses and differs only in its own reply bit. The
other 63 bits then drop out of the model. The banks' latch clock gates need
SymbiYosys's multiclock model, in which one ``clk`` cycle takes two steps.
ABC's signal correspondence (``scorr``) runs ahead of ``pdr`` and merges the
state that the two copies share. Plain ``pdr`` proves the same model in
830 s. With all 64 bits compared, ``scorr`` and ``pdr`` did not finish
within the 1200 s limit.

Survivors left
--------------

Every survivor of the five draws is now answered by a test or a proof, but
the proof of 11: 108 holds only under its rule on replies. In the case that
the rule excludes, the mutant changes the word that reaches ``drain_data``.
The interface document says that a second reply overwrites the first and
that a group's beat is on the drain pins 5 cycles after its last reply, so
it leaves open which of two replies a beat 4 cycles after the second
carries. No test can tell the mutant from the design without a rule that the
interface does not state.

Not proved: the other 63 bits of lane 0's read word, which rest on the
argument above, and a start of the return lane and the drain from any state
other than zeros.

Sign-off's own proof settles none of the four proved mutants within its time,
so each still counts as a survivor in its draw.

Bench, coverage and the respin
------------------------------

At commit c78dbc6, ``signoff run signoff/rmp.toml --only lock,design,bench``
passes its twelve runs, and ``--only coverage`` reaches 100% of lines (447
of 447) and 99.05% of branches (209 of 211, the two misses in the bank
model as before). They ran at ``-j 3`` and ``-j 2`` side by side, where
``make bench`` and ``make coverage`` use ``-j 8``, to stay within this run's
six threads.

``make respin-bench`` applies both patches, rebased onto the new bench, and
passes the patched bench on both changes and on each alone (16 of 16 items
each). ``make respin-mutants`` on both changes (its default draw, at ``-j 4``)
caught 30 of 30 and 20 of 20 in control logic, with one more proved
equivalent by sign-off, in 328 s.

The bench's own time hardly moved. Each of ``--only design,bench`` at
``-j 3``, run one after the other beside a mutants run:

=======  =============  =================  ==========================
bench    bench check    twelve runs, wall  twelve runs, simulated
=======  =============  =================  ==========================
before   21 s           4.88 s             110 us
after    23 s           5.09 s             185 us
=======  =============  =================  ==========================

The default draw's mutants run took 415 s before and 442 s after, both at
``-j 3`` beside another draw.

Not run: gate-level simulation of the new bench (sign-off's gatesim check,
which needs the built netlists; this build folder holds no flow results),
and the full sign-off of either revision.

Second replies and the proof of 11: 108
---------------------------------------

The proof of 11: 108 above assumed away the one case in which the mutant
differs, a reply written into the odd group in the cycle before the drain
reads it. That case needs a second reply to an element, which the interface
document now covers (interface document, Vectors, Second replies). The proof
was rebuilt on that rule, and it now checks all 64 bits of the read word.

What the design does
~~~~~~~~~~~~~~~~~~~~

This was found by reading rmp_return_in, rmp_return_lane, rmp_drain and
rmp_bank. A reply on the return pins in cycle t is registered in R1 and
written into the bank at the end of cycle t+1 if its slot is busy in cycle
t+1. The drain reads the group at the end of cycle r, the cycle in which it
frees the slot. A bank read and a write of one word at one edge return the
old word. The group's last reply is on the pins in cycle r-3 or earlier, and
its beat reaches the drain pins in cycle r+2 or later.

==============================================  ==============================================
second reply on the return pins                 outcome in the RTL
==============================================  ==============================================
before the group is complete, or up to cycle    written, and the beat carries the second reply
r-2
in cycle r-1                                    written at the edge of the read, which returns
                                                the first reply. The word left in the bank is
                                                the next occupant's to overwrite
from cycle r on, while the slot is not busy     stray: dropped, counted in ``DROP_COUNT``
                                                outside the quiet window
from cycle r+2 on, once the vector that         written into that vector's element, and its
reuses the context has issued the group         valid bit is set
==============================================  ==============================================

In every case the reply returns a credit to the node in its ``ret_node``,
because R1 counts credits whatever the slot's state, so that node's count
stays one low until it saturates at 0. A second reply to a busy slot only
sets a valid bit that is already set, so the readiness, order and timing of
the beats do not change. The mutant differs from the RTL only in the first
row, for an odd group and a second reply in cycle r-2. That reply is written
at the edge of the mutant's early high bank read, so its beat carries the
first reply.

The bench never sends a second reply to a busy element. Its strays name
contexts at or above N, idle contexts, or slots after their vector has
drained, and each memory request gets exactly one reply. The reference model
has no replies, and both Murphi models stop with "second reply to one
element" if one happens. Nothing in the verification depended on the
sentence that the interface document gave before, that a second reply
overwrites the first.

The rule
~~~~~~~~

The interface document keeps its requirement of one reply for each request
and now states what a second one does. While the element's group is busy, the second reply
is written and the beat carries the data of either reply, left unspecified.
Nothing else at the drain pins changes. After the drain has read the group it
is a stray, and after the context's next vector has issued the group it is
taken as that vector's reply. Every reply returns a credit, so
``OUTSTANDING[n]`` reads one low until the count saturates. The free choice
in the first case covers the RTL (the second reply, or the first when the
reply meets the read) and the mutant alike.

The proof
~~~~~~~~~

``make proofs`` runs return_lane.sby as 17 tasks, four at a time, each with a
limit of 1200 s. Both miters drive lane 0 and its mutant from one rmp_drain,
start from zeros at N = 2, and leave replies, issues, resets and ``quiet``
free, second replies among them. The one remaining assumption is the AGU's:
a record is pushed only while the record queue has room.

- 16 slice tasks, 4 bits each (return_lane_miter.sv). ``head_ready``,
  ``next_ready``, ``read_need`` and ``stray`` are compared in every cycle. In
  the cycle after each free of an enabled element, the mutant's bits must
  equal the RTL's. If a reply was written into that odd group at the edge
  before the read, the RTL's bits must instead equal that reply's. The
  condition does not depend on the data, so the 16 slices together cover
  the whole 64-bit word.
- The replies task (return_lane_watch_miter.sv) follows one watched slot,
  chosen freely and held. At each read of it for an enabled element, bit 0 of
  the RTL's word must be the latest reply written before the read edge, and
  bit 0 of the mutant's word the latest written before the edge ahead of it
  for an odd group. In the overwritten case, that is the reply before the
  second.

A disabled element's word is not compared, because the interface document
leaves it undefined. The earlier proof compared it under its rule.

What was tried, each run alone or two or three at a time on the build
machine. Every trial after the first also let issues go only into slots that
are not busy, a rule that the final miters leave out.

===============================================  ====================  ==========
miter                                            bits                  result
===============================================  ====================  ==========
earlier miter and rule, drain with its gated     0                     PASS, 25 s
skid
watched slot, words and a reply since issue      0                     FAIL at
                                                                       step 5
the same, issues only into free slots and no     0                     PASS, 957 s
busy slot without a record
watched slot, words only                         0                     PASS, 343 s
watched slot, words only                         0 to 7                stopped
                                                                       unfinished
                                                                       after 660 s
slices                                           0                     PASS, 21 s
slices                                           0 to 7                PASS, 225 s
slices                                           0 to 15               PASS, 855 s
slices                                           28 to 31, 60 to 63    PASS, 81 s,
                                                                       86 s
===============================================  ====================  ==========

The check that the watched word came from a reply written since the slot's
issue needs the AGU's issue order in the model. With free issues the solver
found a group issued again while busy and a group issued with no record,
neither of which the AGU does. The extra assumptions that cover them are on
the drain's state, so the check was left out of the proof. That the word is
a reply of the present occupant follows from the readiness rule, which the
pipeline Murphi model and the bench check. Time grows faster than the number
of bits, so 4-bit slices were kept. All 64 bits in one task had timed out at
1200 s before and were not run again.

Results
~~~~~~~

The RTL of this run has the drain's skid behind ``rmp_gated_register``, with
a new ``scan_en`` port. The earlier miter no longer elaborated ("unknown
module 'rmp_gated_register'"). The miters now tie the drain's ``scan_en``
low, and the file lists take rtl/rmp_gated_register.sv, which the proofs
read as it is, gates and all, because the model is multiclock.

``make proofs`` and then ``make proofs-bad``, each with ``FORMAL_BUILD`` set
to one build folder outside the checkout, on the RTL of this run:

==============================  ==========================  ==========================
task                            proofs (11: 108)            proofs-bad (low bank read
                                                            inverted)
==============================  ==========================  ==========================
15 slices of bits 0 to 59       PASS, 72 to 93 s each       FAIL at step 5 to 11,
                                                            6 to 9 s each
bits 60 to 63                   PASS, 152 s                 FAIL at step 5, 4 s
replies (bit 0, watched slot)   PASS, 445 s                 FAIL at step 7, 8 s
all 17, four at a time          551 s                       29 s
==============================  ==========================  ==========================

The closing lines of the return lane runs::

  prove: sby exit 0, 17 of 17 tasks done, result PASS, log in .../return_lane_read_high/sby.log
  prove: equivalent
  make: proofs passed

  prove: sby exit 2, 17 of 17 tasks done, result FAIL, log in .../return_lane_read_low_bad/sby.log
  prove: the planted fault is found
  make: planted faults found

The other four proofs and their planted faults gave the results of the table
under Proofs above. ``make proofs`` took 14 min 6 s and ``make proofs-bad``
65 s. prove.sh now counts the tasks of a file with ``sby --dumptasks``, runs
them with ``sby -j 4`` under a limit of 1200 s for each round of four, and
passes only if every task ends PASS (or, for a planted fault, FAIL). A task
that times out, errs or leaves no result fails the run.

Not proved: bits 1 to 63 of the mutant's word in the case of a second reply
written at the edge before the read, where only bit 0 is tied to the earlier
reply, and a start from any state other than zeros. The third and fourth rows
of the table above, the credits and the claim that nothing else at the drain
pins changes rest on reading the RTL. No bench test sends second replies, and
the bench was not changed.
