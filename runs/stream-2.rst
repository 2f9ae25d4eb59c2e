Credit limits short of the round trip in both revisions (stream-2)
=====================================================================

Run stream-1 measured the lane leveling at limits short of the round trip
on the base revision alone, and the specification and the known weaknesses
gave its figures without naming a revision. This run measures both
revisions on one stream. It is an RTL simulation with Verilator at N = 2
(commit f2ba2a5's RTL and patches; the respin is the copy with both
patches, ``make respin``).

The stream bench's ``test=unrelated`` (one stride-16 vector, then forty
256-element unit-stride vectors on unrelated 8-byte-aligned bases, every
element enabled, ``drain_ready`` high), with a round trip of 56
(``+latency=56``), every limit at L (``+limit=L``) and eight draws of the
bases (``+seed=1`` to ``+seed=8``). Cycles a vector between the last beats
of vectors 9 and 40:

======  ==========================  ==========================
limits  base                        respin
======  ==========================  ==========================
29      32.81 to 33.10              33.19 to 33.71
30      32.00 in every draw         32.19 to 32.61
31      32.00 in every draw         32.00 in every draw
======  ==========================  ==========================

The bench holds a run to 32 cycles a vector, so the draws above 32.00 failed
it, as expected at these limits. The respin's hash moves the nodes, so its
credits run short at other points, and it needs limits of 31 for 32.00
where the base needs 30. The specification and the known weaknesses now
name the base revision for stream-1's figures, and the specification gives
the respin's limit for 32.00 from this run.
