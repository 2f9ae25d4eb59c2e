Undecided compare points of the rtl check (rtl-points-1)
========================================================

Sign-off's rtl check pairs the registers of the final netlist with those of
the RTL, by name first and by behaviour where names fail, and proves each
pair's next state by induction. A point that the proof leaves undecided is
compared over 64 random runs of 20,000 cycles instead. In signoff-10 the
respin's check left 98 of 34,934 points to those runs, and the base's check
left 98 of 34,932. Both lists in ``rtl/points.txt`` name the same 98
registers, so neither patch nor the spare flop of the stray flag adds or
removes one.

Cause
-----

Every one of the 98 points is bit 2 or bit 1 of a context number. The context
field is three bits wide, and the top sets N = 2, so a context number is 0 or
1 and both upper bits are 0 in every state reached from reset. The counter
that hands out contexts (``u_agu.context_counter``) has a synchronous reset,
and its bits 2 and 1 are proved. Every register that copies a context
downward has no reset. Each such register is loaded only from the counter or
from another copy, so its upper bits stay at 0 once a context has reached it,
but they keep whatever value they powered up with until then.

============================  ===================================================  ======
group                         registers (bits 2 and 1 of each context)             points
============================  ===================================================  ======
address unit                  ``u_agu.decoded_context``, ``rec_context``,          8
                              ``current_context``, ``issue_context``
lane queues, eight lanes      ``entry_tag`` bits 20, 21, 31, 32, 42 and 43         64
                              (entries 1 to 3), ``head_tag`` bits 9 and 10
                              (entry 0)
node stage                    ``u_node_stage.req_tag`` bits 9 and 10 of each       16
                              lane's 11-bit tag
drain                         ``u_drain.record_context[0..2]``,                    10
                              ``free_context``, ``second_context``
============================  ===================================================  ======

The check's own source says what happens to such a register. Its induction
looks for registers whose value never changes after reset and takes them as
constants. A constant register of the final netlist that no reset sets is
reported undecided, because it is constant only if it happens to start so.
The 98 netlist registers fit that description. A constant adds a point to
the registers item alone, and in each stand-in run below that item has 101
points more than the clocks item, enough for the 98. Their names already
match the RTL's, and each has a partner in the RTL. Why the check searches
for constants among registers that are paired by name was not found from
outside the tool.

None of the causes suspected beforehand applies. No point is a renamed,
merged or retimed flop, a kept flop with its ``_keep`` suffix, a net split by
``splitnets``, an output of the spare flop, or a gate of the hash or stray
patch. The runs below show that the list does not move when synthesis keeps
every flop's name, keeps duplicate flops apart, or keeps every flop.

Names that synthesis loses
--------------------------

Reading the 1.0.1 netlists against the RTL found two kinds of flops that
leave synthesis without a partner by name, although neither turned out to
cause the 98 points:

- 24 flops of the return lanes (``head_ready``, ``next_ready`` and
  ``read_need`` of each lane) are written as ``_110804_`` to ``_110827_``.
  ``opt -purge`` runs after ``rename -wire``, and where ``opt_dff`` finds a
  synchronous reset in a flop's data it replaces the flop with a new cell
  that has no name.
- Registers that hold equal values are merged: ``read_odd`` of all eight
  lanes into one flop, ``u_drain.read_valid`` into ``u_drain.fired``, and
  low address bits of ``next_start`` and ``current_address`` that several
  lanes share, since lane j starts 8j strides after lane 0. The memory
  pass also copies ``u_drain.skid_read_pointer`` into the read port of
  ``skid_beat`` (``_110828_``).

Change
------

``flow/synth.tcl`` now gives the flops that ``opt_dff`` rebuilt the name of
the wire that they drive, with a ``_reg`` suffix. A rename before ``abc``
moves the cells in the order that ``abc`` reads, and a first try that renamed
them there changed the mapping of the respin's netlist (2,274 AND2x2 cells of
RVT where release 1.0.1 has 2,500). The flops are therefore marked by an
attribute after ``opt -purge`` and renamed after ``abc``. The marks survive
``dfflibmap``, where cell names do not. The selection is by cell type and by
the absence of a name, so the change names no signal of the RTL. On HEAD's
RTL it names 24 flops in both the base and the respin. ``flow/respin.mk``
is unchanged.

The base's synthesis with the change, compared with release 1.0.1's netlist
with source attributes removed, has the same 62,059 instances with the same
cell and the same net on every pin, and the same declarations. Only names
differ: the 24 flops, 131 cells that ``write_verilog`` numbers after them
(the copied read pointer, 2 tie cells and 128 buffers), and the place of
the 24 flops in the file. The respin's synthesis compares the same way with
its release netlist (61,429 instances).

Runs
----

Each run is ``signoff run signoff/rmp_respin.toml --only rtl -j 4`` in a
scratch clone of commit 6010031 whose ``build/`` is a folder of its own, with
``make respin`` run in it. The released respin's database is the base's
layout and keeps the base's register names, so no synthesis change can reach
it. These runs therefore read, as ``files.odb``, the database that the flow
writes from the synthesized netlist of the patched RTL (``1_synth.odb`` of
``make respin-synth``). With release 1.0.1's synthesis that stand-in leaves
the same 98 points as signoff-10.

=============================  ======  =======  ================  ============
synthesis of the patched RTL   flops   without  registers proved  undecided
                                       a name
=============================  ======  =======  ================  ============
signoff-10, final layout                        10,548 of 10,646  98 of 34,934
release 1.0.1                  10,316  25       10,456 of 10,554  98 of 34,842
with the change                10,316  1        10,457 of 10,555  98 of 34,845
duplicates kept apart (trial)  10,323  0        10,464 of 10,562  98 of 34,866
every flop kept (trial)        10,520  0        10,566 of 10,664  98 of 35,172
=============================  ======  =======  ================  ============

In the first trial the ``read_odd``, ``read_valid`` and ``fired`` flops were
kept, and ``synth`` had ``-nordff``, so that every netlist flop had a partner
by name. In the second every flop was kept from merging and removal. Neither
trial is part of the change. Each run passed, with the line "0 differences
from the RTL in 64 random runs of 20000 cycles", and each ``points.txt``
equals signoff-10's. The check took 130 to 144 s a run.

``signoff run signoff/rmp_respin.toml --only equiv -j 4`` compared release
1.0.1's respin layout with the respin's synthesis under the change, which
is what the released respin meets if only its synthesis is run again. It
passed with "10440 of 10440 registers' next states proved equal to the
synthesised netlist" and nothing left undecided.

Why synthesis cannot decide them
--------------------------------

The 98 registers are constant only because of the states that the design
reaches from reset. The check proves from any pair of equal states, and it
counts a value held since reset as proved only for a register that a reset
sets. Their names and partners are already right, so no renaming helps, and
the trials show that keeping flops apart does not help either. Synthesis
could only give these registers a reset or remove them, and either changes
the base's cells and its function at power-up.
A reset on the context copies, or a context field of one bit while N = 2,
should let the check take them as constants from reset. Both change the
base's RTL, which is frozen at commit f432db6, and neither was tried.

For the released respin the rtl check reads only the layout's netlist and
the RTL. ``make respin-synth`` feeds the equiv check alone, and the frozen
check requires every register to keep its name, so a change of synthesis
reaches the rtl check of a respin only through a new base.

Not run
-------

- No base was placed or routed with the change. ``flow/synth.tcl`` is an
  input of the synthesis stamp, so ``make`` builds the base again from
  synthesis, and the 24 flops, now written at another place in the netlist,
  may be placed differently.
- On an uncommitted state of the register clock gating RTL, the base's
  synthesis with the change named 24 flops and left none without a name.
  The rtl check was not run on it, nor on a placed and scanned netlist with
  the change.
- No full sign-off was run, only the rtl and equiv checks above.
