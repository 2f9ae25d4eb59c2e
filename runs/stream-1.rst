Lanes left behind after contention, and the leveling after a wait for room (stream-1)
=====================================================================================

Unit-stride vectors on unrelated bases did not always drain at 32 cycles a
vector (run credits-1). This record traces the cause, gives the mend in the
address generator (commit b7665d9) and the stream bench that holds it, and
lists the figures before and after. All runs are RTL simulations with
Verilator at N = 2 unless a row says otherwise; the memory system returns
every reply a fixed round trip M after its request, and ``drain_ready`` is
held high.

Cause
-----

A group issues when, in every lane that it writes, the queue level plus the
group in A2 is below 4; this cycle's grants are not counted. Each lane sends
at most one element a cycle and each issue adds one to every lane, so a lane
that loses a grant stays one group behind the others for as long as the AGU
issues every cycle. With the lanes level, the groups of unit-stride vectors
never meet at a node. A lane one group behind meets the next vector's first
group at a node wherever the vectors' first nodes differ by other than a
multiple of 8. When round robin then grants the other lane, the lane falls
two groups behind, its room runs out, the AGU loses one issue cycle, and the
lane is one group behind again. Any contention leaves lanes behind: a vector
whose lanes meet at one node (a stride of 16 elements), or nodes opened one
at a time by the firmware's credit writes while descriptors are offered.

Mend
----

The AGU keeps one more bit, ``leveling``. It is set when the current group
waits for room and cleared when every lane that the group writes holds at
most one element, counting the group in A2; while it is set no group
issues. Once a wait for room has happened, the lanes leave it level, and
unit-stride groups do not meet again. A lane that credits alone leave one
group behind does not wait for room and keeps issue running, which is what
one continuing stream at its credit limit needs. The room check, the node
stage's round robin, the credit grant and the count update are unchanged.

An arbitration that granted the request of the earliest-issued group first,
with round robin between the lanes of one group, was tried first. It also
gave 32.00 in the cases below, but it changes the grant order on the
request pins, and the first bench, which sign-off's lock holds as it stands,
checks that order as round robin: its ``test=onenode`` failed ("node 0
granted lane 2 after lane 0 while lane 1 waited"). It was dropped.

Stream bench
------------

tb/rmp_stream_tb.sv sends one descriptor stream a run and compares every
beat. It is a second bench of ``rmp`` in both sign-off configurations, so
coverage and mutants run it. Cycles a vector are counted between last beats,
from the first measured vector for ``test=stepped`` and from the ninth for
the others. Before is the release 1.1 RTL at commit d8a23bb, after is commit
b7665d9; the respin is the copy with both patches.

===============================  ==  =========  ========  ===============
run                              M   before     after     respin, after
===============================  ==  =========  ========  ===============
stepped                          24  32.91      32.00     32.00
unrelated                        56  32.45      32.00     32.00
indexed                          24  32.45      32.00     32.00
late                             24  32.42      32.00     32.00
continuing, limits 29            56  32.00      32.00     32.00
throttled, nodes 3 and 11 at 12  24  34.71      35.39     35.71
===============================  ==  =========  ========  ===============

``test=stepped`` is a stride-16 vector from address 0, then twelve
unit-stride vectors on bases 0x10000·i + 8·(9·i mod 16), so each vector's
first node is 9 after the previous one's. ``test=unrelated`` and
``test=indexed`` are a stride-16 vector and then forty vectors on bases drawn
at 8-byte alignment, strided or indexed with index 64·g + 8·k in lane k of
beat g. ``test=late`` offers forty such vectors while the limits are 0 and
writes the limits 200 cycles later, one node at a time. The respin's
``test=stepped`` read 32.18 before the mend (its hash moves the nodes).

Before the mend every one of the first four runs failed its bench; after it
all six pass, and the throttled run's bound is 1.04 x 16·26/12 = 36.05.
Sign-off's coverage check on the unmended RTL with the stream bench stopped
on the first failing run (``test=stepped``, 32.91).

Over 24 draws of the bases (``+seed=1`` to 24), at M = 24 and at 56:

==========  ========================  =====================
run         before                    after
==========  ========================  =====================
unrelated   32.19 to 32.68, 24 fail   32.00, none fails
indexed     32.19 to 32.68, 24 fail   32.00, none fails
late        32.26 to 32.61, 24 fail   32.00, none fails
==========  ========================  =====================

At M = 57 the unrelated and indexed runs read 32.00 before and after. A
probe copy at N = 4 (the default of N changed in a scratch copy, not
committed; 8 draws, M = 24 and 120) read 32.91 (stepped), 32.29 to 32.68
(unrelated) and 32.26 to 32.61 (late) before, and 32.00 in every run after.

Credits short of the round trip
-------------------------------

Where the limits are short of the round trip, the waits for room come from
credits, and each one now holds issue until the lanes are level:

==================================  ===========  ===========
stream                              before       after
==================================  ===========  ===========
continuing, M = 56, limits 29       32.00        32.00
continuing, M = 57, limits 29       32.58        32.81
continuing, M = 58, limits 29       33.16        33.55
continuing, M = 56, limits 28       33.10        33.65
continuing, M = 57, limits 30       32.00        32.00
late, M = 56, limits 29 (8 draws)   32.65-32.87  32.87-33.03
late, M = 56, limits 30 (8 draws)   32.26-32.61  32.00
==================================  ===========  ===========

The interface asks for a limit of at least M / 2 + 1 and more on unrelated
bases, so the rows that lose more lie outside what it promises; they are
listed in the known weaknesses.

The first bench
---------------

``signoff run signoff/rmp.toml --only lock,design,bench`` on commit b7665d9:
lock 3 of 3, design 14 of 14, bench 16 of 16, with the figures unchanged
(drain 32.00 at 56 and 67.64 at 127 cycles, return to drain 5, credit
turnaround 2).

Mutants
-------

The first draw on commit b7665d9's bench (``--only mutants``) caught 29 of 30
and 18 of 20. The new survivor was lane 3's pending bit stuck at 1 in the
room and level sums (``rtl/rmp_agu.sv``, the ``held`` sum). It changes
nothing while the limits cover the round trip, and shows only where credits
bind: at limits of 12 on nodes 3 and 11 and M = 24 the stream read 36.52
against 35.39. ``test=throttled`` was added for it and fails on that mutant
(scratch copy with the mutant written in). With it, ``--only
coverage,mutants`` on the same RTL: coverage 100% of lines and 99.0% of
branches by the first bench alone; mutants 30 of 30 (mutant 2 caught by
``test=throttled``, mutant 17 proved equivalent by sign-off) and 19 of 20 in
control logic, the survivor being the one argued equivalent in mutants-2
(``grant_enable`` stuck at 1). Sign-off notes that the first bench alone
catches 96.7% and 90.0%, which is what binds at a release.

Proofs
------

The AGU's proofs (``formal/prove.sh`` with ``formal/agu.sby``, as ``make
proofs`` and ``make proofs-bad`` run them, outside CI) were run on commit
b7665d9's ``rtl/rmp_agu.sv``: SymbiYosys proved the step lookup's mutant
equivalent (PASS, 243 s) and found the planted fault (FAIL), as before the
change. The script itself printed "0 of 1 tasks done, result none" and
FAILED for both, because the runs were made at 02:4x: SymbiYosys pads an hour
below 10 with a space (``SBY  2:46:42``) and the script's pattern allows one
space only, so it reads no result before 10:00. The verdicts above are read
from each run's sby.log. The script is unchanged (known weaknesses).

